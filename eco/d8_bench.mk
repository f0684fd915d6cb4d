# D8 testbench runs on D8's source copy, included after eco/b0_bench.mk

D8_BENCH := $(FLOW_DIR_d8)/testbench

.PHONY: d8-sim d8-sim-verilator

# every D8 run in the simulator, four-state
d8-sim: $(D8_DESIGN)
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set (tools/tools.mk)"; exit 1; }
	$(call b0_run_all,$(D8_SRC_DIR),$(D8_BENCH)/sim,$(SIM_RUN) --timescale $(TB_TIMESCALE) --top askim_rre_tb $(call b0_bench_files,$(D8_SRC_DIR)))

# every D8 run as sign-off builds and runs the bench
$(D8_BENCH)/verilator/askim_rre_tb: $(D8_DESIGN)
	@mkdir -p $(D8_BENCH)/verilator
	@$(VERILATOR_BENCH) --top-module askim_rre_tb -Mdir $(D8_BENCH)/verilator -o askim_rre_tb \
	  $(call b0_bench_files,$(D8_SRC_DIR)) > $(D8_BENCH)/verilator/build.log 2>&1 \
	  || { tail -n 30 $(D8_BENCH)/verilator/build.log; exit 1; }

d8-sim-verilator: $(D8_BENCH)/verilator/askim_rre_tb
	$(call b0_run_all,$(D8_SRC_DIR),$(D8_BENCH)/verilator/runs,$<)
