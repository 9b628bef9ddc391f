.PHONY: unit-benches unit-benches-bad

UNIT_DIR ?= $(BUILD)/unit
UNIT_SEED ?= 1
UNIT_LIMIT := 600

# the slave's bench: ahb on the slave of release 1.1, ahb_eco as eco/tb.patch leaves it, on the ECO's slave
UNIT_AHB ?= ahb
UNIT_BENCHES := $(UNIT_AHB) interp map persist recip seq win

# known misses, each still run and reported
UNIT_MISS_ahb := the slave of release 1.1 keeps hreadyout unknown from power-up in four states, since its capture flops have no reset, so no transfer ends before the watchdog; from a zero start it shows the fabric reset faults that the ECO mends

UNIT_RTL_ahb := dsc_sync.sv dsc_reset_sync.sv dsc_ahb_regs.sv
UNIT_TOP_ahb := ahb_tb
UNIT_FILES_ahb := tb/unit/ahb_tb.sv
UNIT_RUNS_ahb := +seed=1 +seed=2 +seed=3
UNIT_PASS_ahb := ahb_tb: PASS

UNIT_RTL_ahb_eco := $(UNIT_RTL_ahb)
UNIT_TOP_ahb_eco := ahb_tb
UNIT_FILES_ahb_eco = $(ECO_SRC)/tb/unit/ahb_tb.sv
UNIT_RUNS_ahb_eco := $(UNIT_RUNS_ahb)
UNIT_PASS_ahb_eco := ahb_tb: PASS

UNIT_RTL_interp := dsc_interp.sv
UNIT_TOP_interp := interp_tb
UNIT_FILES_interp := model/dsc_model_pkg.sv tb/unit/interp_tb.sv
UNIT_PREP_interp = python3 tb/unit/map_ref.py interp --seed $(UNIT_SEED) --count 300000 --out $(UNIT_DIR)/interp/vectors.txt
UNIT_RUNS_interp = +vectors=$(UNIT_DIR)/interp/vectors.txt,+seed=$(UNIT_SEED)
UNIT_PASS_interp := interp_tb: PASS

UNIT_RTL_map := dsc_atan_table.sv dsc_map_lane.sv
UNIT_TOP_map := map_tb
UNIT_FILES_map := model/dsc_model_pkg.sv tb/unit/map_tb.sv
UNIT_PREP_map = python3 tb/unit/map_ref.py map --seed $(UNIT_SEED) --count 400000 --out $(UNIT_DIR)/map/vectors.txt --stats \
  > $(UNIT_DIR)/map/corners.txt
UNIT_RUNS_map = +vectors=$(UNIT_DIR)/map/vectors.txt,+seed=$(UNIT_SEED)
UNIT_PASS_map := map_tb: PASS

UNIT_RTL_persist := dsc_persist.sv dsc_sram_256x64.sv
UNIT_TOP_persist := persist_tb
UNIT_FILES_persist := tb/models/fakeram_256x64.sv tb/unit/persist_tb.sv
UNIT_RUNS_persist := +mode=0 +mode=1,+seed=2 +mode=2,+seed=3 +mode=3,+seed=4 +mode=3,+seed=5,+reset_at=6000 +mode=0,+depth=4 \
  +mode=0,+skip=30 +mode=1,+seed=6,+skip=40 +mode=2,+seed=7,+skip=30 +mode=3,+seed=8,+skip=50,+tiles=32 \
  +mode=3,+seed=9,+skip=30,+reset_at=6000 +mode=0,+depth=4,+skip=30
UNIT_PASS_persist := persist_tb: PASS

UNIT_RTL_recip := dsc_row_recip.sv
UNIT_TOP_recip := recip_tb
UNIT_FILES_recip := model/dsc_model_pkg.sv tb/unit/recip_tb.sv
UNIT_PREP_recip = python3 tb/unit/map_ref.py recip --out $(UNIT_DIR)/recip/vectors.txt
UNIT_RUNS_recip = +vectors=$(UNIT_DIR)/recip/vectors.txt,+seed=$(UNIT_SEED)
UNIT_PASS_recip := recip_tb: PASS

UNIT_RTL_seq := dsc_tile_seq.sv dsc_row_recip.sv dsc_clock_gate.sv
UNIT_TOP_seq := seq_tb
UNIT_FILES_seq := model/dsc_model_pkg.sv tb/models/ICGx1_ASAP7_75t_L.sv tb/unit/seq_tb.sv
UNIT_RUNS_seq := +seed=1 +seed=2 +seed=3 +seed=4
UNIT_PASS_seq := PASS seq_tb:

# each depth runs from a top of its own that sets the bench's parameter
UNIT_DEPTHS := 8 12 16
UNIT_RTL_win := dsc_win_ctrl.sv dsc_win_rf.sv dsc_clock_gate.sv
UNIT_TOP_win := win_depth
UNIT_FILES_win := tb/models/ICGx1_ASAP7_75t_L.sv tb/unit/win_tb.sv
UNIT_PREP_win = for depth in $(UNIT_DEPTHS); do \
  echo "module win_depth; win_tb \#(.WINDOW_DEPTH($$depth)) bench (); endmodule" > $(UNIT_DIR)/win/depth$$depth.sv; done
comma := ,
UNIT_RUNS_win = $(foreach depth,$(UNIT_DEPTHS),$(foreach run,+mode=reference$(comma)+seed=1 \
  $(foreach seed,1 2 3 4,+mode=random$(comma)+seed=$(seed) +mode=stress$(comma)+seed=$(seed)), \
  $(UNIT_DIR)/win/depth$(depth).sv$(comma)$(run)))
UNIT_PASS_win := PASS depth

# module files by name from RTL_FILES; a name not found stays bare, so that the run fails on it
unit_rtl = $(foreach name,$(1),$(or $(filter %/$(name),$(RTL_FILES)),$(name)))

# one bench: its files, the vectors, then every run until one fails, with the cause in result; words of a
# run without a + are files of that run
unit-ahb_eco: $(ECO_STAMP)

unit-%: FORCE
	rm -rf $(UNIT_DIR)/$*
	mkdir -p $(UNIT_DIR)/$*
	@started=$$(date +%s); \
	files="$(call unit_rtl,$(UNIT_RTL_$*)) $(UNIT_FILES_$*)"; \
	result=PASS; \
	for file in $$files; do \
	  test -f $$file || { result="missing file $$file"; break; }; \
	done; \
	$(if $(UNIT_PREP_$*),if [ "$$result" = PASS ]; then \
	  { $(UNIT_PREP_$*); } > $(UNIT_DIR)/$*/prep.log 2>&1 || result="inputs not written: $(UNIT_DIR)/$*/prep.log"; \
	fi;) \
	count=0; \
	for run in $(UNIT_RUNS_$*); do \
	  [ "$$result" = PASS ] || break; \
	  count=$$((count + 1)); \
	  log=$(UNIT_DIR)/$*/run$$count.log; \
	  words=$$(tr , ' ' <<< "$$run"); \
	  printf '%s\n' $$files $$(printf '%s\n' $$words | grep -v '^+' || true) > $(UNIT_DIR)/$*/run$$count.f; \
	  status=0; \
	  timeout $(UNIT_LIMIT) $(call SIM_JOB,$(UNIT_DIR)/$*/run$$count.f,$(UNIT_TOP_$*),$(UNIT_SEED)) \
	    $$(printf '%s\n' $$words | grep '^+' || true) > $$log 2>&1 || status=$$?; \
	  cause=$$(grep -m 1 -E '^(ERROR|FAIL|FATAL)|[Ee]rror' $$log || true); \
	  if [ $$status -eq 124 ]; then \
	    result="time-out after $(UNIT_LIMIT) s in run $$count ($$words)"; \
	  elif [ $$status -ne 0 ] || [ -n "$$cause" ] || ! grep -q '^$(UNIT_PASS_$*)' $$log; then \
	    result="run $$count ($$words) exit $$status, $${cause:-no pass line}, see $$log"; \
	  fi; \
	done; \
	[ $$count -gt 0 ] || [ "$$result" != PASS ] || result="no run"; \
	echo "$$result" > $(UNIT_DIR)/$*/result; \
	echo "$* $$count runs in $$(( $$(date +%s) - started )) s" | tee $(UNIT_DIR)/$*/time

# one line a bench; a listed miss that passes fails too, so that the list stays true
unit_line = \
  result=$$(cat $(UNIT_DIR)/$(1)/result 2>/dev/null || echo "no result"); \
  if [ -z '$(UNIT_MISS_$(1))' ]; then \
    if [ "$$result" = PASS ]; then echo "PASS $(1)"; else echo "FAIL $(1): $$result"; status=1; fi; \
  elif [ "$$result" = PASS ]; then \
    echo "FAIL $(1): passed, but listed as a miss"; status=1; \
  else \
    echo "MISS $(1): $(UNIT_MISS_$(1)) ($$result)"; \
  fi;

unit-benches:
	for bench in $(UNIT_BENCHES); do $(MAKE) -s --no-print-directory unit-$$bench || true; done
	@status=0; $(foreach bench,$(UNIT_BENCHES),$(call unit_line,$(bench))) exit $$status

# the runner must fail the reciprocal bench on a divider that rejects rows 16 to 31, the persistence bench
# on a unit that ignores tile_skip, the sequencer bench on a sequencer whose rejected descriptors take no
# buffer turn, and a bench whose module is missing from the list
UNIT_BAD_DIR := $(UNIT_DIR)/bad
UNIT_BAD_RECIP := $(UNIT_BAD_DIR)/rtl/dsc_row_recip.sv
UNIT_BAD_PERSIST := $(UNIT_BAD_DIR)/rtl/dsc_persist.sv
UNIT_BAD_SEQ := $(UNIT_BAD_DIR)/rtl/dsc_tile_seq.sv
UNIT_BAD_VARS = UNIT_DIR=$(UNIT_BAD_DIR) UNIT_BENCHES=recip

unit-benches-bad:
	rm -rf $(UNIT_BAD_DIR)
	mkdir -p $(dir $(UNIT_BAD_RECIP))
	sed -e "s/dy\[16:4\] != '0/dy[16:5] != '0/" $(filter %/dsc_row_recip.sv,$(RTL_FILES)) > $(UNIT_BAD_RECIP)
	! cmp -s $(filter %/dsc_row_recip.sv,$(RTL_FILES)) $(UNIT_BAD_RECIP)
	if $(MAKE) --no-print-directory unit-benches $(UNIT_BAD_VARS) RTL_FILES="$(UNIT_BAD_RECIP)" \
	  > $(UNIT_BAD_DIR)/fault.log 2>&1; then \
	  cat $(UNIT_BAD_DIR)/fault.log; echo "the runner passed a divider that rejects rows 16 to 31"; exit 1; \
	fi
	grep -x 'FAIL recip: run 1 (.*) exit 1, ERROR recip_tb: dy 16 got row_ok 0 .*' $(UNIT_BAD_DIR)/fault.log
	sed -e 's/ || tile_skip\[b\]//' $(filter %/dsc_persist.sv,$(RTL_FILES)) > $(UNIT_BAD_PERSIST)
	test $$(diff $(filter %/dsc_persist.sv,$(RTL_FILES)) $(UNIT_BAD_PERSIST) | grep -c '^>') -eq 2
	if $(MAKE) --no-print-directory unit-benches UNIT_DIR=$(UNIT_BAD_DIR) UNIT_BENCHES=persist \
	  RTL_FILES="$(UNIT_BAD_PERSIST) $(filter-out %/dsc_persist.sv,$(RTL_FILES))" > $(UNIT_BAD_DIR)/persist.log 2>&1; then \
	  cat $(UNIT_BAD_DIR)/persist.log; echo "the runner passed a persistence unit that ignores tile_skip"; exit 1; \
	fi
	grep -x 'FAIL persist: run [0-9]* (.* +skip=[0-9]*.*) exit 1, ERROR persist_tb: bank . still loaded after its rejected tile, .*' \
	  $(UNIT_BAD_DIR)/persist.log
	sed -e "s/desc_skip   = 1'b1;/desc_skip   = 1'b0;/" $(filter %/dsc_tile_seq.sv,$(RTL_FILES)) > $(UNIT_BAD_SEQ)
	! cmp -s $(filter %/dsc_tile_seq.sv,$(RTL_FILES)) $(UNIT_BAD_SEQ)
	if $(MAKE) --no-print-directory unit-benches UNIT_DIR=$(UNIT_BAD_DIR) UNIT_BENCHES=seq \
	  RTL_FILES="$(UNIT_BAD_SEQ) $(filter-out %/dsc_tile_seq.sv,$(RTL_FILES))" > $(UNIT_BAD_DIR)/seq.log 2>&1; then \
	  cat $(UNIT_BAD_DIR)/seq.log; echo "the runner passed a sequencer whose rejected tiles take no turn"; exit 1; \
	fi
	grep -x 'FAIL seq: run 1 (.*) exit 1, ERROR t=[0-9]* tile start on bank 1, expected rejected tile on bank 1 .*' \
	  $(UNIT_BAD_DIR)/seq.log
	if $(MAKE) --no-print-directory unit-benches $(UNIT_BAD_VARS) RTL_FILES= > $(UNIT_BAD_DIR)/missing.log 2>&1; then \
	  cat $(UNIT_BAD_DIR)/missing.log; echo "the runner passed a bench without its module"; exit 1; \
	fi
	grep -x 'FAIL recip: missing file dsc_row_recip.sv' $(UNIT_BAD_DIR)/missing.log
