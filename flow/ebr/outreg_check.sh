#!/bin/sh
# usage: flow/ebr/outreg_check.sh
# Synthesizes a weight memory with its fabric register, moves the register into the DP16KD with
# flow/ebr/absorb.py, and compares the netlist on the OUTREG model with the RTL. Two wrong models
# (A half not registered, A half registered on the write clock) must fail.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/ebr/outreg_check
mkdir -p "$out"
cd "$root"
library=$(yosys-config --datdir)/lattice

# SYNTHESIS AND ABSORPTION
TMPDIR=/tmp yosys -q -l "$out/synth.log" -p "
  read_slang rtl/engine/ofu_weight_ram.sv flow/ebr/weight_probe.sv --top weight_probe
  synth_ecp5 -top weight_probe -nowidelut
  write_json $out/weight_probe.json" > /dev/null
python3 flow/ebr/absorb.py "$out/weight_probe.json" weight_probe "$out/weight_probe_outreg.json" | tee "$out/absorb.txt"
grep -q '^absorb: 36 registers into 1 DP16KD' "$out/absorb.txt" \
  || { echo "outreg check: FAIL (expected 36 registers in 1 DP16KD)" >&2; exit 1; }
TMPDIR=/tmp yosys -q -p "
  read_json $out/weight_probe_outreg.json
  rename weight_probe weight_probe_gate
  tee -o $out/stat.txt stat
  write_verilog -noattr $out/weight_probe_gate.v" > /dev/null
grep -o 'REGMODE_[AB]("[A-Z]*")' "$out/weight_probe_gate.v" | sort | uniq -c
if grep -q TRELLIS_FF "$out/stat.txt"; then
  echo "outreg check: FAIL (a fabric register is left, see $out/stat.txt)" >&2
  exit 1
fi

# MODELS
sed 's/^module DP16KD #(/module dp16kd_array #(/' tb/gate/dp16kd.sv > "$out/dp16kd_array.sv"
sed 's/assign out_a = REGISTERED ? held_a : array_a;/assign out_a = array_a;/' \
  flow/ebr/dp16kd_outreg.sv > "$out/dp16kd_unregistered_a.sv"
sed -e 's/^  always @(posedge clock_b) begin$/  always @(posedge CLKA) if (!RSTA \&\& OCEA) held_a <= array_a;\n\n&/' \
  -e '/^      held_a <= array_a;$/d' -e '/^      held_a <= .0;$/d' \
  flow/ebr/dp16kd_outreg.sv > "$out/dp16kd_write_clock_a.sv"
for model in unregistered_a write_clock_a; do
  if cmp -s flow/ebr/dp16kd_outreg.sv "$out/dp16kd_$model.sv"; then
    echo "outreg check: FAIL (the $model model was not made)" >&2
    exit 1
  fi
done

# SIMULATION
simulate() {
  rm -rf "$out/obj_$1"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP --timescale 1ps/1ps \
    --top-module tb_weight_probe -Mdir "$out/obj_$1" -o tb_weight_probe -I"$library" -DNO_INCLUDES \
    "$2" "$out/dp16kd_array.sv" tb/gate/trellis_io.sv "$library/cells_sim_ecp5.v" "$out/weight_probe_gate.v" \
    rtl/engine/ofu_weight_ram.sv flow/ebr/weight_probe.sv flow/ebr/tb_weight_probe.sv > "$out/build_$1.log" 2>&1 \
    || { echo "outreg check: FAIL (verilator $1, see $out/build_$1.log)" >&2; exit 1; }
  timeout 300 "$out/obj_$1/tb_weight_probe" > "$out/run_$1.log" 2>&1
}

status=0
simulate model flow/ebr/dp16kd_outreg.sv || status=$?
grep -E '^(compared|ERROR|PASS|FAIL)' "$out/run_model.log" | head -8
if [ $status -ne 0 ] || ! grep -q '^PASS$' "$out/run_model.log"; then
  echo "outreg check: FAIL (see $out/run_model.log)" >&2
  exit 1
fi

for model in unregistered_a write_clock_a; do
  status=0
  simulate "$model" "$out/dp16kd_$model.sv" || status=$?
  if [ $status -eq 0 ] && grep -q '^PASS$' "$out/run_$model.log"; then
    echo "outreg check: FAIL (the $model model passed)" >&2
    exit 1
  fi
  grep -q '^ERROR' "$out/run_$model.log" \
    || { echo "outreg check: FAIL (the $model model did not reach the comparison)" >&2; exit 1; }
  echo "outreg check: the $model model fails, as it must ($(grep -m1 '^ERROR' "$out/run_$model.log"))"
done
echo "outreg check: PASS"
