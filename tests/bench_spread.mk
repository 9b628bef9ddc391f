.PHONY: g1250-bench-spread g1250-bench-spread-bad

# the grade's bench with clk at 0.799 ns, beside the locked runs at 0.800 ns. 799 and 2000 ps share no factor,
# so clk and hclk edges take every alignment in 1 ps steps instead of five.
SPREAD_DIR ?= $(G1250_BUILD)/bench_spread
SPREAD_RTL_FILES ?= $(G1250_RTL_FILES)
SPREAD_PERIOD_NS := 0.799
SPREAD_THREADS ?= 3
SPREAD_LIMIT := 200

# the C++ is built unoptimized, which cut the build from twelve minutes to under two while the twelve runs
# grew from 10 s to 80 s

# the plusargs and bench files of the grade's design file, each run's period replaced
SPREAD_RUNS := python3 -c 'import json, sys; \
  bench = json.load(open(sys.argv[1]))["bench"]; \
  runs = [run.split() for run in bench["plusargs"]]; \
  assert runs and all(run.count("+period_ns=0.800") == 1 for run in runs), "a run without +period_ns=0.800"; \
  print("\n".join(" ".join(word.replace("0.800", sys.argv[2]) if word.startswith("+period_ns=") else word for word in run) \
    for run in runs))'
SPREAD_FILES := python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; \
  assert bench["top"] == "mangart_dsc_tb"; print(" ".join(bench["files"]))'

g1250-bench-spread: eco-src
	rm -rf $(SPREAD_DIR)
	mkdir -p $(SPREAD_DIR)
	$(SPREAD_RUNS) $(G1250_DESIGN) $(SPREAD_PERIOD_NS) > $(SPREAD_DIR)/runs.txt
	$(SPREAD_FILES) $(G1250_DESIGN) > $(SPREAD_DIR)/bench_files.txt
	for file in $(MODEL_FILES) $(SPREAD_RTL_FILES) $$(cat $(SPREAD_DIR)/bench_files.txt); do \
	  test -f $$file || { echo "FAIL g1250-bench-spread: missing file $$file"; exit 1; }; \
	done
	@started=$$(date +%s); \
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(SPREAD_THREADS) --top-module mangart_dsc_tb \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $(SPREAD_DIR)/obj $(SPREAD_RTL_FILES) $(MODEL_FILES) $$(cat $(SPREAD_DIR)/bench_files.txt) \
	  > $(SPREAD_DIR)/build.log 2>&1 || { tail -n 20 $(SPREAD_DIR)/build.log; echo "FAIL g1250-bench-spread: build"; exit 1; }; \
	echo "g1250-bench-spread: built in $$(( $$(date +%s) - started )) s"
	@status=0; count=0; \
	while read -r run; do \
	  count=$$((count + 1)); \
	  log=$(SPREAD_DIR)/run$$count.log; \
	  started=$$(date +%s.%N); \
	  code=0; \
	  timeout $(SPREAD_LIMIT) $(SPREAD_DIR)/obj/Vmangart_dsc_tb $$run > $$log 2>&1 < /dev/null || code=$$?; \
	  seconds=$$(awk -v start=$$started -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	  last=$$(grep -v '^- ' $$log | tail -n 1 || true); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    echo "PASS g1250-bench-spread $$run ($$seconds s)"; \
	  else \
	    echo "FAIL g1250-bench-spread $$run ($$seconds s, exit $$code, see $$log)"; \
	    grep -m 8 -E 'BENCH (ERROR|FAIL)|%Error|Assertion failed' $$log | sed 's/^/    /' || true; \
	    status=1; \
	  fi; \
	done < $(SPREAD_DIR)/runs.txt; \
	[ $$count -gt 0 ] || { echo "FAIL g1250-bench-spread: no run"; status=1; }; \
	exit $$status

# the runs must fail on the grade's slave with COMMIT[0] blind to the acknowledge
SPREAD_BAD_DIR := $(G1250_BUILD)/bench_spread_bad
SPREAD_BAD_SLAVE := $(SPREAD_BAD_DIR)/rtl/dsc_ahb_regs.sv
SPREAD_SLAVE = $(filter %/dsc_ahb_regs.sv,$(G1250_RTL_FILES))

g1250-bench-spread-bad: eco-src
	rm -rf $(SPREAD_BAD_DIR)
	mkdir -p $(dir $(SPREAD_BAD_SLAVE))
	sed -e 's/assign commit_pending  = settling || (config_req_base != config_ack_sync);/assign commit_pending  = settling;/' \
	  $(SPREAD_SLAVE) > $(SPREAD_BAD_SLAVE)
	! cmp -s $(SPREAD_SLAVE) $(SPREAD_BAD_SLAVE)
	if $(MAKE) --no-print-directory g1250-bench-spread SPREAD_DIR=$(SPREAD_BAD_DIR)/run \
	  SPREAD_RTL_FILES="$(filter-out %/dsc_ahb_regs.sv,$(G1250_RTL_FILES)) $(SPREAD_BAD_SLAVE)" > $(SPREAD_BAD_DIR)/fault.log 2>&1; then \
	  cat $(SPREAD_BAD_DIR)/fault.log; echo "the spread runs passed a slave whose COMMIT[0] ignores the acknowledge"; exit 1; \
	fi
	grep -E '^(PASS|FAIL) g1250-bench-spread ' $(SPREAD_BAD_DIR)/fault.log
	grep -q '^FAIL g1250-bench-spread +test=config ' $(SPREAD_BAD_DIR)/fault.log
	test $$(grep -c -E '^(PASS|FAIL) g1250-bench-spread ' $(SPREAD_BAD_DIR)/fault.log) -eq 12
