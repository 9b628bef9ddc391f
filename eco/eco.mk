ECO_DIR ?= $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_STAMP := $(ECO_SRC)/.patched

# what an ECO on another part sets in its own make file: its patches, in the order they apply, the folders of
# the frozen sources that the copy starts from, a bench already patched for that part, its design file and its
# sign-off configuration
ECO_PATCH_DIR ?= eco
ECO_PATCHES ?= $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_COPY_DIRS ?= rtl tb model constraints
ECO_COPY_BENCH ?=
ECO_BENCH_BASE ?= tb/mangart_dsc_tb.sv
ECO_DESIGN ?= eco/design.json
ECO_CONFIG ?= $(TOP)_eco
# with the routed netlist of the start layout, the comparison gives shared changed nets a new driver; new
# registers take the clock and scan chain of the donor of their clock (pairs of clock port and name pattern)
ECO_LAYOUT_NETLIST ?=
ECO_REGISTER_DONORS ?=

.PHONY: eco-src

# patched copy of the frozen sources
eco-src: $(ECO_STAMP)

# the copy is made aside and only files whose content changed are replaced, so that a bench patch does not
# remake the ECO layout
$(ECO_STAMP): $(ECO_PATCHES) $(RTL_FILES) $(ECO_BENCH_BASE) model/dsc_model_pkg.sv $(SDC_FILES)
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r --parents $(ECO_COPY_DIRS) $(ECO_SRC).new/
	$(if $(ECO_COPY_BENCH),cp -r $(ECO_COPY_BENCH) $(ECO_SRC).new/)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC).new -p1 --no-backup-if-mismatch < $$patch; done
	mkdir -p $(ECO_SRC)
	rsync -r --checksum --delete --exclude .patched $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new
	touch $@

# the patched RTL, synthesized as the frozen RTL was
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_RTL_SOURCES := $(filter-out %/tb.patch,$(ECO_PATCHES)) $(RTL_FILES) $(SDC_FILES)
ECO_SDC_FUNC := $(ECO_SRC)/$(SDC_FUNC)
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_RTL_SOURCES) tools/synth.tcl tools/tools.mk | $(ECO_STAMP)
	mkdir -p $(ECO_SYNTH_DIR)
	RTL_FILES="$(ECO_RTL_FILES)" SDC_FUNC=$(ECO_SDC_FUNC) SYNTH_DIR=$(ECO_SYNTH_DIR) $(SYNTH_RUN) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log

# the change: endpoints whose function differs between the two netlists, and the patched cones behind them
ECO_CHANGE := $(ECO_DIR)/change.tcl
ECO_LIBERTY := $(foreach group,AO OA SIMPLE,$(KIT_LIBS)/asap7sc7p5t_$(group)_LVT_SS_nldm_211120.lib.gz) \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz

.PHONY: eco-change eco eco-layout

eco-change: $(ECO_CHANGE)

# rewritten only when its content changes, so that a synthesis run that gives the same change keeps the layout;
# the comparison then runs again at each call
$(ECO_CHANGE): $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_LAYOUT_NETLIST) eco/netlist_diff.py
	python3 eco/netlist_diff.py --frozen $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) --liberty $(ECO_LIBERTY) \
	  $(if $(ECO_LAYOUT_NETLIST),--layout $(ECO_LAYOUT_NETLIST)) --out $(ECO_DIR)/change.json --tcl $@.new \
	  | tee $(ECO_DIR)/change.log
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the stage on the routed database of the frozen flow
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_FINAL := $(ECO_FLOW_DIR)/6_final
ECO_FINAL_FILES := $(addprefix $(ECO_FINAL),.odb .def .v _func.sdc _shift.sdc .spef)
ECO_STAGE_ENV = TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(ECO_FLOW_DIR) THREADS=$(FLOW_THREADS) \
  SDC_FUNC=$(ECO_SRC)/$(SDC_FUNC) SDC_SHIFT=$(ECO_SRC)/$(SDC_SHIFT) ECO_START_DIR=$(FLOW_DIR) ECO_CHANGE=$(ECO_CHANGE) \
  ECO_REGISTER_DONORS='$(ECO_REGISTER_DONORS)'

eco-layout: $(ECO_FINAL).odb

# a sub-make with FLOW_DIR set to the ECO folder, for the views and checks, sees the ECO layout as the final one
ifneq ($(abspath $(FLOW_DIR)),$(abspath $(ECO_FLOW_DIR)))
$(ECO_FINAL_FILES) &: $(FINAL).odb $(ECO_CHANGE) $(filter-out %/tb.patch,$(ECO_PATCHES)) $(SDC_FILES) eco/eco.tcl \
  $(STAGE_SCRIPTS)
	mkdir -p $(ECO_FLOW_DIR)/logs
	$(ECO_STAGE_ENV) $(ROUTER_RUN) eco/eco.tcl 2>&1 | tee $(ECO_FLOW_DIR)/logs/6_eco.log

# GDS of the ECO layout, merged as the frozen flow merges its own
$(ECO_FINAL).gds: $(ECO_FINAL).def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $< --top $(TOP) \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  --gds $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --black-box 'fakeram_.*' --out $@ 2>&1 | tee $(ECO_FLOW_DIR)/logs/6_gds.log

# picture of the ECO layout with its new cells
ECO_PICTURE := $(ECO_FLOW_DIR)/images/routed.png

$(ECO_PICTURE): $(ECO_FINAL).def flow/picture.tcl
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(ECO_FLOW_DIR)/logs/routed_picture.log
	test -s $@

endif

eco: $(ECO_FINAL).gds $(ECO_PICTURE)

# the own checks on the ECO layout, each in folders of its own; the floorplan check reads the final layout,
# since the ECO places no cell outside the free sites of the routed one
ECO_CHECK_VARS = SDC_FUNC=$(ECO_SRC)/$(SDC_FUNC) SDC_SHIFT=$(ECO_SRC)/$(SDC_SHIFT) \
  SLVT_LAYOUT=$(ECO_FINAL).def SLVT_BAD_LOG=$(ECO_DIR)/slvt_check/bad.log \
  PORT_CLOCK_LAYOUT=$(ECO_FINAL).odb PORT_CLOCK_DIR=$(ECO_DIR)/port_clocks \
  SCAN_NETLIST=$(ECO_FINAL).v SCAN_REPORT=$(ECO_FLOW_DIR)/reports/scan_chains.rpt SCAN_ORDER=$(ECO_FLOW_DIR)/scan_chains.txt \
  SCAN_DIR=$(ECO_DIR)/scan RTL_FILES="$(ECO_RTL_FILES)" RESET_X_DIR=$(ECO_DIR)/reset_x REFILL_DIR=$(ECO_DIR)/refill_check \
  REFILL_CHECK="python3 scripts/check_refill.py --depth $(WINDOW_DEPTH) --jobs $(CHECK_THREADS) --design $(ECO_DESIGN)"
ECO_OWN_CHECKS := check-slvt check-slvt-bad check-port-clocks check-port-clocks-bad check-refill check-refill-bad \
  scan-shift scan-shift-bad reset-x

.PHONY: eco-own-checks eco-check-floorplan

eco-check-floorplan: $(ECO_FINAL).def $(ECO_SYNTH_NETLIST)
	$(FLOORPLAN_CHECK) --def $(ECO_FINAL).def --netlist $(ECO_SYNTH_NETLIST)

# the four-state check's bad input patches a copy of the frozen RTL, so it runs without the ECO's file list;
# the power-up check's bad input is release 1.1's slave
ECO_POWERUP_BAD ?= eco-powerup-bad

eco-own-checks: eco-check-floorplan eco-powerup $(ECO_POWERUP_BAD)
	$(MAKE) $(ECO_OWN_CHECKS) $(ECO_CHECK_VARS)
	$(MAKE) reset-x-bad RESET_X_DIR=$(ECO_DIR)/reset_x

# hand-off views of the ECO layout: the targets of the frozen flow's views with the ECO folders, and the patched
# constraints in the drafts and the mode files
ECO_VIEWS := $(ECO_DIR)/views
ECO_VIEW_WORK := $(ECO_DIR)/view_work
ECO_SDC_FILES := $(addprefix $(ECO_SRC)/,$(SDC_FILES))
ECO_SIGNOFF_TIMING ?= $(BUILD)/signoff/$(ECO_CONFIG)/timing
ECO_VIEW_VARS = FLOW_DIR=$(ECO_FLOW_DIR) VIEWS_DIR=$(ECO_VIEWS) VIEW_WORK=$(ECO_VIEW_WORK) HANDOFF_WORK=$(ECO_DIR)/handoff \
  SDC_FUNC=$(ECO_SRC)/$(SDC_FUNC) SDC_SHIFT=$(ECO_SRC)/$(SDC_SHIFT) SDC_FILES="$(ECO_SDC_FILES)" \
  HANDOFF_SIGNOFF_TIMING=$(ECO_SIGNOFF_TIMING) $(addprefix -o ,$(ECO_FINAL_FILES) $(ECO_FINAL).gds)

.PHONY: eco-views eco-views-signoff

eco-views: eco
	$(MAKE) views port-timing port-timing-bad views-check-bad $(ECO_VIEW_VARS)

eco-views-signoff:
	$(MAKE) handoff-sdc-signoff $(ECO_VIEW_VARS)

# each mode's patched constraints, named $(TOP)_MODE.sdc
ECO_MODE_SDC_DIR ?= $(ECO_SRC)/constraints

ifeq ($(abspath $(FLOW_DIR)),$(abspath $(ECO_FLOW_DIR)))
define eco_view_sdc
$(VIEW_SDC_WORK)/draft_$(1).sdc: $(ECO_MODE_SDC_DIR)/$(TOP)_$(1).sdc $(SDC_FILES) flow/view_sdc.tcl
	mkdir -p $$(dir $$@)
	tclsh flow/view_sdc.tcl -sdc $$< -out $$@

$(VIEWS_DIR)/$(TOP)_$(1).sdc: $(VIEW_SDC_WORK)/arrivals_$(1)_slow.tsv $(VIEW_SDC_WORK)/arrivals_$(1)_fast.tsv flow/view_sdc.tcl
	mkdir -p $$(dir $$@)
	tclsh flow/view_sdc.tcl -sdc $(ECO_MODE_SDC_DIR)/$(TOP)_$(1).sdc -slow $$(word 1,$$^) -fast $$(word 2,$$^) \
	  -netlist $(VIEWS_DIR)/$(TOP).v -parasitics '$(VIEWS_DIR)/$(TOP)_slow.spef $(VIEWS_DIR)/$(TOP)_fast.spef' -out $$@
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call eco_view_sdc,$(mode))))
endif

# power-up states placed in the AHB-Lite capture and synchronizer flops, which the bench cannot reach, then
# short power-on fabric resets and every register read; the slave of release 1.1 must fail it
ECO_POWERUP_DIR := $(ECO_DIR)/powerup
ECO_POWERUP_BENCH := tests/eco_powerup/eco_powerup_tb.sv
ECO_POWERUP_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j $(SIM_CHECK_THREADS) --x-initial unique \
  --x-assign unique -Wno-fatal -Wno-lint -Wno-style --top-module eco_powerup_tb
ECO_POWERUP_RUN = +verilator+rand+reset+2 +verilator+seed+1

.PHONY: eco-powerup eco-powerup-bad

eco-powerup: $(ECO_STAMP)
	rm -rf $(ECO_POWERUP_DIR)/patched
	mkdir -p $(ECO_POWERUP_DIR)/patched
	$(ECO_POWERUP_VERILATOR) -Mdir $(ECO_POWERUP_DIR)/patched/obj $(MODEL_FILES) $(ECO_RTL_FILES) $(ECO_POWERUP_BENCH) \
	  > $(ECO_POWERUP_DIR)/patched/build.log 2>&1 || { tail -n 30 $(ECO_POWERUP_DIR)/patched/build.log; exit 1; }
	$(ECO_POWERUP_DIR)/patched/obj/Veco_powerup_tb $(ECO_POWERUP_RUN) | tee $(ECO_POWERUP_DIR)/patched/run.log
	grep -qx 'eco_powerup: PASS, 8 power-up states' $(ECO_POWERUP_DIR)/patched/run.log

eco-powerup-bad:
	rm -rf $(ECO_POWERUP_DIR)/frozen
	mkdir -p $(ECO_POWERUP_DIR)/frozen
	$(ECO_POWERUP_VERILATOR) +define+STALL_COUNTER -Mdir $(ECO_POWERUP_DIR)/frozen/obj $(MODEL_FILES) $(RTL_FILES) \
	  $(ECO_POWERUP_BENCH) > $(ECO_POWERUP_DIR)/frozen/build.log 2>&1 || { tail -n 30 $(ECO_POWERUP_DIR)/frozen/build.log; exit 1; }
	$(ECO_POWERUP_DIR)/frozen/obj/Veco_powerup_tb $(ECO_POWERUP_RUN) > $(ECO_POWERUP_DIR)/frozen/run.log 2>&1
	if grep -q '^eco_powerup: PASS' $(ECO_POWERUP_DIR)/frozen/run.log; then \
	  cat $(ECO_POWERUP_DIR)/frozen/run.log; echo "eco_powerup passed the slave of release 1.1"; exit 1; \
	fi
	grep -x 'FAIL synchronizer asserted, ALPHA write, 2 edges: phase left from power-up still served after hresetn rose, .*' \
	  $(ECO_POWERUP_DIR)/frozen/run.log
	grep -x 'FAIL synchronizer asserted, ALPHA write, 3 edges: phase left from power-up still served after hresetn rose, .*' \
	  $(ECO_POWERUP_DIR)/frozen/run.log
	test $$(grep -c '^FAIL .*: reset response missing at ' $(ECO_POWERUP_DIR)/frozen/run.log) -eq 3
	grep -qx 'eco_powerup: FAIL, 5 checks failed in 8 power-up states' $(ECO_POWERUP_DIR)/frozen/run.log
