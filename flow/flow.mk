FLOW_DIR := $(BUILD)/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# a fixed thread count, so that a run repeats
FLOW_THREADS := 8

FLOW_ENV = TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(FLOW_DIR) THREADS=$(FLOW_THREADS) \
  SYNTH_NETLIST=$(SYNTH_NETLIST) SDC_FUNC=$(SDC_FUNC)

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
    flow/scan_swap.tcl flow/report_floorplan.tcl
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

# picture of the placed layout, drawn by OpenROAD from the DEF
picture: $(PLACED_PICTURE)

$(PLACED_PICTURE): $(PLACED).def flow/picture.tcl
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(FLOW_DIR)/logs/picture.log
	test -s $@

images: doc/images/placed.png

doc/images/placed.png: $(PLACED_PICTURE)
	mkdir -p $(dir $@)
	cp $< $@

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
