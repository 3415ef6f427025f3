#!/bin/bash
# usage: tb/units/host_net/run.sh [seed]
# HOST_NET_RTL names a folder whose copies of the host network sources replace those in rtl/host, for
# example a planted fault. Files that it does not hold are taken from rtl/host.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
seed=${1:-1}
out=$root/build/unittb/host_net
obj=$out/obj
tag=""
if [ -n "${HOST_NET_RTL:-}" ]; then
  [ -d "$HOST_NET_RTL" ] || { echo "FAIL host_net: $HOST_NET_RTL is not a folder" >&2; exit 1; }
  tag=_$(basename "$HOST_NET_RTL")
  obj=$out/obj$tag
fi
mkdir -p "$out"
cd "$root"

for tool in verilator timeout; do
  command -v $tool >/dev/null || { echo "FAIL host_net: $tool not found" >&2; exit 1; }
done

sources=""
for file in rtl/host/ofu_net_receive.sv rtl/host/ofu_net_transmit.sv rtl/host/ofu_readout_sender.sv \
    rtl/host/ofu_host_net.sv; do
  if [ -n "${HOST_NET_RTL:-}" ] && [ -f "$HOST_NET_RTL/$(basename $file)" ]; then
    file=$HOST_NET_RTL/$(basename $file)
  fi
  [ -f "$file" ] || { echo "FAIL host_net: $file not found" >&2; exit 1; }
  sources="$sources $file"
done

bench=tb/units/host_net
if ! timeout 300 verilator --binary --timing --timescale 1ps/1ps -j 4 --Wno-fatal -Wno-DECLFILENAME \
    -Wno-UNUSEDSIGNAL -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module tb_ofu_host_net -Mdir "$obj" $sources $bench/tb_host_net_pkg.sv $bench/tb_ofu_host_net.sv \
    >"$out/build$tag.log" 2>&1; then
  tail -40 "$out/build$tag.log" >&2
  echo "FAIL host_net: build" >&2
  exit 1
fi

log=$out/run${tag}_seed$seed.log
status=0
timeout 60 "$obj/Vtb_ofu_host_net" +seed="$seed" >"$log" 2>&1 || status=$?
grep -E '^(PASS|FAIL)' "$log" | head -40 || true
if [ $status -ne 0 ] || ! grep -q '^PASS host_net' "$log"; then
  tail -3 "$log" >&2
  echo "FAIL host_net: seed $seed, exit status $status, log $log" >&2
  exit 1
fi

# REGISTER REPLY BEHIND READOUT PACKETS
# A line for host_net in known_misses.txt lists this simulation as a miss that stays in. Only a run
# that ends with its own FAIL line counts as the miss, and a pass fails until the line is removed.
misses=$root/tests/cases/units/known_misses.txt
[ -f "$misses" ] || { echo "FAIL host_net: missing $misses" >&2; exit 1; }
reason=$(grep "^host_net " "$misses" | cut -d' ' -f2- || true)
log=$out/run${tag}_reply_seed$seed.log
status=0
timeout 60 "$obj/Vtb_ofu_host_net" +seed="$seed" +reply_behind_readout >"$log" 2>&1 || status=$?
grep -E '^(PASS|FAIL)' "$log" | head -40 || true
if [ $status -eq 0 ] && grep -q '^PASS host_net' "$log"; then
  if [ -n "$reason" ]; then
    echo "FAIL host_net: the reply behind readout packets passes but is listed in $misses" >&2
    exit 1
  fi
elif [ -n "$reason" ] && [ $status -eq 0 ] && grep -q '^FAIL host_net' "$log"; then
  echo "KNOWN MISS host_net: $reason"
  exit 0
else
  tail -3 "$log" >&2
  echo "FAIL host_net: reply behind readout packets, seed $seed, exit status $status, log $log" >&2
  exit 1
fi
echo "PASS host_net"
