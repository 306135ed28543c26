#!/usr/bin/env bash
# Shows that the floorplan check fails on the planted faults of tests/cases/floorplan_faults.tcl
#   check_floorplan_faults.sh PLACED_DEF WORK_DIR
set -euo pipefail

placed=${1:?name the placed DEF}
work=${2:?name a work folder}
layout=${LAYOUT_SHELL:-openroad -no_init -exit}
mkdir -p "$work"

FAULTY_INPUT_DEF=$placed FAULTY_MOVED_PIN_DEF=$work/moved_pin.def FAULTY_OUTPUT_DEF=$work/faulty.def \
    $layout tests/cases/floorplan_faults.tcl > "$work/faults.log" 2>&1 \
    || { tail -20 "$work/faults.log"; exit 1; }

# One pin moved: the committed pin order is the only target missed
status=0
FLOORPLAN_DEF=$work/moved_pin.def $layout scripts/check_floorplan.tcl > "$work/moved_pin.log" 2>&1 || status=$?
grep -E '^FAIL  ' "$work/moved_pin.log" || true
if [[ $status -ne 1 ]]; then
    echo "floorplan faults: the check exited $status on the moved pin, expected 1"
    exit 1
fi
if ! grep -q '^FAIL  pin_order .*host_lane4_clk at north M5' "$work/moved_pin.log" \
    || [[ $(grep -c '^FAIL  ' "$work/moved_pin.log") -ne 1 ]]; then
    echo "floorplan faults: the moved pin was not reported as the only miss"
    exit 1
fi

status=0
FLOORPLAN_DEF=$work/faulty.def $layout scripts/check_floorplan.tcl > "$work/check.log" 2>&1 || status=$?
grep -E '^(pass|FAIL|note)  ' "$work/check.log" || true

if [[ $status -ne 1 ]]; then
    echo "floorplan faults: the check exited $status on the faulty DEF, expected 1"
    exit 1
fi
for item in pin_sides macro_pair halo scan_chains pin_order phy_region phy_pin_cells; do
    if ! grep -q "^FAIL  $item " "$work/check.log"; then
        echo "floorplan faults: $item was not reported"
        exit 1
    fi
done
echo "floorplan faults: the moved pin alone and all seven planted faults were reported"
