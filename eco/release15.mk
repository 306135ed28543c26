# Record of release 1.5, kept outside the build and CI: the sources now hold
# its patches, and the Makefile no longer includes this file. It runs at
# commit 87c82fe (make signoff there), with the sign-off configuration that
# is now eco/r15/icefall_ndp_r15.toml at signoff/icefall_ndp_r15.toml.
#
# Release 1.5: fixes S3 and S9 in metal and vias on release 1.4's spare cells
#
# Release 1.4 is built first by the flow's own targets, and its routed
# database must match the committed fingerprint of the released one. The
# patches are applied to a copy of the sources in the release's build folder,
# so that the sources of release 1.4 stay as they are. The patched RTL is
# synthesized twice: with every cell, as the reference of the equivalence
# checks, and on the spare kinds alone, for the patch. S9's netlist edit
# comes first, then the cells of S3's changed cones take free spares of
# their kinds, and only the nets whose pins changed are routed again.

R15_NAME = $(DESIGN)_r15
R15 = build/$(R15_NAME)
R15_PATCHES = eco/s3/s3.patch eco/s3/bench.patch eco/s9/s9.patch eco/s9/bench.patch
R15_SRC = $(R15)/src
R15_TREES = rtl model tb
R15_RTL_FILES = $(addprefix $(R15_SRC)/,$(RTL_FILES))
R15_BASE_FINGERPRINT = eco/r15/base_fingerprint.txt

.PHONY: r15_sources r15_synth r15_patch r15_route r15_gds r15_views r15_checks r15_signoff \
    r15_check_base r15_fingerprint
r15_sources: $(R15)/design.json
r15_synth: $(R15)/synth/$(DESIGN).v

# Patched copy of the sources and its design description
$(R15)/sources.sha256: FORCE
	$(call stamp,$(R15_PATCHES) design.json scripts/eco_design.py $(shell find $(R15_TREES) -type f | sort),)

$(R15)/design.json: $(R15)/sources.sha256
	@rm -rf $(R15_SRC)
	@mkdir -p $(R15_SRC)
	@cp -r $(R15_TREES) design.json $(R15_SRC)/
	@for patch in $(R15_PATCHES); do patch -p1 -s -d $(R15_SRC) < $$patch || exit 1; done
	@python3 scripts/eco_design.py $(R15_SRC)/design.json $(R15_SRC) $@
	@echo "r15: sources patched in $(R15_SRC)"

# Synthesis of the patched RTL, with the script and settings of release 1.4
$(R15)/synth/inputs.sha256: $(R15)/design.json FORCE
	$(call stamp,$(R15_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl $(LIB_FILES),LANES=$(LANES) VT=$(VT) EFFORT=$(SYNTH_EFFORT) $(SYNTHESIS_VERSION))

$(R15)/synth/$(DESIGN).v: $(R15)/synth/inputs.sha256
	@echo "r15: synthesis of the patched RTL"
	@printf '%s\n' $(R15_RTL_FILES) > $(R15)/synth/files.txt
	@rm -rf $(R15)/synth/stages
	@$(SYNTHESIZE) $(R15)/synth $(THREADS) $(R15)/synth/files.txt $(SDC_func) $(LIB_FILES) > $(R15)/synth/synth.log 2>&1 \
	    || { tail -20 $(R15)/synth/synth.log; exit 1; }
	@cat $(R15)/synth/cells.txt

# The same RTL on the spare kinds alone; the netlist is copied out of its own
# build folder, so that no target here is one of the flow's
R15_PATCH = $(R15)/patch
$(R15_PATCH)/spare_kinds.v: $(R15)/design.json $(SPARE_KINDS_FILE) tools/synth.tcl
	@mkdir -p $(R15_PATCH)
	SPARE_KINDS_ONLY=$(SPARE_KINDS_FILE) $(MAKE) synth BUILD=$(R15_PATCH)/spare_kinds THREADS=$(SPARE_THREADS) \
	    RTL_FILES="$(R15_RTL_FILES)" > $(R15_PATCH)/spare_kinds.log 2>&1 || { tail -20 $(R15_PATCH)/spare_kinds.log; exit 1; }
	cp $(R15_PATCH)/spare_kinds/synth/$(DESIGN).v $@

# Release 1.4's synthesized netlist with S9's edit, the start of the search
$(R15_PATCH)/released_s9.v: $(SYNTH)/$(DESIGN).v eco/s9/netlist_edit.tcl scripts/netlist_edit.tcl
	@mkdir -p $(R15_PATCH)
	@NETLIST=$(abspath $<) OUTPUT=$(abspath $@) EDIT_SCRIPT=$(CURDIR)/eco/s9/netlist_edit.tcl EDIT_PROC=s9_netlist_edit \
	    $(LAYOUT) scripts/netlist_edit.tcl > $(R15_PATCH)/released_s9.log 2>&1 || { tail -20 $(R15_PATCH)/released_s9.log; exit 1; }
	@grep '^s9:' $(R15_PATCH)/released_s9.log

# The search pairs registers by name and kind, so its copy has the two
# edited stages as the plain flops of the patched netlist
$(R15_PATCH)/released_search.v: $(R15_PATCH)/released_s9.v $(R15_PATCH)/spare_kinds.v scripts/search_plain_flops.py
	python3 scripts/search_plain_flops.py $(R15_PATCH)/released_s9.v $(R15_PATCH)/spare_kinds.v $@

# Changed register inputs after S9's edit, and S3's least new cells
$(R15_PATCH)/points/points.txt: $(R15_PATCH)/released_search.v $(R15_PATCH)/spare_kinds.v $(ECO_POINTS) scripts/eco_cones.py
	$(SPARE_ECO) $(ECO_POINTS) $(R15_PATCH)/points_work $(R15_PATCH)/released_search.v $(R15_PATCH)/spare_kinds.v $(R15_PATCH)/points

$(R15_PATCH)/delta/delta.v: $(R15_PATCH)/points/points.txt scripts/spare_delta.py $(SPARE_DELTA)
	$(SPARE_ECO) $(SPARE_DELTA) $(R15_PATCH)/delta_work $(R15_PATCH)/released_search.v $(R15_PATCH)/spare_kinds.v $< $(R15_PATCH)/delta

# Edit list of the layout stage: each new cell with the released nets or new
# cells on its inputs, and the register inputs that it drives
$(R15_PATCH)/edits.txt: $(R15_PATCH)/delta/delta.v scripts/spare_edits.py $(ROUTE)/final.def
	python3 scripts/spare_edits.py --released $(R15_PATCH)/released_search.v --delta $< --routed $(ROUTE)/final.v \
	    --edits $@ $(LIB_FILES)

r15_patch: $(R15_PATCH)/edits.txt

# The start: release 1.4's routed database, rebuilt by the flow in the same
# run, must be the released one
.PHONY: r15_base
r15_base: $(R15)/base_check.txt

$(R15)/base_check.txt: $(ROUTE)/final.def $(R15_BASE_FINGERPRINT) scripts/def_fingerprint.py
	@mkdir -p $(R15)
	@python3 scripts/def_fingerprint.py check $(ROUTE)/final.def $(R15_BASE_FINGERPRINT) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Writes the fingerprint of a released layout; the file is committed
r15_fingerprint:
	python3 scripts/def_fingerprint.py write $(ROUTE)/final.def $(R15_BASE_FINGERPRINT)

# The metal-only ECO on the routed database
R15_ROUTE = $(R15)/route
R15_SCRIPTS = $(FLOW_SCRIPTS) flow/scenes.tcl flow/eco_spares.tcl flow/spare_procs.tcl flow/signoff_parasitics.tcl \
    flow/extraction.tcl flow/timing.tcl eco/s9/netlist_edit.tcl $(LAYOUT_HOOKS) tools/timing_hooks.tcl
r15_route: $(R15_ROUTE)/final.def

$(R15_ROUTE)/inputs.sha256: $(R15)/base_check.txt $(R15_PATCH)/edits.txt FORCE
	$(call stamp,$(ROUTE)/final.odb $(ROUTE)/final.spef $(R15_PATCH)/edits.txt $(R15_SCRIPTS) $(CONSTRAINTS),$(LAYOUT_VERSION))

$(R15_ROUTE)/final.def: $(R15_ROUTE)/inputs.sha256
	@echo "r15: the patch on release 1.4's spare cells"
	@INPUT_DB=$(abspath $(ROUTE))/final.odb SPEF_FILE=$(abspath $(ROUTE))/final.spef STAGE_DIR=$(abspath $(R15_ROUTE)) \
	    REPORT_DIR=$(abspath $(R15_ROUTE))/report EDITS_FILE=$(abspath $(R15_PATCH))/edits.txt \
	    S9_EDIT=$(CURDIR)/eco/s9/netlist_edit.tcl SDC_LANE_HOLD=$(SDC_lane_hold) \
	    $(LAYOUT) flow/eco_spares.tcl > $(R15_ROUTE)/eco.log 2>&1 || { grep '^eco:' $(R15_ROUTE)/eco.log; tail -20 $(R15_ROUTE)/eco.log; exit 1; }
	@grep '^eco:' $(R15_ROUTE)/eco.log
	@cat $(R15_ROUTE)/report/slack.txt

# GDS of the ECO's layout
R15_FINAL = $(R15)/final
r15_gds: $(R15_FINAL)/$(DESIGN).gds

$(R15_FINAL)/$(DESIGN).gds: $(R15_ROUTE)/final.def flow/gds.py
	@mkdir -p $(R15_FINAL)
	@echo "r15: gds"
	@klayout -zz -rd def_file=$(abspath $(R15_ROUTE))/final.def -rd lef_files="$(LEF_FILES)" \
	    -rd gds_files="$(GDS_FILES)" -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out_file=$(abspath $@) \
	    -r flow/gds.py > $(R15_FINAL)/gds.log 2>&1 || { tail -20 $(R15_FINAL)/gds.log; exit 1; }
	@tail -1 $(R15_FINAL)/gds.log

# Hand-off views of release 1.5, as make views writes release 1.4's
R15_VIEWS = $(R15)/views
R15_VIEW_FILES = $(R15_VIEWS)/$(DESIGN).gds $(R15_VIEWS)/$(DESIGN).odb $(R15_VIEWS)/$(DESIGN).lef \
    $(R15_VIEWS)/$(DESIGN)_func_ss.lib $(R15_VIEWS)/$(DESIGN)_func_ff.lib \
    $(R15_VIEWS)/$(DESIGN).v $(R15_VIEWS)/$(DESIGN).spef $(R15_VIEWS)/$(DESIGN)_func.sdc $(R15_VIEWS)/$(DESIGN)_shift.sdc \
    $(R15_VIEWS)/$(DESIGN)_pin_order.csv
R15_VIEW_SESSION = INPUT_DB=$(abspath $(R15_ROUTE))/final.odb SPEF_FILE=$(abspath $(R15_ROUTE))/final.spef VIEWS_DIR=$(abspath $(R15_VIEWS))
r15_views: $(R15_VIEW_FILES)

$(R15_VIEWS)/$(DESIGN).lef $(R15_VIEWS)/$(DESIGN)_func.sdc $(R15_VIEWS)/$(DESIGN)_shift.sdc &: $(R15_ROUTE)/final.def flow/views.tcl $(CONSTRAINTS)
	@mkdir -p $(R15_VIEWS)
	@$(R15_VIEW_SESSION) VIEW=abstract $(LAYOUT) flow/views.tcl > $(R15_VIEWS)/abstract.log 2>&1 || { tail -20 $(R15_VIEWS)/abstract.log; exit 1; }

$(R15_VIEWS)/$(DESIGN)_func_ss.lib: $(R15_ROUTE)/final.def flow/views.tcl $(CONSTRAINTS)
	@mkdir -p $(R15_VIEWS)
	@$(R15_VIEW_SESSION) VIEW=model CORNER=ss $(LAYOUT) flow/views.tcl > $(R15_VIEWS)/model_ss.log 2>&1 || { tail -20 $(R15_VIEWS)/model_ss.log; exit 1; }

$(R15_VIEWS)/$(DESIGN)_func_ff.lib: $(R15_ROUTE)/final.def flow/views.tcl $(CONSTRAINTS)
	@mkdir -p $(R15_VIEWS)
	@$(R15_VIEW_SESSION) VIEW=model CORNER=ff LIB_FILES="$(LIB_FILES_FAST)" $(LAYOUT) flow/views.tcl > $(R15_VIEWS)/model_ff.log 2>&1 \
	    || { tail -20 $(R15_VIEWS)/model_ff.log; exit 1; }

$(R15_VIEWS)/$(DESIGN).gds: $(R15_FINAL)/$(DESIGN).gds
	@mkdir -p $(R15_VIEWS)
	cp $< $@

$(R15_VIEWS)/$(DESIGN).odb $(R15_VIEWS)/$(DESIGN).v $(R15_VIEWS)/$(DESIGN).spef &: $(R15_ROUTE)/final.def
	@mkdir -p $(R15_VIEWS)
	cp $(R15_ROUTE)/final.odb $(R15_VIEWS)/$(DESIGN).odb
	cp $(R15_ROUTE)/final.v $(R15_VIEWS)/$(DESIGN).v
	cp $(R15_ROUTE)/final.spef $(R15_VIEWS)/$(DESIGN).spef

$(R15_VIEWS)/$(DESIGN)_pin_order.csv: $(FLOORPLAN)/floorplan.odb
	@mkdir -p $(R15_VIEWS)
	cp $(FLOORPLAN)/pin_order.csv $@



# The project's checks on release 1.5's routed design, with its sources and
# its spare map
R15_CHECKS = $(R15)/checks
R15_CHECK_VARS = CHECK_ROUTE=$(R15_ROUTE) CHECKS=$(R15_CHECKS) CHECK_DESIGN_JSON=$(R15)/design.json \
    RESET_CONTROLS_NETLIST=$(R15_ROUTE)/final.v CHECK_SPARE_MAP=$(abspath $(R15_ROUTE))/report/spare_map.tsv
.PHONY: r15_check_faults
r15_checks: $(R15_ROUTE)/final.def $(R15)/design.json
	@status=0; $(MAKE) -k checks $(R15_CHECK_VARS) || status=1; \
	    $(MAKE) r15_wire_diff || status=1; exit $$status

# Nets whose wires differ from release 1.4's: the patch's, and no clock net
.PHONY: r15_wire_diff
r15_wire_diff: $(R15_ROUTE)/final.def
	@mkdir -p $(R15_CHECKS)
	@python3 scripts/def_wire_diff.py $(ROUTE)/final.def $(R15_ROUTE)/final.def > $(R15_CHECKS)/wire_diff.log; status=$$?; \
	    head -1 $(R15_CHECKS)/wire_diff.log; tail -1 $(R15_CHECKS)/wire_diff.log; exit $$status

# The checks' fault cases on release 1.5's design, and those of the stage's
# start: release 1.4's DEF with one cell moved stops it
r15_check_faults: $(R15_ROUTE)/final.def $(R15)/design.json
	$(MAKE) check_faults $(R15_CHECK_VARS)
	@mkdir -p $(R15_CHECKS)/faults
	python3 tests/cases/def_move_cell.py $(ROUTE)/final.def $(R15_CHECKS)/faults/base_moved.def
	scripts/expect_failure.sh $(R15_CHECKS)/faults/base_moved.log '^FINGERPRINT FAIL' \
	    python3 scripts/def_fingerprint.py check $(R15_CHECKS)/faults/base_moved.def $(R15_BASE_FINGERPRINT)
	python3 tests/cases/def_clock_reroute.py $(R15_ROUTE)/final.def $(R15_CHECKS)/faults/clock_reroute.def
	scripts/expect_failure.sh $(R15_CHECKS)/faults/clock_reroute.log '^WIRE DIFF FAIL: clock nets rerouted' \
	    python3 scripts/def_wire_diff.py $(ROUTE)/final.def $(R15_CHECKS)/faults/clock_reroute.def
	head -n -1 $(R15_ROUTE)/report/spare_map.tsv > $(R15_CHECKS)/faults/spare_map_short.tsv
	scripts/expect_failure.sh $(R15_CHECKS)/faults/spare_unnamed.log '^SPARES FAIL: .*on spares that no spare map names' \
	    env INPUT_DB=$(abspath $(R15_ROUTE))/final.odb CONGESTION_REPORT=$(abspath $(ROUTE))/congestion.rpt \
	    SPARE_MAP=$(abspath $(R15_CHECKS))/faults/spare_map_short.tsv $(LAYOUT) scripts/check_spares.tcl
