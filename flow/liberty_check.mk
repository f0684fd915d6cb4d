# Liberty views against flat timing
# A parent with a flop at every port bit of the block is timed twice at each corner, with
# the block as its Liberty cell and flat with its netlist and SPEF, each in a session of its
# own: setup at SS and hold at FF. The views come from VIEWS_DIR and the layout from LAYOUT,
# as for make views (REV=b0 for B0). The check fails on a port whose slack or arc differs by
# more than the tolerance, on a port that one timing lacks, and on any line it cannot read.

LIBERTY_CHECK_DIR ?= $(dir $(LAYOUT:/=))liberty_check
LIBERTY_ARC_TOLERANCE_PS := 5
LIBERTY_SLACK_TOLERANCE_PS := 10
LIBERTY_CHECK_SDC_a0 := constraints/liberty_parent.sdc
LIBERTY_CHECK_SDC_d8 := constraints/liberty_parent.sdc
LIBERTY_CHECK_SDC_d8f := $(FLOW_DIR_d8f)/liberty_parent.sdc
LIBERTY_CHECK_SDC_d8l := constraints/liberty_parent.sdc
LIBERTY_CHECK_SDC_d8c := constraints/liberty_parent.sdc
LIBERTY_CHECK_SDC := $(LIBERTY_CHECK_SDC_$(VARIANT))
LIBERTY_CHECK_SCRIPTS := scripts/liberty_parent.py scripts/liberty_port_spef.py scripts/liberty_timing.tcl \
                         scripts/liberty_compare.py $(LIBERTY_CHECK_SDC) flow/corners.tcl

# $(call liberty_check_run,VIEWS,FOLDER): the parent, its port nets at each corner, the four
# timings and their comparison into FOLDER/report.txt. One shell command; the comparison's
# exit status is its own.
define liberty_check_run
rm -rf $(2) && mkdir -p $(2) && \
	  $(PYTHON_EXE) scripts/liberty_parent.py $(1)/askim_rre.v $(2)/parent.v --ports $(2)/ports.txt && \
	  for corner in ss ff; do \
	    $(PYTHON_EXE) scripts/liberty_port_spef.py $(1)/askim_rre_$$corner.spef $(2)/ports.txt $(2)/ports_$$corner.spef \
	      || exit 1; \
	    for mode in liberty flat; do \
	      FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) CORNERS=$$corner CHECK_MODE=$$mode CHECK_VIEWS=$(1) \
	      CHECK_PARENT=$(2)/parent.v CHECK_PORTS=$(2)/ports.txt CHECK_PORT_SPEF=$(2)/ports_$$corner.spef \
	      CHECK_SDC=$(LIBERTY_CHECK_SDC) CHECK_OUT=$(2)/$${mode}_$$corner.txt \
	        $(PNR_RUN) scripts/liberty_timing.tcl > $(2)/$${mode}_$$corner.log 2>&1 \
	        || { tail -n 20 $(2)/$${mode}_$$corner.log; echo "timing $$mode $$corner failed, see $(2)/$${mode}_$$corner.log"; exit 1; }; \
	    done; \
	  done && \
	  $(PYTHON_EXE) scripts/liberty_compare.py --ports $(2)/ports.txt --sdc $(LIBERTY_CHECK_SDC) \
	    --arc-tolerance $(LIBERTY_ARC_TOLERANCE_PS) --slack-tolerance $(LIBERTY_SLACK_TOLERANCE_PS) \
	    --corner ss setup $(2)/liberty_ss.txt $(2)/flat_ss.txt --corner ff hold $(2)/liberty_ff.txt $(2)/flat_ff.txt \
	    --report $(2)/report.txt
endef

LIBERTY_CHECK_VIEWS = $(VIEWS_DIR)/askim_rre.v $(VIEWS_DIR)/askim_rre.lef \
                      $(foreach corner,ss ff,$(VIEWS_DIR)/askim_rre_$(corner).lib $(VIEWS_DIR)/askim_rre_$(corner).spef)

# D8F's parent is A0's at D8F's clock.
$(FLOW_DIR_d8f)/liberty_parent.sdc: constraints/liberty_parent.sdc
	@mkdir -p $(@D)
	@sed 's/-period 909 /-period $(D8F_PERIOD_PS) /' $< > $@
	@grep -q -- '-period $(D8F_PERIOD_PS) ' $@ || { echo "no period set in $@"; rm -f $@; exit 1; }

# The views are named as files, not as prerequisites, so that a check of views written
# elsewhere never rebuilds them. make views comes first.
.PHONY: liberty-check liberty-check-bad
liberty-check: $(filter $(BUILD)/%,$(LIBERTY_CHECK_SDC))
	@for file in $(LIBERTY_CHECK_VIEWS); do test -s $$file || { echo "liberty-check: $$file is missing"; exit 1; }; done
	@echo "liberty-check: views $(VIEWS_DIR)"
	@$(call liberty_check_run,$(VIEWS_DIR),$(LIBERTY_CHECK_DIR)/views)

# Bad cases: views of the same layout on which the check must fail by its arcs.
# driving_cell keeps the functional SDC's port drivers. The router leaves them out of the
# model's arcs (its views came out byte for byte the same), so this view is written by
# OpenROAD's timer from the DEF, which counts them. no_derate leaves out the OCV derates,
# written by the router as the real views are.
LIBERTY_BAD_CASE ?= driving_cell
LIBERTY_BAD_DIR = $(LIBERTY_CHECK_DIR)/$(LIBERTY_BAD_CASE)
OPENROAD_TIMER ?= openroad -exit -no_init
liberty-check-bad: $(filter $(BUILD)/%,$(LIBERTY_CHECK_SDC))
	@test -s $(LAYOUT)/askim_rre.odb && test -s $(LAYOUT)/askim_rre.def && test -s $(LAYOUT)/askim_rre.spef \
	  || { echo "liberty-check-bad: $(LAYOUT) holds no routed layout"; exit 1; }
	@for file in $(LIBERTY_CHECK_VIEWS); do test -s $$file || { echo "liberty-check-bad: $$file is missing"; exit 1; }; done
	@rm -rf $(LIBERTY_BAD_DIR) && mkdir -p $(LIBERTY_BAD_DIR)/views
	@case $(LIBERTY_BAD_CASE) in \
	  no_derate) grep -Ev '^[[:space:]]*(set_driving_cell|set_timing_derate)' $(FUNC_SDC);; \
	  driving_cell) cat $(FUNC_SDC);; \
	  *) echo "liberty-check-bad: no case $(LIBERTY_BAD_CASE)" >&2; exit 1;; \
	esac > $(LIBERTY_BAD_DIR)/views/views.sdc
	@cp $(VIEWS_DIR)/askim_rre.v $(VIEWS_DIR)/askim_rre.lef $(LIBERTY_BAD_DIR)/views/
	@for corner in ss ff; do \
	  if [ $(LIBERTY_BAD_CASE) = driving_cell ]; then \
	    FLOW_DIR=$(LIBERTY_BAD_DIR)/views THREADS=$(THREADS) CORNERS=$$corner BAD_LAYOUT=$(LAYOUT) \
	    BAD_SDC=$(LIBERTY_BAD_DIR)/views/views.sdc BAD_VIEWS=$(LIBERTY_BAD_DIR)/views \
	      $(OPENROAD_TIMER) scripts/liberty_bad_view.tcl > $(LIBERTY_BAD_DIR)/views/views_$$corner.log 2>&1; \
	  else \
	    FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) VIEWS_LAYOUT=$(LAYOUT) VIEWS_DIR=$(LIBERTY_BAD_DIR)/views \
	    VIEWS_SDC=$(LIBERTY_BAD_DIR)/views/views.sdc CORNERS=$$corner $(PNR_RUN) flow/views.tcl \
	      > $(LIBERTY_BAD_DIR)/views/views_$$corner.log 2>&1; \
	  fi || { tail -n 20 $(LIBERTY_BAD_DIR)/views/views_$$corner.log; exit 1; }; \
	  test -s $(LIBERTY_BAD_DIR)/views/askim_rre_$$corner.lib || { echo "no bad view at $$corner"; exit 1; }; \
	  cp $(VIEWS_DIR)/askim_rre_$$corner.spef $(LIBERTY_BAD_DIR)/views/askim_rre_$$corner.spef; \
	done
	@{ $(call liberty_check_run,$(LIBERTY_BAD_DIR)/views,$(LIBERTY_BAD_DIR)/check); } \
	  > $(LIBERTY_BAD_DIR)/check.txt 2>&1; status=$$?; \
	  report=$(LIBERTY_BAD_DIR)/check/report.txt; \
	  if [ $$status -ne 0 ] && grep -q '^LIBERTY CHECK FAIL' $$report \
	    && grep -qE '^FAIL .* (setup_arc|hold_arc|clock_to_output_max|clock_to_output_min) ' $$report \
	    && ! grep -q '^FAIL unreadable' $$report; then \
	    echo "bad case $(LIBERTY_BAD_CASE): the check fails as it must"; grep '^worst' $(LIBERTY_BAD_DIR)/check.txt; \
	  else \
	    echo "bad case $(LIBERTY_BAD_CASE): the check did not fail on its arcs (exit $$status)"; \
	    tail -n 20 $(LIBERTY_BAD_DIR)/check.txt; exit 1; \
	  fi
