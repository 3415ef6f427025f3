#!/bin/bash
# usage: tb/units/run.sh all|sort_blocks|sort|match|engine|weight_bank|out_link|link_rx|link_eye|link_sparse|link_relock|link_idle_lock|link_silence|timing|clock_start|DIRECTORY
# A unit with a folder of its own, tb/units/DIRECTORY, is run by the run.sh in that folder.
# LINK_EYE_PS sets the open eye of the link_eye sender in ps (843 unless set), and LINK_EYE_EMPTY its
# share of empty candidates in percent (0 unless set).
set -euo pipefail

unit=${1:?unit name}
root=$(cd "$(dirname "$0")/../.." && pwd)
units="sort_blocks sort match engine weight_bank out_link link_rx link_eye link_sparse link_relock link_idle_lock link_silence timing clock_start"
eye_sources="rtl/common/ofu_pkg.sv tb/primitives/delayf.sv tb/primitives/iddrx2f.sv rtl/link/*.sv tb/units/tb_ofu_link_eye.sv"

# LISTED MISSES
# A unit listed in known_misses.txt is a miss that stays in. Its failure is reported and does not
# fail the run, and a pass fails the run until the line is removed. Only a simulation that ends with
# its own FAIL line counts as the miss. A unit with a folder of its own can be listed only when the
# run.sh in its folder applies the line.
misses=$root/tests/cases/units/known_misses.txt
[ -f "$misses" ] || { echo "FAIL missing $misses" >&2; exit 1; }
while IFS= read -r line || [ -n "$line" ]; do
  name=${line%% *}
  if ! [[ "$line" =~ ^[a-z0-9_]+\ [^\ ] ]] || ! [[ " $units " == *" $name "* || -f "$root/tb/units/$name/run.sh" ]] \
     || { [[ " $units " != *" $name "* ]] && ! grep -q known_misses "$root/tb/units/$name/run.sh"; }; then
    echo "FAIL unparsed line in $misses: $line" >&2
    exit 1
  fi
done < "$misses"

if [ "$unit" != all ] && [ -f "$root/tb/units/$unit/run.sh" ]; then
  exec bash "$root/tb/units/$unit/run.sh"
fi

if [ "$unit" = all ]; then
  failed=""
  for each in $units $(cd "$root/tb/units" && ls -d */ 2>/dev/null | tr -d /); do
    "$0" $each || failed="$failed $each"
  done
  if [ -n "$failed" ]; then
    echo "FAIL units:$failed" >&2
    exit 1
  fi
  listed=$(cut -d' ' -f1 "$misses" | tr '\n' ' ')
  echo "PASS all units${listed:+, listed misses: ${listed% }}"
  exit 0
fi

reason=$(grep "^$unit " "$misses" | cut -d' ' -f2- || true)
missed=0

out=$root/build/unittb/$unit
vectors=$out/vectors
mkdir -p "$vectors"
cd "$root"
export PYTHONPATH=$root/model PYTHONDONTWRITEBYTECODE=1

for tool in verilator python3 timeout; do
  command -v $tool >/dev/null || { echo "FAIL $unit: $tool not found" >&2; exit 1; }
done

# Build a testbench binary from the top module and the source list.
build() {
  local top=$1
  shift
  if ! verilator --binary --timing -j 2 --Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
      --top-module "$top" -Mdir "$out/obj" "$@" >"$out/build.log" 2>&1; then
    tail -40 "$out/build.log" >&2
    echo "FAIL $unit: build of $top" >&2
    exit 1
  fi
}

# Run the binary with a time-out and require its PASS line.
simulate() {
  local log=$out/run_$1.log
  shift
  local status=0
  timeout "${limit:-120}" "$out/obj/V$top" "$@" >"$log" 2>&1 || status=$?
  grep -E '^(PASS|FAIL|PHASE)' "$log" | head -60 || true
  if [ $status -ne 0 ] || ! grep -q '^PASS' "$log"; then
    if [ -n "$reason" ] && [ $status -ne 124 ] && grep -q "^FAIL $top" "$log"; then
      missed=1
      return 0
    fi
    tail -5 "$log" >&2
    echo "FAIL $unit: simulation exit status $status, log $log" >&2
    exit 1
  fi
}

sort_sources="rtl/common/ofu_pkg.sv rtl/sort/sort_item_pkg.sv $(ls rtl/sort/*.sv | grep -v -e ofu_sort.sv -e sort_item_pkg.sv) rtl/sort/ofu_sort.sv"

case $unit in
  sort_blocks)
    top=tb_sort_blocks
    build $top $sort_sources tb/units/tb_sort_blocks.sv
    simulate blocks ;;

  sort)
    top=tb_ofu_sort
    python3 -m ofu.vectors sort --count 3000 --seed 5 --out "$vectors"
    python3 tb/units/cases.py sort "$vectors"
    build $top $sort_sources tb/units/tb_ofu_sort.sv
    simulate model +tables="$vectors/sort_tables.hex" +vectors="$vectors/sort.hex" +mid_reset
    simulate cases +tables="$vectors/sort_cases_tables.hex" +vectors="$vectors/sort_cases.hex"
    simulate zero_one +zero_one ;;

  match)
    top=tb_ofu_match
    python3 -m ofu.vectors match --count 3000 --seed 7 --random-windows --out "$vectors"
    python3 tb/units/cases.py match "$vectors"
    build $top rtl/common/ofu_pkg.sv rtl/match/*.sv tb/units/tb_ofu_match.sv
    simulate model +vectors="$vectors/match.hex" +mid_reset
    simulate split +vectors="$vectors/match.hex" +split
    simulate cases +vectors="$vectors/match_cases.hex" ;;

  engine)
    top=tb_ofu_engine
    python3 model/ofu/weight_image.py model/weights/default.json "$vectors/ebr"
    python3 -m ofu.weights random --seed 9 --out "$vectors/weights_bank1.json"
    python3 tb/units/cases.py engine "$vectors"
    python3 -m ofu.vectors engine --count 1500 --seed 3 --out "$vectors/bank0"
    python3 -m ofu.vectors engine --count 3000 --seed 4 --bank1 "$vectors/weights_bank1.json" --out "$vectors/mixed"
    build $top -GINIT_DIR="\"$vectors/ebr\"" rtl/common/ofu_pkg.sv rtl/engine/*.sv tb/primitives/mult18x18d.sv tb/units/tb_ofu_engine.sv
    simulate model +bank0="$vectors/bank0/engine.hex" +mixed="$vectors/mixed/engine.hex" \
      +writes="$vectors/engine_writes.hex" +mid_reset ;;

  weight_bank)
    top=tb_ofu_weight_bank
    build $top rtl/common/ofu_pkg.sv rtl/common/sync_level.sv rtl/engine/ofu_weight_bank.sv \
      tb/units/tb_ofu_weight_bank.sv
    simulate swap ;;

  out_link)
    top=tb_ofu_out_link
    python3 tb/units/cases.py out_link "$vectors"
    build $top -GORBIT=60 rtl/common/ofu_pkg.sv tb/primitives/oddrx2f.sv rtl/outlink/*.sv tb/units/tb_ofu_out_link.sv
    simulate frames +vectors="$vectors/out_link.hex" +mid_reset ;;

  link_rx)
    top=tb_ofu_link_rx
    python3 tb/units/cases.py link_rx "$vectors"
    build $top -GORBIT=60 rtl/common/ofu_pkg.sv tb/primitives/delayf.sv tb/primitives/iddrx2f.sv rtl/link/*.sv \
      tb/units/tb_ofu_link_rx.sv
    simulate link +vectors="$vectors/link_rx.hex"
    simulate search_timeout +vectors="$vectors/link_rx.hex" +search_timeout ;;

  link_eye)
    top=tb_ofu_link_eye
    build $top -GORBIT=60 ${LINK_EYE_PS:+-GEYE_PS=$LINK_EYE_PS} ${LINK_EYE_EMPTY:+-GEMPTY_PERCENT=$LINK_EYE_EMPTY} \
      $eye_sources
    simulate running
    simulate idle +idle ;;

  # The eye testbench with ideal edges and 80% empty candidates, whose lane words mostly have no
  # bit edge, so a scan that counts such frames passes points beyond the edge.
  link_sparse)
    top=tb_ofu_link_eye
    build $top -GORBIT=60 -GEYE_PS=2083 -GEMPTY_PERCENT=80 $eye_sources
    simulate running ;;

  # Ideal edges, relock after more than error_threshold bad frames in one orbit at six arrivals,
  # then every read after the lock.
  link_relock)
    top=tb_ofu_link_eye
    build $top -GORBIT=60 $eye_sources
    simulate threshold16 +eye=2083 +relock=16
    simulate threshold0 +eye=2083 +relock=0 ;;

  # Idle sender, lanes without skew, edges within 1 ps and within 20 ps of their nominal time.
  link_idle_lock)
    top=tb_ofu_link_eye
    build $top -GORBIT=60 $eye_sources
    simulate rounding +eye=2081 +idle_lock
    simulate jitter +eye=2043 +idle_lock ;;

  # Ideal edges, relock after every lane of a running sender was held low.
  link_silence)
    top=tb_ofu_link_eye
    build $top -GORBIT=60 $eye_sources
    simulate silence +eye=2083 +silence ;;

  timing)
    # Sampling edges 0 to 2, the three ticks of a crossing.
    top=tb_timing
    build $top tb/primitives/ifs1p3dx.sv rtl/clock/ofu_timing.sv tb/clock/tb_timing.sv
    for select in 0 1 2; do
      simulate select$select +select=$select
    done ;;

  clock_start)
    # The full reference sweep of 167 skews of 50 ps, 20 restarts each on alternating CLKDIVF
    # start edges with 100 ps of jitter, PHASE_EXPECTED set for each skew's board.
    top=tb_clock_start
    limit=900
    build $top tb/primitives/*.sv rtl/common/sync_level.sv rtl/clock/ofu_clocking.sv rtl/clock/ofu_reset_control.sv \
      rtl/clock/ofu_reset_sync.sv rtl/clock/ofu_phase_measure.sv tb/clock/tb_clock_start.sv
    simulate sweep +skew_steps=167 +restarts=20 +jitter_ps=100

    # PHASE_EXPECTED 1,980 ps from the board's edge gives marginal starts that still take one
    # phase. With this jitter only offsets of about 1,970 to 1,990 ps do both.
    simulate marginal +skew_steps=167 +restarts=20 +jitter_ps=100 +expected_offset_ps=1980 +marginal_starts=every

    # An offset at the threshold puts starts on both sides of it.
    simulate threshold +skew_steps=40 +restarts=10 +jitter_ps=100 +expected_offset_ps=1875 +marginal_starts=some ;;

  *)
    echo "FAIL unknown unit $unit" >&2
    exit 2 ;;
esac

if [ -n "$reason" ]; then
  if [ $missed -eq 0 ]; then
    echo "FAIL $unit: passes but is listed in $misses" >&2
    exit 1
  fi
  echo "KNOWN MISS $unit: $reason"
  exit 0
fi
echo "PASS $unit"
