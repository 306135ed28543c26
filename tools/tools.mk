# Tool commands of the flow. The Makefile names only these variables.

# Synthesis: gatesyn script with its words (output folder, threads, file list,
# SDC, libraries). Constraints may source the sign-off helper from /opt/signoff.
SYNTHESIZE = SYNTH_EFFORT=$(SYNTH_EFFORT) gatesyn tools/synth.tcl
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)

# Layout: laypnr runs the OpenROAD scripts of flow/, which take its own
# options and commands from the hook file.
LAYOUT = laypnr -threads $(THREADS) -exit
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
LAYOUT_HOOKS = $(CURDIR)/tools/layout_hooks.tcl
export LAYOUT_HOOKS

# Equivalence of the placed database with the RTL: reference, netlist without
# scan outputs and taps, job file and check, all in tools/eqcheck/.
EQUIVALENCE = tools/eqcheck/run.sh
EQUIVALENCE_FILES = tools/eqcheck/run.sh tools/eqcheck/rtl.yaml tools/eqcheck/layout.yaml tools/eqcheck/strip_scan.tcl

# Simulator, for the testbench targets
SIMULATE = poppy sim
SIMULATE_LANES24 = $(SIMULATE) --top icefall_ndp_tb -DBENCH_LANES=24
SIMULATE_LANES32 = $(SIMULATE) --top icefall_ndp_tb -DBENCH_LANES=32

# Simulator, for the F probe of the sequencer and the MAC array alone
SIMULATE_F_BOUND24 = $(SIMULATE) --top f_bound -DBENCH_LANES=24
SIMULATE_F_BOUND32 = $(SIMULATE) --top f_bound -DBENCH_LANES=32

# Changed registers of a functional ECO: work folder, released netlist,
# patched netlist, output folder (THREADS, BUDGET_S, CLOCKS, LIB_FILES)
ECO_POINTS = tools/eqcheck/eco_points.sh

# Least new cells of a functional ECO, with released nets reused: work folder,
# released netlist, patched netlist, changed register inputs, output folder
# (THREADS, BUDGET_S, CLOCKS, LIB_FILES)
SPARE_DELTA = tools/eqcheck/spare_delta.sh
