ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_STAMP := $(ECO_SRC)/.patched

.PHONY: eco-src

# patched copy of the frozen sources
eco-src: $(ECO_STAMP)

$(ECO_STAMP): $(ECO_PATCHES) $(RTL_FILES) tb/mangart_dsc_tb.sv model/dsc_model_pkg.sv $(SDC_FILES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model constraints $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@
