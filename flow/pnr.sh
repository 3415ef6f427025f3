#!/bin/sh
# usage: flow/pnr.sh STAGE SEED
# A seed that misses a clock still gets its crossing check, endpoint report and bitstream, and
# the script then exits with nextpnr's failing status.
set -eu
cd "$(dirname "$0")/.."
stage=${1:?usage: flow/pnr.sh STAGE SEED}
seed=${2:?usage: flow/pnr.sh STAGE SEED}
out=build/$stage
rm -f "$out/ofu_top_seed$seed.config" "$out/ofu_top_seed$seed.bit" "$out/pnr_seed$seed.crossings.json"

# PLACE AND ROUTE
status=0
OFU_CAPACITY_TXT="$out/capacity_seed$seed.txt" \
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --lpf constraints/ofu_top.lpf \
  --json "$out/ofu_top.json" \
  --placer static --seed "$seed" \
  --pre-pack flow/carry/carry_ends.py \
  --pre-place flow/floorplan.py \
  --pre-route flow/repair.py \
  --post-route flow/crossings/dump.py \
  --report "$out/report_seed$seed.json" \
  --write "$out/placed_seed$seed.json" \
  --log "$out/pnr_seed$seed.log" \
  --textcfg "$out/ofu_top_seed$seed.config" || status=$?
[ -f "$out/ofu_top_seed$seed.config" ] || { echo "pnr seed $seed: not routed, status $status" >&2; exit 1; }

# ROUTED CLOCK CROSSINGS
python3 flow/crossings/check.py "$out/pnr_seed$seed.crossings.json" > "$out/crossings_seed$seed.txt" 2>&1 ||
  { echo "pnr seed $seed: crossing check failed" >&2; status=1; }

# EVERY FAILING ENDPOINT
OFU_ENDPOINTS_TXT="$out/endpoints_seed$seed.txt" \
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/ofu_top.lpf \
  --json "$out/placed_seed$seed.json" --run flow/timing/endpoints.py \
  --log "$out/endpoints_seed$seed.log" > /dev/null 2>&1 ||
  { echo "pnr seed $seed: endpoint report failed" >&2; status=1; }

# BITSTREAM
ecppack --input "$out/ofu_top_seed$seed.config" --bit "$out/ofu_top_seed$seed.bit" ||
  { echo "pnr seed $seed: ecppack failed" >&2; status=1; }
[ "$status" = 0 ] || echo "pnr seed $seed: failed, status $status (see $out/pnr_seed$seed.log)" >&2
exit "$status"
