# Tool commands for the Makefile: synthesis, layout and equivalence

SYNTHESIS_TOOL   := gatesyn
LAYOUT_TOOL      := laypnr
EQUIVALENCE_TOOL := eqcheck

# Synthesis: tools/synth.tcl reads its inputs from the environment.
SYNTHESIZE = $(SYNTHESIS_TOOL) tools/synth.tcl

# Layout: one session a stage, the stage's script as its argument.
LAYOUT = $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit

# Equivalence of the last layout netlist against the RTL.
# The reference is the RTL with scan_out taken off, since scan stitching rewires it.
# The netlist copy loses the same ports. scan_en is held low, so scan flops act as
# plain ones, and the two clocks are compared without glitch or crossing rules.
# The second argument names the folder, by default equivalence/ in the flow's.
EQUIVALENCE_DIR = $(or $(2),$(FLOW_DIR)/equivalence)
define equivalence
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(SYNTHESIS_TOOL) ref --top $(DESIGN) $(foreach lib,$(LIB_FILES),--lib $(lib)) \
	    --remove-port scan_out -o $(EQUIVALENCE_DIR)/in/reference.v \
	    --findings $(EQUIVALENCE_DIR)/findings.txt $(RTL_FILES) \
	    > $(EQUIVALENCE_DIR)/reference.log 2>&1
	python3 scripts/drop_ports.py $(1) $(DESIGN) scan_out > $(EQUIVALENCE_DIR)/in/netlist.v
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(LIB_FILES)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_cfg]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; \
	} > $(EQUIVALENCE_DIR)/job.yaml
	cp -r $(FLOW_DIR)/synth/stages $(EQUIVALENCE_DIR)/in/stages
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE_TOOL) --config job.yaml > equivalence.log 2>&1; \
	    status=$$?; tail -5 equivalence.log; exit $$status
endef

comma := ,
space := $(empty) $(empty)

# One layout stage: the script flow/STAGE.tcl, its log in the target's folder.
# A constraint that names nothing is only a warning of the timer, so the log is
# searched for it.
define run_layout
	mkdir -p $(or $(2),$(@D))
	STAGE=$(1) $(LAYOUT) -log $(or $(2),$(@D))/$(1).log flow/$(1).tcl > /dev/null 2>&1 || \
	    { tail -30 $(or $(2),$(@D))/$(1).log; exit 1; }
	! grep -E "^\[WARNING STA-[0-9]+\] .* not found" $(or $(2),$(@D))/$(1).log
endef

# Simulation of file list $(1) with top $(2) and seed $(3), in four states from X.
# A module named as $(4) runs in two states instead, every instance of it started
# as $(5) gives: 0, 1 or random:SEED.
SIMULATION_TOOL := poppy
simulate = $(SIMULATION_TOOL) sim --threads $(THREADS) -f $(1) --top $(2) --seed $(3)$(if $(4), --two-state=$(5) --two-state-module $(4))
