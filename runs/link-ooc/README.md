# Link receiver, out-of-context run

One `ofu_link_rx` (ORBIT 3564) is synthesized with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context`, clk_sys constrained to 160 MHz and clk_edge to 240 MHz (`flow/link/ooc.sh SEED`). nextpnr cannot pack DELAYF and IDDRX2F without top-level pads, so the run uses the fabric stand-ins of `flow/link/ooc_io.sv` for the seven lane I/O cells. The figures cover the fabric logic only.

The first receiver gave each lane its own lock machine with a 14-bit orbit countdown, run arithmetic for the eye scan and a per-lane sync search, and found the lane skew with seven modular differences and their maximum in one tick. Its critical path was that skew search, at 47 MHz. At the full orbit a lane took every false sync word in random data as a candidate and spent an orbit checking it, so the link did not lock within 80 orbits.

We moved the lock control into one link controller. Lanes keep only the word position, the delay point and the scan bounds. A sync word counts only when four lanes show it within 5 ticks, which random data almost never does. The eye scan is judged by the CRC-8 of the assembled frames, one lane at a time, or by each lane's own sync word while the sender is idle. The skew search takes one lane pair per tick. The CRC moved from the read to the write side, so one CRC tree serves the buffer and the scan. The delay compares, the timeouts and the threshold compares are registered.

| Run | Seed | Logic LUTs | Carry LUTs | TRELLIS_COMB | FF | RAMW | Fmax clk_sys | Fmax clk_edge |
|---|---|---|---|---|---|---|---|---|
| First receiver | 1 | 2,622 | 898 | 4,152 | 1,154 | 27 | 46.1 MHz | 1,063 MHz |
| Scan judged one tick later | 1 | 2,664 | 898 | 4,194 | 1,196 | 27 | 47.0 MHz | 1,101 MHz |
| Link controller, CRC-judged scan | 1 | 1,876 | 380 | 2,660 | 1,047 | 27 | 156.8 MHz | 836 MHz |
| Link controller, CRC-judged scan | 2 | 1,876 | 380 | 2,660 | 1,047 | 27 | 147.7 MHz | 714 MHz |
| Start point checks, registered read checks | 1 | 1,885 | 332 | 2,581 | 1,012 | 27 | 161.1 MHz | 737 MHz |
| Start point checks, registered read checks | 2 | 1,885 | 332 | 2,581 | 1,012 | 27 | 159.8 MHz | 724 MHz |
| Registered control decisions, leaner lanes | 1 | 1,688 | 290 | 2,308 | 1,072 | 26 | 161.7 MHz | 755 MHz |
| Registered control decisions, leaner lanes | 2 | 1,688 | 290 | 2,308 | 1,072 | 26 | 161.1 MHz | 729 MHz |

```
seed 1: ERROR: Max frequency for clock  'clk_sys': 156.84 MHz (FAIL at 160.00 MHz)
seed 2: ERROR: Max frequency for clock  'clk_sys': 147.67 MHz (FAIL at 160.00 MHz)
seed 1: Info:         TRELLIS_COMB:    2660/  83640     3%
```

Both seeds still miss 160 MHz. The remaining paths are control fan-out with little logic (1.5 to 1.9 ns logic, 4.8 to 4.9 ns routing): seed 1 runs from the controller's step count to the search evaluation of a lane, and seed 2 from the controller state to the centre load strobes of the lanes. The next step is to register the per-lane command strobes in each lane. An earlier run of the same design, before the delay compares were registered, reached 161.0 MHz on seed 1 and 144.8 MHz on seed 2.

Area dropped by a third but is still more than twice the budget of about 1,200 per link. Each lane keeps a 5-bit delay point, target, start and upper bound with their adders (about 190 LUTs per lane). Stepping all lanes together with a shared offset and per-lane bound registers would remove the per-lane adders.

Not run: a placed run with real I/O cells, hold analysis of the I/O cells, seeds other than 1 and 2.

## Start point checks

With running senders on all four links, links failed to relock after a trigger reset in the top-level testbench (0 to 3 ns of lane skew, ±100 ps of drift over 160 crossings). Probes in the link controller showed the same pattern on every attempt. One lane had passed word lock at its start point right next to a bit edge, and its reported position moved between two samples from one anchor to the next. While lane 0 was scanned that lane slipped with the drift, the frames failed their CRC, the eye of lane 0 came out 1 to 3 points wide and the centring restarted the link.

```
PROBE g_link[0] scan start taps 16 16 16 16 16 16 16 ends a8a989a
PROBE g_link[0] relock from 11 idx 0 par 0 lo 15 up 16 bounds 11 centre 15
PROBE g_link[0] scan start taps 16 16 16 16 16 16 16 ends a9a989a
```

A lane is now word locked only after its position holds 4 points above and 4 points below its start point, on two more anchors, so every lane is at least about 400 ps from a bit edge before any lane is scanned. A lane that fails tries the other start point (16 or 26), which is 1 ns away. Other changes:

- The centre is checked only against bounded ends. A lane started at point 26 often has its eye cut by the end of the scan, which is no edge.
- The scan leaves the lanes at their last check point until its first step, so the search needs no extra step.
- The lanes compare the anchor position one tick ahead of the evaluation, and the controller evaluates one tick later. This removed a 7.2 ns path through the new search logic.
- The CRC flag and the bunch field are registered with the read, with a bypass for a read on the tick after the write, and the frame register is cleared through the flip-flop reset. This removed the path through the read checks to the 84 frame bits and about 100 LUTs.

```
seed 1: Info: Max frequency for clock  'clk_sys': 161.08 MHz (PASS at 160.00 MHz)
seed 2: ERROR: Max frequency for clock  'clk_sys': 159.82 MHz (FAIL at 160.00 MHz)
seed 1: Info:         TRELLIS_COMB:    2581/  83640     3%
```

Seed 2 still misses 160 MHz, on a path from the bunch tag register through the tag and sync frame logic. Seed 1 is limited by the CRC tree, 1.7 ns logic and 4.6 ns routing.


Not run for this change: seeds other than 1 and 2, a placed run with real I/O cells.

## Registered control decisions

In the whole design (run C of the full-size record, seed 3) the worst path ran from the lock state of link 2 on the right edge to logic near matching in the middle of the die and back to the state register, 11.46 ns. The state, the read checks and the frame clear shared logic there, and the relock decision went from the error count and the read checks into the state in one tick. The control path now ends in local flops:

- The relock decision (errors per orbit reaching `error_threshold`, or any error at the read of bunch 0 with a threshold of 0) is registered, and the lock state acts on it one tick later. The read of bunch 0 is a flag registered with the read (`read_first`), in place of the 12-bit `read_tag` compare.
- `locked` and `link_good` (locked and running) are flops loaded from the next state, so the read checks, the frame clear, the mask and the error count no longer decode the state. The state machine keeps its next state, lane index and parallel flag in variables for this.
- The sync wait uses a flag that is set with the first count of `waited`, instead of a 13-bit compare with zero.
- The lane commands `evaluate`, `judge_check`, `round_end` and `active` are flops formed a tick ahead from the registered state. `shift_start` is one gate after the flops `searching`, `fresh_anchor` and `search_timeout`.
- In each lane the round result arrives late, so the target of a failed round and the target without one are formed ahead in kept nets, and the result only selects between them.

The relock is the only change that can be seen at the ports. The link leaves the locked state one tick after the read whose error crosses the threshold, so `locked` falls and `masked` rises one tick later than before. Reads are three ticks apart, so the next `frame_strobe` still sees `masked` high and `frame_ok` low, as before. A differential simulation ran this receiver and the previous one side by side in the unit testbench (21,414 reads, idle and running senders, errors, host mask, threshold relock, late frames and the arrival sweep) and compared every output on every tick. They differ on exactly two ticks, the fall of `locked` and the rise of `masked` at the threshold relock.

The intermediate versions were slower than the previous receiver. First the combinational `shift_start` and the long target logic of the lanes set the limit, and then the lane commands formed from the full next state, because the next-state logic ended in the command flops:

| Version | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|
| Relock, `locked` and `link_good` registered | 149.9 MHz | 152.2 MHz | state -> `shift_start` -> lane target |
| Lane commands from the next state | 148.7 MHz | 147.2 MHz | CRC syndrome -> lane round result -> lane target |
| Round result selects between kept targets | 159.4 MHz | 150.2 MHz | not recorded |
| Lane commands from the registered state, `searching` flag | 161.7 MHz | 161.1 MHz | see below |

```
seed 1: tag -> tag_next -> valid                      6.18 ns, logic 1.48, routing 4.71
seed 2: lanes[1].away -> next state -> locked         6.21 ns, logic 1.65, routing 4.55
Info: Max frequency for clock  'clk_sys': 161.13 MHz (PASS at 160.00 MHz)
```

Reading the state machine for this change showed one more fault, which we did not change. A search time-out moves the lanes to the other start point, but `waited` is not cleared when that step starts, so `search_timeout` is still high on the first tick back in the search and the lanes step back to the first start point. The unit testbench never reaches a search time-out, so this is not covered by any test.

## LUT cost

A receiver took 2,581 comb cells against the estimate of about 1,200. Hierarchical synthesis (`synth_ecp5 -noflatten`, CCU2C counted as two LUTs, before this change) gives:

| Part | LUT4 + 2 CCU2C | FF | Note |
|---|---|---|---|
| 7 lanes | 1,506 (216 each) | 588 | word select, sync compares, delay and scan state |
| CRC-8 tree | 109 | 0 | 76 data bits |
| controller, buffer read, checks | 715 | 442 | plus 27 DPR16X4 for the 16-entry buffer |

Most of it is function. Each lane keeps its own delay point, target, start and scan bounds, because the lanes are scanned one at a time with a running sender, and the controller holds the lock sequence, the skew search, the centring arithmetic, the error count and the margin. The plan's estimate predates this lock scheme. Three parts were implementation:

- The word select picked 12 bits out of four positions in every lane (about 39 LUTs). A word is the same four-bit slice of three consecutive ticks, so the lane now aligns 4 bits and shifts them into the word (8 more flops, 23 LUTs less per lane). The first two words after `word_end` changes mix two positions, which is harmless because no lane word is used during the search.
- The delay point counted up and down with two adders and a select. One adder with a step of +1 or -1 saves 3 CCU2C and 3 LUTs per lane.
- The buffer stored the whole 12-bit tag, of which the low four bits are the entry index. It now stores the upper eight bits and compares eight, one DPR16X4 less.

The kept target nets of the timing change cost up to 12 LUTs per lane, and the registered decisions add a few in the controller. In all the receiver goes from 2,581 to 2,308 comb cells (11% less) and from 1,012 to 1,072 flip-flops:

| Item | Before | After |
|---|---|---|
| Logic LUTs | 1,885 | 1,688 |
| Carry LUTs | 332 | 290 |
| RAM and RAMW LUTs | 108 + 54 | 104 + 52 |
| TRELLIS_COMB after packing | 2,581 | 2,308 |
| TRELLIS_FF | 1,012 | 1,072 |
| Lane (hierarchical) | 216 | 175 |

The receiver is still about twice the estimate. Reaching it would need a cheaper lock scheme, for example lanes that share one delay offset, which changes the lock function and was not tried.

Not run for these changes: seeds other than 1 and 2, a placed run with real I/O cells, a whole-design run. The unit testbench (`bash tb/units/run.sh link_rx`) passes after every step.

## Lane arithmetic

Commits cc0d7f9 to 01fd3df keep the lane's start point as one bit, because the delay is at 16 or 26 whenever the start point is used, so the check points are constants. One adder serves the scan steps and the upper bound, and its carry marks the ends of the range. The receiver registers the CRC result as one flag, keeps the 16 CRC flags of the buffer in distributed RAM, compares the search and sync limits in lookup tables and keeps the buffer tag as the tag of the next frame. A lane goes from 176 to 113 logic cells (84 to 81 FF) and the receiver outside the lanes from 721 to 639.

| Run | Seed | TRELLIS_COMB | FF | Fmax clk_sys |
|---|---|---|---|---|
| 8723695 | 1 | 2,173 | 1,072 | 162.8 MHz |
| 8723695 | 2 | 2,173 | 1,072 | 163.6 MHz |
| 01fd3df | 1 | 1,688 | 1,029 | 165.2 MHz |
| 01fd3df | 2 | 1,688 | 1,029 | 162.8 MHz |

A side-by-side Verilator run of the old and new receiver on the models of `tb/primitives` (six seeds of 400,000 ticks at ORBIT 60 and two at ORBIT 100, with noise, CRC errors, dead lanes, bit slips, skew up to 9 bits, jitter up to 700 ps and resets) showed no difference on any output and caught two planted faults. The lane is equal only as the receiver drives it: it relies on the delay being at 16 or 26 when the start point is used, and on `round_begin` and `round_end` never being asserted together. The link testbench, lint, the four-state run and `make top-test` pass. Sharing XOR terms in the CRC saved 14 cells after placement and missed timing (148.8 and 157.0 MHz), so it was dropped.

## Lock state and CRC result apart from the read side

In run N of the whole design (15e0b35, seed 1, `runs/full-size-pnr`) the worst clk_sys endpoint was the lock state of link receiver 0 (-2.37 ns), and link 3 failed the same way (-1.32 ns). The state's clock enable, its next state and `lock_next` were built in LUTs that they shared with `link_good` through `error_relock`, and that flop is loaded from the alignment read and the frame checks, which the placer draws towards matching, the spy and the trace capture. The shared LUTs went with it, 40 columns from the lanes:

```
launch g_link[0].u_link_rx.lanes[1].lane.word_sync_TRELLIS_FF_Q.Q (13,83)
net 3.577 error_relock_LUT4_A_C_LUT4_Z_D[1] > error_relock_LUT4_A_C_LUT4_Z.C (50,49)
net 3.672 error_relock_LUT4_A_Z[2] > sync_timeout_LUT4_A_Z_LUT4_D.B (7,86)
net 0.698 > state_TRELLIS_FF_Q_3.CE (6,88)
```

The same report has the CRC check at -0.76 ns, from a lane word at (25,74) through the CRC tree at (60,71) to `crc_checked` at (59,65). `crc_checked` (for the buffer) and `crc_lanes` (for the lanes) had equal inputs, so they shared one tree, and the tree was placed between them.

Changes (fad725f, 40cd923):

- The lock state and `lock_next` take `error_relock_state`, a kept copy of the relock decision with the same next value. `error_relock` now feeds `link_good` only. Every input of the state's enable and next-state logic is a flop of the lane side.
- The CRC result is one flop, `crc_checked`, beside its tree. The buffer's flag write and the read bypass take it from that flop, so the buffer is reached flop to flop with at most the bypass select between. A read on the tick after the write uses the result on that tick, so there is no tick for a register of the buffer's own.

`flow/equiv/check.sh link_rx 661fc9d` proves the receiver equal to 661fc9d (3,136 `$equiv` cells proven by `equiv_simple` and `equiv_induct`, lane I/O cells replaced by the stand-ins of `flow/link/ooc_io.sv`). The induction assumes that the registers of both sides start equal. The new copy is loaded on every tick from the same value as its original, so that holds from the first clock edge. The check fails on faults planted in a copy (the copy gated by `mask_held`, the CRC compared on 7 bits), naming `lock_next` and the CRC flop as unproven.

The synthesized whole designs of a9b7c8e and ee87f9a pass `flow/replicas.py` with the new group (`link 0 relock decision and its lock-state copy, 2 of 2 copies on flops of their own`, the same for links 1 to 3). With the keep attribute removed from the copy's process, in a throw-away copy of a9b7c8e, Yosys merges the two and the check stops the synthesis:

```
replicas: link 0 relock decision and its lock-state copy: g_link[0].u_link_rx.error_relock[0] and g_link[0].u_link_rx.error_relock_state[0] share the flop g_link[0].u_link_rx.error_relock_state_TRELLIS_FF_Q
```

Out of context (`flow/link/ooc.sh SEED` at 661fc9d and at a9b7c8e, the endpoint lists from the same nextpnr command with `--post-route flow/timing/endpoints.py` and `OFU_CLOCK_PERIODS=clk_sys=6.25,clk_edge=4.1667`):

| Seed | 661fc9d clk_sys | a9b7c8e clk_sys | Worst path, 661fc9d | Worst path, a9b7c8e |
|---|---|---|---|---|
| 1 | 156.3 MHz | 169.1 MHz | lane word > `crc_checked`, 6.40 ns | lane word > `crc_checked`, 5.92 ns |
| 2 | 164.3 MHz | 171.9 MHz | state > `centre_load` reset, 6.09 ns | state > state enable, 5.82 ns |
| 3 | 166.4 MHz | 173.8 MHz | state > `centre_load` reset, 6.01 ns | state > lane `active`, 5.76 ns |
| 4 | 164.6 MHz | 161.6 MHz | `round_end` > lane target, 6.07 ns | `round_end` > lane target, 6.19 ns |

Both versions take 1,034 flip-flops, and the logic cells go from 1,689 to 1,705. Out of context nothing draws the read side away from the lanes, so these runs show the receiver on its own only. Three seeds are faster, and seed 4 is slower on a lane path that the change does not touch. They cannot show the effect on the paths of run N. The state's enable paths lie between 5.29 and 5.95 ns in both versions.

The receiver is the same in a9b7c8e and ee87f9a. The link testbench (`bash tb/units/run.sh link_rx`), lint, the four-state run and the CI scenarios of the top-level testbench pass on ee87f9a. In the whole-design synthesis the boundary report (a listed miss) counts 1,598 nets that leave a region through logic and 664 that reach several regions, against 1,613 and 666 at 661fc9d. Not run: a whole-design placement and routing with these changes, so the figures of run N stand until the next release run.

## Buffer stage and relock register

The routed seeds of runs O to Q (`runs/full-size-pnr`) still fail clk_sys in the receivers, on paths that leave the lanes, pass LUTs placed near the read side and come back: the state's enable through `error_relock`, `is_sync` into `lock_next` and `tag_after`, and `crc_checked` into the lanes' scan checks. Those LUTs were shared with the alignment buffer's write decode and the relock decision, both loaded at the read side. 8f4a279 stages the frame, its tag, sync flag, tick and write strobe in flops beside the lanes for one tick and writes the entry from there, with a read on that tick taking the stage; the CRC result gets a second kept flop for the buffer (which now stores it in the entry); and the relock decision is registered again beside the lock state. The read timing at the ports is unchanged, and the lock flag falls one tick later after a relock decision.

`flow/link/ooc.sh SEED` at 8f4a279:

| Seed | a9b7c8e clk_sys | 8f4a279 clk_sys | Worst path, 8f4a279 |
|---|---|---|---|
| 1 | 169.1 MHz | 171.06 MHz | lane `away` > lane sample register |
| 2 | 171.9 MHz | 177.94 MHz | state > lane `active` |
| 3 | 173.8 MHz | 174.16 MHz | lane `away` > lane sample register |
| 4 | 161.6 MHz | 171.35 MHz | `lane_index` > lane `upper_bounded` |

The receiver takes 1,134 flip-flops and 1,771 logic cells, against 1,034 and 1,705, for the 100 flops of the stage. The worst paths of every seed stay inside the lane side. The link testbench passes with the same figures as before the change (21,414 reads, reads fail from a delay of 8 bits) and fails with the stage bypass removed (`sweep: reads fail from a delay of 4 bits with a margin of 7`) or with the relock register held low (`frame_ok 1 masked 0, expected masked`). The change is not equal to the RTL before it, because of the relock tick, so `flow/equiv/check.sh` was not used.

## The buffer stage taken back

The change of fe1744b took the stage's sync flags from kept flops of their own (`sync_buffer`) and formed `stage_sync` and the tag after the stage. It was proved equal to 8f4a279 and passed the link testbench, but it was not timed out of context before the whole-design run T. Both receivers, timed on one machine with `flow/link/ooc.sh`:

| Seed | 8f4a279 clk_sys | fe1744b clk_sys | Worst path, fe1744b |
|---|---|---|---|
| 1 | 171.06 MHz | 144.20 MHz | starts at a `sync_buffer` flop |
| 2 | 177.94 MHz | 136.13 MHz | starts at a `sync_buffer` flop |
| 3 | 174.16 MHz | 135.37 MHz | starts at a `sync_buffer` flop |
| 4 | 171.35 MHz | 136.43 MHz | starts at a `sync_buffer` flop |

The AND of the seven flags now comes before the tag select, the staged-read compare and the buffer write, where the stage had given them a flop. In the whole design every seed of run T missed clk_sys in the receivers (`runs/full-size-pnr`, run T). Main went back to the receiver of 8f4a279 (02f03f7), whose figures above are those of the section Buffer stage and relock register, repeated on this machine.

## Lane lock search for the budgeted eye

The input-link budget leaves an open eye of 843 ps at the IDDRX2F (specification, External timing budgets, Input links). The search with start points 16 and 26 and checks 4 points either side needed 1,883 ps for every lane phase to have a passing start point, and a range cut by the end of the scan was centred 10 points from its bounded end, which needed 1,275 ps. The search now walks its start point. The checks are 3 points below and above it, a miss moves it 4 points up, a failed lower check 2 up and a failed upper check 2 down, and a start point beyond 4 to 26 is taken 24 points back. The scan starts outside the check points, and a cut range is centred 4 points from its bounded end. The specification derives these distances and redoes the table of what the lock procedure needs from the eye (625 to 825 ps, each met with 18 ps or more to spare).

We counted the walk over every lane phase in steps of 1 ps with a throw-away script that models an eye open for a given width and closed elsewhere. It is not part of the repository.

| Eye | Phases without a lock | Anchors, worst | Anchors, mean | Smallest distance of the start point to an edge |
|---|---|---|---|---|
| 843 ps | 0 | 13 | 6.7 | 300 ps |
| 825 ps | 0 | 13 | 6.8 | 300 ps |
| 800 ps, delay 25 ps long over the scan | 64 of 2,083 | 13 | 6.8 | 302 ps |
| 2,083 ps | 0 | 9 | 4.0 | 300 ps |

With the delay 25 ps long or short over the scan, the 843 ps eye still locks at every phase.

The first version of the new lane (aab64fd) formed the check points, the next start point and the first scan point with separate adders. It took 1,985 logic cells and missed 160 MHz on seeds 2 and 3 (157.4 MHz), on the boundary comparison and `search_timeout` into the lane target. The lane now forms its next point a tick ahead with one 4-bit adder on the start point, from the registered comparison, so the lanes evaluate an anchor a tick later and move two ticks after a time-out. A version that kept the lower check point in a register of its own took 1,884 cells and missed all four seeds (152.9 to 154.3 MHz) on the read side and the CRC, and one without the registered OR of the lanes' away flags missed seed 2 at 158.9 MHz on that OR into the state's enable.

`flow/link/ooc.sh SEED`, before at 9615464 (the receiver of 8f4a279) and after at b173421:

| Seed | Before clk_sys | After clk_sys | Worst path, after |
|---|---|---|---|
| 1 | 171.06 MHz | 169.06 MHz | `lane_index` > state enable |
| 2 | 177.94 MHz | 166.97 MHz | `round_end` > lane `upper` |
| 3 | 174.16 MHz | 172.95 MHz | lane `check` > `step_tick` enable |
| 4 | 171.35 MHz | 171.06 MHz | `round_end` > lane `upper` |

| Item | Before | After |
|---|---|---|
| TRELLIS_COMB | 1,771 | 1,862 |
| TRELLIS_FF | 1,134 | 1,201 |
| Lane alone, LUT4 and CCU2C (`synth_ecp5 -nowidelut`) | 100 and 8 | 113 and 8 |

The receiver grows by 91 logic cells (5%), mostly the start point, its adder and the wrap in each lane.

The link testbench (`bash tb/units/run.sh link_rx`) passes with 17,586 reads, reads failing from a delay of 8 bits as before. The idle lock takes 370 crossings (486 before) and the two relocks 1,935 and 1,921 crossings (2,175 and 2,161), because the scan no longer judges the points between the checks. Its search time-out case expects the dwells at taps 64, 80, 96, 16, 32 and 48 in turn. Three faults were caught on the way:

- With the miss step planted as 2 points instead of 4 the search time-out case fails (`lane 0 turned back at tap 84 on its way from tap 96`).
- A move to a far start point outlasted the search time-out, and the stale `search_timeout` moved the lanes on at once (`dwell 3 at tap 16 lasted 3 crossings, less than the search time-out of 64`). The time-out is now taken from the second search tick.
- The first-step flag of the scan was set in the branch on which the end of the downward scan hung, so a lane that reached point 0 never finished its scan. The link testbench passed, because its lanes always fail below, but in the top-level traffic scenario links 1 to 3 never locked (`links locked 0001` up to crossing 9,000). b173421 fixes it.

At b173421 lint and the four-state run pass (1,414 clk_sys and 10,499 clk_host edges checked), and so do 17 of the 18 CI scenarios of the top-level testbench and full_orbit, run with `TOPTB_JOBS=2`. arrival_sweep fails and is a listed miss. After its third step a lane of link 3 with the range 0 to 21 (cut at point 0) was centred at point 17, and two orbits after the lock its sync word came at two positions in turn, as a probe in a copy of the receiver showed:

```
crossing 22503: lane 4 sync position 3, point 17, delay cell tap 68
crossing 22563: lane 4 sync position 3, point 17, delay cell tap 68
crossing 22623: lane 4 sync position 4, point 17, delay cell tap 68
```

During its scan around crossing 22,000 points 16 to 21 passed four frames each, so the edge of that lane moved by about 400 ps before the lock, where the testbench drifts each lane by ±100 ps. We have not found why. The old rule put such a centre 10 points from the bounded end and would not have shown it. Against the budgeted eye the centre cannot move further than 4 points from the bounded end without losing the allowance from the unseen edge, so this needs either the cause of the movement or a cut-range rule that also watches the lock.

Not run: a testbench with a finite eye, a whole-design synthesis and placement, the equivalence check (the lock function changed), a relock at the full orbit.

## Lane lock search on the receiver of b55aaf9

The walking search of the section above (aab64fd, 7287a62, b173421 and 314b0f5) was applied to the receiver of b55aaf9 as 322b348, 3f7f2aa, 2014e30 and 15fc0c0. It sits beside the kept tag copies of b201123 and the split read compares of 5fa28c2 without a conflict in the RTL, and `git diff b173421 15fc0c0 -- rtl/link` is exactly the change from 8f4a279 to b55aaf9. The buffer-stage copies of fe1744b are not part of it.

At 15fc0c0 the link testbench passes (17,586 reads, reads fail from a delay of 8 bits, relocks after 1,935 and 1,921 crossings). The eye testbench (843 ps) locks at every phase. Every idle phase passes, and running phases 3 and 19 fail 39 and 5 of 300 reads on the CRC, as after the merge of main above, so `link_eye` stays a listed miss. arrival_sweep fails as described above.

### Cause of the arrival_sweep failure

The scan passed points beyond the bit edge of lane 4 of link 3, because the frames that judged them could not show a slip of that lane. A lane word of twelve equal bits reads the same after a slip of one bit when the bit beyond it is equal too, so the frame keeps its CRC. Empty candidates are zero. In the sender plan of arrival_sweep 77.4 to 77.9% of the data words of lanes 0 to 5 are 000 or fff, and a one-bit slip leaves the word unchanged in 59 to 74% of the data frames, depending on the lane and the direction of the slip. Lane 6 carries the bunch field and the CRC and always has edges. Four judged frames in a row without an edge are therefore common.

A probe in a copy of the top-level testbench (not committed) logged the lane words of every frame of link 3, the judged frames, the lane's point and the phase of the delayed data edges from the crossing-clock edge modulo 2,083 ps. The ECLK samples fall at phase 0 of that count, since the trigger PLL starts its output on the crossing edge. In the third step lane 4 was scanned upward from point 16:

| Point | Judged crossings | Lane 4 word of the judged frames | Result | Data edge phase in the 10 crossings of the point |
|---|---|---|---|---|
| 16 | 21,983 to 21,986 | 000, 48e, 000, 000 | pass | 2,056 ps |
| 17 | 21,994 to 21,997 | 000, 000, 000, 000 | pass | 38 to 50 ps |
| 18 | 22,005 to 22,008 | 000, 000, 000, 000 | pass | 78 to 123 ps |
| 19 | 22,016 to 22,019 | 000, 000, 000, 000 | pass | 103 to 198 ps |
| 20 | 22,027 to 22,030 | 000, 000, 000, 000 | pass | 178 ps |
| 21 | 22,038 to 22,041 | 000, 000, 000, 000 | pass | 250 ps |
| 22 | 22,049 to 22,052 | 000, 0d6, 000, 645 | fail | 323 to 408 ps |

The data edge crossed the sample between points 16 and 17, so the lane slipped by one bit from point 17 on. The frames that came while the lane moved or settled show it. Lane 4 words 30c (crossing 21,993), 5fe (22,004) and 02a (22,014) failed the CRC but were not judged, and the sync frame of crossing 22,020 showed the sync word one sample later than the recorded position. The downward scan passed points 8 to 0, so the range 0 to 21 was cut at point 0 and centred at 21 - 4 = 17, on the edge. After the lock the data edges of lane 4 moved between 1,973 and 75 ps with the ±100 ps drift, and the sync position went from 3 to 4 and back in step with it.

These were ruled out on the way:

- The arrival steps come at crossings 13,300, 16,800, 20,300 and 23,800, and the lane's sender edges moved only with the triangle drift (273 to 474 ps from the crossing edge modulo the bit).
- The delay cell sat at 4 taps per point at every logged crossing (tap 68 at point 17).
- The cut-range rule has the right sign (upper bounded, centre = upper - 4), and the downward scan ends at point 0 as b173421 intended.
- The judged frames come at least 10 ticks after the last MOVE pulse, and the frames that failed before them were real slips, not stale ones.

The old centre rule (10 points from the bounded end) hid the fault here. A bounded range on both sides can be widened the same way, so the fault is not limited to cut ranges.

### Fix

8e57065 lets a round count a point as good only after a telling frame, one that fails or whose word in the judged lane has a bit edge. Each lane registers that flag with its word and keeps a `told` flag per round. The controller ends a round with its fourth judged frame, or with the first frame after every active lane has told, and after 16 frames in any case. A lane that has not told by the end of the round fails the point, which can only narrow its range. Frames of random data always tell, so the link and eye testbenches give exactly the figures of 15fc0c0.

| Test at 680d111 | Result |
|---|---|
| `bash tb/units/run.sh link_rx` | pass, 17,586 reads, reads fail from a delay of 8 bits, relocks after 1,935 and 1,921 crossings, idle lock after 370 |
| `bash tb/units/run.sh link_eye` | listed miss: 24 of 24 idle phases pass (locks after 462 to 1,737 crossings), 22 of 24 running phases pass (locks after 1,255 to 2,035 crossings), phases 3 and 19 fail 39 and 5 of 300 reads on the CRC |
| `TOPTB_JOBS=3 sh tb/top/run.sh ci` | 18 of 18 scenarios and the host loopback pass, arrival_sweep included |
| `make lint` | pass |

The relocks of arrival_sweep take 2,361, 2,341, 2,502 and 2,481 crossings after the four steps (15fc0c0: 2,361, 2,401 and 2,202, after which the link dropped its lock at crossing 22,622 and took 2,841 crossings from the fourth step), against the limit of 2,700. Rounds on sparse traffic are longer, so the third relock uses 93% of the limit, and trigger_reset and clock_loss relock after 2,129 to 2,429 and 1,675 to 2,035 crossings. That margin is thin and is the cost of the fix.

### Timing out of context

The search change made seeds 3 and 4 miss 160 MHz on the read side, on a path that it does not touch. Two changes followed:

- b9f567a forms the read age for the staged and the stored entry side by side, as 5fa28c2 did for the compares (proved equal to 8e57065 with `flow/equiv/check.sh link_rx`, 3,293 equivalences).
- 680d111 moves the CRC-8 into the lanes. Each lane forms the CRC of its word placed at its frame bits before the word register, and the receiver adds the seven parts and tests for zero. The check from a lane word to `crc_buffer` had been 7 LUT levels (1.65 ns logic, 4.59 ns routing) and the only endpoint of seed 3 at zero slack. A throw-away Yosys miter proved that the parts add up to the CRC check for every frame, and it failed with the received bits of lane 6 taken one bit low. `flow/equiv/check.sh` leaves `crc_buffer` unproven, because its induction does not know that `word_check` holds the part of its word.
- 42f61dd names the entry at the read index (`stored`), because Icarus aborted on `entries[read_index].tag` in a process, so the four-state run had stopped at elaboration since 5fa28c2 (b55aaf9 included). Proved equal to 680d111 (3,413 equivalences). The four-state run passes again (1,414 clk_sys and 10,499 clk_host edges, no unknown control value).

`flow/link/ooc.sh SEED` on seeds 1 to 4, clk_sys in MHz:

| Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Logic cells | Flip-flops |
|---|---|---|---|---|---|---|
| b55aaf9 (recorded with 5fa28c2) | 160.98 | 167.70 | 172.68 | 161.79 | | |
| 15fc0c0, search applied | 174.22 | 170.62 | 180.02 | 180.67 | 1,866 | 1,211 |
| 8e57065, telling frames | 161.19 | 169.03 | 150.53 | 158.43 | 1,939 | 1,234 |
| b9f567a, read age | 170.50 | 173.64 | 160.00 (fail) | 169.29 | 1,938 | 1,234 |
| 680d111, CRC in the lanes | 170.13 | 168.32 | 168.21 | 176.87 | 1,975 | 1,290 |
| 42f61dd | 170.42 | 164.58 | 172.44 | 172.74 | 1,977 | 1,290 |

Worst clk_sys path of each seed at 42f61dd:

| Seed | Path |
|---|---|
| 1 | `round_end` > lane 5 `upper` reset |
| 2 | state > `centre_load` reset |
| 3 | lane 6 `timeout_fail` > lane 0 `jump` (Yosys merged the seven equal flops) |
| 4 | lane 2 `word_sync` > `write_entry` |

Seeds 3 and 4 of 8e57065 ran from `stage_tag` through the staged-read select into the `read_age` adder (6.64 and 6.31 ns). The CRC parts cost 56 flip-flops and 37 logic cells more than b9f567a. The telling-frame logic cost 73 logic cells and 23 flip-flops.

full_orbit (`sh tb/top/run.sh full_orbit`) passes at 42f61dd, the links locking 675 to 712 crossings after the trigger reset is released, as at b173421.

The unit testbenches had random frames only, so the fault was seen only in the top-level testbench. a4ef6ce adds the unit `link_sparse`, the eye testbench with ideal edges and 80% of the candidates empty. It passes at a4ef6ce (24 of 24 phases, locks after 1,975 to 2,515 crossings). On the receiver of 15fc0c0 it fails 3 of 24 phases: phases 2 and 5 do not lock within 2,700 crossings and phase 21 locks and then fails 189 of 300 reads.

arrival_sweep_full (24 steps, `sh tb/top/run.sh arrival_sweep_full`) passes at 42f61dd in 280 s. The whole-design synthesis of 42f61dd (`sh flow/synth.sh synth`) passes `flow/replicas.py`, the CRC result and its buffer copy on flops of their own in every link, and the boundary report (a listed miss) counts 1,536 nets that leave a region through logic and 627 that reach several regions.

`sh tb/top/coverage.sh` at 42f61dd (`TOPTB_JOBS=3`) passes the 18 CI scenarios again on the model with line coverage and gives 93.4% of the RTL lines (3,843 of 4,116), 94.6% in `rtl/link` (401 of 424).

Not run: a whole-design placement, a relock at the full orbit, a running sender whose candidates are all empty for many orbits (by the rule of 8e57065 the scan would then fail every point outside the checks and centre each lane at its start point). The relocks on sparse traffic leave 7% of the limit of 45 orbits in arrival_sweep and the link_sparse unit locks after up to 2,515 of 2,700 crossings, so a sparser sender or a wider eye may exceed it.

## The read side's copy of running

Run X seed 4 (3733804) missed clk_sys by 1.21 ns in link 1 on one path family, from `running` beside the lanes through `accept` into the reset of the frame register (`runs/full-size-pnr`, run X). `link_good` was the AND of `locked` and `running`, both at the lock state. The read side now forms it from the buffer's copy of the lock flag and a kept copy `running_read`, which takes the same next value as `running` from a combinational block outside the state process (ec165ba). `flow/equiv/check.sh link_rx` proves it equal to its parent (3,515 cells) and fails with the copy loaded from `running` instead of its next value. `flow/replicas.py` checks the four copies and fails on run X's netlist, which lacks them. Lint, the four-state run and the link testbench (17,586 reads) pass.

| Seed | clk_sys at 42f61dd | clk_sys at ec165ba |
|---|---|---|
| 1 | 170.42 MHz | 167.17 MHz |
| 2 | 164.58 MHz | 179.40 MHz |
| 3 | 172.44 MHz | 171.09 MHz |
| 4 | 172.74 MHz | 176.65 MHz |

The receiver takes 1,973 logic cells and 1,291 flip-flops out of context. It has not been placed in the whole design.

## Lock frame, idle lock without skew and the start-point walk

Three faults of the receiver were found with stimulus that the unit testbenches did not have, and each now has a unit of its own in `tb/units/run.sh`, which fails on the receiver of 4a0fb9e and passes on that of 79e8e98.

- `link_relock`. The write strobe was formed a tick ahead from the lock decision, so the sync frame on which the link locked was never written, and the read of tag ORBIT-1 raised `missing_frame` after every lock whose frame 0 was written before that read. With LINK_THRESHOLD 0 the link relocked on that event for ever. The strobe and its buffer and tag copies are now formed on every frame tick (34b3e16), since an entry written while unlocked is cleared by the valid clear. Before: `FAIL tb_ofu_link_eye relock over threshold 0: 4 of 6 phases fail`. After: `relock after 1976 to 2335 crossings`, no event.
- `link_idle_lock`. With no lane skew, a scan point in the jitter of a bit edge garbled every lane at once, and L_JUDGE took that for a sender that had started its orbit and restarted the lock on the same points (a2df854). The restart now needs a frame that passes its CRC without the sync word on most lanes, and a frame with neither sends the lanes back to their start points once before it counts. Before: 11 of 25 phases without lock at ±20 ps of jitter and none at the nominal phase. After: 25 of 25 phases lock in 349 to 438 crossings.
- `link_silence`. After a long silence every lane starts at point 4, and a failed check stepped across either end of 4 to 26 with a wrap of 24, so a lane with edges just above 4 and just below 26 walked between them for ever. After a failed check the wrap is now 22 (ee0d3f3), and the search time-out walk is unchanged. Before: the chosen case never relocked. After: 7 of 7 cases relock in 1,301 to 2,337 crossings, against the 2,700 of the specification's 45 orbits.

`link_eye` stays a listed miss, now on running phase 13 (9 of 300 reads fail the CRC) instead of phases 3 and 19, and every idle phase locks in 403 to 711 crossings (was up to 1,737). `link_rx` and `link_sparse` give the figures they gave before. `flow/equiv/check.sh link_rx` no longer applies, since the logic changed on purpose.

| Seed | clk_sys at ec165ba | clk_sys at ee0d3f3 |
|---|---|---|
| 1 | 167.17 MHz | 173.73 MHz |
| 2 | 179.40 MHz | 180.73 MHz |

The receiver takes 2,008 logic cells and 1,293 flip-flops out of context. The relock after a silence takes up to 2,560 crossings in stimulus outside the repository (84 phases, ±100 ps of drift), close to the limit of 2,700.

## The mask at the read side

Seed 4 of run AB (79e8e98) missed clk_sys by 0.444 ns in link 3, from `running_read` at the read side (98, 91) through a LUT placed beside the `mask_held` flop at (74, 45) and back into the frame register's reset at (97, 92). `mask_held` carried the LINK_CONTROL mask from the clk_sys registers and was placed between them and the link. The read side now takes a flop of its own, `link_usable`, that the mask resets and that loads the next lock and running values, so the frame clear, `frame_ok` and `masked` use no lock or mask term besides it (42fa039). In the synthesized netlist the mask flop of the registers drives only the reset of `link_usable` in each link, and the frame register's reset goes through three LUTs instead of four. `flow/equiv/check.sh link_rx` proves it equal to 636817c (3,516 cells) and fails with `link_usable` loaded from `running` instead of its next value and with the mask reset removed (2 unproven, `masked`). Lint, the four-state run and `link_rx`, `link_sparse`, `link_relock`, `link_idle_lock` and `link_silence` pass with the figures of 636817c, and `link_eye` prints the same lines.

| Seed | clk_sys at 636817c | clk_sys at 42fa039 |
|---|---|---|
| 1 | 173.73 MHz | 177.78 MHz |
| 2 | 180.73 MHz | 178.41 MHz |

The worst paths of both seeds run inside the lanes, from `round_end` into a lane's step adder. The receiver takes 1,999 logic cells and 1,293 flip-flops out of context. The input LUT of `link_usable` adds a path from the lock logic to the read side, one LUT deeper than that of `buffer_open`, which run AD is the first to place.
