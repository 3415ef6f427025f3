#!/bin/sh
# usage: flow/compare/check.sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/compare
mkdir -p "$out"
cd "$out"

command -v yosys > /dev/null || { echo "compare check: yosys not found" >&2; exit 1; }

# PROBE
set -- $(python3 "$root/flow/compare/probe.py" probe.il proofs.ys)
groups=$1
cells=$2

# BAD MAPS
# One lets an equal operand pass a strict compare, the other zero-extends a signed constant.
sed 's/assign chain\[0\] = !STRICT;/assign chain[0] = STRICT;/' "$root/flow/compare/compare_map.v" > broken_equal.v
grep -q 'assign chain\[0\] = STRICT;' broken_equal.v
sed "s/extend_constant\[index\] = SIGNED ? value\[width-1\] : 1'b0;/extend_constant[index] = 1'b0;/" \
  "$root/flow/compare/compare_map.v" > broken_sign.v
grep -q "extend_constant\[index\] = 1'b0;" broken_sign.v

# Every group must be proven, so that a timeout counts as a failure. $gt and $le must all be
# swapped, every constant compare must leave the cell types, and the ones with undefined
# constant bits must stay.
prove() {
  rm -f "$2.log"
  TMPDIR=/tmp yosys -q -l "$2.log" -p "
    read_rtlil probe.il
    techmap -map $1 gate_* open_*
    select -assert-none gate_*/t:\$gt gate_*/t:\$le
    select -assert-count $groups gate_*/t:\$lt gate_*/t:\$ge
    select -assert-count 8 open_*/t:\$lt open_*/t:\$ge
    script proofs.ys" > /dev/null 2>&1 || return 1
  [ "$(grep -c 'SAT proof finished - no model found: SUCCESS' "$2.log")" -eq "$groups" ]
}

prove "$root/flow/compare/compare_map.v" compare || {
  echo "compare check: the map failed, see $out/compare.log" >&2
  exit 1
}
echo "compare check: $groups proofs, $cells compare cells equal after the map"

for broken in broken_equal broken_sign; do
  if prove $broken.v $broken; then
    echo "compare check: $broken.v passed the proof" >&2
    exit 1
  fi
  grep -q "SAT proof finished - model found: FAIL" $broken.log || {
    echo "compare check: $broken.v did not reach the proof" >&2
    exit 1
  }
  group=$(grep -o 'miter_[a-z0-9_]*' $broken.log | tail -1)
  echo "compare check: $broken.v fails the proof on ${group#miter_}, as it must"
done
