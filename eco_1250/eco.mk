# Release 2.1: a functional ECO on the routed layout of the 1.25 GHz grade, so that the register slave takes no
# COMMIT while the core is in reset. It runs the ECO rules of eco/eco.mk in the grade's build folder, with the
# grade's variables. What differs from release 1.2's ECO is set here once: the patches of this folder, a copy
# that starts from the grade's sources and from the bench as eco/tb.patch leaves it, the design file and the
# sign-off configuration. `make g1250-eco` builds the ECO layout, and `make g1250-eco-TARGET` runs eco-TARGET.
G1250_ECO := eco_1250
G1250_ECO_CONFIG := $(TOP)_1250_eco
G1250_ECO_BUILD := $(G1250_BUILD)/eco
G1250_ECO_SRC := $(G1250_ECO_BUILD)/src

# the slave's new flops follow the acknowledge register (clk) and the request register (hclk) in their chains
G1250_ECO_DONORS := clk u_ahb_regs.config_ack* hclk u_ahb_regs.config_req*
G1250_ECO_VARS = ECO_PATCH_DIR=$(G1250_ECO) ECO_COPY_DIRS="rtl $(G1250)/rtl model constraints" \
  ECO_COPY_BENCH=$(ECO_SRC)/tb ECO_BENCH_BASE=$(ECO_SRC)/tb/mangart_dsc_tb.sv ECO_DESIGN=$(G1250_ECO)/design.json \
  ECO_CONFIG=$(G1250_ECO_CONFIG) ECO_SIGNOFF_TIMING=$(BUILD)/signoff/$(G1250_ECO_CONFIG)/timing \
  ECO_LAYOUT_NETLIST=$(G1250_BUILD)/flow/6_final.v ECO_REGISTER_DONORS="$(G1250_ECO_DONORS)"
G1250_ECO_MAKE = $(MAKE) $(G1250_VARS) $(G1250_ECO_VARS) $(G1250_MAKE_ARGS)

# the grade's own make calls write release 1.2's patched copy for the slave's unit bench, which goes to a
# folder of its own, so that it never stands in the place of this ECO's copy
G1250_VARS += ECO_DIR=$(G1250_BUILD)/eco_1_2
G1250_ECO_VARS += ECO_DIR=$(G1250_ECO_BUILD)

.PHONY: g1250-eco

g1250-eco: eco-src $(G1250_MODE_SDCS) $(G1250_PINS)
	$(G1250_ECO_MAKE) eco

g1250-eco-%: eco-src $(G1250_MODE_SDCS) $(G1250_PINS)
	$(G1250_ECO_MAKE) eco-$*

# the grade's checks on the ECO layout that release 1.2's ECO does not run: the abstract against release 1.2's
# and the two-corner session on the ECO's views, the COMMIT sweep on the patched slave, and the bench at the
# 0.799 ns spread on the patched RTL. The power-up check runs on the patched slave; its bad input, release
# 1.1's slave, belongs to release 1.2's ECO.
G1250_ECO_VARS += ECO_POWERUP_BAD= ECO_IMAGE_NAME=g1250_eco

# the ECO leaves the grade's constraints as they are, so the views take the grade's mode files
G1250_ECO_VARS += ECO_MODE_SDC_DIR=$(G1250_MODE_SDC_DIR)

.PHONY: eco-grade-view-checks g1250-eco-bench-spread

eco-grade-view-checks:
	$(MAKE) check-abstract check-abstract-bad ABSTRACT_NEW=$(ECO_VIEWS)/$(TOP).lef ABSTRACT_DIR=$(ECO_DIR)/abstract_check
	$(MAKE) handoff-two-corner handoff-two-corner-bad $(ECO_VIEW_VARS)

g1250-eco-bench-spread: g1250-eco-src
	$(MAKE) g1250-bench-spread G1250_DESIGN=$(G1250_ECO)/design.json SPREAD_DIR=$(G1250_ECO_BUILD)/bench_spread

G1250_ECO_OWN_CHECKS := g1250-eco-own-checks g1250-eco-notch-row g1250-eco-notch-row-bad \
  g1250-eco-reset-order g1250-eco-reset-order-bad g1250-eco-commit-core-reset g1250-eco-commit-core-reset-bad \
  g1250-eco-bench-spread
G1250_ECO_VIEW_CHECKS := g1250-eco-views g1250-eco-grade-view-checks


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
