# Release 1.3: the largest peak in a header window, a metal-only ECO on release 1.2
#
# Release 1.2's sources stay as they are, so that make grade-layout rebuilds its
# database. The change to the RTL, model, test cases and bench is one patch,
# applied here to a copy of release 1.2's sources in build/metal/design: the
# grade's RTL, design description, constraints and layout scripts, with release
# 1.1's bench, model and tests. The netlist patch maps the new logic onto the
# grade's spare cells, and the layout stages rewire them in metal alone.

METAL_BUILD := $(BUILD)/metal
METAL_DESIGN := $(METAL_BUILD)/design
METAL_PATCH := eco/largest_peak.patch
METAL_NETLIST_PATCH := eco/largest_peak/netlist_patch.txt
METAL_SYNTH_DIR := $(METAL_BUILD)/synth
METAL_NETLIST_DIR := $(METAL_BUILD)/netlist
METAL_LAYOUT_DIR := $(METAL_BUILD)/layout
METAL_ROOT := $(METAL_BUILD)/root
METAL_SIGNOFF_CONFIG := signoff/carrier_recovery_140_metal.toml
METAL_RELEASE_LAYOUT := $(GRADE_LAYOUT_DIR)

.PHONY: metal-design metal-synth metal-netlist metal-netlist-equiv metal-equiv metal-signoff

# patched sources
# The copy is made beside the old one and only files whose content changed are
# copied over, so that the stages after it rerun only for a real change. The
# test cases are generated from the patched model.
$(METAL_BUILD)/design.sha: $(GRADE_DESIGN)/design.json $(ECO_DESIGN)/design.json FORCE
	$(call stamp,$(METAL_PATCH) $(GRADE_DESIGN)/design.json \
	  $(shell find $(GRADE_DESIGN)/rtl $(GRADE_DESIGN)/constraints $(GRADE_DESIGN)/flow -type f | sort) \
	  $(shell cd $(ECO_DESIGN) && find tb model tests -type f -not -name '*.hex' -not -path '*__pycache__*' \
	    | sort | sed 's|^|$(ECO_DESIGN)/|'))

$(METAL_DESIGN)/design.json: $(METAL_BUILD)/design.sha
	rm -rf $(METAL_BUILD)/patched
	mkdir -p $(METAL_BUILD)/patched $(METAL_DESIGN)
	cp -r $(GRADE_DESIGN)/rtl $(GRADE_DESIGN)/design.json $(GRADE_DESIGN)/constraints $(GRADE_DESIGN)/flow \
	  $(ECO_DESIGN)/tb $(ECO_DESIGN)/model $(ECO_DESIGN)/tests $(METAL_BUILD)/patched/
	find $(METAL_BUILD)/patched \( -name '*.hex' -o -name __pycache__ \) -prune -exec rm -rf {} +
	patch -p1 -s -d $(METAL_BUILD)/patched < $(METAL_PATCH)
	cd $(METAL_BUILD)/patched && python3 tests/cases/make_cases.py > /dev/null
	rsync -r --checksum --delete --exclude __pycache__ $(METAL_BUILD)/patched/ $(METAL_DESIGN)/
	rm -rf $(METAL_BUILD)/patched
	touch $@
	@echo "metal: $(METAL_PATCH) applied to a copy of release 1.2 in $(METAL_DESIGN), test cases generated"

metal-design: $(METAL_DESIGN)/design.json

# The patched RTL synthesized with the grade's settings. Sign-off's equivalence
# check compares the ECO's netlist with it.
ifneq ($(SYNTH_DIR),$(METAL_SYNTH_DIR))
$(METAL_SYNTH_DIR)/$(TOP).v: $(METAL_DESIGN)/design.json FORCE
	$(MAKE) --no-print-directory synth DESIGN=$(METAL_DESIGN)/design.json SYNTH_DIR=$(METAL_SYNTH_DIR) \
	  FUNC_SDC=$(METAL_DESIGN)/constraints/func.sdc
endif

metal-synth: $(METAL_SYNTH_DIR)/$(TOP).v

# netlist patch on the spares of release 1.2's routed netlist
$(METAL_NETLIST_DIR)/patched.v: $(METAL_NETLIST_PATCH) scripts/eco_spares.py \
  $(METAL_RELEASE_LAYOUT)/final.v $(METAL_RELEASE_LAYOUT)/final.def
	@mkdir -p $(METAL_NETLIST_DIR)
	python3 scripts/eco_spares.py --netlist $(METAL_RELEASE_LAYOUT)/final.v --def $(METAL_RELEASE_LAYOUT)/final.def \
	  --patch $(METAL_NETLIST_PATCH) --out-netlist $@.tmp --out-changes $(METAL_NETLIST_DIR)/changes.txt \
	  --report $(METAL_NETLIST_DIR)/spares.rpt
	mv $@.tmp $@

$(METAL_NETLIST_DIR)/changes.txt $(METAL_NETLIST_DIR)/spares.rpt: $(METAL_NETLIST_DIR)/patched.v ;

metal-netlist: $(METAL_NETLIST_DIR)/patched.v
	@head -20 $(METAL_NETLIST_DIR)/spares.rpt

# the patched netlist against the patched RTL, before any layout
METAL_EQUIV = $(MAKE) --no-print-directory equiv DESIGN=$(METAL_DESIGN)/design.json SYNTH_DIR=$(METAL_SYNTH_DIR) \
  FUNC_SDC=$(METAL_DESIGN)/constraints/func.sdc \
  EQUIV_DIR=$(METAL_BUILD)/equiv

metal-netlist-equiv: metal-synth $(METAL_NETLIST_DIR)/patched.v
	$(METAL_EQUIV) EQUIV_NETLIST=$(METAL_NETLIST_DIR)/patched.v EQUIV_NAME=patched

metal-signoff: metal-design
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# layout stages of the ECO
METAL_PATCH_CHANGES := $(METAL_NETLIST_DIR)/changes.txt
METAL_SDC := $(METAL_DESIGN)/constraints/func.sdc

$(METAL_SDC): $(METAL_DESIGN)/design.json ;
include metal_layout.mk

# the ECO's routed netlist against the patched RTL and its synthesis
metal-equiv: metal-synth
	$(METAL_EQUIV) EQUIV_NETLIST=$(METAL_LAYOUT_DIR)/final.v EQUIV_NAME=final

# A project root for the release's own targets on the ECO's layout. Its
# sources are links to the patched copy and to this tree's scripts. Its build
# folder holds copies of release 1.2's layout stages with the ECO's final
# database in place of the release's, and the views, checks and hand-off set
# built there. The copies keep their dates, and in the root every layout and
# synthesis recipe stops rather than remake anything.
METAL_ROOT_SHARED := Makefile checks.mk unit.mk eco.mk grade.mk compare.mk metal.mk metal_layout.mk metal_gds.mk \
  metal_compare.mk low_power.mk low_power_compare.mk low_power_activity.mk doc signoff tools views eco grade low_power
METAL_ROOT_DESIGN := rtl design.json tb model tests
# The ECO changes no constraint or layout script, and the root's layout files
# are release 1.2's, so these are the grade's, whose dates are older than the
# layout they made.
METAL_ROOT_GRADE := constraints flow

metal-root-sources: metal-design grade-design
	mkdir -p $(METAL_ROOT)/build/metal
	cd $(METAL_ROOT) && rm -rf $(METAL_ROOT_SHARED) $(METAL_ROOT_DESIGN) $(METAL_ROOT_GRADE) scripts \
	  build/metal/design build/cells
	$(foreach item,$(METAL_ROOT_SHARED),ln -s $(CURDIR)/$(item) $(METAL_ROOT)/$(item);)
	cp -r scripts $(METAL_ROOT)/scripts
	$(foreach item,$(METAL_ROOT_DESIGN),ln -s $(abspath $(METAL_DESIGN))/$(item) $(METAL_ROOT)/$(item);)
	$(foreach item,$(METAL_ROOT_GRADE),ln -s $(abspath $(GRADE_DESIGN))/$(item) $(METAL_ROOT)/$(item);)
	ln -s $(abspath $(METAL_DESIGN)) $(METAL_ROOT)/build/metal/design
	cp -a $(CELLS_DIR) $(METAL_ROOT)/build/cells

metal-root: metal-root-sources $(METAL_LAYOUT_DIR)/final.gds
	rm -rf $(METAL_ROOT)/build/layout
	mkdir -p $(METAL_ROOT)/build/layout/reports
	cp -a $(METAL_RELEASE_LAYOUT)/*.* $(METAL_ROOT)/build/layout/
	cp -a $(METAL_RELEASE_LAYOUT)/reports/spare_cells.rpt $(METAL_ROOT)/build/layout/reports/
	cp -a $(METAL_LAYOUT_DIR)/final*.* $(METAL_ROOT)/build/layout/
	cp -a $(GRADE_ROOT)/build/synth/$(TOP).v $(METAL_ROOT)/build/layout/release_synth.v

ifdef METAL_IN_ROOT
$(LAYOUT_STAGES:%=$(LAYOUT_DIR)/%.odb) $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.gds $(SYNTH_DIR)/$(TOP).v:
	@echo "$@: the ECO root takes its layout as built, and never remakes it"
	@exit 1
endif

# The root's layout scripts are the grade's, so the views' header is given
# here, naming release 1.3's targets.
METAL_ROOT_MAKE = GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR) $(MAKE) --no-print-directory -C $(METAL_ROOT) \
  METAL_IN_ROOT=1 LAYOUT_NETLIST=build/layout/release_synth.v WORST_PATHS_CLASSES=grade/worst_paths_classes.tcl \
  'view_header=generated by make views ($$(1)) in build/metal/root, committed in eco/largest_peak/views/ by make metal-update-views'

.PHONY: metal-root-sources metal-root metal-views metal-update-views metal-own-checks metal-worst-paths \
  metal-layout-picture metal-handoff metal-unit

metal-views: metal-root
	$(METAL_ROOT_MAKE) views

# Release 1.3's LEF and Liberty views are kept in eco/largest_peak/views, where
# its sign-off compares them with the ones just built.
METAL_VIEWS_DIR := $(METAL_ROOT)/build/views
METAL_VIEWS := eco/largest_peak/views

metal-update-views: metal-views
	$(METAL_ROOT_MAKE) check-views
	mkdir -p $(METAL_VIEWS)
	rm -f $(METAL_VIEWS)/*.lef $(METAL_VIEWS)/*.lib
	cp $(METAL_VIEWS_DIR)/$(TOP).lef $(VIEW_MODE_CORNERS:%=$(METAL_VIEWS_DIR)/$(TOP)_%.lib) $(METAL_VIEWS)/

metal-own-checks: metal-root
	$(METAL_ROOT_MAKE) own-checks

metal-worst-paths: metal-root
	$(METAL_ROOT_MAKE) worst-paths

metal-layout-picture: metal-root
	$(METAL_ROOT_MAKE) layout-picture

# unit benches of the patched sources
metal-unit: metal-root-sources
	$(METAL_ROOT_MAKE) unit

# Release 1.3's hand-off set, in a folder of its own.
METAL_HANDOFF_DIR := $(METAL_BUILD)/handoff

metal-handoff: metal-root
	$(METAL_ROOT_MAKE) handoff HANDOFF_DIR=$(abspath $(METAL_HANDOFF_DIR)) > /dev/null
	sed -i -e '1s/.*/$(TOP) release 1.3 hand-off set, the metal-only ECO of release 1.2, made by make metal-handoff/' \
	  -e 's/make grade-layout (flow\/eco.tcl)/make metal-layout (metal_final)/' \
	  -e 's/make grade-layout (flow\/extract.tcl)/make metal-layout (metal_final)/' \
	  -e 's/make grade-layout/make metal-layout/' -e 's/grade-views/metal-views/g' \
	  $(METAL_HANDOFF_DIR)/manifest.txt
	@cat $(METAL_HANDOFF_DIR)/manifest.txt

# make handoff builds every release's set.
ifeq ($(ECO_IN_ROOT)$(GRADE_IN_ROOT)$(METAL_IN_ROOT)$(LOW_POWER_IN_ROOT),)
handoff: metal-handoff
endif

# GDS layers of release 1.3 against release 1.2's
include metal_gds.mk
