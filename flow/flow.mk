# Layout flow: synthesis, floorplan with scan swap, power grid, placement, clock tree,
# routing, ECO, final database, GDS and hand-off views.
# A stage runs again when the content of its inputs changes: each stage keeps the hashes
# of its inputs in a file that is rewritten only when they differ.

# Variant
# A0 is the block at six banks. D8 is the derivative at eight banks with B0's function, laid
# out by the same scripts from a copy of the sources under its own build folder. D8F is D8's
# 1.2 GHz speed grade, from a copy of its own, in D8's outline and floorplan. D8L is D8 with
# its RAM clocks gated, from a copy of its own with one more patch, in D8's floorplan. D8C is
# D8L in A0's outline, pins, M7 stripes and bumps, from a copy of its own made as D8L's.
VARIANT ?= a0
FLOW_DIR_a0 := $(BUILD)/flow
FLOW_DIR_d8 := $(BUILD)/d8
FLOW_DIR_d8f := $(BUILD)/d8f
FLOW_DIR_d8l := $(BUILD)/d8l
# a study run may take a folder of its own (D8C_DIR=build/d8c_NAME)
D8C_DIR ?= $(BUILD)/d8c
FLOW_DIR_d8c := $(D8C_DIR)
FLOW_DIR := $(FLOW_DIR_$(VARIANT))
ifeq ($(FLOW_DIR),)
$(error VARIANT must be a0, d8, d8f, d8l or d8c, not $(VARIANT))
endif
RTL_FILES = $(shell sed -e 's://.*$$::' -e 's:#.*$$::' rtl/files.f 2>/dev/null)
FLOW_COMMON_d8c := flow/a0_slot.tcl
FLOW_COMMON := flow/platform.tcl $(FLOW_COMMON_$(VARIANT))

# Functional constraints of each variant. The floorplan and power grid scripts know A0, D8
# and D8C; D8F and D8L are laid out as D8, so they are told d8. D8C keeps D8L's constraints.
FUNC_SDC_a0 := constraints/func.sdc
FUNC_SDC_d8 := constraints/func.sdc
FUNC_SDC_d8f := constraints/func_d8f.sdc
FUNC_SDC_d8l := constraints/func_d8l.sdc
FUNC_SDC_d8c := constraints/func_d8l.sdc
FUNC_SDC := $(FUNC_SDC_$(VARIANT))
SCRIPT_VARIANT_a0 := a0
SCRIPT_VARIANT_d8 := d8
SCRIPT_VARIANT_d8f := d8
SCRIPT_VARIANT_d8l := d8
SCRIPT_VARIANT_d8c := d8c

# D8, D8F and D8L sources
# Their function is B0's: RTL, reference model, bench and design description are copied,
# both changes' patches are applied in their order with no fuzz, and NUM_BANKS is set. The
# copy's design.json and files.f name the copied files, for sign-off and synthesis. D8F's
# design.json also takes its period and constraints, D8L's its constraints. D8L's copy takes
# one more patch after those: each RAM's clock gated by its own enable. D8C's copy is made
# as D8L's, with the same patches and constraints.
D8_BANKS := 8
D8_PATCHES := $(wildcard eco/change1_*.patch) $(wildcard eco/change2_*.patch)
D8_COPIED = $(sort $(shell find rtl model tb -type f)) design.json
FILE_LIST_a0 := rtl/files.f
PACKAGE_a0 := rtl/rre_pkg.sv
D8F_PERIOD_NS := 0.833
D8F_PERIOD_PS := 833
DESIGN_EDIT_d8 :=
DESIGN_EDIT_d8f := -e 's@"(period|target)_ns": 0\.909@"\1_ns": $(D8F_PERIOD_NS)@' -e 's@"$(FUNC_SDC_a0)"@"$(FUNC_SDC_d8f)"@'
PERIOD_WORD_d8 :=
PERIOD_WORD_d8f := $(D8F_PERIOD_NS)
DESIGN_EDIT_d8l := -e 's@"$(FUNC_SDC_a0)"@"$(FUNC_SDC_d8l)"@'
PERIOD_WORD_d8l :=
VARIANT_PATCHES_d8l := eco/d8l_ram_clock_gates.patch
DESIGN_EDIT_d8c := $(DESIGN_EDIT_d8l)
PERIOD_WORD_d8c :=
VARIANT_PATCHES_d8c := $(VARIANT_PATCHES_d8l)

# $(call derivative_source,VARIANT,NAME): the source copy of an eight-bank variant in its build folder
define derivative_source
SRC_DIR_$(1) := $$(FLOW_DIR_$(1))/src
DESIGN_$(1) := $$(SRC_DIR_$(1))/design.json
FILE_LIST_$(1) := $$(SRC_DIR_$(1))/files.f
VARIANT_SOURCES_$(1) = $$(sort $$(wildcard $$(SRC_DIR_$(1))/rtl/*))
PACKAGE_$(1) := $$(SRC_DIR_$(1))/rtl/rre_pkg.sv

.PHONY: $(1)-source
$(1)-source: $$(DESIGN_$(1))

$$(FLOW_DIR_$(1))/source.sha256: flow-inputs
	$$(call inputs_stamp,$$@,$$(D8_COPIED) $$(D8_PATCHES) $$(VARIANT_PATCHES_$(1)),$$(D8_BANKS)$$(if $$(PERIOD_WORD_$(1)), $$(PERIOD_WORD_$(1))))

$$(DESIGN_$(1)) $$(FILE_LIST_$(1)) &: $$(FLOW_DIR_$(1))/source.sha256
	@rm -rf $$(SRC_DIR_$(1)) && mkdir -p $$(SRC_DIR_$(1))
	@cp -r rtl model tb design.json $$(SRC_DIR_$(1))/
	@for patch in $$(D8_PATCHES) $$(VARIANT_PATCHES_$(1)); do \
	  patch -p1 -s -F0 --no-backup-if-mismatch -d $$(SRC_DIR_$(1)) < $$$$patch \
	    || { echo "$$$$patch does not apply"; rm -f $$(DESIGN_$(1)); exit 1; }; \
	  echo "applied $$$$patch"; \
	done
	@sed -i -E 's/(localparam int NUM_BANKS = )[0-9]+;/\1$$(D8_BANKS);/' $$(PACKAGE_$(1))
	@grep -q 'localparam int NUM_BANKS = $$(D8_BANKS);' $$(PACKAGE_$(1)) \
	  || { echo "NUM_BANKS not set in $$(PACKAGE_$(1))"; rm -f $$(DESIGN_$(1)); exit 1; }
	@sed -i -E -e 's#"(rtl|model|tb)/#"$$(SRC_DIR_$(1))/\1/#g' $$(DESIGN_EDIT_$(1)) $$(DESIGN_$(1))
	@sed -e 's#^rtl/#$$(SRC_DIR_$(1))/rtl/#' $$(SRC_DIR_$(1))/rtl/files.f > $$(FILE_LIST_$(1))
	@echo "$(2) sources in $$(SRC_DIR_$(1)), $$(D8_BANKS) banks, with $$(D8_PATCHES) $$(VARIANT_PATCHES_$(1))"
endef

$(eval $(call derivative_source,d8,D8))
$(eval $(call derivative_source,d8f,D8F))
$(eval $(call derivative_source,d8l,D8L))
$(eval $(call derivative_source,d8c,D8C))
D8_SRC_DIR := $(SRC_DIR_d8)
D8_DESIGN := $(DESIGN_d8)
FILE_LIST := $(FILE_LIST_$(VARIANT))

SYNTH_DIR := $(FLOW_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/askim_rre.v
FLOORPLAN_DB := $(FLOW_DIR)/floorplan/floorplan.odb
SCAN_DB := $(FLOW_DIR)/scan/scan.odb
PDN_DB := $(FLOW_DIR)/pdn/pdn.odb
PDN_DEF := $(FLOW_DIR)/pdn/pdn.def
PLACED_DB := $(FLOW_DIR)/place/place.odb
PLACED_DEF := $(FLOW_DIR)/place/place.def
PLACED_NETLIST := $(FLOW_DIR)/place/askim_rre.v
PLACED_FUNCTIONAL_NETLIST := $(FLOW_DIR)/place/askim_rre_functional.v
PICTURE := $(FLOW_DIR)/picture/placement.png

# $(call inputs_stamp,STAMP,FILES,WORDS): hashes of FILES and WORDS, written on change only
define inputs_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(1) changed"; fi
endef

# $(call run_stage,NAME,COMMAND): runs a stage with its log and run time in its folder
define run_stage
	@echo "stage $(1)"
	@TIMEFORMAT='%R'; { time $(2) > $(FLOW_DIR)/$(1)/$(1).log 2>&1 ; } 2> $(FLOW_DIR)/$(1)/seconds.txt \
	  || { tail -n 30 $(FLOW_DIR)/$(1)/$(1).log; echo "stage $(1) failed, see $(FLOW_DIR)/$(1)/$(1).log"; exit 1; }
	@echo "stage $(1): $$(cat $(FLOW_DIR)/$(1)/seconds.txt) s"
endef

# Layout settings of D8F
# Its tree stage keeps every port buffer from repair, and in its ECO stage setup repair aims
# at ECO_SETUP_MARGIN_PS and hold repair keeps that much setup slack in hand. The settings
# reach the scripts from the placement on and count among those stages' inputs. With a
# margin of 30 ps the ECO stage ended at +31.6 ps, with 40 at +40.6 and with 60 at +40.4.
LAYOUT_SETTINGS_d8f := KEEP_PORT_BUFFERS=1 ECO_SETUP_MARGIN_PS=40
# D8L's flow repairs the port paths against the reference register that sign-off takes at
# SS (flow/port_reference.tcl), where D8F's flow read 32 ps more slack than sign-off. Its
# port nets are held in the tree stage as D8F's: in d8l-r1 repair replaced the buffer of
# hw_tuser[6] by one 91 um inside, and its Liberty pin then missed flat timing by 5.3 ps.
LAYOUT_SETTINGS_d8l := KEEP_PORT_BUFFERS=1 PORT_REFERENCE_CORNER=ss
# D8C's layout takes D8L's settings and D8F's ECO setup margin of 40 ps: without it, the ECO
# stage of d8c-r4 ended at +4.6 ps at SS.
LAYOUT_SETTINGS_d8c := $(LAYOUT_SETTINGS_d8l) ECO_SETUP_MARGIN_PS=40
LAYOUT_SETTINGS = $(if $(LAYOUT_SETTINGS_$(VARIANT)), $(LAYOUT_SETTINGS_$(VARIANT)))

# D8F's pins are D8's, as D8's released layout d8-r5 has them. The table is written by
# make d8-pin-table from that layout's DEF.
PIN_TABLE_d8f := flow/d8_pins.txt
PIN_TABLE_d8l := flow/d8_pins.txt
# D8C's pins are A0's, as A0's released layout r21 has them (make a0-pin-table).
PIN_TABLE_d8c := flow/a0_pins.txt
PIN_SETTING = $(if $(PIN_TABLE_$(VARIANT)), PIN_TABLE=$(PIN_TABLE_$(VARIANT)))

# D8C's floorplan style (flow/floorplan.tcl), one of the floorplans studied at global route
D8C_FLOORPLAN ?= row
FLOORPLAN_SETTING = $(if $(filter d8c,$(VARIANT)), FLOORPLAN_STYLE=$(D8C_FLOORPLAN))

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_SDC=$(FUNC_SDC) THREADS=$(THREADS) VARIANT=$(SCRIPT_VARIANT_$(VARIANT))$(PIN_SETTING)$(FLOORPLAN_SETTING)$(LAYOUT_SETTINGS)

.PHONY: synth floorplan pdn place picture check-floorplan flow-inputs

synth: $(SYNTH_NETLIST)
floorplan: $(SCAN_DB)
pdn: $(PDN_DB)
place: $(PLACED_DB)
picture: $(PICTURE)

flow-inputs:

# synthesis
$(SYNTH_DIR)/inputs.sha256: flow-inputs $(filter-out rtl/files.f,$(FILE_LIST))
	$(call inputs_stamp,$@,$(FILE_LIST) $(RTL_FILES) $(VARIANT_SOURCES_$(VARIANT)) tools/synth.tcl $(FUNC_SDC),$(SYNTH_RUN) $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@test -s $(FILE_LIST) || { echo "$(FILE_LIST) is missing"; exit 1; }
	@find $(SYNTH_DIR) -mindepth 1 -not -name inputs.sha256 -delete
	$(call run_stage,synth,$(SYNTH_RUN) $(SYNTH_DIR) $(FILE_LIST) $(FUNC_SDC))
	@cat $(SYNTH_DIR)/area.txt

# floorplan, then the scan flop swap on it
$(FLOW_DIR)/floorplan/inputs.sha256: flow-inputs $(SYNTH_NETLIST)
	$(call inputs_stamp,$@,$(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON) $(PIN_TABLE_$(VARIANT)),$(PNR_RUN) $(PNR_VERSION)$(FLOORPLAN_SETTING))

$(FLOORPLAN_DB): $(FLOW_DIR)/floorplan/inputs.sha256
	$(call run_stage,floorplan,$(FLOW_ENV) $(PNR_RUN) flow/floorplan.tcl)
	@cat $(FLOW_DIR)/floorplan/floorplan.txt

$(FLOW_DIR)/scan/inputs.sha256: flow-inputs $(FLOORPLAN_DB)
	$(call inputs_stamp,$@,$(FLOORPLAN_DB) flow/scan_swap.tcl $(FLOW_COMMON),$(PNR_RUN) $(PNR_VERSION))

$(SCAN_DB): $(FLOW_DIR)/scan/inputs.sha256
	$(call run_stage,scan,$(FLOW_ENV) $(PNR_RUN) flow/scan_swap.tcl)
	@head -n 2 $(FLOW_DIR)/scan/scan_swap.txt

# power grid
$(FLOW_DIR)/pdn/inputs.sha256: flow-inputs $(SCAN_DB)
	$(call inputs_stamp,$@,$(SCAN_DB) flow/pdn.tcl $(FLOW_COMMON),$(PNR_RUN) $(PNR_VERSION))

$(PDN_DB): $(FLOW_DIR)/pdn/inputs.sha256
	$(call run_stage,pdn,$(FLOW_ENV) $(PNR_RUN) flow/pdn.tcl)

# placement, scan stitch, spares and repair
$(FLOW_DIR)/place/inputs.sha256: flow-inputs $(PDN_DB)
	$(call inputs_stamp,$@,$(PDN_DB) $(SYNTH_DIR)/dont_touch.txt flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl $(FUNC_SDC) $(FLOW_COMMON),$(PNR_RUN) $(PNR_VERSION)$(LAYOUT_SETTINGS))

$(PLACED_DB): $(FLOW_DIR)/place/inputs.sha256
	$(call run_stage,place,$(FLOW_ENV) $(PNR_RUN) flow/place.tcl)
	@cat $(FLOW_DIR)/place/place.txt

$(PDN_DEF): $(PDN_DB)
$(PLACED_DEF) $(PLACED_NETLIST) $(PLACED_FUNCTIONAL_NETLIST): $(PLACED_DB)

# picture of the placement
$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	@PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$@ $(PICTURE_RUN) flow/picture.tcl > $(@D)/picture.log 2>&1 \
	  || { tail -n 20 $(@D)/picture.log; exit 1; }
	@test -s $@ && echo "picture $@"

# Floorplan and scan check
# It must pass on the placed design and fail on a copy with one pin moved to the wrong side.
CHECK_CASE_DIR := $(FLOW_DIR)/check_cases
# D8C fills A0's die: its utilization at the start of placement is about 58% (57.84 in its
# floorplan study), and its channels under the stripes take their own feeds.
FLOORPLAN_CHECK_SETTINGS_d8c := CHECK_TARGET_UTILIZATION=57.8 CHECK_CHANNEL_FEEDS=1 \
  CHECK_BUMP_COLUMNS="$(shell sed -n 's/^set a0_bump_columns {\(.*\)}/\1/p' flow/a0_slot.tcl)"
FLOORPLAN_CHECK_SETTINGS = $(FLOORPLAN_CHECK_SETTINGS_$(VARIANT))
check-floorplan: $(PLACED_DB) $(PDN_DEF)
	@mkdir -p $(CHECK_CASE_DIR)
	@$(FLOORPLAN_CHECK_SETTINGS) CHECK_DESIGN=$(PLACED_DB) CHECK_START_DEF=$(PDN_DEF) CHECK_PACKAGE=$(PACKAGE_$(VARIANT)) $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|check_floorplan)' $(FLOW_DIR)/check_floorplan.log; \
	  test $$status -eq 0 && grep -q '^check_floorplan: all' $(FLOW_DIR)/check_floorplan.log
	@CASE_IN=$(PLACED_DB) CASE_OUT=$(CHECK_CASE_DIR)/pin_on_wrong_side.odb $(PNR_RUN) tests/cases/pin_on_wrong_side.tcl \
	  > $(CHECK_CASE_DIR)/pin_on_wrong_side.log 2>&1 || { tail -n 20 $(CHECK_CASE_DIR)/pin_on_wrong_side.log; exit 1; }
	@$(FLOORPLAN_CHECK_SETTINGS) CHECK_DESIGN=$(CHECK_CASE_DIR)/pin_on_wrong_side.odb CHECK_START_DEF=$(PDN_DEF) CHECK_PACKAGE=$(PACKAGE_$(VARIANT)) $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(CHECK_CASE_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL pins: .*hw_tdata\[0\]' $(CHECK_CASE_DIR)/check_floorplan.log; then \
	    echo "bad case pin_on_wrong_side: the check fails as it must"; grep '^FAIL' $(CHECK_CASE_DIR)/check_floorplan.log; \
	  else \
	    echo "bad case pin_on_wrong_side: the check did not fail on it (exit $$status)"; exit 1; \
	  fi

# Clock tree, routing, ECO, final database, GDS and hand-off views
CTS_DB := $(FLOW_DIR)/cts/cts.odb
ROUTE_DB := $(FLOW_DIR)/route/route.odb
ECO_DB := $(FLOW_DIR)/eco/eco.odb
FINAL_DIR := $(FLOW_DIR)/final
FINAL_DB := $(FINAL_DIR)/askim_rre.odb
FINAL_DEF := $(FINAL_DIR)/askim_rre.def
FINAL_NETLIST := $(FINAL_DIR)/askim_rre.v
FINAL_SPEF := $(FINAL_DIR)/askim_rre.spef
FINAL_GDS := $(FINAL_DIR)/askim_rre.gds
LATER_COMMON := flow/corners.tcl flow/clock_report.tcl flow/port_reference.tcl

.PHONY: cts route eco final gds views

cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)

# clock tree, with repair after it
$(FLOW_DIR)/cts/inputs.sha256: flow-inputs $(PLACED_DB)
	$(call inputs_stamp,$@,$(PLACED_DB) flow/cts.tcl $(LATER_COMMON) $(FUNC_SDC),$(PNR_RUN) $(PNR_VERSION)$(LAYOUT_SETTINGS))

$(CTS_DB): $(FLOW_DIR)/cts/inputs.sha256
	$(call run_stage,cts,$(FLOW_ENV) $(PNR_RUN) flow/cts.tcl)
	@cat $(FLOW_DIR)/cts/cts.txt $(FLOW_DIR)/cts/clock.txt

# global and detailed routing; detailed routing takes eight threads of its own
$(FLOW_DIR)/route/inputs.sha256: flow-inputs $(CTS_DB)
	$(call inputs_stamp,$@,$(CTS_DB) flow/route.tcl $(LATER_COMMON) $(FUNC_SDC),$(PNR_RUN) $(PNR_VERSION)$(LAYOUT_SETTINGS))

$(ROUTE_DB): $(FLOW_DIR)/route/inputs.sha256
	$(call run_stage,route,$(FLOW_ENV) $(PNR_RUN) flow/route.tcl)
	@cat $(FLOW_DIR)/route/row_crossing.txt $(FLOW_DIR)/route/channel_crossing.txt $(FLOW_DIR)/route/route.txt

# Global route alone, for runs judged there: the route stage's first half, with its results
# in global_route/
GLOBAL_ROUTE_DB := $(FLOW_DIR)/global_route/global_route.odb
.PHONY: global-route
global-route: $(GLOBAL_ROUTE_DB)

$(FLOW_DIR)/global_route/inputs.sha256: flow-inputs $(CTS_DB)
	$(call inputs_stamp,$@,$(CTS_DB) flow/route.tcl $(LATER_COMMON) $(FUNC_SDC),$(PNR_RUN) $(PNR_VERSION)$(LAYOUT_SETTINGS))

$(GLOBAL_ROUTE_DB): $(FLOW_DIR)/global_route/inputs.sha256
	$(call run_stage,global_route,$(FLOW_ENV) ROUTE_STOP=global $(PNR_RUN) flow/route.tcl)
	@cat $(FLOW_DIR)/global_route/row_crossing.txt $(FLOW_DIR)/global_route/channel_crossing.txt $(FLOW_DIR)/global_route/global_route.txt
	@grep -E '^Total |GRT-90(10|11)' $(FLOW_DIR)/global_route/global_route.log | head -n 3 || true

# repair on extracted wires
$(FLOW_DIR)/eco/inputs.sha256: flow-inputs $(ROUTE_DB)
	$(call inputs_stamp,$@,$(ROUTE_DB) flow/eco.tcl $(LATER_COMMON) $(FUNC_SDC),$(PNR_RUN) $(PNR_VERSION)$(LAYOUT_SETTINGS))

$(ECO_DB): $(FLOW_DIR)/eco/inputs.sha256
	$(call run_stage,eco,$(FLOW_ENV) $(PNR_RUN) flow/eco.tcl)
	@cat $(FLOW_DIR)/eco/eco.txt

# fill, final database, DEF, netlist and parasitics
$(FLOW_DIR)/final/inputs.sha256: flow-inputs $(ECO_DB)
	$(call inputs_stamp,$@,$(ECO_DB) flow/final.tcl $(LATER_COMMON) $(FUNC_SDC),$(PNR_RUN) $(PNR_VERSION)$(LAYOUT_SETTINGS))

$(FINAL_DB): $(FLOW_DIR)/final/inputs.sha256
	$(call run_stage,final,$(FLOW_ENV) $(PNR_RUN) flow/final.tcl)
	@cat $(FINAL_DIR)/final.txt $(FINAL_DIR)/clock.txt

$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF): $(FINAL_DB)

# GDS: the DEF with the kit's cell layouts
$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	@$(PYTHON_EXE) flow/gds.py $(FINAL_DEF) $@ > $(FINAL_DIR)/gds.log 2>&1 || { tail -n 20 $(FINAL_DIR)/gds.log; exit 1; }
	@tail -n 1 $(FINAL_DIR)/gds.log

# Hand-off views
# They are written from one layout folder, which holds askim_rre.odb, .def, .v, .spef and
# .gds: the final A0 layout by default, B0's with REV=b0, or any other with LAYOUT=FOLDER.
# The views go beside it, into its parent's views folder.
REV ?= a0
LAYOUT_a0 := $(FINAL_DIR)
LAYOUT_b0 := $(BUILD)/b0/final
LAYOUT ?= $(LAYOUT_$(REV))
VIEWS_DIR = $(dir $(LAYOUT:/=))views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEWS = $(VIEWS_DIR)/askim_rre.gds $(VIEWS_DIR)/askim_rre.lef $(VIEWS_DIR)/askim_rre.v \
        $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/askim_rre_$(corner).lib $(VIEWS_DIR)/askim_rre_$(corner).spef) \
        $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/askim_rre_$(mode).sdc)
views: $(VIEWS)

VIEWS_ENV = FLOW_DIR=$(FLOW_DIR) THREADS=$(THREADS) VIEWS_LAYOUT=$(LAYOUT) VIEWS_DIR=$(VIEWS_DIR)

$(VIEWS_DIR)/askim_rre.gds: $(LAYOUT)/askim_rre.gds
	@mkdir -p $(@D)
	@cp $< $@

# The Liberty views are timed without the port drivers of the functional SDC.
$(VIEWS_DIR)/liberty.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	@grep -v '^[[:space:]]*set_driving_cell' $< > $@

# Liberty for each corner in a session of its own; the slow one also writes LEF and netlist
$(VIEWS_DIR)/askim_rre_%.lib: $(LAYOUT)/askim_rre.odb $(LAYOUT)/askim_rre.spef $(VIEWS_DIR)/liberty.sdc flow/views.tcl flow/corners.tcl
	@$(VIEWS_ENV) VIEWS_SDC=$(VIEWS_DIR)/liberty.sdc CORNERS=$* $(PNR_RUN) flow/views.tcl \
	  > $(VIEWS_DIR)/views_$*.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/views_$*.log; exit 1; }
	@echo "views $*: $(notdir $@)"

$(VIEWS_DIR)/askim_rre.lef $(VIEWS_DIR)/askim_rre.v: $(VIEWS_DIR)/askim_rre_ss.lib

# ASAP7 has one set of extraction rules, so every corner's SPEF holds the same parasitics.
$(VIEWS_DIR)/askim_rre_%.spef: $(LAYOUT)/askim_rre.spef
	@mkdir -p $(@D)
	@cp $< $@

# SDC of each mode, read on the final layout at the slow corner and written out
MODE_SDC_func = $(FUNC_SDC)
MODE_SDC_shift = constraints/shift.sdc
$(VIEWS_DIR)/askim_rre_%.sdc: $(LAYOUT)/askim_rre.odb $(LAYOUT)/askim_rre.spef $$(MODE_SDC_$$*) flow/views_sdc.tcl flow/corners.tcl
	@mkdir -p $(@D)
	@$(VIEWS_ENV) VIEWS_SDC=$(MODE_SDC_$*) VIEWS_OUT=$@ CORNERS=ss $(PNR_RUN) flow/views_sdc.tcl \
	  > $(VIEWS_DIR)/sdc_$*.log 2>&1 || { tail -n 20 $(VIEWS_DIR)/sdc_$*.log; exit 1; }
	@echo "views $*: $(notdir $@)"

# Setup endpoints by path class on a routed layout, timed at SS with the variant's functional
# constraints and propagated clocks as the final stage times them. Every endpoint within
# PATH_WINDOW_PS of failing is listed, with the worst path of each class. The report goes
# into the variant's build folder, since LAYOUT may name a folder that is not ours to write.
PATH_WINDOW_PS ?= 30
PATH_CLASSES_DIR ?= $(FLOW_DIR)/path_classes
.PHONY: path-classes
path-classes: $(LAYOUT)/askim_rre.odb $(LAYOUT)/askim_rre.spef $(FUNC_SDC) scripts/path_classes.tcl scripts/path_classes.py
	@rm -rf $(PATH_CLASSES_DIR) && mkdir -p $(PATH_CLASSES_DIR)
	@FLOW_DIR=$(PATH_CLASSES_DIR) THREADS=$(THREADS) CORNERS=ss PATH_LAYOUT=$(LAYOUT) PATH_SDC=$(FUNC_SDC) \
	  PATH_OUT=$(PATH_CLASSES_DIR) PATH_WINDOW_PS=$(PATH_WINDOW_PS) $(PNR_RUN) scripts/path_classes.tcl \
	  > $(PATH_CLASSES_DIR)/path_classes.log 2>&1 || { tail -n 20 $(PATH_CLASSES_DIR)/path_classes.log; exit 1; }
	@cat $(PATH_CLASSES_DIR)/summary.txt
	@python3 scripts/path_classes.py $(PATH_CLASSES_DIR)/paths.json --window $(PATH_WINDOW_PS) \
	  --table $(PATH_CLASSES_DIR)/classes.txt --worst $(PATH_CLASSES_DIR)/worst_paths.txt

# D8F's functional constraints are D8's at 833 ps. They may differ from constraints/func.sdc
# only in the title line, the period and the scan ports' 40% of it. The check must fail on a
# copy with the member input budget changed.
SDC_CASE_DIR := $(BUILD)/sdc_cases
.PHONY: check-sdc-d8f
check-sdc-d8f: $(FUNC_SDC_a0) $(FUNC_SDC_d8f) scripts/check_sdc_period.py
	@python3 scripts/check_sdc_period.py $(FUNC_SDC_a0) $(FUNC_SDC_d8f) --period 909 $(D8F_PERIOD_PS) --share 40
	@mkdir -p $(SDC_CASE_DIR)
	@sed 's/-max 380 \$$member_inputs/-max 350 $$member_inputs/' $(FUNC_SDC_d8f) > $(SDC_CASE_DIR)/member_budget.sdc
	@cmp -s $(FUNC_SDC_d8f) $(SDC_CASE_DIR)/member_budget.sdc && { echo "bad case member_budget: the copy was not changed"; exit 1; } || true
	@python3 scripts/check_sdc_period.py $(FUNC_SDC_a0) $(SDC_CASE_DIR)/member_budget.sdc --period 909 $(D8F_PERIOD_PS) --share 40 \
	  > $(SDC_CASE_DIR)/member_budget.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL line [0-9]*: .*-max 350 .member_inputs' $(SDC_CASE_DIR)/member_budget.log; then \
	    echo "bad case member_budget: the check fails as it must"; grep '^FAIL' $(SDC_CASE_DIR)/member_budget.log; \
	  else \
	    echo "bad case member_budget: the check did not fail on it (exit $$status)"; exit 1; \
	  fi

# D8's pin table for D8F, from D8's final DEF (make d8-pin-table VARIANT=d8), which must be
# the DEF that runs/views_d8.csv lists.
.PHONY: d8-pin-table
d8-pin-table: $(FLOW_DIR_d8)/final/askim_rre.def scripts/pin_table.py
	@run=$$(awk -F, -v sum=$$(sha256sum < $< | cut -d' ' -f1) '$$1 == "askim_rre.def" && $$3 == sum { print $$4 }' runs/views_d8.csv); \
	  test -n "$$run" || { echo "$< is not the DEF of runs/views_d8.csv"; exit 1; }; \
	  python3 scripts/pin_table.py $< --source "D8's released layout $$run, as runs/views_d8.csv lists it" --out $(PIN_TABLE_d8f)

# A0's pin table for D8C, from A0's final DEF (make a0-pin-table), which must be the DEF that
# runs/views_a0.csv lists.
.PHONY: a0-pin-table
a0-pin-table: $(FLOW_DIR_a0)/final/askim_rre.def scripts/pin_table.py
	@run=$$(awk -F, -v sum=$$(sha256sum < $< | cut -d' ' -f1) '$$1 == "askim_rre.def" && $$3 == sum { print $$4 }' runs/views_a0.csv); \
	  test -n "$$run" || { echo "$< is not the DEF of runs/views_a0.csv"; exit 1; }; \
	  python3 scripts/pin_table.py $< --source "A0's released layout $$run, as runs/views_a0.csv lists it" --out $(PIN_TABLE_d8c)

# LEF check: pin sides and layers, the open M7 stripes and the M9 supply pins
# It must pass on the views' LEF and fail on each of three copies with one fault.
LEF_CASE_DIR = $(VIEWS_DIR)/lef_cases
.PHONY: check-lef
check-lef: $(VIEWS_DIR)/askim_rre.lef $(LAYOUT)/askim_rre.def
	@$(PYTHON_EXE) scripts/check_lef.py $< $(LAYOUT)/askim_rre.def > $(VIEWS_DIR)/check_lef.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|check_lef)' $(VIEWS_DIR)/check_lef.log; \
	  test $$status -eq 0 && grep -q '^check_lef: all' $(VIEWS_DIR)/check_lef.log
	@mkdir -p $(LEF_CASE_DIR)
	@$(PYTHON_EXE) tests/cases/lef_faults.py $< $(LEF_CASE_DIR)
	@for fault in pin_on_east_edge m7_closed supply_on_m8; do \
	  case $$fault in \
	    pin_on_east_edge) expected='^FAIL pins host-write: .*hw_tdata\[0\]';; \
	    m7_closed) expected='^FAIL m7 stripes open';; \
	    supply_on_m8) expected='^FAIL supply VDD';; \
	  esac; \
	  $(PYTHON_EXE) scripts/check_lef.py $(LEF_CASE_DIR)/$$fault.lef $(LAYOUT)/askim_rre.def > $(LEF_CASE_DIR)/$$fault.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "$$expected" $(LEF_CASE_DIR)/$$fault.log; then \
	    echo "bad case $$fault: the check fails as it must"; grep '^FAIL' $(LEF_CASE_DIR)/$$fault.log; \
	  else \
	    echo "bad case $$fault: the check did not fail on it (exit $$status)"; exit 1; \
	  fi; \
	done

# D8F against D8's LEF
# D8F takes D8's place on the chip, so its LEF must have D8's size, the same pins in the same
# order with the same direction, layers and shapes, and the same M7 obstructions around the
# bus stripes. D8's LEF is the one that D8's flow writes, built here when it is missing (a
# whole D8 layout in a clean checkout), and it must be the released one of runs/views_d8.csv.
# That fingerprint alone could only tell that two files differ, so the comparison reads both.
# It must fail on a copy of the variant's LEF with one pin moved, and name that pin.
D8_LEF ?= $(FLOW_DIR_d8)/views/askim_rre.lef
D8_MANIFEST := runs/views_d8.csv
LEF_MOVED_PIN := eg_tvalid
.PHONY: check-lef-d8
check-lef-d8: $(VIEWS_DIR)/askim_rre.lef $(D8_MANIFEST) scripts/compare_lef.py tests/cases/lef_pin_moved.py
	@test -s $(D8_LEF) || $(MAKE) --no-print-directory $(D8_LEF) VARIANT=d8 REV=a0 LAYOUT=$(FLOW_DIR_d8)/final
	@python3 scripts/compare_lef.py $(D8_LEF) $< --reference-manifest $(D8_MANIFEST) \
	  > $(VIEWS_DIR)/check_lef_d8.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|compare_lef)' $(VIEWS_DIR)/check_lef_d8.log; \
	  test $$status -eq 0 && grep -q '^compare_lef: all' $(VIEWS_DIR)/check_lef_d8.log
	@mkdir -p $(LEF_CASE_DIR)
	@python3 tests/cases/lef_pin_moved.py $< $(LEF_CASE_DIR)/pin_moved.lef $(LEF_MOVED_PIN)
	@python3 scripts/compare_lef.py $(D8_LEF) $(LEF_CASE_DIR)/pin_moved.lef --reference-manifest $(D8_MANIFEST) \
	  > $(LEF_CASE_DIR)/pin_moved.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL pin $(LEF_MOVED_PIN):' $(LEF_CASE_DIR)/pin_moved.log; then \
	    echo "bad case pin_moved: the check fails as it must"; grep '^FAIL' $(LEF_CASE_DIR)/pin_moved.log; \
	  else \
	    echo "bad case pin_moved: the check did not fail on $(LEF_MOVED_PIN) (exit $$status)"; exit 1; \
	  fi

# D8C against A0's LEF
# D8C takes A0's slot, so its LEF must have A0's outline, the same pins in the same order
# with the same direction, use, layers, shapes and places (the supply pins, A0's M9 straps,
# among them) and the same M7 obstructions around the bus stripes. A0's LEF is the one that
# A0's flow writes, built here when it is missing, and it must be the released one of
# runs/views_a0.csv. The check also says whether the two files are the same byte for byte
# and, if not, which lines differ. It must fail on a copy of D8C's LEF with one pin moved,
# naming that pin, and on one with a stripe moved.
A0_LEF ?= $(FLOW_DIR_a0)/views/askim_rre.lef
A0_MANIFEST := runs/views_a0.csv
.PHONY: check-lef-a0
check-lef-a0: $(VIEWS_DIR)/askim_rre.lef $(A0_MANIFEST) scripts/compare_lef.py tests/cases/lef_pin_moved.py tests/cases/lef_stripe_moved.py
	@test -s $(A0_LEF) || $(MAKE) --no-print-directory $(A0_LEF) VARIANT=a0 REV=a0 LAYOUT=$(FLOW_DIR_a0)/final
	@python3 scripts/compare_lef.py $(A0_LEF) $< --reference-manifest $(A0_MANIFEST) \
	  > $(VIEWS_DIR)/check_lef_a0.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|compare_lef)' $(VIEWS_DIR)/check_lef_a0.log; \
	  test $$status -eq 0 && grep -q '^compare_lef: all' $(VIEWS_DIR)/check_lef_a0.log
	@if cmp -s $(A0_LEF) $<; then echo "byte for byte: $< is A0's LEF"; \
	  else echo "byte for byte: $< differs from A0's LEF in $$(diff $(A0_LEF) $< | grep -c '^[<>]') lines:"; \
	    diff $(A0_LEF) $< | head -n 20; fi
	@mkdir -p $(LEF_CASE_DIR)
	@python3 tests/cases/lef_pin_moved.py $< $(LEF_CASE_DIR)/a0_pin_moved.lef $(LEF_MOVED_PIN)
	@python3 scripts/compare_lef.py $(A0_LEF) $(LEF_CASE_DIR)/a0_pin_moved.lef --reference-manifest $(A0_MANIFEST) \
	  > $(LEF_CASE_DIR)/a0_pin_moved.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL pin $(LEF_MOVED_PIN):' $(LEF_CASE_DIR)/a0_pin_moved.log; then \
	    echo "bad case pin_moved: the check fails as it must"; grep '^FAIL' $(LEF_CASE_DIR)/a0_pin_moved.log; \
	  else \
	    echo "bad case pin_moved: the check did not fail on $(LEF_MOVED_PIN) (exit $$status)"; exit 1; \
	  fi
	@python3 tests/cases/lef_stripe_moved.py $< $(LEF_CASE_DIR)/a0_stripe_moved.lef
	@python3 scripts/compare_lef.py $(A0_LEF) $(LEF_CASE_DIR)/a0_stripe_moved.lef --reference-manifest $(A0_MANIFEST) \
	  > $(LEF_CASE_DIR)/a0_stripe_moved.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL m7 obstructions' $(LEF_CASE_DIR)/a0_stripe_moved.log; then \
	    echo "bad case stripe_moved: the check fails as it must"; grep '^FAIL' $(LEF_CASE_DIR)/a0_stripe_moved.log; \
	  else \
	    echo "bad case stripe_moved: the check did not fail on the moved stripe (exit $$status)"; exit 1; \
	  fi

# Manifest of the released views
# The views stay out of git. Their manifest runs/views_REV.csv is committed in their place,
# with the layout's run given as RUN (RUN=r20) and the commit taken from git. It also holds
# the layout's DEF, which is no view but shows that a rebuild gives the same layout.
MANIFEST_FILES = $(VIEWS) $(LAYOUT)/askim_rre.def
MANIFEST_NAME = $(if $(filter d8 d8f d8l d8c,$(VARIANT)),$(VARIANT),$(REV))
MANIFEST = runs/views_$(MANIFEST_NAME).csv
RUN ?=
.PHONY: manifest
manifest: $(MANIFEST_FILES)
	@test -n "$(RUN)" || { echo "manifest: name the layout's run, as in RUN=r20"; exit 1; }
	@$(PYTHON_EXE) scripts/views_manifest.py --rev $(MANIFEST_NAME) --run $(RUN) --out $(MANIFEST) $(MANIFEST_FILES)

# Rebuilt views against the committed manifest runs/views_REV.csv (views_d8.csv for D8,
# views_d8f.csv for D8F, or MANIFEST=FILE): same names, sizes and SHA-256. The check must
# fail on a copy of the views with one byte of the functional SDC changed.
MANIFEST_CASE_DIR = $(VIEWS_DIR)/manifest_case
.PHONY: check-manifest check-manifest-bad-case
check-manifest: $(MANIFEST_FILES)
	@python3 scripts/check_manifest.py $(MANIFEST) $(MANIFEST_FILES) > $(VIEWS_DIR)/check_manifest.log 2>&1; status=$$?; \
	  cat $(VIEWS_DIR)/check_manifest.log; \
	  test $$status -eq 0 && grep -q '^check_manifest: all' $(VIEWS_DIR)/check_manifest.log

check-manifest-bad-case: $(MANIFEST_FILES)
	@rm -rf $(MANIFEST_CASE_DIR) && mkdir -p $(MANIFEST_CASE_DIR)
	@cp $(MANIFEST_FILES) $(MANIFEST_CASE_DIR)/
	@sed -i '0,/set_load/s/set_load/set_load /' $(MANIFEST_CASE_DIR)/askim_rre_func.sdc
	@cmp -s $(VIEWS_DIR)/askim_rre_func.sdc $(MANIFEST_CASE_DIR)/askim_rre_func.sdc \
	  && { echo "bad case changed_sdc: the copy was not changed"; exit 1; } || true
	@python3 scripts/check_manifest.py $(MANIFEST) $(addprefix $(MANIFEST_CASE_DIR)/,$(notdir $(MANIFEST_FILES))) \
	  > $(MANIFEST_CASE_DIR)/check_manifest.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL askim_rre_func.sdc' $(MANIFEST_CASE_DIR)/check_manifest.log; then \
	    echo "bad case changed_sdc: the check fails as it must"; grep '^FAIL' $(MANIFEST_CASE_DIR)/check_manifest.log; \
	  else \
	    echo "bad case changed_sdc: the check did not fail on it (exit $$status)"; exit 1; \
	  fi

# Picture of the layout, cells coloured by unit: a large one for runs/ and a small one for
# the README
PICTURE_DIR = $(dir $(LAYOUT:/=))picture
LAYOUT_PICTURE = $(PICTURE_DIR)/layout.png
LAYOUT_PICTURE_SMALL = $(PICTURE_DIR)/layout_small.png
PICTURE_NAME = $(shell echo $(if $(filter d8 d8f d8l d8c,$(VARIANT)),$(VARIANT),$(REV)) | tr a-z A-Z)
PICTURE_TITLE = askim_rre $(PICTURE_NAME), $(if $(RUN),layout $(RUN),commit $(shell git rev-parse --short HEAD))
.PHONY: layout-picture
layout-picture: $(LAYOUT_PICTURE) $(LAYOUT_PICTURE_SMALL)

$(LAYOUT_PICTURE) $(LAYOUT_PICTURE_SMALL) &: $(LAYOUT)/askim_rre.def flow/layout_picture.py
	@mkdir -p $(PICTURE_DIR)
	@$(PYTHON_EXE) flow/layout_picture.py $< "$(PICTURE_TITLE)" $(LAYOUT_PICTURE):2800 $(LAYOUT_PICTURE_SMALL):700 \
	  > $(PICTURE_DIR)/layout.log 2>&1 || { tail -n 20 $(PICTURE_DIR)/layout.log; exit 1; }
	@cat $(PICTURE_DIR)/layout.log

# Layer comparison of the two steppings
# B0 changes metal only, so every GDS layer below M1 must be the same as A0's. The check
# must fail on a copy of A0 with one cell moved by one site (compare-layers-moved-cell).
A0_GDS ?= $(LAYOUT_a0)/askim_rre.gds
B0_GDS ?= $(LAYOUT_b0)/askim_rre.gds
COMPARE_DIR := $(BUILD)/compare
.PHONY: compare-layers compare-layers-moved-cell
compare-layers: $(A0_GDS) $(B0_GDS)
	@mkdir -p $(COMPARE_DIR)
	@$(PYTHON_EXE) scripts/compare_layers.py $(A0_GDS) $(B0_GDS) > $(COMPARE_DIR)/compare.log 2>&1; status=$$?; \
	  grep -E '^ *[0-9]+/|^(LAYERS|FAIL)' $(COMPARE_DIR)/compare.log; \
	  test $$status -eq 0 && grep -q '^LAYERS SAME' $(COMPARE_DIR)/compare.log

compare-layers-moved-cell: $(A0_GDS)
	@mkdir -p $(COMPARE_DIR)
	@$(PYTHON_EXE) tests/cases/move_one_cell.py $(A0_GDS) $(COMPARE_DIR)/moved_cell.gds > $(COMPARE_DIR)/moved_cell.log 2>&1 \
	  || { tail -n 20 $(COMPARE_DIR)/moved_cell.log; exit 1; }
	@cat $(COMPARE_DIR)/moved_cell.log
	@$(PYTHON_EXE) scripts/compare_layers.py $(A0_GDS) $(COMPARE_DIR)/moved_cell.gds > $(COMPARE_DIR)/compare_moved_cell.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^LAYERS DIFFER' $(COMPARE_DIR)/compare_moved_cell.log; then \
	    echo "bad case moved_cell: the comparison fails as it must"; grep -E ' differs|^LAYERS' $(COMPARE_DIR)/compare_moved_cell.log; \
	  else \
	    echo "bad case moved_cell: the comparison did not fail (exit $$status)"; exit 1; \
	  fi


# IR drop estimate at the bump pattern, which also writes the bump points for sign-off
# The drop must stay within the specification's 2.5% on each rail, with the macros at the
# specification's power (spec) and at the power of their Liberty views, which sign-off takes
# (liberty: 3.13 and 6.05 mW, internal and leakage, as sign-off's power check read them on r19).
# D8F runs at 1.2 GHz, so its spec setting is the specification's figures times 1.2/1.1. No
# sign-off power report of D8F exists yet, so its Liberty setting stays D8's.
# IR_POWERS picks the settings to judge. The check must fail on the same layout with four
# times the Liberty power in every macro. Sign-off must be fed at the same points: the target
# fails while a sign-off configuration of the variant holds others (A0 and B0, D8 or D8F).
IR_DIR := $(FLOW_DIR)/ir
IR_RUNS_DIR := $(FLOW_DIR)/ir_runs
IR_LIMIT_PCT := 2.5
IR_POWERS ?= spec liberty
IR_POWER_spec_a0 := fakeram_256x128 1.5e-3 fakeregfile_128x64 0.5e-3
IR_POWER_spec_d8 := $(IR_POWER_spec_a0)
IR_POWER_spec_d8f := fakeram_256x128 1.64e-3 fakeregfile_128x64 0.55e-3
IR_POWER_spec_d8l := $(IR_POWER_spec_a0)
IR_POWER_spec_d8c := $(IR_POWER_spec_a0)
IR_POWER_spec := $(IR_POWER_spec_$(VARIANT))
IR_POWER_liberty_a0 := fakeram_256x128 3.13e-3 fakeregfile_128x64 6.05e-3
IR_POWER_liberty_d8 := $(IR_POWER_liberty_a0)
IR_POWER_liberty_d8f := $(IR_POWER_liberty_a0)
IR_POWER_liberty_d8l := $(IR_POWER_liberty_a0)
# D8C: the gated RAMs' Liberty power, the highest of each kind in D8L's sign-off power report
# of its release 1.3 run (runs/power_split_d8l.txt): 1.412 mW a bank RAM, 0.146 mW a queue RAM
IR_POWER_liberty_d8c := fakeram_256x128 1.412e-3 fakeregfile_128x64 0.146e-3
IR_POWER_liberty := $(IR_POWER_liberty_$(VARIANT))
IR_POWER_bad := fakeram_256x128 12.52e-3 fakeregfile_128x64 24.2e-3
IR_CONFIGS_a0 := signoff/askim_rre.toml signoff/askim_rre_b0.toml
IR_CONFIGS_d8 := signoff/askim_rre_d8.toml
IR_CONFIGS_d8f := signoff/askim_rre_d8f.toml
IR_CONFIGS_d8l := signoff/askim_rre_d8l.toml
IR_CONFIGS_d8c := signoff/askim_rre_d8c.toml
.PHONY: ir hook-slack check-cells scan-shift

ir_verdict = awk -v limit=$(IR_LIMIT_PCT) '/^(VDD|VSS):/ { net = $$1 } /Percentage drop/ { count++; \
	  printf "%s %s%% (at most %s)\n", net, $$4, limit; if ($$4 + 0 > limit) bad++ } \
	  END { exit (count == 2 && bad == 0) ? 0 : 1 }' $(1)

# one setting: the estimate into $(IR_RUNS_DIR)/SETTING/ir, and its verdict
.PHONY: ir-spec ir-liberty ir-bad
ir-spec ir-liberty ir-bad: ir-%: $(FINAL_DB) flow/ir.tcl
	@rm -rf $(IR_RUNS_DIR)/$* && mkdir -p $(IR_RUNS_DIR)/$*
	@$(FLOW_ENV) FLOW_DIR=$(IR_RUNS_DIR)/$* IR_DESIGN=$(FINAL_DB) IR_MACRO_POWER="$(IR_POWER_$*)" \
	  $(PNR_RUN) flow/ir.tcl > $(IR_RUNS_DIR)/$*/ir.log 2>&1 || { tail -n 20 $(IR_RUNS_DIR)/$*/ir.log; exit 1; }
	@echo "macro power $*: $(IR_POWER_$*)"
	@$(call ir_verdict,$(IR_RUNS_DIR)/$*/ir/ir.txt)

ir: $(FINAL_DB) flow/ir.tcl
	@test -n "$(IR_POWERS)" || { echo "IR_POWERS is empty"; exit 1; }
	@status=0; for setting in $(IR_POWERS); do \
	  $(MAKE) --no-print-directory ir-$$setting || status=1; \
	done; exit $$status
	@rm -rf $(IR_DIR) && cp -r $(IR_RUNS_DIR)/$(firstword $(IR_POWERS))/ir $(IR_DIR)
	@if $(MAKE) --no-print-directory ir-bad > $(IR_RUNS_DIR)/bad.txt 2>&1; then \
	  echo "bad case four times the Liberty macro power: the check did not fail"; cat $(IR_RUNS_DIR)/bad.txt; exit 1; \
	else \
	  echo "bad case four times the Liberty macro power: the check fails as it must"; grep '%' $(IR_RUNS_DIR)/bad.txt; \
	fi
	@for config in $(IR_CONFIGS_$(VARIANT)); do \
	  grep '^sources\.' $$config > $(IR_DIR)/sources_committed.toml; \
	  if cmp -s $(IR_DIR)/sources.toml $(IR_DIR)/sources_committed.toml; then \
	    echo "bump points: $$config holds the floorplan's $$(grep -o '"M9"' $(IR_DIR)/sources.toml | wc -l)"; \
	  else \
	    echo "bump points: $$config differs from $(IR_DIR)/sources.toml"; exit 1; \
	  fi; \
	done

# The estimate against sign-off's ir check: the same layout at the Liberty macro power with
# each of sign-off's two inputs in turn, the power of every instance from its power report of
# the workload run (IR_INSTANCE_POWER) and the bumps as the points that its configuration
# lists, and with both. A comparison, not a check: it fails only when a run cannot be made.
IR_SIGNOFF_POWER_a0 = $(SIGNOFF_OUT)/full/power/instances.tsv
IR_SIGNOFF_POWER_d8 = $(SIGNOFF_OUT)/d8_full/power/instances.tsv
IR_SIGNOFF_POWER_d8f = $(SIGNOFF_OUT)/d8f_full/power/instances.tsv
IR_SIGNOFF_POWER_d8l = $(SIGNOFF_OUT)/d8l_full/power/instances.tsv
IR_SIGNOFF_POWER_d8c = $(SIGNOFF_OUT)/d8c_full/power/instances.tsv
IR_SIGNOFF_POWER ?= $(IR_SIGNOFF_POWER_$(VARIANT))
IR_METHOD_own :=
IR_METHOD_points := IR_BUMP_POINTS=1.2
IR_METHOD_power = IR_INSTANCE_POWER=$(IR_SIGNOFF_POWER)
IR_METHOD_both = IR_BUMP_POINTS=1.2 IR_INSTANCE_POWER=$(IR_SIGNOFF_POWER)
.PHONY: ir-methods
ir-methods: $(FINAL_DB) flow/ir.tcl
	@test -s $(IR_SIGNOFF_POWER) || { echo "no power report at $(IR_SIGNOFF_POWER): run sign-off's power check first"; exit 1; }
	@mkdir -p $(IR_RUNS_DIR) && set -o pipefail && for method in own points power both; do \
	  folder=$(IR_RUNS_DIR)/method_$$method; rm -rf $$folder && mkdir -p $$folder; \
	  case $$method in own) extra="$(IR_METHOD_own)";; points) extra="$(IR_METHOD_points)";; \
	    power) extra="$(IR_METHOD_power)";; both) extra="$(IR_METHOD_both)";; esac; \
	  env $$extra $(FLOW_ENV) FLOW_DIR=$$folder IR_DESIGN=$(FINAL_DB) IR_MACRO_POWER="$(IR_POWER_liberty)" \
	    $(PNR_RUN) flow/ir.tcl > $$folder/ir.log 2>&1 || { tail -n 20 $$folder/ir.log; exit 1; }; \
	  for net in VDD VSS; do \
	    drop=$$(awk -v net=$$net '/^(VDD|VSS):/ { current = $$1 } current == net":" && /Percentage drop/ { print $$4 }' $$folder/ir/ir.txt); \
	    mean=$$(awk -v net=$$net '/^(VDD|VSS):/ { current = $$1 } current == net":" && /Average IR drop/ { print $$5 * 1000 }' $$folder/ir/ir.txt); \
	    test -n "$$drop" -a -n "$$mean" || { echo "$$method $$net: no drop in $$folder/ir/ir.txt"; exit 1; }; \
	    sort_order=$$([ $$net = VDD ] && echo "-g" || echo "-gr"); \
	    worst=$$(tail -n +2 $$folder/ir/voltage_$$net.csv | sort -t, -k6 $$sort_order | head -n 1 | cut -d, -f1,4,5); \
	    printf "%-7s %s  worst %6s%%  mean %5.2f mV  at %s\n" $$method $$net $$drop $$mean "$$worst"; \
	  done; \
	done | tee $(IR_RUNS_DIR)/methods.txt

# Setup slack that the respin's member_first hook will have, on the final layout
hook-slack: $(FINAL_DB)
	@$(FLOW_ENV) CHECK_DESIGN=$(FINAL_DB) CHECK_SDC=$(FUNC_SDC) $(PNR_RUN) scripts/member_first_slack.tcl \
	  > $(FINAL_DIR)/hook_slack.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL)' $(FINAL_DIR)/hook_slack.log; \
	  test $$status -eq 0 && grep -q '^PASS' $(FINAL_DIR)/hook_slack.log

# SLVT share and spare check of the final layout
# It must pass on the final layout and fail on a copy with a spare flop on a gated clock
# and 40% of the cells in SLVT.
check-cells: $(FINAL_DB)
	@mkdir -p $(CHECK_CASE_DIR)
	@CHECK_DESIGN=$(FINAL_DB) $(PNR_RUN) scripts/check_cells.tcl > $(FINAL_DIR)/check_cells.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|check_cells)' $(FINAL_DIR)/check_cells.log; \
	  test $$status -eq 0 && grep -q '^check_cells: all' $(FINAL_DIR)/check_cells.log
	@CASE_IN=$(FINAL_DB) CASE_OUT=$(CHECK_CASE_DIR)/slvt_and_gated_spare.odb $(PNR_RUN) tests/cases/slvt_and_gated_spare.tcl \
	  > $(CHECK_CASE_DIR)/slvt_and_gated_spare.log 2>&1 || { tail -n 20 $(CHECK_CASE_DIR)/slvt_and_gated_spare.log; exit 1; }
	@CHECK_DESIGN=$(CHECK_CASE_DIR)/slvt_and_gated_spare.odb $(PNR_RUN) scripts/check_cells.tcl \
	  > $(CHECK_CASE_DIR)/check_cells.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL slvt' $(CHECK_CASE_DIR)/check_cells.log \
	    && grep -q '^FAIL spare_flops: .*spare_000_flop' $(CHECK_CASE_DIR)/check_cells.log; then \
	    echo "bad case slvt_and_gated_spare: the check fails as it must"; grep '^FAIL' $(CHECK_CASE_DIR)/check_cells.log; \
	  else \
	    echo "bad case slvt_and_gated_spare: the check did not fail on it (exit $$status)"; exit 1; \
	  fi

# Scan shift simulation of the final netlist through every chain, with the kit's cell
# models; the chain lengths come from the stitch. It must fail on a copy of the netlist
# with one scan input cut.
SCAN_SHIFT_DIR := $(FLOW_DIR)/scan_shift
CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
               $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v
SCAN_SHIFT_SOURCES = scripts/scan_shift_tb.sv $(SCAN_SHIFT_DIR)/cells_L.v $(SCAN_SHIFT_DIR)/cells_SL.v
CHAIN_LENGTHS = $(shell awk '$$1 == "chain_lengths" { n = split($$2, length_of, ","); for (i = 1; i <= n; i++) printf "+length%d=%s ", i - 1, length_of[i] }' $(FLOW_DIR)/place/place.txt)

scan-shift: $(FINAL_NETLIST) scripts/scan_shift_tb.sv
	@mkdir -p $(SCAN_SHIFT_DIR)
	@for flavour in L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(CELL_MODELS) > $(SCAN_SHIFT_DIR)/cells_$$flavour.v; \
	done
	@$(SIM_RUN) -nospecify --top scan_shift_tb $(SCAN_SHIFT_SOURCES) $(FINAL_NETLIST) $(CHAIN_LENGTHS) \
	  > $(SCAN_SHIFT_DIR)/shift.log 2>&1; status=$$?; \
	  grep -E '^(chain|SCAN SHIFT)' $(SCAN_SHIFT_DIR)/shift.log; \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_SHIFT_DIR)/shift.log
	@awk '/\.SI\(/ { count++; if (count == 5000) sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") } { print }' $(FINAL_NETLIST) \
	  > $(SCAN_SHIFT_DIR)/cut_chain.v
	@$(SIM_RUN) -nospecify --top scan_shift_tb $(SCAN_SHIFT_SOURCES) $(SCAN_SHIFT_DIR)/cut_chain.v $(CHAIN_LENGTHS) \
	  > $(SCAN_SHIFT_DIR)/cut_chain.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^SCAN SHIFT FAIL' $(SCAN_SHIFT_DIR)/cut_chain.log; then \
	    echo "bad case cut_chain: the shift fails as it must"; grep -E '^chain .* [1-9][0-9]* of' $(SCAN_SHIFT_DIR)/cut_chain.log; \
	  else \
	    echo "bad case cut_chain: the shift did not fail (exit $$status)"; exit 1; \
	  fi

# Checks of a final layout
# They read the final layout of A0, D8 or D8F, or B0's with REV=b0 (eco/b0_layout.mk names it), and
# write their tables beside it. Their rules name the layout with $$, since B0's comes later.
CHECKED_DIR = $(FINAL_DIR)
CHECKED_DB = $(FINAL_DB)
CHECKED_SPEF = $(FINAL_SPEF)
CHECKED_CASE_DIR = $(dir $(CHECKED_DIR:/=))check_cases
CHECKED_RUN = make $(1)$(if $(filter d8 d8f d8l d8c,$(VARIANT)), VARIANT=$(VARIANT))$(if $(filter b0,$(REV)), REV=b0)$(if $(RUN), RUN=$(RUN)) \
  at commit $(shell git describe --always --dirty --abbrev=7)
.PHONY: clock-insertion clock-insertion-bad spare-tiles spare-tiles-bad

# Clock insertion delay at the registers, the port registers and the macros, in one session
# a corner, since a session with several corners mixes them in some figures. Each variant
# is timed with its own functional constraints (D8F's at 833 ps). The port registers must
# stay within 40 ps of their mean at every corner (the plan's Clock budget), and a figure that
# cannot be read fails. The bad case hangs one port register behind six added buffers.
CLOCK_CORNERS := ss tt ff

# $(call clock_insertion_run,DB,SPEF,TABLE,RUN): one shell command that passes only if
# every corner's session passed
define clock_insertion_run
mkdir -p $(dir $(3)) && status=0 && \
	  for corner in $(CLOCK_CORNERS); do \
	    rm -f $(3:.txt=_$$corner.txt); \
	    $(FLOW_ENV) CORNERS=$$corner CHECK_DESIGN=$(1) CHECK_SPEF=$(2) CHECK_SDC=$(FUNC_SDC) \
	      CHECK_OUT=$(3:.txt=_$$corner.txt) $(PNR_RUN) scripts/clock_insertion.tcl > $(3:.txt=_$$corner.log) 2>&1 || status=1; \
	  done; \
	  { echo "# Rising clock arrival (ps) at the clock pins of $(1) with $(2),"; \
	    echo "# early and late with the SDC's derates and the middle between them, one session a corner."; \
	    echo "# Written by $(4)."; \
	    for corner in $(CLOCK_CORNERS); do echo; cat $(3:.txt=_$$corner.txt) 2>/dev/null || echo "$$corner: no figures"; done; } > $(3); \
	  cat $(3); echo; \
	  for corner in $(CLOCK_CORNERS); do \
	    grep -E '^(PASS|FAIL)' $(3:.txt=_$$corner.log) || { echo "FAIL $$corner: no verdict, see $(3:.txt=_$$corner.log)"; status=1; }; \
	  done; \
	  test $$status -eq 0 && test $$(cat $(foreach corner,$(CLOCK_CORNERS),$(3:.txt=_$(corner).log)) | grep -c '^PASS spread') -eq $(words $(CLOCK_CORNERS))
endef

clock-insertion: $$(CHECKED_DB) $$(CHECKED_SPEF) scripts/clock_insertion.tcl flow/clock_report.tcl $(FUNC_SDC)
	@$(call clock_insertion_run,$(CHECKED_DB),$(CHECKED_SPEF),$(CHECKED_DIR)/clock_insertion.txt,$(call CHECKED_RUN,clock-insertion))

clock-insertion-bad: $$(CHECKED_DB) $$(CHECKED_SPEF) scripts/clock_insertion.tcl tests/cases/late_port_register.tcl
	@mkdir -p $(CHECKED_CASE_DIR)
	@CASE_IN=$(CHECKED_DB) CASE_OUT=$(CHECKED_CASE_DIR)/late_port_register.odb $(PNR_RUN) tests/cases/late_port_register.tcl \
	  > $(CHECKED_CASE_DIR)/late_port_register.log 2>&1 || { tail -n 20 $(CHECKED_CASE_DIR)/late_port_register.log; exit 1; }
	@register=$$(sed -n 's/^moved \(.*\) behind .*/\1/p' $(CHECKED_CASE_DIR)/late_port_register.log); \
	  { $(call clock_insertion_run,$(CHECKED_CASE_DIR)/late_port_register.odb,$(CHECKED_SPEF),$(CHECKED_CASE_DIR)/late_port_register/clock_insertion.txt,$(call CHECKED_RUN,clock-insertion-bad)); } \
	  > $(CHECKED_CASE_DIR)/late_port_register_check.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && [ -n "$$register" ] && grep '^FAIL spread' $(CHECKED_CASE_DIR)/late_port_register_check.log | grep -qF "farthest $$register"; then \
	    echo "bad case late_port_register: the check fails as it must"; grep '^FAIL' $(CHECKED_CASE_DIR)/late_port_register_check.log; \
	  else \
	    echo "bad case late_port_register: the check did not fail on $${register:-its register} (exit $$status)"; exit 1; \
	  fi

# Spare groups and their cells in each 25 um tile, counted as the cell check counts them.
# Every tile with rows must hold a group. The bad case deletes the group of a tile with one.
# $(call spare_tiles_run,DB,TABLE,RUN): one shell command
define spare_tiles_run
mkdir -p $(dir $(2)) && \
	  CHECK_DESIGN=$(1) CHECK_OUT=$(2).new $(PNR_RUN) scripts/spare_tiles.tcl > $(2:.txt=.log) 2>&1; status=$$?; \
	  { echo "# Spare groups per 25 um tile of $(1). Spare cells are counted where they"; \
	    echo "# stand, reconnected ones too, in the group of their name."; \
	    echo "# Written by $(3)."; \
	    echo; cat $(2).new 2>/dev/null; } > $(2) && rm -f $(2).new; \
	  sed -n '1,/^column /p' $(2); grep -E '^(column row|total)' $(2); \
	  grep -E '^(PASS|FAIL)' $(2:.txt=.log) || echo "FAIL spare_tiles: no verdict, see $(2:.txt=.log)"; \
	  test $$status -eq 0 && grep -q '^PASS spare_tiles' $(2:.txt=.log)
endef

spare-tiles: $$(CHECKED_DB) scripts/spare_tiles.tcl
	@$(call spare_tiles_run,$(CHECKED_DB),$(CHECKED_DIR)/spare_tiles.txt,$(call CHECKED_RUN,spare-tiles))

spare-tiles-bad: $$(CHECKED_DB) scripts/spare_tiles.tcl tests/cases/spare_tile_emptied.tcl
	@mkdir -p $(CHECKED_CASE_DIR)
	@CASE_IN=$(CHECKED_DB) CASE_OUT=$(CHECKED_CASE_DIR)/spare_tile_emptied.odb $(PNR_RUN) tests/cases/spare_tile_emptied.tcl \
	  > $(CHECKED_CASE_DIR)/spare_tile_emptied.log 2>&1 || { tail -n 20 $(CHECKED_CASE_DIR)/spare_tile_emptied.log; exit 1; }
	@tile=$$(sed -n 's/^emptied \(column [0-9]* row [0-9]*\),.*/\1/p' $(CHECKED_CASE_DIR)/spare_tile_emptied.log); \
	  { $(call spare_tiles_run,$(CHECKED_CASE_DIR)/spare_tile_emptied.odb,$(CHECKED_CASE_DIR)/spare_tile_emptied/spare_tiles.txt,$(call CHECKED_RUN,spare-tiles-bad)); } \
	  > $(CHECKED_CASE_DIR)/spare_tile_emptied_check.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && [ -n "$$tile" ] && grep -qE "^FAIL spare_tiles: .*$$tile(,|$$)" $(CHECKED_CASE_DIR)/spare_tile_emptied_check.log; then \
	    echo "bad case spare_tile_emptied: the check fails as it must"; grep '^FAIL' $(CHECKED_CASE_DIR)/spare_tile_emptied_check.log; \
	  else \
	    echo "bad case spare_tile_emptied: the check did not fail on $${tile:-its tile} (exit $$status)"; exit 1; \
	  fi
