VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEW_THREADS := 4
VIEW_WORK := $(BUILD)/view_work
VIEW_LOGS := $(VIEW_WORK)/logs
VIEW_ENV = $(FLOW_ENV) THREADS=$(VIEW_THREADS) VIEWS_OUT=$(VIEWS_DIR)

VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(TOP)_$(mode)_$(corner).lib))
VIEW_NAMES := $(TOP).gds $(TOP).lef $(TOP).v $(notdir $(SDC_FILES)) \
  $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef) $(VIEW_MODELS)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/,$(VIEW_NAMES))

.PHONY: views

views: $(VIEW_FILES)

# GDS and netlist as signed off; the fakeram macros have no layout and stay black boxes in the GDS
$(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v: $(VIEWS_DIR)/$(TOP)%: $(FINAL)%
	mkdir -p $(dir $@)
	cp $< $@

# the constraints that sign-off reads, both modes and their common file; the router's written copies name
# the slow library in set_driving_cell and cannot be read at the fast corner
$(addprefix $(VIEWS_DIR)/,$(notdir $(SDC_FILES))): $(VIEWS_DIR)/%: constraints/%
	mkdir -p $(dir $@)
	cp $< $@

# abstract: the router's pins, and obstructions that follow the L-shaped outline
ABSTRACT_WORK := $(VIEW_WORK)/abstract

$(VIEWS_DIR)/$(TOP).lef: $(FINAL).odb flow/setup.tcl flow/abstract.tcl flow/abstract_obs.py
	mkdir -p $(dir $@) $(ABSTRACT_WORK) $(VIEW_LOGS)
	$(VIEW_ENV) ABSTRACT_WORK=$(ABSTRACT_WORK) $(ROUTER_RUN) flow/abstract.tcl 2>&1 | tee $(VIEW_LOGS)/abstract.log
	python3 flow/abstract_obs.py --lef $(ABSTRACT_WORK)/$(TOP).pins.lef --outline $(ABSTRACT_WORK)/$(TOP).outline.tsv \
	  --layers M1 M2 M3 M4 M5 M6 M7 --out $@ 2>&1 | tee -a $(VIEW_LOGS)/abstract.log

# parasitics, one extraction for each corner
$(VIEWS_DIR)/$(TOP)_%.spef: $(FINAL).odb flow/setup.tcl flow/extract.tcl
	mkdir -p $(dir $@) $(VIEW_LOGS)
	$(VIEW_ENV) VIEW_CORNER=$* $(ROUTER_RUN) flow/extract.tcl 2>&1 | tee $(VIEW_LOGS)/extract_$*.log

# the timing models are written from copies of both modes' constraints without set_driving_cell
MODEL_SDC_DIR := $(VIEW_WORK)/model_sdc
MODEL_SDCS := $(addprefix $(MODEL_SDC_DIR)/,$(notdir $(SDC_FILES)))
COMMON_SDC := $(filter %_common.sdc,$(SDC_FILES))

$(MODEL_SDCS) &: $(SDC_FILES)
	mkdir -p $(MODEL_SDC_DIR)
	cp $(SDC_FUNC) $(SDC_SHIFT) $(MODEL_SDC_DIR)
	grep -q '^set_driving_cell ' $(COMMON_SDC)
	sed '/^set_driving_cell /d' $(COMMON_SDC) > $(MODEL_SDC_DIR)/$(notdir $(COMMON_SDC))

# one mode and one corner in each session
define view_model
$(VIEWS_DIR)/$(TOP)_%_$(1).lib: $(FINAL).odb $(VIEWS_DIR)/$(TOP)_$(1).spef $(MODEL_SDCS) flow/setup.tcl flow/model.tcl $(MODEL_HOOK)
	mkdir -p $$(dir $$@) $(VIEW_LOGS)
	$(VIEW_ENV) VIEW_MODE=$$* VIEW_CORNER=$(1) MODEL_SDC=$(MODEL_SDC_DIR)/$(TOP)_$$*.sdc MODEL_HOOK=$(MODEL_HOOK) \
	  $(ROUTER_RUN) flow/model.tcl 2>&1 | tee $(VIEW_LOGS)/model_$$*_$(1).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(corner))))
