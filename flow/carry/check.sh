#!/bin/sh
# usage: flow/carry/check.sh
# Proves that the chain-head mapping leaves every adder of the probe equal to the netlist before
# it, with the undriven carry inputs taken as unknown, and that two wrong maps fail the proof.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/carry
mkdir -p "$out"
cd "$out"

sed 's/carry_in = _TECHMAP_CONSTVAL_CIN_;/carry_in = !_TECHMAP_CONSTVAL_CIN_;/' "$root/flow/carry/carry_heads.v" > broken_carry.v
grep -q 'carry_in = !_TECHMAP' broken_carry.v
sed 's/\.D0 (1.b1)/.D0 (1'"'"'b0)/' "$root/flow/carry/carry_heads.v" > broken_undriven.v
grep -q "D0 (1'b0)" broken_undriven.v

prove() {
  TMPDIR=/tmp yosys -q -l "$2.log" -p "
    read_verilog -lib +/ecp5/cells_sim.v
    read_slang --blackboxed-module CCU2C -D SYNTHESIS $root/rtl/engine/ofu_ccu2c.sv $root/rtl/engine/ofu_carry_add.sv \
      $root/rtl/engine/ofu_row_pair_add.sv $root/flow/carry/carry_heads_probe.sv --top carry_heads_probe
    synth_ecp5 -top carry_heads_probe -nowidelut
    rename carry_heads_probe gold
    design -stash synthesized
    design -copy-from synthesized -as gold gold
    design -copy-from synthesized -as gate gold
    techmap -max_iter 1 -map $1 gate
    opt_clean gate
    tee -o $2_cells.txt stat gate
    read_verilog -overwrite +/lattice/common_sim.vh +/lattice/ccu2c_sim.vh
    proc
    miter -equiv -make_assert gold gate miter
    hierarchy -top miter
    flatten
    sat -verify -prove-asserts -enable_undef -set-def-inputs miter"
}

prove "$root/flow/carry/carry_heads.v" heads
grep -q 'LUT4' heads_cells.txt || { echo "carry check: the map rebuilt no chain head" >&2; exit 1; }
echo "carry check: chain-head mapping equal to the synthesized adders"

# BAD MAPS
# One reads the constant carry input inverted, the other leaves the first half propagating, so
# that its result depends on the undriven carry input.
for broken in broken_carry broken_undriven; do
  if prove $broken.v $broken > /dev/null 2>&1; then
    echo "carry check: $broken.v passed the proof" >&2
    exit 1
  fi
  grep -q "SAT proof finished - model found: FAIL" $broken.log || { echo "carry check: $broken.v did not reach the proof" >&2; exit 1; }
  echo "carry check: $broken.v fails the proof, as it must"
done
