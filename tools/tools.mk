# Tool commands. Other makefiles speak of synthesis, the router, the simulator and the
# equivalence checker through these variables only.

THREADS ?= 4

# synthesis: tools/synth.tcl OUT_DIR FILE_LIST SDC
SYNTH_RUN = THREADS=$(THREADS) gatesyn tools/synth.tcl
SYNTH_VERSION = $(shell gatesyn --version 2>&1 | head -n 1)

# the router runs the layout scripts; they read OpenROAD's commands
PNR_RUN = laypnr -exit
PNR_VERSION = $(shell laypnr -version 2>&1 | tail -n 1)

# pictures, drawn by OpenROAD's GUI without a display
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit

# the simulator: compile and run in four states
SIM_RUN = poppy sim

# Equivalence
# The checker proves a netlist against a word-level reference, written by synthesis. It
# refuses paths through the build link and inputs in its working folder, so it runs in the
# real folder with its inputs in in/ below it. The synthesized netlist is proved against
# the RTL, with synthesis's inner stages as hints. Those hints reach the synthesized
# netlist only: against the RTL directly, the placed netlist found no relation between the
# registers within 2500 s (tools/logs/equiv_place_direct.txt). So the placed netlist is
# proved against the synthesized one, which closes the chain to the RTL. It has its scan
# chains stitched: scan_en is held at 0 and the scan outputs, which the RTL ties low, are
# taken off both sides.
EQUIV_DIR = $(FLOW_DIR)/equiv
EQUIV_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
                    $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
EQUIV_WALL_S ?= 3600

# $(call equiv_job,FOLDER,EXTRA_LINES[,MODE_LINES]): the job file of one comparison, in
# mode replace unless MODE_LINES name another
define equiv_job
	{ echo "input_paths:"; \
	  echo "  - ['in/askim_rre_ref.v', 'in/askim_rre_ref.v.boxes']"; \
	  echo "  - ['in/askim_rre.v', 'in/askim_rre_ref.v.boxes']"; \
	  echo "verilog_design1_top: 'askim_rre'"; \
	  echo "verilog_design2_top: 'askim_rre'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  $(if $(3),$(3),echo "mode: replace";) \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  $(2) } > $(1)/job.yaml
endef
comma := ,

# $(call equiv_run,FOLDER): only exit 0 is a pass
define equiv_run
	cd $$(realpath $(1)) && TIMEFORMAT='%R' && { time eqcheck --config job.yaml > run.log 2>&1 ; } 2> seconds.txt; \
	  status=$$?; tail -n 5 run.log; echo "equivalence $(notdir $(1)): exit $$status in $$(cat seconds.txt) s"; exit $$status
endef

# $(call equiv_synth_proof,FOLDER,SYNTH_FOLDER,NETLIST): a synthesized netlist against the
# RTL that synthesis read, with its inner stages as hints. One shell command; only exit 0
# is a pass.
define equiv_synth_proof
rm -rf $(1) && mkdir -p $(1)/in && \
	  cp $(2)/reference/askim_rre.v $(1)/in/askim_rre_ref.v && \
	  cp $(2)/reference/askim_rre.v.boxes $(1)/in/askim_rre_ref.v.boxes && \
	  cp $(3) $(1)/in/askim_rre.v && cp -r $(2)/stages $(1)/in/stages && \
	  $(call equiv_job,$(1),echo "hints: ['in/stages']";) && \
	  $(call equiv_run,$(1))
endef

# $(call equiv_mutant_proof,FOLDER,GOLDEN_SYNTH_FOLDER,MUTANT_SYNTH_FOLDER): the netlist of a
# mutated copy of the RTL against the reference of the RTL itself, with the mutant's own
# synthesis stages as hints. Registers are free, so a register that loads in more cycles but
# is never read then still passes. Macros and clock gates are compared at their pins. Only
# exit 0 says that no port can tell the two apart.
define equiv_mutant_proof
rm -rf $(1) && mkdir -p $(1)/in && \
	  cp $(2)/reference/askim_rre.v $(1)/in/askim_rre_ref.v && \
	  cp $(2)/reference/askim_rre.v.boxes $(1)/in/askim_rre_ref.v.boxes && \
	  cp $(3)/askim_rre.v $(1)/in/askim_rre.v && cp -r $(3)/stages $(1)/in/stages && \
	  $(call equiv_job,$(1),echo "hints: ['in/stages']";) && \
	  $(call equiv_run,$(1))
endef

# $(call equiv_mutant_trace,FOLDER,GOLDEN_SYNTH_FOLDER,MUTANT_SYNTH_FOLDER): the proof of
# equiv_mutant_proof from reset (rst_n low for four ticks of clk), which writes the waves of
# its first difference to FOLDER/trace.vcd. The trace's inputs are complete; the values of
# its internal points and outputs are not (witness_complete false in report.json).
equiv_reset_lines = echo "mode: reset"; echo "reset: {rst_n: 0}"; echo "reset_cycles: 4";
define equiv_mutant_trace
rm -rf $(1) && mkdir -p $(1)/in && \
	  cp $(2)/reference/askim_rre.v $(1)/in/askim_rre_ref.v && \
	  cp $(2)/reference/askim_rre.v.boxes $(1)/in/askim_rre_ref.v.boxes && \
	  cp $(3)/askim_rre.v $(1)/in/askim_rre.v && cp -r $(3)/stages $(1)/in/stages && \
	  $(call equiv_job,$(1),echo "hints: ['in/stages']"; echo "trace_vcd: 'trace.vcd'";,$(equiv_reset_lines)) && \
	  $(call equiv_run,$(1))
endef

# $(call equiv_netlist_proof,FOLDER,GOLDEN,NETLIST,EXTRA_LINES): one netlist against another, whose
# word-level reference synthesis writes. One shell command; only exit 0 is a pass. With
# $(equiv_paired) as EXTRA_LINES the registers are paired one to one by instance name.
equiv_paired = echo "registers: paired";
define equiv_netlist_proof
rm -rf $(1) && mkdir -p $(1)/in && \
	  { gatesyn ref --top askim_rre $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	      -o $(1)/in/askim_rre_ref.v $(2) > $(1)/reference.log 2>&1 \
	    || { tail -n 20 $(1)/reference.log; echo "reference of $(2) failed"; exit 4; }; } && \
	  cp $(3) $(1)/in/askim_rre.v && \
	  $(call equiv_job,$(1),$(4)) && \
	  $(call equiv_run,$(1))
endef

.PHONY: equiv equiv-synth equiv-place

# The netlists are named in flow/flow.mk, which comes later.
.SECONDEXPANSION:

equiv: equiv-synth equiv-place

# synthesized netlist against the RTL
equiv-synth: $$(SYNTH_NETLIST)
	@$(call equiv_synth_proof,$(EQUIV_DIR)/synth,$(SYNTH_DIR),$(SYNTH_NETLIST))

# placed netlist, scan stitched and repaired, against the synthesized netlist
equiv-place: $$(PLACED_FUNCTIONAL_NETLIST) $$(SYNTH_NETLIST)
	@rm -rf $(EQUIV_DIR)/place && mkdir -p $(EQUIV_DIR)/place/in
	@gatesyn ref --top askim_rre --remove-port scan_out \
	  $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  -o $(EQUIV_DIR)/place/in/askim_rre_ref.v $(SYNTH_NETLIST) > $(EQUIV_DIR)/place/reference.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/place/reference.log; exit 1; }
	@cp $(PLACED_FUNCTIONAL_NETLIST) $(EQUIV_DIR)/place/in/askim_rre.v
	@$(call equiv_job,$(EQUIV_DIR)/place,echo "constants: {scan_en: 0}";)
	@$(call equiv_run,$(EQUIV_DIR)/place)

# The four tools must be on the path; CI stops at once without them.
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
