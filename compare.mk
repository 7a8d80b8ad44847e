# Release 1.1 against the grade, cycle by cycle, at both clock periods
#
# The RTL of both is copied with suffixed module names into one simulation,
# on the stimulus of release 1.1's case files. Every output must be equal on
# every clock edge, from the first reset on.

COMPARE_DIR := $(GRADE_BUILD)/compare
COMPARE_BENCH := tests/compare/grade_compare_tb.sv
COMPARE_TOP := grade_compare_tb
COMPARE_PERIODS := 8.695 7.142
COMPARE_CASES := $(ECO_DESIGN)/tests/cases
COMPARE_MODELS := $(SRAM_KIT)/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SRAM_KIT)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(STDCELL_KIT)/verilog/sg13g2_stdcell.v $(STDCELL_KIT)/verilog/sg13g2_udp.v

# A bit changed in the grade's copy, which the compare must find. The first
# turns the CORDIC's ninth step angle from 41 to 40, the second the input
# derotator's rounding constant from 256 to 257.
COMPARE_FAULTS := cordic_step nco_rounding
COMPARE_FAULT_PERIOD := 7.142

.PHONY: grade-compare grade-compare-fault

# renamed copies and the file list: design folder, grade folder, output folder
compare_sources = $(PYTHON) tests/compare/make_compare.py --release $(1) --grade $(2) --bench $(COMPARE_BENCH) \
  --out $(3) $(addprefix --model ,$(COMPARE_MODELS))

# one run: file list, period, log; the run's last line must be BENCH PASS
compare_run = $(MAKE) -s --no-print-directory -f tools/bench.mk bench-sim FILES=$(1) TOP=$(COMPARE_TOP) \
  ARGS="+period_ns=$(2) +cases=$(COMPARE_CASES)" > $(3) 2>&1 || echo "simulator exit $$?" >> $(3)
compare_passed = test "$$(grep -v '^- ' $(1) | grep -v '^$$' | tail -1)" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(1)

grade-compare: grade-design eco-design
	mkdir -p $(COMPARE_DIR)
	$(call compare_sources,$(ECO_DESIGN),$(GRADE_DESIGN),$(COMPARE_DIR))
	status=0; \
	for period in $(COMPARE_PERIODS); do \
	  log=$(COMPARE_DIR)/compare_$$period.log; \
	  start=$$(date +%s); \
	  $(call compare_run,$(COMPARE_DIR)/files.f,$$period,$$log); \
	  seconds=$$(( $$(date +%s) - start )); \
	  if $(call compare_passed,$$log); then \
	    grep '^compared ' $$log; \
	    echo "grade-compare at $$period ns: PASS in $$seconds s, log $$log"; \
	  else \
	    tail -5 $$log; \
	    echo "grade-compare at $$period ns: FAIL in $$seconds s, log $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# Each fault runs on a copy of the grade's design with one sed script of
# tests/cases (compare_NAME.sed) applied to the file its header names. The copy must differ
# from the grade, and the compare must end in BENCH FAIL with a difference line.
grade-compare-fault: grade-design eco-design
	for fault in $(COMPARE_FAULTS); do \
	  script=tests/cases/compare_$$fault.sed; \
	  file=$$(sed -n 's/^# file: //p' $$script); \
	  work=$(COMPARE_DIR)/fault_$$fault; \
	  rm -rf $$work; \
	  mkdir -p $$work/design; \
	  cp -r $(GRADE_DESIGN)/rtl $(GRADE_DESIGN)/design.json $$work/design/; \
	  sed -i 's|"$(GRADE_DESIGN)/|"'$$work'/design/|' $$work/design/design.json; \
	  sed -i -f $$script $$work/design/$$file; \
	  if cmp -s $(GRADE_DESIGN)/$$file $$work/design/$$file; then \
	    echo "grade-compare-fault $$fault: $$script changes nothing in $(GRADE_DESIGN)/$$file"; exit 1; \
	  fi; \
	  diff $(GRADE_DESIGN)/$$file $$work/design/$$file || true; \
	  $(call compare_sources,$(ECO_DESIGN),$$work/design,$$work) > /dev/null; \
	  log=$$work/compare.log; \
	  start=$$(date +%s); \
	  $(call compare_run,$$work/files.f,$(COMPARE_FAULT_PERIOD),$$log); \
	  seconds=$$(( $$(date +%s) - start )); \
	  if grep -q '^first difference at ' $$log && grep -q 'BENCH FAIL' $$log && ! grep -q 'BENCH PASS' $$log; then \
	    grep '^first difference at ' $$log; \
	    echo "grade-compare-fault $$fault: the compare fails as it must, in $$seconds s, log $$log"; \
	  else \
	    tail -5 $$log; \
	    echo "grade-compare-fault $$fault: the compare did not find the fault, log $$log"; exit 1; \
	  fi; \
	done
