# The project's own checks beside sign-off, for inclusion after tools/tools.mk
# Each target fails on a miss and when its check cannot run. Stage paths can be given on make's command line.

CHECK_OUT ?= build/checks
CHECK_FLOW ?= build/flow
CHECK_DESIGN ?= merak_demod

# The release's SRAM masters, which the checks take their Liberty, LEF and simulation views from. A plain assignment,
# because a release's sub-make must not take the list that its parent make exported.
CHECK_MACROS = $(MACROS)
export CHECK_MACROS

CHECK_STITCHED ?= $(CHECK_FLOW)/stitch/$(CHECK_DESIGN).v

# The latest routed stage, or what stands in for it until routing exists
CHECK_NETLIST ?= $(firstword $(wildcard $(foreach stage,final route,$(CHECK_FLOW)/$(stage)/$(CHECK_DESIGN).v)) \
                   $(CHECK_STITCHED))
CHECK_DB ?= $(firstword $(wildcard $(foreach stage,final route clocks,$(CHECK_FLOW)/$(stage)/$(stage).odb)) \
              $(CHECK_FLOW)/route/route.odb)
CHECK_DEF ?= $(firstword $(wildcard $(CHECK_FLOW)/final/$(CHECK_DESIGN).def $(CHECK_FLOW)/route/route.def) \
               $(CHECK_FLOW)/final/$(CHECK_DESIGN).def)
CHECK_SPEF_SLOW ?= $(wildcard $(CHECK_FLOW)/final/$(CHECK_DESIGN)_slow.spef)
CHECK_SPEF_FAST ?= $(wildcard $(CHECK_FLOW)/final/$(CHECK_DESIGN)_fast.spef)
spef_options = $(if $(CHECK_SPEF_SLOW),--spef-slow $(CHECK_SPEF_SLOW)) $(if $(CHECK_SPEF_FAST),--spef-fast $(CHECK_SPEF_FAST))

CHECKS := check-scan check-four-state check-four-state-netlist check-clock-tree check-sram-hold check-gate-closures \
  check-floorplan-final

check-scan_command = python3 scripts/checks/scan_shift.py --stitched $(CHECK_STITCHED) --netlist $(CHECK_NETLIST) \
  --chains-report $(dir $(CHECK_STITCHED))reports/chains.rpt --out $(CHECK_OUT)/scan_shift

CHECK_DESIGN_JSON ?= design.json

# Scan capture against the RTL of CHECK_DESIGN_JSON, which must be the RTL that the netlist was built from. The
# synthesis register record tells which RTL registers were merged into another flop or removed as constant.
CHECK_REGISTERS ?= $(CHECK_FLOW)/synth/view/registers.tsv
# An ECO that takes spare flops into use lists their RTL registers in CHECK_RENAME (RTL register, a tab, instance).
CHECK_RENAME ?=
check-scan-capture_command = python3 scripts/checks/scan_capture.py --stitched $(CHECK_STITCHED) \
  --netlist $(CHECK_NETLIST) --chains-report $(dir $(CHECK_STITCHED))reports/chains.rpt --design $(CHECK_DESIGN_JSON) \
  --registers $(CHECK_REGISTERS) $(if $(CHECK_RENAME),--rename $(CHECK_RENAME)) --out $(CHECK_OUT)/scan_capture

check-four-state_command = python3 scripts/checks/four_state.py --design $(CHECK_DESIGN_JSON) --out $(CHECK_OUT)/four_state

# The netlist runs with hready from the block itself and from the fabric, which holds it high outside the block's
# own data phases. Only the runs that meet the integration rules R-a and R-b decide; the others are listed.
four_state_netlist_orders = together core,fe,ncr,bus bus,ncr,fe,core together,core,fe,ncr,bus
check-four-state-netlist_command = python3 scripts/checks/four_state.py --netlist $(CHECK_NETLIST) --hready own fabric \
  --orders $(four_state_netlist_orders) --integration-rules --out $(CHECK_OUT)/four_state_netlist

# With CHECK_PORT_REFERENCE, the mean clock arrival at each interface's port registers is held to that file's.
# CHECK_BEHIND_GATES lists clock gate cells whose latest sink is reported in both modes and held to the insertion limit.
CHECK_PORT_REFERENCE ?=
CHECK_BEHIND_GATES ?=
# The functional constraints of the release under check (a speed grade has its own)
CHECK_FUNC_SDC ?= constraints/func.sdc
# CHECK_MACRO_SINKS gives the macro clock pins that each clock must reach (clk_core=8 clk_fe=6, say); without it each
# clock's macro sinks are held to the layout's macro clock pins alone.
CHECK_MACRO_SINKS ?=
check-clock-tree_command = TIMER="$(PNR_TOOL)" python3 scripts/checks/clock_tree.py --db "$(CHECK_DB)" $(spef_options) \
  --sdc $(CHECK_FUNC_SDC) $(if $(CHECK_MACRO_SINKS),--macro-sinks $(CHECK_MACRO_SINKS)) \
  $(if $(CHECK_PORT_REFERENCE),--reference $(CHECK_PORT_REFERENCE)) \
  $(foreach gate,$(CHECK_BEHIND_GATES),--behind-gate '$(gate)') --out $(CHECK_OUT)/clock_tree

# Release 1.2's port-register means, the reference for a new implementation of its RTL. The target reads the built
# layout and never rebuilds it, so that the reference stays release 1.2's.
CHECK_R12_FLOW ?= build/eco
CHECK_R12_OUT ?= build/checks_r12
r12_final = $(CHECK_R12_FLOW)/final
port-arrival-reference:
	TIMER="$(PNR_TOOL)" python3 scripts/checks/clock_tree.py --db $(r12_final)/final.odb \
	  --spef-slow $(r12_final)/$(CHECK_DESIGN)_slow.spef --spef-fast $(r12_final)/$(CHECK_DESIGN)_fast.spef \
	  --out $(CHECK_R12_OUT)/port_arrival_reference --write-reference $(CHECK_R12_OUT)/port_arrival_reference.tsv

check-sram-hold_command = TIMER="$(PNR_TOOL)" python3 scripts/checks/sram_hold.py --db "$(CHECK_DB)" $(spef_options) \
  --sdc $(CHECK_FUNC_SDC) \
  --out $(CHECK_OUT)/sram_hold

# The log of sign-off's own bench run, which make signoff runs ahead of these checks
CHECK_BENCH_LOG ?= build/signoff/$(CHECK_DESIGN)/bench/run.test=stop_restart.log
# CHECK_GATE_ARGS=--in-burst where the bench reads STAT_GATE from each burst's wake to its last beat
CHECK_GATE_ARGS ?=
check-gate-closures_command = python3 scripts/checks/gate_closures.py --log "$(CHECK_BENCH_LOG)" $(CHECK_GATE_ARGS)

# Spare rules, off unless CHECK_SPARES names the spares: placement, tie-offs and every register's distance to a
# cluster. CHECK_USED_SPARES lists the spares that an ECO has connected.
CHECK_SPARES ?=
CHECK_SPARE_DISTANCE ?= 200
CHECK_USED_SPARES ?=
spare_options = $(if $(CHECK_SPARES),--spares '$(CHECK_SPARES)' --spare-distance $(CHECK_SPARE_DISTANCE) \
  $(if $(CHECK_USED_SPARES),--used-spares $(CHECK_USED_SPARES)))
# The layout settings of the release under check, which name its ring and grid masters
CHECK_SETTINGS ?= $(FLOW_DIR)/settings.tcl
check-floorplan-final_command = { test -f "$(CHECK_DEF)" || \
  { echo "floorplan check: FAIL cannot run: missing input $(CHECK_DEF)"; exit 2; }; } && \
  python3 scripts/check_floorplan.py --def "$(CHECK_DEF)" --settings $(CHECK_SETTINGS) \
  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(spare_options) --report $(CHECK_OUT)/floorplan_check.rpt

.PHONY: checks checks-test port-arrival-reference $(CHECKS) check-scan-capture

$(CHECKS) check-scan-capture:
	$($@_command)

# Every check runs, and any miss fails the target.
checks:
	@failed=""; $(foreach check,$(CHECKS),( $($(check)_command) ) || failed="$$failed $(check)";) \
	[ -z "$$failed" ] || { echo "checks missed:$$failed"; exit 1; }

checks-test:
	TIMER="$(PNR_TOOL)" tests/checks/run.sh
