#!/usr/bin/env bash
# Sign-off steps of the landing check
#   ci_signoff.sh function [CONFIG]  lock, design, bench, mutants and coverage on the RTL
#   ci_signoff.sh early DATABASE     constraints and taps on a placed DEF or a netlist
set -euo pipefail

config=signoff/icefall_ndp.toml
cores=${SIGNOFF_CORES:-8}

case "${1:-}" in
function)
    config=${2:-$config}
    name=$(basename "$config" .toml)
    signoff run "$config" -j "$cores" --only lock,design,bench,mutants,coverage --out "build/signoff/ci_function_$name"
    ;;
early)
    database=${2:?name the placed DEF or the synthesized netlist}
    if [[ ! -s $database ]]; then
        echo "ci_signoff: $database is missing or empty" >&2
        exit 1
    fi
    signoff run "$config" -j "$cores" --early "$database"
    ;;
*)
    echo "usage: $0 function | early DATABASE" >&2
    exit 2
    ;;
esac
