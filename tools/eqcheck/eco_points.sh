#!/usr/bin/env bash
# Changed registers of a functional ECO, found and closed by equivalence
#
# Words: work folder, released netlist, patched netlist, output folder. The
# Makefile exports THREADS, BUDGET_S, CLOCKS and LIB_FILES. The first round
# compares the two synthesized netlists register by register and takes the
# points that differ. Each later round copies the cones of those points into
# the released netlist (scripts/eco_cones.py) and compares that with the
# patched netlist again, until eqcheck proves them equal.
set -euo pipefail

work=$1
released=$2
patched=$3
out=$4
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
cp "$released" "$work/in/released.v"
cp "$patched" "$work/in/patched.v"

liberty=$(cd "$work" && ls liberty/* | sed "s/.*/'&'/" | paste -sd, -)
clocks=$(echo $CLOCKS | sed 's/ /, /g')
job() {
    cat <<JOB
input_paths: ['in/$1', 'in/patched.v']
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
report_json: 'report_$2.json'
log_file: 'eqcheck_$2.log'
JOB
}

# Points that the report shows to differ; none is a failure unless the
# verdict is a proof
failing_points() {
    python3 - "$1" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
for point in report.get("diagnosis", {}).get("failing", []):
    if point["golden"] != point["candidate"]:
        sys.exit(f"points paired under different names: {point['golden']} and {point['candidate']}")
    print(point["golden"])
PY
}

: > "$out/points.txt"
golden=released.v
for round in 0 1 2 3 4 5; do
    job "$golden" "$round" > "$work/job_$round.yaml"
    status=0
    (cd "$work" && eqcheck --config "job_$round.yaml" > "run_$round.log" 2>&1) || status=$?
    verdict=$(grep -h "Verdict" "$work/run_$round.log" | sed 's/.*Verdict: //' || true)
    echo "eco points: round $round, $verdict"
    if [ $status -eq 0 ]; then
        if [ $round -eq 0 ]; then
            echo "eco points: the patched netlist equals the released one"
            exit 1
        fi
        cp "$work/run_$round.log" "$out/proof.log"
        echo "eco points: $(wc -l < "$out/points.txt") changed register inputs, cones proved in round $round"
        exit 0
    fi
    if [ $status -ne 2 ] && [ $status -ne 1 ]; then
        tail -5 "$work/run_$round.log"
        exit 1
    fi
    found=$(failing_points "$work/report_$round.json")
    if [ -z "$found" ]; then
        echo "eco points: round $round ended without a proof and without points that differ"
        exit 1
    fi
    printf '%s\n' $found >> "$out/points.txt"
    sort -u -o "$out/points.txt" "$out/points.txt"
    python3 "$project/scripts/eco_cones.py" --released "$work/in/released.v" --patched "$work/in/patched.v" \
        --points "$out/points.txt" --netlist "$work/in/copied.v" --edits "$out/edits.txt" --summary "$out/cones.json" \
        $LIB_FILES
    cp "$work/in/copied.v" "$out/copied.v"
    golden=copied.v
done
echo "eco points: no proof after six rounds"
exit 1
