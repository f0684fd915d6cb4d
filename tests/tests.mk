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
