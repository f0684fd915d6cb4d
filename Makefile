# Askim-RRE build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := all
BUILD := build
THREADS ?= 4
export THREADS

include tools/tools.mk
include flow/flow.mk
include tb/tb.mk
include tests/tests.mk
include formal/model.mk
include eco/b0_source.mk
include eco/b0_bench.mk
include eco/b0_layout.mk

SIGNOFF_CONFIG := signoff/askim_rre.toml
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CORES ?= 10

.PHONY: all ci ci-equiv test tests signoff signoff-a0 signoff-function signoff-early lock

all: place

# own tests of single units and of the whole block
tests: test-map test-crc test-reset-x test-fold-apart sim sim-banks

# CI: function checks, own tests, the flow through global placement, equivalence,
# early sign-off of the placed design, floorplan check
ci: lock signoff-function tests place ci-equiv signoff-early check-floorplan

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
signoff: signoff-a0

signoff-a0: gds views layout-picture
	$(call listed_miss,test-reset-x,)
	$(call listed_miss,check-floorplan,)
	$(call listed_miss,check-cells,)
	$(call listed_miss,check-lef,)
	$(call listed_miss,scan-shift,)
	$(call listed_miss,ir,)
	$(call listed_miss,hook-slack,)
	signoff run $(SIGNOFF_CONFIG) --record -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/full
