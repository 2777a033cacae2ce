# Tool commands for the Makefile: synthesis, layout and equivalence

SYNTHESIS_TOOL   := gatesyn
LAYOUT_TOOL      := laypnr
EQUIVALENCE_TOOL := eqcheck

# Synthesis: tools/synth.tcl reads its inputs from the environment.
SYNTHESIS_FILES := tools/synth.tcl
SYNTHESIZE = $(SYNTHESIS_TOOL) tools/synth.tcl

# Cells, registers, area and estimated slack from the synthesis log $(1)
synthesis_summary = python3 tools/log_summary.py synthesis $(1)

# The last $(2) lines (30 by default) of a failed tool's log $(1)
log_end = tail -n $(or $(2),30) $(1)

# Layout: one session a stage, the stage's script as its argument.
LAYOUT = $(LAYOUT_TOOL) -threads $(THREADS) -no_init -no_splash -exit

# Equivalence of the last layout netlist against the RTL, in two proofs.
# First the RTL against the synthesized netlist without its register copies
# (single.v of the hints), then the layout netlist against that one, with the
# copies matched to their sources. The reference is the RTL with scan_out taken
# off, since scan stitching rewires it, and every netlist copy loses the same
# port. scan_en and test_mode are held low, so scan flops act as plain ones, and
# the two clocks are compared without glitch or crossing rules.
# The second argument names the folder, by default equivalence/ in the flow's.
EQUIVALENCE_DIR = $(or $(2),$(FLOW_DIR)/equivalence)
EQUIVALENCE_HINTS = $(FLOW_DIR)/synth/hints
define equivalence_job
	{ echo "input_paths:"; \
	  echo "  - $(2)"; \
	  echo "  - $(3)"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(LIB_FILES)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_cfg]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['$(4)']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; \
	} > $(1)/job.yaml
	(cd $$(realpath $(1)) && $(EQUIVALENCE_TOOL) --config job.yaml > equivalence.log 2>&1); \
	    python3 tools/log_summary.py equivalence $(1) $$? "$(5)"
endef
define equivalence
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/rtl/in $(EQUIVALENCE_DIR)/copies/in
	$(SYNTHESIS_TOOL) ref --top $(DESIGN) $(foreach lib,$(LIB_FILES),--lib $(lib)) \
	    --remove-port scan_out -o $(EQUIVALENCE_DIR)/rtl/in/reference.v \
	    --findings $(EQUIVALENCE_DIR)/findings.txt $(RTL_FILES) \
	    > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { $(call log_end,$(EQUIVALENCE_DIR)/reference.log); exit 1; }
	python3 scripts/drop_ports.py $(EQUIVALENCE_HINTS)/copies/single.v $(DESIGN) scan_out > $(EQUIVALENCE_DIR)/rtl/in/netlist.v
	cp -r $(EQUIVALENCE_HINTS) $(EQUIVALENCE_DIR)/rtl/in/stages
	$(call equivalence_job,$(EQUIVALENCE_DIR)/rtl,['in/reference.v'$(comma) 'in/reference.v.boxes'],['in/netlist.v'$(comma) 'in/reference.v.boxes'],in/stages,the RTL against the synthesized netlist without copies)
	python3 scripts/drop_ports.py $(1) $(DESIGN) scan_out > $(EQUIVALENCE_DIR)/copies/in/netlist.v
	cp $(EQUIVALENCE_DIR)/rtl/in/netlist.v $(EQUIVALENCE_DIR)/copies/in/single.v
	cp -r $(EQUIVALENCE_HINTS)/copies/alike $(EQUIVALENCE_DIR)/copies/in/alike
	$(call equivalence_job,$(EQUIVALENCE_DIR)/copies,in/netlist.v,in/single.v,in/alike,$(call netlist_stage,$(1)) netlist against the one without copies)
	@echo "equivalence: equivalent, $(call netlist_stage,$(1)) netlist against the RTL and its copies"
endef

# The stage folder of netlist $(1), such as final
netlist_stage = $(notdir $(patsubst %/,%,$(dir $(1))))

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

# A layout session of script $(1), logged to $(2), with its settings in the
# environment ahead of the call; searched for a constraint that names nothing.
layout_session = $(LAYOUT) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }; \
    ! grep -E "^\[WARNING STA-[0-9]+\] .* not found" $(2)

# A check script $(1) in a layout session logged to $(2), with its status.
layout_script = $(LAYOUT) -log $(2) $(1) > /dev/null 2>&1

# The same, printing the log from the script's first line that starts with
# "$(3): ", without the tool's notes
layout_check = $(call layout_script,$(1),$(2)); \
    status=$$?; sed -n '/^$(3): /,$$p' $(2) | grep -v '^\[INFO '; exit $$status

# Simulation of file list $(1) with top $(2) and seed $(3), in four states from X.
# A module named as $(4) runs in two states instead, every instance of it started
# as $(5) gives: 0, 1 or random:SEED.
SIMULATION_TOOL := poppy
simulate = $(SIMULATION_TOOL) sim --threads $(THREADS) -f $(1) --top $(2) --seed $(3)$(if $(4), --two-state=$(5) --two-state-module $(4))

# The simulator's errors in log $(1)
simulation_errors = grep -A1 "ERROR\|error" $(1) | head -20
