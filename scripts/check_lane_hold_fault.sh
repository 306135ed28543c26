#!/usr/bin/env bash
# Shows that the lane hold check fails on tests/cases/lane_hold_early_data.sdc
#   check_lane_hold_fault.sh DEF WORK_DIR
set -euo pipefail

database=${1:?name the placed or routed DEF}
work=${2:?name a work folder}
layout=${LAYOUT_SHELL:-openroad -no_init -exit}
mkdir -p "$work"

status=0
LANE_HOLD_DEF=$database LANE_HOLD_SDC=tests/cases/lane_hold_early_data.sdc \
    $layout scripts/check_lane_hold.tcl > "$work/lane_hold_fault.log" 2>&1 || status=$?
grep -E '^(SS|FF) |^LANE HOLD' "$work/lane_hold_fault.log" || true

if [[ $status -ne 1 ]] || ! grep -q '^LANE HOLD FAIL' "$work/lane_hold_fault.log"; then
    echo "lane hold fault: the check exited $status on the early-data constraints, expected a failure"
    exit 1
fi
echo "lane hold fault: reported"
