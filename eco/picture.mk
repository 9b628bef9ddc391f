# pictures of the ECO layout with the cells that the ECO and its repair added marked
ECO_PICTURE_WORK := $(ECO_DIR)/picture
ECO_NEW_CELLS := $(ECO_PICTURE_WORK)/new_cells.txt
ECO_IMAGE_NAME ?= eco
ECO_IMAGE_FULL := doc/images/$(ECO_IMAGE_NAME)_routed.png
ECO_IMAGE_DETAIL := doc/images/$(ECO_IMAGE_NAME)_detail.png
ECO_IMAGES := $(ECO_IMAGE_FULL) $(ECO_IMAGE_DETAIL)
PICTURE_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

.PHONY: eco-images eco-new-cells-bad

eco-images: $(ECO_IMAGES)

$(ECO_NEW_CELLS): $(ECO_FINAL).def eco/new_cells.py
	mkdir -p $(dir $@)
	python3 eco/new_cells.py --report $(ECO_FLOW_DIR)/reports/eco_changes.rpt --def $< --out $@

$(ECO_IMAGES) &: $(ECO_FINAL).def $(ECO_NEW_CELLS) flow/picture_marked.py
	mkdir -p $(dir $@) $(ECO_PICTURE_WORK)
	$(PYTHON_EXE) flow/picture_marked.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $< --top $(TOP) \
	  --lef $(PICTURE_LEF) --cells $(ECO_NEW_CELLS) --full $(ECO_IMAGE_FULL) \
	  --detail $(ECO_IMAGE_DETAIL) > $(ECO_PICTURE_WORK)/picture.log 2>&1 \
	  || { grep -v '^Warning' $(ECO_PICTURE_WORK)/picture.log; exit 1; }
	grep -v '^Warning' $(ECO_PICTURE_WORK)/picture.log
	test -s $(ECO_IMAGE_FULL)
	test -s $(ECO_IMAGE_DETAIL)

# the list must be refused for the layout of release 1.1, which has none of the new cells
eco-new-cells-bad: $(FINAL).def
	mkdir -p $(ECO_PICTURE_WORK)
	if python3 eco/new_cells.py --report $(ECO_FLOW_DIR)/reports/eco_changes.rpt --def $< \
	    --out $(ECO_PICTURE_WORK)/new_cells_bad.txt > $(ECO_PICTURE_WORK)/new_cells_bad.log 2>&1; then \
	  cat $(ECO_PICTURE_WORK)/new_cells_bad.log; echo "the list passed a layout without the new cells"; exit 1; \
	fi
	grep -x 'FAIL new cells: [0-9]* of [0-9]* are not in .*' $(ECO_PICTURE_WORK)/new_cells_bad.log
	test $$(grep -c '^missing eco_' $(ECO_PICTURE_WORK)/new_cells_bad.log) -gt 0
