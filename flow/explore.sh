#!/bin/sh
# usage: flow/explore.sh STAGE [SEEDS]
# Placement only, seeds side by side, on the netlist of flow/synth.sh STAGE: the capacity table,
# the wirelength by unit and the placer's estimate of every clock. A placement
# is routed only when this shows every clock met; the release routes every seed regardless.
set -eu
cd "$(dirname "$0")/.."
stage=${1:?usage: flow/explore.sh STAGE [SEEDS]}
seeds=${2:-1 2 3 4}
out=build/$stage
[ -f "$out/ofu_top.json" ] || { echo "explore: no netlist $out/ofu_top.json" >&2; exit 1; }

# PLACEMENT
pids=""
for seed in $seeds; do
  OFU_CAPACITY_TXT="$out/capacity_place$seed.txt" \
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/ofu_top.lpf \
    --json "$out/ofu_top.json" --placer static --seed "$seed" \
    --pre-pack flow/carry/carry_ends.py --pre-place flow/floorplan.py \
    --no-route --timing-allow-fail \
    --report "$out/report_place$seed.json" --write "$out/placed_place$seed.json" \
    --log "$out/place_seed$seed.log" > "$out/place_seed$seed.out" 2>&1 &
  pids="$pids $!"
done
status=0
for pid in $pids; do
  wait "$pid" || status=1
done
[ "$status" = 0 ] || { echo "explore: a placement failed, see $out/place_seed*.log" >&2; exit 1; }

# FIGURES
for seed in $seeds; do
  python3 flow/wirelength.py "$out/placed_place$seed.json" > "$out/wirelength_place$seed.txt"
  python3 flow/placement_estimate.py "$out/place_seed$seed.log" > "$out/estimate_place$seed.txt"
  echo "seed $seed: $(head -n 1 "$out/wirelength_place$seed.txt")"
  cat "$out/estimate_place$seed.txt"
done
