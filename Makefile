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
MACROS ?= RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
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
        routed-picture signoff signoff-1.0 clock-breakdown floorplan-picture eco-source eco-synth eco-layout eco-final \
        eco-views eco-equivalence r12-source capture-timing r12-views signoff-1.1 signoff-1.2 r20-capture r20-routed-picture \
        reset-paths r21-capture r21-views signoff-2.0 capture-constraints r22-source r22-capture r22-all-views \
        r22-routed-picture power-report signoff-2.1 capture-constraints-test power-report-test r30-source r30-capture \
        r30-routed-picture r30-all-views signoff-2.2 bench-851 power-split power-split-test r32-source r31-capture r31-all-views spares r32-capture r32-all-views r32-equivalence metal-equivalence metal \
        r32-routed-picture r40-source r40-capture r40-all-views r40-equivalence view-equivalence r40-routed-picture r40-frame r40-power-split r40-unit-test r40-checks ci-signoff-r40 ci-flow-r40 signoff-3.2 signoff-3.1 signoff-3.0 time-851 r31-equivalence metal-equivalence-final r32-layers r41-source r41-capture r41-all-views r41-equivalence r41-routed-picture r41-power-split r41-unit-test r41-checks signoff-4.0 ci-signoff-r41 ci-flow-r41 model-test-r41 \
        r42-source r42-capture r42-all-views r42-equivalence r42-routed-picture r42-power-split r42-unit-test r42-checks \
        signoff-4.1 ci-signoff-r42 ci-flow-r42 model-test-r42

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
EQUIVALENCE_HINTS :=
EARLY_CONFIG := signoff/$(DESIGN).toml
ifeq ($(SYNTH_VARIANT),gated)
SYNTH_INPUTS += $(GATED_SYNTH_SCRIPT) scripts/gating_view.py scripts/gated_netlist.py $(wildcard flow/gating/*.sv)
# Registers that keep their multiplexers, when a release lists them apart from the synthesis script
export GATING_EXCEPT ?=
SYNTH_INPUTS += $(GATING_EXCEPT)
EARLY_CONFIG := signoff/$(DESIGN)_gated.toml
endif
$(BUILD)/synth/inputs.sha: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_TOOL) $(RTL_FILES) $(RTL_INCLUDES) $(UNITS) $(RTL_PARAMETERS)$(GATING_VIEW_ARGS))
ifeq ($(SYNTH_VARIANT),gated)
# Release 2.0: synthesis of the gating view, whose placeholders the netlist step turns back into the RTL's cells
GATING_VIEW := $(BUILD)/view
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	python3 scripts/gating_view.py --design $(DESIGN_JSON) --views flow/gating --sdc $(FUNC_SDC) --out $(GATING_VIEW) \
	  $(GATING_VIEW_ARGS)
	$(call gated_synth_run,$(BUILD)/synth/view,$(UNITS),$$(cat $(GATING_VIEW)/files.txt),$(GATING_VIEW)/func_synthesis.sdc)
	python3 scripts/gated_netlist.py --netlist $(BUILD)/synth/view/$(DESIGN).v --out $@.part \
	  --report $(BUILD)/synth/restored.tsv
	rm -rf $(BUILD)/synth/hints && cp -r $(BUILD)/synth/view/hints $(BUILD)/synth/hints
	for stage in $$(sed -n 's/^middle [^ ]* \([^ ]*\) .*/\1/p' $(BUILD)/synth/hints/hints.lec); do \
	  python3 scripts/gated_netlist.py --stage --netlist $(BUILD)/synth/view/hints/$$stage \
	    --out $(BUILD)/synth/hints/$$stage --report $(BUILD)/synth/hints/$$stage.restored.tsv > /dev/null || exit 1; done
	python3 scripts/gating_counts.py --registers $(BUILD)/synth/view/registers.tsv --netlist $@.part \
	  --out $(BUILD)/synth/gating_counts.rst > /dev/null
	mv $@.part $@
else
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	$(call synth_run,$(BUILD)/synth,$(UNITS))
endif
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
# A new implementation of an earlier release places its pins from a table of that release's (PINS_TABLE).
export PINS_TABLE ?=
# A release whose macros stand otherwise has a floorplan script of its own.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
$(eval $(call stage,floorplan,$(FLOORPLAN_SCRIPT),$(NETLIST) $(FUNC_SDC) $(PINS_TABLE)))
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

# Spare cells on a routed database, for a later metal-only change: the sites come from the start's DEF by query, and
# the final stage then takes this stage's database (FINAL_SOURCE on make's command line).
SPARE_DISTANCE ?= 200
# The front end in the corner beside the notch gets the first cluster.
SPARE_SEED ?= u_fe_ingest
ifdef SPARES_START
SITES_INPUTS := $(SPARES_START)/$(DESIGN).def scripts/spare_sites.py flow/settings.tcl $(TECH_LEF) $(CELL_LEF) \
  $(MACRO_LEFS)
$(BUILD)/spares/sites.sha: $(SITES_INPUTS) FORCE
	$(call stamp,$(SITES_INPUTS),$(SPARE_DISTANCE) $(SPARE_SEED))
$(BUILD)/spares/sites.tsv: $(BUILD)/spares/sites.sha
	mkdir -p $(dir $@)
	python3 scripts/spare_sites.py --def $(SPARES_START)/$(DESIGN).def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --distance $(SPARE_DISTANCE) --halo $$(sed -n 's/^set macro_halo //p' flow/settings.tcl) --seed $(SPARE_SEED) \
	  --out $@.part --report $(BUILD)/spares/sites.rpt
	mv $@.part $@
SPARES_INPUTS := $(SPARES_START)/final.odb $(BUILD)/spares/sites.tsv flow/spares.tcl flow/changes.tcl \
  $(wildcard $(HOOK_DIR)/spares*.tcl) $(SCENE_INPUTS) $(FLOW_SCRIPTS) $(KIT_FILES)
$(BUILD)/spares/inputs.sha: $(SPARES_INPUTS) FORCE
	$(call stamp,$(SPARES_INPUTS),$(PNR_TOOL) $(FUNC_SDC))
$(BUILD)/spares/spares.odb: $(BUILD)/spares/inputs.sha
	$(call pnr_run,flow/spares.tcl,$(BUILD)/spares,stage,SPARES_START_DB=$(SPARES_START)/final.odb \
	  SPARES_TABLE=$(BUILD)/spares/sites.tsv)
spares: $(BUILD)/spares/spares.odb
endif

# Metal-only ECO on a routed database with spares (release 3.2): METAL_START names the start's final folder and
# METAL_CHAINS its chain report, and the final stage then takes this stage's database (FINAL_SOURCE).
ifdef METAL_START
METAL_INPUTS := $(METAL_START)/final.odb $(METAL_CHAINS) flow/metal_eco.tcl flow/changes.tcl \
  $(wildcard $(HOOK_DIR)/metal*.tcl) $(SCENE_INPUTS) $(FLOW_SCRIPTS) $(KIT_FILES)
$(BUILD)/metal/inputs.sha: $(METAL_INPUTS) FORCE
	$(call stamp,$(METAL_INPUTS),$(PNR_TOOL) $(FUNC_SDC))
$(BUILD)/metal/metal.odb: $(BUILD)/metal/inputs.sha
	$(call pnr_run,flow/metal_eco.tcl,$(BUILD)/metal,stage,METAL_START_DB=$(METAL_START)/final.odb \
	  METAL_CHAINS=$(METAL_CHAINS) SPARE_DISTANCE=$(SPARE_DISTANCE))
metal: $(BUILD)/metal/metal.odb
endif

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
# $(1) the final stage's folder
define stream_gds
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $(1)/$(DESIGN).def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) $(MACRO_GDS) --map $(PLATFORM)/sg13g2.map --top $(DESIGN) --out $(1)/part.gds \
	  > $(1)/stream.log 2>&1 || { grep -v "^Warning" $(1)/stream.log | tail -5; exit 1; }
	grep "^signal vias" $(1)/stream.log
	mv $(1)/part.gds $@
endef
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/final.odb flow/stream_gds.py $(CELL_GDS) $(MACRO_GDS)
	$(call stream_gds,$(BUILD)/final)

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
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),$(if $(filter shift,$(1)),$(SHIFT_SDC),constraints/$(1).sdc))
$(BUILD)/stitch/reports/check_setup_%.rpt: $(BUILD)/stitch/stitch.odb flow/check_constraints.tcl $(FUNC_SDC) $(SHIFT_SDC) \
  $(wildcard constraints/capture*.sdc)
	$(call pnr_run,flow/check_constraints.tcl,$(BUILD)/stitch,check_$*,MODE=$* MODE_SDC=$(call mode_sdc,$*))

# Release 2.1's capture constraints on the stitched design, where every line must match. The test gives a copy with
# one line that names no pin, and expects the check to fail on it.
CAPTURE_CONSTRAINTS_SDC ?= constraints/capture_resets.sdc
CAPTURE_CONSTRAINTS_DIR ?= $(BUILD)/stitch_capture
capture-constraints: $(BUILD)/stitch/stitch.odb
	$(call pnr_run,flow/check_constraints.tcl,$(CAPTURE_CONSTRAINTS_DIR),check_capture_resets,MODE=capture_resets \
	  MODE_SDC=$(CAPTURE_CONSTRAINTS_SDC))
	@! grep -E "$(PNR_UNMATCHED)" $(CAPTURE_CONSTRAINTS_DIR)/check_capture_resets.log || \
	  { echo "capture constraints that match nothing"; exit 1; }
capture-constraints-test: $(BUILD)/stitch/stitch.odb
	mkdir -p $(BUILD)/stitch_capture_test
	{ cat constraints/capture_resets.sdc; echo "set_false_path -to [get_pins u_no_such_register/D]"; } \
	  > $(BUILD)/stitch_capture_test/doctored.sdc
	if $(MAKE) --no-print-directory capture-constraints CAPTURE_CONSTRAINTS_SDC=$(BUILD)/stitch_capture_test/doctored.sdc \
	    CAPTURE_CONSTRAINTS_DIR=$(BUILD)/stitch_capture_test > $(BUILD)/stitch_capture_test/make.log 2>&1; then \
	  echo "capture constraints check passed a line that matches nothing"; exit 1; fi
	grep -q "capture constraints that match nothing" $(BUILD)/stitch_capture_test/make.log
	grep -h -m1 -E "$(PNR_UNMATCHED)" $(BUILD)/stitch_capture_test/check_capture_resets.log

ci-flow: $(foreach m,$(MODES),$(BUILD)/stitch/reports/check_setup_$(m).rpt)
	@! grep -E "$(PNR_UNMATCHED)" $(BUILD)/*/stage.log $(BUILD)/stitch/check_*.log || { echo "constraints that match nothing"; exit 1; }
	@$(call unconstrained,$(foreach m,$(MODES),$(BUILD)/stitch/reports/check_setup_$(m).rpt)) > $(BUILD)/stitch/reports/unconstrained.txt
	@! grep . $(BUILD)/stitch/reports/unconstrained.txt || { echo "endpoints that no mode constrains"; exit 1; }
	python3 scripts/check_floorplan.py --def $(BUILD)/stitch/stitch.def --settings $(FLOW_DIR)/settings.tcl \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) --report $(BUILD)/stitch/reports/floorplan_check.rpt

# Equivalence of the stitched netlist with the RTL, scan outputs removed and scan_en held low
ifeq ($(SYNTH_VARIANT),gated)
# Release 2.0 in two proofs: the synthesis view's netlist against the view's RTL with its hints, then the layout
# netlist against the netlist that the restoring step made of the first (design plan, The synthesis view). The
# proof in one step, of the layout netlist against the RTL with the restored hints, has not come to an answer.
EQUIVALENCE_NETLIST ?= $(BUILD)/stitch/$(DESIGN).v
equivalence: $(BUILD)/stitch/stitch.odb
	$(call equivalence_run,$(BUILD)/equivalence_view,$(BUILD)/synth/view/$(DESIGN).v,scan_out,scan_en,\
	  $(BUILD)/synth/view/hints,$$(cat $(GATING_VIEW)/files.txt))
	$(call equivalence_run,$(BUILD)/equivalence,$(EQUIVALENCE_NETLIST),scan_out,scan_en,none,$(BUILD)/synth/$(DESIGN).v)
equivalence-rtl: $(BUILD)/stitch/stitch.odb
	$(call equivalence_run,$(BUILD)/equivalence_rtl,$(EQUIVALENCE_NETLIST),scan_out,scan_en,$(BUILD)/synth/hints)
else
equivalence: $(BUILD)/stitch/stitch.odb
	$(call equivalence_run,$(BUILD)/equivalence,$(BUILD)/stitch/$(DESIGN).v,scan_out,scan_en,$(EQUIVALENCE_HINTS))
endif

# Sign-off's early checks on the placed design
early: $(BUILD)/detail/detail.odb
	signoff run $(EARLY_CONFIG) --early $(BUILD)/detail/placed.def --out build/signoff/$(notdir $(basename $(EARLY_CONFIG))).early

floorplan-check: $(BUILD)/detail/detail.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/detail/placed.def --settings $(FLOW_DIR)/settings.tcl \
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

# Release 1.1: the functional ECO on release 1.0's routed database
# The RTL, model and testbench changes are patches in eco/, applied to a copy. The patched RTL is synthesized with
# release 1.0's script, given release 1.0's scan flops and chains, and the routed design takes it on.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_DESIGN := $(ECO)/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE := design.json $(RTL_FILES) $(sort $(wildcard tb/* model/*.py))
ECO_START := $(BUILD)/final/final.odb
eco_field = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))$(1)))' 2>/dev/null)

$(ECO)/src.sha: $(ECO_PATCHES) $(ECO_BASE) scripts/eco_design.py FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_BASE) scripts/eco_design.py,$(ECO_SRC))
$(ECO_DESIGN): $(ECO)/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py --design $(ECO_SRC)/design.json --prefix $(ECO_SRC) --out $@
eco-source: $(ECO_DESIGN)

# Synthesis builds each unit with the times of the whole design, so the patched RTL's netlist differs from release
# 1.0's in every unit. Both are synthesized with the units also written as modules, and the ECO's netlist takes
# release 1.0's modules but for those that the RTL patch changes. Release 1.0's run must repeat exactly.
ECO_CHANGED := $(filter-out $(DESIGN),$(sort $(basename $(notdir $(shell sed -n 's|^+++ b/||p' eco/rtl.patch)))))
$(ECO)/base/inputs.sha: $(SYNTH_INPUTS) $(SYNTH_HIER_SCRIPT) FORCE
	$(call stamp,$(SYNTH_INPUTS) $(SYNTH_HIER_SCRIPT),$(SYNTH_TOOL) $(RTL_FILES) $(UNITS))
$(ECO)/base/$(DESIGN).v: private SYNTH_SCRIPT = $(SYNTH_HIER_SCRIPT)
$(ECO)/base/$(DESIGN).v: $(ECO)/base/inputs.sha $(BUILD)/synth/$(DESIGN).v
	$(call synth_run,$(ECO)/base,$(UNITS))
	cmp -s $@ $(BUILD)/synth/$(DESIGN).v || { echo "release 1.0's synthesis did not repeat"; exit 1; }

$(ECO)/synth/inputs.sha: $(ECO_DESIGN) $(SYNTH_SCRIPT) $(SYNTH_HIER_SCRIPT) $(FUNC_SDC) FORCE
	$(call stamp,$(ECO_DESIGN) $(wildcard $(ECO_SRC)/rtl/*.sv) $(SYNTH_SCRIPT) $(SYNTH_HIER_SCRIPT) $(FUNC_SDC) \
	  $(SLOW_LIBS),$(SYNTH_TOOL) $(UNITS))
$(ECO)/synth/$(DESIGN).v: private RTL_FILES = $(call eco_field,["files"])
$(ECO)/synth/$(DESIGN).v: private SYNTH_SCRIPT = $(SYNTH_HIER_SCRIPT)
$(ECO)/synth/$(DESIGN).v: $(ECO)/synth/inputs.sha
	$(call synth_run,$(ECO)/synth,$(UNITS))

$(ECO)/hybrid/$(DESIGN).v: $(ECO)/base/$(DESIGN).v $(ECO)/synth/$(DESIGN).v scripts/eco_hybrid.py eco/rtl.patch
	mkdir -p $(dir $@)
	python3 scripts/eco_hybrid.py --base $(ECO)/base/$(DESIGN)_hier.v --new $(ECO)/synth/$(DESIGN)_hier.v \
	  --top $(DESIGN) --changed $(ECO_CHANGED) --out $@

# Scan flops and chains of release 1.0, read from its database and given to the ECO's netlist
ECO_SCAN_INPUTS := $(ECO_START) $(ECO)/hybrid/$(DESIGN).v flow/eco_scan_record.tcl flow/eco_scan_netlist.tcl
$(ECO)/scan/inputs.sha: $(ECO_SCAN_INPUTS) FORCE
	$(call stamp,$(ECO_SCAN_INPUTS) $(FLOW_SCRIPTS),$(PNR_TOOL) $(ECO_CHANGED))
$(ECO)/scan/$(DESIGN).v: $(ECO)/scan/inputs.sha
	$(call pnr_run,flow/eco_scan_record.tcl,$(ECO)/scan,record,ECO_START_DB=$(ECO_START) ECO_SCAN_TSV=$(ECO)/scan/scan.tsv)
	$(call pnr_run,flow/eco_scan_netlist.tcl,$(ECO)/scan,netlist,ECO_SYNTH_NETLIST=$(ECO)/hybrid/$(DESIGN).v \
	  ECO_SCAN_TSV=$(ECO)/scan/scan.tsv ECO_SCAN_NETLIST=$@ ECO_CHANGED_UNITS="$(addprefix u_,$(ECO_CHANGED))")

# The routed design takes on the new netlist, then the final stage and GDS as for release 1.0
ECO_INPUTS := $(ECO_START) $(ECO)/scan/$(DESIGN).v flow/functional_eco.tcl $(wildcard $(HOOK_DIR)/functional_eco*.tcl) \
  $(SCENE_INPUTS) $(FLOW_SCRIPTS) $(KIT_FILES)
$(ECO)/layout/inputs.sha: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS),$(PNR_TOOL) $(FUNC_SDC))
$(ECO)/layout/eco.odb: $(ECO)/layout/inputs.sha
	$(call pnr_run,flow/functional_eco.tcl,$(ECO)/layout,stage,ECO_START_DB=$(ECO_START) ECO_NETLIST=$(ECO)/scan/$(DESIGN).v)

ECO_FINAL_INPUTS := $(ECO)/layout/eco.odb flow/final.tcl flow/trees.tcl flow/scale_spef.py $(SCENE_INPUTS) \
  $(FLOW_SCRIPTS) $(KIT_FILES) $(RCX_RULES)
$(ECO)/final/inputs.sha: $(ECO_FINAL_INPUTS) FORCE
	$(call stamp,$(ECO_FINAL_INPUTS),$(PNR_TOOL) $(FUNC_SDC))
$(ECO)/final/final.odb: $(ECO)/final/inputs.sha
	$(call pnr_run,flow/final.tcl,$(ECO)/final,stage,FINAL_SOURCE=$(ECO)/layout/eco.odb)
$(ECO)/final/$(DESIGN).gds: $(ECO)/final/final.odb flow/stream_gds.py $(CELL_GDS) $(MACRO_GDS)
	$(call stream_gds,$(ECO)/final)

ECO_VIEWS := $(ECO)/views
$(ECO_VIEWS)/func_views.sdc: $(FUNC_SDC)
	mkdir -p $(ECO_VIEWS)
	sed -e '/set_driving_cell/d' $< > $@
$(ECO_VIEWS)/$(DESIGN)_%.lib: $(ECO)/final/final.odb $(ECO_VIEWS)/func_views.sdc flow/views.tcl
	$(call pnr_run,flow/views.tcl,$(ECO_VIEWS),views_$*,VIEW_CORNER=$* VIEW_LIBS="$(CORNER_LIBS_$*)" \
	  VIEW_SDC=$(ECO_VIEWS)/func_views.sdc VIEW_SPEF=$(ECO)/final/$(DESIGN)_$*.spef)
$(ECO_VIEWS)/$(DESIGN).lef: $(ECO_VIEWS)/$(DESIGN)_slow.lib

# Equivalence of release 1.1's routed netlist with the patched RTL, scan outputs removed and scan_en held low
eco-equivalence: private RTL_FILES = $(call eco_field,["files"])
eco-equivalence: $(ECO)/final/final.odb
	$(call equivalence_run,$(ECO)/equivalence,$(ECO)/final/$(DESIGN).v,scan_out,scan_en,$(ECO)/synth/stages)

eco-synth: $(ECO)/synth/$(DESIGN).v
eco-layout: $(ECO)/layout/eco.odb
eco-final: $(ECO)/final/final.odb
eco-views: $(foreach c,slow typ fast,$(ECO_VIEWS)/$(DESIGN)_$(c).lib) $(ECO_VIEWS)/$(DESIGN).lef $(ECO)/final/$(DESIGN).gds

# Release 1.2: scan capture timed in its own mode, on release 1.1's routed database, which it leaves as it is.
# Its testbench patch in eco/release_1_2/ goes on top of release 1.1's patches, in a copy of its own.
R12 := build/r12
R12_SRC := $(R12)/src
R12_DESIGN := $(R12)/design.json
R12_PATCHES := $(sort $(wildcard eco/release_1_2/*.patch))
CAPTURE_SDC ?= constraints/capture.sdc
$(R12)/src.sha: $(ECO_PATCHES) $(R12_PATCHES) $(ECO_BASE) scripts/eco_design.py FORCE
	$(call stamp,$(ECO_PATCHES) $(R12_PATCHES) $(ECO_BASE) scripts/eco_design.py,$(R12_SRC))
$(R12_DESIGN): $(R12)/src.sha
	rm -rf $(R12_SRC) && mkdir -p $(R12_SRC)
	cp -r rtl tb model design.json $(R12_SRC)/
	for patch in $(ECO_PATCHES) $(R12_PATCHES); do patch -s -p1 -d $(R12_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py --design $(R12_SRC)/design.json --prefix $(R12_SRC) --out $@
r12-source: $(R12_DESIGN)

# Capture timing of the final database at each corner, in a session each: worst paths by class, and at the slow
# corner the capture constraints as the timer applied them (the hand-off SDC of the capture mode)
CAPTURE ?= $(R12)/capture
CAPTURE_FINAL ?= $(ECO)/final
CAPTURE_INPUTS := $(CAPTURE_FINAL)/final.odb $(CAPTURE_SDC) flow/capture_timing.tcl $(FLOW_SCRIPTS)
$(CAPTURE)/capture_classes_%.rpt: $(CAPTURE_INPUTS)
	$(call pnr_run,flow/capture_timing.tcl,$(CAPTURE),capture_$*,CAPTURE_CORNER=$* CAPTURE_LIBS="$(CORNER_LIBS_$*)" \
	  CAPTURE_DB=$(CAPTURE_FINAL)/final.odb CAPTURE_SDC=$(CAPTURE_SDC) CAPTURE_SPEF=$(CAPTURE_FINAL)/$(DESIGN)_$*.spef)
$(CAPTURE)/$(DESIGN)_capture.sdc: $(CAPTURE)/capture_classes_slow.rpt
capture-timing: $(foreach c,slow fast,$(CAPTURE)/capture_classes_$(c).rpt)

# Each reset's recovery and removal in capture, and its paths to the outputs with the preset and clear arcs traced
$(CAPTURE)/reset_paths_%.rpt: $(CAPTURE_INPUTS) flow/capture_reset_paths.tcl
	$(call pnr_run,flow/capture_reset_paths.tcl,$(CAPTURE),reset_paths_$*,CAPTURE_CORNER=$* \
	  CAPTURE_LIBS="$(CORNER_LIBS_$*)" CAPTURE_DB=$(CAPTURE_FINAL)/final.odb CAPTURE_SDC=$(CAPTURE_SDC) \
	  CAPTURE_SPEF=$(CAPTURE_FINAL)/$(DESIGN)_$*.spef)
reset-paths: $(foreach c,slow fast,$(CAPTURE)/reset_paths_$(c).rpt)
r12-views: eco-views capture-timing $(CAPTURE)/$(DESIGN)_capture.sdc

# Release 2.0: release 1.2's sources implemented anew with clock gates inferred on the enable registers, on release
# 1.2's outline, pins and floorplan. The layout stages are release 1.0's, run in a folder of their own.
R20 := build/r20
R20_FLOW := $(R20)/flow
R20_FLOW_SCRIPTS := flow/settings.tcl flow/open.tcl $(wildcard flow/gated/*.tcl)
R20_MAKE = $(MAKE) --no-print-directory BUILD=$(R20_FLOW) DESIGN_JSON=$(R12_DESIGN) SYNTH_VARIANT=gated FLOW_DIR=flow/gated \
  FLOW_SCRIPTS="$(R20_FLOW_SCRIPTS)" PINS_TABLE=flow/gated/release_1_2_pins.tsv
r20-%: $(R12_DESIGN)
	$(R20_MAKE) $*

# Picture of release 2.0's routed layout
r20-routed-picture: doc/routed_r20.png
doc/routed_r20.png: $(R20_FLOW)/final/final.odb flow/routed_picture.tcl
	PICTURE_DEF=$(R20_FLOW)/final/$(DESIGN).def PICTURE_PNG=$(R20_FLOW)/final/routed.png \
	  $(call gui_run,flow/routed_picture.tcl,$(R20_FLOW)/final/picture.log)
	convert $(R20_FLOW)/final/routed.png -colors 32 -strip $@

# Capture timing and the capture SDC view of release 2.0's final database
r20-capture: $(R12_DESIGN)
	$(R20_MAKE) CAPTURE=$(R20)/capture CAPTURE_FINAL=$(R20_FLOW)/final capture-timing $(R20)/capture/$(DESIGN)_capture.sdc

# Release 2.1: release 2.0's layout with scan capture timed for all four resets switched by the tester
R21 := build/r21
R21_CAPTURE := CAPTURE=$(R21)/capture CAPTURE_FINAL=$(R20_FLOW)/final CAPTURE_SDC=constraints/capture_resets.sdc
r21-capture: $(R12_DESIGN)
	$(R20_MAKE) $(R21_CAPTURE) capture-timing reset-paths $(R21)/capture/$(DESIGN)_capture.sdc

# Release 2.2: release 1.2's sources with the search engine's datapath gate (eco/release_2_2/), in a copy of their
# own, implemented anew as release 2.0 was, with more enable groups gated
R22 := build/r22
R22_SRC := $(R22)/src
R22_DESIGN := $(R22)/design.json
R22_PATCHES := $(sort $(wildcard eco/release_2_2/*.patch))
$(R22)/src.sha: $(ECO_PATCHES) $(R12_PATCHES) $(R22_PATCHES) $(ECO_BASE) scripts/eco_design.py FORCE
	$(call stamp,$(ECO_PATCHES) $(R12_PATCHES) $(R22_PATCHES) $(ECO_BASE) scripts/eco_design.py,$(R22_SRC))
$(R22_DESIGN): $(R22)/src.sha
	rm -rf $(R22_SRC) && mkdir -p $(R22_SRC)
	cp -r rtl tb model design.json $(R22_SRC)/
	for patch in $(ECO_PATCHES) $(R12_PATCHES) $(R22_PATCHES); do patch -s -p1 -d $(R22_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py --design $(R22_SRC)/design.json --prefix $(R22_SRC) --out $@
r22-source: $(R22_DESIGN)

R22_FLOW ?= $(R22)/flow
R22_GATING_VIEW_ARGS := --crossing-resets
R22_FLOW_SCRIPTS = flow/settings.tcl flow/open.tcl $(wildcard flow/gated/*.tcl) $(wildcard $(R22_FLOW_DIR)/*.tcl)
R22_FLOW_DIR ?= flow/power
R22_GATING_EXCEPT ?= flow/power/gate_except.txt
R22_MAKE = $(MAKE) --no-print-directory BUILD=$(R22_FLOW) DESIGN_JSON=$(R22_DESIGN) SYNTH_VARIANT=gated FLOW_DIR=$(R22_FLOW_DIR) \
  FLOW_SCRIPTS="$(R22_FLOW_SCRIPTS)" PINS_TABLE=flow/gated/release_1_2_pins.tsv GATING_EXCEPT=$(R22_GATING_EXCEPT) \
  GATING_VIEW_ARGS="$(R22_GATING_VIEW_ARGS)" EARLY_CONFIG=signoff/$(DESIGN)_power.toml
r22-%: $(R22_DESIGN)
	$(R22_MAKE) $*

# Capture timing, each reset's paths and the capture SDC view of release 2.2's final database
R22_CAPTURE := CAPTURE=$(R22)/capture CAPTURE_FINAL=$(R22_FLOW)/final CAPTURE_SDC=constraints/capture_resets.sdc
r22-capture: $(R22_DESIGN)
	$(R22_MAKE) $(R22_CAPTURE) capture-timing reset-paths $(R22)/capture/$(DESIGN)_capture.sdc

# Picture of release 2.2's routed layout
r22-routed-picture: doc/routed_r22.png
doc/routed_r22.png: $(R22_FLOW)/final/final.odb flow/routed_picture.tcl
	PICTURE_DEF=$(R22_FLOW)/final/$(DESIGN).def PICTURE_PNG=$(R22_FLOW)/final/routed.png \
	  $(call gui_run,flow/routed_picture.tcl,$(R22_FLOW)/final/picture.log)
	convert $(R22_FLOW)/final/routed.png -colors 32 -strip $@

# Release 3.0: the 133.3 MHz grade. Release 2.2's sources with release 3.0's patch (eco/release_3_0/), in a copy of
# their own whose design description sets clk_core's period and target to 7.5 ns, implemented anew as release 2.2
# was, with the grade's functional constraints and release 2.2's trees but for the SRAM clock pins (flow/speed/).
R30 := build/r30
R30_SRC := $(R30)/src
R30_DESIGN := $(R30)/design.json
R30_FUNC_SDC := constraints/func_133.sdc
R30_PATCHES := $(sort $(wildcard eco/release_3_0/*.patch))
R30_SOURCE_INPUTS := $(ECO_PATCHES) $(R12_PATCHES) $(R22_PATCHES) $(R30_PATCHES) $(ECO_BASE) scripts/eco_design.py \
  $(R30_FUNC_SDC)
$(R30)/src.sha: $(R30_SOURCE_INPUTS) FORCE
	$(call stamp,$(R30_SOURCE_INPUTS),$(R30_SRC))
$(R30_DESIGN): $(R30)/src.sha
	rm -rf $(R30_SRC) && mkdir -p $(R30_SRC)
	cp -r rtl tb model design.json $(R30_SRC)/
	for patch in $(ECO_PATCHES) $(R12_PATCHES) $(R22_PATCHES) $(R30_PATCHES); do \
	  patch -s -p1 -d $(R30_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py --design $(R30_SRC)/design.json --prefix $(R30_SRC) --out $@ \
	  --period clk_core=7.5 --flow-sdc $(R30_FUNC_SDC)
r30-source: $(R30_DESIGN)

R30_FLOW ?= $(R30)/flow
R30_FLOW_DIR ?= flow/speed
R30_GATING_EXCEPT ?= $(R30_FLOW_DIR)/gate_except.txt
R30_FLOW_SCRIPTS = flow/settings.tcl flow/open.tcl $(wildcard flow/gated/*.tcl) $(wildcard flow/power/*.tcl) \
  $(wildcard $(R30_FLOW_DIR)/*.tcl)
R30_MAKE = $(MAKE) --no-print-directory BUILD=$(R30_FLOW) DESIGN_JSON=$(R30_DESIGN) SYNTH_VARIANT=gated \
  FLOW_DIR=$(R30_FLOW_DIR) FLOW_SCRIPTS="$(R30_FLOW_SCRIPTS)" PINS_TABLE=flow/gated/release_1_2_pins.tsv \
  GATING_EXCEPT=$(R30_GATING_EXCEPT) GATING_VIEW_ARGS="$(R22_GATING_VIEW_ARGS)" FUNC_SDC=$(R30_FUNC_SDC) \
  EARLY_CONFIG=signoff/$(DESIGN)_133.toml
r30-%: $(R30_DESIGN)
	$(R30_MAKE) $*

# Capture timing, each reset's paths and the capture SDC view of release 3.0's final database
R30_CAPTURE := CAPTURE=$(R30)/capture CAPTURE_FINAL=$(R30_FLOW)/final CAPTURE_SDC=constraints/capture_resets.sdc
r30-capture: $(R30_DESIGN)
	$(R30_MAKE) $(R30_CAPTURE) capture-timing reset-paths $(R30)/capture/$(DESIGN)_capture.sdc

# Picture of release 3.0's routed layout
r30-routed-picture: doc/routed_r30.png
doc/routed_r30.png: $(R30_FLOW)/final/final.odb flow/routed_picture.tcl
	PICTURE_DEF=$(R30_FLOW)/final/$(DESIGN).def PICTURE_PNG=$(R30_FLOW)/final/routed.png \
	  $(call gui_run,flow/routed_picture.tcl,$(R30_FLOW)/final/picture.log)
	convert $(R30_FLOW)/final/routed.png -colors 32 -strip $@

# Release 3.1: release 3.0's routed database with spare cells (flow/spares.tcl), then release 3.0's final stage,
# views and capture timing on it. The sources, constraints and trees are release 3.0's.
R31 := build/r31
R31_FLOW := $(R31)/flow
R31_MAKE = $(R30_MAKE) BUILD=$(R31_FLOW) SPARES_START=$(R30_FLOW)/final FINAL_SOURCE=$(R31_FLOW)/spares/spares.odb \
  EARLY_CONFIG=signoff/$(DESIGN)_spares.toml
r31-%: $(R30_DESIGN)
	$(R30_MAKE) final
	$(R31_MAKE) $*
R31_CAPTURE := CAPTURE=$(R31)/capture CAPTURE_FINAL=$(R31_FLOW)/final CAPTURE_SDC=constraints/capture_resets.sdc
r31-capture: $(R30_DESIGN)
	$(R30_MAKE) final
	$(R31_MAKE) $(R31_CAPTURE) capture-timing reset-paths $(R31)/capture/$(DESIGN)_capture.sdc
r31-all-views: r31-views r31-capture

# Release 3.2: release 3.0's sources with release 3.2's patches (eco/release_3_2/: the start-event mark in fe_ingest,
# the model's rule and the testbench's expectations), in a copy of their own at release 3.0's clocks
R32 := build/r32
R32_SRC := $(R32)/src
R32_DESIGN := $(R32)/design.json
R32_PATCHES := $(sort $(wildcard eco/release_3_2/*.patch))
R32_SOURCE_INPUTS := $(R30_SOURCE_INPUTS) $(R32_PATCHES)
$(R32)/src.sha: $(R32_SOURCE_INPUTS) FORCE
	$(call stamp,$(R32_SOURCE_INPUTS),$(R32_SRC))
$(R32_DESIGN): $(R32)/src.sha
	rm -rf $(R32_SRC) && mkdir -p $(R32_SRC)
	cp -r rtl tb model design.json $(R32_SRC)/
	for patch in $(ECO_PATCHES) $(R12_PATCHES) $(R22_PATCHES) $(R30_PATCHES) $(R32_PATCHES); do \
	  patch -s -p1 -d $(R32_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py --design $(R32_SRC)/design.json --prefix $(R32_SRC) --out $@ \
	  --period clk_core=7.5 --flow-sdc $(R30_FUNC_SDC)
r32-source: $(R32_DESIGN)

# The patched sources are synthesized as release 3.0's were, for sign-off's and the project's proofs, and the ECO
# itself runs on release 3.1's routed database (flow/metal_eco.tcl), followed by release 3.0's final stage.
R32_FLOW := $(R32)/flow
R32_MAKE = $(MAKE) --no-print-directory BUILD=$(R32_FLOW) DESIGN_JSON=$(R32_DESIGN) SYNTH_VARIANT=gated \
  FLOW_DIR=$(R30_FLOW_DIR) FLOW_SCRIPTS="$(R30_FLOW_SCRIPTS)" PINS_TABLE=flow/gated/release_1_2_pins.tsv \
  GATING_EXCEPT=$(R30_GATING_EXCEPT) GATING_VIEW_ARGS="$(R22_GATING_VIEW_ARGS)" FUNC_SDC=$(R30_FUNC_SDC) \
  EARLY_CONFIG=signoff/$(DESIGN)_metal.toml METAL_START=$(R31_FLOW)/final \
  METAL_CHAINS=$(R30_FLOW)/stitch/reports/chains.rpt FINAL_SOURCE=$(R32_FLOW)/metal/metal.odb
# Release 3.2's stages take release 3.1's final database, which takes release 3.0's: each is built first, so that
# any of these targets runs from an empty build folder.
R32_BASE = $(R30_MAKE) final && $(R31_MAKE) final
r32-%: $(R30_DESIGN) $(R32_DESIGN)
	$(R32_BASE)
	$(R32_MAKE) $*
R32_CAPTURE := CAPTURE=$(R32)/capture CAPTURE_FINAL=$(R32_FLOW)/final CAPTURE_SDC=constraints/capture_resets.sdc
r32-capture: $(R30_DESIGN) $(R32_DESIGN)
	$(R32_BASE)
	$(R32_MAKE) $(R32_CAPTURE) capture-timing reset-paths $(R32)/capture/$(DESIGN)_capture.sdc
r32-all-views: r32-views r32-capture r32-synth

# The ECO's proofs, as release 3.0's two steps: the patched synthesis view against its RTL with the hints, then the
# routed netlist against the netlist that the restoring step made of the first
r32-equivalence: $(R30_DESIGN) $(R32_DESIGN)
	$(R32_BASE)
	$(R32_MAKE) synth final
	$(R32_MAKE) metal-equivalence
metal-equivalence:
	$(call equivalence_run,$(BUILD)/equivalence_view,$(BUILD)/synth/view/$(DESIGN).v,scan_out,scan_en,\
	  $(BUILD)/synth/view/hints,$$(cat $(GATING_VIEW)/files.txt))
	$(call equivalence_run,$(BUILD)/equivalence,$(BUILD)/final/$(DESIGN).v,scan_out,scan_en,none,$(BUILD)/synth/$(DESIGN).v)

# Release 3.1's proof: its routed netlist against release 3.0's restored synthesis netlist, since the spare stage
# leaves release 3.0's netlist as it is but for the spares
r31-equivalence: $(R30_DESIGN)
	$(R30_MAKE) final
	$(R31_MAKE) final
	$(R30_MAKE) metal-equivalence-final EQUIVALENCE_FINAL=$(R31_FLOW)/final/$(DESIGN).v \
	  EQUIVALENCE_OUT=$(R31_FLOW)/equivalence
metal-equivalence-final:
	$(call equivalence_run,$(EQUIVALENCE_OUT),$(EQUIVALENCE_FINAL),scan_out,scan_en,none,$(BUILD)/synth/$(DESIGN).v)

# The routing layers and vias whose wires release 3.2 changed against release 3.1, which tell the masks that differ
r32-layers: $(R30_DESIGN) $(R32_DESIGN)
	$(R32_BASE)
	$(R32_MAKE) final
	python3 scripts/def_layers.py --before $(R31_FLOW)/final/$(DESIGN).def --after $(R32_FLOW)/final/$(DESIGN).def \
	  --out $(R32)/metal_layers.txt

# Picture of release 3.2's routed layout
r32-routed-picture: doc/routed_r32.png
doc/routed_r32.png: $(R32_FLOW)/final/final.odb flow/routed_picture.tcl
	PICTURE_DEF=$(R32_FLOW)/final/$(DESIGN).def PICTURE_PNG=$(R32_FLOW)/final/routed.png \
	  $(call gui_run,flow/routed_picture.tcl,$(R32_FLOW)/final/picture.log)
	convert $(R32_FLOW)/final/routed.png -colors 32 -strip $@

# Release 4.0: the derivative whose sample ring is three two-port 1024x32 macros. Release 3.2's sources with
# release 4.0's patches (eco/release_4_0/) in a copy of their own at release 2.2's clocks, implemented anew from
# synthesis on release 1.2's outline and pins with release 3.0's trees, then release 3.1's spare stage on the routed
# database and the final stage. The macro list is the release's own.
R40 := build/r40
R40_SRC := $(R40)/src
R40_DESIGN := $(R40)/design.json
R40_PATCHES := $(sort $(wildcard eco/release_4_0/*.patch))
R40_MACROS := RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
R40_SOURCE_INPUTS := $(R30_SOURCE_INPUTS) $(R32_PATCHES) $(R40_PATCHES)
$(R40)/src.sha: $(R40_SOURCE_INPUTS) FORCE
	$(call stamp,$(R40_SOURCE_INPUTS),$(R40_SRC))
$(R40_DESIGN): $(R40)/src.sha
	rm -rf $(R40_SRC) && mkdir -p $(R40_SRC)
	cp -r rtl tb model design.json $(R40_SRC)/
	for patch in $(ECO_PATCHES) $(R12_PATCHES) $(R22_PATCHES) $(R30_PATCHES) $(R32_PATCHES) $(R40_PATCHES); do \
	  patch -s -p1 -d $(R40_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py --design $(R40_SRC)/design.json --prefix $(R40_SRC) --out $@
r40-source: $(R40_DESIGN)

R40_FLOW := $(R40)/flow
R40_FLOW_DIR := flow/ring1k
R40_FLOW_SCRIPTS = $(R30_FLOW_SCRIPTS) $(wildcard $(R40_FLOW_DIR)/*.tcl)
R40_MAKE = $(MAKE) --no-print-directory BUILD=$(R40_FLOW) DESIGN_JSON=$(R40_DESIGN) SYNTH_VARIANT=gated \
  FLOW_DIR=$(R40_FLOW_DIR) FLOW_SCRIPTS="$(R40_FLOW_SCRIPTS)" PINS_TABLE=flow/gated/release_1_2_pins.tsv \
  GATING_EXCEPT=$(R30_GATING_EXCEPT) GATING_VIEW_ARGS="$(R22_GATING_VIEW_ARGS)" MACROS="$(R40_MACROS)" \
  FLOORPLAN_SCRIPT=$(R40_FLOW_DIR)/floorplan.tcl EARLY_CONFIG=signoff/$(DESIGN)_ring1k.toml
# The spare stage and the final stage, on the routed database of the flow above
R40_SPARED := $(R40)/spared
R40S_MAKE = $(R40_MAKE) BUILD=$(R40_SPARED) SPARES_START=$(R40_FLOW)/final \
  FINAL_SOURCE=$(R40_SPARED)/spares/spares.odb
r40-flow-%: $(R40_DESIGN)
	$(R40_MAKE) $*
r40-%: $(R40_DESIGN)
	$(R40_MAKE) final
	$(R40S_MAKE) $*
R40_CAPTURE := CAPTURE=$(R40)/capture CAPTURE_FINAL=$(R40_SPARED)/final CAPTURE_SDC=constraints/capture_resets.sdc
r40-capture: $(R40_DESIGN)
	$(R40_MAKE) final
	$(R40S_MAKE) $(R40_CAPTURE) capture-timing reset-paths $(R40)/capture/$(DESIGN)_capture.sdc
r40-all-views: r40-views r40-capture r40-flow-synth

# The proof in release 3.0's two steps: the synthesis view against its RTL with the hints, then the routed netlist
# with the spares against the netlist that the restoring step made of the first
r40-equivalence: $(R40_DESIGN)
	$(R40_MAKE) final
	$(R40S_MAKE) final
	$(R40_MAKE) view-equivalence
	$(R40_MAKE) metal-equivalence-final EQUIVALENCE_FINAL=$(R40_SPARED)/final/$(DESIGN).v \
	  EQUIVALENCE_OUT=$(R40_SPARED)/equivalence
view-equivalence:
	$(call equivalence_run,$(BUILD)/equivalence_view,$(BUILD)/synth/view/$(DESIGN).v,scan_out,scan_en,\
	  $(BUILD)/synth/view/hints,$$(cat $(GATING_VIEW)/files.txt))

# Release 4.1: release 4.0 with its functional mends (eco/release_4_1/: the burst window, the wake level, the crossing
# queues' flags, the loop gains), implemented anew on release 4.0's floorplan with its reset trees balanced per
# domain. The copy's cases come from its own model, since the loop gains change the expected outputs.
R41 := build/r41
R41_SRC := $(R41)/src
R41_DESIGN := $(R41)/design.json
R41_PATCHES := $(sort $(wildcard eco/release_4_1/*.patch))
R41_MACROS := $(R40_MACROS)
R41_SOURCE_INPUTS := $(R40_SOURCE_INPUTS) $(R41_PATCHES)
$(R41)/src.sha: $(R41_SOURCE_INPUTS) FORCE
	$(call stamp,$(R41_SOURCE_INPUTS),$(R41_SRC))
$(R41_DESIGN): $(R41)/src.sha
	rm -rf $(R41_SRC) && mkdir -p $(R41_SRC)
	cp -r rtl tb model design.json $(R41_SRC)/
	for patch in $(ECO_PATCHES) $(R12_PATCHES) $(R22_PATCHES) $(R30_PATCHES) $(R32_PATCHES) $(R40_PATCHES) \
	  $(R41_PATCHES); do patch -s -p1 -d $(R41_SRC) < $$patch || exit 1; done
	cd $(R41_SRC) && python3 model/gen_cases.py --out tests/cases > gen_cases.log 2>&1 || { tail -5 gen_cases.log; exit 1; }
	python3 scripts/eco_design.py --design $(R41_SRC)/design.json --prefix $(R41_SRC) --move-data --out $@
r41-source: $(R41_DESIGN)

R41_FLOW := $(R41)/flow
R41_FLOW_DIR := flow/release_4_1
R41_FLOW_SCRIPTS = $(R40_FLOW_SCRIPTS) $(wildcard $(R41_FLOW_DIR)/*.tcl)
R41_MAKE = $(MAKE) --no-print-directory BUILD=$(R41_FLOW) DESIGN_JSON=$(R41_DESIGN) SYNTH_VARIANT=gated \
  FLOW_DIR=$(R41_FLOW_DIR) FLOW_SCRIPTS="$(R41_FLOW_SCRIPTS)" PINS_TABLE=flow/gated/release_1_2_pins.tsv \
  GATING_EXCEPT=$(R30_GATING_EXCEPT) GATING_VIEW_ARGS="$(R22_GATING_VIEW_ARGS)" MACROS="$(R41_MACROS)" \
  FLOORPLAN_SCRIPT=$(R40_FLOW_DIR)/floorplan.tcl EARLY_CONFIG=signoff/$(DESIGN)_mend.toml
R41_SPARED := $(R41)/spared
R41S_MAKE = $(R41_MAKE) BUILD=$(R41_SPARED) SPARES_START=$(R41_FLOW)/final \
  FINAL_SOURCE=$(R41_SPARED)/spares/spares.odb
r41-flow-%: $(R41_DESIGN)
	$(R41_MAKE) $*
r41-%: $(R41_DESIGN)
	$(R41_MAKE) final
	$(R41S_MAKE) $*
R41_CAPTURE := CAPTURE=$(R41)/capture CAPTURE_FINAL=$(R41_SPARED)/final CAPTURE_SDC=constraints/capture_resets.sdc
r41-capture: $(R41_DESIGN)
	$(R41_MAKE) final
	$(R41S_MAKE) $(R41_CAPTURE) capture-timing reset-paths $(R41)/capture/$(DESIGN)_capture.sdc
r41-all-views: r41-views r41-capture r41-flow-synth
r41-equivalence: $(R41_DESIGN)
	$(R41_MAKE) final
	$(R41S_MAKE) final
	$(R41_MAKE) view-equivalence
	$(R41_MAKE) metal-equivalence-final EQUIVALENCE_FINAL=$(R41_SPARED)/final/$(DESIGN).v \
	  EQUIVALENCE_OUT=$(R41_SPARED)/equivalence

# Picture of release 4.1's routed layout
r41-routed-picture: doc/routed_r41.png
doc/routed_r41.png: $(R41_SPARED)/final/final.odb flow/routed_picture.tcl
	MACRO_LEFS="$(foreach m,$(R41_MACROS),$(SRAM)/lef/$(m).lef)" PICTURE_DEF=$(R41_SPARED)/final/$(DESIGN).def \
	  PICTURE_PNG=$(R41_SPARED)/final/routed.png \
	  $(call gui_run,flow/routed_picture.tcl,$(R41_SPARED)/final/picture.log)
	convert $(R41_SPARED)/final/routed.png -colors 32 -strip $@

# Release 4.2: release 4.1 with the carrier loop mended for weak bursts (eco/release_4_2/: the loops and the weak
# scene judged against the sent payload), implemented anew on release 4.0's floorplan with release 4.1's reset
# padding and its own clock-tree settings. The copy's cases come from its own model.
R42 := build/r42
R42_SRC := $(R42)/src
R42_DESIGN := $(R42)/design.json
R42_PATCHES := $(sort $(wildcard eco/release_4_2/*.patch))
R42_MACROS := $(R40_MACROS)
R42_SOURCE_INPUTS := $(R41_SOURCE_INPUTS) $(R42_PATCHES)
$(R42)/src.sha: $(R42_SOURCE_INPUTS) FORCE
	$(call stamp,$(R42_SOURCE_INPUTS),$(R42_SRC))
$(R42_DESIGN): $(R42)/src.sha
	rm -rf $(R42_SRC) && mkdir -p $(R42_SRC)
	cp -r rtl tb model design.json $(R42_SRC)/
	for patch in $(ECO_PATCHES) $(R12_PATCHES) $(R22_PATCHES) $(R30_PATCHES) $(R32_PATCHES) $(R40_PATCHES) \
	  $(R41_PATCHES) $(R42_PATCHES); do patch -s -p1 -d $(R42_SRC) < $$patch || exit 1; done
	cd $(R42_SRC) && python3 model/gen_cases.py --out tests/cases > gen_cases.log 2>&1 || { tail -5 gen_cases.log; exit 1; }
	python3 scripts/eco_design.py --design $(R42_SRC)/design.json --prefix $(R42_SRC) --move-data --out $@
r42-source: $(R42_DESIGN)

R42_FLOW := $(R42)/flow
R42_FLOW_DIR := flow/release_4_2
R42_FLOW_SCRIPTS = $(R41_FLOW_SCRIPTS) $(wildcard $(R42_FLOW_DIR)/*.tcl)
R42_MAKE = $(MAKE) --no-print-directory BUILD=$(R42_FLOW) DESIGN_JSON=$(R42_DESIGN) SYNTH_VARIANT=gated \
  FLOW_DIR=$(R42_FLOW_DIR) FLOW_SCRIPTS="$(R42_FLOW_SCRIPTS)" PINS_TABLE=flow/gated/release_1_2_pins.tsv \
  GATING_EXCEPT=$(R30_GATING_EXCEPT) GATING_VIEW_ARGS="$(R22_GATING_VIEW_ARGS)" MACROS="$(R42_MACROS)" \
  FLOORPLAN_SCRIPT=$(R40_FLOW_DIR)/floorplan.tcl EARLY_CONFIG=signoff/$(DESIGN)_loops.toml
R42_SPARED := $(R42)/spared
R42S_MAKE = $(R42_MAKE) BUILD=$(R42_SPARED) SPARES_START=$(R42_FLOW)/final \
  FINAL_SOURCE=$(R42_SPARED)/spares/spares.odb
r42-flow-%: $(R42_DESIGN)
	$(R42_MAKE) $*
r42-%: $(R42_DESIGN)
	$(R42_MAKE) final
	$(R42S_MAKE) $*
R42_CAPTURE := CAPTURE=$(R42)/capture CAPTURE_FINAL=$(R42_SPARED)/final CAPTURE_SDC=constraints/capture_resets.sdc
r42-capture: $(R42_DESIGN)
	$(R42_MAKE) final
	$(R42S_MAKE) $(R42_CAPTURE) capture-timing reset-paths $(R42)/capture/$(DESIGN)_capture.sdc
r42-all-views: r42-views r42-capture r42-flow-synth
r42-equivalence: $(R42_DESIGN)
	$(R42_MAKE) final
	$(R42S_MAKE) final
	$(R42_MAKE) view-equivalence
	$(R42_MAKE) metal-equivalence-final EQUIVALENCE_FINAL=$(R42_SPARED)/final/$(DESIGN).v \
	  EQUIVALENCE_OUT=$(R42_SPARED)/equivalence

# Picture of release 4.2's routed layout
r42-routed-picture: doc/routed_r42.png
doc/routed_r42.png: $(R42_SPARED)/final/final.odb flow/routed_picture.tcl
	MACRO_LEFS="$(foreach m,$(R42_MACROS),$(SRAM)/lef/$(m).lef)" PICTURE_DEF=$(R42_SPARED)/final/$(DESIGN).def \
	  PICTURE_PNG=$(R42_SPARED)/final/routed.png \
	  $(call gui_run,flow/routed_picture.tcl,$(R42_SPARED)/final/picture.log)
	convert $(R42_SPARED)/final/routed.png -colors 32 -strip $@

# Release 1.2's final DEF without its six ring macros, against which sign-off's frozen check holds release 4.0's ports, pins,
# pin order and outline: sign-off reads the start with release 4.0's macro list, which has no 512x32 two-port.
# The frame must read with release 4.0's views as the DEF reads with its own: the same die, core and pins.
$(R40)/release_1_2_frame.def: $(ECO)/final/final.odb scripts/frame_def.py flow/frame_compare.tcl
	mkdir -p $(R40)/frame
	python3 scripts/frame_def.py --def $(ECO)/final/$(DESIGN).def --drop-master RM_IHPSG13_2P_512x32_c2_bm_bist \
	  --out $(R40)/frame/frame.def
	FRAME_LEFS="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" FRAME_DEF=$(ECO)/final/$(DESIGN).def \
	  FRAME_TABLE=$(R40)/frame/release_1_2.txt $(PNR_TOOL) -exit -no_splash flow/frame_compare.tcl \
	  > $(R40)/frame/release_1_2.log 2>&1 || { tail -5 $(R40)/frame/release_1_2.log; exit 1; }
	FRAME_LEFS="$(TECH_LEF) $(CELL_LEF) $(foreach m,$(R40_MACROS),$(SRAM)/lef/$(m).lef)" \
	  FRAME_DEF=$(R40)/frame/frame.def FRAME_TABLE=$(R40)/frame/frame.txt $(PNR_TOOL) -exit -no_splash \
	  flow/frame_compare.tcl > $(R40)/frame/frame.log 2>&1 || { tail -5 $(R40)/frame/frame.log; exit 1; }
	cmp $(R40)/frame/release_1_2.txt $(R40)/frame/frame.txt || { echo "frame: die, core or pins differ"; exit 1; }
	echo "frame: die, core and $$(grep -c '^pin' $(R40)/frame/frame.txt) pin shapes as in release 1.2's DEF"
	cp $(R40)/frame/frame.def $@
r40-frame: $(R40)/release_1_2_frame.def

# Picture of release 4.0's routed layout
r40-routed-picture: doc/routed_r40.png
doc/routed_r40.png: $(R40_SPARED)/final/final.odb flow/routed_picture.tcl
	MACRO_LEFS="$(foreach m,$(R40_MACROS),$(SRAM)/lef/$(m).lef)" PICTURE_DEF=$(R40_SPARED)/final/$(DESIGN).def \
	  PICTURE_PNG=$(R40_SPARED)/final/routed.png \
	  $(call gui_run,flow/routed_picture.tcl,$(R40_SPARED)/final/picture.log)
	convert $(R40_SPARED)/final/routed.png -colors 32 -strip $@

# The search engine's accumulator and rotation power and its datapath gate's open cycles per search, from sign-off's
# power and activity on the workload, with the power by kind and by unit against release 2.0's run where it exists.
# A search opens the gate for its 16,384 reads, the pipeline's 92 cycles and at most one closing cycle per run of
# reads in the writer-paced first pass (design plan, Clock gating).
# Release 3.0 keeps both bounds and compares with release 2.2's run; release 2.2 compares with release 2.0's.
POWER_BOUNDS := --max-datapath-mw 4.6 --max-open-cycles 16988
POWER_OUT ?= $(SIGNOFF_OUT)
POWER_COMPARE ?= $(SIGNOFF_OUT_2_2)
POWER_REPORT ?= $(R30)/power_report.rst
power-report:
	python3 scripts/power_report.py --signoff-out $(POWER_OUT) $(POWER_BOUNDS) \
	  $(if $(wildcard $(POWER_COMPARE)/power/instances.tsv),--compare $(POWER_COMPARE)) --out $(POWER_REPORT)
# Instance power by clock source (clk_core's running part, its per-burst part, the other domains), from which
# release 3.0's power goal is derived (design plan, The 133.3 MHz grade). The test runs it on release 2.2's layout
# and sign-off run (make signoff-2.2) and on bad copies of them.
power-split:
	python3 scripts/power_split.py --netlist $(R30_FLOW)/final/$(DESIGN).v \
	  --instances $(SIGNOFF_OUT)/power/instances.tsv --out $(R30)/power_split.rst
# Release 4.0's power by clock source on its sign-off run, beside release 2.2's classes (design plan, The 1024x32
# ring: Power goal)
r40-power-split:
	python3 scripts/power_split.py --netlist $(R40_SPARED)/final/$(DESIGN).v --spares 'spare_*' \
	  --instances $(SIGNOFF_OUT_4_0)/power/instances.tsv --out $(R40)/power_split.rst
# Release 4.1's power by clock source on its sign-off run
r41-power-split:
	python3 scripts/power_split.py --netlist $(R41_SPARED)/final/$(DESIGN).v --spares 'spare_*' \
	  --instances $(SIGNOFF_OUT_4_1)/power/instances.tsv --out $(R41)/power_split.rst
# Release 4.2's power by clock source on its sign-off run
r42-power-split:
	python3 scripts/power_split.py --netlist $(R42_SPARED)/final/$(DESIGN).v --spares 'spare_*' \
	  --instances $(SIGNOFF_OUT_4_2)/power/instances.tsv --out $(R42)/power_split.rst
power-split-test:
	SPLIT_NETLIST=$(R22_FLOW)/final/$(DESIGN).v SPLIT_INSTANCES=$(SIGNOFF_OUT_2_2)/power/instances.tsv \
	  bash tests/power/split.sh

# The power report must fail on bad copies of release 2.0's sign-off run (make signoff-2.0) and of a made-up release
# 2.2 run.
power-report-test:
	POWER_RELEASE_2_0=$(SIGNOFF_OUT_2_0) POWER_TEST_OUT=build/checks_r22/power_tests bash tests/power/run.sh

# Sign-off: every result rebuilt to GDS, then the whole run with the project's own checks. make signoff judges
# release 2.2 (the search engine's datapath gate and more enable groups gated, implemented anew on release 1.2's
# outline and pins, with release 2.1's three modes, the power report and release 2.0's layout for the check tests),
# make signoff-2.1 release 2.1 (release 2.0's layout, capture timed with every reset switched by the tester, and the
# capture simulation), make signoff-2.0 release 2.0 (clock gating, with release 1.2's layout as its frozen start),
# make signoff-1.2 release 1.2 (capture timed on release 1.1's layout), make signoff-1.1 release 1.1 (the ECO) and
# make signoff-1.0 release 1.0. --record renews runs/signoff.csv, and --release applies the release bars.
SIGNOFF_ARGS ?=
SIGNOFF_OUT_1_0 ?= build/signoff/$(DESIGN)
SIGNOFF_OUT_1_1 ?= build/signoff/$(DESIGN)_eco
SIGNOFF_OUT_1_2 ?= build/signoff/$(DESIGN)_capture
SIGNOFF_OUT_2_0 ?= build/signoff/$(DESIGN)_gated
SIGNOFF_OUT_2_1 ?= build/signoff/$(DESIGN)_scan_resets
SIGNOFF_OUT_2_2 ?= build/signoff/$(DESIGN)_power
SIGNOFF_OUT ?= build/signoff/$(DESIGN)_133
SIGNOFF_OUT_3_1 ?= build/signoff/$(DESIGN)_spares
SIGNOFF_OUT_3_2 ?= build/signoff/$(DESIGN)_metal
SIGNOFF_OUT_4_0 ?= build/signoff/$(DESIGN)_ring1k
SIGNOFF_OUT_4_1 ?= build/signoff/$(DESIGN)_mend
SIGNOFF_OUT_4_2 ?= build/signoff/$(DESIGN)_loops
ECO_CHECKS := CHECK_FLOW=$(ECO) CHECK_OUT=build/checks_eco CHECK_STITCHED=$(BUILD)/stitch/$(DESIGN).v
R12_CHECKS := CHECK_FLOW=$(ECO) CHECK_OUT=build/checks_r12 CHECK_STITCHED=$(BUILD)/stitch/$(DESIGN).v
R20_CHECKS := CHECK_FLOW=$(R20_FLOW) CHECK_OUT=build/checks_r20 CHECK_STITCHED=$(R20_FLOW)/stitch/$(DESIGN).v \
  CHECK_DESIGN_JSON=$(R12_DESIGN) CHECK_PORT_REFERENCE=$(CHECK_R12_OUT)/port_arrival_reference.tsv
R21_CHECKS := $(subst build/checks_r20,build/checks_r21,$(R20_CHECKS))
R22_CHECKS := CHECK_FLOW=$(R22_FLOW) CHECK_OUT=build/checks_r22 CHECK_STITCHED=$(R22_FLOW)/stitch/$(DESIGN).v \
  CHECK_DESIGN_JSON=$(R22_DESIGN) CHECK_PORT_REFERENCE=$(CHECK_R12_OUT)/port_arrival_reference.tsv \
  CHECK_BEHIND_GATES=u_search_engine.u_datapath_gate.u_cell
# The scan shift check must fail on release 2.0's netlist with one inferred gate's test pin tied low, and the scan
# capture check on its bad copies of release 2.1's netlist.
R20_FAULT := CHECK_GATED_NETLIST=$(R20_FLOW)/final/$(DESIGN).v CHECK_GATED_STITCHED=$(R20_FLOW)/stitch/$(DESIGN).v
R21_FAULT := $(R20_FAULT) CHECK_CAPTURE_NETLIST=$(R20_FLOW)/final/$(DESIGN).v CHECK_CAPTURE_DESIGN=$(R12_DESIGN) \
  CHECK_TEST_OUT=build/checks_r21/tests
R22_FAULT := CHECK_GATED_NETLIST=$(R22_FLOW)/final/$(DESIGN).v CHECK_GATED_STITCHED=$(R22_FLOW)/stitch/$(DESIGN).v \
  CHECK_CAPTURE_NETLIST=$(R22_FLOW)/final/$(DESIGN).v CHECK_CAPTURE_DESIGN=$(R22_DESIGN) \
  CHECK_R20_FINAL=$(R20_FLOW)/final CHECK_TEST_OUT=build/checks_r22/tests
R30_CHECKS := CHECK_FLOW=$(R30_FLOW) CHECK_OUT=build/checks_r30 CHECK_STITCHED=$(R30_FLOW)/stitch/$(DESIGN).v \
  CHECK_DESIGN_JSON=$(R30_DESIGN) CHECK_PORT_REFERENCE=$(CHECK_R12_OUT)/port_arrival_reference.tsv \
  CHECK_BEHIND_GATES=u_search_engine.u_datapath_gate.u_cell CHECK_FUNC_SDC=$(R30_FUNC_SDC)
R30_FAULT := CHECK_GATED_NETLIST=$(R30_FLOW)/final/$(DESIGN).v CHECK_GATED_STITCHED=$(R30_FLOW)/stitch/$(DESIGN).v \
  CHECK_CAPTURE_NETLIST=$(R30_FLOW)/final/$(DESIGN).v CHECK_CAPTURE_DESIGN=$(R30_DESIGN) \
  CHECK_R20_FINAL=$(R20_FLOW)/final CHECK_TEST_OUT=build/checks_r30/tests
# Release 3.1 is release 3.0's netlist and chains with the spares. Release 3.2's chains are the ECO's, so its scan
# checks read the ECO stage's netlist and chain report as the stitched ones, and its capture check takes the used
# spare flop for its RTL register.
R31_CHECKS := CHECK_FLOW=$(R31_FLOW) CHECK_OUT=build/checks_r31 CHECK_STITCHED=$(R30_FLOW)/stitch/$(DESIGN).v \
  CHECK_DESIGN_JSON=$(R30_DESIGN) CHECK_REGISTERS=$(R30_FLOW)/synth/view/registers.tsv \
  CHECK_PORT_REFERENCE=$(CHECK_R12_OUT)/port_arrival_reference.tsv CHECK_BEHIND_GATES=u_search_engine.u_datapath_gate.u_cell \
  CHECK_FUNC_SDC=$(R30_FUNC_SDC) CHECK_SPARES='spare_*' CHECK_SPARE_DISTANCE=$(SPARE_DISTANCE)
R32_CHECKS := CHECK_FLOW=$(R32_FLOW) CHECK_OUT=build/checks_r32 CHECK_STITCHED=$(R32_FLOW)/metal/$(DESIGN).v \
  CHECK_DESIGN_JSON=$(R32_DESIGN) CHECK_REGISTERS=$(R32_FLOW)/synth/view/registers.tsv \
  CHECK_PORT_REFERENCE=$(CHECK_R12_OUT)/port_arrival_reference.tsv CHECK_BEHIND_GATES=u_search_engine.u_datapath_gate.u_cell \
  CHECK_FUNC_SDC=$(R30_FUNC_SDC) CHECK_SPARES='spare_*' CHECK_SPARE_DISTANCE=$(SPARE_DISTANCE) \
  CHECK_RENAME=$(R32_FLOW)/metal/reports/registers.tsv CHECK_USED_SPARES=$(R32_FLOW)/metal/reports/spares_used.tsv
R31_FAULT := $(subst checks_r30,checks_r31,$(R30_FAULT)) CHECK_SPARE_FINAL=$(R31_FLOW)/final \
  CHECK_SPARE_DESIGN=$(R30_DESIGN) CHECK_SPARE_REGISTERS=$(R30_FLOW)/synth/view/registers.tsv \
  CHECK_SPARE_SDC=$(R30_FUNC_SDC)
R32_FAULT := $(subst checks_r31,checks_r32,$(R31_FAULT))
# Release 4.0 is checked on its layout with spares, against its own macro list and settings. Its stitched netlist
# and chains are the flow's, and the five macros' clock pins are held to their clocks.
R40_MACRO_CHECKS := MACROS="$(R40_MACROS)" CHECK_SETTINGS=$(R40_FLOW_DIR)/settings.tcl
R40_CHECKS := CHECK_FLOW=$(R40_SPARED) CHECK_OUT=build/checks_r40 CHECK_STITCHED=$(R40_FLOW)/stitch/$(DESIGN).v \
  CHECK_DESIGN_JSON=$(R40_DESIGN) CHECK_REGISTERS=$(R40_FLOW)/synth/view/registers.tsv \
  CHECK_PORT_REFERENCE=$(CHECK_R12_OUT)/port_arrival_reference.tsv CHECK_BEHIND_GATES=u_search_engine.u_datapath_gate.u_cell \
  CHECK_FUNC_SDC=constraints/func.sdc CHECK_SPARES='spare_*' CHECK_SPARE_DISTANCE=$(SPARE_DISTANCE) \
  CHECK_MACRO_SINKS="clk_core=5 clk_fe=3 clk_scan=8" $(R40_MACRO_CHECKS)
R40_FAULT := CHECK_GATED_NETLIST=$(R40_FLOW)/final/$(DESIGN).v CHECK_GATED_STITCHED=$(R40_FLOW)/stitch/$(DESIGN).v \
  CHECK_CAPTURE_NETLIST=$(R40_FLOW)/final/$(DESIGN).v CHECK_CAPTURE_DESIGN=$(R40_DESIGN) \
  CHECK_R20_FINAL=$(R20_FLOW)/final CHECK_TEST_OUT=build/checks_r40/tests CHECK_SPARE_FINAL=$(R40_SPARED)/final \
  CHECK_SPARE_DESIGN=$(R40_DESIGN) CHECK_SPARE_REGISTERS=$(R40_FLOW)/synth/view/registers.tsv \
  CHECK_SPARE_SDC=constraints/func.sdc $(R40_MACRO_CHECKS)
# Release 4.1 is checked as release 4.0, on its own layout, settings and bench log.
R41_MACRO_CHECKS := MACROS="$(R41_MACROS)" CHECK_SETTINGS=$(R41_FLOW_DIR)/settings.tcl
R41_CHECKS := CHECK_FLOW=$(R41_SPARED) CHECK_OUT=build/checks_r41 CHECK_STITCHED=$(R41_FLOW)/stitch/$(DESIGN).v \
  CHECK_DESIGN_JSON=$(R41_DESIGN) CHECK_REGISTERS=$(R41_FLOW)/synth/view/registers.tsv \
  CHECK_PORT_REFERENCE=$(CHECK_R12_OUT)/port_arrival_reference.tsv CHECK_BEHIND_GATES=u_search_engine.u_datapath_gate.u_cell \
  CHECK_FUNC_SDC=constraints/func.sdc CHECK_SPARES='spare_*' CHECK_SPARE_DISTANCE=$(SPARE_DISTANCE) \
  CHECK_MACRO_SINKS="clk_core=5 clk_fe=3 clk_scan=8" CHECK_GATE_ARGS=--in-burst $(R41_MACRO_CHECKS)
R41_FAULT := CHECK_GATED_NETLIST=$(R41_FLOW)/final/$(DESIGN).v CHECK_GATED_STITCHED=$(R41_FLOW)/stitch/$(DESIGN).v \
  CHECK_CAPTURE_NETLIST=$(R41_FLOW)/final/$(DESIGN).v CHECK_CAPTURE_DESIGN=$(R41_DESIGN) \
  CHECK_R20_FINAL=$(R20_FLOW)/final CHECK_TEST_OUT=build/checks_r41/tests CHECK_SPARE_FINAL=$(R41_SPARED)/final \
  CHECK_SPARE_DESIGN=$(R41_DESIGN) CHECK_SPARE_REGISTERS=$(R41_FLOW)/synth/view/registers.tsv \
  CHECK_SPARE_SDC=constraints/func.sdc $(R41_MACRO_CHECKS)
# Release 4.2 is checked as release 4.1, on its own layout, settings and bench log.
R42_MACRO_CHECKS := MACROS="$(R42_MACROS)" CHECK_SETTINGS=$(R42_FLOW_DIR)/settings.tcl
R42_CHECKS := $(subst $(R41),$(R42),$(subst checks_r41,checks_r42,$(subst $(R41_FLOW_DIR),$(R42_FLOW_DIR),$(R41_CHECKS))))
R42_FAULT := $(subst $(R41),$(R42),$(subst checks_r41,checks_r42,$(subst $(R41_FLOW_DIR),$(R42_FLOW_DIR),$(R41_FAULT))))
r21-views: r20-views r21-capture
r22-all-views: r22-views r22-capture
r30-all-views: r30-views r30-capture

# The locked testbench on release 3.0's sources at release 2.2's 8.51 ns, since sign-off runs it at 7.5 ns only
R30_BENCH_851 ?= $(R30)/bench_851
bench-851: r30-source
	bash tests/bench/run_patched.sh $(R30_SRC) $(R30_BENCH_851)

signoff: r42-all-views r20-final r12-source eco-final r40-frame
	$(MAKE) --no-print-directory port-arrival-reference
	signoff run signoff/$(DESIGN)_loops.toml --out $(SIGNOFF_OUT_4_2) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) -k --no-print-directory checks check-scan-capture $(R42_CHECKS) \
	    CHECK_BENCH_LOG=$(SIGNOFF_OUT_4_2)/bench/run.test=stop_restart.log || status=1; \
	  $(MAKE) --no-print-directory power-report POWER_OUT=$(SIGNOFF_OUT_4_2) POWER_COMPARE=$(SIGNOFF_OUT_2_2) \
	    POWER_REPORT=$(R42)/power_report.rst || status=1; \
	  $(MAKE) --no-print-directory r42-power-split || status=1; \
	  $(MAKE) --no-print-directory r42-unit-test || status=1; \
	  bash tests/bench/run_faults.sh $(R42_SRC) $(R42)/bench_faults release_3_2 release_4_0 || status=1; \
	  $(MAKE) --no-print-directory checks-test $(R42_FAULT) || status=1; \
	  $(MAKE) --no-print-directory floorplan-check-test SPARE_FINAL=$(R42_SPARED)/final $(R42_MACRO_CHECKS) \
	    FLOORPLAN_TEST_DEF=$(R42_FLOW)/detail/placed.def FLOORPLAN_TEST_SETTINGS=$(R42_FLOW_DIR)/settings.tcl \
	    FLOORPLAN_TEST_OUT=build/checks_r42/flow_tests || status=1; \
	  $(MAKE) --no-print-directory r42-equivalence || status=1; exit $$status

signoff-4.1: r41-all-views r20-final r12-source eco-final r40-frame
	$(MAKE) --no-print-directory port-arrival-reference
	signoff run signoff/$(DESIGN)_mend.toml --out $(SIGNOFF_OUT_4_1) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) -k --no-print-directory checks check-scan-capture $(R41_CHECKS) \
	    CHECK_BENCH_LOG=$(SIGNOFF_OUT_4_1)/bench/run.test=stop_restart.log || status=1; \
	  $(MAKE) --no-print-directory power-report POWER_OUT=$(SIGNOFF_OUT_4_1) POWER_COMPARE=$(SIGNOFF_OUT_2_2) \
	    POWER_REPORT=$(R41)/power_report.rst || status=1; \
	  $(MAKE) --no-print-directory r41-power-split || status=1; \
	  $(MAKE) --no-print-directory r41-unit-test || status=1; \
	  bash tests/bench/run_faults.sh $(R41_SRC) $(R41)/bench_faults release_3_2 release_4_0 || status=1; \
	  $(MAKE) --no-print-directory checks-test $(R41_FAULT) || status=1; \
	  $(MAKE) --no-print-directory floorplan-check-test SPARE_FINAL=$(R41_SPARED)/final $(R41_MACRO_CHECKS) \
	    FLOORPLAN_TEST_DEF=$(R41_FLOW)/detail/placed.def FLOORPLAN_TEST_SETTINGS=$(R41_FLOW_DIR)/settings.tcl \
	    FLOORPLAN_TEST_OUT=build/checks_r41/flow_tests || status=1; \
	  $(MAKE) --no-print-directory r41-equivalence || status=1; exit $$status

signoff-4.0: r40-all-views r20-final r12-source eco-final r40-frame
	$(MAKE) --no-print-directory port-arrival-reference
	signoff run signoff/$(DESIGN)_ring1k.toml --out $(SIGNOFF_OUT_4_0) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory checks check-scan-capture $(R40_CHECKS) \
	    CHECK_BENCH_LOG=$(SIGNOFF_OUT_4_0)/bench/run.test=stop_restart.log || status=1; \
	  $(MAKE) --no-print-directory power-report POWER_OUT=$(SIGNOFF_OUT_4_0) POWER_COMPARE=$(SIGNOFF_OUT_2_2) \
	    POWER_REPORT=$(R40)/power_report.rst || status=1; \
	  $(MAKE) --no-print-directory r40-power-split || status=1; \
	  $(MAKE) --no-print-directory r40-unit-test || status=1; \
	  bash tests/bench/run_faults.sh $(R40_SRC) $(R40)/bench_faults release_3_2 release_4_0 || status=1; \
	  $(MAKE) --no-print-directory checks-test $(R40_FAULT) || status=1; \
	  $(MAKE) --no-print-directory floorplan-check-test SPARE_FINAL=$(R40_SPARED)/final $(R40_MACRO_CHECKS) \
	    FLOORPLAN_TEST_DEF=$(R40_FLOW)/detail/placed.def FLOORPLAN_TEST_SETTINGS=$(R40_FLOW_DIR)/settings.tcl \
	    FLOORPLAN_TEST_OUT=build/checks_r40/flow_tests || status=1; \
	  $(MAKE) --no-print-directory r40-equivalence || status=1; exit $$status

# Release 4.0's own checks alone, on the layout as built and the last sign-off run's bench log
r40-checks:
	$(MAKE) --no-print-directory checks check-scan-capture $(R40_CHECKS) \
	  CHECK_BENCH_LOG=$(SIGNOFF_OUT_4_0)/bench/run.test=stop_restart.log

# The sample ring's unit test and its failing copies, and the tracking unit test, on release 4.0's copy
r40-unit-test: r40-source
	@mkdir -p $(R40)/unit
	@failed=""; for test in run_sample_ring run_sample_ring_fault; do echo "== $$test"; \
	  BUILD_DIR=$(abspath $(R40)/unit/$$test) R40_SRC=$(abspath $(R40_SRC)) bash tests/unit/$$test.sh \
	    > $(R40)/unit/$$test.log 2>&1 || failed="$$failed $$test"; tail -n 1 $(R40)/unit/$$test.log; done; \
	echo "== run_tracking"; BUILD_DIR=$(abspath $(R40)/unit/run_tracking) TRACKING_SRC=$(abspath $(R40_SRC)) \
	  bash tests/unit/run_tracking.sh > $(R40)/unit/run_tracking.log 2>&1 || failed="$$failed run_tracking"; \
	tail -n 1 $(R40)/unit/run_tracking.log; [ -z "$$failed" ] || { echo "unit tests failed:$$failed"; exit 1; }

# Release 4.1's own checks alone, on the layout as built and the last sign-off run's bench log
r41-checks:
	$(MAKE) -k --no-print-directory checks check-scan-capture $(R41_CHECKS) \
	  CHECK_BENCH_LOG=$(SIGNOFF_OUT_4_1)/bench/run.test=stop_restart.log

# Release 4.1's unit tests on its copy: the sample ring and its failing copies, the tracking loops against the
# copy's model, and the queues with one register's reset skewed. The last two must also fail on release 4.0's RTL.
R41_UNIT_TESTS := run_sample_ring run_sample_ring_fault run_tracking_r41 run_async_fifo_skew
r41-unit-test: r41-source r40-source
	@mkdir -p $(R41)/unit
	@failed=""; for test in $(R41_UNIT_TESTS); do echo "== $$test"; \
	  BUILD_DIR=$(abspath $(R41)/unit/$$test) R40_SRC=$(abspath $(R41_SRC)) R41_SRC=$(abspath $(R41_SRC)) \
	    bash tests/unit/$$test.sh > $(R41)/unit/$$test.log 2>&1 || failed="$$failed $$test"; \
	  tail -n 1 $(R41)/unit/$$test.log; done; \
	for test in run_tracking_r41 run_async_fifo_skew; do echo "== $$test on release 4.0's RTL (must fail)"; \
	  BUILD_DIR=$(abspath $(R41)/unit/$${test}_4_0) R41_SRC=$(abspath $(R40_SRC)) \
	    R41_MODEL=$(abspath $(R41_SRC)/model) bash tests/unit/$$test.sh > $(R41)/unit/$${test}_4_0.log 2>&1 \
	    && failed="$$failed $${test}_4_0"; tail -n 1 $(R41)/unit/$${test}_4_0.log; done; \
	[ -z "$$failed" ] || { echo "unit tests failed:$$failed"; exit 1; }

# Release 4.2's own checks alone, on the layout as built and the last sign-off run's bench log
r42-checks:
	$(MAKE) -k --no-print-directory checks check-scan-capture $(R42_CHECKS) \
	  CHECK_BENCH_LOG=$(SIGNOFF_OUT_4_2)/bench/run.test=stop_restart.log

# Release 4.2's unit tests on its copy: release 4.1's, with the tracking loops against the copy's model, which must
# also fail on release 4.1's RTL
R42_UNIT_TESTS := run_sample_ring run_sample_ring_fault run_tracking_r42 run_async_fifo_skew
r42-unit-test: r42-source r41-source
	@mkdir -p $(R42)/unit
	@failed=""; for test in $(R42_UNIT_TESTS); do echo "== $$test"; \
	  BUILD_DIR=$(abspath $(R42)/unit/$$test) R40_SRC=$(abspath $(R42_SRC)) R41_SRC=$(abspath $(R42_SRC)) \
	    R42_SRC=$(abspath $(R42_SRC)) bash tests/unit/$$test.sh > $(R42)/unit/$$test.log 2>&1 \
	    || failed="$$failed $$test"; tail -n 1 $(R42)/unit/$$test.log; done; \
	echo "== run_tracking_r42 on release 4.1's RTL (must fail)"; \
	BUILD_DIR=$(abspath $(R42)/unit/run_tracking_r42_4_1) R42_SRC=$(abspath $(R41_SRC)) \
	  R42_MODEL=$(abspath $(R42_SRC)/model) bash tests/unit/run_tracking_r42.sh \
	  > $(R42)/unit/run_tracking_r42_4_1.log 2>&1 && failed="$$failed run_tracking_r42_4_1"; \
	tail -n 1 $(R42)/unit/run_tracking_r42_4_1.log; [ -z "$$failed" ] || { echo "unit tests failed:$$failed"; exit 1; }

signoff-3.2: r32-all-views r31-final r20-final r12-source eco-final
	$(MAKE) --no-print-directory port-arrival-reference
	signoff run signoff/$(DESIGN)_metal.toml --out $(SIGNOFF_OUT_3_2) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory checks check-scan-capture $(R32_CHECKS) \
	    CHECK_BENCH_LOG=$(SIGNOFF_OUT_3_2)/bench/run.test=stop_restart.log || status=1; \
	  $(MAKE) --no-print-directory power-report POWER_OUT=$(SIGNOFF_OUT_3_2) POWER_COMPARE=$(SIGNOFF_OUT) \
	    POWER_REPORT=$(R32)/power_report.rst || status=1; \
	  bash tests/bench/run_faults.sh $(R32_SRC) $(R32)/bench_faults || status=1; \
	  $(MAKE) --no-print-directory checks-test $(R32_FAULT) || status=1; \
	  $(MAKE) --no-print-directory floorplan-check-test SPARE_FINAL=$(R31_FLOW)/final \
	    FLOORPLAN_TEST_OUT=build/checks_r32/flow_tests || status=1; \
	  $(MAKE) --no-print-directory r32-equivalence || status=1; \
	  $(MAKE) --no-print-directory r32-layers || status=1; exit $$status

signoff-3.1: r31-all-views r20-final r12-source eco-final
	$(MAKE) --no-print-directory port-arrival-reference
	signoff run signoff/$(DESIGN)_spares.toml --out $(SIGNOFF_OUT_3_1) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory checks check-scan-capture $(R31_CHECKS) \
	    CHECK_BENCH_LOG=$(SIGNOFF_OUT_3_1)/bench/run.test=stop_restart.log || status=1; \
	  $(MAKE) --no-print-directory power-report POWER_OUT=$(SIGNOFF_OUT_3_1) POWER_COMPARE=$(SIGNOFF_OUT) \
	    POWER_REPORT=$(R31)/power_report.rst || status=1; \
	  $(MAKE) --no-print-directory checks-test $(R31_FAULT) || status=1; \
	  $(MAKE) --no-print-directory floorplan-check-test SPARE_FINAL=$(R31_FLOW)/final \
	    FLOORPLAN_TEST_OUT=build/checks_r31/flow_tests || status=1; \
	  $(MAKE) --no-print-directory r31-equivalence || status=1; exit $$status

signoff-3.0: r30-all-views r20-final r12-source eco-final
	$(MAKE) --no-print-directory port-arrival-reference
	signoff run signoff/$(DESIGN)_133.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory checks check-scan-capture $(R30_CHECKS) \
	    CHECK_BENCH_LOG=$(SIGNOFF_OUT)/bench/run.test=stop_restart.log || status=1; \
	  $(MAKE) --no-print-directory bench-851 || status=1; \
	  $(MAKE) --no-print-directory power-report || status=1; \
	  $(MAKE) --no-print-directory power-split || status=1; \
	  $(MAKE) --no-print-directory checks-test $(R30_FAULT) || status=1; \
	  $(R30_MAKE) equivalence EQUIVALENCE_NETLIST=$(R30_FLOW)/final/$(DESIGN).v || status=1; exit $$status

# Release 3.0's routed database timed at one corner a session under release 2.2's functional constraints, to show
# whether the 133.3 MHz grade also meets 117.5 MHz; sign-off's own parasitics when its run is there
TIME_851 := $(R30)/time_851
TIME_851_SPEF = $(if $(wildcard $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef),$(SIGNOFF_OUT)/parasitics/$(1).spef,\
  $(R30_FLOW)/final/$(DESIGN)_$(2).spef)
time-851: r30-final
	mkdir -p $(TIME_851)
	TIME_DB=$(R30_FLOW)/final/final.odb TIME_LIBS="$(SLOW_LIBS)" TIME_SDC=constraints/func.sdc \
	  TIME_SPEF=$(call TIME_851_SPEF,slow_1p08V_125C,slow) TIME_REPORT=$(TIME_851)/func_slow.rpt \
	  $(PNR_TOOL) -exit -no_splash -threads $(PNR_THREADS) -log $(TIME_851)/func_slow.log flow/time_at.tcl \
	  > $(TIME_851)/func_slow.stdout 2>&1
	TIME_DB=$(R30_FLOW)/final/final.odb TIME_LIBS="$(FAST_LIBS)" TIME_SDC=constraints/func.sdc \
	  TIME_SPEF=$(call TIME_851_SPEF,fast_1p32V_m40C,fast) TIME_REPORT=$(TIME_851)/func_fast.rpt \
	  $(PNR_TOOL) -exit -no_splash -threads $(PNR_THREADS) -log $(TIME_851)/func_fast.log flow/time_at.tcl \
	  > $(TIME_851)/func_fast.stdout 2>&1
	head -20 $(TIME_851)/func_slow.rpt $(TIME_851)/func_fast.rpt

signoff-2.2: r22-all-views r20-final r12-source eco-final
	$(MAKE) --no-print-directory port-arrival-reference
	signoff run signoff/$(DESIGN)_power.toml --out $(SIGNOFF_OUT_2_2) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory checks check-scan-capture $(R22_CHECKS) \
	    CHECK_BENCH_LOG=$(SIGNOFF_OUT_2_2)/bench/run.test=stop_restart.log || status=1; \
	  $(MAKE) --no-print-directory power-report POWER_OUT=$(SIGNOFF_OUT_2_2) POWER_COMPARE=$(SIGNOFF_OUT_2_0) \
	    POWER_REPORT=$(R22)/power_report.rst || status=1; \
	  $(MAKE) --no-print-directory checks-test $(R22_FAULT) || status=1; \
	  $(R22_MAKE) equivalence EQUIVALENCE_NETLIST=$(R22_FLOW)/final/$(DESIGN).v || status=1; exit $$status

signoff-2.1: r21-views r12-source eco-final
	$(MAKE) --no-print-directory port-arrival-reference
	signoff run signoff/$(DESIGN)_scan_resets.toml --out $(SIGNOFF_OUT_2_1) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory checks check-scan-capture $(R21_CHECKS) \
	    CHECK_BENCH_LOG=$(SIGNOFF_OUT_2_1)/bench/run.test=stop_restart.log || status=1; \
	  $(MAKE) --no-print-directory checks-test $(R21_FAULT) || status=1; \
	  $(R20_MAKE) equivalence EQUIVALENCE_NETLIST=$(R20_FLOW)/final/$(DESIGN).v || status=1; exit $$status

signoff-2.0: r20-views r20-capture r12-source eco-final
	$(MAKE) --no-print-directory port-arrival-reference
	signoff run signoff/$(DESIGN)_gated.toml --out $(SIGNOFF_OUT_2_0) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory checks $(R20_CHECKS) CHECK_BENCH_LOG=$(SIGNOFF_OUT_2_0)/bench/run.test=stop_restart.log \
	    || status=1; \
	  $(MAKE) --no-print-directory checks-test $(R20_FAULT) || status=1; \
	  $(R20_MAKE) equivalence EQUIVALENCE_NETLIST=$(R20_FLOW)/final/$(DESIGN).v || status=1; exit $$status

signoff-1.2: r12-views r12-source
	signoff run signoff/$(DESIGN)_capture.toml --out $(SIGNOFF_OUT_1_2) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory checks $(R12_CHECKS) CHECK_BENCH_LOG=$(SIGNOFF_OUT_1_2)/bench/run.test=stop_restart.log \
	    || status=1; exit $$status

signoff-1.1: eco-views
	signoff run signoff/$(DESIGN)_eco.toml --out $(SIGNOFF_OUT_1_1) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory checks $(ECO_CHECKS) CHECK_BENCH_LOG=$(SIGNOFF_OUT_1_1)/bench/run.test=stop_restart.log \
	    || status=1; exit $$status

signoff-1.0: views
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT_1_0) $(SIGNOFF_ARGS); status=$$?; \
	  $(MAKE) --no-print-directory checks CHECK_BENCH_LOG=$(SIGNOFF_OUT_1_0)/bench/run.test=stop_restart.log \
	    || status=1; exit $$status

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/grid $(BUILD)/scan $(BUILD)/global \
	  $(BUILD)/stitch $(BUILD)/detail $(BUILD)/equivalence $(BUILD)/resets $(BUILD)/clocks $(BUILD)/repair $(BUILD)/groute $(BUILD)/route $(BUILD)/eco $(BUILD)/fill \
	  $(BUILD)/final $(VIEWS)

# Verification
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
UNIT_TESTS := $(sort $(wildcard tests/unit/run_*.sh))

.PHONY: tools-check model-test unit-test bench ci-signoff ci-signoff-eco ci-signoff-r12 ci-signoff-r20 ci-flow-r20 ci \
        ci-signoff-r22 ci-flow-r22 ci-signoff-r30 ci-flow-r30 ci-signoff-r32 model-test-r32

model-test:
	python3 -m pytest -q model/test_model.py

# Every unit test runs and prints its own summary, and any failure fails the target.
# The gated search engine's test runs on release 2.2's patched copy, and the configuration reset test and a second
# tracking run on release 3.0's, and the sample ring's test on release 4.0's.
unit-test: r22-source r30-source r40-source r41-source r42-source
	@mkdir -p build/unit
	@failed=""; for test in $(UNIT_TESTS); do \
	  name=$$(basename $$test .sh); echo "== $$name"; \
	  BUILD_DIR=$(abspath build/unit/$$name) R30_SRC=$(abspath $(R30_SRC)) R40_SRC=$(abspath $(R40_SRC)) R41_SRC=$(abspath $(R41_SRC)) \
	    R42_SRC=$(abspath $(R42_SRC)) bash $$test > build/unit/$$name.log 2>&1 \
	    || failed="$$failed $$name"; \
	  tail -n 1 build/unit/$$name.log; done; \
	[ -z "$$failed" ] || { echo "unit tests failed:$$failed"; exit 1; }

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# Release 1.1's configuration on the patched copy
ci-signoff-eco: eco-source
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench --out build/signoff/ci_eco

# Release 1.2's configuration on its own copy
ci-signoff-r12: r12-source
	signoff run signoff/$(DESIGN)_capture.toml --only lock,design,bench --out build/signoff/ci_r12

# Release 2.0's configuration, and its flow through the stitched placement with the constraint checks, the proof of
# that netlist and sign-off's early checks
ci-signoff-r20: r12-source
	signoff run signoff/$(DESIGN)_gated.toml --only lock,design,bench --out build/signoff/ci_r20
ci-flow-r20: r12-source
	$(R20_MAKE) ci-flow equivalence early capture-constraints

# Release 2.2's configuration, and its flow through the stitched placement with the constraint checks (the capture
# constraints and their failing copy among them), the proof of that netlist and sign-off's early checks. Release
# 2.0's flow left CI with it, since release 2.2 runs the same steps on the netlist that replaces it.
ci-signoff-r22: r22-source
	signoff run signoff/$(DESIGN)_power.toml --only lock,design,bench --out build/signoff/ci_r22
ci-flow-r22: r22-source
	$(R22_MAKE) ci-flow equivalence early capture-constraints capture-constraints-test

# Release 3.0's configuration, and its flow through the stitched placement with the constraint checks, the proof of
# that netlist and sign-off's early checks. Release 2.2's flow left CI with it: release 3.0 runs the same steps on
# the same sources, with the grade's constraints. Release 2.2's bench stays, since it runs those sources at 8.51 ns.
ci-signoff-r30: r30-source
	signoff run signoff/$(DESIGN)_133.toml --only lock,design,bench --out build/signoff/ci_r30

# Release 3.2's configuration on its patched copy, and the patched model's tests beside the project's cases and the
# copy's RTL. Release
# 3.0's bench left CI with it: both run the same sources at 7.5 ns but for the fix.
ci-signoff-r32: r32-source
	signoff run signoff/$(DESIGN)_metal.toml --only lock,design,bench --out build/signoff/ci_r32
model-test-r32: r32-source
	rm -rf $(R32)/model_test && mkdir -p $(R32)/model_test/tests
	cp -r $(R32_SRC)/model $(R32)/model_test/model
	ln -s $(abspath tests/cases) $(R32)/model_test/tests/cases
	ln -s $(abspath $(R32_SRC)/rtl) $(R32)/model_test/rtl
	python3 -m pytest -q -p no:cacheprovider $(R32)/model_test/model/test_model.py
# Release 4.1's model tests on its copy, against the copy's own cases and RTL
model-test-r41: r41-source
	rm -rf $(R41)/model_test && mkdir -p $(R41)/model_test/tests
	cp -r $(R41_SRC)/model $(R41)/model_test/model
	ln -s $(abspath $(R41_SRC)/tests/cases) $(R41)/model_test/tests/cases
	ln -s $(abspath $(R41_SRC)/rtl) $(R41)/model_test/rtl
	python3 -m pytest -q -p no:cacheprovider $(R41)/model_test/model/test_model.py
# Release 4.2's model tests on its copy, against the copy's own cases and RTL
model-test-r42: r42-source
	rm -rf $(R42)/model_test && mkdir -p $(R42)/model_test/tests
	cp -r $(R42_SRC)/model $(R42)/model_test/model
	ln -s $(abspath $(R42_SRC)/tests/cases) $(R42)/model_test/tests/cases
	ln -s $(abspath $(R42_SRC)/rtl) $(R42)/model_test/rtl
	python3 -m pytest -q -p no:cacheprovider $(R42)/model_test/model/test_model.py
ci-flow-r30: r30-source
	$(R30_MAKE) ci-flow equivalence early capture-constraints capture-constraints-test

# Release 4.0's configuration on its copy, and its flow through the stitched placement with the constraint checks
# (the capture constraints and their failing copy among them), the proof of that netlist and sign-off's early checks.
# Release 3.0's flow left CI with it: release 4.0 runs the same steps on release 3.2's sources with the new ring.
ci-signoff-r40: r40-source
	signoff run signoff/$(DESIGN)_ring1k.toml --only lock,design,bench --out build/signoff/ci_r40
ci-flow-r40: r40-source
	$(R40_MAKE) ci-flow equivalence early capture-constraints capture-constraints-test

# Release 4.1's configuration on its copy, and its flow through the stitched placement with the same steps as
# release 4.0's, which left CI with it
ci-signoff-r41: r41-source
	signoff run signoff/$(DESIGN)_mend.toml --only lock,design,bench --out build/signoff/ci_r41
ci-flow-r41: r41-source
	$(R41_MAKE) ci-flow equivalence early capture-constraints capture-constraints-test

# Release 4.2's configuration on its copy, and its flow through the stitched placement with the same steps as
# release 4.1's, which left CI with it
ci-signoff-r42: r42-source
	signoff run signoff/$(DESIGN)_loops.toml --only lock,design,bench --out build/signoff/ci_r42
ci-flow-r42: r42-source
	$(R42_MAKE) ci-flow equivalence early capture-constraints capture-constraints-test

# The test command of the README
ci: tools-check model-test model-test-r32 model-test-r41 model-test-r42 unit-test ci-signoff ci-signoff-eco \
  ci-signoff-r12 ci-signoff-r20 ci-signoff-r22 ci-signoff-r32 ci-signoff-r40 ci-signoff-r41 ci-signoff-r42 ci-flow \
  equivalence early floorplan-check-test ci-flow-r42
