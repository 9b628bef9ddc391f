# own checks of the layout, the clock tree and the refill bound, each with a case that it must reject
CHECK_THREADS := 4

.PHONY: check-slvt check-slvt-bad check-port-clocks check-port-clocks-bad port-clocks-skew check-refill check-refill-bad

# SLVT share of the standard cells of a layout, SLVT_LAYOUT=$(FINAL).def for the final one
SLVT_LAYOUT ?= $(PLACED).def
SLVT_CHECK = python3 scripts/check_vt_share.py \
  --lef $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

check-slvt:
	$(SLVT_CHECK) --def $(SLVT_LAYOUT)

# ten logic cells, three of them SLVT, beside taps, fillers and decaps that would dilute the share if counted
BAD_SLVT := tests/cases/slvt_share_over/layout.def
SLVT_BAD_LOG := $(BUILD)/slvt_check/bad.log

check-slvt-bad:
	mkdir -p $(dir $(SLVT_BAD_LOG))
	if $(SLVT_CHECK) --def $(BAD_SLVT) > $(SLVT_BAD_LOG) 2>&1; then \
	  cat $(SLVT_BAD_LOG); echo "check_vt_share passed an SLVT share of 30%"; exit 1; \
	fi
	cat $(SLVT_BAD_LOG)
	grep -x 'cells 10 standard, 10 physical only left out, 1 macros left out, in .*' $(SLVT_BAD_LOG)
	grep -x 'FAIL slvt share: 3 cells, 30.0% (limit 28.0%)' $(SLVT_BAD_LOG)

# clock arrival at the registers on port paths, on a layout after the clock tree, PORT_CLOCK_LAYOUT=$(FINAL).odb
# for the final one; the check reads what the flow left and never runs a stage
PORT_CLOCK_LAYOUT ?= $(CLOCK_TREE).odb
PORT_CLOCK_DIR := $(BUILD)/port_clocks
PORT_CLOCK_RUN = $(STAGE_ENV) FLOW_OUT=$(PORT_CLOCK_DIR) THREADS=$(CHECK_THREADS) $(ROUTER_RUN)
PORT_CLOCK_LINES := '^(PASS|FAIL|  |insertion delay|port registers|parasitics|register list|skewed register)'

# the session's log keeps the library messages, and only the figures are shown
define port_clock_check
mkdir -p $(PORT_CLOCK_DIR); \
status=0; \
CLOCK_LAYOUT=$(1) PORT_CLOCK_REPORT=$(PORT_CLOCK_DIR)/$(notdir $(basename $(1))).rpt \
  $(PORT_CLOCK_RUN) scripts/check_port_clocks.tcl > $(2) 2>&1 || status=$$?; \
grep -E $(PORT_CLOCK_LINES) $(2) || true; \
if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(2); then \
  tail -n 5 $(2); echo "FAIL port clocks: the session ended early, see $(2)"; \
fi; \
exit $$status
endef

check-port-clocks:
	$(call port_clock_check,$(PORT_CLOCK_LAYOUT),$(PORT_CLOCK_DIR)/check.log)

# six buffers on the clock pin of the first register after ac_valid, written to a copy of the layout
SKEWED_LAYOUT := $(PORT_CLOCK_DIR)/skewed/$(notdir $(basename $(PORT_CLOCK_LAYOUT)))_skewed.odb
SKEWED_LOG := $(PORT_CLOCK_DIR)/skewed.log

# the skewed layout alone, which with SKEWED_LAYOUT=$(PORT_CLOCK_LAYOUT) replaces the layout that check-port-clocks reads
port-clocks-skew:
	mkdir -p $(PORT_CLOCK_DIR) $(dir $(SKEWED_LAYOUT))
	CLOCK_LAYOUT=$(PORT_CLOCK_LAYOUT) SKEWED_LAYOUT=$(SKEWED_LAYOUT) \
	  $(PORT_CLOCK_RUN) scripts/skew_port_register.tcl > $(PORT_CLOCK_DIR)/skew.log 2>&1 \
	  || { tail -n 5 $(PORT_CLOCK_DIR)/skew.log; echo "no skewed layout, see $(PORT_CLOCK_DIR)/skew.log"; exit 1; }

check-port-clocks-bad: port-clocks-skew
	if ( $(call port_clock_check,$(SKEWED_LAYOUT),$(SKEWED_LOG)) ); then \
	  echo "check_port_clocks passed a register clocked six buffers late"; exit 1; \
	fi
	register=$$(sed -n 's/^skewed register //p' $(PORT_CLOCK_DIR)/skew.log); \
	test -n "$$register"; \
	grep -F "FAIL port clock skew clk func_slow: " $(SKEWED_LOG) | grep -F " $$register at "
	test $$(grep '^FAIL' $(SKEWED_LOG) | grep -vc '^FAIL port clock skew clk ') -eq 0

# refill bound: the top-level and window benches with the assertion compiled in
REFILL_DIR := $(BUILD)/refill_check
REFILL_CHECK = python3 scripts/check_refill.py --depth $(WINDOW_DEPTH) --jobs $(CHECK_THREADS)

check-refill:
	$(REFILL_CHECK) --out $(REFILL_DIR)/rtl

# the same controller with the assertion's bound cut to 4 cycles: the worst miss takes 5, so the runs must fail
TIGHT_CONTROL := $(REFILL_DIR)/tight/dsc_win_ctrl.sv
REFILL_BAD_LOG := $(REFILL_DIR)/tight.log

check-refill-bad:
	mkdir -p $(dir $(TIGHT_CONTROL))
	sed "s/check_age_q\[slot\] < 3'd5)/check_age_q[slot] < 3'd4)/" rtl/dsc_win_ctrl.sv > $(TIGHT_CONTROL)
	test $$(grep -c "check_age_q\[slot\] < 3'd4)" $(TIGHT_CONTROL)) -eq 1
	if $(REFILL_CHECK) --window-control $(TIGHT_CONTROL) --out $(dir $(TIGHT_CONTROL)) > $(REFILL_BAD_LOG) 2>&1; then \
	  cat $(REFILL_BAD_LOG); echo "check_refill passed a bound of 4 cycles"; exit 1; \
	fi
	cat $(REFILL_BAD_LOG)
	grep -x 'PASS refill assertion: bound 4 cycles at .*' $(REFILL_BAD_LOG)
	grep -E '^FAIL refill runs: [1-9][0-9]* of [0-9]+ top-level and [1-9][0-9]* of [0-9]+ window runs failed' $(REFILL_BAD_LOG)
	grep -q 'Assertion failed.*refill not readable within' $(REFILL_BAD_LOG)
