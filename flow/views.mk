VIEW_CORNERS := slow fast
# each mode's constraints, named $(TOP)_MODE.sdc
MODE_SDC_DIR ?= constraints
VIEW_MODES := func shift
VIEW_THREADS := 4
VIEW_WORK := $(BUILD)/view_work
VIEW_LOGS := $(VIEW_WORK)/logs
VIEW_ENV = $(FLOW_ENV) THREADS=$(VIEW_THREADS) VIEWS_OUT=$(VIEWS_DIR)

VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(TOP)_$(mode)_$(corner).lib))
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc)
VIEW_NAMES := $(TOP).gds $(TOP).lef $(TOP).v $(VIEW_SDCS) \
  $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef) $(VIEW_MODELS)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/,$(VIEW_NAMES))
READ_BACK_DIR := $(VIEW_WORK)/read_back
READ_BACK_LOG := $(READ_BACK_DIR)/read_back.log

.PHONY: views views-check-bad port-timing port-timing-bad

views: $(READ_BACK_LOG)

# GDS and netlist as signed off; the fakeram macros have no layout and stay black boxes in the GDS
$(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v: $(VIEWS_DIR)/$(TOP)%: $(FINAL)%
	mkdir -p $(dir $@)
	cp $< $@

# abstract: the router's pins, and obstructions that follow the L-shaped outline
ABSTRACT_WORK := $(VIEW_WORK)/abstract

$(VIEWS_DIR)/$(TOP).lef: $(FINAL).odb flow/setup.tcl flow/abstract.tcl flow/abstract_obs.py
	mkdir -p $(dir $@) $(ABSTRACT_WORK) $(VIEW_LOGS)
	$(VIEW_ENV) ABSTRACT_WORK=$(ABSTRACT_WORK) $(ROUTER_RUN) flow/abstract.tcl 2>&1 | tee $(VIEW_LOGS)/abstract.log
	python3 flow/abstract_obs.py --lef $(ABSTRACT_WORK)/$(TOP).pins.lef --outline $(ABSTRACT_WORK)/$(TOP).outline.tsv \
	  --layers M1 M2 M3 M4 M5 M6 M7 --out $@ 2>&1 | tee -a $(VIEW_LOGS)/abstract.log

# parasitics, one extraction for each corner by the open extractor, which sign-off's timing also reads
$(VIEWS_DIR)/$(TOP)_%.spef: $(FINAL).def flow/setup.tcl flow/extract.tcl
	mkdir -p $(dir $@) $(VIEW_LOGS)
	$(VIEW_ENV) VIEW_CORNER=$* openroad -no_init -no_splash -exit flow/extract.tcl 2>&1 | tee $(VIEW_LOGS)/extract_$*.log

# the timing models are written from copies of both modes' constraints without set_driving_cell
MODEL_SDC_DIR := $(VIEW_WORK)/model_sdc
COMMON_SDC := $(filter %_common.sdc,$(SDC_FILES))
MODEL_SDCS := $(addprefix $(MODEL_SDC_DIR)/,$(TOP)_func.sdc $(TOP)_shift.sdc $(notdir $(COMMON_SDC)))

$(MODEL_SDCS) &: $(SDC_FILES)
	mkdir -p $(MODEL_SDC_DIR)
	cp $(SDC_FUNC) $(MODEL_SDC_DIR)/$(TOP)_func.sdc
	cp $(SDC_SHIFT) $(MODEL_SDC_DIR)/$(TOP)_shift.sdc
	grep -q '^set_driving_cell ' $(COMMON_SDC)
	sed '/^set_driving_cell /d' $(COMMON_SDC) > $(MODEL_SDC_DIR)/$(notdir $(COMMON_SDC))

# one mode and one corner in each session
define view_model
$(VIEWS_DIR)/$(TOP)_%_$(1).lib: $(FINAL).odb $(VIEWS_DIR)/$(TOP)_$(1).spef $(MODEL_SDCS) flow/setup.tcl flow/model.tcl $(MODEL_HOOK)
	mkdir -p $$(dir $$@) $(VIEW_LOGS)
	$(VIEW_ENV) VIEW_MODE=$$* VIEW_CORNER=$(1) MODEL_SDC=$(MODEL_SDC_DIR)/$(TOP)_$$*.sdc MODEL_HOOK=$(MODEL_HOOK) \
	  $(ROUTER_RUN) flow/model.tcl 2>&1 | tee $(VIEW_LOGS)/model_$$*_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(corner))))

# read-back of the views in folder $(1) by the tools that the top uses, logs in folder $(2): the netlist
# with one mode's constraints, the parasitics and the abstract's pins in one OpenROAD session a mode,
# the abstract and each model as a one-instance top in one session each, and the GDS in KLayout
VIEW_CHECK = $(VIEW_ENV) VIEWS_IN=$(1) FLOW_OUT=$(2) openroad -no_init -no_splash -exit scripts/check_views.tcl

define read_back_session
{ $(3) > $(2)/$(4).log 2>&1 || { status=1; grep -q '^FAIL' $(2)/$(4).log \
  || echo "FAIL read-back $(4): the session ended early: $$(grep -m 1 -E 'ERROR|Error' $(2)/$(4).log)"; }; }; \
grep -E '^(PASS|FAIL)' $(2)/$(4).log || true
endef

define read_back
mkdir -p $(2); \
status=0; \
for view in $(VIEW_NAMES); do \
  test -s $(1)/$$view || { echo "FAIL view $$view: missing or empty"; status=1; }; \
done; \
$(foreach mode,$(VIEW_MODES),$(call read_back_session,$(1),$(2),VIEW_CHECK_PART=netlist VIEW_MODE=$(mode) $(VIEW_CHECK),netlist_$(mode)); ) \
$(foreach model,$(VIEW_MODELS),$(call read_back_session,$(1),$(2),VIEW_CHECK_PART=cell VIEW_LIB=$(1)/$(model) $(VIEW_CHECK),$(basename $(model))); ) \
$(call read_back_session,$(1),$(2),$(PYTHON_EXE) scripts/check_gds.py --gds $(1)/$(TOP).gds --top $(TOP),gds); \
exit $$status
endef

$(READ_BACK_LOG): $(VIEW_FILES) scripts/check_views.tcl scripts/check_gds.py
	mkdir -p $(dir $@)
	( $(call read_back,$(VIEWS_DIR),$(READ_BACK_DIR)) ) | tee $@

# the read-back must reject an abstract cut off halfway, beside the other views as built
BAD_VIEWS := $(VIEW_WORK)/bad_views
BAD_READ_BACK_LOG := $(VIEW_WORK)/read_back_bad.log

views-check-bad: $(VIEW_FILES) scripts/check_views.tcl scripts/check_gds.py
	rm -rf $(BAD_VIEWS)
	mkdir -p $(BAD_VIEWS)
	for view in $(VIEW_NAMES); do ln -s $(abspath $(VIEWS_DIR))/$$view $(BAD_VIEWS)/$$view; done
	rm $(BAD_VIEWS)/$(TOP).lef
	head -c $$(( $$(stat -c %s $(VIEWS_DIR)/$(TOP).lef) / 2 )) $(VIEWS_DIR)/$(TOP).lef > $(BAD_VIEWS)/$(TOP).lef
	if ( $(call read_back,$(BAD_VIEWS),$(VIEW_WORK)/read_back_bad) ) > $(BAD_READ_BACK_LOG) 2>&1; then \
	  cat $(BAD_READ_BACK_LOG); echo "the read-back passed an abstract cut off halfway"; exit 1; \
	fi
	cat $(BAD_READ_BACK_LOG)
	grep -q '^FAIL .*$(TOP)\.lef' $(BAD_READ_BACK_LOG)
	test $$(grep '^FAIL' $(BAD_READ_BACK_LOG) | grep -vc '$(TOP)\.lef') -eq 0
	grep -q '^PASS gds top cell' $(BAD_READ_BACK_LOG)

# port timing: each model in a one-instance top against the block's own timing of the routed netlist with
# its parasitics, at the port slews of the signed-off drivers and 6 fF on the outputs
PORT_TIMING_DIR := $(VIEW_WORK)/port_timing
PORT_TIMING_REPORT := $(VIEWS_DIR)/port_timing.rpt
PORT_TIMING_RUN = $(VIEW_ENV) VIEWS_IN=$(VIEWS_DIR) FLOW_OUT=$(PORT_TIMING_DIR) \
  openroad -no_init -no_splash -exit scripts/port_timing.tcl
PORT_TIMING_TABLES := $(foreach side,own model,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(PORT_TIMING_DIR)/$(side)_$(mode)_$(corner).tsv)))
PORT_CLOCK_LOG := $(PORT_TIMING_DIR)/port_clocks.log
mode_of = $(firstword $(subst _, ,$(1)))
corner_of = $(lastword $(subst _, ,$(1)))

define port_timing_session
mkdir -p $(PORT_TIMING_DIR)
rm -f $(PORT_TIMING_REPORT)
$(1) $(PORT_TIMING_RUN) > $(basename $@).log 2>&1 || { tail -n 5 $(basename $@).log; exit 1; }
test -s $@
endef

$(PORT_TIMING_DIR)/slews_%.tsv: $(READ_BACK_LOG) scripts/port_timing.tcl
	$(call port_timing_session,PORT_TIMING_SIDE=slews PORT_TIMING_CORNER=$* PORT_TIMING_OUT=$@)

$(PORT_TIMING_DIR)/own_%.tsv: $(PORT_TIMING_DIR)/slews_slow.tsv $(PORT_TIMING_DIR)/slews_fast.tsv $(MODEL_SDCS)
	$(call port_timing_session,PORT_TIMING_SIDE=own PORT_TIMING_MODE=$(call mode_of,$*) PORT_TIMING_CORNER=$(call corner_of,$*) \
	  MODEL_SDC=$(MODEL_SDC_DIR)/$(TOP)_$(call mode_of,$*).sdc PORT_SLEWS=$(PORT_TIMING_DIR)/slews_$(call corner_of,$*).tsv \
	  PORT_TIMING_OUT=$@)

$(PORT_TIMING_DIR)/model_%.tsv: $(PORT_TIMING_DIR)/slews_slow.tsv $(PORT_TIMING_DIR)/slews_fast.tsv
	$(call port_timing_session,PORT_TIMING_SIDE=model PORT_TIMING_MODE=$(call mode_of,$*) PORT_TIMING_CORNER=$(call corner_of,$*) \
	  MODEL_TOP=$(READ_BACK_DIR)/$(TOP)_top.v PORT_SLEWS=$(PORT_TIMING_DIR)/slews_$(call corner_of,$*).tsv \
	  PORT_TIMING_OUT=$@)

# insertion delay and skew at the port registers, by the project's own clock check on the final layout
$(PORT_CLOCK_LOG): $(FINAL).odb scripts/check_port_clocks.tcl
	mkdir -p $(dir $@)
	( $(call port_clock_check,$(FINAL).odb,$(PORT_TIMING_DIR)/port_clocks_session.log) ) > $@

port-timing: $(PORT_TIMING_TABLES) $(PORT_CLOCK_LOG) scripts/port_timing.py
	python3 scripts/port_timing.py --tables $(PORT_TIMING_DIR) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) \
	  --port-clocks $(PORT_CLOCK_LOG) --limit 5 --out $(PORT_TIMING_REPORT)

# the comparison must fail a model whose setup at ac_valid is 6 ps later than the block's own and which
# lacks the earliest clock to output of po_valid
BAD_PORT_TIMING := $(VIEW_WORK)/port_timing_bad

port-timing-bad: $(PORT_TIMING_TABLES) $(PORT_CLOCK_LOG) scripts/port_timing.py
	rm -rf $(BAD_PORT_TIMING)
	mkdir -p $(BAD_PORT_TIMING)
	cp $(PORT_TIMING_TABLES) $(BAD_PORT_TIMING)
	awk -F '\t' -v OFS='\t' '$$2 == "ac_valid" && $$4 == "setup" { $$5 += 6 } $$2 == "po_valid" && $$4 == "output_min" { next } { print }' \
	  $(PORT_TIMING_DIR)/model_func_slow.tsv > $(BAD_PORT_TIMING)/model_func_slow.tsv
	if python3 scripts/port_timing.py --tables $(BAD_PORT_TIMING) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) \
	    --port-clocks $(PORT_CLOCK_LOG) --limit 5 --out $(BAD_PORT_TIMING)/port_timing.rpt > $(BAD_PORT_TIMING)/check.log 2>&1; then \
	  cat $(BAD_PORT_TIMING)/check.log; echo "port timing passed a model 6 ps off and a missing figure"; exit 1; \
	fi
	grep '^FAIL' $(BAD_PORT_TIMING)/check.log
	grep -qE '^FAIL func slow acoustic_in ac_valid setup: model [0-9.]+ ps, own [0-9.]+ ps, \+6\.[0-9] ps$$' $(BAD_PORT_TIMING)/check.log
	grep -qx "FAIL func slow persistence_out po_valid output_min: not in the model's table" $(BAD_PORT_TIMING)/check.log
	test $$(grep -c '^FAIL' $(BAD_PORT_TIMING)/check.log) -eq 2

# a top beside the block with two fakeram_256x64 in the notch, its placement checks and a global route to
# block pins on three edges. It must fail on the abstract with the notch blocked on every layer, and on
# that abstract without its footprint, which has the shapes of release 1.0.
NOTCH_TOP_DIR := $(VIEW_WORK)/notch_top
NOTCH_TOP_LOG := $(NOTCH_TOP_DIR)/check.log
NOTCH_TOP_BAD_LOG := $(NOTCH_TOP_DIR)/check_bad.log
NOTCH_TOP_CHECK = $(VIEW_ENV) NOTCH_TOP_OUT=$(NOTCH_TOP_DIR)/$(1) NOTCH_ABSTRACT=$(2) \
  openroad -no_init -no_splash -exit scripts/check_notch_top.tcl > $(NOTCH_TOP_DIR)/$(1).log 2>&1
BAD_NOTCH := tests/cases/abstract_notch_blocked
BAD_NOTCH_MAKE = python3 $(BAD_NOTCH)/block_notch.py --lef $(VIEWS_DIR)/$(TOP).lef --outline $(ABSTRACT_WORK)/$(TOP).outline.tsv

.PHONY: notch-top notch-top-bad

views: $(NOTCH_TOP_LOG) $(NOTCH_TOP_BAD_LOG)
notch-top: $(NOTCH_TOP_LOG)
notch-top-bad: $(NOTCH_TOP_BAD_LOG)

$(NOTCH_TOP_LOG): $(VIEWS_DIR)/$(TOP).lef scripts/check_notch_top.tcl
	mkdir -p $(NOTCH_TOP_DIR)
	$(call NOTCH_TOP_CHECK,abstract,$<) || { grep -E '^(PASS|FAIL)' $(NOTCH_TOP_DIR)/abstract.log; \
	  grep -q '^FAIL' $(NOTCH_TOP_DIR)/abstract.log \
	    || echo "FAIL notch top: the session ended early: $$(grep -m 1 -E 'ERROR|Error' $(NOTCH_TOP_DIR)/abstract.log)"; exit 1; }
	grep -E '^(PASS|FAIL)' $(NOTCH_TOP_DIR)/abstract.log > $@
	cat $@
	test $$(grep -c '^PASS' $@) -eq 10

$(NOTCH_TOP_BAD_LOG): $(VIEWS_DIR)/$(TOP).lef scripts/check_notch_top.tcl $(BAD_NOTCH)/block_notch.py
	mkdir -p $(NOTCH_TOP_DIR)
	$(BAD_NOTCH_MAKE) --out $(NOTCH_TOP_DIR)/notch_blocked.lef
	$(BAD_NOTCH_MAKE) --drop-footprint --out $(NOTCH_TOP_DIR)/bounding_box.lef
	for case in notch_blocked bounding_box; do \
	  if $(call NOTCH_TOP_CHECK,$$case,$(NOTCH_TOP_DIR)/$$case.lef); then echo "the top check passed $$case.lef"; exit 1; fi; \
	  grep -E '^(PASS|FAIL)' $(NOTCH_TOP_DIR)/$$case.log | sed "s/^/$$case: /"; \
	done > $@.tmp || { cat $@.tmp; exit 1; }
	cat $@.tmp
	grep -qx 'notch_blocked: FAIL abstract notch: obstructions over it on M1, M2, M3, M4, M5, M6, M7, M8, M9, Pad' $@.tmp
	grep -qE '^notch_blocked: FAIL global route: ([0-9]+) of \1 nets routed, total overflow [1-9][0-9]*$$' $@.tmp
	grep -qE '^notch_blocked: FAIL route north: .*, [0-9]+ nets in overflowing gcells: north_' $@.tmp
	grep -qE '^notch_blocked: FAIL route notch: .*, [0-9]+ nets in overflowing gcells: u_line_buffer' $@.tmp
	test $$(grep -c '^notch_blocked: FAIL' $@.tmp) -eq 4
	grep -q '^notch_blocked: PASS placement check: ' $@.tmp
	grep -q '^notch_blocked: PASS route west: ' $@.tmp
	grep -q '^notch_blocked: PASS route south: ' $@.tmp
	grep -q '^bounding_box: FAIL abstract footprint: 0 overlap rectangles' $@.tmp
	grep -qF 'bounding_box: FAIL placement check: ' $@.tmp
	grep -qF 'u_notch_corner (BUFx4f_ASAP7_75t_L) overlaps u_block ($(TOP))' $@.tmp
	grep -qE '^bounding_box: FAIL line buffers apart .*, overlapping: u_line_buffer0, u_line_buffer1$$' $@.tmp
	grep -qE '^bounding_box: FAIL route notch: ' $@.tmp
	mv $@.tmp $@

# self-contained constraints, one file a mode, written from the committed ones with every variable and
# query resolved; the router's written copies name the slow library in set_driving_cell and cannot be read
# at the fast corner
VIEW_SDC_WORK := $(VIEW_WORK)/sdc
VIEW_SDC_CHECK := $(VIEW_SDC_WORK)/check
VIEW_SDC_LOG := $(VIEW_SDC_WORK)/check.log
VIEW_LIBERTY := $(VIEW_SDC_WORK)/liberty
VIEW_SDC_THREADS := 1
VIEW_SDC_ENV = $(FLOW_ENV) FLOW_OUT=$(VIEW_SDC_WORK) THREADS=$(VIEW_SDC_THREADS) VIEWS_IN=$(VIEWS_DIR) \
  VIEW_LIBERTY=$(VIEW_LIBERTY)
VIEW_SDC_RUN = openroad -no_init -no_splash -exit
SEQ_LIBS := $(foreach flavour,LVT RVT SLVT,$(foreach process,SS FF,asap7sc7p5t_SEQ_$(flavour)_$(process)_nldm_220123.lib))
VIEW_SEQ_LIBS := $(addprefix $(VIEW_LIBERTY)/,$(SEQ_LIBS))
VIEW_SDC_INPUTS := $(VIEWS_DIR)/$(TOP).v $(VIEW_SEQ_LIBS) flow/setup.tcl

# the kit's clock gates time the falling GCLK under a condition on ENA and SE, and once scan_en makes it
# true the timer passes no rising edge through the gate, so every gated register would lose its clock in
# the shift mode; the timing sessions read copies without that condition, one line in each of the ten
# clock-gate cells of a library, as sign-off's copies are
$(VIEW_SEQ_LIBS): $(VIEW_LIBERTY)/%: $(PLATFORM_DIR)/lib/NLDM/%
	mkdir -p $(dir $@)
	awk '/when : "\(ENA\) \+ \(!ENA \* SE\)";/ && previous ~ /timing_type : combinational_fall;/ { previous = $$0; next } \
	  { previous = $$0; print }' $< > $@.part
	test $$(( $$(wc -l < $<) - $$(wc -l < $@.part) )) -eq 10
	mv $@.part $@

# a draft with the port delays counted from the clock edge, for the arrival measurement
.SECONDARY: $(foreach mode,$(VIEW_MODES),$(VIEW_SDC_WORK)/draft_$(mode).sdc)

$(VIEW_SDC_WORK)/draft_%.sdc: $(MODE_SDC_DIR)/$(TOP)_%.sdc $(SDC_FILES) flow/view_sdc.tcl
	mkdir -p $(dir $@)
	tclsh flow/view_sdc.tcl -sdc $< -out $@

# register clock arrivals, one mode and one corner in each session
define view_arrivals
$(VIEW_SDC_WORK)/arrivals_%_$(1).tsv: $(VIEW_SDC_WORK)/draft_%.sdc $(VIEWS_DIR)/$(TOP)_$(1).spef $(VIEW_SDC_INPUTS) \
    flow/clock_arrival.tcl
	$(VIEW_SDC_ENV) VIEW_CORNER=$(1) VIEW_SDC_DRAFT=$$< ARRIVAL_TABLE=$$@ $(VIEW_SDC_RUN) flow/clock_arrival.tcl \
	  > $$(basename $$@).log 2>&1 || { tail -n 5 $$(basename $$@).log; echo "FAIL arrivals $$*: see $$(basename $$@).log"; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_arrivals,$(corner))))

$(addprefix $(VIEWS_DIR)/,$(VIEW_SDCS)): $(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEW_SDC_WORK)/arrivals_%_slow.tsv \
    $(VIEW_SDC_WORK)/arrivals_%_fast.tsv flow/view_sdc.tcl
	mkdir -p $(dir $@)
	tclsh flow/view_sdc.tcl -sdc $(MODE_SDC_DIR)/$(TOP)_$*.sdc -slow $(word 1,$^) -fast $(word 2,$^) \
	  -netlist $(VIEWS_DIR)/$(TOP).v -parasitics '$(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef' -out $@

# timing with the committed constraints, read as sign-off reads them, and with each hand-off file alone in an
# empty folder, in a session whose mounts hide the folder that the committed constraints source from
HIDDEN_DIR := $(patsubst %/,%,$(dir $(shell sed -n 's|^source \(/[^ ]*\)$$|\1|p' $(COMMON_SDC))))

# $(call view_sdc_session,SIDE,MODE,CORNER,SDC,OUTPUT BASE)
define view_sdc_session
mkdir -p $(dir $(5))
export CHECK_SIDE=$(1) VIEW_CORNER=$(3) CHECK_OUT=$(5).tsv; \
if [ $(1) = reference ]; then \
  CHECK_SDC=$(4) $(VIEW_SDC_ENV) $(VIEW_SDC_RUN) scripts/check_view_sdc.tcl > $(5).log 2>&1; \
else \
  test -n "$(HIDDEN_DIR)" && alone=$$(mktemp -d) && cp $(4) $$alone/ && export CHECK_SDC=$$alone/$(notdir $(4)) && \
  { unshare -m sh -c 'mount -t tmpfs -o size=1m,mode=0555 none $(HIDDEN_DIR) && test -z "$$(ls -A $(HIDDEN_DIR))" && \
      exec env $(VIEW_SDC_ENV) $(VIEW_SDC_RUN) scripts/check_view_sdc.tcl' > $(5).log 2>&1; \
    status=$$?; rm -rf $$alone; test $$status -eq 0; }; \
fi || { tail -n 5 $(5).log; echo "FAIL $(1) session $(2) $(3): see $(5).log"; exit 1; }
endef

define view_sdc_sessions
$(VIEW_SDC_CHECK)/reference_%_$(1).log: $(MODE_SDC_DIR)/$(TOP)_%.sdc $(SDC_FILES) $(VIEWS_DIR)/$(TOP)_$(1).spef \
    $(VIEW_SDC_INPUTS) scripts/check_view_sdc.tcl
	$$(call view_sdc_session,reference,$$*,$(1),$$<,$$(basename $$@))

$(VIEW_SDC_CHECK)/handoff_%_$(1).log: $(VIEWS_DIR)/$(TOP)_%.sdc $(VIEWS_DIR)/$(TOP)_$(1).spef $(VIEW_SDC_INPUTS) \
    scripts/check_view_sdc.tcl
	$$(call view_sdc_session,handoff,$$*,$(1),$$<,$$(basename $$@))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc_sessions,$(corner))))

VIEW_SDC_SESSIONS := $(foreach side,reference handoff,$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
  $(VIEW_SDC_CHECK)/$(side)_$(mode)_$(corner).log)))

# worst setup and hold of the block, of the paths from inputs and of those to outputs, equal to 0.1 ps;
# SIGNOFF_TIMING names the timing folder of a sign-off run on the same layout, whose worst slacks must
# agree to 0.1 ps as well
VIEW_SDC_LIMIT := 0.1
VIEW_SDC_COMPARE = python3 scripts/check_view_sdc.py --top $(TOP) --corners $(VIEW_CORNERS) --limit $(VIEW_SDC_LIMIT)
SIGNOFF_TIMING ?=

$(VIEW_SDC_LOG): $(VIEW_SDC_SESSIONS) scripts/check_view_sdc.py
	$(VIEW_SDC_COMPARE) --sessions $(VIEW_SDC_CHECK) --sdc $(VIEWS_DIR) --modes $(VIEW_MODES) \
	  $(if $(SIGNOFF_TIMING),--signoff $(SIGNOFF_TIMING)) | tee $@

# the check must reject a functional file in which ac_valid alone has a budget 50 ps short of the acoustic inputs'
# BAD_AC_BUDGET
BAD_AC_BUDGET ?= 400
BAD_AC_SHORT = $(shell echo $$(( $(BAD_AC_BUDGET) - 50 )))
VIEW_SDC_BAD := $(VIEW_SDC_WORK)/bad
VIEW_SDC_BAD_LOG := $(VIEW_SDC_WORK)/bad.log

.PHONY: views-sdc-bad

$(VIEW_SDC_BAD)/$(TOP)_func.sdc: $(VIEWS_DIR)/$(TOP)_func.sdc
	mkdir -p $(dir $@)
	awk '{ print } /^set_input_delay .* -max $(BAD_AC_BUDGET) \[get_ports \{ac_valid ac_sot ac_data\*\}\]$$/ { \
	  sub(/-max $(BAD_AC_BUDGET) .*$$/, "-max $(BAD_AC_SHORT) [get_ports ac_valid]"); print; added++ } END { exit added != 1 }' $< > $@.part
	mv $@.part $@

$(VIEW_SDC_BAD)/handoff_func_%.log: $(VIEW_SDC_BAD)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_%.spef $(VIEW_SDC_INPUTS) \
    scripts/check_view_sdc.tcl
	$(call view_sdc_session,handoff,func,$*,$<,$(basename $@))

$(VIEW_SDC_BAD_LOG): $(foreach corner,$(VIEW_CORNERS),$(VIEW_SDC_BAD)/handoff_func_$(corner).log) $(VIEW_SDC_LOG) \
    scripts/check_view_sdc.py
	cp $(foreach corner,$(VIEW_CORNERS),$(addprefix $(VIEW_SDC_CHECK)/reference_func_$(corner),.log .tsv .tsv.sdc)) $(VIEW_SDC_BAD)
	if $(VIEW_SDC_COMPARE) --sessions $(VIEW_SDC_BAD) --sdc $(VIEW_SDC_BAD) --modes func > $@.part 2>&1; then \
	  cat $@.part; echo "the check passed a budget of ac_valid 50 ps short"; exit 1; \
	fi
	cat $@.part
	grep -q '^FAIL func SS input_setup: hand-off ' $@.part
	grep -q '^FAIL func FF input_setup: hand-off ' $@.part
	grep -q "^FAIL func SS constraints: lines differ, 1 only in the hand-off, 1 only in the committed ones, first 'set_input_delay $(BAD_AC_SHORT)" $@.part
	grep -q "^FAIL func FF constraints: lines differ, 1 only in the hand-off, 1 only in the committed ones, first 'set_input_delay $(BAD_AC_SHORT)" $@.part
	test $$(grep -c '^FAIL' $@.part) -eq 4
	grep -q '^PASS func SS setup: ' $@.part
	mv $@.part $@

views-sdc-bad:
	rm -rf $(VIEW_SDC_BAD) $(VIEW_SDC_BAD_LOG)
	$(MAKE) $(VIEW_SDC_BAD_LOG)

views: $(VIEW_SDC_LOG) $(VIEW_SDC_BAD_LOG)

# the same comparison against the worst slacks of the sign-off run on this layout, after that run
VIEW_SDC_SIGNOFF_LOG := $(VIEW_SDC_WORK)/signoff.log
VIEW_SIGNOFF_TIMING ?= $(BUILD)/signoff/$(TOP)/timing

.PHONY: views-sdc-signoff

views-sdc-signoff: $(VIEW_SDC_SESSIONS) scripts/check_view_sdc.py
	$(VIEW_SDC_COMPARE) --sessions $(VIEW_SDC_CHECK) --sdc $(VIEWS_DIR) --modes $(VIEW_MODES) \
	  --signoff $(VIEW_SIGNOFF_TIMING) > $(VIEW_SDC_SIGNOFF_LOG) || { cat $(VIEW_SDC_SIGNOFF_LOG); exit 1; }
	grep -E '^FAIL|against sign-off' $(VIEW_SDC_SIGNOFF_LOG)
