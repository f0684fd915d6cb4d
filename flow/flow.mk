# Layout flow: synthesis, floorplan with scan swap, power grid, placement.
# A stage runs again when the content of its inputs changes: each stage keeps the hashes
# of its inputs in a file that is rewritten only when they differ.

FLOW_DIR := $(BUILD)/flow
RTL_FILES = $(shell sed -e 's://.*$$::' -e 's:#.*$$::' rtl/files.f 2>/dev/null)
FLOW_COMMON := flow/platform.tcl

SYNTH_DIR := $(FLOW_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/askim_rre.v
FLOORPLAN_DB := $(FLOW_DIR)/floorplan/floorplan.odb
SCAN_DB := $(FLOW_DIR)/scan/scan.odb
PDN_DB := $(FLOW_DIR)/pdn/pdn.odb
PDN_DEF := $(FLOW_DIR)/pdn/pdn.def
PLACED_DB := $(FLOW_DIR)/place/place.odb
PLACED_DEF := $(FLOW_DIR)/place/place.def
PLACED_NETLIST := $(FLOW_DIR)/place/askim_rre.v
PLACED_FUNCTIONAL_NETLIST := $(FLOW_DIR)/place/askim_rre_functional.v
PICTURE := $(FLOW_DIR)/picture/placement.png

# $(call inputs_stamp,STAMP,FILES,WORDS): hashes of FILES and WORDS, written on change only
define inputs_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(1) changed"; fi
endef

# $(call run_stage,NAME,COMMAND): runs a stage with its log and run time in its folder
define run_stage
	@echo "stage $(1)"
	@TIMEFORMAT='%R'; { time $(2) > $(FLOW_DIR)/$(1)/$(1).log 2>&1 ; } 2> $(FLOW_DIR)/$(1)/seconds.txt \
	  || { tail -n 30 $(FLOW_DIR)/$(1)/$(1).log; echo "stage $(1) failed, see $(FLOW_DIR)/$(1)/$(1).log"; exit 1; }
	@echo "stage $(1): $$(cat $(FLOW_DIR)/$(1)/seconds.txt) s"
endef

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_SDC=constraints/func.sdc THREADS=$(THREADS)

.PHONY: synth floorplan pdn place picture check-floorplan flow-inputs

synth: $(SYNTH_NETLIST)
floorplan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(PLACED_DB)
picture: $(PICTURE)

flow-inputs:

# synthesis
$(SYNTH_DIR)/inputs.sha256: flow-inputs
	$(call inputs_stamp,$@,rtl/files.f $(RTL_FILES) tools/synth.tcl constraints/func.sdc,$(SYNTH_RUN) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@test -s rtl/files.f || { echo "rtl/files.f is missing"; exit 1; }
	@find $(SYNTH_DIR) -mindepth 1 -not -name inputs.sha256 -delete
	$(call run_stage,synth,$(SYNTH_RUN) $(SYNTH_DIR) rtl/files.f constraints/func.sdc)
	@cat $(SYNTH_DIR)/area.txt

# floorplan, then the scan flop swap on it
$(FLOW_DIR)/floorplan/inputs.sha256: flow-inputs $(SYNTH_NETLIST)
	$(call inputs_stamp,$@,$(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON),$(PNR_RUN) $(PNR_VERSION))

$(FLOORPLAN_DB): $(FLOW_DIR)/floorplan/inputs.sha256
	$(call run_stage,floorplan,$(FLOW_ENV) $(PNR_RUN) flow/floorplan.tcl)
	@cat $(FLOW_DIR)/floorplan/floorplan.txt

$(FLOW_DIR)/scan/inputs.sha256: flow-inputs $(FLOORPLAN_DB)
	$(call inputs_stamp,$@,$(FLOORPLAN_DB) flow/scan_swap.tcl $(FLOW_COMMON),$(PNR_RUN) $(PNR_VERSION))

$(SCAN_DB): $(FLOW_DIR)/scan/inputs.sha256
	$(call run_stage,scan,$(FLOW_ENV) $(PNR_RUN) flow/scan_swap.tcl)
	@head -n 2 $(FLOW_DIR)/scan/scan_swap.txt

# power grid
$(FLOW_DIR)/pdn/inputs.sha256: flow-inputs $(SCAN_DB)
	$(call inputs_stamp,$@,$(SCAN_DB) flow/pdn.tcl $(FLOW_COMMON),$(PNR_RUN) $(PNR_VERSION))

$(PDN_DB): $(FLOW_DIR)/pdn/inputs.sha256
	$(call run_stage,pdn,$(FLOW_ENV) $(PNR_RUN) flow/pdn.tcl)

# placement, scan stitch, spares and repair
$(FLOW_DIR)/place/inputs.sha256: flow-inputs $(PDN_DB)
	$(call inputs_stamp,$@,$(PDN_DB) $(SYNTH_DIR)/dont_touch.txt flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl constraints/func.sdc $(FLOW_COMMON),$(PNR_RUN) $(PNR_VERSION))

$(PLACED_DB): $(FLOW_DIR)/place/inputs.sha256
	$(call run_stage,place,$(FLOW_ENV) $(PNR_RUN) flow/place.tcl)
	@cat $(FLOW_DIR)/place/place.txt

$(PDN_DEF): $(PDN_DB)
$(PLACED_DEF) $(PLACED_NETLIST) $(PLACED_FUNCTIONAL_NETLIST): $(PLACED_DB)

# picture of the placement
$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	@PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -n 20 $(@D)/picture.log; exit 1; }
	@test -s $@ && echo "picture $@"

# Floorplan and scan check
# It must pass on the placed design and fail on a copy with one pin moved to the wrong side.
CHECK_CASE_DIR := $(FLOW_DIR)/check_cases
check-floorplan: $(PLACED_DB) $(PDN_DEF)
	@mkdir -p $(CHECK_CASE_DIR)
	@CHECK_DESIGN=$(PLACED_DB) CHECK_START_DEF=$(PDN_DEF) $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|check_floorplan)' $(FLOW_DIR)/check_floorplan.log; \
	  test $$status -eq 0 && grep -q '^check_floorplan: all' $(FLOW_DIR)/check_floorplan.log
	@CASE_IN=$(PLACED_DB) CASE_OUT=$(CHECK_CASE_DIR)/pin_on_wrong_side.odb $(PNR_RUN) tests/cases/pin_on_wrong_side.tcl \
	  > $(CHECK_CASE_DIR)/pin_on_wrong_side.log 2>&1 || { tail -n 20 $(CHECK_CASE_DIR)/pin_on_wrong_side.log; exit 1; }
	@CHECK_DESIGN=$(CHECK_CASE_DIR)/pin_on_wrong_side.odb CHECK_START_DEF=$(PDN_DEF) $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(CHECK_CASE_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL pins: .*hw_tdata\[0\]' $(CHECK_CASE_DIR)/check_floorplan.log; then \
	    echo "bad case pin_on_wrong_side: the check fails as it must"; grep '^FAIL' $(CHECK_CASE_DIR)/check_floorplan.log; \
	  else \
	    echo "bad case pin_on_wrong_side: the check did not fail on it (exit $$status)"; exit 1; \
	  fi
