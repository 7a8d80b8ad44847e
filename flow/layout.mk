# Layout: floorplan to detailed placement, in build/layout

LAYOUT_DIR := build/layout
LAYOUT_NETLIST ?= build/synth/carrier_recovery.v
LAYOUT_CELLS := build/cells/approved.txt
LAYOUT_SDC := constraints/func.sdc

# The router and its thread count come from tools/tools.mk. Pictures are
# drawn by OpenROAD's viewer.
OPENROAD ?= openroad
IMAGE_CONVERT ?= convert
PYTHON ?= python3

LAYOUT_STAGES := floorplan pins scan_swap grid global_place scan_stitch detail_place

.PHONY: layout-floorplan place placement-picture check-floorplan check-floorplan-cases

layout-floorplan: $(LAYOUT_DIR)/grid.odb
place: $(LAYOUT_DIR)/detail_place.odb

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_NETLIST)
$(LAYOUT_DIR)/pins.odb: $(LAYOUT_DIR)/floorplan.odb
$(LAYOUT_DIR)/scan_swap.odb: $(LAYOUT_DIR)/pins.odb
$(LAYOUT_DIR)/grid.odb: $(LAYOUT_DIR)/scan_swap.odb
$(LAYOUT_DIR)/global_place.odb: $(LAYOUT_DIR)/grid.odb $(LAYOUT_SDC) $(LAYOUT_CELLS)
$(LAYOUT_DIR)/scan_stitch.odb: $(LAYOUT_DIR)/global_place.odb $(LAYOUT_SDC)
$(LAYOUT_DIR)/detail_place.odb: $(LAYOUT_DIR)/scan_stitch.odb $(LAYOUT_SDC) $(LAYOUT_CELLS)

$(LAYOUT_STAGES:%=$(LAYOUT_DIR)/%.odb): $(LAYOUT_DIR)/%.odb: flow/%.tcl flow/settings.tcl
	@mkdir -p $(LAYOUT_DIR)/logs
	LAYOUT_NETLIST=$(LAYOUT_NETLIST) $(LAYOUT) -no_init -threads $(LAYOUT_THREADS) -exit \
	  -log $(LAYOUT_DIR)/logs/$*.log flow/$*.tcl

$(LAYOUT_DIR)/detail_place.def: $(LAYOUT_DIR)/detail_place.odb ;

# placement picture
placement-picture: doc/placement.png

# Eight grey levels keep the committed file near 50 kB.
doc/placement.png: $(LAYOUT_DIR)/detail_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -threads $(LAYOUT_THREADS) -exit flow/picture.tcl
	$(IMAGE_CONVERT) $(LAYOUT_DIR)/placement.png -colors 8 $@

# floorplan and scan check, and its bad inputs
check-floorplan: $(LAYOUT_DIR)/detail_place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --start $(LAYOUT_DIR)/floorplan.def

check-floorplan-cases: $(LAYOUT_DIR)/detail_place.def
	@mkdir -p $(LAYOUT_DIR)/cases
	@for case in tests/cases/floorplan_*.sed; do \
	  name=$$(basename $$case .sed); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  sed -f $$case $< > $(LAYOUT_DIR)/cases/$$name.def; \
	  if cmp -s $< $(LAYOUT_DIR)/cases/$$name.def; then \
	    echo "$$name: the edit changed nothing"; exit 1; fi; \
	  if $(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DIR)/cases/$$name.def \
	      --start $(LAYOUT_DIR)/floorplan.def > $(LAYOUT_DIR)/cases/$$name.log 2>&1; then \
	    echo "$$name: passed a bad input"; exit 1; fi; \
	  if ! grep -q "^FAIL .*$$expect" $(LAYOUT_DIR)/cases/$$name.log; then \
	    echo "$$name: did not fail on '$$expect'"; exit 1; fi; \
	  echo "$$name: fails as it should"; \
	done
