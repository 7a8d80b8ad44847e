# The project's own checks beside sign-off, and their bad inputs, in build/checks

CHECKS_DIR := $(BUILD)/checks
CHECK_CASES_DIR := $(CHECKS_DIR)/cases
CHECKS_THREADS := 3

# layouts checked
# The final layout once it exists. Until then the simulations take the placed
# netlist, and the clock tree and area checks the latest stage with a tree.
NETLIST_STAGE ?= $(if $(wildcard $(LAYOUT_DIR)/final.v),final,detail_place)
CHECK_NETLIST ?= $(LAYOUT_DIR)/$(NETLIST_STAGE).v
CHECK_NETLIST_DEF ?= $(LAYOUT_DIR)/$(NETLIST_STAGE).def
CHECK_NETLIST_SPEF ?= $(wildcard $(LAYOUT_DIR)/$(NETLIST_STAGE).spef)
TREE_STAGE ?= $(firstword $(foreach stage,final detail_route clock_tree,$(if $(wildcard $(LAYOUT_DIR)/$(stage).def),$(stage))) clock_tree)
CHECK_TREE_DEF ?= $(LAYOUT_DIR)/$(TREE_STAGE).def
CHECK_TREE_SPEF ?= $(wildcard $(LAYOUT_DIR)/$(TREE_STAGE).spef)
START_DEF := $(LAYOUT_DIR)/scan_swap.def
BEFORE_HOLD_DEF := $(LAYOUT_DIR)/detail_place.def
INSERTION_LIMIT_NS := 2.7

OWN_CHECKS := check-scan check-xprop check-clock-tree check-area check-idle-power check-views worst-paths
OWN_FAULTS := fault-scan fault-xprop fault-clock-tree fault-area fault-idle-power fault-views worst-paths-fault

.PHONY: own-checks own-checks-faults $(OWN_CHECKS) $(OWN_FAULTS)

# Every check runs, and the summary names those that failed.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all $(words $(OWN_CHECKS)) passed"

own-checks-faults:
	@failed=""; \
	for fault in $(OWN_FAULTS); do \
	  $(MAKE) --no-print-directory $$fault || failed="$$failed $$fault"; \
	done; \
	if [ -n "$$failed" ]; then echo "bad inputs not caught:$$failed"; exit 1; fi; \
	echo "own checks: each failed on its bad inputs"

# A bad input must make its check fail, and for the reason given, which is
# the "# expect:" line of a case file. $(1) case, $(2) reason, $(3) command
define expect_failure
	@mkdir -p $(CHECK_CASES_DIR); log=$(CHECK_CASES_DIR)/$(1).log; \
	if $(3) > $$log 2>&1; then cat $$log; echo "$(1): the check passed a bad input"; exit 1; fi; \
	if ! grep -q -e '$(2)' $$log; then cat $$log; echo "$(1): the check failed, but not on '$(2)'"; exit 1; fi; \
	echo "$(1): fails as it should: $$(grep -m1 -e '$(2)' $$log)"
endef

# The copy made by a sed case must differ from its source.
define edited_copy
	@mkdir -p $(CHECK_CASES_DIR)
	@sed -f $(1) $(2) > $(3)
	@if cmp -s $(2) $(3); then echo "$(1) changed nothing in $(2)"; exit 1; fi
endef

case_expect = $(shell sed -n 's/^# expect: //p' $(1))

# scan shift through every chain
check-scan:
	$(PYTHON) scripts/check_scan.py --def $(CHECK_NETLIST_DEF) --netlist $(CHECK_NETLIST) --out $(CHECKS_DIR)/scan

fault-scan:
	@mkdir -p $(CHECK_CASES_DIR)
	$(PYTHON) tests/cases/scan_faults.py --def $(CHECK_NETLIST_DEF) --netlist $(CHECK_NETLIST) --out $(CHECK_CASES_DIR)
	$(call expect_failure,scan_cut,FAIL chain,$(PYTHON) scripts/check_scan.py --def $(CHECK_NETLIST_DEF) --netlist $(CHECK_CASES_DIR)/scan_cut.v --out $(CHECK_CASES_DIR)/scan_cut)
	$(call expect_failure,scan_swap,FAIL chain,$(PYTHON) scripts/check_scan.py --def $(CHECK_NETLIST_DEF) --netlist $(CHECK_CASES_DIR)/scan_swap.v --out $(CHECK_CASES_DIR)/scan_swap)

# unknown outputs after reset, RTL and netlist
check-xprop:
	$(PYTHON) scripts/check_xprop.py --rtl --netlist $(CHECK_NETLIST) --out $(CHECKS_DIR)/xprop

fault-xprop:
	$(call edited_copy,tests/cases/xprop_flags_no_reset.sed,rtl/output_derotator.sv,$(CHECK_CASES_DIR)/output_derotator.sv)
	$(call expect_failure,xprop_flags_no_reset,$(call case_expect,tests/cases/xprop_flags_no_reset.sed),$(PYTHON) scripts/check_xprop.py --rtl --replace rtl/output_derotator.sv=$(CHECK_CASES_DIR)/output_derotator.sv --out $(CHECK_CASES_DIR)/xprop_rtl)
	$(call edited_copy,tests/cases/xprop_netlist_no_reset.sed,$(CHECK_NETLIST),$(CHECK_CASES_DIR)/xprop_netlist.v)
	$(call expect_failure,xprop_netlist_no_reset,$(call case_expect,tests/cases/xprop_netlist_no_reset.sed),$(PYTHON) scripts/check_xprop.py --netlist $(CHECK_CASES_DIR)/xprop_netlist.v --out $(CHECK_CASES_DIR)/xprop_netlist)

# clock tree insertion delay and port register skew
# $(1) DEF, $(2) limit in ns, $(3) report folder, $(4) SPEF or nothing
define clock_tree_check
	@mkdir -p $(3)
	@CLOCK_DEF=$(1) CLOCK_LIMIT_NS=$(2) CLOCK_REPORTS=$(3) $(if $(4),CLOCK_SPEF=$(4)) \
	  $(OPENROAD) -no_init -threads $(CHECKS_THREADS) -exit scripts/clock_tree.tcl > $(3)/run.log 2>&1 || true
	@grep -E '^(clk |insertion delay|port registers|FAIL |clock tree: )' $(3)/run.log || true
	@grep -q '^clock tree: ' $(3)/run.log || { tail -5 $(3)/run.log; echo "clock tree: FAIL, cannot run (log $(3)/run.log)"; }
	@grep -q '^clock tree: PASS' $(3)/run.log
endef

check-clock-tree:
	$(call clock_tree_check,$(CHECK_TREE_DEF),$(INSERTION_LIMIT_NS),$(CHECKS_DIR)/clock_tree,$(CHECK_TREE_SPEF))

fault-clock-tree:
	$(call expect_failure,clock_tree_limit,over the 0.10 ns limit,$(MAKE) --no-print-directory check-clock-tree INSERTION_LIMIT_NS=0.1 CHECKS_DIR=$(CHECK_CASES_DIR)/clock_tree_limit)
	$(call expect_failure,clock_tree_none,FAIL no clock tree,$(MAKE) --no-print-directory check-clock-tree CHECK_TREE_DEF=$(BEFORE_HOLD_DEF) CHECK_TREE_SPEF= CHECKS_DIR=$(CHECK_CASES_DIR)/clock_tree_none)

# utilization against the outline, and hold repair's share of the cell area
check-area:
	$(PYTHON) scripts/check_area.py --def $(CHECK_TREE_DEF) --start $(START_DEF) --before-hold $(BEFORE_HOLD_DEF)

fault-area:
	$(call edited_copy,tests/cases/area_outline.sed,$(CHECK_TREE_DEF),$(CHECK_CASES_DIR)/area_outline.def)
	$(call expect_failure,area_outline,$(call case_expect,tests/cases/area_outline.sed),$(PYTHON) scripts/check_area.py --def $(CHECK_CASES_DIR)/area_outline.def --start $(START_DEF) --before-hold $(BEFORE_HOLD_DEF))
	$(call edited_copy,tests/cases/area_hold.sed,$(CHECK_TREE_DEF),$(CHECK_CASES_DIR)/area_hold.def)
	$(call expect_failure,area_hold,$(call case_expect,tests/cases/area_hold.sed),$(PYTHON) scripts/check_area.py --def $(CHECK_CASES_DIR)/area_hold.def --start $(START_DEF) --before-hold $(BEFORE_HOLD_DEF))

# idle power against full load
check-idle-power:
	$(PYTHON) scripts/check_idle_power.py --def $(CHECK_NETLIST_DEF) --netlist $(CHECK_NETLIST) \
	  $(if $(CHECK_NETLIST_SPEF),--spef $(CHECK_NETLIST_SPEF)) --out $(CHECKS_DIR)/idle_power

fault-idle-power:
	$(call edited_copy,tests/cases/idle_power_gates_open.sed,$(CHECK_NETLIST),$(CHECK_CASES_DIR)/idle_power_gates_open.v)
	$(call expect_failure,idle_power_gates_open,$(call case_expect,tests/cases/idle_power_gates_open.sed),$(PYTHON) scripts/check_idle_power.py --def $(CHECK_NETLIST_DEF) --netlist $(CHECK_CASES_DIR)/idle_power_gates_open.v $(if $(CHECK_NETLIST_SPEF),--spef $(CHECK_NETLIST_SPEF)) --out $(CHECK_CASES_DIR)/idle_power)

# hand-off views against the routed block's timing, in each mode at each corner
VIEWS_CHECK_DIR := $(CHECKS_DIR)/views
VIEW_CHECKS := $(VIEW_MODE_CORNERS:%=check-views-%)

.PHONY: $(VIEW_CHECKS)

# $(1) mode, $(2) corner, $(3) LEF, $(4) Liberty, $(5) report folder, $(6) SDC or nothing
views_check = VIEWS_SIDE=view VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LEF=$(3) VIEWS_LIB=$(4) \
  VIEWS_BLOCK_PORTS=$(VIEWS_CHECK_DIR)/$(1)_$(2)_block.txt VIEWS_REPORTS=$(5) $(if $(6),VIEWS_SDC=$(6)) \
  $(OPENROAD) -no_init -threads $(CHECKS_THREADS) -exit scripts/check_views.tcl

# $(1) mode, $(2) corner
define views_mode_check
$(VIEWS_CHECK_DIR)/$(1)_$(2)_block.txt: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_$(2).spef $(VIEWS_DIR)/$(TOP)_$(1).sdc \
  scripts/check_views.tcl flow/views.tcl
	@mkdir -p $$(@D)
	VIEWS_SIDE=block VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_BLOCK_PORTS=$$@ $(OPENROAD) -no_init -threads $(CHECKS_THREADS) \
	  -exit scripts/check_views.tcl > $$(@D)/$(1)_$(2)_block.log 2>&1 || { tail -5 $$(@D)/$(1)_$(2)_block.log; exit 1; }

check-views-$(1)_$(2): $(VIEWS) $(VIEWS_CHECK_DIR)/$(1)_$(2)_block.txt
	@$$(call views_check,$(1),$(2),$(VIEWS_DIR)/$(TOP).lef,$(VIEWS_DIR)/$(TOP)_$(1)_$(2).lib,$(VIEWS_CHECK_DIR)) \
	  > $(VIEWS_CHECK_DIR)/$(1)_$(2).log 2>&1 || true
	@grep -E '^(FAIL |views )' $(VIEWS_CHECK_DIR)/$(1)_$(2).log || true
	@grep -q '^views $(1) $(2): ' $(VIEWS_CHECK_DIR)/$(1)_$(2).log || { tail -5 $(VIEWS_CHECK_DIR)/$(1)_$(2).log; echo "views $(1) $(2): FAIL, cannot run (log $(VIEWS_CHECK_DIR)/$(1)_$(2).log)"; }
	@grep -q '^views $(1) $(2): PASS' $(VIEWS_CHECK_DIR)/$(1)_$(2).log
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call views_mode_check,$(mode),$(corner)))))

# Every check runs, and the summary names those that failed.
check-views:
	@failed=""; \
	for check in $(VIEW_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "views checks failed:$$failed"; exit 1; fi; \
	echo "views: all $(words $(VIEW_CHECKS)) modes and corners passed"

VIEW_FAULT_CORNER := slow_1p08V_125C
VIEW_FAULT_LIB := $(VIEWS_DIR)/$(TOP)_func_$(VIEW_FAULT_CORNER).lib
VIEW_FAULT_SHIFT_LIB := $(VIEWS_DIR)/$(TOP)_shift_$(VIEW_FAULT_CORNER).lib

fault-views: $(VIEWS) $(VIEWS_CHECK_DIR)/func_$(VIEW_FAULT_CORNER)_block.txt $(VIEWS_CHECK_DIR)/shift_$(VIEW_FAULT_CORNER)_block.txt
	$(call edited_copy,tests/cases/views_obstruction.sed,$(VIEWS_DIR)/$(TOP).lef,$(CHECK_CASES_DIR)/views_obstruction.lef)
	$(call expect_failure,views_obstruction,$(call case_expect,tests/cases/views_obstruction.sed),$(call views_check,func,$(VIEW_FAULT_CORNER),$(CHECK_CASES_DIR)/views_obstruction.lef,$(VIEW_FAULT_LIB),$(CHECK_CASES_DIR)/views_obstruction))
	$(call edited_copy,tests/cases/views_supply_layer.sed,$(VIEWS_DIR)/$(TOP).lef,$(CHECK_CASES_DIR)/views_supply_layer.lef)
	$(call expect_failure,views_supply_layer,$(call case_expect,tests/cases/views_supply_layer.sed),$(call views_check,func,$(VIEW_FAULT_CORNER),$(CHECK_CASES_DIR)/views_supply_layer.lef,$(VIEW_FAULT_LIB),$(CHECK_CASES_DIR)/views_supply_layer))
	$(call edited_copy,tests/cases/views_clock_to_output.sed,$(VIEW_FAULT_LIB),$(CHECK_CASES_DIR)/views_clock_to_output.lib)
	$(call expect_failure,views_clock_to_output,$(call case_expect,tests/cases/views_clock_to_output.sed),$(call views_check,func,$(VIEW_FAULT_CORNER),$(VIEWS_DIR)/$(TOP).lef,$(CHECK_CASES_DIR)/views_clock_to_output.lib,$(CHECK_CASES_DIR)/views_clock_to_output))
	$(call edited_copy,tests/cases/views_shift_scan_in.sed,$(VIEW_FAULT_SHIFT_LIB),$(CHECK_CASES_DIR)/views_shift_scan_in.lib)
	$(call expect_failure,views_shift_scan_in,$(call case_expect,tests/cases/views_shift_scan_in.sed),$(call views_check,shift,$(VIEW_FAULT_CORNER),$(VIEWS_DIR)/$(TOP).lef,$(CHECK_CASES_DIR)/views_shift_scan_in.lib,$(CHECK_CASES_DIR)/views_shift_scan_in))
	$(call edited_copy,tests/cases/views_shift_scan_en.sed,$(VIEWS_DIR)/$(TOP)_shift.sdc,$(CHECK_CASES_DIR)/views_shift_scan_en.sdc)
	$(call expect_failure,views_shift_scan_en,$(call case_expect,tests/cases/views_shift_scan_en.sed),$(call views_check,shift,$(VIEW_FAULT_CORNER),$(VIEWS_DIR)/$(TOP).lef,$(VIEW_FAULT_SHIFT_LIB),$(CHECK_CASES_DIR)/views_shift_scan_en,$(CHECK_CASES_DIR)/views_shift_scan_en.sdc))
	$(call expect_failure,views_func_as_shift,mode: the Liberty,$(call views_check,shift,$(VIEW_FAULT_CORNER),$(VIEWS_DIR)/$(TOP).lef,$(VIEW_FAULT_LIB),$(CHECK_CASES_DIR)/views_func_as_shift))

# worst path of each path class, setup at the slow corner and hold at the
# fast one (the SRAM inputs' hold at both), each corner in a session of its own
REPORTS_DIR := $(BUILD)/reports
WORST_PATHS_CORNERS := slow_1p08V_125C fast_1p32V_m40C
WORST_PATHS_NETLIST ?= $(LAYOUT_DIR)/final.v
WORST_PATHS_LOGS := $(CHECKS_DIR)/worst_paths
WORST_PATHS_REPORTS := $(WORST_PATHS_CORNERS:%=$(REPORTS_DIR)/worst_paths_%.txt)

.PHONY: worst-paths worst-paths-fault

# classes of a derived design, added to the script's own
WORST_PATHS_CLASSES ?=

# $(1) corner, $(2) script, $(3) report
worst_paths_run = WORST_PATHS_CLASSES=$(WORST_PATHS_CLASSES) WORST_PATHS_CORNER=$(1) WORST_PATHS_NETLIST=$(WORST_PATHS_NETLIST) \
  WORST_PATHS_SPEF=$(LAYOUT_DIR)/final_$(1).spef WORST_PATHS_REPORT=$(3) \
  $(OPENROAD) -no_init -threads $(CHECKS_THREADS) -exit $(2)

# Both corners run, and the table follows only when both pass.
worst-paths:
	@mkdir -p $(REPORTS_DIR) $(WORST_PATHS_LOGS)
	@failed=""; \
	for corner in $(WORST_PATHS_CORNERS); do \
	  log=$(WORST_PATHS_LOGS)/$$corner.log; \
	  $(call worst_paths_run,$$corner,scripts/worst_paths.tcl,$(REPORTS_DIR)/worst_paths_$$corner.txt) \
	    > $$log 2>&1 || failed="$$failed $$corner"; \
	  grep '^worst paths ' $$log || { tail -5 $$log; echo "worst paths $$corner: FAIL, cannot run (log $$log)"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "worst paths failed at:$$failed"; exit 1; fi
	@WORST_PATHS_CLASSES=$(WORST_PATHS_CLASSES) WORST_PATHS_TABLE=$(REPORTS_DIR)/worst_paths.rst WORST_PATHS_REPORTS="$(WORST_PATHS_REPORTS)" \
	  $(OPENROAD) -no_init -exit scripts/worst_paths.tcl > $(WORST_PATHS_LOGS)/table.log 2>&1 \
	  || { tail -5 $(WORST_PATHS_LOGS)/table.log; exit 1; }
	@cat $(REPORTS_DIR)/worst_paths.rst

WORST_PATHS_FAULT_CORNER := slow_1p08V_125C

# A class that matches nothing, a class without a path and a class with
# negative slack must each fail the report.
worst-paths-fault:
	$(call edited_copy,tests/cases/worst_paths_no_match.sed,scripts/worst_paths.tcl,$(CHECK_CASES_DIR)/worst_paths_no_match.tcl)
	$(call expect_failure,worst_paths_no_match,$(call case_expect,tests/cases/worst_paths_no_match.sed),$(call worst_paths_run,$(WORST_PATHS_FAULT_CORNER),$(CHECK_CASES_DIR)/worst_paths_no_match.tcl,$(CHECK_CASES_DIR)/worst_paths_no_match.txt))
	$(call edited_copy,tests/cases/worst_paths_no_path.sed,scripts/worst_paths.tcl,$(CHECK_CASES_DIR)/worst_paths_no_path.tcl)
	$(call expect_failure,worst_paths_no_path,$(call case_expect,tests/cases/worst_paths_no_path.sed),$(call worst_paths_run,$(WORST_PATHS_FAULT_CORNER),$(CHECK_CASES_DIR)/worst_paths_no_path.tcl,$(CHECK_CASES_DIR)/worst_paths_no_path.txt))
	$(call edited_copy,tests/cases/worst_paths_output_budget.sed,constraints/func.sdc,$(CHECK_CASES_DIR)/worst_paths_output_budget.sdc)
	$(call expect_failure,worst_paths_output_budget,$(call case_expect,tests/cases/worst_paths_output_budget.sed),LAYOUT_SDC=$(CHECK_CASES_DIR)/worst_paths_output_budget.sdc $(call worst_paths_run,$(WORST_PATHS_FAULT_CORNER),scripts/worst_paths.tcl,$(CHECK_CASES_DIR)/worst_paths_output_budget.txt))
