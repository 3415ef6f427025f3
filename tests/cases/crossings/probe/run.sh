#!/bin/sh
# usage: tests/cases/crossings/probe/run.sh OUT SEED (OUT is taken from the repository root)
set -eu
cd "$(dirname "$0")/../../../.."
out=${1:?usage: run.sh OUT SEED}
seed=${2:?usage: run.sh OUT SEED}
mkdir -p "$out"

# CONSTRAINTS, the lines of the top level for the ports of the probe
grep -E '"(crossing_clk|crossing_ref|osc_clk|rgmii_[a-z_]+(\[[0-9]\])?|mdc|phy_reset_n|out_link\[[01]\])"' \
  constraints/ofu_top.lpf > "$out/crossing_probe.lpf"

# SYNTHESIS
sources="rtl/common/ofu_pkg.sv rtl/common/sync_level.sv rtl/common/gray_crossing.sv rtl/common/held_crossing.sv
         rtl/clock/ofu_clocking.sv rtl/clock/ofu_reset_control.sv rtl/clock/ofu_reset_sync.sv
         rtl/clock/ofu_reset_copies.sv rtl/clock/ofu_setting_sync.sv rtl/clock/ofu_phase_measure.sv rtl/engine/ofu_weight_bank.sv
         rtl/host/ofu_rgmii_rx.sv rtl/host/ofu_rgmii_tx.sv rtl/host/ofu_mac_rx.sv rtl/host/ofu_mac_tx.sv
         rtl/host/ofu_rx_fifo.sv rtl/host/ofu_mdio.sv rtl/host/ofu_eth_link.sv
         tests/cases/crossings/probe/crossing_probe.sv"
datdir=$(yosys-config --datdir)
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
  read_verilog -lib +/ecp5/cells_sim.v
  read_slang --blackboxed-module CCU2C -v $datdir/ecp5/cells_bb.v --top crossing_probe $(echo $sources)
  synth_ecp5 -top crossing_probe -nowidelut -json $out/crossing_probe.json"

# PLACE AND ROUTE WITH THE CROSSING DUMP
OFU_CROSSINGS_JSON=$out/crossings_seed$seed.json \
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf "$out/crossing_probe.lpf" \
  --json "$out/crossing_probe.json" --seed "$seed" \
  --report "$out/report_seed$seed.json" --write "$out/routed_seed$seed.json" \
  --log "$out/pnr_seed$seed.log" --post-route flow/crossings/dump.py
