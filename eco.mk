# Release 1.1: the acquisition change as an ECO on release 1.0's database
#
# Release 1.0's sources stay as they are, so that make layout rebuilds its
# database. The change to the RTL, model, test cases and bench is one patch,
# applied here to a copy of those sources in build/eco/design.

ECO_BUILD := $(BUILD)/eco
ECO_DESIGN := $(ECO_BUILD)/design
ECO_PATCH := eco/acquisition.patch
ECO_SOURCES := rtl tb model tests design.json
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_LAYOUT_DIR := $(ECO_BUILD)/layout
ECO_ROOT := $(ECO_BUILD)/root
ECO_SIGNOFF_CONFIG := signoff/carrier_recovery_eco.toml

.PHONY: eco-design eco-synth eco-equiv eco-unit eco-root eco-views eco-own-checks eco-handoff eco-signoff eco

# patched sources
# The copy is made afresh whenever the patch or the release sources change. The
# test cases are generated from the patched model, as release 1.0's were from
# its own.
$(ECO_BUILD)/design.sha: FORCE
	$(call stamp,$(ECO_PATCH) $(shell git ls-files $(ECO_SOURCES) 2> /dev/null || find $(ECO_SOURCES) -type f))

$(ECO_DESIGN)/design.json: $(ECO_BUILD)/design.sha
	rm -rf $(ECO_DESIGN)
	mkdir -p $(ECO_DESIGN)
	cp -r $(ECO_SOURCES) $(ECO_DESIGN)/
	rm -f $(ECO_DESIGN)/tests/cases/*.hex
	patch -p1 -s -d $(ECO_DESIGN) < $(ECO_PATCH)
	cd $(ECO_DESIGN) && python3 tests/cases/make_cases.py > /dev/null
	@echo "eco: $(ECO_PATCH) applied to a copy in $(ECO_DESIGN), test cases generated"

eco-design: $(ECO_DESIGN)/design.json

# patched RTL with release 1.0's synthesis settings
# Synthesis reruns only when its inputs' content changes, so the netlist's date
# moves only then. The synthesis run itself sets SYNTH_DIR to this folder, and
# takes the Makefile's own rule for the netlist.
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_DIR)/$(TOP).v: $(ECO_DESIGN)/design.json FORCE
	$(MAKE) --no-print-directory synth DESIGN=$(ECO_DESIGN)/design.json SYNTH_DIR=$(ECO_SYNTH_DIR)
endif

eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

# layout stages of the ECO
include flow/eco_layout.mk

# patched RTL against its synthesized netlist, and the ECO's netlist against both
eco-equiv: eco-synth
	$(MAKE) --no-print-directory equiv DESIGN=$(ECO_DESIGN)/design.json SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  EQUIV_DIR=$(ECO_BUILD)/equiv EQUIV_NAME=synth
	$(MAKE) --no-print-directory equiv DESIGN=$(ECO_DESIGN)/design.json SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  EQUIV_DIR=$(ECO_BUILD)/equiv EQUIV_NETLIST=$(ECO_LAYOUT_DIR)/final.v EQUIV_NAME=final

# unit benches of the patched sources
eco-unit: eco-design
	$(MAKE) --no-print-directory -C $(ECO_ROOT) unit

# A project root for the release's own targets on the ECO's layout. Its
# sources are links to the patched copy and to the release's scripts, and its
# build folder holds the ECO's views, checks and hand-off set. Its layout
# folder has release 1.0's stages up to the routed database, which the ECO
# started from, and the ECO's final database in place of the release's.
# The scripts are copied, as they find the root from their own resolved path.
ECO_ROOT_SHARED := Makefile checks.mk unit.mk eco.mk constraints doc flow signoff tools views eco
ECO_ROOT_DESIGN := rtl tb model tests design.json

# The links are made afresh each time, and the root's own build results stay.
eco-root: eco-design
	mkdir -p $(ECO_ROOT)/build/eco
	cd $(ECO_ROOT) && rm -rf $(ECO_ROOT_SHARED) $(ECO_ROOT_DESIGN) scripts build/eco/design build/layout build/synth build/cells
	$(foreach item,$(ECO_ROOT_SHARED),ln -s $(CURDIR)/$(item) $(ECO_ROOT)/$(item);)
	cp -r scripts $(ECO_ROOT)/scripts
	$(foreach item,$(ECO_ROOT_DESIGN),ln -s $(abspath $(ECO_DESIGN))/$(item) $(ECO_ROOT)/$(item);)
	ln -s $(abspath $(ECO_DESIGN)) $(ECO_ROOT)/build/eco/design
	mkdir -p $(ECO_ROOT)/build/layout
	for file in $(abspath $(LAYOUT_DIR))/*.*; do ln -s $$file $(ECO_ROOT)/build/layout/; done
	for file in $(abspath $(ECO_LAYOUT_DIR))/final*.*; do ln -sf $$file $(ECO_ROOT)/build/layout/; done
	ln -s $(abspath $(ECO_SYNTH_DIR)) $(ECO_ROOT)/build/synth
	ln -s $(abspath $(CELLS_DIR)) $(ECO_ROOT)/build/cells

# Make in the root takes the linked layout, netlist and cell list as they are
# (-o), so that it never remakes release 1.0's files through the links.
ECO_ROOT_MAKE = GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR) $(MAKE) --no-print-directory -C $(ECO_ROOT) \
  $$(cd $(ECO_ROOT) && for file in build/layout/* build/synth/$(TOP).v build/cells/*.txt; do printf ' -o %s' $$file; done)

eco-views: eco-root
	$(ECO_ROOT_MAKE) views check-views

eco-own-checks: eco-root
	$(ECO_ROOT_MAKE) own-checks

eco-handoff: eco-root
	$(ECO_ROOT_MAKE) handoff

eco-signoff: eco-design
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
