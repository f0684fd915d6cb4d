# B0 layout: spare cells reconnected on A0's final database, then the GDS
# Included after flow/flow.mk, whose final database is the default start.

B0_CHANGES ?= 1 2
B0_START ?= $(FINAL_DB)
B0_LIST_DIR ?= eco
B0_DIR ?= $(BUILD)/b0
B0_LAYOUT_LISTS = $(foreach change,$(B0_CHANGES),$(wildcard $(B0_LIST_DIR)/change$(change)_*.eco))
B0_REPORT_DIR := $(B0_DIR)/eco
B0_FINAL_DIR := $(B0_DIR)/final
B0_DB := $(B0_FINAL_DIR)/askim_rre.odb
B0_DEF := $(B0_FINAL_DIR)/askim_rre.def
B0_NETLIST := $(B0_FINAL_DIR)/askim_rre.v
B0_SPEF := $(B0_FINAL_DIR)/askim_rre.spef
B0_GDS := $(B0_FINAL_DIR)/askim_rre.gds
B0_ENV = FLOW_DIR=$(B0_DIR) FLOW_SDC=constraints/func.sdc THREADS=$(THREADS) B0_START=$(B0_START) \
  B0_CHANGES="$(B0_CHANGES)" B0_LIST_DIR=$(B0_LIST_DIR)

.PHONY: b0-eco b0-gds b0-eco-bad-case

b0-eco: $(B0_DB)
b0-gds: $(B0_GDS)

# Each change in B0_CHANGES needs exactly one list.
$(B0_REPORT_DIR)/inputs.sha256: flow-inputs $(B0_START)
	@for change in $(B0_CHANGES); do \
	  test $$(ls $(B0_LIST_DIR)/change$${change}_*.eco 2>/dev/null | wc -l) -eq 1 \
	    || { echo "change $$change: no single list $(B0_LIST_DIR)/change$${change}_*.eco"; exit 1; }; \
	done
	$(call inputs_stamp,$@,$(B0_START) $(B0_LAYOUT_LISTS) eco/b0.tcl $(FLOW_COMMON) $(LATER_COMMON) constraints/func.sdc,$(B0_CHANGES) $(PNR_RUN) $(PNR_VERSION))

$(B0_DB): $(B0_REPORT_DIR)/inputs.sha256
	@echo "stage b0, changes $(B0_CHANGES), from $(B0_START)"
	@rm -f $(B0_DB)
	@TIMEFORMAT='%R'; { time $(B0_ENV) $(PNR_RUN) eco/b0.tcl > $(B0_REPORT_DIR)/b0.log 2>&1 ; } 2> $(B0_REPORT_DIR)/seconds.txt \
	  || { tail -n 30 $(B0_REPORT_DIR)/b0.log; rm -f $(B0_DB); echo "stage b0 failed, see $(B0_REPORT_DIR)/b0.log"; exit 1; }
	@echo "stage b0: $$(cat $(B0_REPORT_DIR)/seconds.txt) s"
	@cat $(B0_REPORT_DIR)/spares.txt $(B0_REPORT_DIR)/b0.txt

$(B0_DEF) $(B0_NETLIST) $(B0_SPEF): $(B0_DB)

# The database is written last, so its date stands for the DEF's too.
$(B0_GDS): $(B0_DB) $(B0_DEF) flow/gds.py
	@$(PYTHON_EXE) flow/gds.py $(B0_DEF) $@ > $(B0_FINAL_DIR)/gds.log 2>&1 || { tail -n 20 $(B0_FINAL_DIR)/gds.log; exit 1; }
	@tail -n 1 $(B0_FINAL_DIR)/gds.log

# Bad case for the stage's own cell check: one filler cell moved by a site after the
# edit. The stage must stop before routing.
B0_CASE_DIR := $(B0_DIR)/cases/moved_filler
b0-eco-bad-case: $(B0_START)
	@mkdir -p $(B0_CASE_DIR)
	@$(B0_ENV) FLOW_DIR=$(B0_CASE_DIR) B0_EDIT_HOOK=tests/cases/b0_moved_filler.tcl $(PNR_RUN) eco/b0.tcl \
	  > $(B0_CASE_DIR)/b0.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL cells: 1 instances differ from A0 after the edit' $(B0_CASE_DIR)/b0.log \
	    && [ ! -e $(B0_CASE_DIR)/final/askim_rre.odb ]; then \
	    echo "bad case moved_filler: the stage stops as it must"; grep '^FAIL' $(B0_CASE_DIR)/b0.log; \
	  else \
	    echo "bad case moved_filler: the stage did not stop on it (exit $$status)"; exit 1; \
	  fi

# The checks of a final layout read B0's with REV=b0.
ifeq ($(REV),b0)
CHECKED_DIR = $(B0_FINAL_DIR)
CHECKED_DB = $(B0_DB)
CHECKED_SPEF = $(B0_SPEF)
endif
