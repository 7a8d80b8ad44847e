# carrier_recovery build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

TOP := carrier_recovery
DESIGN := design.json
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
MEMORY := RM_IHPSG13_1P_512x64_c2_bm_bist

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_KIT := $(KIT)/sg13g2_stdcell
SRAM_KIT := $(KIT)/sg13g2_sram

BUILD := build
CELLS_DIR := $(BUILD)/cells
SYNTH_DIR := $(BUILD)/synth
EQUIV_DIR := $(BUILD)/equiv

# RTL from the design description
ifneq ($(wildcard $(DESIGN)),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)")).get("inc") or []))')
endif

include tools/tools.mk
include flow/layout.mk
include checks.mk
include unit.mk

.PHONY: help cells synth check-cells check-cells-fault equiv equiv-fault equiv-netlist-fault check-docs check-docs-fault ci signoff FORCE

help:
	@echo "make cells              approved cell list from the kit ($(CELLS_DIR))"
	@echo "make synth              synthesis to $(SYNTH_DIR)/$(TOP).v, with cells and area by unit"
	@echo "make check-cells        every instance of CHECK_DESIGN on the approved list (default: the synthesized netlist)"
	@echo "make check-cells-fault  the cell check fails on the bad inputs in tests/cases"
	@echo "make equiv              EQUIV_NETLIST proved equal to the RTL (default: the synthesized netlist),"
	@echo "                        with EQUIV_THROUGH_SYNTH=1 through the synthesized netlist"
	@echo "make equiv-fault        the proof fails on the synthesized netlist with one gate swapped"
	@echo "make equiv-netlist-fault the proof against the synthesized netlist (EQUIV_THROUGH_SYNTH=1) fails on it too"
	@echo "make place              layout from the floorplan to detailed placement ($(LAYOUT_DIR))"
	@echo "make check-floorplan    floorplan and scan chains of the placed design (and -cases: its bad inputs)"
	@echo "make check-layout-cases the layout checks fail on a broken copy of the placed design or constraints"
	@echo "make views              hand-off views of the routed block in $(VIEWS_DIR)"
	@echo "make update-views       the LEF and the Liberty views of both modes copied to views/, where sign-off compares them with rebuilt ones"
	@echo "make check-views        the LEF and each Liberty read back in a top, against the block's own timing"
	@echo "make worst-paths        worst setup and hold path of each path class of the routed block, in $(BUILD)/reports"
	@echo "make worst-paths-fault  the worst path report fails on the bad inputs in tests/cases"
	@echo "make handoff            the whole hand-off set with its manifest in $(BUILD)/handoff, cell-checked"
	@echo "make check-docs         every document in $(DOC_FOLDERS) read by docutils, failing on any warning or error"
	@echo "make check-docs-fault   the documents check fails on a table with text in its column margin"
	@echo "make unit               every unit bench in tests/unit against the model, logs in $(UNIT_DIR)"
	@echo "make unit-faults        each unit bench failing on its bad input (tests/faults or its own option)"
	@echo "make ci                 every step of continuous integration (make -k -j 3 ci, as CI runs it, goes on past a failure)"
	@echo "make signoff            from a clean checkout: synthesis to GDS, the views, the own checks, the hand-off set and the whole sign-off,"
	@echo "                        for release 1.0, the ECO of release 1.1 (the eco-* targets), the 140 MHz grade (the grade-* targets),"
	@echo "                        the metal-only ECO of release 1.3 (the metal-* targets) and release 1.4 (the low-power-* targets), last"
	@echo "make low-power-design   release 1.4's sources: release 1.3's with low_power/low_power.patch, in build/low_power/design"
	@echo "make low-power-breakdown       power by class and unit from sign-off's power table, in doc/power_breakdown.rst"
	@echo "make low-power-activity        how often each register group of release 1.4's RTL changes in the workload, in build/activity"
	@echo "make low-power-estimate        estimated saving of each planned leaf clock gate, in doc/gating_estimate.rst"
	@echo "make low-power-compare  release 1.3's RTL against release 1.4's, every output on every edge of every case stream"
	@echo "make low-power-compare-fault   the compare fails on the bad copies in tests/cases"

# content stamp
# The stamp is rewritten only when the inputs' content or the given words
# change, so a stage that depends on it reruns on real changes alone. Steps
# that run side by side remake the same stamps, so each run writes a file of
# its own and renames it into place.
# $(1) files, $(2) words
define stamp
	@mkdir -p $(@D)
	@new=$$(mktemp $@.XXXXXX); { echo '$(2)'; sha256sum $(1); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else chmod 644 $$new; mv $$new $@; fi
endef

# approved cell list
CELLS_INPUTS := scripts/approved_cells.py $(wildcard $(STDCELL_KIT)/lib/*.lib) $(wildcard $(STDCELL_KIT)/cdl/*.cdl)

$(CELLS_DIR)/inputs.sha: FORCE
	$(call stamp,$(CELLS_INPUTS),$(STDCELL_KIT))

$(CELLS_DIR)/approved.txt: $(CELLS_DIR)/inputs.sha
	python3 scripts/approved_cells.py --kit $(STDCELL_KIT) --out $(CELLS_DIR)

cells: $(CELLS_DIR)/approved.txt

# synthesis
$(SYNTH_DIR)/inputs.sha: $(CELLS_DIR)/approved.txt FORCE
	@test -f $(DESIGN) || { echo "$(DESIGN) is missing"; exit 1; }
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN) lists no RTL files"; exit 1; }
	$(call stamp,$(DESIGN) $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPTS) $(SYNTH_LIBS) $(CELLS_DIR)/approved.txt,$(TOOL_VERSIONS) $(RTL_INCLUDES))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	printf '%s\n' $(RTL_FILES) > $(SYNTH_DIR)/rtl_files.txt
	printf '%s\n' $(RTL_INCLUDES) > $(SYNTH_DIR)/rtl_includes.txt
	$(synth_run)
	python3 scripts/unit_area.py $@ $(foreach lib,$(SYNTH_LIBS),--liberty $(lib)) > $(SYNTH_DIR)/units.txt

synth: $(SYNTH_DIR)/$(TOP).v
	@cat $(SYNTH_DIR)/units.txt

# cell check
CHECK_DESIGN ?= $(SYNTH_DIR)/$(TOP).v

check-cells: $(CELLS_DIR)/approved.txt $(CHECK_DESIGN)
	python3 scripts/check_cells.py --approved $(CELLS_DIR)/approved.txt $(CHECK_DESIGN)

# The check must fail on each bad input, and name the barred cell it holds.
check-cells-fault: $(CELLS_DIR)/approved.txt
	@for design in tests/cases/cells_bad.v tests/cases/cells_bad.def; do \
	  result=$(CELLS_DIR)/fault_$$(basename $$design).txt; \
	  if python3 scripts/check_cells.py --approved $(CELLS_DIR)/approved.txt $$design > $$result 2>&1; then \
	    echo "cell check passed the bad input $$design"; exit 1; \
	  fi; \
	  grep -q 'not approved (.*sg13g2_nand4_1' $$result || { cat $$result; echo "cell check failed on $$design for another reason"; exit 1; }; \
	  tail -1 $$result; \
	done

# equivalence with the RTL
EQUIV_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQUIV_NAME ?= synth
EQUIV_JOB := $(EQUIV_DIR)/$(EQUIV_NAME)

$(EQUIV_JOB)/inputs.sha: $(EQUIV_NETLIST) $(SYNTH_DIR)/$(TOP).v FORCE
	$(call stamp,$(EQUIV_NETLIST) $(SYNTH_DIR)/$(TOP).v $(DESIGN) $(RTL_FILES) $(SYNTH_DIR)/stages/ladder.txt \
	  $(EQUIV_SCRIPTS) $(EQUIV_NETLIST_SCRIPTS) $(SYNTH_LIBS),$(TOOL_VERSIONS) $(RTL_INCLUDES) through synthesis $(EQUIV_THROUGH_SYNTH))

# With EQUIV_THROUGH_SYNTH=1 the netlist is proved equal to synthesis's
# netlist, after the synth job has proved that one equal to the RTL, and the
# two proofs together prove the netlist equal to the RTL. Release 1.4's routed
# netlist is proved this way, because a direct job does not end within the
# budget on it.
ifeq ($(EQUIV_THROUGH_SYNTH),1)
$(EQUIV_JOB)/passed: $(EQUIV_JOB)/inputs.sha
	rm -f $@
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(SYNTH_DIR)/$(TOP).v EQUIV_NAME=synth EQUIV_THROUGH_SYNTH=
	$(call equiv_netlist_run,$(SYNTH_DIR)/$(TOP).v,$(EQUIV_NETLIST),$(EQUIV_DIR)/synth,$(EQUIV_JOB))
	touch $@
else
$(EQUIV_JOB)/passed: $(EQUIV_JOB)/inputs.sha
	rm -f $@
	$(call equiv_run,$(EQUIV_NETLIST),$(EQUIV_JOB))
	touch $@
endif

equiv: $(EQUIV_JOB)/passed

# One NAND of the register port turned into a NOR must make the proof fail as
# not equivalent. The port's control cones are small, so the difference is found
# in seconds; a gate in a clock-gate enable took the search past 6 minutes.
equiv-fault: $(SYNTH_DIR)/$(TOP).v
	mkdir -p $(EQUIV_DIR)
	sed '0,/sg13g2_nand2_1 \\u_register_port\./s//sg13g2_nor2_1 \\u_register_port./' $< > $(EQUIV_DIR)/fault.v
	if cmp -s $< $(EQUIV_DIR)/fault.v; then echo "no gate to swap in $<"; exit 1; fi
	if $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(EQUIV_DIR)/fault.v EQUIV_NAME=fault; then \
	  echo "the proof passed a netlist with a swapped gate"; exit 1; \
	fi
	grep -q 'NOT-EQUIVALENT (exit 1)' $(EQUIV_DIR)/fault/run.log
	@echo "equivalence fails on the swapped gate, as it must"

# The same swapped gate must make the proof against synthesis's netlist fail.
equiv-netlist-fault: $(SYNTH_DIR)/$(TOP).v
	mkdir -p $(EQUIV_DIR)
	sed '0,/sg13g2_nand2_1 \\u_register_port\./s//sg13g2_nor2_1 \\u_register_port./' $< > $(EQUIV_DIR)/netlist_fault.v
	if cmp -s $< $(EQUIV_DIR)/netlist_fault.v; then echo "no gate to swap in $<"; exit 1; fi
	if $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(EQUIV_DIR)/netlist_fault.v EQUIV_NAME=netlist_fault \
	  EQUIV_THROUGH_SYNTH=1; then \
	  echo "the proof against synthesis's netlist passed a netlist with a swapped gate"; exit 1; \
	fi
	grep -q 'NOT-EQUIVALENT (exit 1)' $(EQUIV_DIR)/netlist_fault/run.log
	@echo "equivalence with synthesis's netlist fails on the swapped gate, as it must"

# documents
DOC_FOLDERS := doc runs
rst_case_expect = $(shell sed -n 's/^\.\. expect: //p' $(1))

check-docs:
	python3 scripts/check_docs.py $(DOC_FOLDERS)

# Each case's expected message names its file and line. The table is found by
# the parser and the target by the transforms after it.
# $(1) case name in tests/cases
define docs_fault
	$(if $(call rst_case_expect,tests/cases/$(1).rst),,@echo "tests/cases/$(1).rst has no expect line"; exit 1)
	$(call expect_failure,$(1),$(call rst_case_expect,tests/cases/$(1).rst),python3 scripts/check_docs.py tests/cases/$(1).rst)
endef

check-docs-fault:
	$(call docs_fault,docs_malformed_table)
	$(call docs_fault,docs_unknown_target)

# continuous integration
# Each step names the steps whose results it reads, so the steps can run side
# by side, and make -k still runs every step whose inputs were made. CI runs
# three jobs at a time (make -k -j 3 ci) within the machine's 15 cores. The
# release's function checks take 7 cores and no other job more than 4: the
# tools at their pinned counts, the other sign-off runs at 4, and the unit
# benches two at a time, each compiling with two jobs. The steps' own sub-makes
# take their jobs from the same three slots.
SIGNOFF_CONFIG := signoff/carrier_recovery.toml
SIGNOFF_CORES := 8
# extra options of the whole run, such as --release or --record
SIGNOFF_FLAGS ?=
PLACED_DEF := $(LAYOUT_DIR)/detail_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/detail_place.v
CI_DIR := $(BUILD)/ci
CI_FUNCTION_CORES := 7
CI_SIGNOFF_CORES := 4
CI_UNIT_JOBS := 2

# Make starts the steps in the order listed while slots are free, so the two
# longest chains, the function checks and synthesis to the placed checks, start
# at once.
CI_STEPS := ci-docs ci-function ci-synth ci-place ci-layout-checks ci-equiv-fault ci-placed-equiv ci-early \
  ci-placed-cells ci-unit ci-eco-model ci-eco-function ci-grade-function ci-grade-compare ci-metal-function \
  ci-metal-compare ci-metal-model ci-low-power-function ci-low-power-compare ci-low-power-checks ci-model

.PHONY: ci-steps $(CI_STEPS)

ci: $(CI_STEPS)
	@echo "ci: all $(words $(CI_STEPS)) steps passed"

ci-steps:
	@echo $(CI_STEPS)

ci-place: ci-synth
ci-equiv-fault: ci-synth
ci-placed-cells ci-placed-equiv ci-early ci-layout-checks: ci-place
ci-eco-model ci-eco-function: eco-design
ci-grade-function ci-grade-compare: grade-design
ci-metal-function ci-metal-compare ci-metal-model: metal-design
ci-low-power-function ci-low-power-compare ci-low-power-checks: low-power-design

# The release 1.1 and 1.2 steps copy the sources while other steps run, so
# Python leaves no bytecode in them.
$(CI_STEPS): export PYTHONDONTWRITEBYTECODE := 1

# Each step that passes leaves a mark, so that CI can name the steps that
# never ran because a step they need failed.
ci_passed = @mkdir -p $(CI_DIR)/passed && touch $(CI_DIR)/passed/$@

ci-docs:
	$(MAKE) --no-print-directory check-docs check-docs-fault
	$(ci_passed)

ci-model:
	python3 -m pytest model/tests -q
	$(ci_passed)

# The benches keep a job count of their own, outside make's shared slots, and
# make warns that it is forced.
ci-unit:
	$(MAKE) --no-print-directory unit UNIT_JOBS=$(CI_UNIT_JOBS)
	$(ci_passed)

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_FUNCTION_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function
	$(ci_passed)

ci-synth:
	$(MAKE) --no-print-directory cells synth check-cells check-cells-fault
	$(ci_passed)

ci-place:
	$(MAKE) --no-print-directory place
	$(ci_passed)

ci-placed-cells:
	$(MAKE) --no-print-directory check-cells CHECK_DESIGN=$(PLACED_DEF)
	$(ci_passed)

ci-placed-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_NAME=placed
	$(ci_passed)

ci-equiv-fault:
	$(MAKE) --no-print-directory equiv-fault
	$(MAKE) --no-print-directory equiv-netlist-fault
	$(ci_passed)

ci-early:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_SIGNOFF_CORES) --early $(PLACED_DEF) --out $(BUILD)/signoff/ci_early
	$(ci_passed)

ci-layout-checks:
	$(MAKE) --no-print-directory check-floorplan check-floorplan-cases check-layout-cases
	$(ci_passed)

# release 1.1: the patched model's tests, and the patched design and bench
ci-eco-model:
	cd $(ECO_DESIGN) && python3 -m pytest model/tests -q
	$(ci_passed)

ci-eco-function:
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(CI_SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/ci_eco_function
	$(ci_passed)

# release 1.2: the 140 MHz grade's design and bench
ci-grade-function:
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(CI_SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/ci_grade_function
	$(ci_passed)

# release 1.1's RTL against the grade's, cycle by cycle at both periods, and
# the compare failing on the grade's copy with one bit changed
ci-grade-compare:
	$(MAKE) --no-print-directory grade-compare grade-compare-fault
	$(ci_passed)

# release 1.3: the patched model's tests, the ECO's design and bench, and the
# compare of release 1.2's RTL with release 1.3's, with its bad inputs
ci-metal-model:
	cd $(METAL_DESIGN) && python3 -m pytest model/tests -q
	$(ci_passed)

ci-metal-function:
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(CI_SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/ci_metal_function
	$(ci_passed)

ci-metal-compare:
	$(MAKE) --no-print-directory metal-compare metal-compare-fault
	$(ci_passed)

# release 1.4: the design and bench, the compare of release 1.3's RTL with
# release 1.4's and its bad copies, and the bad inputs of the power breakdown
# and of the activity measurement
ci-low-power-function:
	signoff run $(LOW_POWER_SIGNOFF_CONFIG) -j $(CI_SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff/ci_low_power_function
	$(ci_passed)

ci-low-power-compare:
	$(MAKE) --no-print-directory low-power-compare
	$(MAKE) --no-print-directory low-power-compare-fault
	$(ci_passed)

ci-low-power-checks:
	$(MAKE) --no-print-directory low-power-breakdown-fault
	$(MAKE) --no-print-directory low-power-activity-fault
	$(MAKE) --no-print-directory low-power-estimate-fault
	$(MAKE) --no-print-directory low-power-register-port
	$(ci_passed)

# sign-off from the sources
# The steps run in order, and the first that fails stops the target.
# Release 1.0 first, then the ECO of release 1.1 on its database, then the
# 140 MHz grade, which keeps release 1.1's pins, then release 1.3's metal-only
# ECO on the grade's database, then release 1.4, which keeps release 1.1's
# pins. The hand-off step builds all five sets. Release 1.4's sign-off runs
# last, so that the four earlier releases give their verdicts even where its
# own does not pass.
signoff:
	$(MAKE) --no-print-directory layout
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory own-checks
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory eco-equiv
	$(MAKE) --no-print-directory eco-views
	$(MAKE) --no-print-directory eco-own-checks
	$(MAKE) --no-print-directory grade-layout
	$(MAKE) --no-print-directory grade-equiv
	$(MAKE) --no-print-directory grade-views
	$(MAKE) --no-print-directory grade-own-checks
	$(MAKE) --no-print-directory grade-check-floorplan
	$(MAKE) --no-print-directory grade-compare
	$(MAKE) --no-print-directory metal-layout
	$(MAKE) --no-print-directory metal-netlist-equiv
	$(MAKE) --no-print-directory metal-equiv
	$(MAKE) --no-print-directory metal-compare-gds
	$(MAKE) --no-print-directory metal-views
	$(MAKE) --no-print-directory metal-own-checks
	$(MAKE) --no-print-directory metal-compare
	$(MAKE) --no-print-directory low-power-layout
	$(MAKE) --no-print-directory low-power-equiv
	$(MAKE) --no-print-directory low-power-views
	$(MAKE) --no-print-directory low-power-own-checks
	$(MAKE) --no-print-directory low-power-check-floorplan
	$(MAKE) --no-print-directory low-power-compare
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory eco-signoff
	$(MAKE) --no-print-directory grade-signoff
	$(MAKE) --no-print-directory metal-signoff
	$(MAKE) --no-print-directory low-power-signoff

FORCE:

# release 1.1, last, so that its rules in the ECO root come after the release's
include eco.mk

# release 1.2, the 140 MHz grade
include grade.mk

# release 1.3, the largest peak in a header window, a metal-only ECO on release 1.2
include metal.mk
include metal_compare.mk

# release 1.4, the 115 MHz product at lower power
include low_power.mk
include low_power_compare.mk
include low_power_activity.mk
