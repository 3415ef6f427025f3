# Release scenarios of the top-level testbench

We ran the long scenarios of `tb/top/run.sh release` one by one with `TOPTB_JOBS` at 4 and 5, beside place-and-route runs on the same machine. `full_orbit` and `arrival_sweep_full` ran on the RTL of aa51d17 (the RTL did not change until aaefdd2). `readout_full`, `weight_swap_full`, `spy_playback_full` and `trace_full` ran on the RTL of 19df376 with the testbench of cd46cd9, before the bias copies of layer 1 were rewritten with constant indexes in the next commit (same logic). Every output frame was compared with the bit-exact model and every latency measured.

| Scenario | Orbit | Crossings | Checked frames (exact, transition) | Latency | Other results | Wall time |
|---|---|---|---|---|---|---|
| full_orbit | 3564 | 13,400 | 4,337, 3,041 | 48.000 ticks on every frame | 8 accepts counted | 43 s |
| arrival_sweep_full | 60 | 101,800 | 92,737, 3,041 | 48.000 ticks | 239 accepts counted | 305 s |
| readout_full | 60 | 130,000 | 120,937, 3,041 | 48.000 ticks | 1,366 accepts each counted, 393 records in 243 packets (362 full with their data checked, 28 truncated, 3 gap), no packet lost | 488 s |
| weight_swap_full | 3564 | 116,000 | 66,917, 3,041 | 48.000 ticks | 40,020 outage crossings (clock loss and relock), 15 trigger polls | 383 s |
| spy_playback_full | 60 | 205,000 | 195,937, 3,041 | 48.000 ticks | 456 records, all checked | 674 s |
| trace_full | 60 | 160,000 | 150,937, 3,041 | 48.000 ticks | 333 accepts counted | 520 s |

```
readout_full: host: 243 readout packets with 393 records, 0 packet losses, 1 ARP replies, 1 echo replies
readout_full: latency 400000.3 to 400000.3 ps, output phase 0 ps, worst transition offset 0 ps
```

## Release scenarios at ac610cd

The six long scenarios ran again on a clean clone of ac610cd (the RTL of release 1.0, with the host-side fixes of the listed weaknesses), `TOPTB_JOBS=3 bash tb/top/run.sh full_orbit arrival_sweep_full readout_full weight_swap_full spy_playback_full trace_full`, beside place and route. Every one passed, with every output frame equal to the model and 48.000 ticks on every frame:

| Scenario | Frames at 48 ticks | Other results | Wall time |
|---|---|---|---|
| full_orbit | 4,336 | 8 accepts counted | 32 s |
| arrival_sweep_full | 91,191 | 239 accepts counted | 221 s |
| readout_full | 120,904 | 1,366 accepts each counted, 393 records in 243 packets (362 full with their data checked, 28 truncated, 3 gap), no packet lost | 315 s |
| weight_swap_full | 66,898 | 152 accepts counted, 15 trigger polls across the clock loss and relock | 310 s |
| spy_playback_full | 192,671 | 456 records, all checked | 550 s |
| trace_full | 148,421 | 333 accepts counted | 422 s |

The full R9 sweep is recorded below; it ran on 92e80d0, whose phase-measurement RTL is that of the release.

## Full R9 sweep

`reference_sweep_full` did not run. Every step of the sweep (167 skews, 20 restarts each) is a simulation of 190,200 crossings with 2.9 million expected frames, more than the testbench's table of 2,097,152, and every step stopped at once with "$readmem file address beyond bounds of array". The table was doubled afterwards (7047bdf). The plan of one step takes about 8 minutes of Python before the simulation starts, so the whole sweep is several hours of machine time and has not been started again.

## Full R9 sweep at 92e80d0

We ran `reference_sweep_full` on the RTL and testbench of 92e80d0, one simulation per step. When this record was written, steps 0 to 59 (skews 0 to 2,950 ps) had finished. Step 42 failed and the other 59 passed. Steps 60 to 166 were still running and are not covered here.

| Steps | Skew | Result | Latency of the step |
|---|---|---|---|
| 0 to 41 | 0 to 2,050 ps | pass | 48.000 ticks |
| 42 | 2,100 ps | fail, 6,071 mismatches after one of the 20 restarts | 48.500 ticks, one restart at 48.000 |
| 43 to 59 | 2,150 to 2,950 ps | pass | 48.500 ticks |

```
[3930339457] crossing 154000: crossing clock stopped for 5002794 ps
ERROR crossing 156919 class 3: output frame 022402000000000000000000000000000000
      expected (18 alternatives) f34f34f34f34f34f34f34f34f34f34f34f34
      expected frame found -2 bits away, latency 47.50 ticks
ERROR crossing 162200 class 1: output frame 2d3e0503385b0622b6f618009bfa54025f29
      expected (1 alternatives) 0b438180ca168180adfd8200e6fe95c09fca
      expected frame found -2 bits away, latency 47.50 ticks
```

Both groups of errors belong to the restart at crossing 154000. The first is the outage window just after the phase check passed, and the second is the first exact crossing after it. The mismatch report prints 48 ticks plus the distance in bits and leaves out the bit offset that the step took from its first restart (+2 bits). The frames were therefore found at 48.000 ticks, the latency of steps 0 to 41, and not at 47.5 ticks.

### Cause

We replayed step 42 from its plan folder on the sources of 92e80d0 with a probe of `ofu_phase_measure` added to the testbench (the probe is not committed). Apart from the probe lines the log is identical to the sweep's, so the same restart fails in the same way. The reference edge was seen 2,050 to 2,150 ps after a clk_sys edge on one phase (B) and 6,217 to 6,317 ps after it on the other (A).

| First scan of a start | Starts | Tick position | Distance to 166 taps | Decision |
|---|---|---|---|---|
| on phase B | 15 | 83 or 84 taps | 82 or 83 | accepted |
| on phase A | 4 | 250 taps | 84 | ALIGNWD, then B accepted at 83 or 84 |
| on phase A, crossing 156845 | 1 | 249 taps | 83 | accepted on A |

```
PROBE tap 0 leader 0 count 11 step 0 relative 0 offset 0
PROBE tap 84 leader 1 count 16 step 1 relative -1 offset -83
PROBE [4006488084] crossing 156845 decide: first 0 offset -83 position 913 tick 2 tick_position 249 expected 166 distance 83 align_steps 0 done 0
PROBE tap 0 leader 0 count 14 step 0 relative 0 offset -83
PROBE tap 83 leader 1 count 10 step 1 relative 0 offset -82
PROBE [4067513084] crossing 159286 decide: first 0 offset -82 position 914 tick 2 tick_position 250 expected 166 distance 84 align_steps 0 done 1
```

The first scan accepts a tick position from 83 to 249 taps, which is 83 taps on either side of the power-on expected position (4,167 ps, 166 taps in the measurement). Phase A lies 250.7 taps and phase B 84 taps after the clk_sys edge (nominal), and their readings put A one tap outside the window and B one tap inside it. In the failing scan the index changed one tap late, at tap 84 instead of tap 83. At that tap the delayed edge meets a sample point and jitter splits the 16 crossings between two bins (10 to 6 in the scans that followed). The late change lowered the position by one tap to 249, and the start was accepted on A. The next scans measured 250 again, a drift of one tap and well inside the tolerance of 16 taps, so no clock loss was raised. B also measured 82 once in a running scan. On a first scan that reading would have moved a start from B to A.

The RTL does what the clocking plan describes. The two phases are 4,167 ps (166.7 taps) apart, and a window of 83 taps on either side of the expected position leaves less than one tap between the windows of the two phases. An edge near 2,083 ps from the expected position can therefore be accepted on either phase, depending on the start edge and on one tap of jitter. A wider or narrower window only moves this boundary. The clocking plan keeps the boundary 2 ns from the edge with a PHASE_EXPECTED written for the board, and the clock testbench sets it for every skew. The top-level sweep keeps the power-on value at every skew, so skews near 2,083 and 6,250 ps put the edge on the boundary of the default setting. We found nothing in the DELAYF, IDDRX2F and CLKDIVF models that moves the decision, and the DELAYF model has the 25 ps tap that the RTL assumes.

### Exposed steps

With the default setting the two phases sit at `4167 + skew` and `skew` ps modulo 8,333 after a clk_sys edge. We also ran skews of 2,150, 6,200, 6,250 and 6,300 ps with six restarts each (seed 23, two skews per run) on the same probed sources.

| Skew | Nominal tick positions of the phases | Run | Result |
|---|---|---|---|
| 2,050 ps | 82.0 and 248.7 taps | step 41 | one phase in 20 restarts |
| 2,100 ps | 84.0 and 250.7 taps | step 42 | 19 restarts on B, one on A |
| 2,150 ps | 86.0 and 252.7 taps | step 43, probe run | one phase, first scans at 85 and 251 to 252 taps |
| 6,200 ps | 81.3 and 248.0 taps | probe run | one phase, first scans at 80 to 81 and 246 to 247 taps |
| 6,250 ps | 83.4 and 250.0 taps | probe run | three restarts on each phase, 16,071 mismatches |
| 6,300 ps | 85.3 and 252.0 taps | probe run | one phase, first scans at 84 to 86 and 250 to 251 taps |

Step 125 (6,250 ps) has no margin and is expected to fail in the full sweep. The skews next to these two kept one phase in every run. Still, 2,050 and 6,300 ps put one phase within one or two taps of a window edge, and six restarts of a probe run do not show that the 20 of a sweep step would pass.

### Proposed fix

- Sweep setting: before the first restart of each step, the reference sweep writes PHASE_EXPECTED to where that skew puts the edge, `(4167 + skew) mod 8333` ps, or 4,167 ps less when the result is above 8,300. This is what the clock testbench does, and every step then keeps its edge 2,083 ps from the boundary. A step that keeps the power-on value near 2,083 or 6,250 ps has no single correct phase and can only check that one of the two is taken.
- RTL, not made: DECIDE could mark a start as marginal when the accepted distance lies within ACCEPT_GUARD_TAPS of the first-scan limit (75 to 91 taps), as a flag in PHASE_MEASURED beside the correction flag. Every start of step 42 would have carried it, so a PHASE_EXPECTED that does not fit the board is seen by the host before the output moves by 4.17 ns.
- Testbench, not made: the mismatch report should print `48 + (offset + d) / 4` ticks with the group's bit offset.

### Reproduction

`reference_step_2100` is step 42 as a scenario of its own, with the same seed, plan and start edges. On 3ae0e39 it fails in 405 s with the same 6,071 mismatches at the same crossings, and it is listed in `tests/cases/top/known_misses.txt`. A shorter run would not replay this restart, since the stop lengths and lane skews of the plan are drawn after the traffic of every crossing. It is not part of the `release` list.

### Not run

Steps 60 to 166 of the sweep and the proposed fixes were not simulated. The probe runs have six restarts per skew, not the 20 of a sweep step.

When the sweep was stopped, steps 0 to 93 (0 to 4,650 ps) had finished: step 42 failed and the other 93 passed. Steps 94 to 166, among them step 125 (6,250 ps), which the probe above expects to fail, had not run.

## Full R9 sweep with the board setting

`reference_sweep_board` is the full sweep of `reference_sweep_full` (167 skews of 50 ps, 20 restarts each on alternating CLKDIVF start edges, 100 ps of reference jitter) with the host writing PHASE_EXPECTED for the skew's board before the step's first stop: `(4167 + skew) mod 8333` ps, or 4,167 ps less above 8,300 ps. We ran it on 227706c with `TOPTB_JOBS=7 bash tb/top/run.sh reference_sweep_board`, beside run AE's routing, one simulation per step of 425 to 618 s. The steps shared one computation of the expected frames (`tb/top/plan.py`, about 8 minutes); plans of steps 0 and 42 of both sweeps made apart gave identical expected-frame files.

Every step passes with one output timing over its 20 restarts, step 42 (2,100 ps) among them:

| Steps | Skew | PHASE_EXPECTED | Result | Output timing from the crossing clock |
|---|---|---|---|---|
| 0 to 82 | 0 to 4,100 ps | 4,167 to 8,267 ps | pass | 48.000 ticks |
| 83 | 4,150 ps | 4,150 ps (8,317 ps less 4,167) | pass | 48.500 ticks |
| 84 to 166 | 4,200 to 8,300 ps | 34 to 4,134 ps | pass | 49.000 ticks |

```
[204225000] crossing 8168: PHASE_EXPECTED 6267 ps
timing group 1: CLKDIVF started on edge 1 10 times, on edge 2 10 times
timing group 1: 15535 frames, latency 400000.3 ps (48.000 ticks)
clock stops 20 (skipped 0), trigger resets 0, lock failures 0
PASS
```

The setting follows the reference edge, so the clk_sys phase and the tick that holds the edge follow the skew. Where the setting wraps at the end of the tick (4,150 and 4,200 ps), the output taken from the crossing clock at the unit's input moves by half a tick and then by a whole one. The specification counts 48 ticks from the input pins for a link at the nominal phase, and the testbench's links keep their phase to the crossing clock at every skew, so for reference skews from 4,150 ps the unit gives 48.5 or 49 ticks by that count. The sweep checks one timing per step and does not check the absolute latency (listed in the README's known issues).

Not run: this sweep on the RTL after 227706c, which adds the reset copies (every clk_sys unit leaves reset a tick later) and the trace port's decode.

## Steps 94 to 166 of the power-on sweep

The steps of `reference_sweep_full` that had not run (94 to 166, 4,700 to 8,300 ps) ran on 7c2d252 with `bash tb/top/run.sh reference_sweep_full:94 ...`, two and four at a time in two groups, 402 to 577 s each. The sweep keeps the power-on PHASE_EXPECTED of 4,167 ps at every skew.

| Steps | Skew | Result | Output timing from the crossing clock |
|---|---|---|---|
| 94 to 124 | 4,700 to 6,200 ps | pass | 48.500 ticks |
| 125 | 6,250 ps | fail, 40,295 mismatches | 48.500 ticks, the restart at crossing 55,000 at 49.000 ticks |
| 126 to 166 | 6,300 to 8,300 ps | pass | 49.000 ticks |

```
[1400117387] crossing 55000: crossing clock stopped for 5003848 ps
ERROR crossing 57900 class 3: output frame 7cd3cd3cd3cd3cd3cd3cd3cd3cd3cd3cd3cd
      expected frame found 2 bits away, latency 49.00 ticks
FAIL: 40295 mismatches, 0 frames without output, 0 latency errors, 0 phase errors, 0 probe failures, 0 host failures
```

Step 125 fails as the probe runs above expected: at 6,250 ps the edge lies on the decision boundary of the power-on setting, and one restart took the other clk_sys phase. It is listed in `tests/cases/top/known_misses.txt` beside step 42. With the steps of 92e80d0, the power-on sweep has run in full: steps 42 and 125 fail and the other 165 pass. The mismatch report now adds the step's bit offset to the latency it prints (227706c).

As in the board sweep, the output moves with the reference edge, here from 48.000 ticks after the crossing clock at small skews to 48.500 and then 49.000 ticks.
