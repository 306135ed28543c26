#!/usr/bin/env bash
# Equivalence of a placed database with the RTL
#
# Words: work folder, placed database, hints folder of synthesis (with its
# stages and the clock gates it inferred). The
# Makefile exports DESIGN, LANES, THREADS, BUDGET_S, CLOCKS, LIB_FILES and
# RTL_FILES.
set -euo pipefail

work=$1
database=$2
hints=$3
tools=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
mkdir -p "$work/reference" "$work/netlist" "$work/liberty"

for library in $LIB_FILES; do
    case $library in
        *.gz) gzip -dc "$library" > "$work/liberty/$(basename "$library" .gz)" ;;
        *) cp "$library" "$work/liberty/" ;;
    esac
done
cp -r "$hints" "$work/hints"

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$DESIGN" -G "LANES=$LANES" --remove-port scan_out \
    $(printf -- '--lib %s ' $LIB_FILES) \
    -o "$work/reference/$DESIGN.v" --findings "$work/reference/findings.txt" \
    $RTL_FILES > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# Layout netlist without the scan outputs and the tap cells
INPUT_DB=$database OUTPUT_NETLIST=$work/netlist/$DESIGN.v \
    laypnr -threads "$THREADS" -exit "$tools/strip_scan.tcl" > "$work/netlist.log" 2>&1 \
    || { tail -20 "$work/netlist.log"; exit 1; }

# Where the reference holds x, any value of the netlist may stand for it
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/reference/findings.txt"; then
    golden_x=dont_care
fi
liberty=$(cd "$work" && ls liberty/* | sed "s/.*/'&'/" | paste -sd, -)
clocks=$(echo $CLOCKS | sed 's/ /, /g')
sed -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|$clocks|" -e "s|@THREADS@|$THREADS|" \
    -e "s|@BUDGET@|$BUDGET_S|" -e "s|@GOLDEN_X@|$golden_x|" \
    "$tools/job.yaml" > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || tail -5 run.log
exit $status
