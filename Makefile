# Askim-RRE build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := all
BUILD := build
THREADS ?= 4
export THREADS

include tools/tools.mk
include flow/flow.mk
include flow/liberty_check.mk
include tb/tb.mk
include tests/tests.mk
include tests/ram_clock_gates.mk
include formal/model.mk
include eco/b0_source.mk
include eco/b0_bench.mk
include eco/b0_layout.mk
include eco/d8_bench.mk
include eco/d8_review.mk
include flow/power_split.mk
include flow/ram_gate_timing.mk

SIGNOFF_CONFIG := signoff/askim_rre.toml
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CORES ?= 10

.PHONY: all ci ci-b0 ci-equiv test tests signoff signoff-a0 signoff-b0 signoff-b0-change1 signoff-d8 signoff-d8f signoff-d8l signoff-d8c signoff-function signoff-early lock

all: place

# own tests of single units and of the whole block
tests: test-map test-crc test-reset-x test-reset-drain test-fold-apart sim sim-banks

# CI: function checks, own tests, the flow through global placement, equivalence,
# early sign-off of the placed design, floorplan check, D8F's constraints against D8's,
# D8L's RAM clock gates
ci: lock signoff-function tests place ci-equiv signoff-early check-floorplan ci-b0 check-sdc-d8f ci-d8l

# B0 in CI: its bench in Verilator and on the A0 RTL, its synthesis against its RTL, the ECO
# lists against the patches, and sign-off's design and bench checks of the patched sources.
ci-b0: b0-sim-verilator b0-bench-bad place
	$(call listed_miss,b0-equiv-synth,EQUIV_WALL_S=600)
	$(call listed_miss,eco-check,EQUIV_WALL_S=600)
	signoff run $(SIGNOFF_B0_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/b0_function

# An own check that fails may stand as a listed miss: a row of signoff/pending whose key,
# without a colon, is the check's target. Any other failure stops the run.
define listed_miss
	@$(MAKE) --no-print-directory $(1) $(2) || { \
	  if grep -q '^$(1)[[:space:]]' signoff/pending; then \
	    echo "$(1): listed miss, see signoff/pending"; \
	  else \
	    echo "$(1) failed and signoff/pending does not list it"; exit 1; \
	  fi; }
endef

# CI gives each equivalence proof ten minutes.
ci-equiv: place
	$(call listed_miss,equiv-synth,EQUIV_WALL_S=600)
	$(call listed_miss,equiv-place,EQUIV_WALL_S=600)

test: ci

lock:
	signoff lock

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# Every level from its sources: A0's layout to GDS with its views, the project's own checks
# and the whole sign-off run, then the same for B0. An own check that fails stands as a
# listed miss.
signoff: signoff-a0 signoff-b0 signoff-b0-change1

signoff-a0: gds views layout-picture
	$(call listed_miss,test-reset-x,)
	$(call listed_miss,check-floorplan,)
	$(call listed_miss,check-cells,)
	$(call listed_miss,clock-insertion,)
	$(call listed_miss,clock-insertion-bad,)
	$(call listed_miss,spare-tiles,)
	$(call listed_miss,spare-tiles-bad,)
	$(call listed_miss,check-lef,)
	$(call listed_miss,scan-shift,)
	$(call listed_miss,ir,)
	$(call listed_miss,hook-slack,)
	$(call listed_miss,check-manifest,)
	$(call listed_miss,check-manifest-bad-case,)
	$(call listed_miss,liberty-check,)
	$(call listed_miss,liberty-check-bad,LIBERTY_BAD_CASE=driving_cell)
	$(call listed_miss,liberty-check-bad,LIBERTY_BAD_CASE=no_derate)
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/full

# B0, the respin with both changes: the ECO stage on A0's final layout, its views, the own
# checks of its logic and layout, the layer comparison with A0 below M1, and its whole
# sign-off run.
SIGNOFF_B0_CONFIG := signoff/askim_rre_b0.toml

signoff-b0: b0-gds b0-synth
	@$(MAKE) --no-print-directory views layout-picture REV=b0
	$(call listed_miss,check-lef,REV=b0)
	$(call listed_miss,clock-insertion,REV=b0)
	$(call listed_miss,clock-insertion-bad,REV=b0)
	$(call listed_miss,spare-tiles,REV=b0)
	$(call listed_miss,spare-tiles-bad,REV=b0)
	$(call listed_miss,b0-bench-bad,)
	$(call listed_miss,b0-equiv-synth,)
	$(call listed_miss,eco-check,)
	$(call listed_miss,b0-eco-bad-case,)
	$(call listed_miss,scan-shift,FINAL_NETLIST=$(B0_NETLIST) SCAN_SHIFT_DIR=$(B0_DIR)/scan_shift)
	$(call listed_miss,compare-layers,)
	$(call listed_miss,compare-layers-moved-cell,)
	$(call listed_miss,check-manifest,REV=b0)
	$(call listed_miss,check-manifest-bad-case,REV=b0)
	$(call listed_miss,liberty-check,REV=b0)
	$(call listed_miss,liberty-check-bad,REV=b0 LIBERTY_BAD_CASE=driving_cell)
	$(call listed_miss,liberty-check-bad,REV=b0 LIBERTY_BAD_CASE=no_derate)
	signoff run $(SIGNOFF_B0_CONFIG) --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/b0_full

# B0 with change 1 alone, in a folder of its own: function, logic and timing.
B0_CHANGE1_DIR := $(BUILD)/b0_change1

signoff-b0-change1:
	@$(MAKE) --no-print-directory b0-gds b0-synth B0_CHANGES=1 B0_BUILD=$(B0_CHANGE1_DIR) B0_DIR=$(B0_CHANGE1_DIR)
	signoff run $(SIGNOFF_B0_CONFIG) -D b0=$(B0_CHANGE1_DIR) -D b0_final=$(B0_CHANGE1_DIR)/final \
	  --only function,logic,timing -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/b0_change1

# D8, the derivative at eight banks: its layout to GDS with its views and picture, the
# project's own checks of its layout and the whole sign-off run of its configuration.
# hook-slack is left out, because D8 is synthesized with B0's member priority as ordinary
# logic and has no member_first tie to estimate. Sign-off's slack check times that path.
SIGNOFF_D8_CONFIG := signoff/askim_rre_d8.toml

signoff-d8:
	@$(MAKE) --no-print-directory d8-source gds views layout-picture VARIANT=d8
	$(call listed_miss,check-floorplan,VARIANT=d8)
	$(call listed_miss,check-cells,VARIANT=d8)
	$(call listed_miss,clock-insertion,VARIANT=d8)
	$(call listed_miss,clock-insertion-bad,VARIANT=d8)
	$(call listed_miss,spare-tiles,VARIANT=d8)
	$(call listed_miss,spare-tiles-bad,VARIANT=d8)
	$(call listed_miss,check-lef,VARIANT=d8)
	$(call listed_miss,scan-shift,VARIANT=d8)
	$(call listed_miss,ir,VARIANT=d8)
	$(call listed_miss,liberty-check,VARIANT=d8)
	$(call listed_miss,liberty-check-bad,VARIANT=d8 LIBERTY_BAD_CASE=driving_cell)
	$(call listed_miss,liberty-check-bad,VARIANT=d8 LIBERTY_BAD_CASE=no_derate)
	$(call listed_miss,check-manifest,VARIANT=d8)
	$(call listed_miss,check-manifest-bad-case,VARIANT=d8)
	signoff run $(SIGNOFF_D8_CONFIG) --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/d8_full

# D8F, D8's 1.2 GHz grade in D8's outline: the same as D8, and its LEF held to D8's.
SIGNOFF_D8F_CONFIG := signoff/askim_rre_d8f.toml

signoff-d8f:
	@$(MAKE) --no-print-directory d8f-source gds views layout-picture VARIANT=d8f
	$(call listed_miss,check-floorplan,VARIANT=d8f)
	$(call listed_miss,check-cells,VARIANT=d8f)
	$(call listed_miss,clock-insertion,VARIANT=d8f)
	$(call listed_miss,clock-insertion-bad,VARIANT=d8f)
	$(call listed_miss,spare-tiles,VARIANT=d8f)
	$(call listed_miss,spare-tiles-bad,VARIANT=d8f)
	$(call listed_miss,check-lef,VARIANT=d8f)
	$(call listed_miss,check-lef-d8,VARIANT=d8f)
	$(call listed_miss,scan-shift,VARIANT=d8f)
	$(call listed_miss,ir,VARIANT=d8f)
	$(call listed_miss,liberty-check,VARIANT=d8f)
	$(call listed_miss,liberty-check-bad,VARIANT=d8f LIBERTY_BAD_CASE=driving_cell)
	$(call listed_miss,liberty-check-bad,VARIANT=d8f LIBERTY_BAD_CASE=no_derate)
	$(call listed_miss,check-manifest,VARIANT=d8f)
	$(call listed_miss,check-manifest-bad-case,VARIANT=d8f)
	signoff run $(SIGNOFF_D8F_CONFIG) --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/d8f_full

# D8L, D8 with its RAM clocks gated, in D8's outline: the same as D8, its LEF held to D8's,
# its RAM clock gates checked against their accesses and timed with the RAMs at every corner,
# and its power split by unit and kind.
SIGNOFF_D8L_CONFIG := signoff/askim_rre_d8l.toml

signoff-d8l:
	@$(MAKE) --no-print-directory d8l-source gds views layout-picture VARIANT=d8l
	$(call listed_miss,test-ram-clock-gate,VARIANT=d8l)
	$(call listed_miss,ram-clock-gates,VARIANT=d8l)
	$(call listed_miss,ram-clock-gates-bad,VARIANT=d8l)
	$(call listed_miss,ram-clock-gates-mutant,VARIANT=d8l)
	$(call listed_miss,check-floorplan,VARIANT=d8l)
	$(call listed_miss,check-cells,VARIANT=d8l)
	$(call listed_miss,clock-insertion,VARIANT=d8l)
	$(call listed_miss,clock-insertion-bad,VARIANT=d8l)
	$(call listed_miss,ram-gate-timing,VARIANT=d8l)
	$(call listed_miss,ram-gate-timing-bad,VARIANT=d8l)
	$(call listed_miss,spare-tiles,VARIANT=d8l)
	$(call listed_miss,spare-tiles-bad,VARIANT=d8l)
	$(call listed_miss,check-lef,VARIANT=d8l)
	$(call listed_miss,check-lef-d8,VARIANT=d8l)
	$(call listed_miss,scan-shift,VARIANT=d8l)
	$(call listed_miss,ir,VARIANT=d8l)
	$(call listed_miss,liberty-check,VARIANT=d8l)
	$(call listed_miss,liberty-check-bad,VARIANT=d8l LIBERTY_BAD_CASE=driving_cell)
	$(call listed_miss,liberty-check-bad,VARIANT=d8l LIBERTY_BAD_CASE=no_derate)
	$(call listed_miss,check-manifest,VARIANT=d8l)
	$(call listed_miss,check-manifest-bad-case,VARIANT=d8l)
	signoff run $(SIGNOFF_D8L_CONFIG) --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/d8l_full
	$(call listed_miss,power-split,VARIANT=d8l)
	$(call listed_miss,power-split-bad,VARIANT=d8l)

# D8C, D8L in A0's slot: the same as D8L, with its LEF held to A0's in place of D8's.
SIGNOFF_D8C_CONFIG := signoff/askim_rre_d8c.toml

signoff-d8c:
	@$(MAKE) --no-print-directory d8c-source gds views layout-picture VARIANT=d8c
	$(call listed_miss,test-ram-clock-gate,VARIANT=d8c)
	$(call listed_miss,ram-clock-gates,VARIANT=d8c)
	$(call listed_miss,ram-clock-gates-bad,VARIANT=d8c)
	$(call listed_miss,ram-clock-gates-mutant,VARIANT=d8c)
	$(call listed_miss,check-floorplan,VARIANT=d8c)
	$(call listed_miss,check-cells,VARIANT=d8c)
	$(call listed_miss,clock-insertion,VARIANT=d8c)
	$(call listed_miss,clock-insertion-bad,VARIANT=d8c)
	$(call listed_miss,ram-gate-timing,VARIANT=d8c)
	$(call listed_miss,ram-gate-timing-bad,VARIANT=d8c)
	$(call listed_miss,spare-tiles,VARIANT=d8c)
	$(call listed_miss,spare-tiles-bad,VARIANT=d8c)
	$(call listed_miss,check-lef,VARIANT=d8c)
	$(call listed_miss,check-lef-a0,VARIANT=d8c)
	$(call listed_miss,scan-shift,VARIANT=d8c)
	$(call listed_miss,ir,VARIANT=d8c)
	$(call listed_miss,liberty-check,VARIANT=d8c)
	$(call listed_miss,liberty-check-bad,VARIANT=d8c LIBERTY_BAD_CASE=driving_cell)
	$(call listed_miss,liberty-check-bad,VARIANT=d8c LIBERTY_BAD_CASE=no_derate)
	$(call listed_miss,check-manifest,VARIANT=d8c)
	$(call listed_miss,check-manifest-bad-case,VARIANT=d8c)
	signoff run $(SIGNOFF_D8C_CONFIG) --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/d8c_full
	$(call listed_miss,power-split,VARIANT=d8c)
	$(call listed_miss,power-split-bad,VARIANT=d8c)

# D8L in CI: the wrappers' gates, and every RAM clock pin against its accesses and its
# unit's needs in the workload
ci-d8l: test-ram-clock-gate
	@$(MAKE) --no-print-directory ram-clock-gates ram-clock-gates-bad ram-clock-gates-mutant VARIANT=d8l
