.PHONY: handshake-resets handshake-resets-bad

# STATUS and COMMIT of the register slave alone around core and fabric resets, at both parts' clk periods. The
# bench compiles the synchronizer models of the reset-order test in place of the RTL's, so that the first flop
# of each can take a change one edge late. HANDSHAKE_SLAVE names the slave under test.
HANDSHAKE_BENCH := tests/eco_reset_order/sync_models.sv tests/handshake_resets/handshake_resets_tb.sv
HANDSHAKE_PERIODS := 0.889 0.800
HANDSHAKE_LIMIT := 300
HANDSHAKE_DIR ?= $(BUILD)/handshake_resets
HANDSHAKE_SLAVE ?=

# the runs on slave $(1) in folder $(2), one log for each clk period, whose last line is its summary
define handshake_run
	rm -rf $(2)
	mkdir -p $(2)
	test -f "$(1)" || { echo "FAIL handshake-resets: no slave at '$(1)'"; exit 1; }
	printf '%s\n' $(word 1,$(HANDSHAKE_BENCH)) $(1) $(word 2,$(HANDSHAKE_BENCH)) > $(2)/files.f
	@started=$$(date +%s); \
	for period in $(HANDSHAKE_PERIODS); do \
	  timeout $(HANDSHAKE_LIMIT) $(call SIM_JOB,$(2)/files.f,handshake_resets_tb,1) +period_ns=$$period \
	    > $(2)/clk_$$period.log 2>&1 & \
	done; \
	wait; \
	for period in $(HANDSHAKE_PERIODS); do \
	  grep -E '^(PASS|FAIL|handshake_resets:)' $(2)/clk_$$period.log || echo "FAIL clk $$period ns: no result"; \
	done; \
	echo "handshake-resets: $$(( $$(date +%s) - started )) s, logs $(2)/clk_*.log"
endef

handshake-resets:
	test -n "$(HANDSHAKE_SLAVE)" || { echo "FAIL handshake-resets: HANDSHAKE_SLAVE names no slave"; exit 1; }
	$(call handshake_run,$(HANDSHAKE_SLAVE),$(HANDSHAKE_DIR))
	for period in $(HANDSHAKE_PERIODS); do \
	  tail -n 1 $(HANDSHAKE_DIR)/clk_$$period.log | grep -qx 'handshake_resets: PASS, [0-9]* checks'; \
	done

# Release 1.2's slave, which release 2.0 shares, loses STATUS events after short resets, leaves COMMIT[0] at 1
# after a fabric and a core reset close together, and takes a COMMIT in the first edges after rst_n rises.
# Release 2.1's slave has the first two faults and refuses that COMMIT. Each must fail its checks at both clk
# periods, and release 2.1's must pass the checks of the COMMIT after rst_n rises.
HANDSHAKE_SLAVE_1_2 ?=
HANDSHAKE_SLAVE_2_1 ?=
HANDSHAKE_BAD_DIR = $(HANDSHAKE_DIR)/bad
HANDSHAKE_STATUS_CHECK := STATUS, rounds after core resets of two to five clk edges, events reported
HANDSHAKE_COMMIT_CHECK := COMMIT, directed resets, COMMIT\[0\] once both sides are live
HANDSHAKE_TAKEN_CHECK := COMMIT at edges 1 to 4 after rst_n rises, not taken before the core's copy
HANDSHAKE_READ_CHECK := COMMIT at edges 1 to 4 after rst_n rises, COMMIT\[0\] reads 1 until the copy

handshake-resets-bad:
	test -n "$(HANDSHAKE_SLAVE_1_2)" || { echo "FAIL handshake-resets-bad: HANDSHAKE_SLAVE_1_2 names no slave"; exit 1; }
	test -n "$(HANDSHAKE_SLAVE_2_1)" || { echo "FAIL handshake-resets-bad: HANDSHAKE_SLAVE_2_1 names no slave"; exit 1; }
	$(call handshake_run,$(HANDSHAKE_SLAVE_1_2),$(HANDSHAKE_BAD_DIR)/release_1_2)
	$(call handshake_run,$(HANDSHAKE_SLAVE_2_1),$(HANDSHAKE_BAD_DIR)/release_2_1)
	for period in $(HANDSHAKE_PERIODS); do \
	  log=$(HANDSHAKE_BAD_DIR)/release_1_2/clk_$$period.log; \
	  tail -n 1 $$log | grep -qx 'handshake_resets: FAIL, [0-9]* of [0-9]* checks failed'; \
	  grep -q "^FAIL clk $$period ns, $(HANDSHAKE_STATUS_CHECK): " $$log; \
	  grep -q "^FAIL clk $$period ns, $(HANDSHAKE_COMMIT_CHECK): " $$log; \
	  grep -q "^FAIL clk $$period ns, $(HANDSHAKE_TAKEN_CHECK): " $$log; \
	  grep -q "^FAIL clk $$period ns, $(HANDSHAKE_READ_CHECK): " $$log; \
	  log=$(HANDSHAKE_BAD_DIR)/release_2_1/clk_$$period.log; \
	  tail -n 1 $$log | grep -qx 'handshake_resets: FAIL, [0-9]* of [0-9]* checks failed'; \
	  grep -q "^FAIL clk $$period ns, $(HANDSHAKE_STATUS_CHECK): " $$log; \
	  grep -q "^FAIL clk $$period ns, $(HANDSHAKE_COMMIT_CHECK): " $$log; \
	  grep -q "^PASS clk $$period ns, $(HANDSHAKE_TAKEN_CHECK): " $$log; \
	  grep -q "^PASS clk $$period ns, $(HANDSHAKE_READ_CHECK): " $$log; \
	done

# both runs inside an ECO's make, where ECO_RTL_FILES and ECO_DIR name the patched copy. The old slaves are
# release 1.2's, the grade's own RTL file, and release 2.1's, that file with release 2.1's RTL patch
HANDSHAKE_OLD_DIR = $(ECO_DIR)/handshake_old

.PHONY: eco-handshake-resets eco-handshake-resets-bad

eco-handshake-resets: eco-src
	$(MAKE) --no-print-directory handshake-resets HANDSHAKE_SLAVE=$(filter %/dsc_ahb_regs.sv,$(ECO_RTL_FILES)) \
	  HANDSHAKE_DIR=$(ECO_DIR)/handshake_resets

eco-handshake-resets-bad:
	rm -rf $(HANDSHAKE_OLD_DIR)
	mkdir -p $(HANDSHAKE_OLD_DIR)/release_2_1/grade_1250/rtl
	cp grade_1250/rtl/dsc_ahb_regs.sv $(HANDSHAKE_OLD_DIR)/release_2_1/grade_1250/rtl/
	patch -d $(HANDSHAKE_OLD_DIR)/release_2_1 -p1 --fuzz=0 < eco_1250/rtl.patch
	$(MAKE) --no-print-directory handshake-resets-bad HANDSHAKE_DIR=$(ECO_DIR)/handshake_resets \
	  HANDSHAKE_SLAVE_1_2=grade_1250/rtl/dsc_ahb_regs.sv \
	  HANDSHAKE_SLAVE_2_1=$(HANDSHAKE_OLD_DIR)/release_2_1/grade_1250/rtl/dsc_ahb_regs.sv
