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

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
obj=build/latency
mkdir -p $obj

read -r rtl bench < <(python3 -c '
import json
design = json.load(open("design.json"))
print(",".join(design["files"]), ",".join(design["bench"]["files"]))')

verilator --binary --timing -Wno-fatal -j 3 --top-module latency_probe -Mdir $obj/obj -o probe \
  ${rtl//,/ } ${bench//,/ } tests/latency/latency_probe.sv > $obj/build.log 2>&1 \
  || { echo "LATENCY FAIL: build, see $obj/build.log"; exit 1; }

# A lane cycle is 250 ps longer than a core cycle, so the lane-to-core phase
# steps by 250 ps every lane cycle and start phases from 0 to 250 ps cover all.
worst=0
for ((i = 0; i < phases; i++)); do
  phase=$((i * 250 / phases))
  log=$obj/phase_$phase.log
  test=traffic_skew$((i % 2))
  $obj/obj/probe +test=$test +seed=$((i + 1)) +lane_phase_ps=$phase +period_ns=1.0 > $log 2>&1 || true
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
