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

# ROUTED CLOCK CROSSINGS
for seed in 1 2 3 4; do
  python3 flow/crossings/check.py "build/$stage/pnr_seed$seed.crossings.json" \
    > "build/$stage/crossings_seed$seed.txt" 2>&1 || { echo "release: crossing check failed on seed $seed" >&2; status=1; }
done

# EVERY FAILING ENDPOINT, FROM THE ROUTED DESIGNS
pids=""
for seed in 1 2 3 4; do
  OFU_ENDPOINTS_TXT="build/$stage/endpoints_seed$seed.txt" \
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/ofu_top.lpf \
    --json "build/$stage/placed_seed$seed.json" --run flow/timing/endpoints.py \
    --log "build/$stage/endpoints_seed$seed.log" > /dev/null 2>&1 &
  pids="$pids $!"
done
for pid in $pids; do
  wait "$pid" || { echo "release: endpoint report failed" >&2; status=1; }
done

python3 flow/pnr_summary.py build/$stage/report_seed1.json build/$stage/report_seed2.json \
  build/$stage/report_seed3.json build/$stage/report_seed4.json || status=1
exit $status
