# Power split of a sign-off run by unit and kind, with each RAM's clock-pin charge

.PHONY: power-split power-split-bad

POWER_RUN_a0 = $(SIGNOFF_OUT)/full
POWER_RUN ?= $(or $(POWER_RUN_$(VARIANT)),$(SIGNOFF_OUT)/$(VARIANT)_full)
POWER_NETLIST ?= $(POWER_RUN)/layout/final.v
POWER_SPLIT_DIR := $(BUILD)/power_split
POWER_SPLIT_TABLE ?= $(POWER_SPLIT_DIR)/$(VARIANT).txt
POWER_SPLIT_NAME = askim_rre $(shell echo $(VARIANT) | tr a-z A-Z)
POWER_SPLIT_COMMIT = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- scripts/power_split.py flow/power_split.mk || echo ' with uncommitted changes to the split')

# The table is written only when both splits add up to sign-off's power_mw within 0.5%.
power-split:
	@mkdir -p $(POWER_SPLIT_DIR) $(dir $(POWER_SPLIT_TABLE))
	@python3 scripts/power_split.py $(POWER_RUN) --netlist $(POWER_NETLIST) --out $(POWER_SPLIT_TABLE) \
	  --name "$(POWER_SPLIT_NAME)" --commit "$(POWER_SPLIT_COMMIT)" \
	  --command "make power-split VARIANT=$(VARIANT) POWER_RUN=$(POWER_RUN) POWER_SPLIT_TABLE=$(POWER_SPLIT_TABLE)"

# Bad cases: the RAM rows dropped from instances.tsv, and power_mw dropped from report.json.
# Each must fail, and for its own reason.
POWER_CASE_DIR := $(POWER_SPLIT_DIR)/cases

power-split-bad:
	@python3 tests/cases/power_report_faults.py $(POWER_RUN) $(POWER_CASE_DIR)/no_rams no_rams
	@python3 scripts/power_split.py $(POWER_CASE_DIR)/no_rams --netlist $(POWER_NETLIST) \
	  > $(POWER_CASE_DIR)/no_rams.log 2>&1; status=$$?; grep '^power-split: FAIL' $(POWER_CASE_DIR)/no_rams.log; \
	  if [ $$status -eq 0 ]; then echo "power-split-bad: the split without RAM rows passed"; exit 1; fi; \
	  grep -q '^power-split: FAIL: the units add up to .* not to power_mw' $(POWER_CASE_DIR)/no_rams.log \
	  || { echo "power-split-bad: the split without RAM rows failed for another reason"; exit 1; }
	@python3 tests/cases/power_report_faults.py $(POWER_RUN) $(POWER_CASE_DIR)/no_power_mw no_power_mw
	@python3 scripts/power_split.py $(POWER_CASE_DIR)/no_power_mw --netlist $(POWER_NETLIST) \
	  > $(POWER_CASE_DIR)/no_power_mw.log 2>&1; status=$$?; grep '^power-split: FAIL' $(POWER_CASE_DIR)/no_power_mw.log; \
	  if [ $$status -eq 0 ]; then echo "power-split-bad: the split without power_mw passed"; exit 1; fi; \
	  grep -q '^power-split: FAIL: .*report.json has no figure power_mw' $(POWER_CASE_DIR)/no_power_mw.log \
	  || { echo "power-split-bad: the split without power_mw failed for another reason"; exit 1; }
	@echo "power-split-bad: both faulty reports failed for their own reason"
