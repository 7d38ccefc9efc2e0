#!/bin/bash
# Runs of the bench, with the throughput lines from each run's log
set -u
cd "$(dirname "$0")/../.."

[ $# -gt 0 ] || { echo "usage: tests/faults/throughput.sh RUN..." >&2; exit 2; }
build=build/faults/throughput
runs=$(printf '+test=%s;' "$@")

RUNS="${runs%;}" BUILD=$build THREADS=${THREADS:-1} scripts/run_bench.sh
status=$?
for run in "$@"; do
  grep -H -e "^FIGURE mb_cycles" -e "^ERROR throughput" "$build/test_$run.log"
done
exit $status
