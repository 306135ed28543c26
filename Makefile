# Icefall-NDP implementation flow: synthesis, floorplan and placement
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
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef) \
    $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)

CLOCKS = core_clk phy_clk $(foreach side,host dram,$(foreach lane,0 1 2 3 4 5 6 7 8,$(side)_lane$(lane)_clk)) scan_clk

include tools/tools.mk

FLOW_SCRIPTS = flow/settings.tcl flow/libraries.tcl
FLOORPLAN_SCRIPTS = $(FLOW_SCRIPTS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS = $(FLOW_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl
REPORT_SCRIPTS = $(FLOW_SCRIPTS) flow/report.tcl

export DESIGN_TOP = $(DESIGN)
export PLATFORM_DIR
export FLOW_DIR = $(CURDIR)/flow
export LEF_FILES
export LIB_FILES
export LANES
export SDC_FUNC = $(SDC_func)

.PHONY: all synth floorplan place report picture equivalence ci clean FORCE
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
	@rm -rf $(SYNTH)/stages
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

# Picture of the placed layout
picture: doc/layout_placed.png

# Cells under a pixel are not drawn, so the picture is taken large and scaled down.
doc/layout_placed.png: $(PLACE)/placed.odb flow/picture.tcl
	@PICTURE_DEF=$(abspath $(PLACE))/placed.def PICTURE_FILE=$(abspath $(PLACE))/placed_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl > $(PLACE)/picture.log 2>&1 || { tail -10 $(PLACE)/picture.log; exit 1; }
	convert $(PLACE)/placed_full.png -resize 900x -colors 64 $@

# Equivalence of the placed netlist with the RTL
EQ = $(BUILD)/equivalence
equivalence: $(EQ)/passed

$(EQ)/passed: $(PLACE)/placed.odb $(SYNTH)/$(DESIGN).v $(EQUIVALENCE_FILES)
	@echo "equivalence of the placed netlist with the RTL"
	@DESIGN=$(DESIGN) LANES=$(LANES) THREADS=$(THREADS) BUDGET_S=$(BUDGET_S) CLOCKS="$(CLOCKS)" \
	    RTL_FILES="$(RTL_FILES)" $(EQUIVALENCE) $(EQ) $(abspath $(PLACE))/placed.odb $(SYNTH)/stages
	@touch $@

# Landing check: the flow through placement with its checks, then equivalence
ci: place equivalence
	@cat $(PLACE)/summary_func.txt

clean:
	rm -rf $(BUILD)

FORCE:
