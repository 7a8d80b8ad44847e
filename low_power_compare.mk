# Release 1.3 against release 1.4, cycle by cycle at 8.695 ns, on every case stream of release 1.3
#
# Both RTL sets are copied with suffixed module names into one simulation.
# Every output, the register port's included, must be equal on every clock
# edge from the first reset on. test_mode and scan_en are held low. The two
# releases differ only where a core reset is asserted between the core
# performing a register access and reg_ack rising. The bench holds the
# register port idle through every core reset, so it never plays that case,
# which the register port's unit bench covers (make low-power-register-port).

LOW_POWER_COMPARE_DIR := $(LOW_POWER_BUILD)/compare
LOW_POWER_COMPARE_BENCH := tests/compare/low_power_compare_tb.sv
LOW_POWER_COMPARE_TOP := low_power_compare_tb
LOW_POWER_COMPARE_PERIOD := 8.695
LOW_POWER_COMPARE_CASES := $(METAL_DESIGN)/tests/cases
LOW_POWER_COMPARE_STREAMS := $(LOW_POWER_COMPARE_DIR)/streams.txt
LOW_POWER_COMPARE_THREADS := 4

# Faults in a copy of release 1.4, each a sed script tests/cases/NAME.sed
# that names the file it edits and the line the compare must give.
LOW_POWER_COMPARE_FAULTS := low_power_compare_output_rounding low_power_compare_block_id \
  low_power_compare_output_gate_early low_power_compare_capture_gate_early

# A stream list with one stream left out, which the check of the played
# streams must refuse.
LOW_POWER_COMPARE_LIST_FAULT := low_power_compare_stream_left_out

.PHONY: low-power-compare low-power-compare-fault low-power-compare-streams

low-power-compare low-power-compare-fault: export PYTHONDONTWRITEBYTECODE := 1

# renamed copies and the file list: release 1.4's design folder, output folder
low_power_compare_sources = $(PYTHON) tests/compare/low_power_compare_sources.py --metal $(METAL_DESIGN) \
  --low-power $(1) --bench $(LOW_POWER_COMPARE_BENCH) --out $(2) $(addprefix --model ,$(COMPARE_MODELS))

# one run: file list, stream list, log
low_power_compare_run = $(MAKE) -s --no-print-directory -f tools/bench.mk bench-sim FILES=$(1) \
  TOP=$(LOW_POWER_COMPARE_TOP) BENCH_SIM_THREADS=$(LOW_POWER_COMPARE_THREADS) \
  ARGS="+period_ns=$(LOW_POWER_COMPARE_PERIOD) +cases=$(LOW_POWER_COMPARE_CASES) +streams=$(2)" \
  > $(3) 2>&1 || echo "simulator exit $$?" >> $(3)

# The streams a log reports as played must be those of the case folder, each
# once: log, difference file.
low_power_compare_all_played = sed -n 's/^stream \([^:]*\):.*/\1/p' $(1) | sort | diff $(LOW_POWER_COMPARE_STREAMS) - > $(2)

# Every stream of the case folder, named by any of its three files, so that a
# stream with a file missing fails in the bench instead of dropping out.
low-power-compare-streams: metal-design
	mkdir -p $(LOW_POWER_COMPARE_DIR)
	ls $(LOW_POWER_COMPARE_CASES) | sed -n 's/_\(control\|symbols\|expected\)\.hex$$//p' | sort -u > $(LOW_POWER_COMPARE_STREAMS)
	test -s $(LOW_POWER_COMPARE_STREAMS) || { echo "no case streams in $(LOW_POWER_COMPARE_CASES)"; exit 1; }
	echo "$$(wc -l < $(LOW_POWER_COMPARE_STREAMS)) streams in $(LOW_POWER_COMPARE_CASES): $$(tr '\n' ' ' < $(LOW_POWER_COMPARE_STREAMS))"

low-power-compare: low-power-compare-streams low-power-design
	$(call low_power_compare_sources,$(LOW_POWER_DESIGN),$(LOW_POWER_COMPARE_DIR))
	log=$(LOW_POWER_COMPARE_DIR)/compare.log; \
	start=$$(date +%s); \
	$(call low_power_compare_run,$(LOW_POWER_COMPARE_DIR)/files.f,$(LOW_POWER_COMPARE_STREAMS),$$log); \
	seconds=$$(( $$(date +%s) - start )); \
	grep -e '^stream ' -e '^core reset ' -e '^register port reset ' -e ' after the reset: ' -e '^release 1.3' \
	  -e '^streams played' -e '^compared ' $$log || true; \
	if ! $(call low_power_compare_all_played,$$log,$(LOW_POWER_COMPARE_DIR)/streams.diff); then \
	  cat $(LOW_POWER_COMPARE_DIR)/streams.diff; tail -3 $$log; \
	  echo "low-power-compare at $(LOW_POWER_COMPARE_PERIOD) ns: FAIL, the streams played are not those of the case folder (< folder, > played), $$seconds s, log $$log"; \
	  exit 1; \
	fi; \
	if $(call compare_passed,$$log); then \
	  echo "low-power-compare at $(LOW_POWER_COMPARE_PERIOD) ns: PASS in $$seconds s, all $$(wc -l < $(LOW_POWER_COMPARE_STREAMS)) streams, log $$log"; \
	else \
	  tail -3 $$log; \
	  echo "low-power-compare at $(LOW_POWER_COMPARE_PERIOD) ns: FAIL in $$seconds s, log $$log"; exit 1; \
	fi

# Each fault runs on a copy of release 1.4's design with one sed script
# applied to the file its header names. The copy must differ from release 1.4,
# and the run must end in BENCH FAIL with the line the script expects. Last,
# the real design runs on a stream list with a stream left out, and the check
# of the played streams must fail.
low-power-compare-fault: low-power-compare-streams low-power-design
	for fault in $(LOW_POWER_COMPARE_FAULTS); do \
	  script=tests/cases/$$fault.sed; \
	  test -f $$script || { echo "low-power-compare-fault: missing $$script"; exit 1; }; \
	  file=$$(sed -n 's/^# file: //p' $$script); \
	  expect=$$(sed -n 's/^# expect: //p' $$script); \
	  if [ -z "$$file" ] || [ -z "$$expect" ]; then \
	    echo "low-power-compare-fault $$fault: $$script has no file or no expect line"; exit 1; \
	  fi; \
	  work=$(LOW_POWER_COMPARE_DIR)/fault_$$fault; \
	  rm -rf $$work; \
	  mkdir -p $$work/design; \
	  cp -r $(LOW_POWER_DESIGN)/rtl $(LOW_POWER_DESIGN)/design.json $$work/design/; \
	  sed -i 's|"$(LOW_POWER_DESIGN)/|"'$$work'/design/|' $$work/design/design.json; \
	  sed -i -f $$script $$work/design/$$file; \
	  if cmp -s $(LOW_POWER_DESIGN)/$$file $$work/design/$$file; then \
	    echo "low-power-compare-fault $$fault: $$script changes nothing in $(LOW_POWER_DESIGN)/$$file"; exit 1; \
	  fi; \
	  diff $(LOW_POWER_DESIGN)/$$file $$work/design/$$file || true; \
	  $(call low_power_compare_sources,$$work/design,$$work) > /dev/null; \
	  log=$$work/compare.log; \
	  start=$$(date +%s); \
	  $(call low_power_compare_run,$$work/files.f,$(LOW_POWER_COMPARE_STREAMS),$$log); \
	  seconds=$$(( $$(date +%s) - start )); \
	  if grep -q "^$$expect" $$log && grep -q 'BENCH FAIL' $$log && ! grep -q 'BENCH PASS' $$log; then \
	    grep "^$$expect" $$log; \
	    echo "low-power-compare-fault $$fault: the compare fails as it must, in $$seconds s, log $$log"; \
	  else \
	    tail -5 $$log; \
	    echo "low-power-compare-fault $$fault: the compare did not find the fault, log $$log"; exit 1; \
	  fi; \
	done
	script=tests/cases/$(LOW_POWER_COMPARE_LIST_FAULT).sed; \
	work=$(LOW_POWER_COMPARE_DIR)/fault_$(LOW_POWER_COMPARE_LIST_FAULT); \
	rm -rf $$work; \
	mkdir -p $$work; \
	sed -f $$script $(LOW_POWER_COMPARE_STREAMS) > $$work/streams.txt; \
	if cmp -s $(LOW_POWER_COMPARE_STREAMS) $$work/streams.txt; then \
	  echo "low-power-compare-fault: $$script changes nothing in $(LOW_POWER_COMPARE_STREAMS)"; exit 1; \
	fi; \
	$(call low_power_compare_sources,$(LOW_POWER_DESIGN),$$work) > /dev/null; \
	log=$$work/compare.log; \
	start=$$(date +%s); \
	$(call low_power_compare_run,$$work/files.f,$$work/streams.txt,$$log); \
	seconds=$$(( $$(date +%s) - start )); \
	if $(call low_power_compare_all_played,$$log,$$work/streams.diff); then \
	  echo "low-power-compare-fault: the check of the played streams passed a list with a stream left out, log $$log"; exit 1; \
	fi; \
	grep -q '^[<>]' $$work/streams.diff || { echo "low-power-compare-fault: no stream named in $$work/streams.diff"; exit 1; }; \
	echo "low-power-compare-fault $(LOW_POWER_COMPARE_LIST_FAULT): the check of the played streams fails as it must ($$(grep '^[<>]' $$work/streams.diff | tr '\n' ' ')), in $$seconds s, log $$log"
