# merak_demod build

DESIGN      := merak_demod
BUILD       := build/flow
DESIGN_JSON ?= design.json
FUNC_SDC    ?= constraints/func.sdc
SHIFT_SDC   ?= constraints/shift.sdc
SYNTH_THREADS ?= 4
PNR_THREADS ?= 8

SHELL := /bin/bash
.DEFAULT_GOAL := ci-flow
.DELETE_ON_ERROR:

include tools/tools.mk
include scripts/checks/checks.mk

# Kit
# The technology LEF, cell LEF and cell Liberty are taken from the IHP platform, because sign-off reads those
# copies. The kit's own technology LEF has via rules (viaTop1Array) that the platform's lacks, so a DEF made with
# it does not read back there. The SRAM views come from the kit.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export MACRO_LEFS := $(foreach m,$(MACROS),$(SRAM)/lef/$(m).lef)
export SLOW_CELL_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SLOW_MACRO_LIBS := $(foreach m,$(MACROS),$(SRAM)/lib/$(m)_slow_1p08V_125C.lib)
export SLOW_LIBS := $(SLOW_CELL_LIB) $(SLOW_MACRO_LIBS)
export FAST_CELL_LIB := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export FAST_MACRO_LIBS := $(foreach m,$(MACROS),$(SRAM)/lib/$(m)_fast_1p32V_m55C.lib)
export FAST_LIBS := $(FAST_CELL_LIB) $(FAST_MACRO_LIBS)
export TYP_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach m,$(MACROS),$(SRAM)/lib/$(m)_typ_1p20V_25C.lib)
export RC_SCRIPT := $(PLATFORM)/setRC.tcl
export SIGNOFF_SDC_DIR := /opt/signoff

# Design sources, from the design description
design_field = $(shell python3 -c 'import json,sys; d=json.load(open("$(DESIGN_JSON)")); v=d$(1); print(" ".join(v) if isinstance(v,list) else (v or ""))' 2>/dev/null)
export DESIGN_TOP := $(DESIGN)
export RTL_FILES := $(call design_field,["files"])
export RTL_INCLUDES := $(call design_field,.get("inc") or [])
export FUNC_SDC
export SHIFT_SDC
export SYNTH_SDC := $(FUNC_SDC)
export SYNTH_THREADS
export FLOW_DIR := flow

UNITS := fe_ingest sample_ring ncr_timer burst_sequencer core_clock_control search_engine search_grid \
         peak_picker tracking decoder_link ahb_regs

FLOW_SCRIPTS := flow/settings.tcl flow/open.tcl
KIT_FILES := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(SLOW_LIBS) $(RC_SCRIPT)

# Content stamps
# A stamp is rewritten only when the sum over its inputs changes, so a stage is redone on content, not on dates.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $(@D)): inputs changed"; fi
endef

.PHONY: FORCE synth cell-count floorplan grid scan global place stitch detail ci-flow equivalence early floorplan-check \
        floorplan-check-test picture clean-flow resets clocks repair groute route eco fill final gds views \
        routed-picture signoff clock-breakdown floorplan-picture

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
$(BUILD)/synth/inputs.sha: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_TOOL) $(RTL_FILES) $(RTL_INCLUDES) $(UNITS) $(RTL_PARAMETERS))
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	$(call synth_run,$(BUILD)/synth,$(UNITS))
synth: $(BUILD)/synth/$(DESIGN).v

cell-count: $(BUILD)/synth/$(DESIGN).v
	python3 tools/cell_table.py $(BUILD)/synth/cells_by_module.rpt | tee $(BUILD)/synth/cell_table.rst

# Layout stages, each a script and a database
# $(1) stage, $(2) script, $(3) inputs
define stage
$(BUILD)/$(1)/inputs.sha: $(3) $(2) $(FLOW_SCRIPTS) $(KIT_FILES) FORCE
	$$(call stamp,$(3) $(2) $(FLOW_SCRIPTS) $(KIT_FILES),$(PNR_TOOL) $(FUNC_SDC))
$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha
	$$(call pnr_run,$(2),$(BUILD)/$(1))
endef

export NETLIST := $(BUILD)/synth/$(DESIGN).v
$(eval $(call stage,floorplan,flow/floorplan.tcl,$(NETLIST) $(FUNC_SDC)))
$(eval $(call stage,grid,flow/power_grid.tcl,$(BUILD)/floorplan/floorplan.odb))
$(eval $(call stage,scan,flow/scan_swap.tcl,$(BUILD)/grid/grid.odb))
$(eval $(call stage,global,flow/global_place.tcl,$(BUILD)/scan/scan.odb))
$(eval $(call stage,stitch,flow/scan_stitch.tcl,$(BUILD)/global/global.odb))
$(eval $(call stage,detail,flow/detail_place.tcl,$(BUILD)/stitch/stitch.odb))

floorplan: $(BUILD)/floorplan/floorplan.odb
grid: $(BUILD)/grid/grid.odb
scan: $(BUILD)/scan/scan.odb
global: $(BUILD)/global/global.odb
stitch: $(BUILD)/stitch/stitch.odb
detail: $(BUILD)/detail/detail.odb
place: detail

# From the placed design to the routed one. The stages from the clock trees on time both modes at both corners.
SCENE_INPUTS := $(FAST_LIBS) $(SHIFT_SDC) flow/report.tcl
export RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
$(eval $(call stage,resets,flow/reset_trees.tcl,$(BUILD)/detail/detail.odb flow/trees.tcl))
$(eval $(call stage,clocks,flow/clock_tree.tcl,$(BUILD)/resets/resets.odb flow/trees.tcl $(SCENE_INPUTS)))
$(eval $(call stage,repair,flow/repair.tcl,$(BUILD)/clocks/clocks.odb flow/trees.tcl $(SCENE_INPUTS)))
$(eval $(call stage,groute,flow/global_route.tcl,$(BUILD)/repair/repair.odb flow/trees.tcl $(SCENE_INPUTS)))
$(eval $(call stage,route,flow/detail_route.tcl,$(BUILD)/groute/groute.odb $(SCENE_INPUTS)))
$(eval $(call stage,eco,flow/eco.tcl,$(BUILD)/route/route.odb flow/scale_spef.py $(SCENE_INPUTS) $(RCX_RULES)))
$(eval $(call stage,fill,flow/fill.tcl,$(BUILD)/eco/eco.odb))

# Final database, netlist, DEF, SPEF and SDC of each mode
FINAL_SOURCE := $(BUILD)/fill/fill.odb
FINAL_INPUTS := $(FINAL_SOURCE) flow/final.tcl flow/trees.tcl flow/scale_spef.py $(SCENE_INPUTS) $(FLOW_SCRIPTS) $(KIT_FILES) \
  $(RCX_RULES)
$(BUILD)/final/inputs.sha: $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_INPUTS),$(PNR_TOOL) $(FUNC_SDC))
$(BUILD)/final/final.odb: $(BUILD)/final/inputs.sha
	$(call pnr_run,flow/final.tcl,$(BUILD)/final,stage,FINAL_SOURCE=$(FINAL_SOURCE))

# GDS: the routed DEF with the kit's cell and SRAM layouts, streamed by KLayout's Python module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds
MACRO_GDS := $(foreach m,$(MACROS),$(SRAM)/gds/$(m).gds)
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/final.odb flow/stream_gds.py $(CELL_GDS) $(MACRO_GDS)
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $(BUILD)/final/$(DESIGN).def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) $(MACRO_GDS) --map $(PLATFORM)/sg13g2.map --top $(DESIGN) --out $(BUILD)/final/part.gds \
	  > $(BUILD)/final/stream.log 2>&1 || { grep -v "^Warning" $(BUILD)/final/stream.log | tail -5; exit 1; }
	grep "^signal vias" $(BUILD)/final/stream.log
	mv $(BUILD)/final/part.gds $@

# Hand-off views: Liberty for each corner, each in a session of its own, from an SDC without the driving cells
# and on the corner's SPEF from the final stage, and the abstract with the notch free
VIEWS := $(BUILD)/views
CORNER_LIBS_slow := $(SLOW_LIBS)
CORNER_LIBS_typ := $(TYP_LIBS)
CORNER_LIBS_fast := $(FAST_LIBS)
$(VIEWS)/func_views.sdc: $(FUNC_SDC)
	mkdir -p $(VIEWS)
	sed -e '/set_driving_cell/d' $< > $@
$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/final/final.odb $(VIEWS)/func_views.sdc flow/views.tcl
	$(call pnr_run,flow/views.tcl,$(VIEWS),views_$*,VIEW_CORNER=$* VIEW_LIBS="$(CORNER_LIBS_$*)" \
	  VIEW_SDC=$(VIEWS)/func_views.sdc VIEW_SPEF=$(BUILD)/final/$(DESIGN)_$*.spef)
$(VIEWS)/$(DESIGN).lef: $(VIEWS)/$(DESIGN)_slow.lib
views: $(foreach c,slow typ fast,$(VIEWS)/$(DESIGN)_$(c).lib) $(VIEWS)/$(DESIGN).lef $(BUILD)/final/$(DESIGN).gds

# Insertion delay of a clock, stage by stage, on the final stage's extracted wires
BREAKDOWN_CLOCK ?= clk_core
BREAKDOWN_SCENE ?= func_slow
BREAKDOWN_REPORT := $(BUILD)/final/reports/clock_breakdown_$(BREAKDOWN_CLOCK)_$(BREAKDOWN_SCENE).rpt
$(BREAKDOWN_REPORT): $(BUILD)/final/final.odb flow/clock_breakdown.tcl flow/trees.tcl
	$(call pnr_run,flow/clock_breakdown.tcl,$(BUILD)/final,breakdown,FINAL_DIR=$(BUILD)/final \
	  BREAKDOWN_CLOCK=$(BREAKDOWN_CLOCK) BREAKDOWN_SCENE=$(BREAKDOWN_SCENE) BREAKDOWN_REPORT=$@)
clock-breakdown: $(BREAKDOWN_REPORT)

resets: $(BUILD)/resets/resets.odb
clocks: $(BUILD)/clocks/clocks.odb
repair: $(BUILD)/repair/repair.odb
groute: $(BUILD)/groute/groute.odb
route: $(BUILD)/route/route.odb
eco: $(BUILD)/eco/eco.odb
fill: $(BUILD)/fill/fill.odb
final: $(BUILD)/final/final.odb
gds: $(BUILD)/final/$(DESIGN).gds

# CI flow through the scan stitch
# Illegal macros stop the floorplan, and unconnected supplies stop the grid. Here the run also fails on a constraint
# that matches nothing in either mode, and on an endpoint that no mode constrains (scan paths are false in func and
# timed in shift).
MODES := func shift
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),$(SHIFT_SDC))
$(BUILD)/stitch/reports/check_setup_%.rpt: $(BUILD)/stitch/stitch.odb flow/check_constraints.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(call pnr_run,flow/check_constraints.tcl,$(BUILD)/stitch,check_$*,MODE=$* MODE_SDC=$(call mode_sdc,$*))

ci-flow: $(foreach m,$(MODES),$(BUILD)/stitch/reports/check_setup_$(m).rpt)
	@! grep -E "$(PNR_UNMATCHED)" $(BUILD)/*/stage.log $(BUILD)/stitch/check_*.log || { echo "constraints that match nothing"; exit 1; }
	@$(call unconstrained,$(foreach m,$(MODES),$(BUILD)/stitch/reports/check_setup_$(m).rpt)) > $(BUILD)/stitch/reports/unconstrained.txt
	@! grep . $(BUILD)/stitch/reports/unconstrained.txt || { echo "endpoints that no mode constrains"; exit 1; }
	python3 scripts/check_floorplan.py --def $(BUILD)/stitch/stitch.def --settings flow/settings.tcl \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --report $(BUILD)/stitch/reports/floorplan_check.rpt

# Equivalence of the stitched netlist with the RTL, scan outputs removed and scan_en held low
equivalence: $(BUILD)/stitch/stitch.odb
	$(call equivalence_run,$(BUILD)/equivalence,$(BUILD)/stitch/$(DESIGN).v,scan_out,scan_en)

# Sign-off's early checks on the placed design
early: $(BUILD)/detail/detail.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/detail/placed.def --out build/signoff/$(DESIGN).early

floorplan-check: $(BUILD)/detail/detail.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/detail/placed.def --settings flow/settings.tcl \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --report $(BUILD)/detail/reports/floorplan_check.rpt

floorplan-check-test:
	tests/flow/run.sh

picture: doc/placed.png
doc/placed.png: $(BUILD)/detail/detail.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/detail/placed.def PICTURE_PNG=$(BUILD)/detail/placed.png $(call gui_run,flow/picture.tcl,$(BUILD)/detail/picture.log)
	convert $(BUILD)/detail/placed.png -colors 16 -strip $@

routed-picture: doc/routed.png
doc/routed.png: $(BUILD)/final/final.odb flow/routed_picture.tcl
	PICTURE_DEF=$(BUILD)/final/$(DESIGN).def PICTURE_PNG=$(BUILD)/final/routed.png \
	  $(call gui_run,flow/routed_picture.tcl,$(BUILD)/final/picture.log)
	convert $(BUILD)/final/routed.png -colors 32 -strip $@

# The README's floorplan picture: outline, notch, macros, cell density by unit area and pins by edge
floorplan-picture: doc/floorplan.png
doc/floorplan.png: $(BUILD)/final/final.odb flow/floorplan_picture.py flow/settings.tcl
	python3 flow/floorplan_picture.py --def $(BUILD)/final/$(DESIGN).def --settings flow/settings.tcl \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --mvg $(BUILD)/final/floorplan.mvg
	convert mvg:$(BUILD)/final/floorplan.mvg -depth 8 -colors 128 -strip $@

# Sign-off: every result rebuilt to GDS, then the whole run
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
# --record renews runs/signoff.csv, and --release applies the release bars.
SIGNOFF_ARGS ?=
signoff: views
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory checks CHECK_BENCH_LOG=$(SIGNOFF_OUT)/bench/run.test=stop_restart.log \
	    || status=1; exit $$status

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/grid $(BUILD)/scan $(BUILD)/global \
	  $(BUILD)/stitch $(BUILD)/detail $(BUILD)/equivalence $(BUILD)/resets $(BUILD)/clocks $(BUILD)/repair $(BUILD)/groute $(BUILD)/route $(BUILD)/eco $(BUILD)/fill \
	  $(BUILD)/final $(VIEWS)

# Verification
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
UNIT_TESTS := $(sort $(wildcard tests/unit/run_*.sh))

.PHONY: tools-check model-test unit-test bench ci-signoff ci

model-test:
	python3 -m pytest -q model/test_model.py

# Every unit test runs and prints its own summary, and any failure fails the target.
unit-test:
	@mkdir -p build/unit
	@failed=""; for test in $(UNIT_TESTS); do \
	  name=$$(basename $$test .sh); echo "== $$name"; \
	  BUILD_DIR=$(abspath build/unit/$$name) bash $$test > build/unit/$$name.log 2>&1 || failed="$$failed $$name"; \
	  tail -n 1 build/unit/$$name.log; done; \
	[ -z "$$failed" ] || { echo "unit tests failed:$$failed"; exit 1; }

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# The test command of the README
ci: tools-check model-test unit-test ci-signoff ci-flow equivalence early floorplan-check-test
