#!/usr/bin/env bash
# Least new cells of a functional ECO, proved by equivalence
#
# Words: work folder, released netlist, patched netlist, changed register
# inputs (points.txt of eco_points.sh), output folder. THREADS, BUDGET_S,
# CLOCKS and LIB_FILES come from the environment, as for eco_points.sh.
# scripts/spare_delta.py reuses released nets that random patterns show equal,
# and eqcheck proves the result against the patched netlist. Where it finds
# a point that differs, its counterexample joins the patterns of the next
# round.
set -euo pipefail

work=$1
released=$2
patched=$3
points=$4
out=$5
project=$(pwd)

rm -rf "$work"
mkdir -p "$work/in" "$work/liberty" "$out"
work=$(realpath "$work")
out=$(realpath "$out")
for library in $LIB_FILES; do
    case $library in
        *.gz) gzip -dc "$library" > "$work/liberty/$(basename "$library" .gz)" ;;
        *) cp "$library" "$work/liberty/" ;;
    esac
done
cp "$patched" "$work/in/patched.v"

liberty=$(cd "$work" && ls liberty/* | sed "s/.*/'&'/" | paste -sd, -)
clocks=$(echo $CLOCKS | sed 's/ /, /g')
job() {
    cat <<JOB
input_paths: ['in/delta.v', 'in/patched.v']
verilog_design1_top: 'icefall_ndp'
verilog_design2_top: 'icefall_ndp'
liberty_files: [$liberty]
registers: paired
clock: [$clocks]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
search: points
max_reported_differences: 5000
threads: $THREADS
budget_wall_s: $BUDGET_S
report_json: 'report_$1.json'
log_file: 'eqcheck_$1.log'
JOB
}

# The report names a register's value on the side of its QN pin; the
# counterexamples file takes the stored value.
counterexamples() {
    python3 - "$1" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
for point in report.get("diagnosis", {}).get("failing", []):
    words = []
    for name, value in point.get("leaves", {}).items():
        if name.endswith(":q"):
            words.append(f"{name[:-2]}={1 - value}")
        else:
            words.append(f"{name}={value}")
    print(" ".join(words))
PY
}

: > "$out/counterexamples.txt"
for round in 0 1 2 3 4 5; do
    python3 "$project/scripts/spare_delta.py" --released "$released" --patched "$patched" --points "$points" \
        --netlist "$work/in/delta.v" --tsv "$out/delta.tsv" --counterexamples "$out/counterexamples.txt" \
        $LIB_FILES > "$out/delta_$round.txt"
    head -1 "$out/delta_$round.txt"
    job "$round" > "$work/job_$round.yaml"
    status=0
    (cd "$work" && eqcheck --config "job_$round.yaml" > "run_$round.log" 2>&1) || status=$?
    verdict=$(grep -h "Verdict" "$work/run_$round.log" | sed 's/.*Verdict: //' || true)
    echo "spare delta: round $round, $verdict"
    if [ $status -eq 0 ]; then
        cp "$work/in/delta.v" "$out/delta.v"
        cp "$out/delta_$round.txt" "$out/delta.txt"
        cp "$work/run_$round.log" "$out/proof.log"
        echo "spare delta: proved in round $round"
        exit 0
    fi
    if [ $status -ne 2 ] && [ $status -ne 1 ]; then
        tail -5 "$work/run_$round.log"
        exit 1
    fi
    found=$(counterexamples "$work/report_$round.json")
    if [ -z "$found" ]; then
        echo "spare delta: round $round ended without a proof and without a counterexample"
        exit 1
    fi
    echo "$found" >> "$out/counterexamples.txt"
done
echo "spare delta: no proof after six rounds"
exit 1
