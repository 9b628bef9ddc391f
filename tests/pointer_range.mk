.PHONY: pointer-range pointer-range-bad

POINTER_DIR ?= $(BUILD)/pointer_range
POINTER_BAD_DIR = $(POINTER_DIR)_bad
POINTER_LIMIT := 600

# synthesis warns that three reads of 3- and 5-entry arrays can pass their end; each pointer is proved
# inside its array from the first reset on, by induction, with the RTL's own simulation assertions taken out
POINTER_JOBS := win_ctrl persist
POINTER_RTL_win_ctrl := dsc_win_ctrl.sv dsc_clock_gate.sv
POINTER_MODELS_win_ctrl := tb/models/ICGx1_ASAP7_75t_L.sv
POINTER_PARAMS_win_ctrl := -G WINDOW_DEPTH=$(WINDOW_DEPTH)
POINTER_LABELS_win_ctrl := store_rd store_wr queue_rd queue_wr
POINTER_RTL_persist := dsc_persist.sv dsc_sram_256x64.sv
POINTER_MODELS_persist := tb/models/fakeram_256x64.sv
POINTER_LABELS_persist := old_rd old_wr

# $(call pointer_proof,JOB,FOLDER,TIGHTEN): writes FOLDER/JOB.sby and runs it; the count of assertions left
# must equal the job's labels, so that a bound that is not read fails
define pointer_proof
files="$(call unit_rtl,$(POINTER_RTL_$(1))) $(POINTER_MODELS_$(1)) tests/formal/$(1)_pointers.sv"; \
for file in $$files; do test -f $$file || { echo "missing file $$file" > $(2)/$(1).result; exit 0; }; done; \
command -v sby > /dev/null || { echo "no sby on the path" > $(2)/$(1).result; exit 0; }; \
{ printf '[options]\nmode prove\nmulticlock on\n\n[engines]\nsmtbmc\n\n[script]\n'; \
  printf 'read_slang %s --top $(1)_pointers $(POINTER_PARAMS_$(1)) -G TIGHTEN=$(3)\n' "$$(for file in $$files; do basename $$file; done | tr '\n' ' ')"; \
  printf 'prep -top $(1)_pointers\nmemory_map\nchformal -remove a:src=dsc_*\n'; \
  printf 'select -assert-count $(words $(POINTER_LABELS_$(1))) t:$$check t:$$assert\n\n[files]\n'; \
  for file in $$files; do realpath $$file; done; } > $(2)/$(1).sby; \
status=0; \
timeout $(POINTER_LIMIT) sby -f -d $(2)/$(1) $(2)/$(1).sby > $(2)/$(1).log 2>&1 || status=$$?; \
if [ $$status -eq 124 ]; then echo "time-out after $(POINTER_LIMIT) s" > $(2)/$(1).result; \
else grep -m 1 -oE 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT), rc=[0-9]+\)' $(2)/$(1).log > $(2)/$(1).result \
  || echo "no verdict, exit $$status" > $(2)/$(1).result; fi
endef

pointer-range:
	rm -rf $(POINTER_DIR)
	mkdir -p $(POINTER_DIR)
	@$(foreach job,$(POINTER_JOBS),($(call pointer_proof,$(job),$(POINTER_DIR),0));)
	@status=0; for job in $(POINTER_JOBS); do \
	  result=$$(cat $(POINTER_DIR)/$$job.result); \
	  if [ "$$result" = "DONE (PASS, rc=0)" ]; then echo "PASS pointer-range $$job"; \
	  else echo "FAIL pointer-range $$job: $$result, see $(POINTER_DIR)/$$job.log"; status=1; fi; \
	done; exit $$status

# each bound lowered by one must fail by a trace at its own assertion
pointer-range-bad:
	rm -rf $(POINTER_BAD_DIR)
	@status=0; \
	$(foreach job,$(POINTER_JOBS),$(foreach label,$(POINTER_LABELS_$(job)), \
	  folder=$(POINTER_BAD_DIR)/$(label); mkdir -p $$folder; \
	  ($(call pointer_proof,$(job),$$folder,$(call pointer_index,$(label),$(POINTER_LABELS_$(job)))); ) ; \
	  if grep -qx 'DONE (FAIL, rc=2)' $$folder/$(job).result && \
	    grep -q 'failed assertion $(job)_pointers\.$(label) ' $$folder/$(job).log; then \
	    echo "pointer-range-bad $(label): failed as it must"; \
	  else echo "pointer-range-bad $(label): $$(cat $$folder/$(job).result), see $$folder/$(job).log"; status=1; fi;)) \
	exit $$status

# position of a word in a list, from 1
pointer_index = $(strip $(foreach n,$(shell seq $(words $(2))),$(if $(filter $(1),$(word $(n),$(2))),$(n))))
