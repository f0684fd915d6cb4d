# B0 testbench runs on the patched copy, included after eco/b0_source.mk

B0_BENCH := $(B0_BUILD)/testbench
B0_BAD_DIR := $(B0_BUILD)/bench_on_a0
B0_BAD_SRC := $(B0_BAD_DIR)/src

# the bench files of a source copy, in the order of tb/tb.mk
b0_bench_files = $(addprefix $(1)/,$(shell sed -e 's://.*$$::' -e 's:#.*$$::' $(1)/rtl/files.f) \
  model/fakeram_256x128.sv model/fakeregfile_128x64.sv model/asap7_cells.sv model/rre_ref_model.sv \
  tb/askim_rre_tb.sv)

# the runs that a source copy's design.json lists, one plusargs entry a line
b0_bench_runs = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1)/design.json

# $(call b0_run_all,SOURCE,FOLDER,COMMAND): every run, judged as tb/tb.mk judges it
define b0_run_all
	@mkdir -p $(2)
	@status=0; while read -r plus; do \
	  run=$$(echo "$$plus" | sed -e 's/+test=//' -e 's/ +seed=/-/'); \
	  log=$(2)/$$run.log; start=$$(date +%s.%N); \
	  $(3) $$plus $(TB_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -e '^- ' -e '^\s*$$' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    printf '%-16s pass  %6.2f s  %s\n' $$run $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    printf '%-16s FAIL  %6.2f s  see %s\n' $$run $$seconds $$log; status=1; \
	  fi; \
	done < <($(call b0_bench_runs,$(1))); exit $$status
endef

.PHONY: b0-sim b0-sim-verilator b0-bench-bad

# every B0 run in the simulator, four-state
b0-sim: $(B0_DESIGN)
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set (tools/tools.mk)"; exit 1; }
	$(call b0_run_all,$(B0_SRC_DIR),$(B0_BENCH)/sim,$(SIM_RUN) --timescale $(TB_TIMESCALE) --top askim_rre_tb $(call b0_bench_files,$(B0_SRC_DIR)))

# every B0 run as sign-off builds and runs the bench
$(B0_BENCH)/verilator/askim_rre_tb: $(B0_DESIGN)
	@mkdir -p $(B0_BENCH)/verilator
	@$(VERILATOR_BENCH) --top-module askim_rre_tb -Mdir $(B0_BENCH)/verilator -o askim_rre_tb \
	  $(call b0_bench_files,$(B0_SRC_DIR)) > $(B0_BENCH)/verilator/build.log 2>&1 \
	  || { tail -n 30 $(B0_BENCH)/verilator/build.log; exit 1; }

b0-sim-verilator: $(B0_BENCH)/verilator/askim_rre_tb
	$(call b0_run_all,$(B0_SRC_DIR),$(B0_BENCH)/verilator/runs,$<)

# The B0 bench on the A0 RTL: the sources with the patches of B0_CHANGES, and then
# the A0 RTL again. Each run that checks a B0 change must fail there, member_priority for
# change 1 and crc_fail and backpressure (whose rebuilds fail their CRC) for change 2.
B0_BAD_RUNS := $(if $(filter 1,$(B0_CHANGES)),member_priority) $(if $(filter 2,$(B0_CHANGES)),crc_fail backpressure)

# The copy is made again on every call, since the recipe reads its file list.
$(B0_BAD_SRC)/design.json: b0-changes-present
	@rm -rf $(B0_BAD_DIR) && mkdir -p $(B0_BAD_SRC)
	@cp -r rtl model tb design.json $(B0_BAD_SRC)/
	@for patch in $(B0_PATCHES); do \
	  patch -p1 -s -F0 --no-backup-if-mismatch -d $(B0_BAD_SRC) < $$patch \
	    || { echo "$$patch does not apply"; exit 1; }; \
	done
	@rm -rf $(B0_BAD_SRC)/rtl && cp -r rtl $(B0_BAD_SRC)/

b0-bench-bad: $(B0_BAD_SRC)/design.json
	@$(VERILATOR_BENCH) --top-module askim_rre_tb -Mdir $(B0_BAD_DIR)/obj -o askim_rre_tb \
	  $(call b0_bench_files,$(B0_BAD_SRC)) > $(B0_BAD_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(B0_BAD_DIR)/build.log; exit 1; }
	@status=0; for run in $(B0_BAD_RUNS); do \
	  log=$(B0_BAD_DIR)/$$run.log; \
	  $(B0_BAD_DIR)/obj/askim_rre_tb +test=$$run $(TB_PERIOD) > $$log 2>&1; \
	  if grep -q '^BENCH FAIL' $$log; then \
	    echo "$$run on A0: fails as it must, $$(grep -c '^ERROR' $$log) errors, first: $$(grep -m 1 '^ERROR' $$log)"; \
	  else \
	    echo "$$run on A0: did not fail (see $$log)"; status=1; \
	  fi; \
	done; exit $$status
