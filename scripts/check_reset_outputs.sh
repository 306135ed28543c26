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

python3 - "$work/files.f" "${DESIGN_JSON:-design.json}" <<'PYTHON'
import json
import sys

design = json.load(open(sys.argv[2]))
models = [name for name in design["bench"]["files"] if "tb/models/" in name]
files = models + design["files"] + ["tests/reset_outputs/reset_outputs_tb.sv"]
open(sys.argv[1], "w").write("\n".join(files) + "\n")
PYTHON

status=0
$simulator -f "$work/files.f" "$@" > "$work/simulation.log" 2>&1 || status=$?
sed -n '/^case:/p; /^Control outputs/,/RESET OUTPUTS/p' "$work/simulation.log" | sed 's/^ERROR: [^ ]* //'
if [[ $status -ne 0 ]] || ! grep -q '^RESET OUTPUTS PASS' "$work/simulation.log"; then
    grep -q 'RESET OUTPUTS' "$work/simulation.log" || tail -20 "$work/simulation.log"
    echo "RESET OUTPUTS FAIL: simulator exit $status, see $work/simulation.log"
    exit 1
fi
