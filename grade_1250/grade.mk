# The 1.25 GHz grade: release 1.2's function with clk at 800 ps, in the outline, notch and pins of release 1.2.
# It is built by the same make files as release 1.2, in a folder of its own, with its own file list (the
# modules that release 1.2's ECO changed, as RTL files, beside the shared ones) and its own functional
# constraints. `make g1250-TARGET` runs TARGET of those make files for the grade, and G1250_MAKE_ARGS passes
# more arguments to it.
G1250 := grade_1250
G1250_BUILD := $(BUILD)/g1250
G1250_DESIGN := $(G1250)/design.json
G1250_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G1250_DESIGN)"))["files"]))')
G1250_SDC_FUNC := constraints/$(TOP)_1250_func.sdc
G1250_MAKE_ARGS ?=

G1250_SIGNOFF_TIMING := $(BUILD)/signoff/$(TOP)_1250/timing

# the views name each mode's constraints $(TOP)_MODE.sdc, so the grade's are copied under those names
G1250_MODE_SDC_DIR := $(G1250_BUILD)/mode_sdc
G1250_MODE_SDCS := $(addprefix $(G1250_MODE_SDC_DIR)/,$(TOP)_func.sdc $(TOP)_shift.sdc $(TOP)_common.sdc)

$(G1250_MODE_SDCS) &: $(G1250_SDC_FUNC) $(SDC_SHIFT) constraints/$(TOP)_common.sdc
	mkdir -p $(G1250_MODE_SDC_DIR)
	cp $(G1250_SDC_FUNC) $(G1250_MODE_SDC_DIR)/$(TOP)_func.sdc
	cp $(SDC_SHIFT) constraints/$(TOP)_common.sdc $(G1250_MODE_SDC_DIR)/

# the grade's slave is the ECO's, so the unit benches run the slave's bench as eco/tb.patch leaves it
# the pins of release 1.2, from its committed abstract, so that the grade takes its place in the top
G1250_PINS := $(G1250_BUILD)/pins.tcl

$(G1250_PINS): $(ABSTRACT_RELEASED) flow/pins_from_lef.py
	mkdir -p $(dir $@)
	python3 flow/pins_from_lef.py --lef $< --out $@

G1250_VARS = BUILD=$(G1250_BUILD) PIN_PLACEMENT=$(G1250_PINS) FLOORPLAN_EXTRA=$(G1250)/floorplan.tcl \
  RTL_FILES="$(G1250_RTL_FILES)" SDC_FUNC=$(G1250_SDC_FUNC) UNIT_AHB=ahb_eco \
  MODE_SDC_DIR=$(G1250_MODE_SDC_DIR) BAD_AC_BUDGET=360 VIEW_SIGNOFF_TIMING=$(G1250_SIGNOFF_TIMING) \
  HANDOFF_SIGNOFF_TIMING=$(G1250_SIGNOFF_TIMING) COMMIT_PERIOD_NS=0.800 \
  REFILL_CHECK="python3 scripts/check_refill.py --depth $(WINDOW_DEPTH) --jobs $(CHECK_THREADS) --design $(G1250_DESIGN)"

# the grade's bench is release 1.2's, the locked bench with the ECO's bench patch, which eco-src applies
g1250-%: eco-src $(G1250_MODE_SDCS) $(G1250_PINS)
	$(MAKE) $* $(G1250_VARS) $(G1250_MAKE_ARGS)

# the power-up check of release 1.2's ECO on the grade's register slave
G1250_POWERUP_DIR := $(G1250_BUILD)/powerup

.PHONY: g1250-powerup

g1250-powerup: $(G1250_RTL_FILES) $(ECO_POWERUP_BENCH)
	rm -rf $(G1250_POWERUP_DIR)
	mkdir -p $(G1250_POWERUP_DIR)
	$(ECO_POWERUP_VERILATOR) -Mdir $(G1250_POWERUP_DIR)/obj $(MODEL_FILES) $(G1250_RTL_FILES) $(ECO_POWERUP_BENCH) \
	  > $(G1250_POWERUP_DIR)/build.log 2>&1 || { tail -n 30 $(G1250_POWERUP_DIR)/build.log; exit 1; }
	$(G1250_POWERUP_DIR)/obj/Veco_powerup_tb $(ECO_POWERUP_RUN) | tee $(G1250_POWERUP_DIR)/run.log
	grep -qx 'eco_powerup: PASS, 8 power-up states' $(G1250_POWERUP_DIR)/run.log

# the grade's own RTL files equal release 1.2's, the frozen RTL with the ECO's patch, line for line
G1250_OWN_RTL := $(filter $(G1250)/%,$(G1250_RTL_FILES))
G1250_RTL_CHECK_DIR := $(G1250_BUILD)/rtl_check

.PHONY: g1250-rtl-check g1250-rtl-check-bad

define g1250_rtl_compare
for file in $(G1250_OWN_RTL); do \
  if cmp -s $$file $(1)/rtl/$$(basename $$file); then echo "PASS $$file equals release 1.2's"; \
  else echo "FAIL $$file differs from release 1.2's $(1)/rtl/$$(basename $$file)"; status=1; fi; \
done
endef

g1250-rtl-check: eco-src
	status=0; $(call g1250_rtl_compare,$(ECO_SRC)); exit $$status

# a copy of release 1.2's sources with one line of the slave changed must fail
g1250-rtl-check-bad: eco-src
	rm -rf $(G1250_RTL_CHECK_DIR)
	mkdir -p $(G1250_RTL_CHECK_DIR)
	cp -r $(ECO_SRC)/rtl $(G1250_RTL_CHECK_DIR)/
	sed -i '0,/hreadyout/s/hreadyout/hreadyout_changed/' $(G1250_RTL_CHECK_DIR)/rtl/dsc_ahb_regs.sv
	status=0; $(call g1250_rtl_compare,$(G1250_RTL_CHECK_DIR)) > $(G1250_RTL_CHECK_DIR)/bad.log; \
	cat $(G1250_RTL_CHECK_DIR)/bad.log; test $$status -ne 0
	grep -qx 'FAIL $(G1250)/rtl/dsc_ahb_regs.sv differs .*' $(G1250_RTL_CHECK_DIR)/bad.log
	grep -qx 'PASS $(G1250)/rtl/mangart_dsc.sv equals .*' $(G1250_RTL_CHECK_DIR)/bad.log

# the grade's layout to GDS with its picture, its own checks, and its views with their checks, for make signoff
.PHONY: g1250-layout

g1250-layout: eco-src $(G1250_MODE_SDCS) $(G1250_PINS)
	$(MAKE) gds routed-picture $(G1250_VARS)

G1250_OWN_CHECKS := g1250-own-checks g1250-powerup g1250-rtl-check g1250-rtl-check-bad g1250-bench-spread \
  g1250-bench-spread-bad
G1250_VIEW_CHECKS := g1250-views g1250-port-timing g1250-port-timing-bad g1250-views-check-bad check-abstract \
  check-abstract-bad g1250-handoff-two-corner g1250-handoff-two-corner-bad

# pictures of the grade's routed layout for the documents
G1250_IMAGES := doc/images/g1250_routed.png doc/images/g1250_routed_small.png

.PHONY: g1250-images

g1250-images: $(G1250_IMAGES)

doc/images/g1250_routed.png doc/images/g1250_routed_small.png: doc/images/g1250_%.png: $(G1250_BUILD)/flow/6_final.def flow/picture.tcl
	mkdir -p $(dir $@) $(G1250_BUILD)/flow/logs
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$< PICTURE_PNG=$@ $(if $(findstring small,$*),PICTURE_WIDTH=480) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl > $(G1250_BUILD)/flow/logs/picture_$*.log 2>&1
	test -s $@
