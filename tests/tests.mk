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

# Reset while records leave on egress (tests/reset_drain_tb.sv): ten records wait behind a
# low eg_tready, and each of 30 trials resets the block one edge later after eg_tready rises,
# so that the resets fall on every step of the completion queue's drain. At the ports, no
# record may leave after the reset before a packet is sent, one packet must return one
# record, and the queue must take at least 128 packets behind a low eg_tready and return each
# record. It runs on the sources named in RESET_DRAIN_CASES: A0's, and the copies of B0, D8,
# D8F, D8L and D8C. The bad case, A0 with the queue's pending read kept through reset, must
# fail.
RESET_DRAIN_DIR := $(BUILD)/tests/reset_drain
RESET_DRAIN_CASES ?= a0 b0 d8 d8f d8l d8c
RESET_DRAIN_FAULT := tests/faults/cpl_read_pending_kept.patch

.PHONY: test-reset-drain
test-reset-drain: $(foreach case,$(filter-out a0,$(RESET_DRAIN_CASES)),$(case)-source)
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set (tools/tools.mk)"; exit 1; }
	@rm -rf $(RESET_DRAIN_DIR) && mkdir -p $(RESET_DRAIN_DIR)/fault && cp -r rtl model $(RESET_DRAIN_DIR)/fault/
	@patch -s -F0 -p1 -d $(RESET_DRAIN_DIR)/fault < $(RESET_DRAIN_FAULT)
	@status=0; \
	  for case in $(RESET_DRAIN_CASES) fault; do \
	    case $$case in \
	      a0) source=.;; \
	      b0) source=$(B0_SRC_DIR);; \
	      fault) source=$(RESET_DRAIN_DIR)/fault;; \
	      *) source=$(BUILD)/$$case/src;; \
	    esac; \
	    log=$(RESET_DRAIN_DIR)/$$case.log; \
	    test -s $$source/rtl/files.f || { echo "test-reset-drain $$case: no $$source/rtl/files.f"; exit 1; }; \
	    files="$$(sed -e 's://.*$$::' -e 's:#.*$$::' -e '/^[[:space:]]*$$/d' $$source/rtl/files.f | sed "s#^#$$source/#")"; \
	    $(SIM_RUN) --timescale 1ns/1ps --top reset_drain_tb $$files $$source/model/fakeram_256x128.sv \
	      $$source/model/fakeregfile_128x64.sv $$source/model/asap7_cells.sv tests/reset_drain_tb.sv > $$log 2>&1; \
	    run=$$?; \
	    result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log); \
	    reach=$$(sed -n 's/^reset_drain: //p' $$log | paste -sd ';' | sed 's/;/; /g'); \
	    if [ $$case = fault ]; then \
	      if [ $$run -eq 0 ] && echo "$$result" | grep -qE ' [1-9][0-9]* failed$$'; then \
	        echo "bad case cpl_read_pending_kept: $$result, the test fails as it must ($$(grep -m 1 '^FAIL' $$log | sed 's/^FAIL at [0-9]*: //'))"; \
	      else \
	        echo "bad case cpl_read_pending_kept: the test did not fail on it ($${result:-no result}, exit $$run), see $$log"; status=1; \
	      fi; \
	    elif [ $$run -eq 0 ] && echo "$$result" | grep -q ' 0 failed$$'; then \
	      echo "test-reset-drain $$case: $$result; $$reach"; \
	    else \
	      grep -m 5 '^FAIL' $$log; \
	      echo "test-reset-drain $$case: $${result:-no result}, exit $$run, see $$log"; status=1; \
	    fi; \
	  done; exit $$status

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
# With VARIANT=d8 the patches in tests/cases/mutants/d8 are applied to D8's source copy
# and proved against D8's own synthesis.
MUTANT_CASES_a0 := tests/cases/mutants
MUTANT_CASES_d8 := tests/cases/mutants/d8
MUTANT_CASES := $(MUTANT_CASES_$(VARIANT))
MUTANT_RTL_a0 := rtl
MUTANT_RTL_d8 := $(D8_SRC_DIR)/rtl
MUTANT_RTL := $(MUTANT_RTL_$(VARIANT))
MUTANT_PROOF_DIR_a0 := $(BUILD)/tests/mutant_proof
MUTANT_PROOF_DIR_d8 := $(BUILD)/tests/mutant_proof_d8
MUTANT_PROOF_DIR := $(MUTANT_PROOF_DIR_$(VARIANT))
MUTANT_NAMES := $(basename $(notdir $(wildcard $(MUTANT_CASES)/*.patch)))
MUTANT_OPEN_NAMES := $(basename $(notdir $(wildcard $(MUTANT_CASES)/open/*.patch)))
MUTANT_BAD_NAME := draw1_1_status_clear

# $(call mutant_copy,FOLDER,PATCH): synthesized netlist of a patched copy of the RTL
define mutant_copy
rm -rf $(1) && mkdir -p $(1)/synth && cp -r $(MUTANT_RTL) $(1)/rtl && \
	  patch -s -F0 -p1 -d $(1) < $(2) && \
	  sed -e "s#^rtl/#$(1)/rtl/#" $(MUTANT_RTL)/files.f > $(1)/files.f && \
	  { $(SYNTH_RUN) $(1)/synth $(1)/files.f constraints/func.sdc > $(1)/synth.log 2>&1 \
	    || { tail -n 20 $(1)/synth.log; echo "synthesis of $(2) failed"; exit 1; }; }
endef

.PHONY: mutant-proofs mutant-proofs-bad mutant-open-proofs mutant-proof-always

mutant-proofs: $(foreach name,$(MUTANT_NAMES),$(MUTANT_PROOF_DIR)/$(name)/proved)

$(MUTANT_PROOF_DIR)/%/proved: $(MUTANT_CASES)/%.patch $(SYNTH_NETLIST)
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

# The proof cannot settle the mutants in the open folder. It compares the pins of RAMs and
# clock gates, which some of them change without changing an output, and finds no relation
# between the registers for others. The run record of the mutant draws answers each one.
# This target only keeps each proof's verdict and log, and stops when a proof cannot run.
# Each mutant is a target of its own, so make -j2 runs two proofs at once.
mutant-open-proofs: $(foreach name,$(MUTANT_OPEN_NAMES),$(MUTANT_PROOF_DIR)/open/$(name)/verdict.txt)
	@cat $^

$(MUTANT_PROOF_DIR)/open/%/verdict.txt: $(MUTANT_CASES)/open/%.patch $(SYNTH_NETLIST) mutant-proof-always
	@$(call mutant_copy,$(MUTANT_PROOF_DIR)/open/$*,$<)
	@( $(call equiv_mutant_proof,$(MUTANT_PROOF_DIR)/open/$*/equiv,$(SYNTH_DIR),$(MUTANT_PROOF_DIR)/open/$*/synth) ); \
	  status=$$?; \
	  echo "$*: exit $$status, log in $(MUTANT_PROOF_DIR)/open/$*/equiv/run.log" > $@; \
	  if [ $$status -gt 2 ]; then cat $@; exit 1; fi

# Replay of a counterexample
# mutant-trace asks the proof of one open mutant, from reset, for its first difference and
# writes the trace's inputs to the replay folder of the cases. mutant-replay runs the RTL and
# the mutated RTL on those inputs in the simulator and compares every output in every frame.
# It passes when they match. The bad case replays a mutant that the bench catches, whose
# outputs differ on the same inputs, and passes only when the comparison fails.
MUTANT_REPLAY_NAME ?= draw2_99_read_gate
MUTANT_REPLAY_BAD_NAME := record_opcode_zero
MUTANT_REPLAY_BAD_PATCH := tests/faults/$(MUTANT_REPLAY_BAD_NAME).patch
MUTANT_REPLAY_DIR := $(MUTANT_PROOF_DIR)/replay/$(MUTANT_REPLAY_NAME)
MUTANT_VECTORS := $(MUTANT_CASES)/replay/$(MUTANT_REPLAY_NAME).vectors
MUTANT_REPLAY_MODELS := model/fakeram_256x128.sv model/fakeregfile_128x64.sv model/asap7_cells.sv

# $(call replay_list,RTL_FOLDER,LIST): the replay bench's file list for one copy of the RTL
define replay_list
sed -e 's://.*$$::' -e 's:#.*$$::' -e '/^[[:space:]]*$$/d' -e 's#^rtl/#$(1)/#' $(1)/files.f > $(2) && \
	  printf '%s\n' $(MUTANT_REPLAY_MODELS) tests/mutant_replay_tb.sv >> $(2)
endef

# $(call replay_compare,FOLDER,GOLDEN_RTL,MUTANT_RTL,NAME): one shell command; exit 0 when
# every output matches in every frame of the vectors
define replay_compare
mkdir -p $(1) && \
	  $(call replay_list,$(2),$(1)/golden.f) && $(call replay_list,$(3),$(1)/mutant.f) && \
	  frames=$$(grep -vc '^#' $(MUTANT_VECTORS)) && \
	  for design in golden mutant; do \
	    $(SIM_RUN) --timescale 1ns/1ps --top mutant_replay_tb -f $(1)/$$design.f \
	      +vectors=$(MUTANT_VECTORS) +outputs=$(1)/$$design.out +internal=$(1)/$$design.internal \
	      > $(1)/$$design.log 2>&1 \
	      || { tail -n 5 $(1)/$$design.log; echo "replay $(4): the $$design run failed"; exit 3; }; \
	    grep -q "^REPLAY DONE: $$frames frames" $(1)/$$design.log \
	      || { tail -n 5 $(1)/$$design.log; echo "replay $(4): the $$design run did not take all $$frames frames"; exit 3; }; \
	  done && \
	  if cmp -s $(1)/golden.out $(1)/mutant.out; then \
	    echo "replay $(4): every output matches in all $$frames frames"; \
	    paste -d' ' $(1)/golden.internal $(1)/mutant.internal | awk '$$3 == "1" { reads++ } $$5 == "1" || $$6 == "1" { taken++ } \
	      $$7 != $$14 { differ++; if ($$4 == "1" || $$11 == "1") both++ } \
	      END { printf "replay $(4): read data returned in %d frames and taken in %d; the read data register differs in %d frames, %d of them with rd_valid_q high\n", reads, taken, differ, both }'; \
	  else \
	    awk 'BEGIN { split("mbr_tready hw_tready eg_tvalid eg_tdata eg_tuser eg_tlast scan_out", name) } \
	         NR == FNR { golden[FNR] = $$0; next } \
	         golden[FNR] != $$0 { split(golden[FNR], value); \
	           for (i = 2; i <= NF; i++) if (value[i] != $$i) { print "replay $(4): frame " $$1 ": " name[i-1] " " value[i] " in the RTL, " $$i " in the mutant" } \
	           exit }' $(1)/golden.out $(1)/mutant.out; \
	    exit 1; \
	  fi
endef

.PHONY: mutant-trace mutant-replay mutant-replay-bad

mutant-trace: $(SYNTH_NETLIST)
	@$(call mutant_copy,$(MUTANT_REPLAY_DIR)/trace,$(MUTANT_CASES)/open/$(MUTANT_REPLAY_NAME).patch)
	@( $(call equiv_mutant_trace,$(MUTANT_REPLAY_DIR)/trace/equiv,$(SYNTH_DIR),$(MUTANT_REPLAY_DIR)/trace/synth) ); \
	  status=$$?; \
	  if [ $$status -ne 1 ] || [ ! -s $(MUTANT_REPLAY_DIR)/trace/equiv/trace.vcd ]; then \
	    echo "mutant-trace: the proof ended with exit $$status and no trace"; exit 1; \
	  fi
	@mkdir -p $(dir $(MUTANT_VECTORS))
	python3 scripts/trace_vectors.py $(MUTANT_REPLAY_DIR)/trace/equiv/trace.vcd $(MUTANT_VECTORS) \
	  $(MUTANT_REPLAY_DIR)/trace/trace_outputs.txt \
	  "First difference of the proof from reset of $(MUTANT_CASES)/open/$(MUTANT_REPLAY_NAME).patch, written by make mutant-trace"

mutant-replay: $(MUTANT_VECTORS)
	@rm -rf $(MUTANT_REPLAY_DIR)/mutant && mkdir -p $(MUTANT_REPLAY_DIR)/mutant && \
	  cp -r $(MUTANT_RTL) $(MUTANT_REPLAY_DIR)/mutant/rtl && \
	  patch -s -F0 -p1 -d $(MUTANT_REPLAY_DIR)/mutant < $(MUTANT_CASES)/open/$(MUTANT_REPLAY_NAME).patch
	@$(call replay_compare,$(MUTANT_REPLAY_DIR)/compare,$(MUTANT_RTL),$(MUTANT_REPLAY_DIR)/mutant/rtl,$(MUTANT_REPLAY_NAME))

mutant-replay-bad: $(MUTANT_VECTORS)
	@rm -rf $(MUTANT_REPLAY_DIR)/bad && mkdir -p $(MUTANT_REPLAY_DIR)/bad && \
	  cp -r $(MUTANT_RTL) $(MUTANT_REPLAY_DIR)/bad/rtl && \
	  patch -s -F0 -p1 -d $(MUTANT_REPLAY_DIR)/bad < $(MUTANT_REPLAY_BAD_PATCH)
	@( $(call replay_compare,$(MUTANT_REPLAY_DIR)/bad/compare,$(MUTANT_RTL),$(MUTANT_REPLAY_DIR)/bad/rtl,$(MUTANT_REPLAY_BAD_NAME)) ); \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then \
	    echo "bad case $(MUTANT_REPLAY_BAD_NAME): the replay comparison fails as it must"; \
	  else \
	    echo "bad case $(MUTANT_REPLAY_BAD_NAME): the replay comparison ended with exit $$status, not 1"; exit 1; \
	  fi

# The same comparison under the bench: every bench run on the RTL and on the mutated RTL,
# with every port recorded at both clock edges and the egress read data register at each
# rising edge. Until a port differs, both copies see the same inputs. It passes when every
# port matches at every edge of every run; the bad case must fail.
MUTANT_BENCH_SRC_a0 := .
MUTANT_BENCH_SRC_d8 := $(D8_SRC_DIR)
MUTANT_BENCH_SRC := $(MUTANT_BENCH_SRC_$(VARIANT))
MUTANT_RECORDS := tests/port_record.sv tests/read_data_record.sv
MUTANT_PORT_NAMES := edge clk rst_n mbr_tvalid mbr_tdata mbr_tuser mbr_tlast hw_tvalid hw_tdata hw_tuser \
                     hw_tlast eg_tready mbr_tready hw_tready eg_tvalid eg_tdata eg_tuser eg_tlast scan_en \
                     scan_in scan_out

# $(call bench_compare,FOLDER,PATCH,NAME): one shell command; exit 0 when every port matches
define bench_compare
rm -rf $(1) && mkdir -p $(1)/src && \
	  cp -r $(addprefix $(MUTANT_BENCH_SRC)/,rtl model tb design.json) $(1)/src/ && \
	  patch -s -F0 -p1 -d $(1)/src < $(2) && \
	  differ=0; \
	  while read -r plus; do \
	    run=$$(echo "$$plus" | sed -e 's/+test=//' -e 's/ +seed=/-/'); \
	    for design in golden mutant; do \
	      if [ $$design = golden ]; then files="$(call b0_bench_files,$(MUTANT_BENCH_SRC))"; \
	      else files="$(patsubst $(MUTANT_BENCH_SRC)/%,$(1)/src/%,$(call b0_bench_files,$(MUTANT_BENCH_SRC)))"; fi; \
	      $(SIM_RUN) --timescale $(TB_TIMESCALE) --top askim_rre_tb $$files $(MUTANT_RECORDS) $$plus $(TB_PERIOD) \
	        +port_record=$(1)/$$run.$$design.ports +read_data_record=$(1)/$$run.$$design.read \
	        > $(1)/$$run.$$design.log 2>&1; \
	    done; \
	    grep -qx 'BENCH PASS' $(1)/$$run.golden.log \
	      || { echo "$(3) $$run: the bench does not pass on the RTL, see $(1)/$$run.golden.log"; exit 3; }; \
	    test -s $(1)/$$run.golden.ports && test -s $(1)/$$run.mutant.ports \
	      || { echo "$(3) $$run: no port record"; exit 3; }; \
	    reads=$$(paste -d' ' $(1)/$$run.golden.read $(1)/$$run.mutant.read \
	      | awk '$$2 != $$4 { count++; if ($$1 == "1" || $$3 == "1") valid++ } END { printf "%d rising edges, %d", count, valid }'); \
	    if cmp -s $(1)/$$run.golden.ports $(1)/$$run.mutant.ports; then \
	      echo "$(3) $$run: ports equal at $$(wc -l < $(1)/$$run.golden.ports) edges; egress read data register differs at $$reads of them with rd_valid_q high"; \
	      rm $(1)/$$run.*.ports $(1)/$$run.*.read; \
	    else \
	      differ=1; \
	      awk 'BEGIN { split("$(MUTANT_PORT_NAMES)", name) } \
	           NR == FNR { golden[FNR] = $$0; next } \
	           golden[FNR] != $$0 { split(golden[FNR], value); \
	             for (i = 2; i <= NF; i++) if (value[i] != $$i) { print "$(3) '"$$run"': edge " $$1 ": " name[i] " " value[i] " in the RTL, " $$i " in the mutant"; exit } }' \
	        $(1)/$$run.golden.ports $(1)/$$run.mutant.ports; \
	    fi; \
	  done < <($(call b0_bench_runs,$(MUTANT_BENCH_SRC))); \
	  exit $$differ
endef

.PHONY: mutant-bench-compare mutant-bench-compare-bad

mutant-bench-compare: $(if $(filter d8,$(VARIANT)),$(D8_DESIGN))
	@$(call bench_compare,$(MUTANT_REPLAY_DIR)/bench,$(MUTANT_CASES)/open/$(MUTANT_REPLAY_NAME).patch,$(MUTANT_REPLAY_NAME))

mutant-bench-compare-bad: $(if $(filter d8,$(VARIANT)),$(D8_DESIGN))
	@( $(call bench_compare,$(MUTANT_REPLAY_DIR)/bench_bad,$(MUTANT_REPLAY_BAD_PATCH),$(MUTANT_REPLAY_BAD_NAME)) ); \
	  status=$$?; \
	  if [ $$status -eq 1 ]; then \
	    echo "bad case $(MUTANT_REPLAY_BAD_NAME): the bench comparison fails as it must"; \
	  else \
	    echo "bad case $(MUTANT_REPLAY_BAD_NAME): the bench comparison ended with exit $$status, not 1"; exit 1; \
	  fi

# Sustained workload over several seeds
# Verilator runs the workload with seeds 1 to 6 on A0's sources at B = 6, 7 and 8 and on B0's
# source copy at B = 6 and 8, and prints each run's figures. A run that does not pass, or
# prints no figure, fails the target. The goal of 950 is judged by sign-off, not here.
WORKLOAD_SEEDS := 1 2 3 4 5 6
WORKLOAD_SEEDS_DIR := $(BUILD)/tests/workload_seeds
WORKLOAD_SEEDS_CASES := a0:6 a0:7 a0:8 b0:6 b0:8

.PHONY: workload-seeds

workload-seeds: b0-source
	@status=0; for case in $(WORKLOAD_SEEDS_CASES); do \
	  stepping=$${case%%:*}; banks=$${case#*:}; \
	  if [ $$stepping = a0 ]; then source=.; else source=$(B0_SRC_DIR); fi; \
	  dir=$(WORKLOAD_SEEDS_DIR)/$$stepping-b$$banks; rm -rf $$dir; mkdir -p $$dir; \
	  sed -E "s/(localparam int NUM_BANKS = )[0-9]+;/\1$$banks;/" $$source/rtl/rre_pkg.sv > $$dir/rre_pkg.sv; \
	  grep -q "localparam int NUM_BANKS = $$banks;" $$dir/rre_pkg.sv || { echo "NUM_BANKS not set in $$dir"; exit 1; }; \
	  files="$$dir/rre_pkg.sv $$(sed -e 's://.*$$::' -e 's:#.*$$::' -e '/^[[:space:]]*$$/d' $$source/rtl/files.f | grep -v 'rre_pkg.sv' | sed "s#^#$$source/#")"; \
	  models="$$source/model/fakeram_256x128.sv $$source/model/fakeregfile_128x64.sv $$source/model/asap7_cells.sv"; \
	  $(VERILATOR_BENCH) --top-module askim_rre_tb -Mdir $$dir/obj -o ../bench \
	    $$files $$models $$source/model/rre_ref_model.sv $$source/tb/askim_rre_tb.sv > $$dir/build.log 2>&1 \
	    || { tail -n 20 $$dir/build.log; echo "$$case: the bench does not build"; exit 1; }; \
	  for seed in $(WORKLOAD_SEEDS); do \
	    log=$$dir/seed$$seed.log; \
	    $$dir/bench +test=workload +seed=$$seed $(TB_PERIOD) > $$log 2>&1; \
	    last=$$(grep -v -e '^- ' -e '^\s*$$' $$log | tail -n 1); \
	    figure=$$(sed -n 's/^FIGURE sustained_beats_per_kcycle //p' $$log); \
	    window=$$(sed -n 's/^workload: fewest in any 1,000 cycles: \([0-9]*\) member.*/\1/p' $$log); \
	    host=$$(sed -n 's/^workload: \([0-9]*\) cycles measured, [0-9]* member and \([0-9]*\) host transfers$$/\2 * 1000 \/ \1/p' $$log); \
	    if [ "$$last" = "BENCH PASS" ] && [ -n "$$figure" ] && [ -n "$$window" ] && [ -n "$$host" ] \
	       && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	      echo "$$stepping at B = $$banks, seed $$seed: $$figure beats per 1,000 cycles on the slower port, fewest member beats in 1,000 cycles $$window, host beats per 1,000 cycles $$(echo "$$host" | bc)"; \
	    else \
	      echo "$$stepping at B = $$banks, seed $$seed: FAIL (see $$log)"; status=1; \
	    fi; \
	  done; \
	done; exit $$status
