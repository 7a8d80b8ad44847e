# Release 1.2 against release 1.3, cycle by cycle at 7.142 ns, up to each stream's stop point
#
# Both RTL sets are copied with suffixed module names into one simulation and
# play every case stream of release 1.3 and of release 1.1. A stream of release
# 1.1 that release 1.3's cases changed is played both ways. The window rules
# may choose differently from a stream's stop point on, which the model gives.
# There the cycle compare stops, and release 1.3 is checked against the model's
# expected outputs and reads for the rest of the stream.

METAL_COMPARE_DIR := $(METAL_BUILD)/compare
METAL_COMPARE_BENCH := tests/compare/metal_compare_tb.sv
METAL_COMPARE_TOP := metal_compare_tb
METAL_COMPARE_PERIOD := 7.142
METAL_COMPARE_CASES := $(METAL_DESIGN)/tests/cases
METAL_COMPARE_MODEL := $(METAL_DESIGN)
METAL_COMPARE_STOPS := $(METAL_COMPARE_DIR)/stop_points.txt
METAL_COMPARE_JOBS := 4

# A bit changed in a copy of release 1.3, which the compare must find: the
# CORDIC's ninth step angle, outside frame timing, by the cycle compare, and the
# first peak of a header window kept instead of the largest, by the model after
# a stop point. A script's streams line keeps the streams whose stop reason it
# names.
METAL_COMPARE_FAULTS := compare_cordic_step metal_compare_first_peak

.PHONY: metal-compare metal-compare-fault

metal-compare metal-compare-fault $(METAL_COMPARE_STOPS): export PYTHONDONTWRITEBYTECODE := 1

# renamed copies and the file list: release 1.3's design folder, output folder
metal_compare_sources = $(PYTHON) tests/compare/make_metal_compare.py --grade $(GRADE_DESIGN) --metal $(1) \
  --bench $(METAL_COMPARE_BENCH) --out $(2) $(addprefix --model ,$(COMPARE_MODELS))

# one run: file list, stop points, log
metal_compare_run = $(MAKE) -s --no-print-directory -f tools/bench.mk bench-sim FILES=$(1) TOP=$(METAL_COMPARE_TOP) \
  ARGS="+period_ns=$(METAL_COMPARE_PERIOD) +stops=$(2)" > $(3) 2>&1 \
  || echo "simulator exit $$?" >> $(3)

# Stop points of every stream, from the model under both window rules. They are
# found again on every run, since the cases are remade with the design.
$(METAL_COMPARE_STOPS): metal-design grade-design eco-design FORCE
	@mkdir -p $(@D)
	start=$$(date +%s); \
	$(PYTHON) tests/compare/metal_stop_points.py --cases $(METAL_COMPARE_CASES) --release-cases $(ECO_DESIGN)/tests/cases \
	  --release-out $(METAL_COMPARE_DIR)/release_cases --model $(METAL_COMPARE_MODEL) --jobs $(METAL_COMPARE_JOBS) --out $@.tmp > $(METAL_COMPARE_DIR)/stop_points.log; \
	mv $@.tmp $@; \
	cat $(METAL_COMPARE_DIR)/stop_points.log; \
	echo "stop points of $$(grep -c '^' $(METAL_COMPARE_DIR)/stop_points.log) streams in $$(( $$(date +%s) - start )) s, $@"

metal-compare: $(METAL_COMPARE_STOPS)
	$(call metal_compare_sources,$(METAL_DESIGN),$(METAL_COMPARE_DIR))
	log=$(METAL_COMPARE_DIR)/compare.log; \
	start=$$(date +%s); \
	$(call metal_compare_run,$(METAL_COMPARE_DIR)/files.f,$(METAL_COMPARE_STOPS),$$log); \
	seconds=$$(( $$(date +%s) - start )); \
	grep -e '^stream ' -e '^accesses ' -e '^compared ' $$log || true; \
	if $(call compare_passed,$$log); then \
	  echo "metal-compare at $(METAL_COMPARE_PERIOD) ns: PASS in $$seconds s, log $$log"; \
	else \
	  tail -3 $$log; \
	  echo "metal-compare at $(METAL_COMPARE_PERIOD) ns: FAIL in $$seconds s, log $$log"; exit 1; \
	fi

# Each fault runs on a copy of release 1.3's design with one sed script of
# tests/cases applied to the file its header names. The copy must differ from
# release 1.3, the run must have a stream to play, and it must end in BENCH FAIL
# with the line the script expects.
metal-compare-fault: $(METAL_COMPARE_STOPS)
	for fault in $(METAL_COMPARE_FAULTS); do \
	  script=tests/cases/$$fault.sed; \
	  file=$$(sed -n 's/^# file: //p' $$script); \
	  expect=$$(sed -n 's/^# expect: //p' $$script); \
	  reasons=$$(sed -n 's/^# streams: //p' $$script); \
	  work=$(METAL_COMPARE_DIR)/fault_$$fault; \
	  rm -rf $$work; \
	  mkdir -p $$work/design; \
	  cp -r $(METAL_DESIGN)/rtl $(METAL_DESIGN)/design.json $$work/design/; \
	  sed -i 's|"$(METAL_DESIGN)/|"'$$work'/design/|' $$work/design/design.json; \
	  sed -i -f $$script $$work/design/$$file; \
	  if cmp -s $(METAL_DESIGN)/$$file $$work/design/$$file; then \
	    echo "metal-compare-fault $$fault: $$script changes nothing in $(METAL_DESIGN)/$$file"; exit 1; \
	  fi; \
	  diff $(METAL_DESIGN)/$$file $$work/design/$$file || true; \
	  stops=$$work/stop_points.txt; \
	  if [ -n "$$reasons" ]; then \
	    awk -v reasons=" $$reasons " '/^\/\// || $$1 == "perform" || index(reasons, " " $$5 " ")' $(METAL_COMPARE_STOPS) > $$stops; \
	  else \
	    cp $(METAL_COMPARE_STOPS) $$stops; \
	  fi; \
	  if ! grep -v -e '^//' -e '^perform ' $$stops | grep -q .; then \
	    echo "metal-compare-fault $$fault: no stream with a stop point for $$reasons in $(METAL_COMPARE_STOPS)"; exit 1; \
	  fi; \
	  echo "metal-compare-fault $$fault: streams $$(grep -v -e '^//' -e '^perform ' $$stops | cut -d' ' -f1 | tr '\n' ' ')"; \
	  $(call metal_compare_sources,$$work/design,$$work) > /dev/null; \
	  log=$$work/compare.log; \
	  start=$$(date +%s); \
	  $(call metal_compare_run,$$work/files.f,$$stops,$$log); \
	  seconds=$$(( $$(date +%s) - start )); \
	  if grep -q "^$$expect" $$log && grep -q 'BENCH FAIL' $$log && ! grep -q 'BENCH PASS' $$log; then \
	    grep "^$$expect" $$log; \
	    echo "metal-compare-fault $$fault: the compare fails as it must, in $$seconds s, log $$log"; \
	  else \
	    tail -5 $$log; \
	    echo "metal-compare-fault $$fault: the compare did not find the fault, log $$log"; exit 1; \
	  fi; \
	done
