# ECO on the routed release database, in build/eco/layout

ECO_DIR := build/eco/layout
ECO_NETLIST ?= build/eco/synth/carrier_recovery.v
ECO_RELEASE_DB := $(LAYOUT_DIR)/final.odb
ECO_RELEASE_NETLIST := $(BUILD)/synth/$(TOP).v
ECO_SETTINGS := flow/eco_settings.tcl flow/settings.tcl
ECO_CONE_HELPER := scripts/eco_cones.py scripts/approved_cells.py scripts/check_cells.py scripts/check_floorplan.py
ECO_ENV = $(LAYOUT_ENV) ECO_NETLIST=$(ECO_NETLIST)

.PHONY: eco-netlist

eco-netlist: $(ECO_DIR)/netlist.odb

# netlist patch: the changed cones of the new netlist, copied into the release database
$(ECO_DIR)/netlist.odb: $(ECO_RELEASE_DB) $(ECO_NETLIST) $(ECO_RELEASE_NETLIST) $(LAYOUT_CELLS) \
  flow/eco_netlist.tcl $(ECO_CONE_HELPER) $(ECO_SETTINGS)
	@mkdir -p $(ECO_DIR)/logs
	$(ECO_ENV) $(LAYOUT) -no_init -threads $(LAYOUT_THREADS) -exit \
	  -log $(ECO_DIR)/logs/netlist.log flow/eco_netlist.tcl

$(ECO_DIR)/netlist.def $(ECO_DIR)/netlist.v: $(ECO_DIR)/netlist.odb ;

# The endpoint check must fail on the patched netlist with one added NAND
# turned into a NOR.
ECO_CHECK = python3 scripts/eco_cones.py --liberty $(LAYOUT_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) check --new $(ECO_NETLIST) --ignore-port scan_out

.PHONY: eco-netlist-fault

eco-netlist-fault: $(ECO_DIR)/netlist.v
	sed '0,/sg13g2_nand2_1 \(\\[^ ]*\.eco\)/s//sg13g2_nor2_1 \1/' $< > $(ECO_DIR)/fault.v
	if cmp -s $< $(ECO_DIR)/fault.v; then echo "no added gate to swap in $<"; exit 1; fi
	if $(ECO_CHECK) --database $(ECO_DIR)/fault.v > $(ECO_DIR)/logs/fault.log 2>&1; then \
	  echo "the endpoint check passed a netlist with a swapped gate"; exit 1; \
	fi
	grep -q '^FAIL .*: different$$' $(ECO_DIR)/logs/fault.log
	@grep -m1 '^FAIL' $(ECO_DIR)/logs/fault.log
	@echo "the endpoint check fails on the swapped gate, as it must"

# placement, route and final database
# Release 1.0's routed DEF, which the stages compare with, is no prerequisite,
# so that no target here can start a rebuild of release 1.0.
ECO_STAGES := place route final
ECO_STAGE_SCRIPTS := flow/eco_physical.tcl $(ECO_SETTINGS)

.PHONY: eco-place eco-route eco-layout

eco-place: $(ECO_DIR)/place.odb
eco-route: $(ECO_DIR)/route.odb
eco-layout: $(ECO_DIR)/final.gds

$(ECO_DIR)/place.odb: $(ECO_DIR)/netlist.odb $(LAYOUT_SDC)
$(ECO_DIR)/route.odb: $(ECO_DIR)/place.odb $(LAYOUT_SDC) $(LAYOUT_CELLS)
$(ECO_DIR)/final.odb: $(ECO_DIR)/route.odb $(LAYOUT_SDC) $(LAYOUT_CELLS) flow/extract.tcl

$(ECO_STAGES:%=$(ECO_DIR)/%.odb): $(ECO_DIR)/%.odb: flow/eco_%.tcl $(ECO_STAGE_SCRIPTS)
	@mkdir -p $(ECO_DIR)/logs
	$(LAYOUT_ENV) $(LAYOUT) -no_init -threads $(LAYOUT_THREADS) -exit \
	  -log $(ECO_DIR)/logs/eco_$*.log flow/eco_$*.tcl

$(ECO_DIR)/place.def: $(ECO_DIR)/place.odb ;
$(ECO_DIR)/route.def: $(ECO_DIR)/route.odb ;
$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef $(ECO_DIR)/final_slow_1p08V_125C.spef \
  $(ECO_DIR)/final_fast_1p32V_m40C.spef: $(ECO_DIR)/final.odb ;

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/gds.py
	$(PYTHON_KLAYOUT) flow/gds.py --def $< --map $(LAYOUT_PLATFORM)/sg13g2.map \
	  $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) $(foreach gds,$(LAYOUT_GDS),--gds $(gds)) --out $@

# the stages' own checks on bad inputs
ECO_CASES := moved_release_cell chain_gap chained_new_flop cell_named_as_net unrouted_net

.PHONY: eco-check-cases

eco-check-cases: $(ECO_DIR)/route.odb
	@mkdir -p $(ECO_DIR)/logs/cases
	@for case in $(ECO_CASES); do \
	  ECO_CASE=$$case $(LAYOUT) -no_init -threads $(LAYOUT_THREADS) -exit \
	    -log $(ECO_DIR)/logs/cases/$$case.log flow/eco_check_cases.tcl > /dev/null 2>&1 \
	    || { tail -5 $(ECO_DIR)/logs/cases/$$case.log; exit 1; }; \
	  tail -1 $(ECO_DIR)/logs/cases/$$case.log; \
	done
