.PHONY: eco-reset-order eco-reset-order-bad eco-reset-order-undone eco-reset-order-frozen

# COMMIT around core and fabric resets on the slave of an ECO's patched copy, run inside that ECO's make,
# where ECO_RTL_FILES and ECO_DIR name the copy. The bench compiles its own synchronizer models in place of
# the RTL's, so that the first flop of each can take a change one edge late.
RESET_ORDER_BENCH := tests/eco_reset_order/sync_models.sv tests/eco_reset_order/eco_reset_order_tb.sv
RESET_ORDER_LIMIT := 600
RESET_ORDER_DIR = $(ECO_DIR)/reset_order
RESET_ORDER_SLAVE = $(filter %/dsc_ahb_regs.sv,$(ECO_RTL_FILES))

# the most cycles that hreadyout may stay 0 in one COMMIT write: nine wait states and the first cycle of an ERROR
RESET_ORDER_WAITS ?= 10

# the run on slave $(1) in folder $(2), whose last line in run.log is the summary
define reset_order_run
	rm -rf $(2)
	mkdir -p $(2)
	test -f "$(1)"
	printf '%s\n' $(word 1,$(RESET_ORDER_BENCH)) $(1) $(word 2,$(RESET_ORDER_BENCH)) > $(2)/files.f
	@started=$$(date +%s); \
	timeout $(RESET_ORDER_LIMIT) $(call SIM_JOB,$(2)/files.f,eco_reset_order_tb,1) +most_waits=$(RESET_ORDER_WAITS) \
	  > $(2)/run.log 2>&1; \
	grep -E '^(PASS|FAIL|eco_reset_order:)' $(2)/run.log; \
	echo "eco-reset-order: $$(( $$(date +%s) - started )) s, log $(2)/run.log"
endef

eco-reset-order: eco-src
	$(call reset_order_run,$(RESET_ORDER_SLAVE),$(RESET_ORDER_DIR))
	tail -n 1 $(RESET_ORDER_DIR)/run.log | grep -qx 'eco_reset_order: PASS, [0-9]* checks'

# the patched slave with the acknowledge cleared in the same cycle as the live flag must fail the order
# checks at both clk periods, and the grade's frozen slave must fail
RESET_ORDER_BAD_DIR = $(ECO_DIR)/reset_order_bad
RESET_ORDER_UNDONE = $(RESET_ORDER_BAD_DIR)/rtl/dsc_ahb_regs.sv
RESET_ORDER_FROZEN = $(filter %/dsc_ahb_regs.sv,$(RTL_FILES))

eco-reset-order-bad: eco-reset-order-undone eco-reset-order-frozen

eco-reset-order-undone: eco-src
	mkdir -p $(dir $(RESET_ORDER_UNDONE))
	test -f "$(RESET_ORDER_SLAVE)"
	perl -0pe "s/^      if \(!core_live\) begin\n        config_ack <= 1'b0;\n      end\n/      config_ack <= 1'b0;\n/m" \
	  $(RESET_ORDER_SLAVE) > $(RESET_ORDER_UNDONE)
	test $$(diff $(RESET_ORDER_SLAVE) $(RESET_ORDER_UNDONE) | grep -c '^[<>]') -eq 4
	$(call reset_order_run,$(RESET_ORDER_UNDONE),$(RESET_ORDER_BAD_DIR)/undone)
	tail -n 1 $(RESET_ORDER_BAD_DIR)/undone/run.log | grep -qx 'eco_reset_order: FAIL, [0-9]* of [0-9]* checks failed'
	for period in 0.800 0.799; do \
	  grep -q "^FAIL clk $$period ns, synchronizer order, accepted COMMIT kept: " $(RESET_ORDER_BAD_DIR)/undone/run.log; \
	  grep -q "^FAIL clk $$period ns, synchronizer order, COMMIT taken after a read of 0: " \
	    $(RESET_ORDER_BAD_DIR)/undone/run.log; \
	done

eco-reset-order-frozen:
	$(call reset_order_run,$(RESET_ORDER_FROZEN),$(RESET_ORDER_BAD_DIR)/frozen)
	tail -n 1 $(RESET_ORDER_BAD_DIR)/frozen/run.log | grep -qx 'eco_reset_order: FAIL, [0-9]* of [0-9]* checks failed'
	grep -q '^FAIL clk 0.800 ns, random resets, COMMIT at reset edges: ' $(RESET_ORDER_BAD_DIR)/frozen/run.log
