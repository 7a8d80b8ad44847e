# Release 1.4: the 115 MHz product at lower power, with release 1.3's frame rule
#
# A new base-layer release of the 115 MHz product in release 1.1's outline and
# pins. Its sources are release 1.3's (release 1.1's with the grade's patch
# and release 1.3's patch) with one more patch, applied here to a copy in
# build/low_power/design. That patch sets clk back to 8.695 ns and makes the
# power changes: clock gates in the RTL, the release's own clock tree stage
# and the spare cells over every unit. Release 1.3's bench, model and test
# cases are taken unchanged.

LOW_POWER_BUILD := $(BUILD)/low_power
LOW_POWER_DESIGN := $(LOW_POWER_BUILD)/design
LOW_POWER_PATCH := low_power/low_power.patch
LOW_POWER_SOURCES := rtl design.json constraints flow tb model tests
LOW_POWER_SIGNOFF_CONFIG := signoff/carrier_recovery_lp.toml

.PHONY: low-power-design low-power-signoff

# patched sources
# The copy is made beside the old one and only files whose content changed are
# copied over, so that the stages after it rerun only for a real change. The
# test cases are release 1.3's, generated from the same model.
$(LOW_POWER_BUILD)/design.sha: $(METAL_DESIGN)/design.json FORCE
	$(call stamp,$(LOW_POWER_PATCH) \
	  $(shell cd $(METAL_DESIGN) && find $(LOW_POWER_SOURCES) -type f -not -path '*__pycache__*' \
	    | sort | sed 's|^|$(METAL_DESIGN)/|'))

$(LOW_POWER_DESIGN)/design.json: $(LOW_POWER_BUILD)/design.sha
	rm -rf $(LOW_POWER_BUILD)/patched
	mkdir -p $(LOW_POWER_BUILD)/patched $(LOW_POWER_DESIGN)
	cd $(METAL_DESIGN) && cp -r $(LOW_POWER_SOURCES) $(abspath $(LOW_POWER_BUILD))/patched/
	find $(LOW_POWER_BUILD)/patched -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 -s -d $(LOW_POWER_BUILD)/patched < $(LOW_POWER_PATCH)
	rsync -r --checksum --delete --exclude __pycache__ $(LOW_POWER_BUILD)/patched/ $(LOW_POWER_DESIGN)/
	rm -rf $(LOW_POWER_BUILD)/patched
	touch $@
	@echo "low-power: $(LOW_POWER_PATCH) applied to a copy of release 1.3 in $(LOW_POWER_DESIGN)"

low-power-design: $(LOW_POWER_DESIGN)/design.json

low-power-signoff: low-power-design
	signoff run $(LOW_POWER_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# power by class and by unit
# Release 1.1's table comes from sign-off's power check alone on its routed
# database, the same analysis as its whole run.
# Release 1.4's comes from its whole sign-off.
RELEASE_POWER_DIR := $(BUILD)/signoff/eco_power
LOW_POWER_POWER_DIR := $(BUILD)/signoff/carrier_recovery_lp
POWER_BREAKDOWN := doc/power_breakdown.rst
POWER_BREAKDOWN_TABLES = --table "release 1.1=$(RELEASE_POWER_DIR)/power/instances.tsv:$(RELEASE_POWER_DIR)/report.json" \
  --table "release 1.4=$(LOW_POWER_POWER_DIR)/power/instances.tsv:$(LOW_POWER_POWER_DIR)/report.json"

.PHONY: low-power-breakdown low-power-breakdown-fault

$(RELEASE_POWER_DIR)/report.json: $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.gds eco-design
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only power --out $(RELEASE_POWER_DIR)
	grep -q '"power_mw"' $@

low-power-breakdown: $(RELEASE_POWER_DIR)/report.json
	@test -f $(LOW_POWER_POWER_DIR)/report.json || { echo "no whole sign-off of release 1.4 in $(LOW_POWER_POWER_DIR)"; exit 1; }
	python3 scripts/power_breakdown.py $(POWER_BREAKDOWN_TABLES) --rst $(POWER_BREAKDOWN) \
	  --tsv $(LOW_POWER_BUILD)/power_breakdown.tsv

# The breakdown must fail on a row whose power is not a number and on a cell
# that belongs to no class.
low-power-breakdown-fault:
	@mkdir -p $(LOW_POWER_BUILD)
	$(call expect_failure,power_breakdown_bad_row,a power column is not a number,\
	  python3 scripts/power_breakdown.py --table bad=tests/cases/power_breakdown_bad_row.tsv \
	  --rst $(LOW_POWER_BUILD)/fault.rst --tsv $(LOW_POWER_BUILD)/fault.tsv)
	$(call expect_failure,power_breakdown_latch,cell sg13g2_dllrq_1 belongs to no class,\
	  python3 scripts/power_breakdown.py --table bad=tests/cases/power_breakdown_latch.tsv \
	  --rst $(LOW_POWER_BUILD)/fault.rst --tsv $(LOW_POWER_BUILD)/fault.tsv)


# A project root for release 1.4, in which the release's own targets build and
# check it from synthesis on. Its sources are links to the patched copy, its
# release layout a link to release 1.1's routed database, whose pins it keeps,
# release 1.3's design a link for the bench's case files, and the rest links
# to this tree. Its build folder is its own, and the links
# are made afresh each time.
LOW_POWER_ROOT := $(LOW_POWER_BUILD)/root
LOW_POWER_ROOT_SHARED := Makefile checks.mk unit.mk eco.mk grade.mk compare.mk metal.mk metal_layout.mk metal_gds.mk \
  metal_compare.mk low_power.mk low_power_compare.mk low_power_activity.mk doc signoff tools views eco grade low_power
LOW_POWER_ROOT_DESIGN := rtl design.json constraints flow tb model tests
LOW_POWER_CLASSES := low_power/worst_paths_classes.tcl

.PHONY: low-power-root low-power-synth low-power-place low-power-clock-tree low-power-layout low-power-equiv \
  low-power-unit low-power-own-checks low-power-check-floorplan low-power-layout-picture

low-power-root: low-power-design eco-design metal-design $(ECO_LAYOUT_DIR)/final.def
	mkdir -p $(LOW_POWER_ROOT)/build/eco $(LOW_POWER_ROOT)/build/low_power $(LOW_POWER_ROOT)/build/metal
	cd $(LOW_POWER_ROOT) && rm -rf $(LOW_POWER_ROOT_SHARED) $(LOW_POWER_ROOT_DESIGN) scripts \
	  build/eco/design build/eco/layout build/low_power/design build/metal/design build/cells
	$(foreach item,$(LOW_POWER_ROOT_SHARED),ln -s $(CURDIR)/$(item) $(LOW_POWER_ROOT)/$(item);)
	cp -r scripts $(LOW_POWER_ROOT)/scripts
	$(foreach item,$(LOW_POWER_ROOT_DESIGN),ln -s $(abspath $(LOW_POWER_DESIGN))/$(item) $(LOW_POWER_ROOT)/$(item);)
	ln -s $(abspath $(ECO_DESIGN)) $(LOW_POWER_ROOT)/build/eco/design
	ln -s $(abspath $(ECO_LAYOUT_DIR)) $(LOW_POWER_ROOT)/build/eco/layout
	ln -s $(abspath $(LOW_POWER_DESIGN)) $(LOW_POWER_ROOT)/build/low_power/design
	ln -s $(abspath $(METAL_DESIGN)) $(LOW_POWER_ROOT)/build/metal/design
	cp -a $(CELLS_DIR) $(LOW_POWER_ROOT)/build/cells

LOW_POWER_ROOT_MAKE = GIT_DIR=$(CURDIR)/.git GIT_WORK_TREE=$(CURDIR) $(MAKE) --no-print-directory -C $(LOW_POWER_ROOT) \
  LOW_POWER_IN_ROOT=1 WORST_PATHS_CLASSES=$(LOW_POWER_CLASSES)
LOW_POWER_LAYOUT_DIR := $(LOW_POWER_ROOT)/build/layout

low-power-synth: low-power-root
	$(LOW_POWER_ROOT_MAKE) synth

low-power-place: low-power-root
	$(LOW_POWER_ROOT_MAKE) place

low-power-clock-tree: low-power-root
	$(LOW_POWER_ROOT_MAKE) clock-tree

low-power-layout: low-power-root
	$(LOW_POWER_ROOT_MAKE) layout

# release 1.4's netlists against its RTL
low-power-equiv: low-power-layout
	$(LOW_POWER_ROOT_MAKE) equiv EQUIV_NAME=synth
	$(LOW_POWER_ROOT_MAKE) equiv EQUIV_NETLIST=build/layout/final.v EQUIV_NAME=final EQUIV_THROUGH_SYNTH=1

low-power-unit: low-power-root
	$(LOW_POWER_ROOT_MAKE) unit

low-power-own-checks: low-power-layout
	$(LOW_POWER_ROOT_MAKE) own-checks

low-power-check-floorplan: low-power-layout
	$(LOW_POWER_ROOT_MAKE) check-floorplan

low-power-layout-picture: low-power-layout
	$(LOW_POWER_ROOT_MAKE) layout-picture

low-power-views: low-power-layout
	$(LOW_POWER_ROOT_MAKE) views

# Release 1.4's LEF and Liberty views are kept in low_power/views, where its
# sign-off compares them with the ones just built.
LOW_POWER_VIEWS_DIR := $(LOW_POWER_ROOT)/build/views
LOW_POWER_VIEWS := low_power/views

.PHONY: low-power-views low-power-update-views low-power-worst-paths low-power-handoff

low-power-update-views: low-power-views
	$(LOW_POWER_ROOT_MAKE) check-views
	mkdir -p $(LOW_POWER_VIEWS)
	rm -f $(LOW_POWER_VIEWS)/*.lef $(LOW_POWER_VIEWS)/*.lib
	cp $(LOW_POWER_VIEWS_DIR)/$(TOP).lef $(VIEW_MODE_CORNERS:%=$(LOW_POWER_VIEWS_DIR)/$(TOP)_%.lib) $(LOW_POWER_VIEWS)/

low-power-worst-paths: low-power-layout
	$(LOW_POWER_ROOT_MAKE) worst-paths

# Release 1.4's hand-off set, in a folder of its own.
LOW_POWER_HANDOFF_DIR := $(LOW_POWER_BUILD)/handoff

low-power-handoff: low-power-layout
	$(LOW_POWER_ROOT_MAKE) handoff HANDOFF_DIR=$(abspath $(LOW_POWER_HANDOFF_DIR)) > /dev/null
	sed -i -e '1s/.*/$(TOP) release 1.4 hand-off set, the 115 MHz product at lower power, made by make low-power-handoff/' \
	  -e 's/make grade-layout/make low-power-layout/' -e 's/grade-views/low-power-views/g' \
	  $(LOW_POWER_HANDOFF_DIR)/manifest.txt
	@cat $(LOW_POWER_HANDOFF_DIR)/manifest.txt

# The register port's unit bench on a copy of release 1.4's sources, with the
# core reset swept over the cycles before reg_ack rises, and again on a copy
# with the core reset's own synchronizer taken out of reg_ack, which must fail
# that sweep.
LOW_POWER_PORT_DIR := $(LOW_POWER_BUILD)/register_port
LOW_POWER_PORT_FAULT := tests/faults/register_port_core_reset.sed

.PHONY: low-power-register-port

low-power-register-port: low-power-design
	rm -rf $(LOW_POWER_PORT_DIR)
	mkdir -p $(LOW_POWER_PORT_DIR)/sources $(LOW_POWER_PORT_DIR)/fault
	cp -r $(LOW_POWER_DESIGN)/rtl $(LOW_POWER_DESIGN)/tests $(LOW_POWER_PORT_DIR)/sources/
	cp -r $(LOW_POWER_DESIGN)/rtl $(LOW_POWER_DESIGN)/tests $(LOW_POWER_PORT_DIR)/fault/
	cd $(LOW_POWER_PORT_DIR)/sources && tests/unit/register_port_run.sh > ../sources.log 2>&1 \
	  || { cat $(LOW_POWER_PORT_DIR)/sources.log; echo "low-power-register-port: the bench fails on release 1.4"; exit 1; }
	grep -h '^core reset sweep: [0-9]* cases' $(LOW_POWER_PORT_DIR)/sources/build/unit/register_port/terms_*/run_*.log
	cd $(LOW_POWER_PORT_DIR)/fault && file=$$(sed -n 's/^# file: //p' $(LOW_POWER_PORT_FAULT)) \
	  && sed -f $(LOW_POWER_PORT_FAULT) $$file > $$file.edited && ! cmp -s $$file $$file.edited && mv $$file.edited $$file \
	  || { echo "low-power-register-port: $(LOW_POWER_PORT_FAULT) changed nothing"; exit 1; }
	$(call expect_failure,register_port_core_reset,$(call case_expect,$(LOW_POWER_DESIGN)/$(LOW_POWER_PORT_FAULT)),\
	  (cd $(LOW_POWER_PORT_DIR)/fault && tests/unit/register_port_run.sh))

# make handoff builds every release's set.
ifeq ($(ECO_IN_ROOT)$(GRADE_IN_ROOT)$(METAL_IN_ROOT)$(LOW_POWER_IN_ROOT),)
handoff: low-power-handoff
endif

# The scan shift check must fail with one leaf gate's test enable cut, since
# sign-off's equivalence runs in the functional mode alone and would pass it.
SCAN_TEST_ENABLE_CASE ?= tests/cases/scan_test_enable_cut.sed

.PHONY: low-power-scan-fault scan-test-enable-fault

low-power-scan-fault: low-power-layout
	$(LOW_POWER_ROOT_MAKE) scan-test-enable-fault SCAN_TEST_ENABLE_CASE=$(CURDIR)/$(SCAN_TEST_ENABLE_CASE)

scan-test-enable-fault:
	$(call edited_copy,$(SCAN_TEST_ENABLE_CASE),$(CHECK_NETLIST),$(CHECK_CASES_DIR)/scan_test_enable_cut.v)
	$(call expect_failure,scan_test_enable_cut,$(call case_expect,$(SCAN_TEST_ENABLE_CASE)),$(PYTHON) scripts/check_scan.py \
	  --def $(CHECK_NETLIST_DEF) --netlist $(CHECK_CASES_DIR)/scan_test_enable_cut.v --out $(CHECK_CASES_DIR)/scan_test_enable_cut)
