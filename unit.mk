# Unit benches against the model, in build/unit

UNIT_DIR := $(BUILD)/unit

# Each bench builds with two compile jobs and then simulates on one core, so
# four at once stay within eight cores.
UNIT_JOBS := 4

# every bench in tests/unit, the longest first
UNIT_FIRST := register_port cordic pilot_estimator header_correlator output_derotator
UNIT_BENCHES := $(UNIT_FIRST) $(filter-out $(UNIT_FIRST), \
  $(patsubst tests/unit/%_check.py,%,$(wildcard tests/unit/*_check.py)) pilot_estimator_scrambling)
UNIT_TARGETS := $(addprefix unit-,$(UNIT_BENCHES))

unit_command_pilot_estimator_scrambling := $(PYTHON) tests/unit/pilot_estimator_scrambling.py
unit_command_register_port := tests/unit/register_port_run.sh
unit_command = $(or $(unit_command_$(1)),$(PYTHON) tests/unit/$(1)_check.py)

.PHONY: unit $(UNIT_TARGETS)

unit:
	@mkdir -p $(UNIT_DIR)
	@$(MAKE) --no-print-directory -j $(UNIT_JOBS) $(UNIT_TARGETS)
	@echo "unit: all $(words $(UNIT_BENCHES)) benches passed"

$(UNIT_TARGETS): unit-%:
	@mkdir -p $(UNIT_DIR)
	@start=$$(date +%s); \
	if $(call unit_command,$*) > $(UNIT_DIR)/$*.log 2>&1; then \
	  echo "unit $*: PASS in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -15 $(UNIT_DIR)/$*.log; \
	  echo "unit $*: FAIL in $$(( $$(date +%s) - start )) s, log $(UNIT_DIR)/$*.log"; exit 1; \
	fi

# bad inputs
# Each bad input runs its bench in a copy of the sources of its own, so that
# they can run side by side and leave the benches' own builds alone. The copy
# follows links, since a release's root links its sources and an edit must not
# write through them. A bench
# with an option that spoils its expected results runs with that option. Every
# other bench runs on one RTL file changed by a script in tests/faults, whose
# "# file:" line names the file and "# expect:" line the failure. The script is
# BENCH.sed, or has a name of its own and its bench set below.
UNIT_FAULTS_DIR := $(UNIT_DIR)/faults

fault_bench_slot_buffer_corrupt := slot_buffer
fault_options_slot_buffer_corrupt := --corrupt
fault_expect_slot_buffer_corrupt := first difference at read

fault_bench_output_derotator_corrupt := output_derotator
fault_options_output_derotator_corrupt := --corrupt
fault_expect_output_derotator_corrupt := first difference at output

fault_bench_output_derotator_short_frame := output_derotator
fault_options_output_derotator_short_frame := --short-frame
fault_expect_output_derotator_short_frame := Assertion failed

fault_bench_header_correlator_threshold := header_correlator
fault_bench_header_correlator_below_threshold := header_correlator
fault_bench_register_port_core_reset := register_port

UNIT_OPTION_FAULTS := slot_buffer_corrupt output_derotator_corrupt output_derotator_short_frame
UNIT_RTL_FAULTS := $(patsubst tests/faults/%.sed,%,$(wildcard tests/faults/*.sed))
UNIT_FAULT_TARGETS := $(addprefix unit-fault-,$(UNIT_RTL_FAULTS) $(UNIT_OPTION_FAULTS))

fault_patch = $(if $(filter $(1),$(UNIT_RTL_FAULTS)),tests/faults/$(1).sed)
fault_file = $(shell sed -n 's/^# file: //p' tests/faults/$(1).sed)
fault_expect = $(or $(fault_expect_$(1)),$(call case_expect,tests/faults/$(1).sed))

.PHONY: unit-faults $(UNIT_FAULT_TARGETS)

unit-faults:
	@mkdir -p $(UNIT_FAULTS_DIR)
	@$(MAKE) --no-print-directory -j $(UNIT_JOBS) $(UNIT_FAULT_TARGETS)
	@echo "unit faults: each of the $(words $(UNIT_FAULT_TARGETS)) bad inputs failed its bench"

$(UNIT_FAULT_TARGETS): unit-fault-%:
	@rm -rf $(UNIT_FAULTS_DIR)/$* && mkdir -p $(UNIT_FAULTS_DIR)/$*/tests
	@cp -rL rtl model scripts $(UNIT_FAULTS_DIR)/$*/ && cp -rL tests/unit tests/cases $(UNIT_FAULTS_DIR)/$*/tests/
	$(if $(call fault_expect,$*),,@echo "unit fault $*: no expected failure given"; exit 1)
	$(if $(call fault_patch,$*),@sed -f $(call fault_patch,$*) $(call fault_file,$*) > $(UNIT_FAULTS_DIR)/$*/$(call fault_file,$*))
	$(if $(call fault_patch,$*),@if cmp -s $(call fault_file,$*) $(UNIT_FAULTS_DIR)/$*/$(call fault_file,$*); then \
	  echo "unit fault $*: $(call fault_patch,$*) changed nothing in $(call fault_file,$*)"; exit 1; fi)
	@log=$(UNIT_FAULTS_DIR)/$*.log; start=$$(date +%s); \
	if (cd $(UNIT_FAULTS_DIR)/$* && $(call unit_command,$(or $(fault_bench_$*),$*)) $(fault_options_$*)) > $$log 2>&1; then \
	  tail -15 $$log; echo "unit fault $*: the bench passed a bad input"; exit 1; \
	fi; \
	if ! grep -q -e "$(call fault_expect,$*)" $$log; then \
	  tail -15 $$log; echo "unit fault $*: the bench failed, but not on '$(call fault_expect,$*)'"; exit 1; \
	fi; \
	echo "unit fault $*: fails as it should in $$(( $$(date +%s) - start )) s: $$(grep -m1 -e "$(call fault_expect,$*)" $$log | sed 's/^ *//')"
