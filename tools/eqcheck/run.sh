#!/usr/bin/env bash
# Equivalence of a placed database with the RTL, in two proofs: the RTL
# against the synthesized netlist with the hints of synthesis, then the
# synthesized netlist against the placed one. One proof from the RTL to the
# placed netlist found no relation for the registers behind the inferred
# clock gates in 15 minutes, since the hints describe the synthesized
# netlist, while each of the two took under four.
#
# Words: work folder, placed database, synthesized netlist, hints folder of
# synthesis (with its stages and the clock gates it inferred). The Makefile
# exports DESIGN, LANES, THREADS, BUDGET_S, CLOCKS, LIB_FILES and RTL_FILES,
# and EQUIVALENCE_JOBS may name the proofs to run (rtl, layout; both if
# unset).
set -euo pipefail

work=$1
database=$2
synthesized=$3
hints=$4
tools=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
mkdir -p "$work/reference" "$work/synthesized" "$work/netlist" "$work/liberty"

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

# Synthesized netlist without the scan outputs
python3 - "$synthesized" "$work/synthesized/$DESIGN.v" <<'SCRIPT' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
text, ports = re.subn(r",\s*scan_out\s*\);", ");", text, count=1)
text, outputs = re.subn(r"\n(\s*)output (\[15:0\] )?scan_out;", r"\n\1wire \2scan_out;", text, count=1)
if ports != 1 or outputs != 1:
    sys.exit("equivalence: the synthesized netlist has no scan_out port to take off")
open(sys.argv[2], "w").write(text)
SCRIPT

# Where the reference holds x, any value of the netlist may stand for it
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/reference/findings.txt"; then
    golden_x=dont_care
fi
liberty=$(cd "$work" && ls liberty/* | sed "s/.*/'&'/" | paste -sd, -)
clocks=$(echo $CLOCKS | sed 's/ /, /g')
for job in rtl layout; do
    sed -e "s|@LIBERTY@|$liberty|" -e "s|@CLOCKS@|$clocks|" -e "s|@THREADS@|$THREADS|" \
        -e "s|@BUDGET@|$BUDGET_S|" -e "s|@GOLDEN_X@|$golden_x|" \
        "$tools/$job.yaml" > "$work/$job.yaml"
done

cd "$work"
status=0
for job in ${EQUIVALENCE_JOBS:-rtl layout}; do
    job_status=0
    eqcheck --config $job.yaml > $job.log 2>&1 || job_status=$?
    echo "equivalence, $job: $(grep -h "Verdict" $job.log || tail -5 $job.log)"
    if [[ $job_status -ne 0 ]]; then
        status=$job_status
        break
    fi
done
exit $status
