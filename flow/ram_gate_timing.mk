# Timing of the RAM clock gates and of the paths into and out of every RAM

.PHONY: ram-gate-timing ram-gate-timing-bad

# Layout under test, D8L's own final layout unless named
GATE_TIMING_DB ?= $(FINAL_DB)
GATE_TIMING_SPEF ?= $(FINAL_SPEF)
GATE_TIMING_DIR ?= $(FLOW_DIR)/ram_gate_timing
GATE_TIMING_CORNERS := ss tt ff
GATE_TIMING_CLASSES := gating_setup gating_hold into_setup into_hold out_setup out_hold lead_min lead_max

# A session reads the layout in seconds, so one still going after ten minutes has hung.
GATE_TIMING_WALL_S := 600

GATE_TIMING_RUN = make $(1) VARIANT=$(VARIANT) GATE_TIMING_DB=$(GATE_TIMING_DB) GATE_TIMING_SPEF=$(GATE_TIMING_SPEF) \
  at commit $(shell git describe --always --dirty --abbrev=7)

# $(call gate_timing_run,SDC,FOLDER,RUN): one session a corner, then the tables and their
# summary in FOLDER. One shell command that passes only if every corner's session passed.
define gate_timing_run
mkdir -p $(2) && status=0 && \
	  for corner in $(GATE_TIMING_CORNERS); do \
	    rm -f $(2)/$$corner.txt; \
	    timeout $(GATE_TIMING_WALL_S) env $(FLOW_ENV) CORNERS=$$corner CHECK_DESIGN=$(GATE_TIMING_DB) \
	      CHECK_SPEF=$(GATE_TIMING_SPEF) CHECK_SDC=$(1) CHECK_OUT=$(2)/$$corner.txt \
	      $(PNR_RUN) scripts/ram_gate_timing.tcl > $(2)/$$corner.log 2>&1; code=$$?; \
	    if [ $$code -eq 124 ]; then echo "FAIL $$corner: the session ran past $(GATE_TIMING_WALL_S) s" >> $(2)/$$corner.log; fi; \
	    if [ $$code -ne 0 ] || ! grep -q '^PASS ram_gate_timing' $(2)/$$corner.log; then status=1; fi; \
	  done; \
	  { echo "# RAM clock gates and RAM paths of $(GATE_TIMING_DB) with $(GATE_TIMING_SPEF)"; \
	    echo "# and $(1), one session a corner. Slacks in ps; clock arrivals midway between early"; \
	    echo "# and late; lead is the mean arrival at the registers that launch into the RAM's"; \
	    echo "# inputs of that clock, less the arrival at its clock pin."; \
	    echo "# Written by $(3)."; \
	    for corner in $(GATE_TIMING_CORNERS); do echo; cat $(2)/$$corner.txt 2>/dev/null || echo "$$corner: no figures"; done; } \
	    > $(2)/ram_gate_timing.txt; \
	  { echo "# Worst of each class (ps) in $(2)/ram_gate_timing.txt"; \
	    echo "# Written by $(3)."; echo; \
	    awk -v classes="$(GATE_TIMING_CLASSES)" -v corners="$(GATE_TIMING_CORNERS)" \
	      'FNR == 1 { corner = toupper(FILENAME); sub(/.*\//, "", corner); sub(/\.TXT$$/, "", corner) } \
	       /^worst of each class/ { inside = 1; next } \
	       inside && NF >= 3 { value[$$1, corner] = $$2; rest = $$0; sub(/^[^ ]+ +[^ ]+ +/, "", rest); where[$$1, corner] = rest } \
	       END { count = split(classes, class_list, " "); corner_count = split(toupper(corners), corner_list, " "); \
	             printf "%-14s", "class"; for (c = 1; c <= corner_count; c++) printf " %8s", corner_list[c]; print ""; \
	             for (i = 1; i <= count; i++) { printf "%-14s", class_list[i]; \
	               for (c = 1; c <= corner_count; c++) { key = class_list[i] SUBSEP corner_list[c]; printf " %8s", (key in value) ? value[key] : "unread" } \
	               print "" } \
	             for (c = 1; c <= corner_count; c++) { print ""; print "worst at " corner_list[c]; \
	               for (i = 1; i <= count; i++) { key = class_list[i] SUBSEP corner_list[c]; \
	                 printf "%-14s %s\n", class_list[i], (key in where) ? where[key] : "unread" } } }' \
	      /dev/null $$(for corner in $(GATE_TIMING_CORNERS); do test -f $(2)/$$corner.txt && echo $(2)/$$corner.txt; done); } \
	    > $(2)/summary.txt; \
	  cat $(2)/summary.txt; echo; \
	  for corner in $(GATE_TIMING_CORNERS); do \
	    grep -E '^(PASS|FAIL)' $(2)/$$corner.log || echo "FAIL $$corner: no verdict, see $(2)/$$corner.log"; \
	  done; \
	  test $$status -eq 0
endef

# Every slack must be positive and every figure read, at every corner.
ram-gate-timing: $$(GATE_TIMING_DB) $$(GATE_TIMING_SPEF) scripts/ram_gate_timing.tcl flow/clock_report.tcl $(FUNC_SDC)
	@$(call gate_timing_run,$(FUNC_SDC),$(GATE_TIMING_DIR),$(call GATE_TIMING_RUN,ram-gate-timing))

# Bad case: the same layout with the clock period cut to 600 ps in a copy of the SDC. It must
# fail on slack, not on an unread figure, and name a RAM clock gate or a RAM pin.
GATE_TIMING_BAD_PERIOD := 600
GATE_TIMING_BAD_DIR := $(GATE_TIMING_DIR)/period_$(GATE_TIMING_BAD_PERIOD)

ram-gate-timing-bad: $$(GATE_TIMING_DB) $$(GATE_TIMING_SPEF) scripts/ram_gate_timing.tcl flow/clock_report.tcl $(FUNC_SDC)
	@mkdir -p $(GATE_TIMING_BAD_DIR)
	@sed -E '/^create_clock /s/-period [0-9.]+/-period $(GATE_TIMING_BAD_PERIOD)/' $(FUNC_SDC) > $(GATE_TIMING_BAD_DIR)/func.sdc
	@grep -q '^create_clock .*-period $(GATE_TIMING_BAD_PERIOD) ' $(GATE_TIMING_BAD_DIR)/func.sdc \
	  || { echo "bad case period $(GATE_TIMING_BAD_PERIOD) ps: no create_clock line to cut in $(FUNC_SDC)"; exit 1; }
	@{ $(call gate_timing_run,$(GATE_TIMING_BAD_DIR)/func.sdc,$(GATE_TIMING_BAD_DIR),$(call GATE_TIMING_RUN,ram-gate-timing-bad)); } \
	  > $(GATE_TIMING_BAD_DIR)/check.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL unread' $(GATE_TIMING_BAD_DIR)/check.log \
	     && grep -qE '^FAIL (gating|into|out)_(setup|hold) [a-z]+: .*(clock_gate\.u_cell/ENA|u_macro/[a-z_]+)' $(GATE_TIMING_BAD_DIR)/check.log; then \
	    echo "bad case period $(GATE_TIMING_BAD_PERIOD) ps: the check fails as it must, $$(grep -c '^FAIL' $(GATE_TIMING_BAD_DIR)/check.log) failures, the worst of each class:"; \
	    sed -n '/^class /,/^$$/p' $(GATE_TIMING_BAD_DIR)/summary.txt; \
	    grep -m 3 '^FAIL gating' $(GATE_TIMING_BAD_DIR)/check.log; grep -m 3 '^FAIL \(into\|out\)' $(GATE_TIMING_BAD_DIR)/check.log; \
	  else \
	    cat $(GATE_TIMING_BAD_DIR)/check.log; \
	    echo "bad case period $(GATE_TIMING_BAD_PERIOD) ps: exit $$status, not a slack failure at a RAM gate or RAM pin"; exit 1; \
	  fi
