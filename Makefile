# Icefall-NDP implementation flow: synthesis through routing to GDS
#
# Each stage keeps a stamp with the hashes of its inputs and reruns only when
# that content changes, not when a file is merely touched.

DESIGN = icefall_ndp
THREADS ?= 8
LANES ?= 32
SYNTH_EFFORT ?= high
BUDGET_S ?= 900

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD = build/$(DESIGN)

# Design sources, package first
RTL_PACKAGE = rtl/icefall_pkg.sv
RTL_FILES := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
SDC_func = $(CURDIR)/constraints/func.sdc
SDC_shift = $(CURDIR)/constraints/shift.sdc
SDC_lane_hold = $(CURDIR)/constraints/lane_hold.sdc

# Slow-corner libraries. The first threshold gives the flops and clock
# buffers; the SRAM views come last because they are in ns.
VT ?= LVT RVT SLVT
VT_TAG_LVT = L
VT_TAG_RVT = R
VT_TAG_SLVT = SL
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
cell_libs = $(foreach group,AO_$(1)_SS_nldm_211120.lib.gz INVBUF_$(1)_SS_nldm_220122.lib.gz \
    OA_$(1)_SS_nldm_211120.lib.gz SIMPLE_$(1)_SS_nldm_211120.lib.gz SEQ_$(1)_SS_nldm_220123.lib, \
    $(LIB_DIR)/asap7sc7p5t_$(group))
SRAMS = fakeram_256x64 fakeram_256x128 fakeram7_64x256
LIB_FILES := $(foreach vt,$(VT),$(call cell_libs,$(vt))) $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)
# Fast-corner libraries for the stages from the clock tree on. The SRAMs have
# one view, which serves both corners.
LIB_FILES_FAST := $(foreach vt,$(VT),$(subst _SS_,_FF_,$(call cell_libs,$(vt)))) $(foreach sram,$(SRAMS),$(LIB_DIR)/$(sram).lib)
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef) \
    $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)

CLOCKS = core_clk phy_clk $(foreach side,host dram,$(foreach lane,0 1 2 3 4 5 6 7 8,$(side)_lane$(lane)_clk)) scan_clk

include tools/tools.mk

FLOW_SCRIPTS = flow/settings.tcl flow/libraries.tcl
FLOORPLAN_SCRIPTS = $(FLOW_SCRIPTS) flow/floorplan.tcl flow/clock_gates.tcl flow/phy_region.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl \
    flow/scan_swap.tcl flow/phy_placement.tcl
PLACE_SCRIPTS = $(FLOW_SCRIPTS) flow/place.tcl flow/scan_procs.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_plan.tcl flow/spare_procs.tcl
REPORT_SCRIPTS = $(FLOW_SCRIPTS) flow/report.tcl

export DESIGN_TOP = $(DESIGN)
export PLATFORM_DIR
export FLOW_DIR = $(CURDIR)/flow
export LEF_FILES
export LIB_FILES
export LANES
export SDC_FUNC = $(SDC_func)
export LIB_FILES_FAST
export SDC_SHIFT = $(SDC_shift)

.PHONY: all synth floorplan place report picture equivalence ci clean FORCE cts route gds layout_picture views signoff pin_order \
    spare_picture bench_variants f_bound
all: place

# Stamp of a stage: hashes of the files in $(1) and the words in $(2). The
# file changes only when they do, so make compares content, not dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's| .*/| |'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Synthesis
SYNTH = $(BUILD)/synth
synth: $(SYNTH)/$(DESIGN).v

$(SYNTH)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl $(LIB_FILES),LANES=$(LANES) VT=$(VT) EFFORT=$(SYNTH_EFFORT) $(SYNTHESIS_VERSION))

$(SYNTH)/$(DESIGN).v: $(SYNTH)/inputs.sha256
	@mkdir -p $(SYNTH)
	@echo "synthesis of $(DESIGN), LANES=$(LANES), $(VT)"
	@printf '%s\n' $(RTL_FILES) > $(SYNTH)/files.txt
	@rm -rf $(SYNTH)/stages $(SYNTH)/hints
	@$(SYNTHESIZE) $(SYNTH) $(THREADS) $(SYNTH)/files.txt $(SDC_func) $(LIB_FILES) > $(SYNTH)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH)/synth.log; exit 1; }
	@cat $(SYNTH)/cells.txt

# Floorplan: outline, macros, pins, taps, power grid, scan swap
FLOORPLAN = $(BUILD)/floorplan
floorplan: $(FLOORPLAN)/floorplan.odb

$(FLOORPLAN)/inputs.sha256: $(SYNTH)/$(DESIGN).v FORCE
	$(call stamp,$(SYNTH)/$(DESIGN).v $(FLOORPLAN_SCRIPTS) $(CONSTRAINTS),$(VT) $(LAYOUT_VERSION))

$(FLOORPLAN)/floorplan.odb: $(FLOORPLAN)/inputs.sha256
	@echo "floorplan"
	@NETLIST=$(abspath $(SYNTH))/$(DESIGN).v STAGE_DIR=$(abspath $(FLOORPLAN)) \
	    $(LAYOUT) flow/floorplan.tcl > $(FLOORPLAN)/floorplan.log 2>&1 || { tail -20 $(FLOORPLAN)/floorplan.log; exit 1; }
	@grep -h "^outline\|^scan swap" $(FLOORPLAN)/floorplan.log

# The pin order for the PHY owners is committed, and the floorplan check in CI
# holds the placed pins to it. A new pin placement is committed with it.
pin_order: $(FLOORPLAN)/floorplan.odb
	cp $(FLOORPLAN)/pin_order.csv doc/pin_order.csv

# Placement, then the checks in both modes
PLACE = $(BUILD)/place
place: $(PLACE)/placed.odb $(PLACE)/summary_func.txt $(PLACE)/summary_shift.txt

$(PLACE)/inputs.sha256: $(FLOORPLAN)/floorplan.odb FORCE
	$(call stamp,$(FLOORPLAN)/floorplan.odb $(PLACE_SCRIPTS) $(CONSTRAINTS),$(LAYOUT_VERSION))

$(PLACE)/placed.odb: $(PLACE)/inputs.sha256
	@echo "placement"
	@INPUT_DB=$(abspath $(FLOORPLAN))/floorplan.odb STAGE_DIR=$(abspath $(PLACE)) \
	    $(LAYOUT) flow/place.tcl > $(PLACE)/place.log 2>&1 || { tail -20 $(PLACE)/place.log; exit 1; }

$(PLACE)/summary_%.txt: $(PLACE)/placed.odb $(REPORT_SCRIPTS)
	@echo "checks and timing, mode $*"
	@INPUT_DB=$(abspath $(PLACE))/placed.odb REPORT_DIR=$(abspath $(PLACE)) MODE=$* PARASITICS=placement \
	    SDC_FILE=$(SDC_$*) \
	    $(LAYOUT) flow/report.tcl > $(PLACE)/report_$*.log 2>&1 || { tail -30 $(PLACE)/report_$*.log; exit 1; }

report: $(PLACE)/summary_func.txt $(PLACE)/summary_shift.txt
	@cat $^

# Clock trees, then repair at both corners in both modes
CTS = $(BUILD)/cts
CTS_SCRIPTS = $(FLOW_SCRIPTS) flow/scenes.tcl flow/cts.tcl flow/phy_tree.tcl flow/scan_procs.tcl flow/scan_restitch.tcl flow/timing.tcl $(LAYOUT_HOOKS)
cts: $(CTS)/cts.odb

$(CTS)/inputs.sha256: $(PLACE)/placed.odb FORCE
	$(call stamp,$(PLACE)/placed.odb $(CTS_SCRIPTS) $(CONSTRAINTS) $(LIB_FILES_FAST),$(LAYOUT_VERSION))

$(CTS)/cts.odb: $(CTS)/inputs.sha256
	@echo "clock trees"
	@INPUT_DB=$(abspath $(PLACE))/placed.odb STAGE_DIR=$(abspath $(CTS)) REPORT_DIR=$(abspath $(CTS)) SDC_LANE_HOLD=$(SDC_lane_hold) \
	    $(LAYOUT) flow/cts.tcl > $(CTS)/cts.log 2>&1 || { tail -20 $(CTS)/cts.log; exit 1; }
	@cat $(CTS)/timing.txt

# Global and detailed routing, fillers, extraction and routed timing
ROUTE = $(BUILD)/route
ROUTE_SCRIPTS = $(FLOW_SCRIPTS) flow/scenes.tcl flow/route.tcl flow/timing.tcl flow/signoff_parasitics.tcl flow/extraction.tcl $(LAYOUT_HOOKS) tools/timing_hooks.tcl
route: $(ROUTE)/final.def

$(ROUTE)/inputs.sha256: $(CTS)/cts.odb FORCE
	$(call stamp,$(CTS)/cts.odb $(ROUTE_SCRIPTS) $(CONSTRAINTS),$(LAYOUT_VERSION))

$(ROUTE)/routed.odb: $(ROUTE)/inputs.sha256
	@echo "routing"
	@INPUT_DB=$(abspath $(CTS))/cts.odb STAGE_DIR=$(abspath $(ROUTE)) REPORT_DIR=$(abspath $(ROUTE)) SDC_LANE_HOLD=$(SDC_lane_hold) \
	    $(LAYOUT) flow/route.tcl > $(ROUTE)/route.log 2>&1 || { tail -20 $(ROUTE)/route.log; exit 1; }
	@cat $(ROUTE)/timing.txt

# ECO on the routed database: hold repair on extracted parasitics, new cells
# placed, their nets routed again; writes the final database, DEF, netlist and
# SPEF, with its timing report in route/eco.
ECO_SCRIPTS = $(FLOW_SCRIPTS) flow/scenes.tcl flow/eco.tcl flow/timing.tcl flow/signoff_parasitics.tcl flow/extraction.tcl $(LAYOUT_HOOKS) tools/timing_hooks.tcl

$(ROUTE)/eco_inputs.sha256: $(ROUTE)/routed.odb FORCE
	$(call stamp,$(ROUTE)/routed.odb $(ROUTE)/routed.spef $(ECO_SCRIPTS) $(CONSTRAINTS),$(LAYOUT_VERSION))

$(ROUTE)/final.def: $(ROUTE)/eco_inputs.sha256
	@echo "routed ECO"
	@mkdir -p $(ROUTE)/eco
	@INPUT_DB=$(abspath $(ROUTE))/routed.odb SPEF_FILE=$(abspath $(ROUTE))/routed.spef STAGE_DIR=$(abspath $(ROUTE)) \
	    REPORT_DIR=$(abspath $(ROUTE))/eco SDC_LANE_HOLD=$(SDC_lane_hold) \
	    $(LAYOUT) flow/eco.tcl > $(ROUTE)/eco.log 2>&1 || { tail -20 $(ROUTE)/eco.log; exit 1; }
	@grep '^eco:' $(ROUTE)/eco.log
	@cat $(ROUTE)/eco/timing.txt

# GDS: the routed DEF with the cell layouts of the kit. The fakeram macros
# ship no layout and stay empty cells.
FINAL = $(BUILD)/final
GDS_FILES = $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)
GDS_ALLOW_EMPTY = fakeram.*
gds: $(FINAL)/$(DESIGN).gds

$(FINAL)/$(DESIGN).gds: $(ROUTE)/final.def flow/gds.py
	@mkdir -p $(FINAL)
	@echo "gds"
	@klayout -zz -rd def_file=$(abspath $(ROUTE))/final.def -rd lef_files="$(LEF_FILES)" \
	    -rd gds_files="$(GDS_FILES)" -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$(abspath $@) \
	    -r flow/gds.py > $(FINAL)/gds.log 2>&1 || { tail -20 $(FINAL)/gds.log; exit 1; }
	@tail -1 $(FINAL)/gds.log

# Hand-off views: GDS, routed database, LEF abstract, timing models at SS and
# FF (each in a session of its own, so that one corner's delays cannot leak
# into the other's), the routed netlist, parasitics, the constraints of both
# modes and the pin order. All are copies, so the folder can be handed over.
VIEWS = $(BUILD)/views
VIEW_FILES = $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).odb $(VIEWS)/$(DESIGN).lef \
    $(VIEWS)/$(DESIGN)_func_ss.lib $(VIEWS)/$(DESIGN)_func_ff.lib \
    $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc \
    $(VIEWS)/$(DESIGN)_pin_order.csv
VIEW_SESSION = INPUT_DB=$(abspath $(ROUTE))/final.odb SPEF_FILE=$(abspath $(ROUTE))/final.spef VIEWS_DIR=$(abspath $(VIEWS))
views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc &: $(ROUTE)/final.def flow/views.tcl $(CONSTRAINTS)
	@mkdir -p $(VIEWS)
	@$(VIEW_SESSION) VIEW=abstract $(LAYOUT) flow/views.tcl > $(VIEWS)/abstract.log 2>&1 || { tail -20 $(VIEWS)/abstract.log; exit 1; }

$(VIEWS)/$(DESIGN)_func_ss.lib: $(ROUTE)/final.def flow/views.tcl $(CONSTRAINTS)
	@mkdir -p $(VIEWS)
	@$(VIEW_SESSION) VIEW=model CORNER=ss $(LAYOUT) flow/views.tcl > $(VIEWS)/model_ss.log 2>&1 || { tail -20 $(VIEWS)/model_ss.log; exit 1; }

$(VIEWS)/$(DESIGN)_func_ff.lib: $(ROUTE)/final.def flow/views.tcl $(CONSTRAINTS)
	@mkdir -p $(VIEWS)
	@$(VIEW_SESSION) VIEW=model CORNER=ff LIB_FILES="$(LIB_FILES_FAST)" $(LAYOUT) flow/views.tcl > $(VIEWS)/model_ff.log 2>&1 \
	    || { tail -20 $(VIEWS)/model_ff.log; exit 1; }

$(VIEWS)/$(DESIGN).gds: $(FINAL)/$(DESIGN).gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN).odb: $(ROUTE)/final.def
	@mkdir -p $(VIEWS)
	cp $(ROUTE)/final.odb $@

$(VIEWS)/$(DESIGN).v: $(ROUTE)/final.def
	@mkdir -p $(VIEWS)
	cp $(ROUTE)/final.v $@

$(VIEWS)/$(DESIGN).spef: $(ROUTE)/final.def
	@mkdir -p $(VIEWS)
	cp $(ROUTE)/final.spef $@

$(VIEWS)/$(DESIGN)_pin_order.csv: $(FLOORPLAN)/floorplan.odb
	@mkdir -p $(VIEWS)
	cp $(FLOORPLAN)/pin_order.csv $@

# Picture of the released routed layout
PICTURE_ROUTE ?= $(ROUTE)
layout_picture: doc/layout.png

doc/layout.png: $(PICTURE_ROUTE)/final.def flow/picture.tcl
	@PICTURE_DEF=$(abspath $(PICTURE_ROUTE))/final.def PICTURE_FILE=$(abspath $(PICTURE_ROUTE))/final_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl > $(PICTURE_ROUTE)/picture.log 2>&1 || { tail -10 $(PICTURE_ROUTE)/picture.log; exit 1; }
	convert $(PICTURE_ROUTE)/final_full.png -resize 900x -colors 64 $@

# Picture of the spare cells of the released routed layout
spare_picture: doc/spares.png

doc/spares.png: $(PICTURE_ROUTE)/final.def scripts/spare_picture.py
	python3 scripts/spare_picture.py $(PICTURE_ROUTE)/final.def $(PICTURE_ROUTE)/spares.svg $(LEF_FILES)
	convert $(PICTURE_ROUTE)/spares.svg -resize 1000x -colors 64 $@

# Picture of the placed layout
picture: doc/layout_placed.png

# Cells under a pixel are not drawn, so the picture is taken large and scaled down.
doc/layout_placed.png: $(PLACE)/placed.odb flow/picture.tcl
	@PICTURE_DEF=$(abspath $(PLACE))/placed.def PICTURE_FILE=$(abspath $(PLACE))/placed_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl > $(PLACE)/picture.log 2>&1 || { tail -10 $(PLACE)/picture.log; exit 1; }
	convert $(PLACE)/placed_full.png -resize 900x -colors 64 $@

# Equivalence of the placed netlist with the synthesized one (and the RTL with EQ_JOBS)
# The proof's search depends on its thread count: at 3 threads one run found
# no relation in 15 minutes where 4 and 8 threads proved the same netlists in
# under four. On release 1.3's netlist 8 threads ran out of time on every
# try, and 6 threads, with the RTL job starting from the resets, proved it
# twice in under four minutes, so the count is pinned at 6.
EQ = $(BUILD)/equivalence
EQ_THREADS = 6
# The RTL job ends inconclusive since the core reset synchronizer asserts on
# core_clk (tools/README.rst), so only the synthesized-to-placed proof runs
# unless EQ_JOBS names both.
EQ_JOBS ?= layout
equivalence: $(EQ)/passed

$(EQ)/passed: $(PLACE)/placed.odb $(SYNTH)/$(DESIGN).v $(EQUIVALENCE_FILES)
	@echo "equivalence proofs: $(EQ_JOBS)"
	@DESIGN=$(DESIGN) LANES=$(LANES) THREADS=$(EQ_THREADS) BUDGET_S=$(BUDGET_S) CLOCKS="$(CLOCKS)" \
	    EQUIVALENCE_JOBS="$(EQ_JOBS)" RTL_FILES="$(RTL_FILES)" $(EQUIVALENCE) $(EQ) $(abspath $(PLACE))/placed.odb $(SYNTH)/$(DESIGN).v $(SYNTH)/hints
	@touch $@

# Testbench runs that sign-off does not make: the sequencer sections with
# the bench assertions bound into the weight and result buffers (sign-off's
# bench must not reach inside the design), at 24 and 32 MAC lanes and at
# both core clocks. A start after an instruction write meets the writer at
# 1.0 GHz, and MACD then LDW also runs with stream reads 4 CK apart. The
# stream rules section holds every stream burst rule at its tightest spacing.
VARIANTS = $(BUILD)/bench_variants
VARIANT_RUNS = store_pairs ldw_then_mac macd_then_ldw macd_then_ldw+stream_ck=4 start_after_write stream_rules stream_mixes
VARIANT_SEED ?= 1
bench_variants:
	@mkdir -p $(VARIANTS)
	@python3 -c 'import json; d = json.load(open("design.json")); b = d["bench"]["files"]; \
	    print("\n".join([f for f in b if f.startswith("tb/models/")] + d["files"] + [f for f in b if not f.startswith("tb/models/")] + ["tb/icefall_ndp_checks.sv"]))' \
	    > $(VARIANTS)/files.f
	@status=0; for variant in 24:0.833 24:1.0 32:0.833 32:1.0; do lanes=$${variant%%:*}; period=$${variant##*:}; \
	    for run in $(VARIANT_RUNS); do \
	    log=$(VARIANTS)/lanes$$lanes-$$run-$$period.log; \
	    simulate="$(SIMULATE_LANES24)"; test $$lanes = 32 && simulate="$(SIMULATE_LANES32)"; \
	    $$simulate -f $(VARIANTS)/files.f +test=$${run%%+*} $$(echo $$run | grep -o '+.*') \
	        +seed=$(VARIANT_SEED) +period_ns=$$period > $$log 2>&1 && tail -1 $$log | grep -q '^BENCH PASS' \
	        && echo "LANES=$$lanes $$run at $$period ns: pass" || { echo "LANES=$$lanes $$run at $$period ns: FAIL, see $$log"; status=1; }; \
	    done; done; exit $$status

# F probe of the specification's derivation (e) "Throughput": the sequencer
# and the MAC array alone run random programs that end in a MACO, and the
# largest F after an LDW, a MACD and a MACO is held to the specification's
# bounds at 24 and 32 lanes, with the examples it gives at 24 lanes. The
# fault case sets the bound after a MACD at 24 lanes to 3, where it must fail.
F_BOUND = $(BUILD)/f_bound
F_BOUND_FILES = tb/models/cells.v rtl/clock_gate.sv rtl/sequencer.sv rtl/mac_array.sv tb/probes/f_bound.sv
F_BOUND_TRIALS ?= 20000
f_bound:
	@mkdir -p $(F_BOUND)
	@status=0; for lanes in 24 32; do log=$(F_BOUND)/lanes$$lanes.log; \
	    simulate="$(SIMULATE_F_BOUND24)"; test $$lanes = 32 && simulate="$(SIMULATE_F_BOUND32)"; \
	    $$simulate $(F_BOUND_FILES) +trials=$(F_BOUND_TRIALS) +seed=1 > $$log 2>&1 && grep -q '^PROBE PASS' $$log \
	        && echo "F probe at $$lanes lanes: pass" || { echo "F probe at $$lanes lanes: FAIL, see $$log"; status=1; }; \
	    grep -E '^(after|example|FAIL)' $$log | cut -c1-150; done; exit $$status
	scripts/expect_failure.sh $(F_BOUND)/lanes24_bound3.log '^after MACD MACO\([2-5]\): largest F 4, bound 3, ABOVE' \
	    $(SIMULATE_F_BOUND24) $(F_BOUND_FILES) +trials=$(F_BOUND_TRIALS) +seed=1 +bound_macd=3

# Landing check: the flow through placement with its checks, then equivalence
ci:
	scripts/ci_signoff.sh function
	$(MAKE) bench_variants
	$(MAKE) f_bound
	$(MAKE) place equivalence
	@cat $(PLACE)/summary_func.txt
	scripts/ci_signoff.sh early $(PLACE)/placed.def
	FLOORPLAN_DEF=$(abspath $(PLACE))/placed.def $(LAYOUT) scripts/check_floorplan.tcl
	LAYOUT_SHELL="$(LAYOUT)" scripts/check_floorplan_faults.sh $(PLACE)/placed.def $(BUILD)/floorplan_faults

# Whole sign-off of the released design: the flow to GDS, the hand-off
# views, the project checks on the routed database, every check of the
# sign-off command, then the tables of the integration notes. RUN names the
# run in those tables. RECORD=--record writes the run's figures to
# runs/signoff.csv. Every step runs, and a failure of any fails the target.
SIGNOFF_CORES ?= 14
RECORD ?=
signoff: run_named gds views
	@status=0; $(MAKE) -k checks || status=1; \
	    mkdir -p build/signoff; \
	    signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) $(RECORD) > build/signoff/$(DESIGN).log 2>&1 || status=1; \
	    tail -n 3 build/signoff/$(DESIGN).log; \
	    $(MAKE) integration_tables || status=1; \
	    exit $$status

clean:
	rm -rf $(BUILD)

FORCE:

# Project checks of the targets that sign-off does not measure
include tools/checks.mk

# The checks read the routed design unless CHECK_ROUTE names another
CHECK_ROUTE ?= $(ROUTE)
CHECKS ?= $(BUILD)/checks
CHECK_DESIGN_JSON ?= design.json
RESET_CONTROLS_NETLIST ?= $(SYNTH)/$(DESIGN).v
CHECK_DESIGN = INPUT_DB=$(abspath $(CHECK_ROUTE))/final.odb SPEF_FILE=$(abspath $(CHECK_ROUTE))/final.spef
# Prints a check's table from its log, or the log's end if it has none
show_check = { sed -n '/$(2)/,$$p' $(1) | grep . || tail -20 $(1); }

.PHONY: checks check_gray_buses check_clock_trees check_outline check_scan_shift check_reset_outputs check_lane_hold check_faults \
    hold_buffers check_hold_cells check_reset_controls check_spares
checks: check_gray_buses check_clock_trees check_outline check_scan_shift check_reset_outputs check_lane_hold check_hold_cells \
    check_reset_controls check_spares

check_gray_buses: $(CHECK_ROUTE)/final.def
	@mkdir -p $(CHECKS)
	@$(CHECK_DESIGN) $(LAYOUT) scripts/check_gray_buses.tcl > $(CHECKS)/gray_buses.log 2>&1; status=$$?; \
	    $(call show_check,$(CHECKS)/gray_buses.log,^Gray pointer buses); exit $$status

check_clock_trees: $(CHECK_ROUTE)/final.def
	@mkdir -p $(CHECKS)
	@$(CHECK_DESIGN) $(LAYOUT) scripts/check_clock_trees.tcl > $(CHECKS)/clock_trees.log 2>&1; status=$$?; \
	    $(call show_check,$(CHECKS)/clock_trees.log,^Clock trees); exit $$status

check_outline: $(CHECK_ROUTE)/final.def
	@python3 scripts/check_outline.py --floorplan $(FLOORPLAN)/floorplan.def --final $(CHECK_ROUTE)/final.def --lef $(LEF_FILES)

check_scan_shift: $(CHECK_ROUTE)/final.def
	@SIMULATOR="$(SCAN_SHIFT_SIMULATE)" scripts/check_scan_shift.sh $(CHECK_ROUTE)/final.v $(CTS)/scan_chains.csv $(CHECKS)/scan_shift

# One set of extraction rules serves both corners, so both read the same SPEF.
check_lane_hold: $(CHECK_ROUTE)/final.def
	@mkdir -p $(CHECKS)
	@LANE_HOLD_DEF=$(CHECK_ROUTE)/final.def LANE_HOLD_SPEF_SS=$(CHECK_ROUTE)/final.spef LANE_HOLD_SPEF_FF=$(CHECK_ROUTE)/final.spef \
	    $(LAYOUT) scripts/check_lane_hold.tcl > $(CHECKS)/lane_hold.log 2>&1; status=$$?; \
	    grep -E '^(SS|FF) |^wires|^LANE HOLD' $(CHECKS)/lane_hold.log || tail -20 $(CHECKS)/lane_hold.log; exit $$status

# Hold cells of the routed design against their goal
check_hold_cells: $(CHECK_ROUTE)/final.def
	@mkdir -p $(CHECKS)
	@INPUT_DB=$(abspath $(CHECK_ROUTE))/final.odb $(LAYOUT) scripts/count_hold_buffers.tcl > $(CHECKS)/hold_cells.log 2>&1; status=$$?; \
	    $(call show_check,$(CHECKS)/hold_cells.log,^Hold buffers); exit $$status

# Spare cells of the routed design against the spare plan, with the
# congested GCells of its global route
CHECK_SPARE_MAP ?=
SPARE_DESIGN = INPUT_DB=$(abspath $(CHECK_ROUTE))/final.odb CONGESTION_REPORT=$(abspath $(ROUTE))/congestion.rpt SPARE_MAP=$(CHECK_SPARE_MAP)
check_spares: $(CHECK_ROUTE)/final.def
	@mkdir -p $(CHECKS)
	@$(SPARE_DESIGN) $(LAYOUT) scripts/check_spares.tcl > $(CHECKS)/spares.log 2>&1; status=$$?; \
	    $(call show_check,$(CHECKS)/spares.log,^Spare cells); exit $$status

# Length of the phy_clk trunk from the root to each spine (a report)
.PHONY: phy_trunk
phy_trunk: $(CHECK_ROUTE)/final.def
	@mkdir -p $(CHECKS)
	@INPUT_DB=$(abspath $(CHECK_ROUTE))/final.odb $(LAYOUT) scripts/phy_trunk.tcl > $(CHECKS)/phy_trunk.log 2>&1; status=$$?; \
	    sed -n '/^spine/,$$p' $(CHECKS)/phy_trunk.log; exit $$status

# Setup and hold slack at the res_valid ports (a report, not a check)
.PHONY: port_slack
port_slack: $(CHECK_ROUTE)/final.def
	@mkdir -p $(CHECKS)
	@$(CHECK_DESIGN) $(LAYOUT) scripts/port_slack.tcl > $(CHECKS)/port_slack.log 2>&1; status=$$?; \
	    $(call show_check,$(CHECKS)/port_slack.log,^Port slack); exit $$status

# Clock arrival at each macro against the registers that feed it, and the
# setup slack at the clock gate enables (a report, not a check)
.PHONY: macro_clocks
macro_clocks: $(CHECK_ROUTE)/final.def
	@mkdir -p $(CHECKS)
	@$(CHECK_DESIGN) $(LAYOUT) scripts/macro_clocks.tcl > $(CHECKS)/macro_clocks.log 2>&1; status=$$?; \
	    $(call show_check,$(CHECKS)/macro_clocks.log,^Macro clock); exit $$status

# Hold buffers by what they feed, after the tree stage and after routing
hold_buffers: $(CHECK_ROUTE)/final.def
	@mkdir -p $(CHECKS)
	@status=0; for database in cts/cts route/final; do \
	    log=$(CHECKS)/hold_buffers_$${database%/*}.log; \
	    INPUT_DB=$(BUILD)/$$database.odb $(LAYOUT) scripts/count_hold_buffers.tcl > $$log 2>&1 || status=1; \
	    $(call show_check,$$log,^Hold buffers); done; exit $$status

# No register that samples an asynchronously asserting reset, other than a
# synchronizer's first stage, reaches a macro's pins, its gate enable or state
# that the reset keeps within a cycle, and no reset reaches them without a
# register. The full table and one path of each register are in the log.
check_reset_controls: $(RESET_CONTROLS_NETLIST)
	@mkdir -p $(CHECKS)
	@NETLIST=$(abspath $<) $(LAYOUT) scripts/check_reset_controls.tcl > $(CHECKS)/reset_controls.log 2>&1; status=$$?; \
	    sed -n '/^Reset samplers/,/^$$/p' $(CHECKS)/reset_controls.log; \
	    grep '^RESET CONTROLS' $(CHECKS)/reset_controls.log || tail -20 $(CHECKS)/reset_controls.log; \
	    grep -q '^RESET CONTROLS PASS' $(CHECKS)/reset_controls.log && exit $$status || exit 1

check_reset_outputs:
	@DESIGN_JSON=$(CHECK_DESIGN_JSON) SIMULATOR="$(RESET_OUTPUTS_SIMULATE)" scripts/check_reset_outputs.sh $(CHECKS)/reset_outputs

# Each check once on a fault case of tests/cases, where it must fail
FAULTS = $(CHECKS)/faults
# The reset control check must fail on the sources with the core
# synchronizer asserting asynchronously again, as before review row S9's
# fix, synthesized in a folder of their own, and must name the core
# registers that then sample the raw reset
RESET_FAULT = $(FAULTS)/async_core_reset
RESET_CONTROLS_SAMPLERS = u_result_read_fifo.read_leaving_reset u_result_read_fifo.read_pointer_gray \
    u_result_buffer.store_full u_return_path.write_pointer_gray u_burst_router.dram_in_burst u_dram_front.word_valid \
    u_sequencer.running u_sequencer.stores_owed u_instruction_buffer.writing u_result_buffer.write_select
$(RESET_FAULT)/rtl/icefall_ndp.sv: $(RTL_FILES)
	@rm -rf $(RESET_FAULT)/rtl && mkdir -p $(RESET_FAULT) && cp -r rtl $(RESET_FAULT)/rtl
	@sed -i "s/\.SYNC_ASSERT(1'b1)/.SYNC_ASSERT(1'b0)/" $(RESET_FAULT)/rtl/icefall_ndp.sv
	@grep -q "SYNC_ASSERT(1'b0)" $(RESET_FAULT)/rtl/icefall_ndp.sv || { echo "fault case: no core synchronizer to change"; exit 1; }

$(RESET_FAULT)/netlist.v: $(RESET_FAULT)/rtl/icefall_ndp.sv
	@$(MAKE) --no-print-directory synth BUILD=$(RESET_FAULT)/build \
	    RTL_FILES="$(RESET_FAULT)/rtl/icefall_pkg.sv $(filter-out $(RESET_FAULT)/rtl/icefall_pkg.sv,$(sort $(wildcard $(RESET_FAULT)/rtl/*.sv)))"
	@cp $(RESET_FAULT)/build/synth/$(DESIGN).v $@

check_faults: $(CHECK_ROUTE)/final.def
	@mkdir -p $(FAULTS)
	scripts/expect_failure.sh $(FAULTS)/gray_bus_detour.log '^GRAY BUSES FAIL' \
	    env CHECK_CASE=tests/cases/gray_bus_detour.tcl $(CHECK_DESIGN) $(LAYOUT) scripts/check_gray_buses.tcl
	scripts/expect_failure.sh $(FAULTS)/gray_bus_renamed.log '^buses found .* FAIL' \
	    env CHECK_CASE=tests/cases/gray_bus_renamed.tcl $(CHECK_DESIGN) $(LAYOUT) scripts/check_gray_buses.tcl
	scripts/expect_failure.sh $(FAULTS)/clock_tree_slow_leaf.log '^host_lane4_clk .* FAIL' \
	    env CHECK_CASE=tests/cases/clock_tree_slow_leaf.tcl $(CHECK_DESIGN) $(LAYOUT) scripts/check_clock_trees.tcl
	LAYOUT_SHELL="$(LAYOUT)" scripts/check_lane_hold_fault.sh $(CHECK_ROUTE)/final.def $(FAULTS)
	python3 tests/cases/outline_faults.py $(CHECK_ROUTE)/final.def $(FAULTS)/outline.def
	scripts/expect_failure.sh $(FAULTS)/outline.log '^OUTLINE FAIL' \
	    python3 scripts/check_outline.py --floorplan $(FLOORPLAN)/floorplan.def --final $(FAULTS)/outline.def --lef $(LEF_FILES)
	scripts/expect_failure.sh $(FAULTS)/hold_buffer_open.log '^HOLD BUFFERS FAIL: 1 hold buffers' \
	    env CHECK_CASE=tests/cases/hold_buffer_open.tcl INPUT_DB=$(abspath $(CHECK_ROUTE))/final.odb $(LAYOUT) scripts/count_hold_buffers.tcl
	scripts/expect_failure.sh $(FAULTS)/hold_cells_over_goal.log '^HOLD BUFFERS FAIL: .* more than the goal of 5500' \
	    env CHECK_CASE=tests/cases/hold_cells_over_goal.tcl INPUT_DB=$(abspath $(CHECK_ROUTE))/final.odb $(LAYOUT) scripts/count_hold_buffers.tcl
	python3 tests/cases/scan_chain_cut.py $(CHECK_ROUTE)/final.v $(CTS)/scan_chains.csv $(FAULTS)/scan_cut.v
	SIMULATOR="$(SCAN_SHIFT_SIMULATE)" scripts/expect_failure.sh $(FAULTS)/scan_shift.log 'SCAN SHIFT FAIL: 1 of 16 chains' \
	    scripts/check_scan_shift.sh $(FAULTS)/scan_cut.v $(CTS)/scan_chains.csv $(FAULTS)/scan_shift
	DESIGN_JSON=$(CHECK_DESIGN_JSON) SIMULATOR="$(RESET_OUTPUTS_SIMULATE)" scripts/expect_failure.sh $(FAULTS)/reset_outputs.log 'RESET OUTPUTS FAIL: a control output' \
	    scripts/check_reset_outputs.sh $(FAULTS)/reset_outputs +stop_phy_clk
	DESIGN_JSON=$(CHECK_DESIGN_JSON) SIMULATOR="$(RESET_OUTPUTS_SIMULATE)" scripts/expect_failure.sh $(FAULTS)/reset_outputs_no_reset.log \
	    'RESET OUTPUTS FAIL: 1 of 20 domains never saw their reset asserted: phy$$' \
	    scripts/check_reset_outputs.sh $(FAULTS)/reset_outputs_no_reset +no_reset=phy_rst_n
	scripts/expect_failure.sh $(FAULTS)/spare_kind_missing.log '^SPARES FAIL: .*command has 0 nand2, fewer than [0-9]+' \
	    env CHECK_CASE=tests/cases/spare_kind_missing.tcl $(SPARE_DESIGN) $(LAYOUT) scripts/check_spares.tcl
	scripts/expect_failure.sh $(FAULTS)/spare_beyond_bound.log '^SPARES FAIL: .*[a-z]+: [0-9]+ free-row registers beyond [0-9]+ um of a spare' \
	    env CHECK_CASE=tests/cases/spare_beyond_bound.tcl $(SPARE_DESIGN) $(LAYOUT) scripts/check_spares.tcl
	$(MAKE) --no-print-directory $(RESET_FAULT)/netlist.v
	scripts/expect_failure.sh $(FAULTS)/reset_controls_async.log '^u_return_path\.core_running +core_rst_n +.*u_result_buffer ce_in we_in addr_in' \
	    env NETLIST=$(abspath $(RESET_FAULT))/netlist.v $(LAYOUT) scripts/check_reset_controls.tcl
	@for register in $(RESET_CONTROLS_SAMPLERS); do \
	    grep -Eq "^$$register(\[[0-9,]+\])? +core_rst_n " $(FAULTS)/reset_controls_async.log \
	        || { echo "fault case: $$register is not in the table of $(FAULTS)/reset_controls_async.log"; exit 1; }; \
	    done

# Tables of the integration notes, from a routed design (TABLE_ROUTE), the
# latency script and a sign-off report (SIGNOFF_DIR). RUN names the layout run, SIGNOFF_RUN the sign-off
# run (RUN by default).
TABLES = doc/tables
TABLE_WORK = $(BUILD)/tables
TABLE_ROUTE ?= $(ROUTE)
TABLE_DESIGN = INPUT_DB=$(abspath $(TABLE_ROUTE))/final.odb SPEF_FILE=$(abspath $(TABLE_ROUTE))/final.spef
SIGNOFF_DIR ?= build/signoff/$(DESIGN)
RUN ?=
SIGNOFF_RUN ?= $(RUN)

.PHONY: run_named integration_tables table_gray_buses table_clock_insertion table_latency table_power table_spares
integration_tables: table_gray_buses table_clock_insertion table_latency table_power table_spares

run_named:
	@test -n "$(RUN)" || { echo "integration tables: name the run, as in make $(MAKECMDGOALS) RUN=route-fourth"; exit 1; }

table_gray_buses: run_named $(TABLE_ROUTE)/final.def
	@mkdir -p $(TABLE_WORK) $(TABLES)
	@$(TABLE_DESIGN) RUN=$(RUN) TABLE_FILE=$(abspath $(TABLES))/gray_buses.rst \
	    $(LAYOUT) scripts/gray_bus_table.tcl > $(TABLE_WORK)/gray_buses.log 2>&1 || { tail -5 $(TABLE_WORK)/gray_buses.log; exit 1; }
	@tail -1 $(TABLE_WORK)/gray_buses.log

# One corner in each session
table_clock_insertion: run_named $(TABLE_ROUTE)/final.def
	@mkdir -p $(TABLE_WORK) $(TABLES)
	@$(TABLE_DESIGN) CORNER=ss INSERTION_FILE=$(abspath $(TABLE_WORK))/clock_insertion_ss.tsv \
	    $(LAYOUT) scripts/clock_insertion.tcl > $(TABLE_WORK)/clock_insertion_ss.log 2>&1 || { tail -5 $(TABLE_WORK)/clock_insertion_ss.log; exit 1; }
	@$(TABLE_DESIGN) CORNER=ff LIB_FILES="$(LIB_FILES_FAST)" INSERTION_FILE=$(abspath $(TABLE_WORK))/clock_insertion_ff.tsv \
	    $(LAYOUT) scripts/clock_insertion.tcl > $(TABLE_WORK)/clock_insertion_ff.log 2>&1 || { tail -5 $(TABLE_WORK)/clock_insertion_ff.log; exit 1; }
	@tclsh scripts/clock_insertion_table.tcl $(RUN) $(TABLE_WORK)/clock_insertion_ss.tsv $(TABLE_WORK)/clock_insertion_ff.tsv \
	    $(TABLES)/clock_insertion.rst

# Spare cells' share, and the patches of eco/ mapped onto them: the fix of
# review row S3 (its new cells), ECO 1's cones on the spare kinds and ECO 1's
# new cells
SPARE_PATCHES = s3 eco/s3/cells.tsv eco1 eco/eco1/spare_cones.tsv eco1new eco/eco1/spare_cells.tsv
table_spares: run_named $(TABLE_ROUTE)/final.def
	@mkdir -p $(TABLE_WORK) $(TABLES)
	@INPUT_DB=$(abspath $(TABLE_ROUTE))/final.odb PATCHES="$(SPARE_PATCHES)" RUN=$(RUN) TABLE_FILE=$(abspath $(TABLES))/spares.rst \
	    $(LAYOUT) scripts/spare_map.tcl > $(TABLE_WORK)/spares.log 2>&1; status=$$?; \
	    grep -E '^(patch|SPARE MAP)' $(TABLE_WORK)/spares.log || tail -5 $(TABLE_WORK)/spares.log; exit $$status

TABLE_DESIGN_JSON ?= design.json
table_latency: run_named
	@mkdir -p $(TABLE_WORK) $(TABLES)
	@DESIGN_JSON=$(TABLE_DESIGN_JSON) tests/latency/run.sh > $(TABLE_WORK)/latency.log 2>&1 || { tail -5 $(TABLE_WORK)/latency.log; exit 1; }
	@tclsh scripts/latency_table.tcl $(RUN) $(TABLE_WORK)/latency.log $(TABLES)/latency.rst

table_power: run_named
	@mkdir -p $(TABLES)
	@python3 scripts/power_table.py $(SIGNOFF_RUN) $(SIGNOFF_DIR) $(TABLES)/power.rst

