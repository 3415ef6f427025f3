#!/bin/sh
# usage: flow/engine/run.sh [seed ...]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/engine
mkdir -p "$out"
cd "$root"
seeds=${*:-1 2 3}

# MULT18X18D MODEL AND MULTIPLIER NETLISTS
sh flow/engine/multiplier_check.sh

# EQUIVALENCE OF THE CARRY-CHAIN ADDERS
TMPDIR=/tmp yosys -q -l "$out/equivalence.log" flow/engine/equivalence.ys > /dev/null

# SYNTHESIS, HIERARCHY KEPT
# The MULT18X18D is declared to slang from the installed cells_bb.v, so no parameter is dropped.
datdir=$(yosys-config --datdir)
sources="rtl/common/ofu_pkg.sv rtl/common/sync_level.sv rtl/engine/ofu_ccu2c.sv rtl/engine/ofu_carry_add.sv
  rtl/engine/ofu_row_pair_add.sv rtl/engine/ofu_activation.sv rtl/engine/ofu_fabric_multiply.sv
  rtl/engine/ofu_dsp_multiply.sv rtl/engine/ofu_weight_ram.sv rtl/engine/ofu_engine_layer1.sv
  rtl/engine/ofu_engine_layer2.sv rtl/engine/ofu_engine_layer3.sv rtl/engine/ofu_engine.sv"
TMPDIR=/tmp yosys -q -l "$out/synth.log" -p "
  read_slang --blackboxed-module CCU2C --keep-hierarchy -v $datdir/ecp5/cells_bb.v $(echo $sources) --top ofu_engine
  script flow/engine/synth.ys" > /dev/null
python3 flow/engine/module_counts.py "$out/ofu_engine.json" ofu_engine --multipliers 39 --ebr 28 \
  > "$out/module_counts.md"

# PLACE AND ROUTE, SEEDS SIDE BY SIDE
# OFU_ENGINE_QUARTER=k places the engine in the quarter of the die that engine k has in the whole design.
region=""
tag=""
if [ -n "${OFU_ENGINE_QUARTER:-}" ]; then
  export OFU_ENGINE_QUARTER
  region="--pre-place flow/engine/quarter.py"
  tag="_quarter$OFU_ENGINE_QUARTER"
fi
for seed in $seeds; do
  rm -f "$out/report$tag""_seed$seed.json"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --lpf-allow-unconstrained \
    --json "$out/ofu_engine.json" --lpf flow/engine/engine.lpf --placer static --seed "$seed" \
    --pre-pack flow/carry/carry_ends.py $region \
    --report "$out/report$tag""_seed$seed.json" --log "$out/nextpnr$tag""_seed$seed.log" > /dev/null 2>&1 &
done
wait

python3 flow/engine/timing_summary.py $(for seed in $seeds; do echo "$out/report$tag""_seed$seed.json"; done)
