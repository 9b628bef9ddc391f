FLOW_DIR := $(BUILD)/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# a fixed thread count, so that a run repeats
FLOW_THREADS := 8

# PIN_PLACEMENT names place_pin commands that replace the pin placer, for a part that keeps another's pins, and
# FLOORPLAN_EXTRA a script that the floorplan sources last
PIN_PLACEMENT ?=
FLOORPLAN_EXTRA ?=

FLOW_ENV = TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(FLOW_DIR) THREADS=$(FLOW_THREADS) \
  SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FUNC=$(SDC_FUNC) PIN_PLACEMENT=$(PIN_PLACEMENT) \
  FLOORPLAN_EXTRA=$(FLOORPLAN_EXTRA)

FLOOR_PLAN := $(FLOW_DIR)/1_floorplan
POWER_GRID := $(FLOW_DIR)/2_power
PLACED := $(FLOW_DIR)/3_place
PLACED_PICTURE := $(FLOW_DIR)/images/placed.png

.PHONY: floorplan power place picture images early-place check-floorplan check-floorplan-bad
.PHONY: from-floorplan from-power from-place

floorplan: $(FLOOR_PLAN).odb
power: $(POWER_GRID).odb
place: $(PLACED).odb

# each stage starts from the last one's checkpoint
$(FLOOR_PLAN).odb $(FLOOR_PLAN).def &: $(SYNTH_NETLIST) $(SDC_FILES) flow/setup.tcl flow/floorplan.tcl \
    flow/scan_swap.tcl flow/report_floorplan.tcl $(PIN_PLACEMENT) $(FLOORPLAN_EXTRA)
	mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ENV) $(ROUTER_RUN) flow/floorplan.tcl 2>&1 | tee $(FLOW_DIR)/logs/1_floorplan.log

$(POWER_GRID).odb $(POWER_GRID).def &: $(FLOOR_PLAN).odb flow/setup.tcl flow/power.tcl
	mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ENV) $(ROUTER_RUN) flow/power.tcl 2>&1 | tee $(FLOW_DIR)/logs/2_power.log

$(PLACED).odb $(PLACED).def &: $(POWER_GRID).odb $(SDC_FILES) flow/setup.tcl flow/place.tcl \
    flow/scan_stitch.tcl flow/report_floorplan.tcl
	mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ENV) $(ROUTER_RUN) flow/place.tcl 2>&1 | tee $(FLOW_DIR)/logs/3_place.log

# restart from a stage, redoing it and every later one
from-floorplan:
	rm -f $(FLOOR_PLAN).* $(POWER_GRID).* $(PLACED).*
	$(MAKE) place
from-power:
	rm -f $(POWER_GRID).* $(PLACED).*
	$(MAKE) place
from-place:
	rm -f $(PLACED).*
	$(MAKE) place

# endpoints of the placed layout within ENDPOINT_SLACK_PS of failing at the slow corner, counted by unit and
# start unit, with the worst paths
ENDPOINT_SLACK_PS ?= 80

.PHONY: place-endpoints

place-endpoints: $(PLACED).odb flow/report_endpoints.tcl
	$(FLOW_ENV) THREADS=4 ENDPOINT_STAGE=3_place ENDPOINT_SLACK_PS=$(ENDPOINT_SLACK_PS) $(ROUTER_RUN) flow/report_endpoints.tcl \
	  > $(FLOW_DIR)/logs/3_place.endpoints.log 2>&1 || { tail -n 5 $(FLOW_DIR)/logs/3_place.endpoints.log; exit 1; }
	head -n 1 $(FLOW_DIR)/reports/3_place.endpoints.rpt

# picture of the placed layout, drawn by OpenROAD from the DEF
picture: $(PLACED_PICTURE)

$(PLACED_PICTURE): $(PLACED).def flow/picture.tcl
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(FLOW_DIR)/logs/picture.log
	test -s $@

# committed pictures: placed and routed layouts, and a small routed one for the README
images: doc/images/placed.png doc/images/routed.png doc/images/routed_small.png

doc/images/placed.png: $(PLACED_PICTURE)
	mkdir -p $(dir $@)
	cp $< $@

doc/images/routed.png: $(FLOW_DIR)/images/routed.png
	mkdir -p $(dir $@)
	cp $< $@

doc/images/routed_small.png: $(FLOW_DIR)/6_final.def flow/picture.tcl
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=480 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/small_picture.log 2>&1
	test -s $@

# constraints and taps on the placed layout
early-place: $(PLACED).def
	signoff run signoff/$(TOP).toml --early $<

# floorplan and scan targets of the placed design
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --platform $(PLATFORM_DIR) --flow flow

check-floorplan: $(PLACED).def
	$(FLOORPLAN_CHECK) --def $< --netlist $(SYNTH_NETLIST)

# the check must reject a layout whose bank turns its pins away from its channel
BAD_FLOORPLAN := tests/cases/floorplan_bank_facing_out

check-floorplan-bad:
	mkdir -p $(FLOW_DIR)/logs
	if $(FLOORPLAN_CHECK) --def $(BAD_FLOORPLAN)/placed.def --netlist $(BAD_FLOORPLAN)/netlist.v \
	    > $(FLOW_DIR)/logs/check_floorplan_bad.log 2>&1; then \
	  cat $(FLOW_DIR)/logs/check_floorplan_bad.log; echo "check_floorplan passed a bad layout"; exit 1; \
	fi
	grep -x 'FAIL macros: .*u_acoustic_even1.*' $(FLOW_DIR)/logs/check_floorplan_bad.log
	test $$(grep -c '^FAIL' $(FLOW_DIR)/logs/check_floorplan_bad.log) -eq 1

# placement gates: constraints, legal placement, macros and supplies of the placed design
PLACE_CHECK = $(FLOW_ENV) $(ROUTER_RUN) flow/check_place.tcl

.PHONY: check-place check-place-bad

check-place: $(PLACED).odb flow/check_place.tcl
	mkdir -p $(FLOW_DIR)/logs
	$(PLACE_CHECK) 2>&1 | tee $(FLOW_DIR)/logs/check_place.log

# the check must reject constraints that name a port the design lacks
BAD_SDC := tests/cases/sdc_misspelled_port/mangart_dsc_func.sdc

check-place-bad: $(PLACED).odb flow/check_place.tcl
	mkdir -p $(FLOW_DIR)/logs
	if $(FLOW_ENV) SDC_FUNC=$(BAD_SDC) $(ROUTER_RUN) flow/check_place.tcl > $(FLOW_DIR)/logs/check_place_bad.log 2>&1; then \
	  cat $(FLOW_DIR)/logs/check_place_bad.log; echo "check_place passed constraints that name a missing port"; exit 1; \
	fi
	grep -x "FAIL sdc: 1 objects not found, .*'test_mod' not found.*" $(FLOW_DIR)/logs/check_place_bad.log

# the placed netlist, written beside the database for the equivalence check
$(PLACED).v: $(PLACED).odb
	test -s $@ || { echo "$@ is missing, so run make from-place"; exit 1; }

# clock tree, routing and the hand-off views, each stage from the last one's checkpoint
CLOCK_TREE := $(FLOW_DIR)/4_cts
ROUTED := $(FLOW_DIR)/5_route
FINAL := $(FLOW_DIR)/6_final
VIEWS_DIR := $(BUILD)/views
ROUTED_PICTURE := $(FLOW_DIR)/images/routed.png
STAGE_ENV = $(FLOW_ENV) SDC_SHIFT=$(SDC_SHIFT)
STAGE_SCRIPTS := flow/setup.tcl flow/load.tcl flow/report_timing.tcl flow/report_floorplan.tcl
PYTHON_EXE ?= python3

.PHONY: cts route finish gds views routed-picture layout from-cts from-route from-finish

cts: $(CLOCK_TREE).odb
route: $(ROUTED).odb
finish: $(FINAL).odb
gds: $(FINAL).gds
layout: views routed-picture

$(CLOCK_TREE).odb $(CLOCK_TREE).def &: $(PLACED).odb $(SDC_FILES) $(STAGE_SCRIPTS) flow/cts.tcl
	mkdir -p $(FLOW_DIR)/logs
	$(STAGE_ENV) $(ROUTER_RUN) flow/cts.tcl 2>&1 | tee $(FLOW_DIR)/logs/4_cts.log

$(ROUTED).odb $(ROUTED).def &: $(CLOCK_TREE).odb $(SDC_FILES) $(STAGE_SCRIPTS) flow/route.tcl
	mkdir -p $(FLOW_DIR)/logs
	$(STAGE_ENV) $(ROUTER_RUN) flow/route.tcl 2>&1 | tee $(FLOW_DIR)/logs/5_route.log

FINAL_FILES := $(addprefix $(FINAL),.odb .def .v _func.sdc _shift.sdc .spef)

$(FINAL_FILES) &: $(ROUTED).odb $(SDC_FILES) $(STAGE_SCRIPTS) flow/finish.tcl
	mkdir -p $(FLOW_DIR)/logs
	$(STAGE_ENV) $(ROUTER_RUN) flow/finish.tcl 2>&1 | tee $(FLOW_DIR)/logs/6_final.log

# GDS from the final DEF and the cells' layouts; the fakeram macros have none and stay black boxes
$(FINAL).gds: $(FINAL).def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $< --top $(TOP) \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	  --gds $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --black-box 'fakeram_.*' --out $@ 2>&1 | tee $(FLOW_DIR)/logs/6_gds.log

# hand-off views, their read-back and the port timing of the models
include flow/views.mk

# picture of the routed layout, drawn by OpenROAD from the DEF
routed-picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(FINAL).def flow/picture.tcl
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(FLOW_DIR)/logs/routed_picture.log
	test -s $@

# restart from a stage, redoing it and every later one
from-cts:
	rm -f $(CLOCK_TREE).* $(ROUTED).* $(FINAL).* $(FINAL)_*
	$(MAKE) layout
from-route:
	rm -f $(ROUTED).* $(FINAL).* $(FINAL)_*
	$(MAKE) layout
from-finish:
	rm -f $(FINAL).* $(FINAL)_*
	$(MAKE) layout

# slack after the first flop of each synchronizer at the slow corner, the time left for its resolution
.PHONY: sync-slack

sync-slack: $(FINAL).odb flow/report_sync_slack.tcl
	$(STAGE_ENV) THREADS=4 $(ROUTER_RUN) flow/report_sync_slack.tcl > $(FLOW_DIR)/logs/sync_slack.log 2>&1 \
	  || { tail -n 5 $(FLOW_DIR)/logs/sync_slack.log; exit 1; }
	cat $(FLOW_DIR)/reports/6_final.sync_slack.rpt
