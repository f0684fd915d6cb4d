# B0 sources, synthesis and proofs; included after flow/flow.mk
# B0_CHANGES=1 gives B0 with change 1 alone.

B0_CHANGES ?= 1 2
B0_BUILD := $(BUILD)/b0
B0_SRC_DIR := $(B0_BUILD)/src
B0_DESIGN := $(B0_SRC_DIR)/design.json
B0_SYNTH_DIR := $(B0_BUILD)/synth
B0_SYNTH_NETLIST := $(B0_SYNTH_DIR)/askim_rre.v
B0_PATCHES = $(foreach change,$(B0_CHANGES),$(wildcard eco/change$(change)_*.patch))
ECO_LISTS = $(foreach change,$(B0_CHANGES),$(wildcard eco/change$(change)_*.eco))
B0_COPIED = $(sort $(shell find rtl model tb -type f)) design.json

.PHONY: b0-inputs b0-changes-present b0-source b0-synth b0-equiv-synth eco-check

b0-source: $(B0_DESIGN)
b0-synth: $(B0_SYNTH_NETLIST)

b0-inputs:

# Each change needs one patch (RTL, reference model and bench) and one list.
b0-changes-present:
	@for change in $(B0_CHANGES); do \
	  test $$(ls eco/change$${change}_*.patch 2>/dev/null | wc -l) -eq 1 \
	    || { echo "change $$change: no single patch eco/change$${change}_*.patch"; exit 1; }; \
	  test $$(ls eco/change$${change}_*.eco 2>/dev/null | wc -l) -eq 1 \
	    || { echo "change $$change: no single list eco/change$${change}_*.eco"; exit 1; }; \
	done

# Patched copy of the A0 sources
# The patches apply in the order of B0_CHANGES, with no fuzz. The copy's design.json names the copied files.
$(B0_BUILD)/source.sha256: b0-inputs b0-changes-present
	$(call inputs_stamp,$@,$(B0_COPIED) $(B0_PATCHES),$(B0_CHANGES))

$(B0_DESIGN): $(B0_BUILD)/source.sha256
	@rm -rf $(B0_SRC_DIR) && mkdir -p $(B0_SRC_DIR)
	@cp -r rtl model tb design.json $(B0_SRC_DIR)/
	@for change in $(B0_CHANGES); do \
	  for patch in $$(ls eco/change$${change}_*.patch); do \
	    patch -p1 -s -F0 --no-backup-if-mismatch -d $(B0_SRC_DIR) < $$patch \
	      || { echo "$$patch does not apply"; rm -f $@; exit 1; }; \
	    echo "applied $$patch"; \
	  done; \
	done
	@sed -i -E 's#"(rtl|model|tb)/#"$(B0_SRC_DIR)/\1/#g' $@
	@echo "B0 sources in $(B0_SRC_DIR), changes $(B0_CHANGES)"

# synthesis of the patched copy, as the flow synthesizes A0
$(B0_SYNTH_DIR)/inputs.sha256: b0-inputs $(B0_DESIGN)
	$(call inputs_stamp,$@,$(sort $(wildcard $(B0_SRC_DIR)/rtl/*)) tools/synth.tcl constraints/func.sdc,$(SYNTH_RUN) $(SYNTH_VERSION))

$(B0_SYNTH_NETLIST): $(B0_SYNTH_DIR)/inputs.sha256
	@find $(B0_SYNTH_DIR) -mindepth 1 -not -name inputs.sha256 -delete
	@sed -e 's#^rtl/#$(B0_SRC_DIR)/rtl/#' $(B0_SRC_DIR)/rtl/files.f > $(B0_SYNTH_DIR)/files.f
	@echo "stage b0 synthesis"
	@TIMEFORMAT='%R'; { time $(SYNTH_RUN) $(B0_SYNTH_DIR) $(B0_SYNTH_DIR)/files.f constraints/func.sdc > $(B0_SYNTH_DIR)/synth.log 2>&1 ; } \
	  2> $(B0_SYNTH_DIR)/seconds.txt || { tail -n 30 $(B0_SYNTH_DIR)/synth.log; rm -f $@; echo "b0 synthesis failed, see $(B0_SYNTH_DIR)/synth.log"; exit 1; }
	@echo "stage b0 synthesis: $$(cat $(B0_SYNTH_DIR)/seconds.txt) s"
	@cat $(B0_SYNTH_DIR)/area.txt

# B0's synthesized netlist against its patched RTL
b0-equiv-synth: $(B0_SYNTH_NETLIST)
	@$(call equiv_synth_proof,$(B0_BUILD)/equiv/synth,$(B0_SYNTH_DIR),$(B0_SYNTH_NETLIST))

# ECO lists against the patches
# The lists of B0_CHANGES, applied as fresh spare cells to A0's synthesized netlist, must
# equal B0's synthesized netlist, which b0-equiv-synth proves against the patched RTL. The
# taps that each list resolved go to taps.txt. The check must fail on a copy of the first
# change's list with one tap moved: change 1's age bit of entries 3 and 1 taken from entries 3
# and 2, or change 2's code bit 2 taken from bit 3.
ECO_CHECK_DIR := $(B0_BUILD)/eco_check
ECO_BAD_CHANGE = $(firstword $(B0_CHANGES))
ECO_BAD_DIR := $(ECO_CHECK_DIR)/bad_case
ECO_BAD_1 := /^connect alone_1\/A2 /s/older_q\[13\]/older_q[14]/
ECO_BAD_2 := /^connect code_02\/B /s/wdata_in\[6\]/wdata_in[7]/

# The spare flops of each change and the registers of the patched RTL that they hold. The
# proof pairs registers one to one, so that a wrong next state shows at once.
ECO_REGISTERS_1 := change1/count_0=u_alloc.loss_count_q[0] change1/count_1=u_alloc.loss_count_q[1] \
                   change1/held_0=u_alloc.oldest_q[0] change1/held_1=u_alloc.oldest_q[1] \
                   change1/held_2=u_alloc.oldest_q[2] change1/held_3=u_alloc.oldest_q[3]
ECO_REGISTERS_2 := change2/sticky=u_cfg_decoder.status_crc_failed_q
ECO_APPLY = python3 scripts/eco_apply.py --registers $(B0_SYNTH_DIR)/registers.tsv \
  $(foreach change,$(B0_CHANGES),$(ECO_REGISTERS_$(change)))

eco-check: $(SYNTH_NETLIST) $(B0_SYNTH_NETLIST) scripts/eco_apply.py b0-changes-present
	@mkdir -p $(ECO_CHECK_DIR)
	@$(ECO_APPLY) $(SYNTH_NETLIST) $(ECO_CHECK_DIR)/askim_rre.v $(ECO_CHECK_DIR)/taps.txt $(ECO_LISTS)
	@$(call equiv_netlist_proof,$(ECO_CHECK_DIR)/proof,$(B0_SYNTH_NETLIST),$(ECO_CHECK_DIR)/askim_rre.v,$(equiv_paired))
	@rm -rf $(ECO_BAD_DIR) && mkdir -p $(ECO_BAD_DIR)
	@sed -e '$(ECO_BAD_$(ECO_BAD_CHANGE))' $(filter eco/change$(ECO_BAD_CHANGE)_%,$(ECO_LISTS)) \
	  > $(ECO_BAD_DIR)/change$(ECO_BAD_CHANGE)_moved_tap.eco
	@! cmp -s $(filter eco/change$(ECO_BAD_CHANGE)_%,$(ECO_LISTS)) $(ECO_BAD_DIR)/change$(ECO_BAD_CHANGE)_moved_tap.eco \
	  || { echo "bad case moved_tap: the list was not changed"; exit 1; }
	@$(ECO_APPLY) $(SYNTH_NETLIST) $(ECO_BAD_DIR)/askim_rre.v $(ECO_BAD_DIR)/taps.txt \
	  $(ECO_BAD_DIR)/change$(ECO_BAD_CHANGE)_moved_tap.eco $(filter-out eco/change$(ECO_BAD_CHANGE)_%,$(ECO_LISTS))
	@( $(call equiv_netlist_proof,$(ECO_BAD_DIR)/proof,$(B0_SYNTH_NETLIST),$(ECO_BAD_DIR)/askim_rre.v,$(equiv_paired)) ) \
	  > $(ECO_BAD_DIR)/proof.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ]; then \
	    echo "bad case moved_tap (change $(ECO_BAD_CHANGE)): the proof fails as it must (exit 1, not equivalent)"; \
	    tail -n 2 $(ECO_BAD_DIR)/proof.log; \
	  else \
	    tail -n 5 $(ECO_BAD_DIR)/proof.log; echo "bad case moved_tap (change $(ECO_BAD_CHANGE)): the proof did not fail (exit $$status)"; exit 1; \
	  fi
