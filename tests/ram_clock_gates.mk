# RAM clock gates of D8L, included after tests/tests.mk

# D8C's source copy is made as D8L's; its checks run on its own copy.
RAM_GATES_VARIANT := $(if $(filter d8c,$(VARIANT)),d8c,d8l)
RAM_GATES_SRC := $(SRC_DIR_$(RAM_GATES_VARIANT))
RAM_GATES_DIR := $(BUILD)/tests/ram_clock_gates
RAM_GATES_BAD_PATCH := tests/faults/d8l_bank5_hi_gate_open.patch
RAM_GATES_BAD_PIN := g_bank[5].u_bank.u_sram_hi clk
RAM_GATES_MUTANT_PATCH := tests/faults/d8l_bank_enable_stuck.patch

# A workload run takes seconds, so a run still going after ten minutes has hung.
RAM_GATES_WALL_S := 600

# The bench files of a source copy in the order of tb/tb.mk, listed when the recipe runs, since
# the bad case's copy is made by the recipe itself
ram_clock_files = $$(sed -e 's://.*$$::' -e 's:\#.*$$::' -e '/^[[:space:]]*$$/d' -e 's\#^\#$(1)/\#' $(1)/rtl/files.f) \
  $(addprefix $(1)/,model/fakeram_256x128.sv model/fakeregfile_128x64.sv model/asap7_cells.sv \
  model/rre_ref_model.sv tb/askim_rre_tb.sv)

# $(call ram_clock_run,SOURCE,FOLDER): the workload with the counters bound in, then its table.
# One shell command; exits as the table's script does, or 3 when the simulator fails or hangs.
define ram_clock_run
mkdir -p $(2) && \
	  { timeout $(RAM_GATES_WALL_S) $(SIM_RUN) --timescale $(TB_TIMESCALE) --top askim_rre_tb \
	      $(call ram_clock_files,$(1)) tests/ram_clock_count.sv +test=workload $(TB_PERIOD) \
	      > $(2)/workload.log 2>&1; \
	    status=$$?; \
	    if [ $$status -ne 0 ]; then tail -n 5 $(2)/workload.log; \
	      echo "the workload run ended with exit $$status, see $(2)/workload.log"; exit 3; fi; } && \
	  python3 scripts/ram_clock_table.py $(2)/workload.log $(1)/rtl/rre_pkg.sv | tee $(2)/table.txt; \
	  exit $${PIPESTATUS[0]}
endef

.PHONY: ram-clock-gates ram-clock-gates-bad ram-clock-gates-mutant test-ram-clock-gate

# The workload on D8L's source copy with tests/ram_clock_count.sv bound into both RAM
# wrappers. It counts, at every macro clock pin, the rising edges and the cycles whose port
# enable is high, and scripts/ram_clock_table.py fails unless they fall in the same cycles.
# Each enable is also compared with what the bank's pipeline or the queue's pointers say
# needs the RAM, and a RAM enabled in a cycle that does not need it fails even when its
# edges follow its enable.
ram-clock-gates: $(DESIGN_$(RAM_GATES_VARIANT))
	@$(call ram_clock_run,$(RAM_GATES_SRC),$(RAM_GATES_DIR)/$(RAM_GATES_VARIANT))

# Bad case: bank 5's u_sram_hi with its gate held open must fail by name, and alone. The
# same run, with that pin's count taken out or cut off before the bench's end, must be
# refused as unjudged.
ram-clock-gates-bad: $(DESIGN_$(RAM_GATES_VARIANT))
	@rm -rf $(RAM_GATES_DIR)/bad && mkdir -p $(RAM_GATES_DIR)/bad/src
	@cp -r $(addprefix $(RAM_GATES_SRC)/,rtl model tb) $(RAM_GATES_DIR)/bad/src/
	@patch -s -F0 -p1 -d $(RAM_GATES_DIR)/bad/src < $(RAM_GATES_BAD_PATCH)
	@( $(call ram_clock_run,$(RAM_GATES_DIR)/bad/src,$(RAM_GATES_DIR)/bad) ) > $(RAM_GATES_DIR)/bad/check.txt; \
	  status=$$?; \
	  failed=$$(grep '^FAIL ' $(RAM_GATES_DIR)/bad/check.txt); \
	  if [ $$status -eq 1 ] && [ "$$(echo "$$failed" | wc -l)" -eq 1 ] \
	     && echo "$$failed" | grep -qF 'FAIL $(RAM_GATES_BAD_PIN):'; then \
	    echo "bad case gate held open: the check fails as it must, $$failed"; \
	  else \
	    cat $(RAM_GATES_DIR)/bad/check.txt; \
	    echo "bad case gate held open: exit $$status, not a failure of $(RAM_GATES_BAD_PIN) alone"; exit 1; \
	  fi
	@grep -vF 'RAM_CLOCK askim_rre_tb.dut.$(firstword $(RAM_GATES_BAD_PIN)).' $(RAM_GATES_DIR)/bad/workload.log \
	  > $(RAM_GATES_DIR)/bad/missing.log
	@python3 scripts/ram_clock_table.py $(RAM_GATES_DIR)/bad/missing.log $(RAM_GATES_DIR)/bad/src/rtl/rre_pkg.sv \
	  > $(RAM_GATES_DIR)/bad/missing.txt; \
	  status=$$?; \
	  if [ $$status -eq 2 ] && grep -qF 'CANNOT JUDGE: $(RAM_GATES_BAD_PIN): no count' $(RAM_GATES_DIR)/bad/missing.txt; then \
	    echo "bad case missing count: refused as it must, $$(grep -F 'no count' $(RAM_GATES_DIR)/bad/missing.txt)"; \
	  else \
	    echo "bad case missing count: exit $$status, not refused (see $(RAM_GATES_DIR)/bad/missing.txt)"; exit 1; \
	  fi
	@sed -e '/^BENCH PASS$$/,$$d' $(RAM_GATES_DIR)/bad/workload.log > $(RAM_GATES_DIR)/bad/unfinished.log
	@python3 scripts/ram_clock_table.py $(RAM_GATES_DIR)/bad/unfinished.log $(RAM_GATES_DIR)/bad/src/rtl/rre_pkg.sv \
	  > $(RAM_GATES_DIR)/bad/unfinished.txt; \
	  status=$$?; \
	  if [ $$status -eq 2 ] && grep -qF 'CANNOT JUDGE: the bench run did not finish' $(RAM_GATES_DIR)/bad/unfinished.txt; then \
	    echo "bad case unfinished run: refused as it must"; \
	  else \
	    echo "bad case unfinished run: exit $$status, not refused (see $(RAM_GATES_DIR)/bad/unfinished.txt)"; exit 1; \
	  fi

# Bad case: the bank RAM enable with its read and write term held at 1 clocks every bank RAM
# in every cycle out of reset. The edges still follow the enable, so each bank RAM pin must
# fail on cycles enabled without need alone, and no queue pin may fail. The same run with one
# pin's need count taken out must be refused as unjudged.
ram-clock-gates-mutant: $(DESIGN_$(RAM_GATES_VARIANT))
	@rm -rf $(RAM_GATES_DIR)/mutant && mkdir -p $(RAM_GATES_DIR)/mutant/src
	@cp -r $(addprefix $(RAM_GATES_SRC)/,rtl model tb) $(RAM_GATES_DIR)/mutant/src/
	@patch -s -F0 -p1 -d $(RAM_GATES_DIR)/mutant/src < $(RAM_GATES_MUTANT_PATCH)
	@( $(call ram_clock_run,$(RAM_GATES_DIR)/mutant/src,$(RAM_GATES_DIR)/mutant) ) > $(RAM_GATES_DIR)/mutant/check.txt; \
	  status=$$?; \
	  banks=$$(sed -n 's/^ *localparam int NUM_BANKS = \([0-9]*\);.*/\1/p' $(RAM_GATES_DIR)/mutant/src/rtl/rre_pkg.sv); \
	  failed=$$(grep -c '^FAIL ' $(RAM_GATES_DIR)/mutant/check.txt); \
	  unneeded=$$(grep -cE '^FAIL g_bank\[[0-9]+\]\.u_bank\.u_sram_(lo|hi) clk: [0-9]+ cycles enabled without need$$' \
	    $(RAM_GATES_DIR)/mutant/check.txt); \
	  if [ $$status -eq 1 ] && [ -n "$$banks" ] && [ $$failed -eq $$((2 * banks)) ] && [ $$unneeded -eq $$failed ]; then \
	    echo "bad case bank enable stuck: the check fails as it must on all $$failed bank RAM pins, $$(grep -m 1 '^FAIL ' $(RAM_GATES_DIR)/mutant/check.txt)"; \
	  else \
	    cat $(RAM_GATES_DIR)/mutant/check.txt; \
	    echo "bad case bank enable stuck: exit $$status, $$failed failures, not every bank RAM pin on cycles enabled without need alone"; exit 1; \
	  fi
	@grep -vF 'RAM_NEED askim_rre_tb.dut.g_bank[6].u_bank.u_sram_lo_need ' $(RAM_GATES_DIR)/mutant/workload.log \
	  > $(RAM_GATES_DIR)/mutant/missing.log
	@python3 scripts/ram_clock_table.py $(RAM_GATES_DIR)/mutant/missing.log $(RAM_GATES_DIR)/mutant/src/rtl/rre_pkg.sv \
	  > $(RAM_GATES_DIR)/mutant/missing.txt; \
	  status=$$?; \
	  if [ $$status -eq 2 ] && grep -qF 'CANNOT JUDGE: g_bank[6].u_bank.u_sram_lo clk: no need count' $(RAM_GATES_DIR)/mutant/missing.txt; then \
	    echo "bad case missing need count: refused as it must, $$(grep -F 'no need count' $(RAM_GATES_DIR)/mutant/missing.txt)"; \
	  else \
	    echo "bad case missing need count: exit $$status, not refused (see $(RAM_GATES_DIR)/mutant/missing.txt)"; exit 1; \
	  fi

# Unit test of the two gated wrappers of D8L: with test_enable high every macro clock pin
# rises in every cycle, with it low only in the cycles whose enable is high. The bad case
# runs it on copies of the wrappers whose macros take the free clock, and must see edges in
# idle cycles.
GATE_TEST_DIR := $(RAM_GATES_DIR)/unit
GATE_TEST_WRAPPERS := rtl/rre_sram_256x128.sv rtl/rre_sram_2p_128x64.sv
GATE_TEST_MODELS := rtl/rre_clock_gate.sv model/fakeram_256x128.sv model/fakeregfile_128x64.sv \
                    model/asap7_cells.sv

test-ram-clock-gate: $(DESIGN_$(RAM_GATES_VARIANT))
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(GATE_TEST_DIR)
	@$(SIM_RUN) --timescale 1ns/1ps --top ram_clock_gate_tb \
	  $(addprefix $(RAM_GATES_SRC)/,$(GATE_TEST_MODELS) $(GATE_TEST_WRAPPERS)) tests/ram_clock_gate_tb.sv \
	  > $(GATE_TEST_DIR)/run.log 2>&1; \
	  status=$$?; \
	  result=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(GATE_TEST_DIR)/run.log); \
	  echo "test-ram-clock-gate: $${result:-no result}, $$(grep '^cycles:' $(GATE_TEST_DIR)/run.log)"; \
	  if [ $$status -ne 0 ] || ! echo "$$result" | grep -q ' 0 failed$$'; then \
	    grep -m 5 ERROR $(GATE_TEST_DIR)/run.log; \
	    echo "test-ram-clock-gate failed, see $(GATE_TEST_DIR)/run.log"; exit 1; \
	  fi
	@rm -rf $(GATE_TEST_DIR)/bad && mkdir -p $(GATE_TEST_DIR)/bad/rtl
	@cp $(addprefix $(RAM_GATES_SRC)/,$(GATE_TEST_WRAPPERS)) $(GATE_TEST_DIR)/bad/rtl/
	@patch -s -F0 -p1 -d $(GATE_TEST_DIR)/bad < tests/faults/ungated_ram_wrappers.patch
	@$(SIM_RUN) --timescale 1ns/1ps --top ram_clock_gate_tb \
	  $(addprefix $(RAM_GATES_SRC)/,$(GATE_TEST_MODELS)) $(addprefix $(GATE_TEST_DIR)/bad/,$(GATE_TEST_WRAPPERS)) \
	  tests/ram_clock_gate_tb.sv > $(GATE_TEST_DIR)/bad/run.log 2>&1; \
	  if grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$$' $(GATE_TEST_DIR)/bad/run.log \
	     && grep -q 'rose 1 times with test_enable 0 and enable 0, expected 0' $(GATE_TEST_DIR)/bad/run.log; then \
	    echo "bad case ungated_ram_wrappers: the test fails as it must, $$(grep -m 1 ERROR $(GATE_TEST_DIR)/bad/run.log)"; \
	  else \
	    echo "bad case ungated_ram_wrappers: the test did not see edges in idle cycles (see $(GATE_TEST_DIR)/bad/run.log)"; exit 1; \
	  fi

# The same check on a copy of D8L's sources with one patch applied, for a surviving mutant:
# make ram-clock-gates-patch RAM_GATES_PATCH=tests/cases/mutants/d8l/open/NAME.patch
RAM_GATES_PATCH ?=

.PHONY: ram-clock-gates-patch
ram-clock-gates-patch: $(DESIGN_$(RAM_GATES_VARIANT))
	@test -f "$(RAM_GATES_PATCH)" || { echo "RAM_GATES_PATCH names no file: '$(RAM_GATES_PATCH)'"; exit 1; }
	@rm -rf $(RAM_GATES_DIR)/$(basename $(notdir $(RAM_GATES_PATCH))) && \
	  mkdir -p $(RAM_GATES_DIR)/$(basename $(notdir $(RAM_GATES_PATCH)))/src
	@cp -r $(addprefix $(RAM_GATES_SRC)/,rtl model tb) $(RAM_GATES_DIR)/$(basename $(notdir $(RAM_GATES_PATCH)))/src/
	@patch -s -F0 -p1 -d $(RAM_GATES_DIR)/$(basename $(notdir $(RAM_GATES_PATCH)))/src < $(RAM_GATES_PATCH)
	@$(call ram_clock_run,$(RAM_GATES_DIR)/$(basename $(notdir $(RAM_GATES_PATCH)))/src,$(RAM_GATES_DIR)/$(basename $(notdir $(RAM_GATES_PATCH))))
