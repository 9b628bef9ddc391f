# slow corner, LVT first; the fakeram views come last because the first file sets the units
SYNTH_FLAVOURS ?= LVT
KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_libs = $(foreach flavour,$(1), \
  $(KIT_LIBS)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
  $(KIT_LIBS)/fakeram_256x128.lib $(KIT_LIBS)/fakeram_256x64.lib
SYNTH_LIBS := $(call kit_libs,$(SYNTH_FLAVOURS))
export SYNTH_LIBS

# the router's repair swaps cells to RVT and SLVT, so the equivalence job reads every flavour
EQUIV_LIBS := $(call kit_libs,LVT RVT SLVT)
export EQUIV_LIBS

# synthesis, with its settings in the environment
SYNTH_RUN = gatesyn tools/synth.tcl

# equivalence of a netlist with the RTL
EQUIV_JOB = tclsh tools/eqcheck/job.tcl
EQUIV_RUN = eqcheck --config job.yaml

# place and route, for flow/flow.mk
ROUTER_EXE = /usr/local/bin/laypnr
ROUTER_RUN = $(ROUTER_EXE) -no_init -no_splash -exit

# four-state simulation
SIM_RUN = poppy sim
# a run from a file list: $(call SIM_JOB,FILE_LIST,TOP,SEED), which exits non-zero on an error
SIM_JOB = $(SIM_RUN) -f $(1) --top $(2) --seed $(3) --timescale 1ns/1ps

# timing models: laypnr times the inputs of a gate that carry one signal as switching together, which
# OpenSTA, the timer of sign-off and of the top, does not; the hook turns that off for the models
MODEL_HOOK := tools/model_hook.tcl
