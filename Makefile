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

SIGNOFF_CONFIG := signoff/askim_rre.toml
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: all ci test tests signoff signoff-function signoff-early lock

all: place

# own tests of single units and of the whole block
tests: test-map test-crc test-reset-x sim sim-banks

# CI: function checks, own tests, the flow through global placement, equivalence,
# early sign-off of the placed design, floorplan check
ci: lock signoff-function tests place equiv signoff-early check-floorplan

test: ci

lock:
	signoff lock

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

signoff:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full
