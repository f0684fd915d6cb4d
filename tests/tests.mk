# Unit tests of single modules
#
# SIM_RUN is the simulator's compile-and-run command, set in tools/tools.mk.

BUILD ?= build

CRC_TEST_DIR := $(BUILD)/tests/crc
CRC_TEST_FILES := rtl/rre_pkg.sv rtl/rre_crc.sv tests/crc_tb.sv
CRC_TEST_SEEDS := 1 2 3

.PHONY: test-crc
test-crc:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(CRC_TEST_DIR)
	@for seed in $(CRC_TEST_SEEDS); do \
	  log=$(CRC_TEST_DIR)/seed_$$seed.log; \
	  $(SIM_RUN) --top crc_tb $(CRC_TEST_FILES) +seed=$$seed > $$log 2>&1; \
	  status=$$?; \
	  result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log); \
	  echo "test-crc seed $$seed: $${result:-no result}"; \
	  if [ $$status -ne 0 ] || ! echo "$$result" | grep -q ' 0 failed$$'; then \
	    echo "test-crc: seed $$seed failed, see $$log"; \
	    exit 1; \
	  fi; \
	done

# Four-state run: no control output is unknown after reset
RESET_X_DIR := $(BUILD)/tests/reset_x
RESET_X_FILES = $(shell sed -e 's://.*$$::' -e 's:#.*$$::' rtl/files.f) \
                model/fakeram_256x128.sv model/fakeregfile_128x64.sv model/asap7_cells.sv tests/reset_x_tb.sv

.PHONY: test-reset-x
test-reset-x:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(RESET_X_DIR)
	@$(SIM_RUN) --timescale 1ns/1ps --top reset_x_tb $(RESET_X_FILES) > $(RESET_X_DIR)/run.log 2>&1; \
	  status=$$?; \
	  result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(RESET_X_DIR)/run.log); \
	  echo "test-reset-x: $${result:-no result}"; \
	  if [ $$status -ne 0 ] || ! echo "$$result" | grep -q ' 0 failed$$'; then \
	    grep -m 5 unknown $(RESET_X_DIR)/run.log; \
	    echo "test-reset-x failed, see $(RESET_X_DIR)/run.log"; exit 1; \
	  fi
	@rm -rf $(RESET_X_DIR)/fault && mkdir -p $(RESET_X_DIR)/fault && cp -r rtl $(RESET_X_DIR)/fault/
	@patch -s -d $(RESET_X_DIR)/fault -p1 < tests/faults/ungated_member_ready.patch
	@$(SIM_RUN) --timescale 1ns/1ps --top reset_x_tb \
	  $(patsubst rtl/%,$(RESET_X_DIR)/fault/rtl/%,$(RESET_X_FILES)) > $(RESET_X_DIR)/fault/run.log 2>&1; \
	  if grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $(RESET_X_DIR)/fault/run.log; then \
	    echo "bad case ungated_member_ready: the check fails as it must"; \
	  else \
	    echo "bad case ungated_member_ready: the check did not fail on it"; exit 1; \
	  fi

# The fold is not compared with its own operations in X and R, since a fold never shares
# bank and row with one granted one or two cycles before. The allocator asserts this in
# every bench run. It must fail on a copy whose fold map puts offset pairs in one row.
FOLD_APART_DIR := $(BUILD)/tests/fold_apart
FOLD_APART_FILES = $(shell sed -e 's://.*$$::' -e 's:#.*$$::' rtl/files.f) rtl/rre_addr_map_pairs.sv \
                   model/fakeram_256x128.sv model/fakeregfile_128x64.sv model/asap7_cells.sv \
                   model/rre_ref_model.sv tb/askim_rre_tb.sv

.PHONY: test-fold-apart
test-fold-apart:
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set (tools/tools.mk)"; exit 1; }
	@rm -rf $(FOLD_APART_DIR) && mkdir -p $(FOLD_APART_DIR) && cp -r rtl model tb $(FOLD_APART_DIR)/
	@patch -s -d $(FOLD_APART_DIR) -p1 < tests/faults/fold_pairs_one_bank.patch
	@cd $(FOLD_APART_DIR) && $(SIM_RUN) --timescale 1ns/1ps --top askim_rre_tb $(FOLD_APART_FILES) \
	  +test=workload +period_ns=0.909 > run.log 2>&1; \
	  line=$$(grep -n 'fold_apart_r :' rtl/rre_bank_alloc.sv | cut -d: -f1); \
	  if grep -q "rre_bank_alloc.sv:$$line:" run.log; then \
	    echo "bad case fold_pairs_one_bank: the fold assertion fails as it must"; \
	  else \
	    echo "bad case fold_pairs_one_bank: the fold assertion did not fail (see $(FOLD_APART_DIR)/run.log)"; exit 1; \
	  fi

# Surviving mutants that no port can tell apart. Each patch in tests/cases/mutants is
# applied to a copy of the RTL, which is synthesized and proved equal to the RTL at the
# ports. The bad case is a mutant that the bench catches, and its proof must fail.
MUTANT_PROOF_DIR := $(BUILD)/tests/mutant_proof
MUTANT_NAMES := $(basename $(notdir $(wildcard tests/cases/mutants/*.patch)))
MUTANT_OPEN_NAMES := $(basename $(notdir $(wildcard tests/cases/mutants/open/*.patch)))
MUTANT_BAD_NAME := draw1_1_status_clear

# $(call mutant_copy,FOLDER,PATCH): synthesized netlist of a patched copy of the RTL
define mutant_copy
rm -rf $(1) && mkdir -p $(1)/synth && cp -r rtl $(1)/ && \
	  patch -s -F0 -p1 -d $(1) < $(2) && \
	  sed -e "s#^rtl/#$(1)/rtl/#" rtl/files.f > $(1)/files.f && \
	  { $(SYNTH_RUN) $(1)/synth $(1)/files.f constraints/func.sdc > $(1)/synth.log 2>&1 \
	    || { tail -n 20 $(1)/synth.log; echo "synthesis of $(2) failed"; exit 1; }; }
endef

.PHONY: mutant-proofs mutant-proofs-bad mutant-open-proofs

mutant-proofs: $(foreach name,$(MUTANT_NAMES),$(MUTANT_PROOF_DIR)/$(name)/proved)

$(MUTANT_PROOF_DIR)/%/proved: tests/cases/mutants/%.patch $(SYNTH_NETLIST)
	@$(call mutant_copy,$(MUTANT_PROOF_DIR)/$*,$<)
	@$(call equiv_mutant_proof,$(MUTANT_PROOF_DIR)/$*/equiv,$(SYNTH_DIR),$(MUTANT_PROOF_DIR)/$*/synth)
	@touch $@

mutant-proofs-bad: $(SYNTH_NETLIST)
	@$(call mutant_copy,$(MUTANT_PROOF_DIR)/bad,tests/cases/mutants/bad/$(MUTANT_BAD_NAME).patch)
	@( $(call equiv_mutant_proof,$(MUTANT_PROOF_DIR)/bad/equiv,$(SYNTH_DIR),$(MUTANT_PROOF_DIR)/bad/synth) ); \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then \
	    echo "bad case $(MUTANT_BAD_NAME): the proof fails as it must"; \
	  else \
	    echo "bad case $(MUTANT_BAD_NAME): the proof ended with exit $$status, not 1"; exit 1; \
	  fi

# The proof cannot settle the mutants in tests/cases/mutants/open. It compares the pins of
# RAMs and clock gates, which some of them change without changing an output, and finds no
# relation between the registers for others. The run record of the mutant draws argues
# each one.
# This target only keeps each proof's log and stops when a proof cannot run.
mutant-open-proofs: $(SYNTH_NETLIST)
	@for name in $(MUTANT_OPEN_NAMES); do \
	  folder=$(MUTANT_PROOF_DIR)/open/$$name; \
	  ( $(call mutant_copy,$$folder,tests/cases/mutants/open/$$name.patch) ) || exit 1; \
	  ( $(call equiv_mutant_proof,$$folder/equiv,$(SYNTH_DIR),$$folder/synth) ); \
	  status=$$?; \
	  echo "$$name: exit $$status, log in $$folder/equiv/run.log"; \
	  if [ $$status -gt 2 ]; then exit 1; fi; \
	done
