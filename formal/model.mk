# Murphi models of slot life and of the read-modify-write pipeline, run outside CI

BUILD ?= build

MODEL_DIR := $(BUILD)/formal
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_CC := cc -std=c11 -O2 -mcx16
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off --quiet

# Runs: model source, constants changed for the size, covers the size does not reach,
# and an edit of a rule where the run checks a second wording of it
MODEL_RUNS := slot-life slot-life-interface-room pipeline pipeline-stream pipeline-host

MODEL_SOURCE_slot-life := formal/slot_life.m
MODEL_SIZE_slot-life :=
MODEL_SKIP_slot-life :=

# The interface page's room rule for a packet, which the RTL uses, in place of the model's default
MODEL_SOURCE_slot-life-interface-room := formal/slot_life.m
MODEL_SIZE_slot-life-interface-room :=
MODEL_SKIP_slot-life-interface-room := packet waits for completion queue room|packet held that the interface room rule would pass
MODEL_EDIT_slot-life-interface-room := s/>= SLOTS + 1;/>= 1 + not_free_slots();/

MODEL_SOURCE_pipeline := formal/rmw_pipeline.m
MODEL_SIZE_pipeline :=
MODEL_SKIP_pipeline := beat XORed into a window entry|younger member entry issues first|younger host entry issues first|host D stalls|flush waits for host beats

MODEL_SOURCE_pipeline-stream := formal/rmw_pipeline.m
MODEL_SIZE_pipeline-stream := SLOTS=2 PARITY=1 ROWS=2 CMD_DEPTH=2 MEMBER_BUDGET=4 HOST_BUDGET=2
MODEL_SKIP_pipeline-stream := member loses its bank to fold|younger host entry issues first|two jobs queued|host D stalls|flush waits for host beats

MODEL_SOURCE_pipeline-host := formal/rmw_pipeline.m
MODEL_SIZE_pipeline-host := SLOTS=2 PARITY=1 ROWS=2 CMD_DEPTH=2 HOST_BUDGET=4
MODEL_SKIP_pipeline-host := member loses its bank to fold|younger member entry issues first|two jobs queued

# Broken rules: each copy must fail with its message. The first restores the
# plan's fold rule, which the slot life model disproved.
MODEL_BROKEN := fold-into-later-life slot-flush-without-wait \
                slot-outstanding-without-folds merge-in-m no-x-compare bank-free-ignored \
                pipeline-outstanding-without-folds pipeline-flush-without-wait

MODEL_SOURCE_fold-into-later-life := formal/slot_life.m
MODEL_EDIT_fold-into-later-life := /slots\[r\]\.dest_open := false;/d
MODEL_EXPECT_fold-into-later-life := fold made into a later life of its parity slot

MODEL_SOURCE_slot-flush-without-wait := formal/slot_life.m
MODEL_EDIT_slot-flush-without-wait := s/flush_wait := host_count;/flush_wait := 0;/
MODEL_EXPECT_slot-flush-without-wait := host beat accepted after the open record and before the flush was dropped

MODEL_SOURCE_slot-outstanding-without-folds := formal/slot_life.m
MODEL_EDIT_slot-outstanding-without-folds := s/return bump(total, folds_pending(s));/return total;/
MODEL_EXPECT_slot-outstanding-without-folds := folds in flight belong to a receiving or draining parity slot

MODEL_SOURCE_merge-in-m := formal/rmw_pipeline.m
MODEL_EDIT_merge-in-m := s/elsif table_match(b, 2, s, o) then/elsif table_match(b, 2, s, o) | table_match(b, 3, s, o) then/
MODEL_EXPECT_merge-in-m := merge into M finds no matching operation

MODEL_SOURCE_no-x-compare := formal/rmw_pipeline.m
MODEL_EDIT_no-x-compare := s/if table_match(b, 1, s, o) then/if false then/
MODEL_EXPECT_no-x-compare := row read does not hold every accepted beat exactly once

MODEL_SOURCE_bank-free-ignored := formal/rmw_pipeline.m
MODEL_EDIT_bank-free-ignored := s/return !st.banks\[b\].table\[2\].valid;/return true;/
MODEL_EXPECT_bank-free-ignored := bank reads and writes in one cycle

MODEL_SOURCE_pipeline-outstanding-without-folds := formal/rmw_pipeline.m
MODEL_EDIT_pipeline-outstanding-without-folds := s/| (s = PARITY & st.fold_count > 0);/;/
MODEL_EXPECT_pipeline-outstanding-without-folds := beats in the pipeline belong to receiving or draining slots

MODEL_SOURCE_pipeline-flush-without-wait := formal/rmw_pipeline.m
MODEL_SIZE_pipeline-flush-without-wait := SLOTS=2 PARITY=1 ROWS=2 CMD_DEPTH=2 HOST_BUDGET=4
MODEL_EDIT_pipeline-flush-without-wait := s/flush_left := st.host_count - host_passed;/flush_left := 0;/
MODEL_EXPECT_pipeline-flush-without-wait := host beat accepted before the flush was dropped

# Copy of a model: sizes set, listed covers removed (a cover may span lines)
# $(1) source, $(2) NAME=VALUE constants, $(3) covers to remove, $(4) output
define model_copy
	mkdir -p $(MODEL_DIR); \
	awk -v skip_names='$(3)' ' \
	  /^ *cover "/ { name = $$0; sub(/^ *cover "/, "", name); sub(/".*/, "", name); \
	                 if (skip_names != "" && name ~ "^(" skip_names ")$$") skipping = 1 } \
	  !skipping { print } \
	  skipping && /;[ \t]*$$/ { skipping = 0 }' $(1) > $(4); \
	for pair in $(2); do \
	  constant=$${pair%%=*}; value=$${pair#*=}; \
	  grep -q "^  $$constant: " $(4) || { echo "$(4): no constant $$constant"; exit 1; }; \
	  sed -i "s/^  $$constant: .*;/  $$constant: $$value;/" $(4); \
	done
endef

# Generate, compile and run one copy; leaves the exit status in status
# $(1) name
define model_check
	$(RUMUR) $(RUMUR_FLAGS) $(MODEL_DIR)/$(1).m --output $(MODEL_DIR)/$(1).c \
	  > $(MODEL_DIR)/$(1).generate.log 2>&1 \
	  || { cat $(MODEL_DIR)/$(1).generate.log; echo "$(1): the model does not translate"; exit 1; }; \
	$(MODEL_CC) $(MODEL_DIR)/$(1).c -o $(MODEL_DIR)/$(1) -lpthread \
	  > $(MODEL_DIR)/$(1).compile.log 2>&1 \
	  || { tail -20 $(MODEL_DIR)/$(1).compile.log; echo "$(1): the checker does not compile"; exit 1; }; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "$(1): time-out after $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	explored=$$(grep -a -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_DIR)/$(1).log | tr -s ' \t' ' ')
endef

RUMUR := rumur

.PHONY: model model-runs model-broken model-tool

model: model-runs model-broken

model-runs: $(addprefix model-,$(MODEL_RUNS))

model-broken: $(addprefix model-broken-,$(MODEL_BROKEN))

model-tool:
	@command -v $(RUMUR) > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	@command -v $(RUMUR) > /dev/null || { echo "rumur is not installed"; exit 1; }

$(addprefix model-,$(MODEL_RUNS)): model-%: model-tool
	@$(call model_copy,$(MODEL_SOURCE_$*),$(MODEL_SIZE_$*),$(MODEL_SKIP_$*),$(MODEL_DIR)/$*.m); \
	if [ -n '$(MODEL_EDIT_$*)' ]; then \
	  cp $(MODEL_DIR)/$*.m $(MODEL_DIR)/$*.base.m; \
	  sed -i -e '$(MODEL_EDIT_$*)' $(MODEL_DIR)/$*.m; \
	  if cmp -s $(MODEL_DIR)/$*.base.m $(MODEL_DIR)/$*.m; then echo "model $*: the edit does not apply"; exit 1; fi; \
	fi; \
	$(call model_check,$*); \
	echo "model $*:$$explored"; \
	if [ $$status -ne 0 ] || ! grep -a -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  grep -a -A2 'error trace for' $(MODEL_DIR)/$*.log | tail -1; \
	  grep -a 'not hit' $(MODEL_DIR)/$*.log; \
	  echo "model $* failed, see $(MODEL_DIR)/$*.log"; exit 1; \
	fi

$(addprefix model-broken-,$(MODEL_BROKEN)): model-broken-%: model-tool
	@$(call model_copy,$(MODEL_SOURCE_$*),$(MODEL_SIZE_$*),.*,$(MODEL_DIR)/broken-$*.base.m); \
	sed -e '$(MODEL_EDIT_$*)' $(MODEL_DIR)/broken-$*.base.m > $(MODEL_DIR)/broken-$*.m; \
	if cmp -s $(MODEL_DIR)/broken-$*.base.m $(MODEL_DIR)/broken-$*.m; then \
	  echo "broken $*: the edit does not apply"; exit 1; \
	fi; \
	$(call model_check,broken-$*); \
	if [ $$status -ne 0 ] && grep -a -q -F '$(MODEL_EXPECT_$*)' $(MODEL_DIR)/broken-$*.log; then \
	  echo "broken $*: fails as it must ($(MODEL_EXPECT_$*)),$$explored"; \
	else \
	  echo "broken $*: the model did not find the broken rule, see $(MODEL_DIR)/broken-$*.log"; exit 1; \
	fi
