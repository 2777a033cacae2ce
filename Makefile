DESIGN   := pusch_rx
FLOW_DIR := build/flow
THREADS  := 4
PLATFORM := $(FLOW_HOME)/platforms/asap7
SDC      := constraints/pusch_rx.sdc

# Sources, in the order that design.json gives
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

# Slow corner, LVT first and SLVT after it, the SRAM last
LIB_DIR := $(PLATFORM)/lib/NLDM
CELL_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
               SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz
LIB_FILES := $(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(CELL_GROUPS)))) \
             $(LIB_DIR)/fakeram_256x128.lib
# Fast corner for hold in layout; the SRAM has one typical view for both
FAST_LIB_FILES := $(subst _SS_,_FF_,$(filter-out %fakeram_256x128.lib,$(LIB_FILES))) $(LIB_DIR)/fakeram_256x128.lib
LEF_FILES := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(PLATFORM)/lef/fakeram_256x128.lef

include tools/tools.mk

export DESIGN FLOW_DIR THREADS PLATFORM SDC LIB_FILES FAST_LIB_FILES LEF_FILES

NETLIST   := $(FLOW_DIR)/synth/$(DESIGN).v
FLOORPLAN := $(FLOW_DIR)/floorplan/$(DESIGN).odb
POWER     := $(FLOW_DIR)/power/$(DESIGN).odb
SCAN      := $(FLOW_DIR)/scan/$(DESIGN).odb
PLACE     := $(FLOW_DIR)/place/$(DESIGN).odb
CTS       := $(FLOW_DIR)/cts/$(DESIGN).odb
SHIFT     := $(FLOW_DIR)/shift/$(DESIGN).odb
ROUTE     := $(FLOW_DIR)/route/$(DESIGN).odb
DETAIL    := $(FLOW_DIR)/detail/$(DESIGN).odb
ECO       := $(FLOW_DIR)/eco/$(DESIGN).odb
FINAL     := $(FLOW_DIR)/final/$(DESIGN).odb

.PHONY: synth floorplan power scan place cts shift route detail eco final gds equivalence-cts equivalence-final sram-access equivalence check-floorplan check-floorplan-fails early ci signoff-quick clean-flow
.DELETE_ON_ERROR:

# Stage stamps
# Every stage depends on the database before it and on a stamp, which lists the
# SHA-256 of each checkout file that the stage reads and the make variables that
# it sees. The list is made afresh as make reads this file, and a stamp whose
# list differs depends on FORCE and is rewritten. A stage therefore reruns on new
# content and never on a newer date alone, as in a build folder used from a
# fresh clone, and make -n shows the stages whose inputs changed without
# writing anything.
STAMP_DIR       := $(FLOW_DIR)/stamps
STAMP_VARIABLES := DESIGN THREADS PLATFORM SDC LIB_FILES FAST_LIB_FILES LEF_FILES SYNTHESIZE LAYOUT

# $(call stamp,NAME,FILES,VARIABLES) makes the rule of stamp NAME and gives its
# path. FILES and VARIABLES add to the common list.
stamp = $(if $(2),,$(error stamp $(1): no input files))$(eval $(call stamp_rule,$(1),$(2),$(3)))$(STAMP_DIR)/$(1).sha256

# A missing input file changes the list, and the sha256sum of the recipe then
# fails the stamp and with it the stage.
define stamp_rule
stamp_list_$(1) = { sha256sum $(2) && printf '%s\n' $(foreach variable,$(STAMP_VARIABLES) $(3),'$(variable) = $($(variable))'); }
$(STAMP_DIR)/$(1).sha256: $$(if $$(shell $$(stamp_list_$(1)) 2>&1 | cmp -s - $(STAMP_DIR)/$(1).sha256 || echo new),FORCE)
	@mkdir -p $$(@D) && $$(stamp_list_$(1)) > $$@.new || { rm -f $$@.new; exit 1; }
	@mv $$@.new $$@ && echo "$(1): new inputs"
endef

.PHONY: FORCE

# Synthesis
synth: $(NETLIST)
$(NETLIST): $(call stamp,synth,$(RTL_FILES) $(SDC) $(SYNTHESIS_FILES))
	rm -rf $(@D) && mkdir -p $(@D)
	TOP=$(DESIGN) RTL_FILES="$(RTL_FILES)" SDC_MODE=implement NETLIST=$@ STAGES=$(@D)/stages \
	    $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { $(call log_end,$(@D)/synth.log); exit 1; }
	$(call synthesis_summary,$(@D)/synth.log)

# Layout stages, each from the database of the one before
LAYOUT_SETTINGS := flow/settings.tcl flow/setup.tcl $(SDC)

floorplan: $(FLOORPLAN)
$(FLOORPLAN): $(NETLIST) $(call stamp,floorplan,flow/floorplan.tcl $(LAYOUT_SETTINGS))
	$(call run_layout,floorplan)

power: $(POWER)
$(POWER): $(FLOORPLAN) $(call stamp,power,flow/power.tcl $(LAYOUT_SETTINGS))
	$(call run_layout,power)

scan: $(SCAN)
$(SCAN): $(POWER) $(call stamp,scan,flow/scan.tcl $(LAYOUT_SETTINGS))
	$(call run_layout,scan)

place: $(PLACE)
$(PLACE): $(SCAN) $(call stamp,place,flow/place.tcl flow/scan_chains.tcl $(LAYOUT_SETTINGS))
	$(call run_layout,place)

cts: $(CTS)
$(CTS): $(PLACE) $(call stamp,cts,flow/cts.tcl $(LAYOUT_SETTINGS))
	$(call run_layout,cts)

shift: $(SHIFT)
$(SHIFT): $(CTS) $(call stamp,shift,flow/shift.tcl $(LAYOUT_SETTINGS))
	$(call run_layout,shift)

route: $(ROUTE)
$(ROUTE): $(SHIFT) $(call stamp,route,flow/route.tcl $(LAYOUT_SETTINGS))
	$(call run_layout,route)

detail: $(DETAIL)
$(DETAIL): $(ROUTE) $(call stamp,detail,flow/detail.tcl $(LAYOUT_SETTINGS))
	$(call run_layout,detail)

# Timing ECO on the routed design, and the final checks and timing in the
# sign-off modes at each corner
ROUTED_TIMING := flow/timing.tcl $(LAYOUT_SETTINGS)

eco: $(ECO)
$(ECO): $(DETAIL) $(call stamp,eco,flow/eco.tcl $(ROUTED_TIMING))
	$(call run_layout,eco)

final: $(FINAL)
$(FINAL): $(ECO) $(call stamp,final,flow/final.tcl $(ROUTED_TIMING))
	$(call run_layout,final)

# GDS: the final DEF streamed with the cells' layouts; the kit's SRAM has none
GDS       := $(FLOW_DIR)/final/$(DESIGN).gds
GDS_FILES := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
gds: $(GDS)
$(GDS): $(FINAL) $(call stamp,gds,flow/merge_gds.py,GDS_FILES)
	rm -f $@
	klayout -zz -r flow/merge_gds.py -rd def_file=$(FLOW_DIR)/final/$(DESIGN).def -rd out_file=$@ \
	    -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(LEF_FILES)" -rd gds="$(GDS_FILES)" \
	    -rd no_gds=fakeram_256x128 2>&1 | grep -v "DEF UNITS does not match"; test -s $@

# Access to the SRAMs' pins, on the placed design
sram-access: $(PLACE)
	$(call run_layout,sram_access,$(FLOW_DIR)/sram_access)

# Floorplan and scan targets, on the placed design and the flow's settings
CHECK = CHECK_DB=$(PLACE) $(LAYOUT) scripts/check_floorplan.tcl
check-floorplan: $(PLACE)
	CHECK_SETTINGS=flow/settings.tcl $(CHECK)

# The same check must fail on settings that break the targets, and on the placed
# design with an SRAM turned by a quarter.
TURNED := $(FLOW_DIR)/check_turned.odb
check-floorplan-fails: $(PLACE)
	! CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl $(CHECK) > $(FLOW_DIR)/check_bad.log 2>&1
	grep -q "check_floorplan: FAIL" $(FLOW_DIR)/check_bad.log
	grep "FAIL" $(FLOW_DIR)/check_bad.log
	CHECK_DB=$(PLACE) TURNED_DB=$(TURNED) $(LAYOUT) tests/cases/floorplan_turned_sram.tcl > $(FLOW_DIR)/check_turned.log 2>&1
	! CHECK_DB=$(TURNED) CHECK_SETTINGS=flow/settings.tcl $(LAYOUT) scripts/check_floorplan.tcl >> $(FLOW_DIR)/check_turned.log 2>&1
	grep -q "check_floorplan: FAIL" $(FLOW_DIR)/check_turned.log
	grep "a quarter turn" $(FLOW_DIR)/check_turned.log
	rm -f $(TURNED)

# Sign-off's early checks on the placed design
early: $(PLACE)
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(FLOW_DIR)/place/$(DESIGN).def \
	    --out build/so-early

# Landing checks: sign-off's quick groups, the bench's and the proof's checks on
# the RTL, the flow through global placement, its netlist against the RTL, the
# early sign-off and the floorplan check. Every check
# runs whatever the others gave, those on the placed design once it exists, and
# each one's time is printed.
PLACED_CHECKS := equivalence early check-floorplan check-floorplan-fails
ci:
	@failed=""; \
	for step in signoff-quick bench-reset-window-fails bench-grid-restart-fails bus-proof place $(PLACED_CHECKS); do \
	    case "$$failed" in *place*) failed="$$failed $$step"; continue;; esac; \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	    echo "ci: $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: FAIL:$$failed"; exit 1; fi; \
	echo "ci: PASS"

signoff-quick:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,mutants --out build/so-ci

# Equivalence of the placed netlist against the RTL, and of the netlists after the
# clock tree, whose SRAM clock pins and gated branches it rewires, and the final one
equivalence: $(PLACE)
	$(call equivalence,$(FLOW_DIR)/place/$(DESIGN).v)

equivalence-cts: $(CTS)
	$(call equivalence,$(FLOW_DIR)/cts/$(DESIGN).v,$(FLOW_DIR)/equivalence_cts)

equivalence-final: $(FINAL)
	$(call equivalence,$(FLOW_DIR)/final/$(DESIGN).v,$(FLOW_DIR)/equivalence_final)

clean-flow:
	rm -rf $(FLOW_DIR)

# Project checks of the targets that sign-off does not measure. Each one fails when
# it cannot run, and each has a -fails twin that passes only if the check fails on
# a bad input from tests/cases.
CHECKS_DIR := build/checks
PROJECT_CHECKS := check-xprop check-fanout check-vt-share scan-flush clock-report
.PHONY: $(PROJECT_CHECKS) $(addsuffix -fails,$(PROJECT_CHECKS)) project-checks

project-checks:
	@failed=""; \
	for check in $(PROJECT_CHECKS) $(addsuffix -fails,$(PROJECT_CHECKS)); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "project-checks: FAIL:$$failed"; exit 1; fi; \
	echo "project-checks: PASS"

# SLVT share of the synthesized, the placed and the final design
VT_SHARE_DESIGNS := $(NETLIST) $(FLOW_DIR)/place/$(DESIGN).def $(FLOW_DIR)/final/$(DESIGN).def
check-vt-share: $(NETLIST) $(PLACE) $(FINAL)
	@failed=0; \
	for design in $(VT_SHARE_DESIGNS); do \
	    python3 scripts/check_vt_share.py $$design || failed=1; \
	done; \
	exit $$failed

check-vt-share-fails:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/check_vt_share.py tests/cases/vt_share_over.v > $(CHECKS_DIR)/vt_share_bad.log 2>&1
	grep "check_vt_share: FAIL: SLVT share" $(CHECKS_DIR)/vt_share_bad.log

# Clock insertion delay and skew of the final design, one corner a session
CLOCK_CORNERS := SS FF
CLOCK_LIBS_SS := $(LIB_FILES)
CLOCK_LIBS_FF := $(FAST_LIB_FILES)
.PHONY: clock-report clock-report-fails $(addprefix clock-report-,$(CLOCK_CORNERS))
clock-report: $(addprefix clock-report-,$(CLOCK_CORNERS))

$(addprefix clock-report-,$(CLOCK_CORNERS)): clock-report-%: $(FINAL)
	mkdir -p $(CHECKS_DIR)
	CLOCK_DESIGN=$(FINAL) CLOCK_CORNER=$* CLOCK_LIB_FILES="$(CLOCK_LIBS_$*)" timeout 900 \
	    $(call layout_check,scripts/clock_report.tcl,$(CHECKS_DIR)/clock_$*.log,clock_report)

# A clock that reaches no register has no insertion delay: the report must fail.
clock-report-fails:
	mkdir -p $(CHECKS_DIR)
	! CLOCK_DESIGN=tests/cases/clock_unreached.v CLOCK_TOP=clock_unreached CLOCK_SDC=tests/cases/clock_unreached.sdc \
	    CLOCK_CORNER=SS CLOCK_LIB_FILES="$(LIB_FILES)" timeout 300 \
	    $(call layout_script,scripts/clock_report.tcl,$(CHECKS_DIR)/clock_bad.log)
	grep "clock_report: no latency or skew figures for clk_core" $(CHECKS_DIR)/clock_bad.log

# Register fanout on the placed design
check-fanout: $(PLACE)
	mkdir -p $(CHECKS_DIR)
	CHECK_DESIGN=$(PLACE) CHECK_REPORT=$(CHECKS_DIR)/fanout_over.tsv timeout 600 \
	    $(call layout_check,scripts/check_fanout.tcl,$(CHECKS_DIR)/fanout.log,check_fanout)
	grep -q "^check_fanout: PASS" $(CHECKS_DIR)/fanout.log

check-fanout-fails:
	mkdir -p $(CHECKS_DIR)
	! CHECK_DESIGN=tests/cases/fanout_over.v CHECK_TOP=fanout_over timeout 600 \
	    $(call layout_script,scripts/check_fanout.tcl,$(CHECKS_DIR)/fanout_bad.log)
	grep "check_fanout: FAIL: 1 register outputs" $(CHECKS_DIR)/fanout_bad.log

# Reset check: both resets with every input low, in four states and then in two
# states from all-zero, all-one and random starts of pusch_rx. Each run must be
# free of unknown control outputs and assertion failures, and all must give one
# output signature.
XPROP_DIR    := $(CHECKS_DIR)/xprop
XPROP_DESIGN := $(RTL_FILES) tests/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv
XPROP_STARTS := 0 1 random:1 random:2
check-xprop:
	rm -rf $(XPROP_DIR) && mkdir -p $(XPROP_DIR)
	printf '%s\n' $(XPROP_DESIGN) scripts/check_xprop.sv > $(XPROP_DIR)/files.f
	timeout 300 $(call simulate,$(XPROP_DIR)/files.f,check_xprop,1) > $(XPROP_DIR)/four_state.log 2>&1 || \
	    { $(call simulation_errors,$(XPROP_DIR)/four_state.log); $(call log_end,$(XPROP_DIR)/four_state.log,3); exit 1; }
	grep "^check_xprop" $(XPROP_DIR)/four_state.log
	grep -q "^check_xprop: PASS" $(XPROP_DIR)/four_state.log
	@for start in $(XPROP_STARTS); do \
	    log=$(XPROP_DIR)/two_state_$$(echo $$start | tr : _).log; \
	    timeout 300 $(call simulate,$(XPROP_DIR)/files.f,check_xprop,1,pusch_rx,$$start) > $$log 2>&1 || \
	        { $(call simulation_errors,$$log); echo "check_xprop: FAIL: two-state run from $$start"; exit 1; }; \
	    grep -q "check_xprop: PASS" $$log || { echo "check_xprop: FAIL: no verdict from $$start"; exit 1; }; \
	done
	@runs=$$(ls $(XPROP_DIR)/*.log | wc -l); \
	signatures=$$(grep -h "^check_xprop: signature" $(XPROP_DIR)/*.log | sort | uniq -c); \
	echo "$$signatures"; \
	if [ $$(echo "$$signatures" | wc -l) -ne 1 ] || [ $$(echo $$signatures | cut -d" " -f1) -ne $$runs ]; then \
	    echo "check_xprop: FAIL: the outputs depend on the start state"; exit 1; \
	fi
	@echo "check_xprop: PASS: $$(ls $(XPROP_DIR)/*.log | wc -l) runs, every output known and alike"

check-xprop-fails:
	! $(MAKE) --no-print-directory check-xprop XPROP_DIR=$(CHECKS_DIR)/xprop_bad \
	    XPROP_DESIGN=tests/cases/xprop_unreset.sv > $(CHECKS_DIR)/xprop_bad.log 2>&1
	grep -m1 "llr_valid is unknown" $(CHECKS_DIR)/xprop_bad/four_state.log

# Scan flush of the stitched netlist, with cell models written from Liberty and
# each chain's length and inversion traced in the netlist
SCAN_FLUSH_DIR     := $(CHECKS_DIR)/scan_flush
SCAN_FLUSH_NETLIST := $(FLOW_DIR)/place/$(DESIGN).v
SCAN_FLUSH_AFTER   := $(PLACE)
SCAN_FLUSH_MODELS  := tests/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv
scan-flush: $(SCAN_FLUSH_AFTER)
	rm -rf $(SCAN_FLUSH_DIR) && mkdir -p $(SCAN_FLUSH_DIR)
	python3 scripts/scan_flush.py $(SCAN_FLUSH_NETLIST) $(SCAN_FLUSH_DIR) --lib $(LIB_FILES) \
	    --model $(SCAN_FLUSH_MODELS) --bench tests/scan_flush_tb.sv
	timeout 900 $(call simulate,$(SCAN_FLUSH_DIR)/files.f,scan_flush_tb,1) > $(SCAN_FLUSH_DIR)/run.log 2>&1; \
	    status=$$?; grep -A1 "^scan_flush" $(SCAN_FLUSH_DIR)/run.log | head -40; \
	    $(call simulation_errors,$(SCAN_FLUSH_DIR)/run.log); exit $$status
	grep -q "^scan_flush: PASS" $(SCAN_FLUSH_DIR)/run.log

scan-flush-fails:
	! $(MAKE) --no-print-directory scan-flush SCAN_FLUSH_NETLIST=tests/cases/scan_flush_broken.v \
	    SCAN_FLUSH_AFTER= SCAN_FLUSH_MODELS= SCAN_FLUSH_DIR=$(CHECKS_DIR)/scan_flush_bad \
	    > $(CHECKS_DIR)/scan_flush_bad.log 2>&1
	grep "chain [57] length 3 .* FAIL" $(CHECKS_DIR)/scan_flush_bad/run.log
	test $$(grep -c "length 3 .* FAIL" $(CHECKS_DIR)/scan_flush_bad/run.log) -eq 2

# The bench's port checks across a core reset must fail on each design that
# tests/cases/bench_reset_window_*.sed makes from rtl/: llr_valid or ctx_st_valid
# high on the second edge after rst_core_n falls, or on the second after it rises.
# Each script must change the RTL, the run must end in BENCH FAIL, and its log must
# hold the message that the script's "# expect:" line names.
BENCH_FILES         := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
RESET_WINDOW_DIR    := $(CHECKS_DIR)/reset_window
RESET_WINDOW_CASES  := $(wildcard tests/cases/bench_reset_window_*.sed)
.PHONY: bench-reset-window-fails
bench-reset-window-fails:
	@test -n "$(RESET_WINDOW_CASES)" || { echo "bench_reset_window: FAIL: no bad designs"; exit 1; }
	@test -n "$(BENCH_FILES)" || { echo "bench_reset_window: FAIL: no bench files in design.json"; exit 1; }
	@for script in $(RESET_WINDOW_CASES); do \
	    name=$$(basename $$script .sed); dir=$(RESET_WINDOW_DIR)/$$name; \
	    expect=$$(sed -n 's/^# expect: //p' $$script); \
	    test -n "$$expect" || { echo "bench_reset_window: FAIL: $$script names no message"; exit 1; }; \
	    rm -rf $$dir && mkdir -p $$dir/rtl && cp rtl/*.sv $$dir/rtl/ && sed -i -f $$script $$dir/rtl/*.sv; \
	    ! diff -rq rtl $$dir/rtl > /dev/null || { echo "bench_reset_window: FAIL: $$script changes nothing"; exit 1; }; \
	    printf '%s\n' $(patsubst rtl/%,$$dir/rtl/%,$(RTL_FILES)) tests/models/ICGx2_ASAP7_75t_L.sv $(BENCH_FILES) > $$dir/files.f; \
	    timeout 300 $(call simulate,$$dir/files.f,pusch_rx_tb,1) +test=resets > $$dir/run.log 2>&1; \
	    grep -q "^BENCH FAIL" $$dir/run.log || { echo "bench_reset_window: FAIL: $$name did not fail"; tail -5 $$dir/run.log; exit 1; }; \
	    grep -m1 "protocol: $$expect" $$dir/run.log || { echo "bench_reset_window: FAIL: $$name failed without: $$expect"; grep BENCH $$dir/run.log | head -5; exit 1; }; \
	    echo "bench_reset_window: $$name fails as it must"; \
	done

# The bench's cuts run must fail on the grid that tests/cases/grid_restart.sed
# makes from rtl/, in which a subframe that follows data symbols opens at any data
# phase and restarts the frame: the run must end in BENCH FAIL with wrong images
# after cuts of each of its three ways.
GRID_RESTART_DIR := $(CHECKS_DIR)/grid_restart
.PHONY: bench-grid-restart-fails
bench-grid-restart-fails:
	@test -n "$(BENCH_FILES)" || { echo "bench_grid_restart: FAIL: no bench files in design.json"; exit 1; }
	rm -rf $(GRID_RESTART_DIR) && mkdir -p $(GRID_RESTART_DIR)/rtl && cp rtl/*.sv $(GRID_RESTART_DIR)/rtl/
	sed -i -f tests/cases/grid_restart.sed $(GRID_RESTART_DIR)/rtl/elem_align.sv
	@! cmp -s rtl/elem_align.sv $(GRID_RESTART_DIR)/rtl/elem_align.sv || \
	    { echo "bench_grid_restart: FAIL: grid_restart.sed changes nothing"; exit 1; }
	@printf '%s\n' $(patsubst rtl/%,$(GRID_RESTART_DIR)/rtl/%,$(RTL_FILES)) tests/models/ICGx2_ASAP7_75t_L.sv \
	    $(BENCH_FILES) > $(GRID_RESTART_DIR)/files.f
	-timeout 300 $(call simulate,$(GRID_RESTART_DIR)/files.f,pusch_rx_tb,1) +test=cuts > $(GRID_RESTART_DIR)/run.log 2>&1
	@grep -q "^BENCH FAIL" $(GRID_RESTART_DIR)/run.log || \
	    { echo "bench_grid_restart: FAIL: the cuts run did not fail"; tail -5 $(GRID_RESTART_DIR)/run.log; exit 1; }
	@for way in "the same slot" "another slot" "a malformed beat"; do \
	    grep -m1 "images wrong after cuts by $$way" $(GRID_RESTART_DIR)/run.log || \
	        { echo "bench_grid_restart: FAIL: no wrong image after cuts by $$way"; exit 1; }; \
	done
	@grep "cuts checked" $(GRID_RESTART_DIR)/run.log
	@echo "bench_grid_restart: the cuts run fails as it must"

# Proofs that mutants which survive the bench change no output. Each folder
# tests/proofs/mutantN holds a harness or miter, the sby file and a patch that
# makes the mutated or checked module from rtl/. A task that does not end in
# PASS within the time limit fails. Each -fails twin runs the neg tasks on copies
# that the folder's neg.sed breaks, and every one must end in a counterexample.
PROOFS_DIR     := build/proofs
PROOF_SECONDS  := 300
MUTANT_PROOFS  := 2 10 18 92 106
.PHONY: mutant-proofs mutant-proofs-fails $(foreach proof,$(MUTANT_PROOFS),mutant-proof-$(proof) mutant-proof-$(proof)-fails)

# the module that each patch changes, the tasks, and the files that neg.sed breaks
mutant2_rtl     := cfg_regs
mutant2_tasks   := align regs
mutant2_broken  := rtl/elem_align.sv tests/proofs/mutant2/regs_harness.sv
mutant10_rtl    := normalize
mutant10_tasks  := miter
mutant10_broken := $(PROOFS_DIR)/mutant10/normalize_mutant.sv
mutant18_rtl    := recip
mutant18_tasks  := miter
mutant18_broken := $(PROOFS_DIR)/mutant18/recip_mutant.sv
mutant92_rtl    := cfg_port
mutant92_tasks  := port
mutant92_broken := tests/proofs/mutant92/port_harness.sv
mutant106_rtl   := slot_mem
mutant106_tasks := port regs
mutant106_broken := rtl/ctx_port.sv tests/proofs/mutant106/regs_harness.sv

mutant-proofs mutant-proofs-fails: mutant-proofs%:
	@failed=""; \
	for proof in $(MUTANT_PROOFS); do \
	    $(MAKE) --no-print-directory mutant-proof-$$proof$* || failed="$$failed $$proof"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant-proofs$*: FAIL:$$failed"; exit 1; fi; \
	echo "mutant-proofs$*: PASS: $(MUTANT_PROOFS)"

# The patched module of one proof, in a clean folder
define proof_files
	rm -rf $(PROOFS_DIR)/mutant$(1) && mkdir -p $(PROOFS_DIR)/mutant$(1)/neg
	patch -s -F 0 -r - -o - rtl/$(mutant$(1)_rtl).sv tests/proofs/mutant$(1)/*.patch \
	    > $(PROOFS_DIR)/mutant$(1)/$(basename $(notdir $(wildcard tests/proofs/mutant$(1)/*.patch))).sv
endef

# One sby task of a proof, with its log beside its folder
define proof_task
	timeout $(PROOF_SECONDS) sby -f -d $(PROOFS_DIR)/mutant$(1)/$(2) tests/proofs/mutant$(1)/mutant$(1).sby $(2) \
	    > $(PROOFS_DIR)/mutant$(1)/$(2).log 2>&1
endef

$(addprefix mutant-proof-,$(MUTANT_PROOFS)): mutant-proof-%:
	$(call proof_files,$*)
	@for task in $(mutant$*_tasks); do \
	    start=$$(date +%s); \
	    $(call proof_task,$*,$$task); \
	    grep "summary: .*returned" $(PROOFS_DIR)/mutant$*/$$task.log | sed 's/.*summary: /  /'; \
	    if grep -q "DONE (PASS, rc=0)" $(PROOFS_DIR)/mutant$*/$$task.log; then \
	        echo "mutant_proof $* $$task: PASS in $$(( $$(date +%s) - start )) s"; \
	    else \
	        echo "mutant_proof $* $$task: FAIL: $$(grep -o 'DONE (.*' $(PROOFS_DIR)/mutant$*/$$task.log || echo 'no verdict after $(PROOF_SECONDS) s')"; \
	        exit 1; \
	    fi; \
	done

$(addsuffix -fails,$(addprefix mutant-proof-,$(MUTANT_PROOFS))): mutant-proof-%-fails:
	$(call proof_files,$*)
	@for file in $(mutant$*_broken); do \
	    sed -f tests/proofs/mutant$*/neg.sed $$file > $(PROOFS_DIR)/mutant$*/neg/$$(basename $$file); \
	    if cmp -s $$file $(PROOFS_DIR)/mutant$*/neg/$$(basename $$file); then \
	        echo "mutant_proof $*: FAIL: neg.sed leaves $$file unchanged"; exit 1; \
	    fi; \
	done
	@for task in $(addsuffix _neg,$(mutant$*_tasks)); do \
	    if $(call proof_task,$*,$$task); then echo "mutant_proof $* $$task: FAIL: proved"; exit 1; fi; \
	    grep -E "summary: (counterexample trace( \[basecase\])?:|  failed assertion)" $(PROOFS_DIR)/mutant$*/$$task.log \
	        | head -2 | sed 's/.*summary: /  /'; \
	    grep -qE "summary: counterexample trace( \[basecase\])?:" $(PROOFS_DIR)/mutant$*/$$task.log || \
	        { echo "mutant_proof $* $$task: FAIL: no counterexample"; exit 1; }; \
	    echo "mutant_proof $* $$task: fails as it must"; \
	done

# Proof that elem_align and chan_est together never put two requests on the
# estimate memory in one cycle, from a core reset under any input, at each LANES.
# The -fails twin runs it on the grid that tests/cases/grid_restart.sed restores,
# in which a subframe opens at any data phase and restarts the frame there, and
# must end in a counterexample at LANES = 2. Finding it takes PDR about five
# minutes, since the subframe must first pass its 144 DMRS beats.
BUS_PROOF_DIR     := $(PROOFS_DIR)/estimate_bus
BUS_PROOF_TASKS   := lanes2 lanes1
BUS_PROOF_SECONDS := 900
.PHONY: bus-proof bus-proof-fails

define bus_proof_task
	timeout $(BUS_PROOF_SECONDS) sby -f -d $(BUS_PROOF_DIR)/$(1) tests/proofs/estimate_bus/estimate_bus.sby $(1) \
	    > $(BUS_PROOF_DIR)/$(1).log 2>&1
endef

bus-proof:
	mkdir -p $(BUS_PROOF_DIR)
	@for task in $(BUS_PROOF_TASKS); do \
	    $(call bus_proof_task,$$task); \
	    grep "summary: .*returned" $(BUS_PROOF_DIR)/$$task.log | sed 's/.*summary: /  /'; \
	    grep -q "DONE (PASS, rc=0)" $(BUS_PROOF_DIR)/$$task.log || \
	        { echo "bus_proof $$task: FAIL: $$(grep -o 'DONE (.*' $(BUS_PROOF_DIR)/$$task.log || echo 'no verdict after $(BUS_PROOF_SECONDS) s')"; exit 1; }; \
	    echo "bus_proof $$task: PASS"; \
	done

bus-proof-fails:
	rm -rf $(BUS_PROOF_DIR)/neg && mkdir -p $(BUS_PROOF_DIR)/neg
	sed -f tests/cases/grid_restart.sed rtl/elem_align.sv > $(BUS_PROOF_DIR)/neg/elem_align.sv
	@! cmp -s rtl/elem_align.sv $(BUS_PROOF_DIR)/neg/elem_align.sv || \
	    { echo "bus_proof: FAIL: grid_restart.sed leaves elem_align.sv unchanged"; exit 1; }
	@if $(call bus_proof_task,lanes2_neg); then echo "bus_proof lanes2_neg: FAIL: proved"; exit 1; fi
	@grep -E "summary:   failed assertion .*chan_est.sv" $(BUS_PROOF_DIR)/lanes2_neg.log | sed 's/.*summary: /  /'
	@grep -qE "summary: counterexample trace:" $(BUS_PROOF_DIR)/lanes2_neg.log || \
	    { echo "bus_proof lanes2_neg: FAIL: no counterexample"; exit 1; }
	@echo "bus_proof lanes2_neg: fails as it must"

# Reference model: its own tests, and the test cases and IDFT table it writes
.PHONY: cases model-test
cases:
	python3 model/tables.py
	python3 model/gen_cases.py

model-test:
	cd model && python3 -m unittest

# Hand-off views of the final layout, checked against the netlist and each other.
# Each timing view is written in a session with only its own corner loaded, so
# that the fast view carries fast delays.
VIEWS_DIR    := build/views
VIEW_CORNERS := SS FF
VIEW_LIBS_SS := $(LIB_FILES)
VIEW_LIBS_FF := $(FAST_LIB_FILES)
VIEW_FILES   := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef .v .func.sdc .shift.sdc \
                    $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
.PHONY: views signoff signoff-run

views: $(VIEW_FILES)
	python3 flow/check_views.py $(VIEWS_DIR) --design $(DESIGN) --corners $(VIEW_CORNERS) \
	    $(foreach corner,$(VIEW_CORNERS),--lib $(corner)="$(VIEW_LIBS_$(corner))")

# One session of flow/views.tcl: the view's name, then the libraries it reads
define write_view
	mkdir -p $(VIEWS_DIR)/logs
	VIEW=$(1) VIEW_LIB_FILES="$(2)" VIEWS_DIR=$(VIEWS_DIR) \
	    $(call layout_session,flow/views.tcl,$(VIEWS_DIR)/logs/$(1).log)
endef

$(VIEWS_DIR)/$(DESIGN).gds: $(GDS)
	mkdir -p $(@D) && cp $< $@

VIEWS_STAMP := $(call stamp,views,flow/views.tcl $(SDC))

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v &: $(FINAL) $(VIEWS_STAMP)
	$(call write_view,abstract,$(LIB_FILES))

$(VIEWS_DIR)/$(DESIGN).%.sdc: $(FINAL) $(VIEWS_STAMP)
	$(call write_view,$*,$(LIB_FILES))

$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(FINAL) $(VIEWS_STAMP)
	$(call write_view,$*,$(VIEW_LIBS_$*))

# Sign-off from clean stage folders: every stage to GDS, then the views, the whole
# sign-off run, the project checks, the floorplan check and its twins, SRAM pin
# access and the final netlist's equivalence. All of them run, and any of them
# fails it.
FLOW_STAGES := synth floorplan power scan place cts shift route detail eco final
SIGNOFF_CHECKS := views signoff-run project-checks check-floorplan check-floorplan-fails \
    sram-access equivalence-final bench-reset-window-fails bench-grid-restart-fails bus-proof \
    bus-proof-fails
signoff:
	rm -rf $(addprefix $(FLOW_DIR)/,$(FLOW_STAGES)) $(VIEWS_DIR)
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory --keep-going $(SIGNOFF_CHECKS)

SIGNOFF_FLAGS :=
signoff-run:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) -D flow=$(FLOW_DIR) $(SIGNOFF_FLAGS)

# Release: make signoff under the release bars, with nothing open, then the
# hand-off views, the interface and integration documents and the sign-off
# report packed with their checksums as release $(RELEASE) of the commit. A tree
# with changes to tracked files, staged or not, or with untracked files that are
# not ignored is refused, before the sign-off and again before packing, since
# the package must match its commit.
RELEASE        := 1.0
RELEASE_DIR    := build/release
SIGNOFF_REPORT := build/signoff/$(DESIGN)/report.json
.PHONY: release release-pack
clean_tree = test -z "$$(git status --porcelain)" || { echo "$@: FAIL: uncommitted changes"; git status --short; exit 1; }

release:
	@$(clean_tree)
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
	$(MAKE) --no-print-directory release-pack

release-pack:
	@$(clean_tree)
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)/$(DESIGN)
	cp $(VIEW_FILES) doc/interface.rst doc/integration.rst doc/integration_figures.rst $(RELEASE_DIR)/$(DESIGN)/
	cp $(SIGNOFF_REPORT) $(RELEASE_DIR)/$(DESIGN)/signoff_report.json
	printf '%s %s\ncommit %s\n' $(DESIGN) $(RELEASE) $$(git rev-parse HEAD) > $(RELEASE_DIR)/$(DESIGN)/RELEASE
	cd $(RELEASE_DIR)/$(DESIGN) && sha256sum * > SHA256SUMS
	tar -C $(RELEASE_DIR) -czf $(RELEASE_DIR)/$(DESIGN)-$(RELEASE)-$$(git rev-parse HEAD).tar.gz $(DESIGN)

# Further DRC draws of the sign-off command on the built layout, one --seed each
# (build/so-drc<N>), run side by side with make -j, and the count of distinct
# die windows that they and the whole run's own draw (build/signoff) have
# checked. Each draw takes about 30 minutes at three threads.
DRC_SEEDS   := $(shell seq 2 34)
DRC_THREADS := 3
PYTHON_EXE  ?= python3
.PHONY: drc-draws drc-windows drc-windows-fails $(addprefix drc-draw-,$(DRC_SEEDS))
drc-draws: $(addprefix drc-draw-,$(DRC_SEEDS))
	$(MAKE) --no-print-directory drc-windows

$(addprefix drc-draw-,$(DRC_SEEDS)): drc-draw-%:
	mkdir -p build
	signoff run signoff/$(DESIGN).toml -j $(DRC_THREADS) -D flow=$(FLOW_DIR) --only drc --seed $* \
	    --out build/so-drc$* > build/so-drc$*.log 2>&1 || { cat build/so-drc$*.log; exit 1; }

drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py $(wildcard build/signoff/$(DESIGN)) $(addprefix build/so-drc,$(DRC_SEEDS))

# A folder that holds no draw must fail
drc-windows-fails:
	mkdir -p $(CHECKS_DIR)/no_draw
	! $(PYTHON_EXE) scripts/drc_windows.py $(CHECKS_DIR)/no_draw > $(CHECKS_DIR)/drc_windows_bad.log 2>&1
	grep "drc_windows: FAIL: .*no report.json" $(CHECKS_DIR)/drc_windows_bad.log

# Tables of the integration notes, from the views and the sign-off report of one
# build, which RUN names (for example RUN="build of commit 45d3a0d (run 014)").
# Both paths may point at another build's folders.
INTEGRATION_REPORT  := build/signoff/$(DESIGN)/report.json
INTEGRATION_FIGURES := doc/integration_figures.rst
PORT_TIMING_CASES   := tests/cases/port_timing_small
.PHONY: integration-figures integration-figures-fails
integration-figures:
	@test -n "$(strip $(RUN))" || { echo "integration-figures: FAIL: name the build with RUN=..."; exit 1; }
	python3 scripts/integration_tables.py --views $(VIEWS_DIR) --report $(INTEGRATION_REPORT) \
	    --label "$(RUN)" --cell-lib $(LIB_FILES) -o $(INTEGRATION_FIGURES)

# The port timing must pass on the small model and fail on a model missing an
# arc, on a negative budget and one that leaves less than nothing, and on a model
# that is not there; the tables must fail without a report.
integration-figures-fails:
	mkdir -p $(CHECKS_DIR)
	python3 scripts/port_timing.py --lib SS=$(PORT_TIMING_CASES).lib --sdc $(PORT_TIMING_CASES).sdc \
	    --shift-sdc $(PORT_TIMING_CASES).sdc > $(CHECKS_DIR)/port_timing_good.log
	! python3 scripts/port_timing.py --lib SS=tests/cases/port_timing_missing_arc.lib --sdc $(PORT_TIMING_CASES).sdc \
	    --shift-sdc $(PORT_TIMING_CASES).sdc > $(CHECKS_DIR)/port_timing_arc.log 2>&1
	grep "port_timing: FAIL: .*ctx_ld_last has no setup arc" $(CHECKS_DIR)/port_timing_arc.log
	! python3 scripts/port_timing.py --lib SS=$(PORT_TIMING_CASES).lib --sdc tests/cases/port_timing_over_budget.sdc \
	    --shift-sdc $(PORT_TIMING_CASES).sdc > $(CHECKS_DIR)/port_timing_budget.log 2>&1
	grep "port_timing: FAIL: Element stream out: budget -20.0 ps is negative" $(CHECKS_DIR)/port_timing_budget.log
	grep "port_timing: FAIL: LLR output out at SS: -11.1 ps left" $(CHECKS_DIR)/port_timing_budget.log
	! python3 scripts/port_timing.py --lib SS=$(CHECKS_DIR)/no_model.lib --sdc $(PORT_TIMING_CASES).sdc \
	    --shift-sdc $(PORT_TIMING_CASES).sdc > $(CHECKS_DIR)/port_timing_missing.log 2>&1
	grep "port_timing: FAIL: .*No such file" $(CHECKS_DIR)/port_timing_missing.log
	! $(MAKE) --no-print-directory integration-figures RUN=nothing INTEGRATION_REPORT=$(CHECKS_DIR)/no_report.json \
	    INTEGRATION_FIGURES=$(CHECKS_DIR)/integration_figures_bad.rst > $(CHECKS_DIR)/integration_bad.log 2>&1
	grep "integration_tables: FAIL: .*no_report.json" $(CHECKS_DIR)/integration_bad.log
	test ! -e $(CHECKS_DIR)/integration_figures_bad.rst

# Cells and area by unit of the synthesized netlist, written as the table that
# the specification includes. Its twin must fail on a cell that reaches no unit
# and on a netlist whose totals cannot match.
UNIT_TABLE := doc/unit_area.rst
.PHONY: unit-table unit-table-fails placement-picture
unit-table: $(NETLIST)
	python3 scripts/unit_table.py $(NETLIST) --lef $(LEF_FILES) --out $(UNIT_TABLE) \
	    --label "synth/$(DESIGN).v of the flow folder"

unit-table-fails:
	mkdir -p $(CHECKS_DIR)
	! python3 scripts/unit_table.py tests/cases/unit_orphan.v --lef $(LEF_FILES) \
	    > $(CHECKS_DIR)/unit_orphan.log 2>&1
	grep "unit_table: FAIL: .* reaches no unit" $(CHECKS_DIR)/unit_orphan.log
	! python3 scripts/unit_table.py tests/cases/unit_unparsed.v --lef $(LEF_FILES) \
	    > $(CHECKS_DIR)/unit_unparsed.log 2>&1
	grep "unit_table: FAIL: .* instance statements, but .* were read" $(CHECKS_DIR)/unit_unparsed.log

# Picture of the final layout without its wires, cells coloured by unit
PLACEMENT_PICTURE := runs/images/placement.png
placement-picture: $(FINAL)
	$(PYTHON_EXE) scripts/placement_picture.py --def $(FLOW_DIR)/final/$(DESIGN).def \
	    --netlist $(FLOW_DIR)/final/$(DESIGN).v --lef $(LEF_FILES) --png $(PLACEMENT_PICTURE)

# Picture of clk_core's tree on the final layout, each clock cell joined to its
# loads by a straight line
CLOCK_TREE_PICTURE := $(CHECKS_DIR)/clock_tree.png
.PHONY: clock-tree-picture
clock-tree-picture: $(FINAL)
	mkdir -p $(CHECKS_DIR)
	CLOCK_DESIGN=$(FINAL) CLOCK_EDGES=$(CHECKS_DIR)/clock_tree_edges.tsv \
	    $(call layout_check,scripts/clock_tree_edges.tcl,$(CHECKS_DIR)/clock_tree_edges.log,clock_tree_edges)
	klayout -zz -r scripts/clock_tree_picture.py -rd edges=$(CHECKS_DIR)/clock_tree_edges.tsv \
	    -rd png=$(CLOCK_TREE_PICTURE) -rd width=1600
