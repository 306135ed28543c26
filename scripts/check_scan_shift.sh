#!/usr/bin/env bash
# Scan shift simulation through every chain of a routed netlist
#   check_scan_shift.sh NETLIST CHAIN_TABLE WORK_DIR
# SIMULATOR holds the simulator's command line. The kit's cell models are
# read where they lie, from FLOW_HOME.
set -euo pipefail

netlist=${1:?name the routed netlist}
chains=${2:?name the chain table}
work=${3:?name a work folder}
simulator=${SIMULATOR:?set SIMULATOR to the simulator command}
models=${FLOW_HOME:?set FLOW_HOME}/platforms/asap7/verilog/stdcell
mkdir -p "$work"
started=$SECONDS

python3 scripts/scan_shift_prepare.py --netlist "$netlist" --chains "$chains" --models "$models" \
    --out "$work" | tee "$work/prepare.log"
if [[ ${PIPESTATUS[0]} -ne 0 ]]; then
    echo "SCAN SHIFT FAIL: the netlist could not be prepared"
    exit 1
fi

files=()
for part in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
    files+=("$models/asap7sc7p5t_$part.v")
done
files+=("$work/cells.v" "$work/netlist.v" tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
        tb/models/fakeram7_64x256.v tests/scan_shift/scan_shift_tb.sv)

status=0
$simulator "${files[@]}" "+chains=$work/chains.txt" > "$work/simulation.log" 2>&1 || status=$?
sed -n '/^Scan shift/,/SCAN SHIFT/p' "$work/simulation.log" | sed 's/^ERROR: [^ ]* //'
echo "run time $((SECONDS - started)) s"
if [[ $status -ne 0 ]] || ! grep -q '^SCAN SHIFT PASS' "$work/simulation.log"; then
    grep -q 'SCAN SHIFT' "$work/simulation.log" || tail -20 "$work/simulation.log"
    echo "SCAN SHIFT FAIL: simulator exit $status, see $work/simulation.log"
    exit 1
fi
