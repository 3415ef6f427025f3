#!/bin/sh
# usage: flow/link/crc_parts.sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/crc_parts
mkdir -p "$out"
cd "$root"

command -v yosys > /dev/null || { echo "crc parts: yosys not found" >&2; exit 1; }

# The receiver tests the sum of the seven lane parts for zero in place of the frame's CRC check.
# The sum must equal the whole check for every frame, and a sum with lane 6's CRC bits taken one
# bit low must fail.
prove() {
  TMPDIR=/tmp yosys -q -l "$out/$1.log" -p "
    read_slang -G CHECK_SHIFT=$2 rtl/common/ofu_pkg.sv rtl/link/ofu_link_crc8.sv flow/link/crc_parts.sv --top crc_parts
    hierarchy -top crc_parts
    proc
    flatten
    opt_clean
    sat -prove whole summed -verify -show-ports" > /dev/null 2>&1
}

prove parts 0 || { echo "crc parts: FAIL, the sum of the parts differs from the frame check ($out/parts.log)" >&2; exit 1; }
grep -q "SAT proof finished - no model found: SUCCESS" "$out/parts.log" || { echo "crc parts: no proof in $out/parts.log" >&2; exit 1; }

if prove shifted 1; then
  echo "crc parts: FAIL, a sum with lane 6's CRC bits one bit low passed" >&2
  exit 1
fi
grep -q "SAT proof finished - model found: FAIL" "$out/shifted.log" || { echo "crc parts: the wrong sum did not fail its proof ($out/shifted.log)" >&2; exit 1; }

echo "crc parts: the seven lane parts sum to the frame's CRC check for every frame, and a wrong sum fails"
