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
RELEASE_POWER_DIR := $(BUILD)/signoff/eco_power
POWER_BREAKDOWN := doc/power_breakdown.rst
POWER_BREAKDOWN_TABLES = "release 1.1=$(RELEASE_POWER_DIR)/power/instances.tsv:$(RELEASE_POWER_DIR)/report.json"

.PHONY: low-power-breakdown low-power-breakdown-fault

$(RELEASE_POWER_DIR)/report.json: $(ECO_LAYOUT_DIR)/final.def $(ECO_LAYOUT_DIR)/final.gds eco-design
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only power --out $(RELEASE_POWER_DIR)
	grep -q '"power_mw"' $@

low-power-breakdown: $(RELEASE_POWER_DIR)/report.json
	python3 scripts/power_breakdown.py --table $(POWER_BREAKDOWN_TABLES) --rst $(POWER_BREAKDOWN) \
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

