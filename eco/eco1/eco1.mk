# ECO 1 on release 1.0: command pairs
#
# The patch is applied to a copy of the sources in the ECO's build folder, so
# that the released sources, and with them release 1.0, stay as they are.

ECO1_NAME = $(DESIGN)_eco1
ECO1 = build/$(ECO1_NAME)
ECO1_PATCH = eco/eco1/eco1.patch
ECO1_SRC = $(ECO1)/src
ECO1_TREES = rtl model tb
ECO1_RTL_FILES = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

.PHONY: eco1_sources eco1_synth
eco1_sources: $(ECO1)/design.json
eco1_synth: $(ECO1)/synth/$(DESIGN).v

# Patched copy of the sources and its design description
$(ECO1)/sources.sha256: FORCE
	$(call stamp,$(ECO1_PATCH) design.json scripts/eco_design.py $(shell find $(ECO1_TREES) -type f | sort),)

$(ECO1)/design.json: $(ECO1)/sources.sha256
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r $(ECO1_TREES) design.json $(ECO1_SRC)/
	@patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	@python3 scripts/eco_design.py $(ECO1_SRC)/design.json $(ECO1_SRC) $@
	@echo "eco1: sources patched in $(ECO1_SRC)"

# Synthesis of the patched RTL, with the script and settings of release 1.0
$(ECO1)/synth/inputs.sha256: $(ECO1)/design.json FORCE
	$(call stamp,$(ECO1_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl $(LIB_FILES),LANES=$(LANES) VT=$(VT) EFFORT=$(SYNTH_EFFORT) $(SYNTHESIS_VERSION))

$(ECO1)/synth/$(DESIGN).v: $(ECO1)/synth/inputs.sha256
	@echo "synthesis of the patched RTL"
	@printf '%s\n' $(ECO1_RTL_FILES) > $(ECO1)/synth/files.txt
	@rm -rf $(ECO1)/synth/stages
	@$(SYNTHESIZE) $(ECO1)/synth $(THREADS) $(ECO1)/synth/files.txt $(SDC_func) $(LIB_FILES) > $(ECO1)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO1)/synth/synth.log; exit 1; }
	@cat $(ECO1)/synth/cells.txt

# Changed registers and their cones, closed by equivalence with the patched
# netlist
ECO1_CONES = $(ECO1)/cones
ECO1_CONE_FILES = $(ECO_POINTS) scripts/eco_cones.py

.PHONY: eco1_cones eco1_route
eco1_cones: $(ECO1_CONES)/edits.txt

$(ECO1_CONES)/inputs.sha256: $(SYNTH)/$(DESIGN).v $(ECO1)/synth/$(DESIGN).v FORCE
	$(call stamp,$(SYNTH)/$(DESIGN).v $(ECO1)/synth/$(DESIGN).v $(ECO1_CONE_FILES) $(LIB_FILES),$(CLOCKS))

$(ECO1_CONES)/edits.txt: $(ECO1_CONES)/inputs.sha256
	@echo "eco1: changed registers and their cones"
	@THREADS=$(THREADS) BUDGET_S=$(BUDGET_S) CLOCKS="$(CLOCKS)" $(ECO_POINTS) $(ECO1)/points_work \
	    $(SYNTH)/$(DESIGN).v $(ECO1)/synth/$(DESIGN).v $(ECO1_CONES) > $(ECO1_CONES)/points.log 2>&1 \
	    || { tail -20 $(ECO1_CONES)/points.log; exit 1; }
	@cat $(ECO1_CONES)/points.log

# The cones on release 1.0's routed database: placed with every other cell
# locked, repaired where the change broke timing, and routed net by net
ECO1_ROUTE = $(ECO1)/route
ECO1_SCRIPTS = $(FLOW_SCRIPTS) flow/eco_scenes.tcl flow/extraction.tcl flow/eco_functional.tcl flow/timing.tcl $(LAYOUT_HOOKS) \
    tools/timing_hooks.tcl
ECO1_HOLD_MARGIN ?= 5
eco1_route: $(ECO1_ROUTE)/final.def

$(ECO1_ROUTE)/inputs.sha256: $(ROUTE)/final.def $(ECO1_CONES)/edits.txt FORCE
	$(call stamp,$(ROUTE)/final.odb $(ECO1_CONES)/edits.txt $(ECO1_SCRIPTS) $(CONSTRAINTS),MARGIN=$(ECO1_HOLD_MARGIN) $(LAYOUT_VERSION))

$(ECO1_ROUTE)/final.def: $(ECO1_ROUTE)/inputs.sha256
	@echo "eco1: the cones on the routed database"
	@INPUT_DB=$(abspath $(ROUTE))/final.odb STAGE_DIR=$(abspath $(ECO1_ROUTE)) \
	    REPORT_DIR=$(abspath $(ECO1_ROUTE))/report EDITS_FILE=$(abspath $(ECO1_CONES))/edits.txt \
	    ECO_SCENES=$(CURDIR)/flow/eco_scenes.tcl ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) SDC_LANE_HOLD=$(SDC_lane_hold) \
	    $(LAYOUT) flow/eco_functional.tcl > $(ECO1_ROUTE)/eco.log 2>&1 || { tail -20 $(ECO1_ROUTE)/eco.log; exit 1; }
	@grep '^eco:' $(ECO1_ROUTE)/eco.log
	@cat $(ECO1_ROUTE)/report/slack.txt
	@python3 scripts/eco_frozen.py --check $(ECO1_ROUTE)/report/removed_cells.txt signoff/$(ECO1_NAME).toml

# The [frozen] exceptions of the ECO's configuration, from the cells that the
# stage removed; the file is committed
.PHONY: eco1_frozen
eco1_frozen:
	python3 scripts/eco_frozen.py $(ECO1_ROUTE)/report/removed_cells.txt signoff/$(ECO1_NAME).toml

# GDS of the ECO's layout
ECO1_FINAL = $(ECO1)/final
.PHONY: eco1_gds
eco1_gds: $(ECO1_FINAL)/$(DESIGN).gds

$(ECO1_FINAL)/$(DESIGN).gds: $(ECO1_ROUTE)/final.def flow/gds.py
	@mkdir -p $(ECO1_FINAL)
	@echo "eco1: gds"
	@klayout -zz -rd def_file=$(abspath $(ECO1_ROUTE))/final.def -rd lef_files="$(LEF_FILES)" \
	    -rd gds_files="$(GDS_FILES)" -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$(abspath $@) \
	    -r flow/gds.py > $(ECO1_FINAL)/gds.log 2>&1 || { tail -20 $(ECO1_FINAL)/gds.log; exit 1; }
	@tail -1 $(ECO1_FINAL)/gds.log

# The project's checks on the ECO's routed database, as on release 1.0's.
# No flop is added, so the chains are those of the release.
ECO1_CHECKS = $(ECO1)/checks
ECO1_CHECK_DESIGN = INPUT_DB=$(abspath $(ECO1_ROUTE))/final.odb SPEF_FILE=$(abspath $(ECO1_ROUTE))/final.spef
.PHONY: eco1_checks eco1_check_gray_buses eco1_check_clock_trees eco1_check_outline eco1_check_scan_shift \
    eco1_check_reset_outputs eco1_check_lane_hold
eco1_checks: eco1_check_gray_buses eco1_check_clock_trees eco1_check_outline eco1_check_scan_shift \
    eco1_check_reset_outputs eco1_check_lane_hold

eco1_check_gray_buses: $(ECO1_ROUTE)/final.def
	@mkdir -p $(ECO1_CHECKS)
	@$(ECO1_CHECK_DESIGN) $(LAYOUT) scripts/check_gray_buses.tcl > $(ECO1_CHECKS)/gray_buses.log 2>&1; status=$$?; \
	    $(call show_check,$(ECO1_CHECKS)/gray_buses.log,^Gray pointer buses); exit $$status

eco1_check_clock_trees: $(ECO1_ROUTE)/final.def
	@mkdir -p $(ECO1_CHECKS)
	@$(ECO1_CHECK_DESIGN) $(LAYOUT) scripts/check_clock_trees.tcl > $(ECO1_CHECKS)/clock_trees.log 2>&1; status=$$?; \
	    $(call show_check,$(ECO1_CHECKS)/clock_trees.log,^Clock trees); exit $$status

eco1_check_outline: $(ECO1_ROUTE)/final.def
	@python3 scripts/check_outline.py --floorplan $(FLOORPLAN)/floorplan.def --final $(ECO1_ROUTE)/final.def --lef $(LEF_FILES)

eco1_check_scan_shift: $(ECO1_ROUTE)/final.def
	@SIMULATOR="$(SCAN_SHIFT_SIMULATE)" scripts/check_scan_shift.sh $(ECO1_ROUTE)/final.v $(CTS)/scan_chains.csv $(ECO1_CHECKS)/scan_shift

eco1_check_lane_hold: $(ECO1_ROUTE)/final.def
	@mkdir -p $(ECO1_CHECKS)
	@LANE_HOLD_DEF=$(ECO1_ROUTE)/final.def LANE_HOLD_SPEF_SS=$(ECO1_ROUTE)/final.spef LANE_HOLD_SPEF_FF=$(ECO1_ROUTE)/final.spef \
	    $(LAYOUT) scripts/check_lane_hold.tcl > $(ECO1_CHECKS)/lane_hold.log 2>&1; status=$$?; \
	    grep -E '^(SS|FF) |^wires|^LANE HOLD' $(ECO1_CHECKS)/lane_hold.log || tail -20 $(ECO1_CHECKS)/lane_hold.log; exit $$status

eco1_check_reset_outputs: $(ECO1)/design.json
	@DESIGN_JSON=$(ECO1)/design.json SIMULATOR="$(RESET_OUTPUTS_SIMULATE)" scripts/check_reset_outputs.sh $(ECO1_CHECKS)/reset_outputs

# Picture of the ECO's routed layout, the released design's
.PHONY: eco1_picture
eco1_picture: doc/layout_eco1.png

doc/layout_eco1.png: $(ECO1_ROUTE)/final.def flow/picture.tcl
	@PICTURE_DEF=$(abspath $(ECO1_ROUTE))/final.def PICTURE_FILE=$(abspath $(ECO1_ROUTE))/final_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl > $(ECO1_ROUTE)/picture.log 2>&1 || { tail -10 $(ECO1_ROUTE)/picture.log; exit 1; }
	convert $(ECO1_ROUTE)/final_full.png -resize 900x -colors 64 $@

# Hand-off views of the ECO's layout, as make views writes release 1.0's
ECO1_VIEWS = $(ECO1)/views
ECO1_VIEW_FILES = $(ECO1_VIEWS)/$(DESIGN).gds $(ECO1_VIEWS)/$(DESIGN).odb $(ECO1_VIEWS)/$(DESIGN).lef \
    $(ECO1_VIEWS)/$(DESIGN)_func_ss.lib $(ECO1_VIEWS)/$(DESIGN)_func_ff.lib \
    $(ECO1_VIEWS)/$(DESIGN).v $(ECO1_VIEWS)/$(DESIGN).spef $(ECO1_VIEWS)/$(DESIGN)_func.sdc $(ECO1_VIEWS)/$(DESIGN)_shift.sdc \
    $(ECO1_VIEWS)/$(DESIGN)_pin_order.csv
ECO1_VIEW_SESSION = INPUT_DB=$(abspath $(ECO1_ROUTE))/final.odb SPEF_FILE=$(abspath $(ECO1_ROUTE))/final.spef VIEWS_DIR=$(abspath $(ECO1_VIEWS))
.PHONY: eco1_views
eco1_views: $(ECO1_VIEW_FILES)

$(ECO1_VIEWS)/$(DESIGN).lef $(ECO1_VIEWS)/$(DESIGN)_func.sdc $(ECO1_VIEWS)/$(DESIGN)_shift.sdc &: $(ECO1_ROUTE)/final.def flow/views.tcl $(CONSTRAINTS)
	@mkdir -p $(ECO1_VIEWS)
	@$(ECO1_VIEW_SESSION) VIEW=abstract $(LAYOUT) flow/views.tcl > $(ECO1_VIEWS)/abstract.log 2>&1 || { tail -20 $(ECO1_VIEWS)/abstract.log; exit 1; }

$(ECO1_VIEWS)/$(DESIGN)_func_ss.lib: $(ECO1_ROUTE)/final.def flow/views.tcl $(CONSTRAINTS)
	@mkdir -p $(ECO1_VIEWS)
	@$(ECO1_VIEW_SESSION) VIEW=model CORNER=ss $(LAYOUT) flow/views.tcl > $(ECO1_VIEWS)/model_ss.log 2>&1 || { tail -20 $(ECO1_VIEWS)/model_ss.log; exit 1; }

$(ECO1_VIEWS)/$(DESIGN)_func_ff.lib: $(ECO1_ROUTE)/final.def flow/views.tcl $(CONSTRAINTS)
	@mkdir -p $(ECO1_VIEWS)
	@$(ECO1_VIEW_SESSION) VIEW=model CORNER=ff LIB_FILES="$(LIB_FILES_FAST)" $(LAYOUT) flow/views.tcl > $(ECO1_VIEWS)/model_ff.log 2>&1 \
	    || { tail -20 $(ECO1_VIEWS)/model_ff.log; exit 1; }

$(ECO1_VIEWS)/$(DESIGN).gds: $(ECO1_FINAL)/$(DESIGN).gds
	@mkdir -p $(ECO1_VIEWS)
	cp $< $@

$(ECO1_VIEWS)/$(DESIGN).odb $(ECO1_VIEWS)/$(DESIGN).v $(ECO1_VIEWS)/$(DESIGN).spef &: $(ECO1_ROUTE)/final.def
	@mkdir -p $(ECO1_VIEWS)
	cp $(ECO1_ROUTE)/final.odb $(ECO1_VIEWS)/$(DESIGN).odb
	cp $(ECO1_ROUTE)/final.v $(ECO1_VIEWS)/$(DESIGN).v
	cp $(ECO1_ROUTE)/final.spef $(ECO1_VIEWS)/$(DESIGN).spef

$(ECO1_VIEWS)/$(DESIGN)_pin_order.csv: $(FLOORPLAN)/floorplan.odb
	@mkdir -p $(ECO1_VIEWS)
	cp $(FLOORPLAN)/pin_order.csv $@
