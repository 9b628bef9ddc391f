# The 1.25 GHz grade: release 1.2's function with clk at 800 ps, in the outline, notch and pins of release 1.2.
# It is built by the same make files as release 1.2, in a folder of its own, with its own file list (the
# modules that release 1.2's ECO changed, as RTL files, beside the shared ones) and its own functional
# constraints. `make g1250-TARGET` runs TARGET of those make files for the grade.
G1250 := grade_1250
G1250_BUILD := $(BUILD)/g1250
G1250_DESIGN := $(G1250)/design.json
G1250_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(G1250_DESIGN)"))["files"]))')
G1250_SDC_FUNC := constraints/$(TOP)_1250_func.sdc

G1250_VARS = BUILD=$(G1250_BUILD) RTL_FILES="$(G1250_RTL_FILES)" SDC_FUNC=$(G1250_SDC_FUNC)

g1250-%:
	$(MAKE) $* $(G1250_VARS)
