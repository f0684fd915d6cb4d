# Testbench runs and the address map test
#
# SIM_RUN is the simulator's compile-and-run command, set in tools/tools.mk.

TB_BUILD := $(BUILD)/testbench
TB_TIMESCALE := 1ns/1ps
TB_PERIOD := +period_ns=0.909

TB_RTL_FILES ?= $(shell sed -e 's://.*$$::' -e 's:#.*$$::' rtl/files.f 2>/dev/null)
TB_MACRO_FILES := model/fakeram_256x128.sv model/fakeregfile_128x64.sv model/asap7_cells.sv
TB_FILES = $(TB_RTL_FILES) $(TB_MACRO_FILES) model/rre_ref_model.sv tb/askim_rre_tb.sv

# one entry per run: test, or test-seed
TB_RUNS := workload crc_fail errors conflicts backpressure reset_traffic reset_stall \
           flush_order discard random-1 random-2 random-3
tb_plusargs = +test=$(word 1,$(subst -, ,$(1))) $(if $(word 2,$(subst -, ,$(1))),+seed=$(word 2,$(subst -, ,$(1))))

# A run passes when its last line (after the simulator's own report) is BENCH PASS
define tb_judge
	@last=$$(grep -v -e '^- ' -e '^\s*$$' $(1) | tail -n 1); \
	if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $(1); then \
	  echo "$(2): pass"; \
	else \
	  echo "$(2): FAIL (see $(1))"; exit 1; \
	fi
endef

VERILATOR_BENCH := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
                   --timescale $(TB_TIMESCALE) -j $(THREADS)

.PHONY: sim sim-verilator sim-banks test-map tb-files

tb-files:
	@test -s rtl/files.f || { echo "rtl/files.f is missing or empty"; exit 1; }
	@for f in $(TB_FILES); do test -f $$f || { echo "missing bench input $$f"; exit 1; }; done

# every run in the simulator, four-state
sim: tb-files
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(TB_BUILD)/sim
	@status=0; for run in $(TB_RUNS); do \
	  test=$${run%%-*}; seed=$${run#*-}; plus="+test=$$test"; \
	  if [ "$$seed" != "$$run" ]; then plus="$$plus +seed=$$seed"; fi; \
	  log=$(TB_BUILD)/sim/$$run.log; start=$$(date +%s.%N); \
	  $(SIM_RUN) --timescale $(TB_TIMESCALE) --top askim_rre_tb $(TB_FILES) $$plus $(TB_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -e '^- ' -e '^\s*$$' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    printf '%-16s pass  %6.1f s  %s\n' $$run $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    printf '%-16s FAIL  %6.1f s  see %s\n' $$run $$seconds $$log; status=1; \
	  fi; \
	done; exit $$status

# every run as sign-off builds and runs the bench
$(TB_BUILD)/verilator/askim_rre_tb: $(TB_FILES) | tb-files
	@mkdir -p $(TB_BUILD)/verilator
	$(VERILATOR_BENCH) --top-module askim_rre_tb -Mdir $(TB_BUILD)/verilator -o askim_rre_tb \
	  $(TB_FILES) > $(TB_BUILD)/verilator/build.log 2>&1 || { tail -n 30 $(TB_BUILD)/verilator/build.log; exit 1; }

sim-verilator: $(TB_BUILD)/verilator/askim_rre_tb
	@status=0; total_start=$$(date +%s.%N); for run in $(TB_RUNS); do \
	  test=$${run%%-*}; seed=$${run#*-}; plus="+test=$$test"; \
	  if [ "$$seed" != "$$run" ]; then plus="$$plus +seed=$$seed"; fi; \
	  log=$(TB_BUILD)/verilator/$$run.log; start=$$(date +%s.%N); \
	  $< $$plus $(TB_PERIOD) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v -e '^- ' -e '^\s*$$' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    printf '%-16s pass  %6.2f s  %s\n' $$run $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    printf '%-16s FAIL  %6.2f s  see %s\n' $$run $$seconds $$log; status=1; \
	  fi; \
	done; \
	printf 'all runs: %.1f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); exit $$status

# The workload at the other accepted bank counts, on build copies of the package
OTHER_BANKS := 7 8
TB_BANKS := $(TB_BUILD)/banks

sim-banks: tb-files
	@test -n "$(SIM_RUN)" || { echo "SIM_RUN is not set (tools/tools.mk)"; exit 1; }
	@status=0; for banks in $(OTHER_BANKS); do \
	  dir=$(TB_BANKS)/b$$banks; mkdir -p $$dir; \
	  sed -E "s/(localparam int NUM_BANKS = )[0-9]+;/\1$$banks;/" rtl/rre_pkg.sv > $$dir/rre_pkg.sv; \
	  grep -q "localparam int NUM_BANKS = $$banks;" $$dir/rre_pkg.sv || { echo "NUM_BANKS not set in $$dir"; exit 1; }; \
	  $(SIM_RUN) --timescale $(TB_TIMESCALE) --top askim_rre_tb $$dir/rre_pkg.sv \
	    $(filter-out rtl/rre_pkg.sv,$(TB_FILES)) +test=workload $(TB_PERIOD) > $$dir/workload.log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^\s*$$' $$dir/workload.log | tail -n 1); \
	  figure=$$(grep '^FIGURE sustained' $$dir/workload.log); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e 'Assertion failed' $$dir/workload.log; then \
	    echo "workload at NUM_BANKS = $$banks: pass, $$figure"; \
	  else \
	    echo "workload at NUM_BANKS = $$banks: FAIL (see $$dir/workload.log)"; status=1; \
	  fi; \
	done; exit $$status

# the address map is a bijection for B = 6, 7 and 8
MAP_RTL ?= rtl/rre_addr_map.sv
TB_MAP := $(TB_BUILD)/map

test-map: tests/map_tb.sv $(MAP_RTL) rtl/rre_pkg.sv
	@status=0; for banks in 6 7 8; do \
	  dir=$(TB_MAP)/b$$banks; mkdir -p $$dir; \
	  sed -E "s/(localparam int NUM_BANKS = )[0-9]+;/\1$$banks;/" rtl/rre_pkg.sv > $$dir/rre_pkg.sv; \
	  grep -q "localparam int NUM_BANKS = $$banks;" $$dir/rre_pkg.sv || { echo "NUM_BANKS not set"; exit 1; }; \
	  $(VERILATOR_BENCH) --top-module map_tb -Mdir $$dir/obj -o ../map_tb \
	    $$dir/rre_pkg.sv $(MAP_RTL) tests/map_tb.sv > $$dir/build.log 2>&1 \
	    || { tail -n 20 $$dir/build.log; exit 1; }; \
	  $$dir/map_tb > $$dir/run.log 2>&1; \
	  last=$$(grep -v -e '^- ' -e '^\s*$$' $$dir/run.log | tail -n 1); \
	  if [ "$$last" = "MAP PASS" ]; then echo "address map, B = $$banks: pass"; \
	  else grep -e 'ERROR' -e 'MAP' $$dir/run.log | head -n 8; echo "address map, B = $$banks: FAIL"; status=1; fi; \
	done; exit $$status
