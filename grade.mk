# Release 1.2: the 140 MHz grade of release 1.1
#
# The grade is a new implementation of release 1.1's function in the same
# outline and pins. Its RTL, constraints and layout scripts are release 1.1's
# with one patch, applied to a copy in build/grade/design. The bench, model and
# test cases are release 1.1's, unchanged, from build/eco/design.

GRADE_BUILD := $(BUILD)/grade
GRADE_DESIGN := $(GRADE_BUILD)/design
GRADE_PATCH := grade/speed_140.patch
GRADE_SOURCES := constraints flow
GRADE_ROOT := $(GRADE_BUILD)/root
GRADE_SIGNOFF_CONFIG := signoff/carrier_recovery_140.toml
GRADE_CLASSES := grade/worst_paths_classes.tcl

.PHONY: grade-design grade-root grade-synth grade-place grade-layout grade-equiv grade-unit grade-views \
  grade-update-views grade-own-checks grade-check-floorplan grade-worst-paths grade-layout-picture grade-handoff grade-signoff \
  grade-compare

# patched sources
# Release 1.1's RTL and design description, patched again, with the release's
# constraints and layout scripts beside them, so that the one patch shows all
# that the grade changes. The copy is made afresh when any of them changes.
$(GRADE_BUILD)/design.sha: $(ECO_DESIGN)/design.json FORCE
	$(call stamp,$(GRADE_PATCH) $(ECO_DESIGN)/design.json $(wildcard $(ECO_DESIGN)/rtl/*.sv) \
	  $(shell git ls-files $(GRADE_SOURCES) 2> /dev/null || find $(GRADE_SOURCES) -type f))

# The patched copy is made beside the old one and only files whose content
# changed are copied over, so that the layout stages, which follow the dates
# of their scripts, rerun only where a script really changed.
$(GRADE_DESIGN)/design.json: $(GRADE_BUILD)/design.sha
	rm -rf $(GRADE_BUILD)/patched
	mkdir -p $(GRADE_BUILD)/patched $(GRADE_DESIGN)
	cp -r $(ECO_DESIGN)/rtl $(ECO_DESIGN)/design.json $(GRADE_BUILD)/patched/
	cp -r $(GRADE_SOURCES) $(GRADE_BUILD)/patched/
	patch -p1 -s -d $(GRADE_BUILD)/patched < $(GRADE_PATCH)
	rsync -r --checksum --delete $(GRADE_BUILD)/patched/ $(GRADE_DESIGN)/
	rm -rf $(GRADE_BUILD)/patched
	touch $@
	@echo "grade: $(GRADE_PATCH) applied to a copy of release 1.1 in $(GRADE_DESIGN)"

grade-design: $(GRADE_DESIGN)/design.json

# A project root for the grade, in which the release's own targets build and
# check the grade from synthesis on. Its RTL, constraints and layout scripts
# are links to the patched copy, its bench, model and tests links to release
# 1.1's, its release layout a link to release 1.1's routed database, whose
# pins it keeps, and the rest links to this tree. Its build folder is its own, and the
# links are made afresh each time.
GRADE_ROOT_SHARED := Makefile checks.mk unit.mk eco.mk grade.mk compare.mk metal.mk metal_layout.mk metal_gds.mk metal_compare.mk low_power.mk low_power_compare.mk low_power_activity.mk \
  doc signoff tools views eco grade low_power
GRADE_ROOT_GRADE := rtl design.json constraints flow
GRADE_ROOT_RELEASE := tb model tests

grade-root: grade-design eco-design $(ECO_LAYOUT_DIR)/final.def
	mkdir -p $(GRADE_ROOT)/build/eco $(GRADE_ROOT)/build/grade
	cd $(GRADE_ROOT) && rm -rf $(GRADE_ROOT_SHARED) $(GRADE_ROOT_GRADE) $(GRADE_ROOT_RELEASE) scripts \
	  build/eco/design build/eco/layout build/grade/design build/cells
	$(foreach item,$(GRADE_ROOT_SHARED),ln -s $(CURDIR)/$(item) $(GRADE_ROOT)/$(item);)
	cp -r scripts $(GRADE_ROOT)/scripts
	$(foreach item,$(GRADE_ROOT_GRADE),ln -s $(abspath $(GRADE_DESIGN))/$(item) $(GRADE_ROOT)/$(item);)
	$(foreach item,$(GRADE_ROOT_RELEASE),ln -s $(abspath $(ECO_DESIGN))/$(item) $(GRADE_ROOT)/$(item);)
	ln -s $(abspath $(ECO_DESIGN)) $(GRADE_ROOT)/build/eco/design
	ln -s $(abspath $(ECO_LAYOUT_DIR)) $(GRADE_ROOT)/build/eco/layout
	ln -s $(abspath $(GRADE_DESIGN)) $(GRADE_ROOT)/build/grade/design
	cp -a $(CELLS_DIR) $(GRADE_ROOT)/build/cells

GRADE_ROOT_MAKE = GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR) $(MAKE) --no-print-directory -C $(GRADE_ROOT) \
  GRADE_IN_ROOT=1 WORST_PATHS_CLASSES=$(GRADE_CLASSES)
GRADE_LAYOUT_DIR := $(GRADE_ROOT)/build/layout

grade-synth: grade-root
	$(GRADE_ROOT_MAKE) synth

grade-place: grade-root
	$(GRADE_ROOT_MAKE) place

grade-layout: grade-root
	$(GRADE_ROOT_MAKE) layout

# the grade's netlists against its RTL
grade-equiv: grade-layout
	$(GRADE_ROOT_MAKE) equiv EQUIV_NAME=synth
	$(GRADE_ROOT_MAKE) equiv EQUIV_NETLIST=build/layout/final.v EQUIV_NAME=final

grade-unit: grade-root
	$(GRADE_ROOT_MAKE) unit

grade-views: grade-layout
	$(GRADE_ROOT_MAKE) views

# The grade's LEF and Liberty views are kept in grade/views, where its sign-off
# compares them with the ones just built.
GRADE_VIEWS_DIR := $(GRADE_ROOT)/build/views

grade-update-views: grade-views
	$(GRADE_ROOT_MAKE) check-views
	mkdir -p grade/views
	rm -f grade/views/*.lef grade/views/*.lib
	cp $(GRADE_VIEWS_DIR)/$(TOP).lef $(VIEW_MODE_CORNERS:%=$(GRADE_VIEWS_DIR)/$(TOP)_%.lib) grade/views/

grade-own-checks: grade-layout
	$(GRADE_ROOT_MAKE) own-checks

# The floorplan and scan targets, which CI holds release 1.0's placement to,
# on the grade's placement with its spare cells.
grade-check-floorplan: grade-layout
	$(GRADE_ROOT_MAKE) check-floorplan

grade-worst-paths: grade-layout
	$(GRADE_ROOT_MAKE) worst-paths

grade-layout-picture: grade-layout
	$(GRADE_ROOT_MAKE) layout-picture

# The grade's hand-off set, in a folder of its own.
GRADE_HANDOFF_DIR := $(GRADE_BUILD)/handoff

grade-handoff: grade-layout
	$(GRADE_ROOT_MAKE) handoff HANDOFF_DIR=$(abspath $(GRADE_HANDOFF_DIR)) > /dev/null
	sed -i -e '1s/.*/$(TOP) release 1.2 hand-off set, the 140 MHz grade, made by make grade-handoff/' \
	  $(GRADE_HANDOFF_DIR)/manifest.txt
	@cat $(GRADE_HANDOFF_DIR)/manifest.txt

# make handoff builds every release's set.
ifeq ($(ECO_IN_ROOT)$(GRADE_IN_ROOT)$(METAL_IN_ROOT)$(LOW_POWER_IN_ROOT),)
handoff: grade-handoff
endif

grade-signoff: grade-design eco-design
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# release 1.1 against the grade, cycle by cycle
include compare.mk
