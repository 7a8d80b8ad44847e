# Masks of a metal-only ECO: the layers that differ between two GDS files

METAL_GDS_BEFORE ?= $(BUILD)/grade/root/build/layout/final.gds
METAL_GDS_AFTER ?= $(BUILD)/metal/layout/final.gds
METAL_GDS_REPORTS := $(BUILD)/metal/reports
METAL_GDS_REPORT := $(METAL_GDS_REPORTS)/gds_layers.txt
PYTHON_KLAYOUT ?= $(PYTHON_EXE)

.PHONY: metal-compare-gds metal-compare-gds-fault

metal-compare-gds:
	@mkdir -p $(METAL_GDS_REPORTS)
	$(PYTHON_KLAYOUT) scripts/compare_gds_layers.py --before $(METAL_GDS_BEFORE) --after $(METAL_GDS_AFTER) \
	  --report $(METAL_GDS_REPORT)

# One standard cell moved by a few microns must fail the compare, with its
# base layers named.
metal-compare-gds-fault:
	@mkdir -p $(METAL_GDS_REPORTS)
	@$(PYTHON_KLAYOUT) tests/cases/move_one_cell.py --gds $(METAL_GDS_BEFORE) \
	  --out $(METAL_GDS_REPORTS)/move_one_cell.gds > $(METAL_GDS_REPORTS)/move_one_cell.log
	@result=$(METAL_GDS_REPORTS)/gds_layers_fault.txt; \
	if $(PYTHON_KLAYOUT) scripts/compare_gds_layers.py --before $(METAL_GDS_BEFORE) \
	  --after $(METAL_GDS_REPORTS)/move_one_cell.gds --report $$result > /dev/null; then \
	  echo "the GDS layer compare passed a moved cell"; exit 1; \
	fi; \
	grep -q '^compare_gds_layers: FAIL, base layers differ: .*Activ' $$result || \
	  { cat $$result; echo "the GDS layer compare failed on the moved cell for another reason"; exit 1; }; \
	echo "GDS layer compare fails on one moved cell, as it must: $$(tail -1 $$result)"
