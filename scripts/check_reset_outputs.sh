#!/usr/bin/env bash
# Four-state simulation of the RTL: control outputs known after reset
#   check_reset_outputs.sh WORK_DIR [PLUSARG...]
# DESIGN_JSON names the design description (design.json by default).
# SIMULATOR holds the simulator's command line, which takes a file list.
set -euo pipefail

work=${1:?name a work folder}
shift
simulator=${SIMULATOR:?set SIMULATOR to the simulator command}
mkdir -p "$work"

if ! python3 - "$work/files.f" "${DESIGN_JSON:-design.json}" "$work/core_period_ps" <<'PYTHON'
import json
import sys

design = json.load(open(sys.argv[2]))
core = [clock for clock in design.get("clocks", []) if clock.get("port") == "core_clk"]
if not core or "period_ns" not in core[0]:
    sys.exit(sys.argv[2] + " gives no period_ns for core_clk")
open(sys.argv[3], "w").write(str(round(core[0]["period_ns"] * 1000)) + "\n")
models = [name for name in design["bench"]["files"] if "tb/models/" in name]
files = models + design["files"] + ["tests/reset_outputs/reset_outputs_tb.sv"]
open(sys.argv[1], "w").write("\n".join(files) + "\n")
PYTHON
then
    echo "RESET OUTPUTS FAIL: no core_clk period from the design description"
    exit 1
fi
core_period_ps=$(cat "$work/core_period_ps")

status=0
$simulator -f "$work/files.f" +core_period_ps=$core_period_ps "$@" > "$work/simulation.log" 2>&1 || status=$?
sed -n '/^case:/p; /^Control outputs/,/RESET OUTPUTS/p' "$work/simulation.log" | sed 's/^ERROR: [^ ]* //'
if [[ $status -ne 0 ]] || ! grep -q '^RESET OUTPUTS PASS' "$work/simulation.log"; then
    # a run stopped before its table, by a bad option or a crash
    if ! grep -q '^Control outputs' "$work/simulation.log"; then
        grep 'RESET OUTPUTS FAIL' "$work/simulation.log" | sed 's/^[A-Z]*: [^ ]* //' || tail -20 "$work/simulation.log"
    fi
    echo "RESET OUTPUTS FAIL: simulator exit $status, see $work/simulation.log"
    exit 1
fi
