#!/usr/bin/env bash
# Runs a check on a fault case and passes only when the check fails on it
#   expect_failure.sh LOG PATTERN COMMAND...
set -uo pipefail

log=${1:?name a log file}
pattern=${2:?give the failure line to expect}
shift 2
mkdir -p "$(dirname "$log")"

"$@" > "$log" 2>&1
status=$?
grep -E "$pattern|FAIL" "$log" | head -8
if [[ $status -eq 0 ]]; then
    echo "fault case: the check passed, expected a failure (see $log)"
    exit 1
fi
if ! grep -qE "$pattern" "$log"; then
    echo "fault case: exit $status without '$pattern' (see $log)"
    exit 1
fi
echo "fault case: failed as expected"
