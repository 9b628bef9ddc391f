SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := mangart_dsc
WINDOW_DEPTH ?= 16
THREADS ?= 8
BUILD := build

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODEL_FILES := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv

SDC_FUNC := constraints/mangart_dsc_func.sdc
SDC_SHIFT := constraints/mangart_dsc_shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/mangart_dsc_common.sdc

SYNTH_DIR := $(BUILD)/synth/depth$(WINDOW_DEPTH)
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAGES := $(SYNTH_DIR)/stages

EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= $(SYNTH_DIR)/equiv

export TOP WINDOW_DEPTH RTL_FILES SDC_FUNC SYNTH_DIR
export SYNTH_THREADS := $(THREADS)

include tools/tools.mk

.PHONY: rtl lint synth counts equiv

# generated RTL
rtl: rtl/dsc_atan_table.sv

rtl/dsc_atan_table.sv: scripts/gen_atan_table.py
	python3 $< --out $@

lint: rtl
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module $(TOP) $(MODEL_FILES) $(RTL_FILES)

# synthesis at WINDOW_DEPTH, flat netlist for the flow
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log

counts: $(SYNTH_NETLIST)
	awk -F'\t' 'NR == 1 { print; next } { print; for (i = 2; i <= NF; i++) total[i] += $$i } END { printf "total"; for (i = 2; i <= NF; i++) printf "\t%g", total[i]; print "" }' $(SYNTH_DIR)/counts.tsv | column -t -s $$'\t'

# equivalence of EQUIV_NETLIST with the RTL, scan outputs left out
equiv: $(EQUIV_NETLIST)
	$(EQUIV_JOB) $(EQUIV_NETLIST) $(SYNTH_STAGES) $(EQUIV_DIR)
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_RUN)

# physical flow: floorplan to GDS, written against SYNTH_NETLIST, SDC_FUNC, SDC_SHIFT and WINDOW_DEPTH
-include flow/flow.mk

# plain constraints of each mode and corner for the hand-off, written and checked by make views
include handoff/handoff.mk

# own checks of the layout, the clock tree and the refill bound
include tests/checks.mk

# own checks by simulation: scan shift through every chain, four-state reset
include tests/sim_checks.mk

# functional ECO on the routed layout: patched sources, resynthesis, the stage and its checks
include eco/eco.mk

# pictures of the ECO layout with its new cells marked
include eco/picture.mk

# unit benches of the modules, on the modules of RTL_FILES; the slave's patched bench comes from eco-src
include tests/unit.mk

# a COMMIT swept across the rise of rst_n on the slave of RTL_FILES, against the integration rule
include tests/commit_core_reset.mk

# the FIFO pointers of the window controller and the persistence unit stay inside their arrays
include tests/pointer_range.mk

# footprint and pins of one abstract of the block against another
include tests/abstract.mk

# the 1.25 GHz grade, built by the same make files in a folder of its own
include grade_1250/grade.mk

# release 2.2, the grade's functional ECO, and release 1.3, release 1.2's part with the same slave, by the
# ECO's make rules in folders of their own
include eco_2_2/eco.mk
include eco_1_3/eco.mk

# COMMIT around core and fabric resets on an ECO's slave, with synchronizers that can resolve late
include tests/eco_reset_order.mk

# the grade's bench at a clk period that walks through every alignment with hclk
include tests/bench_spread.mk

# the reference frame's period at each window depth
include tests/workload_depths.mk

# STATUS and COMMIT around both resets on the register slave alone
include tests/handshake_resets.mk

# continuous integration in five lanes side by side; the first failure stops them all. The grade's bench,
# coverage and mutants take 11 threads, and synthesis, placement and the placed layout's checks take 4. The ECO
# configurations of releases 2.2 and 1.3 and the configuration of release 1.1's layout keep their lock, design
# and bench, one lane each with 2 threads, since each of those runs waits mostly on one compile of its bench. The
# ECOs' copies of the sources are written first, because several lanes read them.
CI_DIR := $(BUILD)/ci
CI_FUNCTION_THREADS := 11
CI_LAYOUT_THREADS := 4
CI_RELEASE_THREADS := 2
CI_LANES := ci-function "ci-place ci-equiv ci-early ci-floorplan ci-pointers" ci-release-2.2-eco ci-release-1.1 \
  ci-release-1.3-eco

.PHONY: ci ci-function ci-place ci-equiv ci-early ci-floorplan ci-pointers ci-release-2.2-eco ci-release-1.1 \
  ci-release-1.3-eco

ci: eco-src eco-2.2-src eco-1.3-src
	scripts/ci_lanes.sh $(CI_DIR)/logs $(CI_LANES)

# the grade's bench, coverage and mutants on its RTL; its bench is release 1.2's, which eco-src writes
ci-function: eco-src
	signoff run signoff/$(TOP)_1250.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff_1250_function \
	  -j $(CI_FUNCTION_THREADS)

# release 2.2: the grade's ECO configuration on its patched copy
ci-release-2.2-eco: eco-2.2-src
	signoff run signoff/$(R22_ECO_CONFIG).toml --only lock,design,bench --out $(CI_DIR)/signoff_2_2_function \
	  -j $(CI_RELEASE_THREADS)

# release 1.1's layout: the frozen RTL with its bench, and release 1.3's ECO configuration on its patched copy
ci-release-1.1:
	signoff run signoff/$(TOP).toml --only lock,design,bench --out $(CI_DIR)/signoff_function -j $(CI_RELEASE_THREADS)

ci-release-1.3-eco: eco-1.3-src
	signoff run signoff/$(R13_ECO_CONFIG).toml --only lock,design,bench --out $(CI_DIR)/signoff_1_3_function \
	  -j $(CI_RELEASE_THREADS)

# the grade's synthesis and the flow through global placement, then its gates; placement at 4 threads gives
# the same DEF as at the flow's 8
ci-place:
	$(MAKE) g1250-check-place g1250-check-place-bad G1250_MAKE_ARGS=FLOW_THREADS=$(CI_LAYOUT_THREADS)

# the grade's placed netlist against its RTL
ci-equiv:
	$(MAKE) g1250-equiv G1250_MAKE_ARGS="EQUIV_NETLIST=$(G1250_BUILD)/flow/3_place.v EQUIV_DIR=$(CI_DIR)/equiv_place"

# constraints and taps of the grade's placed layout
ci-early:
	signoff run signoff/$(TOP)_1250.toml --early $(G1250_BUILD)/flow/3_place.def --out $(CI_DIR)/signoff_1250_early \
	  -j $(CI_LAYOUT_THREADS)

ci-floorplan:
	$(MAKE) g1250-check-floorplan g1250-check-floorplan-bad

# the FIFO pointers of every part, whose RTL is shared
ci-pointers:
	$(MAKE) pointer-range pointer-range-bad POINTER_DIR=$(CI_DIR)/pointer_range

# the whole sign-off from a clean checkout: layout to GDS and views, the sign-off command on it,
# then the project's own checks of what the command does not measure; outside CI
OWN_CHECKS := check-floorplan check-floorplan-bad check-slvt check-slvt-bad check-port-clocks check-port-clocks-bad \
  check-refill check-refill-bad scan-shift scan-shift-bad reset-x reset-x-bad unit-benches unit-benches-bad \
  commit-core-reset commit-core-reset-bad pointer-range pointer-range-bad

.PHONY: signoff signoff-release-1.3 own-checks

# SIGNOFF_ARGS=--release for the release bars. The command runs on the routed layout while the own checks
# and the views are made beside it, since they read only the layout; the hand-off constraints are then held to
# its worst slacks. SIGNOFF_THREADS sets the command's jobs alone, so that synthesis and the layout keep the
# thread count that they repeat at.
SIGNOFF_ARGS ?=
SIGNOFF_THREADS ?= $(THREADS)

# the 1.25 GHz grade and its ECO, release 2.2. The ECO layout, its picture and its views are made beside the
# grade's sign-off run, and the ECO configuration follows on the ECO layout with its own checks beside it, one
# whole sign-off at a time.
signoff: g1250-layout
	mkdir -p $(BUILD)/logs
	status=0; \
	signoff run signoff/$(TOP)_1250.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(BUILD)/logs/signoff_1250.log 2>&1 & command=$$!; \
	$(MAKE) -k $(G1250_OWN_CHECKS) > $(BUILD)/logs/g1250_own_checks.log 2>&1 || status=1; \
	$(MAKE) $(G1250_VIEW_CHECKS) > $(BUILD)/logs/g1250_views.log 2>&1 || status=1; \
	$(MAKE) eco-2.2 eco-2.2-images $(R22_ECO_VIEW_CHECKS) > $(BUILD)/logs/eco_2_2_views.log 2>&1 || status=1; \
	wait $$command || status=$$?; \
	$(MAKE) g1250-views-sdc-signoff > $(BUILD)/logs/g1250_views_sdc_signoff.log 2>&1 || status=1; \
	signoff run signoff/$(R22_ECO_CONFIG).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(BUILD)/logs/signoff_2_2.log 2>&1 & \
	  command=$$!; \
	$(MAKE) -k $(R22_ECO_OWN_CHECKS) > $(BUILD)/logs/eco_2_2_own_checks.log 2>&1 || status=1; \
	wait $$command || status=$$?; \
	$(MAKE) eco-2.2-views-signoff > $(BUILD)/logs/eco_2_2_views_signoff.log 2>&1 || status=1; \
	cat $(BUILD)/logs/signoff_1250.log $(BUILD)/logs/signoff_2_2.log; \
	grep -E '^(PASS|FAIL)' $(BUILD)/logs/g1250_own_checks.log $(BUILD)/logs/g1250_views.log \
	  $(BUILD)/logs/g1250_views_sdc_signoff.log $(BUILD)/logs/eco_2_2_views.log $(BUILD)/logs/eco_2_2_own_checks.log \
	  $(BUILD)/logs/eco_2_2_views_signoff.log; \
	exit $$status

# release 1.3: the layout of release 1.1 and its ECO. The ECO layout and its views are made beside the first
# sign-off run, and the ECO configuration follows on the ECO layout with its own checks beside it, one whole
# sign-off at a time.
signoff-release-1.3: $(FINAL).gds $(ROUTED_PICTURE)
	mkdir -p $(BUILD)/logs
	status=0; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(BUILD)/logs/signoff.log 2>&1 & command=$$!; \
	$(MAKE) -k own-checks > $(BUILD)/logs/own_checks.log 2>&1 || status=1; \
	$(MAKE) views > $(BUILD)/logs/views.log 2>&1 || status=1; \
	$(MAKE) eco-1.3 eco-1.3-images $(R13_ECO_VIEW_CHECKS) > $(BUILD)/logs/eco_1_3_views.log 2>&1 || status=1; \
	wait $$command || status=$$?; \
	$(MAKE) views-sdc-signoff > $(BUILD)/logs/views_sdc_signoff.log 2>&1 || status=1; \
	signoff run signoff/$(R13_ECO_CONFIG).toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) > $(BUILD)/logs/signoff_1_3.log 2>&1 & \
	  command=$$!; \
	$(MAKE) -k $(R13_ECO_OWN_CHECKS) > $(BUILD)/logs/eco_1_3_own_checks.log 2>&1 || status=1; \
	wait $$command || status=$$?; \
	$(MAKE) eco-1.3-views-signoff > $(BUILD)/logs/eco_1_3_views_signoff.log 2>&1 || status=1; \
	cat $(BUILD)/logs/signoff.log $(BUILD)/logs/signoff_1_3.log; \
	grep -E '^(PASS|FAIL)' $(BUILD)/logs/own_checks.log $(BUILD)/logs/views_sdc_signoff.log $(BUILD)/logs/eco_1_3_views.log \
	  $(BUILD)/logs/eco_1_3_own_checks.log $(BUILD)/logs/eco_1_3_views_signoff.log; \
	exit $$status

own-checks:
	$(MAKE) $(OWN_CHECKS) SLVT_LAYOUT=$(FINAL).def PORT_CLOCK_LAYOUT=$(FINAL).odb SCAN_NETLIST=$(FINAL).v
