#!/bin/sh
# usage: flow/release.sh [STAGE]
set -eu
cd "$(dirname "$0")/.."
stage=${1:-release}

sh flow/synth.sh "$stage"

# PER-UNIT COUNTS, BESIDE PLACE AND ROUTE
sh flow/unit_counts.sh "$stage-counts" > "build/$stage/unit_counts.out" 2>&1 &
counts_pid=$!

# PLACE AND ROUTE, FOUR SEEDS SIDE BY SIDE
pids=""
for seed in 1 2 3 4; do
  sh flow/pnr.sh "$stage" "$seed" > "build/$stage/pnr_seed$seed.out" 2>&1 &
  pids="$pids $!"
done

status=0
for pid in $pids; do
  wait "$pid" || status=1
done

wait "$counts_pid" || { echo "release: per-unit counts failed" >&2; status=1; }

python3 flow/pnr_summary.py build/$stage/report_seed1.json build/$stage/report_seed2.json \
  build/$stage/report_seed3.json build/$stage/report_seed4.json || status=1
exit $status
