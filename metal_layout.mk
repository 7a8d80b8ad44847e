# Layout stages of the metal-only ECO on release 1.2's routed database
#
# The pin changes (METAL_PATCH_CHANGES, connect and disconnect lines) rewire
# spare cells that are placed already, so only metal and via layers change.
# The design is timed with release 1.2's constraints at 140 MHz.

METAL_LAYOUT_DIR ?= build/metal/layout
METAL_RELEASE_LAYOUT ?= build/grade/root/build/layout
METAL_RELEASE_DB := $(METAL_RELEASE_LAYOUT)/final.odb
METAL_SDC ?= build/grade/design/constraints/func.sdc
METAL_PATCH_CHANGES ?=
METAL_LAYOUT_ENV = $(LAYOUT_ENV) LAYOUT_SDC=$(METAL_SDC) METAL_LAYOUT_DIR=$(METAL_LAYOUT_DIR) \
  METAL_RELEASE_DB=$(METAL_RELEASE_DB) METAL_PATCH=$(METAL_PATCH_CHANGES)
METAL_SPEFS := $(METAL_LAYOUT_DIR)/final.spef $(METAL_LAYOUT_DIR)/final_slow_1p08V_125C.spef \
  $(METAL_LAYOUT_DIR)/final_fast_1p32V_m40C.spef

.PHONY: metal-route metal-final metal-gds metal-layout

metal-route: $(METAL_LAYOUT_DIR)/route.odb
metal-final: $(METAL_LAYOUT_DIR)/final.odb
metal-gds metal-layout: $(METAL_LAYOUT_DIR)/final.gds

# pin changes and route
$(METAL_LAYOUT_DIR)/route.odb: $(METAL_RELEASE_DB) $(METAL_RELEASE_LAYOUT)/final.def $(METAL_PATCH_CHANGES) \
  $(METAL_SDC) flow/metal_eco.tcl flow/settings.tcl
	@test -n "$(METAL_PATCH_CHANGES)" || { echo "METAL_PATCH_CHANGES names no file of pin changes"; exit 1; }
	@mkdir -p $(METAL_LAYOUT_DIR)/logs
	$(METAL_LAYOUT_ENV) $(LAYOUT) -no_init -threads $(LAYOUT_THREADS) -exit \
	  -log $(METAL_LAYOUT_DIR)/logs/metal_route.log flow/metal_eco.tcl

$(METAL_LAYOUT_DIR)/route.def: $(METAL_LAYOUT_DIR)/route.odb ;

# extraction, netlist and timing
$(METAL_LAYOUT_DIR)/final.odb: $(METAL_LAYOUT_DIR)/route.odb $(METAL_SDC) flow/metal_final.tcl \
  flow/extract.tcl flow/settings.tcl
	@mkdir -p $(METAL_LAYOUT_DIR)/logs
	$(METAL_LAYOUT_ENV) $(LAYOUT) -no_init -threads $(LAYOUT_THREADS) -exit \
	  -log $(METAL_LAYOUT_DIR)/logs/metal_final.log flow/metal_final.tcl

$(METAL_LAYOUT_DIR)/final.def $(METAL_LAYOUT_DIR)/final.v $(METAL_SPEFS): $(METAL_LAYOUT_DIR)/final.odb ;

# GDS
$(METAL_LAYOUT_DIR)/final.gds: $(METAL_LAYOUT_DIR)/final.def flow/gds.py
	@mkdir -p $(METAL_LAYOUT_DIR)/logs
	$(PYTHON_KLAYOUT) flow/gds.py --def $< --map $(LAYOUT_PLATFORM)/sg13g2.map \
	  $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) $(foreach gds,$(LAYOUT_GDS),--gds $(gds)) --out $@ \
	  > $(METAL_LAYOUT_DIR)/logs/metal_gds.log 2>&1 || { tail -20 $(METAL_LAYOUT_DIR)/logs/metal_gds.log; exit 1; }
	@cat $(METAL_LAYOUT_DIR)/logs/metal_gds.log
