# Tool commands for the layout flow

SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
EQCHECK_TOOL := eqcheck
GUI_TOOL     := openroad

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_HIER_SCRIPT := tools/synth_hier.tcl
HOOK_DIR     := tools/hooks

# Synthesis: the script reads its inputs from the environment.
# $(1) the output folder, $(2) units kept for the count by unit (empty for the layout netlist)
define synth_run
	mkdir -p $(1)
	SYNTH_DIR=$(1) SYNTH_KEEP_UNITS="$(2)" $(SYNTH_TOOL) --run-record $(1)/run.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-042" $(1)/synth.log || true
endef

# One layout stage: $(1) the stage script, $(2) the stage folder, $(3) the log's name (stage), $(4) more settings
define pnr_run
	mkdir -p $(2)/reports
	$(4) STAGE_DIR=$(2) REPORT_DIR=$(2)/reports HOOK_DIR=$(HOOK_DIR) \
	  $(PNR_TOOL) -exit -no_splash -threads $(PNR_THREADS) -log $(2)/$(or $(3),stage).log $(1) \
	  > $(2)/$(or $(3),stage).stdout 2>&1 || { grep -h "ERROR\|Error" $(2)/$(or $(3),stage).log | tail -20; exit 1; }
endef

# Messages that fail the CI flow: a constraint that names nothing, or a path command left empty.
PNR_UNMATCHED := STA-0363|STA-0364|STA-0365|STA-0366|STA-0367|STA-0471

# Endpoints that check_setup lists as unconstrained in every one of the given reports, a name a line
define unconstrained
	for report in $(1); do \
	  awk '/^Warning: There (are|is) [0-9]+ unconstrained endpoints?/ {list = 1; next} /^[^ ]/ {list = 0} list {print $$1}' \
	    $$report | sort -u > $$report.endpoints; done; \
	first=$(firstword $(1)).endpoints; \
	for report in $(wordlist 2,9,$(1)); do comm -12 $$first $$report.endpoints > $$first.common; mv $$first.common $$first; done; \
	cat $$first
endef

# Picture of a placed DEF: $(1) the script, $(2) the log
define gui_run
	QT_QPA_PLATFORM=offscreen $(GUI_TOOL) -no_splash -exit -gui $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# Equivalence of the CI flow's last netlist with the RTL. eqcheck refuses paths through links and inputs in its
# working folder, so it runs in the real folder with its inputs one below.
# $(1) the folder, $(2) the netlist, $(3) the ports taken off both sides, $(4) inputs held at 0, $(5) the synthesis
# stages that give hints (default the layout netlist's; none for a proof without), $(6) the reference's files
# (default the RTL)
EQCHECK_WALL_S := 1800
# Release 2.0's gates stand for the enables that they replace.
EQCHECK_SETTINGS_gated := clock_gates=as_enables
EQCHECK_SETTINGS ?= $(EQCHECK_SETTINGS_$(SYNTH_VARIANT))
EQCHECK_CLOCKS := clk_core clk_fe hclk clk_ncr clk_scan
define equivalence_run
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) $(foreach port,$(3),--remove-port $(port)) \
	  --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(or $(6),$(RTL_FILES)) > $(1)/reference.log 2>&1 \
	  || { tail -20 $(1)/reference.log; exit 1; }
	$(if $(filter none,$(5)),,cp -r $(or $(5),$(BUILD)/synth/stages) $(1)/in/stages)
	python3 tools/eqcheck_job.py --folder $(1) --top $(DESIGN) --netlist $(2) --remove $(3) --constants $(4) \
	  --clocks $(EQCHECK_CLOCKS) --libs $(SLOW_LIBS) $(if $(filter none,$(5)),,--hints in/stages) \
	  --wall $(EQCHECK_WALL_S) --design $(DESIGN_JSON) \
	  $(foreach setting,$(EQCHECK_SETTINGS),--setting $(setting))
	cd $$(realpath $(1)) && $(EQCHECK_TOOL) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -5 eqcheck.log; exit $$status
endef

tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) --version
	@$(EQCHECK_TOOL) --version

# Tools that the machine provides and no registry serves. CI stops at once when one is missing.
SIM_TOOL := poppy
REQUIRED_TOOLS := $(SYNTH_TOOL) $(PNR_TOOL) $(EQCHECK_TOOL) $(SIM_TOOL) $(GUI_TOOL) signoff verilator
tools-check:
	@for tool in $(REQUIRED_TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# Release 2.0's synthesis with inferred clock gates, on the gating view.
# $(1) the output folder, $(2) units kept for the count by unit, $(3) the view's files, $(4) its SDC
GATED_SYNTH_SCRIPT := tools/synth_gated.tcl
define gated_synth_run
	mkdir -p $(1)
	SYNTH_DIR=$(1) SYNTH_KEEP_UNITS="$(2)" RTL_FILES="$(3)" SYNTH_SDC=$(4) \
	  $(SYNTH_TOOL) --run-record $(1)/run.json $(GATED_SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -h "SEQ-011\|FLOW-040\|FLOW-042\|clock gating:" $(1)/synth.log || true
endef
