.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad FORCE

SIM_CHECK_THREADS := 4

# scan shift through every chain of the stitched netlist

SCAN_DIR := $(BUILD)/scan
SCAN_REPORT ?= $(FLOW_DIR)/reports/scan_chains.rpt
SCAN_ORDER ?= $(FLOW_DIR)/scan_chains.txt
SCAN_SEED ?= 1

# the check reads what the flow left and never runs a stage: the netlist given, else the flow's
# placed netlist, else one written here from the placed database
SCAN_NETLIST ?=
FORCE:

$(SCAN_DIR)/netlist.v: FORCE
	mkdir -p $(dir $@)
	if [ -n "$(SCAN_NETLIST)" ]; then \
	  cp $(SCAN_NETLIST) $@.new; \
	elif [ -s $(PLACED).v ] && [ ! $(PLACED).v -ot $(PLACED).odb ]; then \
	  cp $(PLACED).v $@.new; \
	else \
	  test -s $(PLACED).odb || { echo "no placed database $(PLACED).odb"; exit 1; }; \
	  SCAN_DB=$(PLACED).odb SCAN_NETLIST=$@.new $(ROUTER_RUN) scripts/scan_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	    || { cat $(SCAN_DIR)/netlist.log; exit 1; }; \
	fi
	test -s $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the kit's Verilog flops are tables that race in Verilator (a flop on a buffered clock takes
# its neighbour's new value), so every cell comes from the slow Liberty of each flavour, and
# the clock gate, which has no function there, from tb/models
SCAN_LIBS := $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
SCAN_MODELS := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv

$(SCAN_DIR)/cells.v:
	mkdir -p $(dir $@)
	test -n "$(SCAN_LIBS)"
	yosys -q -p '$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@' \
	  > $(SCAN_DIR)/cells.log 2>&1 || { cat $(SCAN_DIR)/cells.log; exit 1; }

# taps have no pins
$(SCAN_DIR)/netlist_sim.v: $(SCAN_DIR)/netlist.v
	mkdir -p $(dir $@)
	sed -E -e '/^ TAPCELL_ASAP7_75t_[A-Z]+ [^ ]+ \(\);$$/d' $< > $@

$(SCAN_DIR)/scan_chains.svh: $(SCAN_REPORT) $(SCAN_ORDER) scripts/scan_chain_table.tcl
	mkdir -p $(dir $@)
	tclsh scripts/scan_chain_table.tcl $(SCAN_REPORT) $(SCAN_ORDER) $@

# the C++ is built unoptimized to shorten the build, and still runs in about a second
SCAN_VERILATOR = verilator --binary --timing -j $(SIM_CHECK_THREADS) --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module scan_shift_tb \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
SCAN_RUN = +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) +seed=$(SCAN_SEED)

# simulation of the netlist in folder $(1)
define scan_build
$(1)/obj/Vscan_shift_tb: $(SCAN_DIR)/cells.v $(1)/netlist_sim.v $(SCAN_DIR)/scan_chains.svh tb/scan/scan_shift_tb.sv $(SCAN_MODELS)
	rm -rf $(1)/obj
	$(SCAN_VERILATOR) -Mdir $(1)/obj -I$(SCAN_DIR) $(SCAN_DIR)/cells.v $(SCAN_MODELS) $(1)/netlist_sim.v \
	  tb/scan/scan_shift_tb.sv > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

$(eval $(call scan_build,$(SCAN_DIR)))

scan-shift: $(SCAN_DIR)/obj/Vscan_shift_tb
	$< $(SCAN_RUN) 2>&1 | tee $(SCAN_DIR)/shift.log
	grep -q '^scan shift: PASS' $(SCAN_DIR)/shift.log

# the check must reject a netlist in which two flops of chain 3 take each other's scan input
SCAN_BAD := tests/cases/scan_si_swapped
SCAN_BAD_DIR := $(SCAN_DIR)/bad

$(SCAN_BAD_DIR)/netlist_sim.v: $(SCAN_DIR)/netlist_sim.v $(SCAN_ORDER) $(SCAN_BAD)/swap_si.tcl
	mkdir -p $(dir $@)
	tclsh $(SCAN_BAD)/swap_si.tcl $< $(SCAN_ORDER) 3 100 600 $@

$(eval $(call scan_build,$(SCAN_BAD_DIR)))

scan-shift-bad: $(SCAN_BAD_DIR)/obj/Vscan_shift_tb
	if $< $(SCAN_RUN) > $(SCAN_BAD_DIR)/shift.log 2>&1; then \
	  cat $(SCAN_BAD_DIR)/shift.log; echo "scan shift passed a netlist with swapped scan inputs"; exit 1; \
	fi
	grep -x 'FAIL chain 3 .*' $(SCAN_BAD_DIR)/shift.log
	test $$(grep -c '^FAIL chain' $(SCAN_BAD_DIR)/shift.log) -eq 1
	test $$(grep -c '^PASS chain' $(SCAN_BAD_DIR)/shift.log) -eq 7

# four-state reset of the RTL: no control output unknown once a reset has acted

RESET_X_DIR := $(BUILD)/reset_x
RESET_X_SEEDS ?= 1 2 3
RESET_X_BENCH := tb/reset_x/reset_x_tb.sv

# the list is rewritten on every run, so it follows design.json
reset-x:
	mkdir -p $(RESET_X_DIR)
	printf '%s\n' $(MODEL_FILES) $(RTL_FILES) $(RESET_X_BENCH) > $(RESET_X_DIR)/files.f
	for seed in $(RESET_X_SEEDS); do \
	  log=$(RESET_X_DIR)/seed$$seed.log; \
	  if ! $(call SIM_JOB,$(RESET_X_DIR)/files.f,reset_x_tb,$$seed) > $$log 2>&1; then \
	    tail -n 30 $$log; echo "reset_x: seed $$seed failed, see $$log"; exit 1; \
	  fi; \
	  grep '^reset_x: PASS' $$log || { tail -n 30 $$log; exit 1; }; \
	done

# the check must reject an RTL whose output FIFO count has lost its reset, so po_valid is unknown
RESET_X_BAD := tests/cases/reset_x_po_count
RESET_X_BAD_DIR := $(RESET_X_DIR)/bad

reset-x-bad:
	rm -rf $(RESET_X_BAD_DIR)
	mkdir -p $(RESET_X_BAD_DIR)
	for file in $(RTL_FILES); do mkdir -p $(RESET_X_BAD_DIR)/$$(dirname $$file) && cp $$file $(RESET_X_BAD_DIR)/$$file; done
	patch --fuzz=0 -d $(RESET_X_BAD_DIR) -p1 < $(RESET_X_BAD)/dsc_persist.patch
	printf '%s\n' $(MODEL_FILES) $(addprefix $(RESET_X_BAD_DIR)/,$(RTL_FILES)) $(RESET_X_BENCH) > $(RESET_X_BAD_DIR)/files.f
	if $(call SIM_JOB,$(RESET_X_BAD_DIR)/files.f,reset_x_tb,1) > $(RESET_X_BAD_DIR)/run.log 2>&1; then \
	  tail -n 30 $(RESET_X_BAD_DIR)/run.log; echo "reset_x passed an RTL with po_count left unreset"; exit 1; \
	fi
	grep -m 1 'control output unknown (.*po_valid x' $(RESET_X_BAD_DIR)/run.log
	! grep -q 'hreadyout x\|hresp x\|irq x' $(RESET_X_BAD_DIR)/run.log
