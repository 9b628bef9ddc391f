# the layout, its views and the work folder, which a later layout sets on the command line
HANDOFF_FINAL ?= $(FINAL)
HANDOFF_VIEWS ?= $(VIEWS_DIR)
HANDOFF_WORK ?= $(BUILD)/handoff
HANDOFF_SIGNOFF_TIMING ?= $(BUILD)/signoff/$(TOP)/timing

HANDOFF_CHECK := $(HANDOFF_WORK)/check
HANDOFF_LOG := $(HANDOFF_WORK)/check.log
HANDOFF_ENV = $(FLOW_ENV) FLOW_OUT=$(HANDOFF_WORK) THREADS=$(VIEW_SDC_THREADS) VIEWS_IN=$(HANDOFF_VIEWS) \
  VIEW_LIBERTY=$(VIEW_LIBERTY)
HANDOFF_INPUTS := $(HANDOFF_VIEWS)/$(TOP).v $(VIEW_SEQ_LIBS) flow/setup.tcl
HANDOFF_SDCS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_VIEWS)/$(TOP)_$(mode)_$(corner).sdc))

.PHONY: handoff-sdc handoff-sdc-bad handoff-sdc-signoff

handoff-sdc: $(HANDOFF_LOG)
views: $(HANDOFF_LOG) $(HANDOFF_WORK)/bad.log

# netlist and parasitics for views other than those of flow/views.mk. The extraction script reads
# 6_final.def in its output folder, so a link of that name points to the layout.
ifneq ($(abspath $(HANDOFF_VIEWS)),$(abspath $(VIEWS_DIR)))
$(HANDOFF_VIEWS)/$(TOP).v: $(HANDOFF_FINAL).v
	mkdir -p $(dir $@)
	cp $< $@

$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_VIEWS)/$(TOP)_$(corner).spef): $(HANDOFF_VIEWS)/$(TOP)_%.spef: \
    $(HANDOFF_FINAL).def flow/setup.tcl flow/extract.tcl
	mkdir -p $(dir $@) $(HANDOFF_WORK)/layout
	ln -sfn $(abspath $<) $(HANDOFF_WORK)/layout/6_final.def
	$(FLOW_ENV) FLOW_OUT=$(HANDOFF_WORK)/layout THREADS=$(VIEW_THREADS) VIEWS_OUT=$(HANDOFF_VIEWS) VIEW_CORNER=$* \
	  openroad -no_init -no_splash -exit flow/extract.tcl > $(HANDOFF_WORK)/extract_$*.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_WORK)/extract_$*.log; exit 1; }
endif

# register clock arrivals on this layout's views, one mode and one corner in each session
define handoff_arrivals
$(foreach mode,$(VIEW_MODES),$(HANDOFF_WORK)/arrivals_$(mode)_$(1).tsv): $(HANDOFF_WORK)/arrivals_%_$(1).tsv: \
    $(VIEW_SDC_WORK)/draft_%.sdc $(HANDOFF_VIEWS)/$(TOP)_$(1).spef $(HANDOFF_INPUTS) flow/clock_arrival.tcl
	mkdir -p $$(dir $$@)
	$(HANDOFF_ENV) VIEW_CORNER=$(1) VIEW_SDC_DRAFT=$$< ARRIVAL_TABLE=$$@ $(VIEW_SDC_RUN) flow/clock_arrival.tcl \
	  > $$(basename $$@).log 2>&1 || { tail -n 5 $$(basename $$@).log; echo "FAIL arrivals $$* $(1): see $$(basename $$@).log"; exit 1; }

$(filter %_$(1).sdc,$(HANDOFF_SDCS)): $(HANDOFF_VIEWS)/$(TOP)_%_$(1).sdc: $(VIEW_SDC_WORK)/draft_%.sdc \
    $(HANDOFF_WORK)/arrivals_%_$(1).tsv handoff/plain_sdc.tcl
	tclsh handoff/plain_sdc.tcl -draft $$< -arrivals $$(word 2,$$^) -corner $(1) -netlist $(HANDOFF_VIEWS)/$(TOP).v \
	  -parasitics $(HANDOFF_VIEWS)/$(TOP)_$(1).spef -out $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_arrivals,$(corner))))

# the sessions of flow/views.mk on this layout's views: the committed constraints as sign-off reads them,
# and each plain file alone in an empty folder with the sign-off command's folder hidden
$(HANDOFF_WORK)/%: private VIEW_SDC_ENV = $(HANDOFF_ENV)

define handoff_sessions
$(foreach mode,$(VIEW_MODES),$(HANDOFF_CHECK)/reference_$(mode)_$(1).log): $(HANDOFF_CHECK)/reference_%_$(1).log: \
    $(MODE_SDC_DIR)/$(TOP)_%.sdc $(SDC_FILES) $(HANDOFF_VIEWS)/$(TOP)_$(1).spef $(HANDOFF_INPUTS) scripts/check_view_sdc.tcl
	$$(call view_sdc_session,reference,$$*,$(1),$$<,$$(basename $$@))

$(foreach mode,$(VIEW_MODES),$(HANDOFF_CHECK)/handoff_$(mode)_$(1).log): $(HANDOFF_CHECK)/handoff_%_$(1).log: \
    $(HANDOFF_VIEWS)/$(TOP)_%_$(1).sdc $(HANDOFF_VIEWS)/$(TOP)_$(1).spef $(HANDOFF_INPUTS) scripts/check_view_sdc.tcl
	$$(call view_sdc_session,handoff,$$*,$(1),$$<,$$(basename $$@))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call handoff_sessions,$(corner))))

HANDOFF_SESSIONS := $(foreach side,reference handoff,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(HANDOFF_CHECK)/$(side)_$(mode)_$(corner).log)))
HANDOFF_PLAIN_CHECK := tclsh handoff/check_plain_sdc.tcl
HANDOFF_COMPARE = $(VIEW_SDC_COMPARE) --per-corner

# each file must hold SDC commands alone and give the worst slacks and the constraints of the committed
# ones to 0.1 ps. SIGNOFF_TIMING adds the worst slacks of a sign-off run, as for the mode files.
$(HANDOFF_LOG): $(HANDOFF_SDCS) $(HANDOFF_SESSIONS) handoff/check_plain_sdc.tcl scripts/check_view_sdc.py
	status=0; \
	{ $(HANDOFF_PLAIN_CHECK) $(HANDOFF_SDCS) || status=1; \
	  $(HANDOFF_COMPARE) --sessions $(HANDOFF_CHECK) --sdc $(HANDOFF_VIEWS) --modes $(VIEW_MODES) \
	    $(if $(SIGNOFF_TIMING),--signoff $(SIGNOFF_TIMING)) || status=1; } > $@.part; \
	cat $@.part; \
	test $$status -eq 0
	mv $@.part $@

# the check must reject both functional files with a budget 50 ps short at ac_valid alone,
# the slow shift file read at the fast corner, and a register pin held in a variable as in the mode files
HANDOFF_BAD := $(HANDOFF_WORK)/bad

$(HANDOFF_BAD)/planted/$(TOP)_func_%.sdc: $(HANDOFF_VIEWS)/$(TOP)_func_%.sdc
	mkdir -p $(dir $@)
	awk '{ print } /^set_input_delay .* -max $(BAD_AC_BUDGET) \[get_ports \{ac_valid ac_sot ac_data\*\}\]$$/ { \
	  sub(/-max $(BAD_AC_BUDGET) .*$$/, "-max $(BAD_AC_SHORT) [get_ports ac_valid]"); print; added++ } END { exit added != 1 }' $< > $@.part
	mv $@.part $@

$(HANDOFF_BAD)/planted/handoff_func_%.log: $(HANDOFF_BAD)/planted/$(TOP)_func_%.sdc $(HANDOFF_VIEWS)/$(TOP)_%.spef \
    $(HANDOFF_INPUTS) scripts/check_view_sdc.tcl
	$(call view_sdc_session,handoff,func,$*,$<,$(basename $@))

$(HANDOFF_BAD)/swapped/$(TOP)_shift_fast.sdc: $(HANDOFF_VIEWS)/$(TOP)_shift_slow.sdc
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_BAD)/swapped/handoff_shift_fast.log: $(HANDOFF_BAD)/swapped/$(TOP)_shift_fast.sdc \
    $(HANDOFF_VIEWS)/$(TOP)_fast.spef $(HANDOFF_INPUTS) scripts/check_view_sdc.tcl
	$(call view_sdc_session,handoff,shift,fast,$<,$(basename $@))

$(HANDOFF_BAD)/variable/$(TOP)_func_slow.sdc: $(HANDOFF_VIEWS)/$(TOP)_func_slow.sdc
	mkdir -p $(dir $@)
	awk '!done && match($$0, /\[get_pins \{[^}]*\}\]/) { print "set ::mangart_dsc_reference(clk) " substr($$0, RSTART, RLENGTH); \
	  sub(/\[get_pins \{[^}]*\}\]/, "$$::mangart_dsc_reference(clk)"); done = 1 } { print } END { exit !done }' $< > $@.part
	mv $@.part $@

HANDOFF_BAD_SESSIONS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_BAD)/planted/handoff_func_$(corner).log) \
  $(HANDOFF_BAD)/swapped/handoff_shift_fast.log

$(HANDOFF_WORK)/bad.log: $(HANDOFF_BAD_SESSIONS) $(HANDOFF_BAD)/variable/$(TOP)_func_slow.sdc $(HANDOFF_LOG) \
    handoff/check_plain_sdc.tcl scripts/check_view_sdc.py
	if $(HANDOFF_PLAIN_CHECK) $(HANDOFF_BAD)/variable/$(TOP)_func_slow.sdc > $@.variable 2>&1; then \
	  cat $@.variable; echo "the check passed a file with a variable"; exit 1; \
	fi
	cat $@.variable
	grep -qx 'FAIL plain $(TOP)_func_slow.sdc: invalid command name "set"' $@.variable
	cp $(foreach corner,$(VIEW_CORNERS),$(addprefix $(HANDOFF_CHECK)/reference_func_$(corner),.log .tsv .tsv.sdc)) \
	  $(HANDOFF_BAD)/planted
	cp $(addprefix $(HANDOFF_CHECK)/reference_shift_fast,.log .tsv .tsv.sdc) $(HANDOFF_BAD)/swapped
	if $(HANDOFF_COMPARE) --sessions $(HANDOFF_BAD)/planted --sdc $(HANDOFF_BAD)/planted --modes func > $@.planted 2>&1; then \
	  cat $@.planted; echo "the check passed a budget of ac_valid 50 ps short"; exit 1; \
	fi
	cat $@.planted
	grep -q '^FAIL func SS input_setup: hand-off ' $@.planted
	grep -q '^FAIL func FF input_setup: hand-off ' $@.planted
	grep -q "^FAIL func SS constraints: lines differ, 1 only in the hand-off, 1 only in the committed ones, first 'set_input_delay $(BAD_AC_SHORT)" $@.planted
	grep -q "^FAIL func FF constraints: lines differ, 1 only in the hand-off, 1 only in the committed ones, first 'set_input_delay $(BAD_AC_SHORT)" $@.planted
	test $$(grep -c '^FAIL' $@.planted) -eq 4
	grep -q '^PASS func SS setup: ' $@.planted
	if $(HANDOFF_COMPARE) --sessions $(HANDOFF_BAD)/swapped --sdc $(HANDOFF_BAD)/swapped --modes shift --corners fast \
	    > $@.swapped 2>&1; then \
	  cat $@.swapped; echo "the check passed the slow shift file at the fast corner"; exit 1; \
	fi
	cat $@.swapped
	grep -q '^FAIL shift $(TOP)_shift_fast.sdc: no stated reference pins' $@.swapped
	grep -q '^FAIL shift FF reference clk: ' $@.swapped
	grep -q '^FAIL shift FF reference hclk: ' $@.swapped
	grep -q '^FAIL shift FF constraints: lines differ' $@.swapped
	cat $@.variable $@.planted $@.swapped > $@
	rm $@.variable $@.planted $@.swapped

handoff-sdc-bad: $(HANDOFF_LOG)
	rm -rf $(HANDOFF_BAD) $(HANDOFF_WORK)/bad.log
	$(MAKE) $(HANDOFF_WORK)/bad.log

# the same comparison with the worst slacks of a sign-off run on this layout, which make signoff runs
# beside that of the mode files
HANDOFF_SIGNOFF_LOG := $(HANDOFF_WORK)/signoff.log

views-sdc-signoff: handoff-sdc-signoff

handoff-sdc-signoff: $(HANDOFF_SDCS) $(HANDOFF_SESSIONS) scripts/check_view_sdc.py
	$(HANDOFF_COMPARE) --sessions $(HANDOFF_CHECK) --sdc $(HANDOFF_VIEWS) --modes $(VIEW_MODES) --signoff $(HANDOFF_SIGNOFF_TIMING) \
	  > $(HANDOFF_SIGNOFF_LOG) || { cat $(HANDOFF_SIGNOFF_LOG); exit 1; }
	grep -E '^FAIL|against sign-off' $(HANDOFF_SIGNOFF_LOG)

# both corners of a mode in one session, each plain file read after its own scene: the six figures of each
# scene must equal those of the one-corner sessions to 0.1 ps. Read before the scenes, as the flow's own
# sessions read their constraints, the files lose their port loads, which the comparison must reject.
HANDOFF_TWO := $(HANDOFF_WORK)/two_corner
HANDOFF_TWO_RUN = $(HANDOFF_ENV) FLOW_OUT=$(HANDOFF_TWO) $(VIEW_SDC_RUN) handoff/two_corner_session.tcl
HANDOFF_TWO_COMPARE = python3 scripts/compare_two_corner.py --limit $(VIEW_SDC_LIMIT)

.PHONY: handoff-two-corner handoff-two-corner-bad

define handoff_two_session
$(HANDOFF_TWO)/%_$(1).tsv: $(HANDOFF_VIEWS)/$(TOP)_%_slow.sdc $(HANDOFF_VIEWS)/$(TOP)_%_fast.sdc $(HANDOFF_INPUTS) \
    $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_VIEWS)/$(TOP)_$(corner).spef) handoff/two_corner_session.tcl
	mkdir -p $$(dir $$@)
	VIEW_MODE=$$* SESSION_ORDER=$(1) SESSION_OUT=$$@ $$(HANDOFF_TWO_RUN) > $$(basename $$@).log 2>&1 \
	  || { tail -n 5 $$(basename $$@).log; echo "FAIL two-corner session $$* $(1): see $$(basename $$@).log"; exit 1; }
endef
$(foreach order,scene_first sdc_first,$(eval $(call handoff_two_session,$(order))))

handoff-two-corner: $(foreach mode,$(VIEW_MODES),$(HANDOFF_TWO)/$(mode)_scene_first.tsv) $(HANDOFF_SESSIONS) \
    scripts/compare_two_corner.py
	status=0; for mode in $(VIEW_MODES); do \
	  $(HANDOFF_TWO_COMPARE) --mode $$mode --two $(HANDOFF_TWO)/$${mode}_scene_first.tsv \
	    $(foreach corner,$(VIEW_CORNERS),--one $(corner)=$(HANDOFF_CHECK)/handoff_$${mode}_$(corner).tsv) || status=1; \
	done | tee $(HANDOFF_TWO)/check.log; exit $$status

handoff-two-corner-bad: $(HANDOFF_TWO)/func_sdc_first.tsv $(HANDOFF_SESSIONS) scripts/compare_two_corner.py
	if $(HANDOFF_TWO_COMPARE) --mode func --two $< \
	    $(foreach corner,$(VIEW_CORNERS),--one $(corner)=$(HANDOFF_CHECK)/handoff_func_$(corner).tsv) > $(HANDOFF_TWO)/bad.log; then \
	  cat $(HANDOFF_TWO)/bad.log; echo "the comparison passed a session that lost the port loads"; exit 1; \
	fi
	cat $(HANDOFF_TWO)/bad.log
	grep -q '^FAIL func FF output_setup: ' $(HANDOFF_TWO)/bad.log
	grep -q '^FAIL func SS output_setup: ' $(HANDOFF_TWO)/bad.log
