# Signal wires in and across D8's bank channels, measured on its routed DEF

CHANNEL_WIRES_DEF ?= $(FINAL_DEF)
CHANNEL_WIRES_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
                      $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
CHANNEL_WIRES_REPORT = $(FLOW_DIR)/channel_wires.txt

.PHONY: channel-wires channel-wires-bad

channel-wires:
	@test -f $(CHANNEL_WIRES_DEF) || { echo "no routed DEF at $(CHANNEL_WIRES_DEF)"; exit 1; }
	@mkdir -p $(dir $(CHANNEL_WIRES_REPORT))
	@set -o pipefail; python3 scripts/channel_wires.py $(CHANNEL_WIRES_DEF) $(CHANNEL_WIRES_LEFS) \
	  | tee $(CHANNEL_WIRES_REPORT)

# The placed DEF has no routing, so the measurement must refuse it.
channel-wires-bad:
	@test -f $(PLACED_DEF) || { echo "no placed DEF at $(PLACED_DEF)"; exit 1; }
	@if python3 scripts/channel_wires.py $(PLACED_DEF) $(CHANNEL_WIRES_LEFS); then \
	  echo "placed DEF without routing: the measurement did not fail"; exit 1; \
	else \
	  echo "placed DEF without routing: the measurement fails as it must"; \
	fi
