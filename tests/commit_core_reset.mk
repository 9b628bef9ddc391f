.PHONY: commit-core-reset commit-core-reset-bad eco-commit-core-reset eco-commit-core-reset-bad

COMMIT_DIR ?= $(BUILD)/commit_core_reset
COMMIT_PERIOD_NS ?= 0.889
COMMIT_LIMIT := 600
COMMIT_BENCH := tests/commit_core_reset/commit_core_reset_tb.sv
COMMIT_SUMMARY := tests/commit_core_reset/summary.awk

# integration rule: no COMMIT write while rst_n is 0, nor with its address phase before this rising edge of
# hclk after rst_n rises
COMMIT_RULE_EDGES ?= 8

# 1 for the rules of release 2.1, whose slave refuses a COMMIT write with ERROR while the core is in reset or
# leaving it, so that every point must pass and no integration rule applies
COMMIT_REFUSAL ?= 0
COMMIT_PLUSARGS = $(if $(filter 1,$(COMMIT_REFUSAL)),+refusal)

# a COMMIT swept against the rise of rst_n on the slave of RTL_FILES; the window in which a COMMIT is taken
# before the core's copy is a listed miss, and a failure of a COMMIT that keeps the rule fails
commit-core-reset:
	rm -rf $(COMMIT_DIR)
	mkdir -p $(COMMIT_DIR)
	@started=$$(date +%s); \
	files="$(call unit_rtl,dsc_sync.sv dsc_reset_sync.sv dsc_ahb_regs.sv) $(COMMIT_BENCH)"; \
	for file in $$files; do \
	  test -f $$file || { echo "FAIL commit-core-reset: missing file $$file"; exit 1; }; \
	done; \
	printf '%s\n' $$files > $(COMMIT_DIR)/files.f; \
	status=0; \
	timeout $(COMMIT_LIMIT) $(call SIM_JOB,$(COMMIT_DIR)/files.f,commit_core_reset_tb,1) +period_ns=$(COMMIT_PERIOD_NS) \
	  $(COMMIT_PLUSARGS) > $(COMMIT_DIR)/sweep.log 2>&1 || status=$$?; \
	verdict=0; \
	awk -v rule=$(COMMIT_RULE_EDGES) -v period=$(COMMIT_PERIOD_NS) -v refuse=$(COMMIT_REFUSAL) -v status=$$status \
	  -f $(COMMIT_SUMMARY) \
	  $(COMMIT_DIR)/sweep.log | tee $(COMMIT_DIR)/summary.txt || verdict=1; \
	echo "commit-core-reset: $$(( $$(date +%s) - started )) s, log $(COMMIT_DIR)/sweep.log"; \
	exit $$verdict

# the slave with COMMIT[0] blind to the acknowledge must fail where the rule is kept
COMMIT_BAD_DIR := $(COMMIT_DIR)/bad
COMMIT_BAD_SLAVE := $(COMMIT_BAD_DIR)/rtl/dsc_ahb_regs.sv
COMMIT_SLAVE = $(filter %/dsc_ahb_regs.sv,$(RTL_FILES))

commit-core-reset-bad:
	rm -rf $(COMMIT_BAD_DIR)
	mkdir -p $(dir $(COMMIT_BAD_SLAVE))
	test -f "$(COMMIT_SLAVE)"
	sed -e 's/assign commit_pending  = settling || (config_req_base != config_ack_sync);/assign commit_pending  = settling;/' \
	  $(COMMIT_SLAVE) > $(COMMIT_BAD_SLAVE)
	! cmp -s $(COMMIT_SLAVE) $(COMMIT_BAD_SLAVE)
	if $(MAKE) --no-print-directory commit-core-reset COMMIT_DIR=$(COMMIT_BAD_DIR)/run \
	  RTL_FILES="$(filter-out %/dsc_ahb_regs.sv,$(RTL_FILES)) $(COMMIT_BAD_SLAVE)" > $(COMMIT_BAD_DIR)/fault.log 2>&1; then \
	  cat $(COMMIT_BAD_DIR)/fault.log; echo "the sweep passed a slave whose COMMIT[0] ignores the acknowledge"; exit 1; \
	fi
	grep -x 'FAIL commit-core-reset: a COMMIT that keeps the integration rule breaks .*' $(COMMIT_BAD_DIR)/fault.log
	grep -m 1 -x '    rule 1: COMMIT reads 0 before the copy, .*' $(COMMIT_BAD_DIR)/fault.log

# release 2.1's sweep on the slave of an ECO's patched copy, run inside that ECO's make, where ECO_RTL_FILES and
# ECO_DIR name the copy
eco-commit-core-reset: eco-src
	$(MAKE) --no-print-directory commit-core-reset RTL_FILES="$(ECO_RTL_FILES)" COMMIT_DIR=$(ECO_DIR)/commit_core_reset \
	  COMMIT_REFUSAL=1

# the same sweep on the frozen slave of RTL_FILES, which takes a COMMIT while the core is in reset, must fail
ECO_COMMIT_BAD_DIR = $(ECO_DIR)/commit_core_reset_bad

eco-commit-core-reset-bad:
	rm -rf $(ECO_COMMIT_BAD_DIR)
	mkdir -p $(ECO_COMMIT_BAD_DIR)
	if $(MAKE) --no-print-directory commit-core-reset COMMIT_DIR=$(ECO_COMMIT_BAD_DIR)/run COMMIT_REFUSAL=1 \
	  > $(ECO_COMMIT_BAD_DIR)/fault.log 2>&1; then \
	  cat $(ECO_COMMIT_BAD_DIR)/fault.log; echo "release 2.1's sweep passed the frozen slave"; exit 1; \
	fi
	grep -x "FAIL commit-core-reset: a COMMIT across the rise of rst_n breaks release 2.1's rules at .*" \
	  $(ECO_COMMIT_BAD_DIR)/fault.log
	grep -m 1 -x '    rule 4: COMMIT write at edge .* ends OKAY where it must be refused with ERROR .*' $(ECO_COMMIT_BAD_DIR)/fault.log
