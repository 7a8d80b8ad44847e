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

.PHONY: eco-design eco-synth eco-equiv eco-unit eco-root-sources eco-root eco-views eco-update-views eco-own-checks eco-layout-picture eco-handoff eco-signoff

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
eco-unit: eco-root-sources
	$(MAKE) --no-print-directory -C $(ECO_ROOT) unit ECO_IN_ROOT=1

# A project root for the release's own targets on the ECO's layout. Its
# sources are links to the patched copy and to the release's scripts. Its
# build folder holds copies of release 1.0's layout stages up to the routed
# database, which the ECO started from, with the ECO's final database in place
# of the release's, and the ECO's views, checks and hand-off set. The copies
# keep their dates, so that make finds the layout up to date, and in the root
# every layout and synthesis recipe stops rather than remake anything.
# The scripts are copied, as they find the root from their own resolved path.
ECO_ROOT_SHARED := Makefile checks.mk unit.mk eco.mk grade.mk compare.mk metal.mk metal_layout.mk metal_gds.mk metal_compare.mk low_power.mk low_power_compare.mk low_power_activity.mk \
  constraints doc flow signoff tools views eco grade low_power
ECO_ROOT_DESIGN := rtl tb model tests design.json

# The links are made afresh each time, and the root's own build results stay.
# The sources alone serve the unit benches.
eco-root-sources: eco-design
	mkdir -p $(ECO_ROOT)/build/eco
	cd $(ECO_ROOT) && rm -rf $(ECO_ROOT_SHARED) $(ECO_ROOT_DESIGN) scripts build/eco/design build/cells
	$(foreach item,$(ECO_ROOT_SHARED),ln -s $(CURDIR)/$(item) $(ECO_ROOT)/$(item);)
	cp -r scripts $(ECO_ROOT)/scripts
	$(foreach item,$(ECO_ROOT_DESIGN),ln -s $(abspath $(ECO_DESIGN))/$(item) $(ECO_ROOT)/$(item);)
	ln -s $(abspath $(ECO_DESIGN)) $(ECO_ROOT)/build/eco/design
	cp -a $(CELLS_DIR) $(ECO_ROOT)/build/cells

eco-root: eco-root-sources $(ECO_LAYOUT_DIR)/final.gds
	rm -rf $(ECO_ROOT)/build/layout
	mkdir -p $(ECO_ROOT)/build/layout
	cp -a $(LAYOUT_DIR)/*.* $(ECO_ROOT)/build/layout/
	cp -a $(ECO_LAYOUT_DIR)/final*.* $(ECO_ROOT)/build/layout/
	cp -a $(SYNTH_DIR)/$(TOP).v $(ECO_ROOT)/build/layout/release_synth.v

ifdef ECO_IN_ROOT
$(LAYOUT_STAGES:%=$(LAYOUT_DIR)/%.odb) $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds $(SYNTH_DIR)/$(TOP).v:
	@echo "$@: the ECO root takes its layout as built, and never remakes it"
	@exit 1
endif

ECO_ROOT_MAKE = GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR) $(MAKE) --no-print-directory -C $(ECO_ROOT) \
  ECO_IN_ROOT=1 LAYOUT_NETLIST=build/layout/release_synth.v WORST_PATHS_CLASSES=eco/worst_paths_classes.tcl

# The views check is one of the own checks, and the hand-off set needs it too.
eco-views: eco-root
	$(ECO_ROOT_MAKE) views

# The LEF and Liberty views of release 1.1 are kept in eco/views, where the
# ECO's sign-off compares them with the ones just built.
ECO_VIEWS_DIR := $(ECO_ROOT)/build/views

eco-update-views: eco-views
	$(ECO_ROOT_MAKE) check-views
	mkdir -p eco/views
	rm -f eco/views/*.lef eco/views/*.lib
	cp $(ECO_VIEWS_DIR)/$(TOP).lef $(VIEW_MODE_CORNERS:%=$(ECO_VIEWS_DIR)/$(TOP)_%.lib) eco/views/

eco-own-checks: eco-root
	$(ECO_ROOT_MAKE) own-checks

# The README's picture is of the current release's layout.
eco-layout-picture: eco-root
	$(ECO_ROOT_MAKE) layout-picture

# Release 1.1's hand-off set, in a folder of its own beside release 1.0's. The
# manifest names the ECO's stages where the release's targets name its own.
ECO_HANDOFF_DIR := $(ECO_BUILD)/handoff

eco-handoff: eco-root
	$(ECO_ROOT_MAKE) handoff HANDOFF_DIR=$(abspath $(ECO_HANDOFF_DIR)) > /dev/null
	sed -i -e '1s/.*/$(TOP) release 1.1 hand-off set, the ECO of release 1.0, made by make eco-handoff/' \
	  -e 's/make layout (flow\/gds.py)/make eco-layout (flow\/gds.py)  /' \
	  -e 's/make layout (flow\/eco.tcl)/make eco-layout (eco_final)  /' \
	  -e 's/make layout (flow\/extract.tcl)/make eco-layout (eco_final)      /' \
	  $(ECO_HANDOFF_DIR)/manifest.txt
	@cat $(ECO_HANDOFF_DIR)/manifest.txt

# make handoff builds every release's set.
ifeq ($(ECO_IN_ROOT)$(GRADE_IN_ROOT)$(METAL_IN_ROOT)$(LOW_POWER_IN_ROOT),)
handoff: eco-handoff
endif

eco-signoff: eco-design
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
