# Pair matching and merge and sort, out of context at 160 MHz

We synthesized `ofu_match` and `ofu_sort` alone with Yosys (`synth_ecp5 -nowidelut`, the mapping of the
top-level flow) and placed and routed each with
`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 160 --seed N`, two seeds side
by side. The command is `flow/units/ooc.sh UNIT SEED`, which exits non-zero when the 160 MHz constraint
is missed. The sort was built with the unpaired tables of `model/weights/default.json`.

## Results

| Unit | Version | Mapping | LUT4 (logic + carry + RAM) | FF | Seed 1, MHz | Seed 2, MHz |
|---|---|---|---|---|---|---|
| ofu_sort | before, layers 1, 2+3, 1, 2+3 | wide LUTs | 5,028 (3,610 + 536 + 882) | 2,530 | 114.4 | not run |
| ofu_sort | one layer per tick | wide LUTs | 7,213 (5,795 + 536 + 882) | 3,408 | 173.2 | 169.9 |
| ofu_sort | one layer per tick | LUT4 only | 4,498 (3,080 + 536 + 882) | 3,408 | 154.4 | not run |
| ofu_sort | registered table index, tables moved to 4 EBR by Yosys | LUT4 only | 3,750 (2,908 + 536 + 306) | 3,614 | 159.2 | 163.3 |
| ofu_sort | as committed, tables in distributed RAM | LUT4 only | 4,483 (3,065 + 536 + 882) | 3,629 | 182.9 | 176.5 |
| ofu_sort | tables without `ram_style` (top-level commit), 4 DP16KD out of context | LUT4 only | 3,750 (2,908 + 536 + 306) | 3,614 | 159.2 | 163.3 |
| ofu_sort | key compare as a subtraction borrow, candidate item cleared through the flop reset | LUT4 only | 3,605 (2,699 + 600 + 306) | 3,614 | 159.5 | 156.8 |
| ofu_match | before, barrels 0 to 2 in one tick | wide LUTs | 5,485 (2,957 + 2,528 + 0) | 1,935 | 135.2 | not run |
| ofu_match | barrel 0 from the score order, two picks per tick | wide LUTs | 5,679 (3,151 + 2,528 + 0) | 1,938 | 146.1 | 148.8 |
| ofu_match | same | LUT4 only | 5,258 (2,730 + 2,528 + 0) | 1,938 | 148.3 | 147.3 |
| ofu_match | slot candidates selected a tick early | LUT4 only | 5,533 (3,005 + 2,528 + 0) | 2,117 | 139.1 | 151.1 |
| ofu_match | second pick formed for every outcome of the first | LUT4 only | 5,631 (3,103 + 2,528 + 0) | 2,117 | 140.7 | 134.0 |
| ofu_match | pair of barrel 5 joined in the feature stage | LUT4 only | 5,620 (3,092 + 2,528 + 0) | 2,139 | 152.2 | 148.5 |
| ofu_match | options kept as nets | LUT4 only | 5,799 (3,271 + 2,528 + 0) | 2,139 | 157.7 | 162.4 |
| ofu_match | taken mask also selected from options | LUT4 only | 5,923 (3,395 + 2,528 + 0) | 2,139 | 164.0 | 159.9 |
| ofu_match | barrel 0 masked out of all later windows and blockers | LUT4 only | 5,911 (3,383 + 2,528 + 0) | 2,139 | 149.0 | 152.4 |
| ofu_match | barrel 0 masked out of the later windows only | LUT4 only | 5,914 (3,386 + 2,528 + 0) | 2,139 | 159.9 | 164.9 |
| ofu_match | window of barrel 5 masked in s+3, gated by the pair count | LUT4 only | 5,828 (3,300 + 2,528 + 0) | 2,139 | 147.4 | 143.0 |
| ofu_match | as committed, pair-count gate of barrel 4 moved to s+4 | LUT4 only | 5,951 (3,423 + 2,528 + 0) | 2,133 | 167.8 | 166.8 |

The earlier runs used the wide-LUT mapping (PFUMX and L6MUX21), while the top-level flow maps to LUT4
only. In the sort the wide mapping folds the end of every key compare into each of the 72 record
multiplexers, which costs 200 LUTs per compare-exchange instead of about 80, so we now run both units
with `-nowidelut`.

## Merge and sort

The final stage now takes one compare-exchange layer per tick. The engine outputs and the head of the
pair queue form the fused records in the engine strobe tick, the sorter takes the next three ticks and the
merger the three after, and `out_strobe` follows `engine_strobe` by exactly 7 ticks. The pre-sort uses
one layer per tick as well (nine ticks), and its result is written into the top queue 14 ticks after the
match strobe. Group 2 of the pre-sort is held for one crossing window by a load-enabled register to meet
the output of the first merger.

With one layer per tick the sort layers have 0.6 to 0.8 ns of slack. The remaining miss at LUT4 mapping was
the table lookup, where the step select, the 128-entry read and the 8:1 read multiplexer made one path of
6.47 ns. We registered the read index one tick ahead, which moved the capture of the candidates one tick
later. Yosys then merged the index register into block RAM and gave the read a 4.26 ns clock-to-output,
so the tables carry `ram_style = "distributed"` to stay in distributed RAM, as planned, because the EBR
are taken by the engines and the buffers. The worst paths are now sort layers:

```
clk-to-q  0.40  0.40 Source merge_second.stage1_TRELLIS_FF_Q_29.Q
routing   1.22  5.17 Net merge_second.exchange_02.low_LUT4_Z_D[2] (45,14) -> (56,15)
setup     0.00  5.47 Source merge_second.stage2_TRELLIS_FF_Q_40.DI        (seed 1)
routing   1.06  5.37 Net merge_final.exchange_01.low_LUT4_Z_1_D[3] (48,8) -> (52,5)
setup     0.00  5.67 Source muons_TRELLIS_FF_Q_77.DI                      (seed 2)
```

The crossing queue is split into a pair queue, written at the match strobe, and a top queue, written when
the pre-sort ends and read three ticks after the engine strobe. Both have sixteen entries, which fit the
same DPR16X4 cells as the four entries before. The sort is now correct for any engine strobe from 12 to
48 ticks after the match strobe instead of only up to 21 ticks, and the testbench shows it at both ends
of that range and shows it failing at 11 and 49.

## LUT cost of the sort

The sort was recorded at 4,483 LUT4 against the estimate of 3,000. That figure had the unpaired tables in distributed RAM (882 RAM LUTs). Since commit 4740ba2 the tables carry no `ram_style`, because the top ties their write port off and Yosys cannot map a ROM to distributed RAM. Out of context the write port is live, so Yosys puts the four table copies into 4 DP16KD, which the resource plan does not give the sort. In the whole design they are ROMs built from LUTs.

Hierarchical synthesis (`synth_ecp5 -noflatten`, CCU2C counted as two LUTs) shows where the rest goes:

| Module | Instances | Before, each | After, each | After, all |
|---|---|---|---|---|
| sort_exchange | 32 | 100 (86 LUT4, 7 CCU2C) | 88 (72 LUT4, 8 CCU2C) | 2,816 |
| merger, first layer (keep the higher) | 12 | about 48 | about 48 | about 580 |
| pt_table, read side | 4 | 62 | 62 | 248 |
| ofu_sort in all | 1 | 4,670 | 4,274 | |

The compare-exchanges are 80% of the sort, and 72 of the 88 LUTs of each are the record multiplexers (36 bits to each output). That is the function, because every compare-exchange carries the full record with its key. The implementation cost was in the key compare. Yosys split `key(b) > key(a)` into a seven-cell carry chain and an equality tree of 14 more LUTs. Written as the borrow of a 15-bit subtraction it stays on one chain of eight cells. The first layer of the merger keeps its compare as written.

A second change clears an invalid or used candidate's item through the flip-flop reset instead of a gate on the table read (13 LUTs).

| Item | Before | After |
|---|---|---|
| Yosys LUT4 (logic + carry + RAM), out of context | 3,750 (2,908 + 536 + 306) | 3,605 (2,699 + 600 + 306) |
| TRELLIS_COMB after packing | 3,928 | 3,783 |
| Yosys LUT4 + 2 CCU2C with the tables as ROMs (write port tied off, as in the top) | 3,513 | 3,419 |
| TRELLIS_FF | 3,614 | 3,614 |

Both seeds of both versions end on the table read from the DP16KD, 4.26 ns from clock to output, then the read bypass and the item register (6.27 to 6.38 ns). The compare-exchange layers are not the limit. This path exists only while the tables are in block RAM:

```
clk-to-q  4.26  4.26 Source table_copy[0].barrel.lookup.entries.0.0.DOB2
routing   0.60  6.27 Net read_data[2] (18,15) -> (18,14)
ERROR: Max frequency for clock 'clk': 159.49 MHz (FAIL at 160.00 MHz)   (seed 1, 156.79 MHz on seed 2)
```

The sort stays above the estimate. The larger saving left is to share one sorter among the three candidate groups and one merger between the two pre-sort merges, since the pre-sort runs once per crossing and has ticks to spare. That changes the structure the specification describes (three sorters and two mergers) and was not tried.

## Pair matching

The old critical path was the greedy selection of barrels 0 to 2 in one tick, three picks in series of
about three LUT levels and 2.2 ns each, almost all of it routing:

```
clk-to-q  0.40  0.40 Source blocker_TRELLIS_FF_Q_12.Q
routing   1.27  7.10 Net pick[15] (52,11) -> (66,3)
setup     0.00  7.40 Source taken_early_TRELLIS_FF_Q_2.DI
1.69 ns logic, 5.70 ns routing
```

The stages are now:

| Tick | Work |
|---|---|
| s | window and score of the 36 combinations |
| s+1 | score order of the endcaps of every barrel, pick of barrel 0, windows of barrels 1 to 5 without that endcap |
| s+2 | picks of barrels 1 and 2 |
| s+3 | picks of barrels 3 and 4, slots of barrels 0 to 3, free window of barrel 5 |
| s+4 | pair-count gates, pick of barrel 5, slot assignment, candidates of each slot |
| s+5 | features and region into the outputs |

Each pick is a priority pick over the 6-bit mask of free endcaps in window, about three LUT levels. Two
picks in series still took 6.6 to 7.2 ns, so the second pick of each tick, and the taken mask after it,
are formed for all seven outcomes of the first (no pair, or endcap 0 to 5) and selected by the first
pick. The options carry the `keep` attribute because ABC otherwise rebuilt the serial chain. The rest
was removing one LUT level at a time from whichever tick was worst:

- A barrel with a free endcap in window always pairs, so the pair count and the slots are computed from
  the free mask, not from the pick.
- The slot candidates are selected in s+4, which takes the one-hot multiplexer out of the feature stage.
  The pair of barrel 5 joins its slot in s+5 through a 2:1 select, so its pick does not drive the slot
  multiplexers.
- The endcap of barrel 0 is removed from the registered windows of the later barrels (30 flip-flops).
  Masking the blockers too (180 flip-flops) made the fanout of pick0 the worst path.
- The free window of barrel 5 is registered in s+3, so pick5 starts from it. The pair-count gate of
  barrel 4 moved to s+4, where the count is a register. The gate is not needed earlier because barrel
  5 is closed whenever barrel 4 is.

The worst paths of the committed version are a pick followed by the selection of its options, or pick5
followed by the endcap multiplexer:

```
clk-to-q  0.40  0.40 Source blocker_third_TRELLIS_FF_Q_17.Q
routing   1.37  3.84 Net slot_endcap_TRELLIS_FF_Q_12_DI_LUT4_Z_1_D[1] (76,8) -> (81,16)
setup     0.00  5.96 Source late_endcap_candidate_TRELLIS_FF_Q_5.DI     (seed 1)
clk-to-q  0.40  0.40 Source window_ranked_TRELLIS_FF_Q_8.Q
routing   1.05  4.17 Net pick1[5] (57,16) -> (56,7)
setup     0.00  6.00 Source taken_second_TRELLIS_FF_Q.DI                 (seed 2)
```

About three quarters of each path is routing. The margin is 0.25 to 0.29 ns, and the two seeds of one
version differed by up to 12 MHz, so the unit should be checked again in the full design, where its
placement will be less free.

## Checks

The testbenches, vector files and scripts are kept in `build/units`, which is not committed. Every
script exits non-zero on a failure.

- `build/units/run_sort.sh`: the model vectors (3,000 and 2,000 random crossings and 2 directed ones)
  with the tables from files and written through the port, and with the engine strobe at 12 and 48
  ticks. All pass with the latency checked at 7 ticks.
- `build/units/run_zero_one.sh`: all 0-1 inputs of the sorter, the merger (combinational and at one
  layer per tick) and the whole 16-to-4 network. 65,577 cases pass.
- `build/units/run_match.sh`: 3,000 and 2,000 model crossings, latency 6 ticks, checked on all three
  held ticks. Both pass.
- `build/units/run_bad.sh` exits non-zero unless every check fails on its bad input: a miswired merger
  layer, corrupted expected muons and pairs, and the engine strobe at 11 and 49 ticks.

## Not done

- Only two seeds were run for each version. The match passes on both with little margin.
- The latency budget table of the specification still gives 5 ticks for the final sort and 1 margin
  tick, and the port list still says 5 ticks for `out_strobe` of the sort.
- The LUT counts stay above the plan estimates (3,000 for the sort and 4,800 for matching). In matching,
  2,528 LUTs are carry logic of the 36 window and score units. The cause in the sort is given under LUT
  cost of the sort.
- Out of context the unpaired tables land in 4 DP16KD, and their read limits the sort to 156.8 and
  159.5 MHz. Once the register block drives the table write port in the whole design, the same mapping
  will follow unless the tables are kept in distributed RAM.
- `ofu_out_link` was not run out of context. No run was made in the full design.

## Shared scorers and shared pre-sort

Pair matching shares its 18 scorers over two ticks (a8c6aa1, e65cf62), which put a 2:1 operand select ahead of every subtractor and missed 160 MHz (122.7 and 120.4 MHz, `runs/full-size-pnr`, Reductions after run F). Commits fd638ff to b9cc625 register the scorer distances and compare them with the latched windows in the tick that uses them, so the strobe tick holds the operand select, the subtractors, the absolute value and, in scorer 0 only, the score adder. The pass flag, the windows and the barrel selects are copied per endcap group and kept apart. Compares are written as `>=`, or as the sign of a difference one bit wider, because Yosys builds `a <= b` and `a > b` from the difference and a zero test of its sum bits (6 more LUT4 for 8 bits).

The sort (76e726c to 57ac429) runs one 4-key sorter over the three groups that the four table copies give on the three lookup ticks, and one merger on two of them and then on the result and the third. The pt tables are in four DP16KD with a forwarded write on the read edge, two pair-attribute selects serve the four pairs over two ticks, and the merger keeps the higher item by a subtraction borrow. The candidate top four still enters the top queue 14 ticks after the match strobe, and match strobes must be a multiple of three ticks apart.

| Unit alone (`flow/units/ooc.sh`) | TRELLIS_COMB | FF | DP16KD | Seed 1, MHz | Seed 2, MHz |
|---|---|---|---|---|---|
| ofu_match, 8723695 | 4,349 | 1,755 | 0 | 124.1 | 120.5 |
| ofu_match, b9cc625 | 3,676 | 1,947 | 0 | 167.0 | 164.8 |
| ofu_sort, 8723695 | 4,387 | 3,629 | 0 | 193.6 | 193.5 |
| ofu_sort, 57ac429 | 2,648 | 2,407 | 4 | 178.5 | 175.8 |

Seeds 3 and 4 give 165.3 and 160.8 MHz for matching and 178.8 and 168.1 MHz for the sort. Side-by-side Verilator runs of the old and new module showed no difference on any output on any tick: matching against ab377ef and 8723695 (three runs of 400,000 ticks, strobes 3 to 8 ticks apart, windows of 0 and the maximum, candidates at the window edges, 0 to 4 pairs), the sort against 8723695 (4.2 million ticks, match strobes a multiple of 3 ticks apart, writes aimed at the entries being read). Each caught faults planted in a copy. A SAT miter proves the scorer arithmetic and the order compare of matching equal to the old expressions. The matching, sort and sort-block testbenches, lint, the four-state run, `make top-test` and, for the sort, `make gate-smoke` pass.

Not checked: the strobe-tick path from the input port into scorer 0 is timed only in the whole design, and a bounded SAT check of the whole sort timed out at 900 s. The sort's worst path out of context is now the DP16KD clock-to-output plus routing (5.6 to 6.0 ns of 6.25 ns). Matching's copies depend on Yosys keeping the registers of `(* keep *)` processes apart.

## Select of the second merger operand

In run N of the whole design (15e0b35, seed 1, `runs/full-size-pnr`) merge and sort had 20 failing clk_sys endpoints, worst -0.39 ns. The worst ran from `match_delay[11]` at (28,89) through the select of `merge_second` and the first-layer compare of the pre-sort merger at (44,54) back to the merger's layer-1 multiplexer at (24,88) and its `stage1` register. The one tap selected all 144 bits of the merger's second operand (`match_delay[11] ? group_last : group_sorted`), and its loads were spread so far that the compare was placed away from both ends.

The second operand is now selected by eight kept copies of the tap (4c17e2e, written per item in ee87f9a so that Icarus can elaborate it), `second_key_select[k]` for the 14 key bits and `second_record_select[k]` for the other 22 bits of item k. Each copy is loaded from `match_delay[10]` with the reset of `match_delay`, so it equals `match_delay[11]` on every tick, and no tick is added. Registering `merge_second` itself would need the sorter's output a tick early, because group 1 leaves the sorter on the tick that the merger takes it.

`flow/equiv/check.sh sort 661fc9d` proves `ofu_sort` equal to 661fc9d (12,387 `$equiv` cells proven by `equiv_simple` and `equiv_induct`, kept copies merged on both sides first), and fails with 14 unproven cells when one copy is loaded from `match_delay[9]` instead. The synthesized whole designs of a9b7c8e and ee87f9a pass `flow/replicas.py` (`sort merger select and its copies, 9 of 9 copies on flops of their own`). With the keep attribute removed, in a throw-away copy of a9b7c8e, Yosys folds all eight copies into the tap and the check stops the synthesis:

```
replicas: sort merger select and its copies, 1 of 9 copies on flops of their own
replicas: sort merger select and its copies: u_sort.match_delay[10] and u_sort.second_key_select[0] share the flop u_sort.match_delay_TRELLIS_FF_Q_12
```

(The check names bits by their index in the net, so `match_delay[10]` there is `match_delay[11]` of the RTL, whose range starts at 1.)

Out of context (`flow/units/ooc.sh ofu_sort SEED` at 661fc9d and at ee87f9a, the endpoint lists from the same nextpnr command with `--post-route flow/timing/endpoints.py` and `OFU_CLOCK_PERIODS=clk=6.25`). The worst path of every run is still the DP16KD table read (5.6 to 5.9 ns), which exists only out of context, so the table also gives the worst path into the merger's `stage1`:

| Seed | 661fc9d clk | ee87f9a clk | Worst into `stage1`, 661fc9d | Worst into `stage1`, ee87f9a |
|---|---|---|---|---|
| 1 | 172.6 MHz | 172.6 MHz | 5.45 ns from `match_delay[11]` | 4.76 ns from a `second_key_select` copy |
| 2 | 172.5 MHz | 175.5 MHz | 5.50 ns from `match_delay[11]` | 4.95 ns from a `second_key_select` copy |
| 3 | 172.5 MHz | 170.2 MHz | 5.35 ns from `match_delay[11]` | 4.83 ns from a `second_key_select` copy |
| 4 | 169.0 MHz | 175.4 MHz | 5.26 ns from `match_delay[11]` | 4.91 ns from `group_sorted` |

The clk figures follow the table read and say little about the merger. a9b7c8e, whose netlist differs from ee87f9a's only in how the operand select is written, gave 178.8, 175.5, 174.4 and 176.3 MHz on the same seeds. The worst path into `stage1` is 0.3 to 0.7 ns shorter on every seed. The sort keeps 4 DP16KD out of context and goes from 2,407 to 2,415 flip-flops and from 2,644 to 2,645 logic cells.

The sort and sort-block testbenches, lint, the four-state run and the CI scenarios of the top-level testbench pass on ee87f9a. Not run: a whole-design placement and routing with the copies, so the -0.39 ns of run N is not yet re-measured.

## Two candidate inputs

Pair matching takes the aligned and the played candidates on two inputs, one of them zero for each link on the strobe tick, and forms their OR inside the operand selects, so each select bit stays one LUT4 behind the input registers (7b13521, 3fc589e). The first candidate copy takes the XOR of the two inputs, which equals the OR here. With the OR, Yosys shared a LUT between the copy and the selects and left 396 carry inputs two LUTs behind the inputs.

| Seed | 41dcdba (MHz) | 3fc589e (MHz) |
|---|---|---|
| 1 | 161.6 | 164.0 |
| 2 | 169.4 | 161.2 |
| 3 | 163.0 | **159.2** |
| 4 | 161.6 | 161.7 |

The mean falls by about 2.4 MHz and seed 3 misses the unit's 160 MHz. The worst paths are of the same kind as before (a first-copy flop or a pass flag, the operand select, scorer 0's subtractor and the score adder) with no added LUT level; the unit has 289 more LUT4 (2,404 against 2,115). Taking the first copy from the select outputs used fewer LUTs and placed worse (162.2, 160.2, 160.4 and 156.8 MHz). The one-LUT property of the selects was counted on the netlist with a script that is not committed. The matching testbench drives random words on both inputs on every tick without a strobe and has a run with the candidates split between the inputs; dropping the OR, reading the endcap operand live on the second pass, or taking the first copy from one input only each made it fail.
