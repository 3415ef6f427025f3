#!/bin/sh
# usage: flow/equiv/pair.sh readout|rx_fifo|timing|mdio REVISION [SEED COUNT]
set -eu

unit=${1:?usage: flow/equiv/pair.sh readout|rx_fifo|timing|mdio REVISION [SEED COUNT]}
revision=${2:?usage: flow/equiv/pair.sh readout|rx_fifo|timing|mdio REVISION [SEED COUNT]}
seed=${3:-1}
count=${4:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/equiv/pair_$unit
mkdir -p "$out"
cd "$root"

case $unit in
  readout)
    top=readout_pair
    changed=rtl/readout/ofu_readout.sv
    module=ofu_readout
    sources="rtl/common/gray_crossing.sv rtl/common/held_crossing.sv rtl/common/sync_level.sv
             rtl/readout/ofu_event_fifo.sv rtl/readout/ofu_readout_counter.sv" ;;
  rx_fifo)
    top=rx_fifo_pair
    changed=rtl/host/ofu_rx_fifo.sv
    module=ofu_rx_fifo
    sources="rtl/common/gray_crossing.sv rtl/common/held_crossing.sv rtl/common/sync_level.sv" ;;
  timing)
    top=timing_pair
    changed=rtl/clock/ofu_timing.sv
    module=ofu_timing
    sources="tb/primitives/ifs1p3dx.sv" ;;
  mdio)
    top=mdio_pair
    changed=rtl/host/ofu_mdio.sv
    module=ofu_mdio
    sources="rtl/common/sync_level.sv" ;;
  *)
    echo "pair.sh: unknown unit $unit" >&2
    exit 2 ;;
esac

command -v verilator > /dev/null || { echo "pair $unit: FAIL, verilator not found" >&2; exit 1; }

# The reference is the unit's file at REVISION with its module renamed.
git show "$revision:$changed" | sed "s/^module $module /module ${module}_reference /" > "$out/reference_$seed.sv"
grep -q "^module ${module}_reference " "$out/reference_$seed.sv" ||
  { echo "pair $unit: FAIL, no module $module in $changed at $revision" >&2; exit 1; }

verilator --binary --timing --timescale 1ps/1ps -j 4 --Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --top-module $top -Mdir "$out/obj_$seed" \
  $sources "$out/reference_$seed.sv" $changed flow/equiv/${unit}_pair.sv > "$out/build_$seed.log" 2>&1 ||
  { echo "pair $unit: FAIL, build (see $out/build.log)" >&2; exit 1; }

timeout 1800 "$out/obj_$seed/V$top" +seed=$seed ${count:+"+ticks=$count" "+frames=$count"} > "$out/run_seed$seed.log" 2>&1 || true
cat "$out/run_seed$seed.log" | grep -E "^(PASS|FAIL|MISMATCH)" | head -8
grep -q "^PASS $unit pair" "$out/run_seed$seed.log" || { echo "pair $unit: FAIL against $revision, seed $seed" >&2; exit 1; }
echo "pair $unit: PASS against $revision, seed $seed"
