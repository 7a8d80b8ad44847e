# Register load duty in the bench's workload run, on release 1.3's RTL, whose
# function release 1.4 keeps, at release 1.4's clock period

ACTIVITY_DIR := $(BUILD)/activity
ACTIVITY_DESIGN := $(METAL_DESIGN)/design.json
ACTIVITY_PERIOD_DESIGN := $(LOW_POWER_DESIGN)/design.json
ACTIVITY_WRAPPER := tests/activity/activity_dump_tb.sv
ACTIVITY_TOP := activity_dump_tb
ACTIVITY_SCOPE := $(ACTIVITY_TOP).bench.dut
ACTIVITY_MODEL := $(ACTIVITY_DIR)/verilator/V$(ACTIVITY_TOP)
ACTIVITY_DUMP := $(ACTIVITY_DIR)/workload.vcd
ACTIVITY_LOG := $(ACTIVITY_DIR)/workload.log
ACTIVITY_TABLE := $(ACTIVITY_DIR)/register_activity.tsv
ACTIVITY_CASES_DIR := $(ACTIVITY_DIR)/cases
ACTIVITY_KIT_MODELS := $(SRAM_KIT)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_KIT)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(STDCELL_KIT)/verilog/sg13g2_stdcell.v $(STDCELL_KIT)/verilog/sg13g2_udp.v
ACTIVITY_SOURCES := $(wildcard $(METAL_DESIGN)/rtl/*.sv $(METAL_DESIGN)/tb/*.sv)

.PHONY: low-power-activity low-power-activity-fault

# file list, with the SRAM model in its functional form
$(ACTIVITY_DIR)/files.f: $(ACTIVITY_DESIGN) $(ACTIVITY_WRAPPER)
	@mkdir -p $(@D)
	@for model in $(ACTIVITY_KIT_MODELS); do test -f $$model || { echo "missing kit model $$model"; exit 1; }; done
	{ echo "+define+FUNCTIONAL"; \
	  $(PYTHON) -c 'import json; d = json.load(open("$(ACTIVITY_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))'; \
	  printf '%s\n' $(ACTIVITY_KIT_MODELS) $(ACTIVITY_WRAPPER); } > $@

# traced model
# The model is compiled without optimization: the optimized build of the traced
# bench takes about 18 minutes on four jobs, this one about a minute, and the
# run stays within seconds. Arrays of up to 64 entries are traced, so that the
# correlator's window of 40 symbols is in the dump.
$(ACTIVITY_MODEL): $(ACTIVITY_DIR)/files.f $(ACTIVITY_SOURCES)
	rm -rf $(ACTIVITY_DIR)/verilator
	verilator --binary --timing --trace --trace-max-array 64 -Wno-fatal -Wno-lint -Wno-style \
	  -j 4 --threads 1 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  --top-module $(ACTIVITY_TOP) -Mdir $(ACTIVITY_DIR)/verilator -f $< > $(ACTIVITY_DIR)/build.log 2>&1 \
	  || { tail -30 $(ACTIVITY_DIR)/build.log; exit 1; }

# workload run with the dump of the block
$(ACTIVITY_DUMP) $(ACTIVITY_LOG) &: $(ACTIVITY_MODEL)
	period=$$($(PYTHON) -c 'import json; print(json.load(open("$(ACTIVITY_PERIOD_DESIGN)"))["clocks"][0]["period_ns"])'); \
	$(ACTIVITY_MODEL) +test=workload +period_ns=$$period +dump=$(ACTIVITY_DUMP) > $(ACTIVITY_LOG) 2>&1 || true
	@if [ "$$(grep -v '^- ' $(ACTIVITY_LOG) | grep -v '^$$' | tail -1)" != "BENCH PASS" ] \
	  || grep -qE 'BENCH FAIL|%Error|Assertion failed' $(ACTIVITY_LOG); then \
	  tail -20 $(ACTIVITY_LOG); echo "low-power-activity: the workload run failed, log $(ACTIVITY_LOG)"; \
	  rm -f $(ACTIVITY_DUMP); exit 1; fi
	@grep '^FIGURE busy_' $(ACTIVITY_LOG)

$(ACTIVITY_TABLE): $(ACTIVITY_DUMP) $(ACTIVITY_LOG) scripts/register_activity.py
	$(PYTHON) scripts/register_activity.py --design $(ACTIVITY_DESIGN) --dump $(ACTIVITY_DUMP) \
	  --log $(ACTIVITY_LOG) --scope $(ACTIVITY_SCOPE) --out $(ACTIVITY_DIR)

low-power-activity: metal-design low-power-design $(ACTIVITY_TABLE)

# bad inputs
# Each case is a sed script on the dump, the bench log or the script itself,
# whose "# expect:" line gives the failure.
# $(1) case, $(2) edited file, $(3) script, $(4) dump, $(5) log
define activity_fault
	@mkdir -p $(ACTIVITY_CASES_DIR)
	@sed -f tests/cases/$(1).sed $(2) > $(ACTIVITY_CASES_DIR)/$(1).input
	@if cmp -s $(2) $(ACTIVITY_CASES_DIR)/$(1).input; then echo "tests/cases/$(1).sed changed nothing in $(2)"; exit 1; fi
	@expect=$$(sed -n 's/^# expect: //p' tests/cases/$(1).sed); log=$(ACTIVITY_CASES_DIR)/$(1).log; \
	if [ -z "$$expect" ]; then echo "tests/cases/$(1).sed has no expect line"; exit 1; fi; \
	if $(PYTHON) $(3) --design $(ACTIVITY_DESIGN) --dump $(4) --log $(5) \
	  --scope $(ACTIVITY_SCOPE) --out $(ACTIVITY_CASES_DIR)/$(1) > $$log 2>&1; then \
	  cat $$log; echo "$(1): the script passed a bad input"; exit 1; fi; \
	if ! grep -q -e "$$expect" $$log; then cat $$log; echo "$(1): the script failed, but not on '$$expect'"; exit 1; fi; \
	echo "$(1): fails as it should: $$(grep -m1 -e "$$expect" $$log)"
	@rm -f $(ACTIVITY_CASES_DIR)/$(1).input
endef

ACTIVITY_SCRIPT := scripts/register_activity.py

low-power-activity-fault: metal-design low-power-design $(ACTIVITY_DUMP) $(ACTIVITY_LOG)
	$(call activity_fault,activity_malformed,$(ACTIVITY_DUMP),$(ACTIVITY_SCRIPT),$(ACTIVITY_CASES_DIR)/activity_malformed.input,$(ACTIVITY_LOG))
	$(call activity_fault,activity_truncated,$(ACTIVITY_DUMP),$(ACTIVITY_SCRIPT),$(ACTIVITY_CASES_DIR)/activity_truncated.input,$(ACTIVITY_LOG))
	$(call activity_fault,activity_empty_window,$(ACTIVITY_LOG),$(ACTIVITY_SCRIPT),$(ACTIVITY_DUMP),$(ACTIVITY_CASES_DIR)/activity_empty_window.input)
	$(call activity_fault,activity_no_group_rule,$(ACTIVITY_SCRIPT),$(ACTIVITY_CASES_DIR)/activity_no_group_rule.input,$(ACTIVITY_DUMP),$(ACTIVITY_LOG))
	$(call activity_fault,activity_no_unit,$(ACTIVITY_SCRIPT),$(ACTIVITY_CASES_DIR)/activity_no_unit.input,$(ACTIVITY_DUMP),$(ACTIVITY_LOG))

# estimated saving of each planned leaf clock gate
GATING_PLAN := low_power/gating_plan.tsv
GATING_ESTIMATE := doc/gating_estimate.rst

.PHONY: low-power-estimate low-power-estimate-fault

low-power-estimate: $(RELEASE_POWER_DIR)/report.json $(ACTIVITY_TABLE)
	python3 scripts/gating_estimate.py --plan $(GATING_PLAN) --activity $(ACTIVITY_TABLE) \
	  --instances $(RELEASE_POWER_DIR)/power/instances.tsv --rst $(GATING_ESTIMATE)

# The estimate must fail on a plan that names an activity group that does
# not exist. A few rows of release 1.1's power table stand in for the whole.
low-power-estimate-fault: $(ACTIVITY_TABLE)
	@mkdir -p $(LOW_POWER_BUILD)
	$(call expect_failure,gating_plan_unknown_group,no activity group u_header_correlator peak_height,\
	  python3 scripts/gating_estimate.py --plan tests/cases/gating_plan_unknown_group.tsv --activity $(ACTIVITY_TABLE) \
	  --instances tests/cases/gating_estimate_instances.tsv --rst $(LOW_POWER_BUILD)/fault.rst)
