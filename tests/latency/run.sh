#!/bin/bash
# Burst-to-result latency over lane-to-core phases, against the specification's limit
set -e

limit_ns=16
phases=25
while [ $# -gt 0 ]; do
  case $1 in
    --limit) limit_ns=$2; shift 2 ;;
    --phases) phases=$2; shift 2 ;;
    *) echo "usage: $0 [--limit NS] [--phases N]"; exit 2 ;;
  esac
done
if ! [ "$phases" -ge 1 ] 2>/dev/null; then
  echo "usage: $0 [--limit NS] [--phases N]"
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
obj=build/latency
mkdir -p $obj

# Sources and clock periods from the design description
settings=$(python3 - 2>&1 <<'PYTHON'
import json
import os
import sys

design = json.load(open(os.environ.get("DESIGN_JSON") or "design.json"))
clocks = {clock.get("port"): clock for clock in design.get("clocks", [])}

def period_ps(port):
    if "period_ns" not in clocks.get(port, {}):
        sys.exit("design.json gives no period_ns for " + port)
    return round(clocks[port]["period_ns"] * 1000)

lanes = [f"{side}_lane{lane}_clk" for side in ("host", "dram") for lane in range(9)]
lane_periods = {period_ps(port) for port in lanes}
if len(lane_periods) != 1:
    sys.exit("design.json gives the lane clocks different periods")
core_ps = period_ps("core_clk")
print(",".join(design["files"]), ",".join(design["bench"]["files"]),
      clocks["core_clk"]["period_ns"], core_ps, lane_periods.pop())
PYTHON
) || { echo "LATENCY FAIL: ${settings:-no clock periods}"; exit 1; }
read -r rtl bench core_ns core_ps lane_ps <<< "$settings"

# The testbench lays the lane strobes on a fixed 1250 ps grid and takes only
# the core period as a plusarg.
if [ "$lane_ps" -ne 1250 ]; then
  echo "LATENCY FAIL: design.json gives the lanes $lane_ps ps, the testbench runs them at 1250 ps"
  exit 1
fi

verilator --binary --timing -Wno-fatal -j 3 --top-module latency_probe -Mdir $obj/obj -o probe \
  ${rtl//,/ } ${bench//,/ } tests/latency/latency_probe.sv > $obj/build.log 2>&1 \
  || { echo "LATENCY FAIL: build, see $obj/build.log"; exit 1; }

# Every lane cycle moves the lane edge 417 ps around the 833 ps core cycle,
# and two lane cycles are 1 ps longer than three core cycles. A run from
# start phase p meets p and p + 417 and drifts from there by 1 ps every two
# lane cycles, through every phase in 833 lane cycles. The measured bursts end
# on lane cycles of the bench's choosing, so the start phases are spread over
# a whole core period to keep them off any one part of it. Note that the
# testbench starts core_clk at a seed-dependent offset below 1 ns.
echo "core_clk $core_ps ps, lanes $lane_ps ps, $phases start phases over one core period"
worst=0
for ((i = 0; i < phases; i++)); do
  phase=$((i * core_ps / phases))
  log=$obj/phase_$phase.log
  test=traffic_skew$((i % 2))
  $obj/obj/probe +test=$test +seed=$((i + 1)) +lane_phase_ps=$phase +period_ns=$core_ns > $log 2>&1 || true
  line=$(grep "^LATENCY worst" $log || true)
  if ! grep -q "^BENCH PASS" $log || grep -q "LATENCY MISMATCH" $log || [ -z "$line" ]; then
    echo "LATENCY FAIL: $test at lane phase $phase ps did not complete, see $log"
    exit 1
  fi
  figure=$(echo "$line" | awk '{print $3}')
  stores=$(echo "$line" | awk '{print $6}')
  if [ "$stores" -eq 0 ]; then
    echo "LATENCY FAIL: no store measured at lane phase $phase ps"
    exit 1
  fi
  echo "$test, lane phase $phase ps: worst $figure ns over $stores stores"
  worst=$(awk -v a="$worst" -v b="$figure" 'BEGIN { print (b > a) ? b : a }')
done

echo "FIGURE burst_to_result_ns $worst"
if awk -v w="$worst" -v l="$limit_ns" 'BEGIN { exit !(w > l) }'; then
  echo "LATENCY FAIL: $worst ns is above $limit_ns ns"
  exit 1
fi
echo "LATENCY PASS: $worst ns, limit $limit_ns ns"
