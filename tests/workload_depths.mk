.PHONY: workload-depths

# the workload run on the frozen RTL at each allowed WINDOW_DEPTH, with the top's default changed in a copy,
# for the frame period of the reference frame at each depth
DEPTHS_DIR := $(BUILD)/workload_depths
DEPTHS := 8 12 16
DEPTHS_THREADS ?= 3

workload-depths:
	rm -rf $(DEPTHS_DIR)
	@status=0; \
	for depth in $(DEPTHS); do \
	  dir=$(DEPTHS_DIR)/depth$$depth; \
	  mkdir -p $$dir/rtl; \
	  cp $(RTL_FILES) $$dir/rtl/; \
	  sed -i -E "s/^(  parameter int WINDOW_DEPTH = )16$$/\1$$depth/" $$dir/rtl/$(TOP).sv; \
	  grep -qx "  parameter int WINDOW_DEPTH = $$depth" $$dir/rtl/$(TOP).sv || { echo "FAIL workload-depths: depth $$depth not set"; exit 1; }; \
	  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(DEPTHS_THREADS) \
	    --top-module mangart_dsc_tb -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $$dir/obj \
	    model/dsc_model_pkg.sv $(addprefix $$dir/rtl/,$(notdir $(RTL_FILES))) $(MODEL_FILES) tb/mangart_dsc_tb.sv \
	    > $$dir/build.log 2>&1 || { tail -n 20 $$dir/build.log; echo "FAIL workload-depths: build at depth $$depth"; exit 1; }; \
	  $$dir/obj/Vmangart_dsc_tb +test=workload +period_ns=0.889 > $$dir/run.log 2>&1 < /dev/null || true; \
	  last=$$(grep -v '^- ' $$dir/run.log | tail -n 1); \
	  cycles=$$(awk '$$1 == "FIGURE" && $$2 == "frame_cycles" { print $$3 }' $$dir/run.log); \
	  if [ "$$last" = "BENCH PASS" ] && [ -n "$$cycles" ]; then \
	    echo "PASS workload-depths depth $$depth: frame period $$cycles cycles, $$(awk -v c=$$cycles 'BEGIN { printf "%.2f", 65536 / c }') pixels a cycle"; \
	  else \
	    echo "FAIL workload-depths depth $$depth: $$last, see $$dir/run.log"; status=1; \
	  fi; \
	done; \
	exit $$status
