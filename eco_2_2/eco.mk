# Release 2.2: a functional ECO on the routed layout of the 1.25 GHz grade that mends the register slave's
# clock-domain handshakes around resets. Its RTL patch takes the grade's frozen slave to the mended one in one
# step, release 2.1's change included, so the ECO starts from the grade's routed layout as release 2.1's did.
# It runs the ECO rules of eco/eco.mk in the grade's build folder with the grade's variables. `make eco-2.2`
# builds the ECO layout, and `make eco-2.2-TARGET` runs eco-TARGET.
R22_ECO := eco_2_2
R22_ECO_CONFIG := $(TOP)_2_2
R22_ECO_BUILD := $(G1250_BUILD)/eco_2_2

# the bench is release 1.2's patched copy with release 2.1's cases and then this release's
R22_ECO_PATCHES := eco_1250/tb.patch $(R22_ECO)/rtl.patch $(R22_ECO)/tb.patch

# new flops follow the acknowledge register (clk) and the request register (hclk) in their chains
R22_ECO_DONORS := clk u_ahb_regs.config_ack* hclk u_ahb_regs.config_req*
R22_ECO_VARS = ECO_DIR=$(R22_ECO_BUILD) ECO_PATCHES="$(R22_ECO_PATCHES)" ECO_COPY_DIRS="rtl $(G1250)/rtl model constraints" \
  ECO_COPY_BENCH=$(ECO_SRC)/tb ECO_BENCH_BASE=$(ECO_SRC)/tb/mangart_dsc_tb.sv ECO_DESIGN=$(R22_ECO)/design.json \
  ECO_CONFIG=$(R22_ECO_CONFIG) ECO_SIGNOFF_TIMING=$(BUILD)/signoff/$(R22_ECO_CONFIG)/timing \
  ECO_LAYOUT_NETLIST=$(G1250_BUILD)/flow/6_final.v ECO_REGISTER_DONORS="$(R22_ECO_DONORS)" \
  ECO_POWERUP_BAD= ECO_IMAGE_NAME=g1250_eco_2_2 ECO_MODE_SDC_DIR=$(G1250_MODE_SDC_DIR)
R22_ECO_MAKE = $(MAKE) $(G1250_VARS) $(R22_ECO_VARS) $(G1250_MAKE_ARGS)

# the grade's own make calls write release 1.2's patched copy, which the slave's unit bench reads, into a
# folder of its own
G1250_VARS += ECO_DIR=$(G1250_BUILD)/eco_1_2

.PHONY: eco-2.2

eco-2.2: eco-src $(G1250_MODE_SDCS) $(G1250_PINS)
	$(R22_ECO_MAKE) eco

eco-2.2-%: eco-src $(G1250_MODE_SDCS) $(G1250_PINS)
	$(R22_ECO_MAKE) eco-$*

# the grade's checks on the ECO layout: the abstract against release 1.2's and the two-corner session on the
# ECO's views, the COMMIT sweep, the reset-order test and the handshake test on the patched slave, the bench at
# the 0.799 ns spread, and the row under the notch
.PHONY: eco-grade-view-checks eco-2.2-bench-spread

eco-grade-view-checks:
	$(MAKE) check-abstract check-abstract-bad ABSTRACT_NEW=$(ECO_VIEWS)/$(TOP).lef ABSTRACT_DIR=$(ECO_DIR)/abstract_check
	$(MAKE) handoff-two-corner handoff-two-corner-bad $(ECO_VIEW_VARS)

eco-2.2-bench-spread: eco-2.2-src
	$(MAKE) g1250-bench-spread G1250_DESIGN=$(R22_ECO)/design.json SPREAD_DIR=$(R22_ECO_BUILD)/bench_spread

R22_ECO_OWN_CHECKS := eco-2.2-own-checks eco-2.2-notch-row eco-2.2-notch-row-bad eco-2.2-reset-order \
  eco-2.2-reset-order-bad eco-2.2-commit-core-reset eco-2.2-commit-core-reset-bad eco-2.2-handshake-resets \
  eco-2.2-handshake-resets-bad eco-2.2-bench-spread
R22_ECO_VIEW_CHECKS := eco-2.2-views eco-2.2-grade-view-checks

# the last row under the notch keeps no logic east of the notch's corner, where its VDD rail has no strap; the
# check must fail on a copy of the ECO layout with its first new cell moved into that row
NOTCH_ROW_CHECK = python3 scripts/check_notch_row.py --lef $(PICTURE_LEF)
NOTCH_ROW_DIR = $(ECO_DIR)/notch_row

.PHONY: eco-notch-row eco-notch-row-bad

eco-notch-row: $(ECO_FINAL).def scripts/check_notch_row.py
	$(NOTCH_ROW_CHECK) --def $<

eco-notch-row-bad: $(ECO_FINAL).def scripts/check_notch_row.py
	mkdir -p $(NOTCH_ROW_DIR)
	sed -E '0,/^( *- eco_[^ ]+ [^ ]+ \+ PLACED \( )[0-9]+ [0-9]+( \) ).*$$/s//\1140000 88560\2N ;/' $< > $(NOTCH_ROW_DIR)/moved.def
	! cmp -s $< $(NOTCH_ROW_DIR)/moved.def
	if $(NOTCH_ROW_CHECK) --def $(NOTCH_ROW_DIR)/moved.def > $(NOTCH_ROW_DIR)/bad.log 2>&1; then \
	  cat $(NOTCH_ROW_DIR)/bad.log; echo "the check passed a new cell in the row under the notch"; exit 1; \
	fi
	cat $(NOTCH_ROW_DIR)/bad.log
	grep -q '^FAIL notch row: 1 logic cells in the row at y 88.560 um east of x 134.244 um$$' $(NOTCH_ROW_DIR)/bad.log
