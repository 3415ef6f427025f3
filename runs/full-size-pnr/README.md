# Whole design, place and route

The whole design was synthesized with `flow/synth.sh` (`synth_ecp5 -nowidelut`) and placed and routed with `flow/pnr.sh` (`nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/ofu_top.lpf --placer static`) on seeds 1 to 4 side by side, from a clean export of the commit named in each run. `make release` runs the same steps. No allow-fail or allow-unconstrained option was used, so nextpnr exits with an error when a clock misses, after routing and after writing its report.

## Run A, commit 4740ba2

The first run on the whole design. Synthesis took 13 minutes, and each seed about 45 minutes (static placement, 20 minutes of annealing refinement, 18 minutes of routing).

| Seed | clk_sys, MHz (120.0 required) | clk_host, MHz (125.0 required) |
|---|---|---|
| 1 | 58.7 FAIL | 145.9 |
| 2 | 57.8 FAIL | 143.5 |
| 3 | 60.1 FAIL | 159.9 |
| 4 | 59.7 FAIL | 148.9 |

| Resource | Used | Device | Share |
|---|---|---|---|
| TRELLIS_COMB | 64,818 | 83,640 | 77% |
| TRELLIS_FF | 43,218 | 83,640 | 52% |
| DP16KD | 112 | 208 | 54% |
| MULT18X18D | 156 | 156 | 100% |
| TRELLIS_IO | 61 | 365 | 17% |

Every seed fails clk_sys on the same path, the check word of the output link, which was computed over all 140 bits in one tick (19 LUT levels):

```
Info:   clk-to-q  0.40  0.40 Source out_bunch_TRELLIS_FF_Q_7.Q
Info:    routing  0.87  1.26 Net out_bunch[7] (7,65) -> (7,68)
...
Info:      logic  0.18  14.22 Source u_out_link.lane_word_LUT4_Z_5_C_LUT4_A_Z_LUT4_Z.F
ERROR: Max frequency for clock  '$glbnet$clk_sys': 58.73 MHz (FAIL at 120.02 MHz)
```

The slack histogram of seed 1 has a handful of endpoints below -2 ns (the check word) and a tail of several hundred between -2 ns and 0. The fix that followed, in commit bb4a81a, sums the check word in parts over the output ticks, with four LUT levels at most and the output latency unchanged.

The largest routed delays between the clocks were 1.34 ns from clk_host to clk_sys and 0.94 ns from clk_sys to clk_host (seed 1), within the bounds of the specification's clock-crossing table. The statement first written here, that nextpnr-ecp5 0.11 does not analyse hold time, was wrong: it does, and prints a hold count only when violations exist (`runs/hold-probe`). Read that way, the logs of runs A to C show no hold violation. The edge clocks (clk_edge) drive only IOLOGIC and are not timed by nextpnr, and clk_rx drives only the RGMII receive cells of the stub.

## Run B, commit bb4a81a

The same flow after the check word was pipelined, and with the placed netlist written (`--write`) for the picture below. Synthesis took 19 minutes on a loaded machine, and each seed about 45 minutes (20 minutes of annealing refinement, 17 minutes of routing).

| Seed | clk_sys, MHz (120.0 required) | clk_host, MHz (125.0 required) | Worst clk_sys slack |
|---|---|---|---|
| 1 | 98.2 FAIL | 187.1 | -1.85 ns |
| 2 | 92.2 FAIL | 152.2 | -2.52 ns |
| 3 | 99.4 FAIL | 184.3 | -1.73 ns |
| 4 | 94.2 FAIL | 188.6 | -2.29 ns |

Utilization is that of run A within 0.2% (64,916 TRELLIS_COMB, 78%). The failing endpoints are now a small tail: on seed 1 a few hundred of about 43,000 have negative slack, the worst at -1.85 ns. The critical paths are almost all routing, about 9 ns of routing against 1 ns of logic, on nets that cross the die:

```
seed 3: Source g_engine[0].u_engine.rst_sys_TRELLIS_FF_Q.Q
        routing 6.82 Net ... (14,29) -> (118,87)
        Sink   g_link[3].u_link_rx.lanes[0].lane.phase_TRELLIS_FF_Q_1.DI     10.06 ns
seed 2: Source g_link[3].u_link_rx.read_tag_TRELLIS_FF_Q.Q
        Sink   g_link[2].u_link_rx.state_TRELLIS_FF_Q_1.CE                    10.85 ns
```

Two causes are seen. The trigger reset leaves one flop (the last stage of its synchronizer) and drives every synchronous reset of the design, from the engines on the left to link 3 on the right. And `read_tag`, which is the same register in every link because it only copies `read_bunch`, was merged by synthesis into one flop that serves all four links, on both sides of the die. Commit 132143d gives each link, engine, matching and the sort its own kept copy of the reset, one tick behind rst_sys, and keeps the links' read registers apart.


## Run C, commit 132143d

The same flow with one kept reset copy per unit and the links' read registers kept apart.

| Seed | clk_sys, MHz (120.0 required) | clk_host, MHz (125.0 required) | Worst clk_sys slack |
|---|---|---|---|
| 1 | 110.1 FAIL | 173.9 | -0.75 ns |
| 2 | 111.1 FAIL | 190.4 | -0.67 ns |
| 3 | 87.2 FAIL | 187.3 | -3.13 ns |
| 4 | 106.3 FAIL | 160.4 | -1.07 ns |

Utilization: 64,421 TRELLIS_COMB (77%), 43,251 FF (52%), 112 DP16KD (54%), 156 MULT18X18D (100%), 61 I/O (17%). The largest routed delays between the clocks on seed 2 were 1.17 ns from clk_host to clk_sys and 0.94 ns from clk_sys to clk_host.

The reset and merged-register paths are gone, and three seeds improved by 11 to 19 MHz. On seeds 1 and 2 fewer than about a hundred endpoints fail. What limits each seed now:

```
seed 1: g_engine[2].u_engine.layer3.g_multiply[3].weight -> MULT18X18D -> product[3]
        routing 3.24 (35,62) -> (35,10), routing 2.38 (35,10) -> (35,52)          9.08 ns
seed 2: g_link[2].u_link_rx.frame -> candidates[153] -> u_match.score
        routing 3.71 (68,49) -> (30,81)                                              9.00 ns
seed 3: g_link[2].u_link_rx.state -> at_threshold -> sync_timeout -> state.CE
        routing 4.12 (116,15) -> (73,61), routing 3.04 (73,35) -> (117,15)          11.46 ns
```

- With every MULT18X18D in use, engine 2's layer-3 multiplier was placed 52 rows from its operand and product registers. The MULT18X18D's own input and output registers would leave one net outside the block.
- The candidates cross from the right-side link to matching in the middle of the die in one tick. The one margin tick of the latency budget can move from behind the sort to this boundary without changing the latency.
- The link's error-threshold and sync-timeout decisions run from its state register through the logic of the far lanes and back in one tick. They are control decisions that can be registered a tick earlier.

These are the next changes. The sentence first written here, that three well-founded attempts had missed clk_sys, was wrong: runs A and B removed defects of the first integration, and run C is the first run of a clean design, so no closure change had been tried. The three changes above were made before run D (commits 6239956 and b1cd530).

![Placement, run C, seed 2](placement_132143d_seed2.png)

Colours by unit: engines 0 to 3 blue, cyan, purple and magenta, links 0 to 3 red, orange, yellow and lime, matching green, sort maroon, the output link brown, and everything else grey. Each pixel block is one tile with at least one placed cell of that unit.

## Run D, commit 96958cf

The first run with every unit: the host port, registers and bridge, readout, spy and playback and trace capture beside the trigger path, and the three closure changes of run C (MULT18X18D input and output registers, the margin tick at the link-to-matching boundary, the link's decisions registered a tick earlier). `make release` from a clean export, synthesis 15 minutes.

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT4 before packing | 69,390 | 83,640 | 82% |
| TRELLIS_COMB | 80,702 | 83,640 | 96% |
| TRELLIS_FF | 57,609 | 83,640 | 68% |
| DP16KD | 172 | 208 | 82% |
| MULT18X18D | 156 | 156 | 100% |

The device is nearly full, and the placement shows it. The analytic placer ends with 13% of the logic cells still overlapping, and legalization adds 39% to the wirelength (seed 2: 757,771 before, 1,054,967 after), against 10% in run C (583,521 after). After annealing the wirelength is 843,000 to 866,000 on the four seeds, about 45% above run C. The placer's timing estimate after placement:

| Seed | clk_sys, MHz (120.0 required) | clk_host, MHz (125.0) | clk_rx, MHz (125.0) |
|---|---|---|---|
| 1 | 59.7 | 78.5 | 116.2 |
| 2 | 70.2 | 74.2 | 100.1 |
| 3 | 75.1 | 70.0 | 108.1 |
| 4 | 68.4 | 85.1 | 123.8 |

In run C the same estimate was 87.3 MHz for clk_sys and 204.5 MHz for clk_host on seed 2, and routing gave 111.1 and 190.4 MHz. The slack histogram of seed 2 has several thousand endpoints below zero, spread over every unit, not a tail of a few paths. clk_host, which met its clock by 50% in run C, now misses too, so the cause is the density, not a path of one unit.

The router (nextpnr's first router, as in runs A to C) started from about 338,000 arcs on every seed. After 90 to 100 minutes it still had 198,000 to 207,000 arcs to route (seed 1: 338,221 to 197,815 after 5,686 s; seed 2: 338,053 to 206,724 after 5,877 s), with the share of ripped-up arcs rising, while run C routed its 254,000 arcs in 20 minutes. The run was stopped before routing ended: it has no post-route Fmax, no hold count and no crossing check, and `flow/pnr_summary.py` would fail on its logs for that reason.

The picture below is the placement of seed 2, made again with `--no-route` from the same netlist and seed (same legalized wirelength, 1,054,967, and the same timing estimate as in the run). The host-side units and the other logic shown in grey take most of the left half and the top rows of the die, and the four engines fill the right half.

![Placement, run D, seed 2](placement_96958cf_seed2.png)

HeAP instead of the static placer was tried on seeds 1 and 2 from the same netlist, because the legalization step was what lost the wirelength. It was worse: the legalized wirelength was 1.53 and 1.57 million at its ninth iteration, against 1.05 million for the static placer, and the runs were stopped.

What follows from this run: the design must be made smaller before placement can close any clock. The per-unit counts (README, Resources by unit) put the engines at 35,000 of 69,600 LUTs, and nextpnr packs the 69,390 LUT4 into 80,702 logic cells, 11,000 more. `flow/engine/chain_cost.sh` shows where they come from: 64 separate 12-bit adders of six CCU2C each (768 carry LUTs) pack into 1,026 logic cells, so every carry chain costs four cells more than its CCU2C. The engines build their adder trees from about 500 short chains each (192 `ofu_carry_add` and 256 `ofu_row_pair_add` per engine), which accounts for about 2,000 cells per engine (an engine is 8,749 LUTs by synthesis and 10,744 cells out of context) and for most of the 11,000. Fewer, longer chains in the engines' adder trees, and the fabric multipliers where their structure rather than their function costs LUTs, come before the next full run. A floorplan (the engines at their MULT18X18D and EBR columns, the host port beside the PHY bank) is the change after that.

## Run E, commit 514d272

Run D lost 11,000 logic cells in packing. Reading nextpnr's packer showed why: a CCU2C chain whose carry input is tied to a constant gets a feed-in CCU2C, and a chain whose last carry output is connected, even to a net that nothing reads, gets a feed-out CCU2C, so every chain of the design cost two extra slices. Two changes remove both without touching the RTL:

- `flow/carry/carry_heads.v` rebuilds every chain head with a constant carry input after `synth_ecp5`. The first half of the head produces its carry from A0 and B0 alone, with its table held at zero so that the carry input is ignored and left undriven, and its sum moves to a LUT4 beside the chain. `flow/carry/check.sh` proves with a SAT miter that the map leaves every adder kind of the design equal to the netlist before it (additions, subtractions, increments, both compares and the engine's own carry adders), with the undriven inputs taken as unknown, and that two wrong maps fail the proof.
- `flow/carry/carry_ends.py`, a pre-pack script of every nextpnr run, disconnects carry outputs that drive nothing.

`flow/engine/chain_cost.sh` shows the effect on 64 separate adders of six CCU2C: 1,026 logic cells before, 834 after (768 carry LUTs and one LUT4 per chain). On the whole design:

| | Run D (96958cf) | Run E (514d272) |
|---|---|---|
| LUT4 before packing (logic, carry, RAM) | 69,390 | 71,440 |
| TRELLIS_COMB after packing | 80,702 (96%) | 72,099 (86%) |
| TRELLIS_FF | 57,609 | 57,609 |
| DP16KD, MULT18X18D | 172, 156 | 172, 156 |

`make release` from a clean export, synthesis 13 minutes, four seeds side by side with the static placer and nextpnr's first router:

| Seed | Legalized wirelength | Wirelength after annealing | Placement estimate clk_sys, clk_host, clk_rx (MHz) |
|---|---|---|---|
| 1 | 1,078,728 | 886,980 | 71.3, 68.8, 108.5 |
| 2 | 962,958 | 821,666 | 76.4, 87.4, 104.7 |
| 3 | 966,579 | 835,455 | 69.6, 71.5, 124.1 |
| 4 | 996,866 | 843,175 | 68.3, 76.3, 105.2 |

The placement is a little better than run D (seed 2: 76.4 against 70.2 MHz for clk_sys, 87.4 against 74.2 MHz for clk_host), but the router again does not converge. All four seeds started from about 326,800 arcs. After 70 to 90 minutes they still had 201,000 to 207,000 arcs to route on seeds 1, 2 and 4 and 154,000 on seed 3, with the ripped-up share rising, against 20 minutes for the whole of run C. Seeds 1, 2 and 4 were stopped there to free the machine, and seed 3 was left running (see below).

nextpnr's second router was tried on seed 2 from the same netlist, because the first router's slow convergence looked like congestion. It does not converge either: the overused wires went from 130,608 in its first iteration to 73,441 in its third and then stayed between 65,000 and 67,000 (iterations 4 to 6, about two minutes each). The placement is not routable as it stands, with either router.

What the placement looks like, from the placed netlist of seed 2 (`--no-route`, same netlist and seed): 4,300 nets reach more than 40 tiles from their driver and 100 reach more than 120. The widest, grouped by register:

```
clk_host  156 tiles, 112 loads  g_engine[0].u_engine.data_q[*]     weight write data, one register set for all 112 weight EBRs
clk_host  127 tiles, 112 loads  g_engine[0].u_engine.address_q[*]  weight write address
clk_host  120 tiles,   7 loads  event_read_address[*]              event FIFO read address, its four EBRs far apart
clk_sys   148 tiles,  11 loads  g_engine[*].u_engine.layer2.word[*] layer 2 weights, engine spread over the die
clk_sys   134 tiles, 210 loads  u_sort.match_delay[*]              strobe taps enabling the sort's wide registers
clk_sys   125 tiles, 1029 loads rst_engine[*]
clk_sys    96 tiles, 543 loads  g_engine[*].u_engine.layer1.bias_phase[*]
clk_sys    90 tiles, 510 loads  match_strobe
```

Synthesis had merged the four engines' identical write-port registers into one set, so a single register drove all 112 weight memories. The fixes that followed are in the next commits: every engine keeps its own copy of the write port and each layer's memories take a second one, with the requested bank delayed by the same two stages so that a swap can never overtake a write (aaefdd2), and the layer 1 bias phase is kept as one copy per segment group (19df376).

The engines themselves are spread over most of the die (layer 2 weight registers 148 tiles from some of their multipliers), so the floorplan that run C called for was tried on seed 2: `flow/floorplan.py` puts each engine in its own quarter of the die, which holds exactly 39 MULT18X18D and 52 EBR sites. Neither placer could use it. The static placer did not finish its strict legalization in 30 minutes (68,081 cells) and was stopped, and HeAP stopped with "Unable to find legal placement for cell '$PACKER_GND'". The floorplan script stays in `flow/` and is not used by `make release`.

This run has no post-route figures, so it has no Fmax, hold count or crossing check per seed, and `flow/pnr_summary.py` fails on its logs for that reason. The best routed clk_sys figure stays 111.1 MHz (run C, trigger path only).

The picture is the placement of seed 2 (`--no-route`, from a synthesis of the same sources with the build identification of the working tree). Engine 0 (blue) holds the upper right, engine 1 (cyan) the lower right, engine 2 (purple) the upper left and engine 3 (magenta) the middle, but each reaches into its neighbours, and the host-side units and other logic in grey are spread through all of them.

![Placement, run E, seed 2](placement_514d272_seed2.png)

### Placement after the write-port and bias fixes

The RTL of 19df376 (write-port copies and bias copies, 58,418 FF) was synthesized and placed on seed 2 without routing, as a check of the fix and not as a release run. The weight write nets now reach 95 tiles at most (the per-layer copies, 11 loads each) instead of 156, nets longer than 40 tiles fell from about 4,300 to 3,687 and nets longer than 120 tiles from 100 to 7. The placement estimate moved little: clk_sys 73.6 MHz, clk_host 80.0 MHz, clk_rx 123.3 MHz (run E seed 2: 76.4, 87.4 and 104.7 MHz; the same seed on the same netlist without routing gave 71.5, 57.9 and 129.0 MHz, so the estimate varies by more than the fix moves it). The widest clk_sys nets are now the sort's strobe taps (144 tiles, 217 loads), `rst_sys` (134 tiles), the match strobe (119 tiles, 510 loads) and the engines' weight and operand registers, which again point at the spread of the placement rather than at one unit.

Seed 3 of run E was left routing with the first router until it was stopped. It had 126,890 arcs left after 10,188 s (2.8 hours) and was stopped there. `make release` then failed, as it must, on the missing reports and crossing dumps of every seed.

## Run F, commit 7047bdf: where the placement does not route

Run E showed that the router does not converge but not where. Run F places one netlist several ways and routes each with nextpnr's second router and its congestion heat maps (`--router2-heatmap`), to find the congested area and what a floorplan can do about it. The netlist was synthesized with `flow/synth.sh` from the RTL of 7047bdf, which is also the RTL of every later commit up to this record: 72,190 TRELLIS_COMB (86%), 58,415 TRELLIS_FF (69%), 172 DP16KD, 156 MULT18X18D and 292 TRELLIS_RAMW. These are diagnostic runs with `--timing-allow-fail`, not release runs, and each was stopped once its router had settled.

Each variant is one call of `flow/congestion.sh`, after `flow/synth.sh f` has written the netlist to `build/f`:

```
OFU_FLOORPLAN=0 sh flow/congestion.sh f none 2 static          # no floorplan
sh flow/congestion.sh f quarters 2 static                       # flow/floorplan.py, one engine per quarter
OFU_FLOORPLAN_EXTRA=spy,readout_upper sh flow/congestion.sh f side_upper 2 static
OFU_FLOORPLAN_EXTRA=spy,readout_lower sh flow/congestion.sh f side_lower 2 static
OFU_FLOORPLAN_EXTRA=spy,readout_upper,hub sh flow/congestion.sh f hub 2 static
sh flow/congestion.sh f heap_quarters 2 heap
OFU_FLOORPLAN_MARGIN=6 sh flow/congestion.sh f heap_wide 1 heap
```

The runs were made with these nextpnr options and region sets from scratch copies of the scripts, and the committed `flow/floorplan.py` prints the same cell counts per region (16,079, 16,059, 16,060 and 16,064 cells for the engines, 6,387 for the readout, 708 for each pair of spy memories, 15,692 for matching and the sort).

| Variant, seed 2 unless noted | Legalized wirelength | After annealing | Placement estimate clk_sys, clk_host, clk_rx (MHz) | Overused wires, router2 iterations 3, 4, 6 and last |
|---|---|---|---|---|
| `none`, static placer | 985,857 | 850,522 | 73.6, 80.0, 123.3 | 68,282, 60,647, 59,481, 62,486 (iteration 7) |
| `quarters`, static placer | 883,379 | 766,308 | 58.9, 85.4, 105.2 | 61,922, 53,382, 50,077, 51,359 (iteration 7) |
| `side_upper`: quarters, readout in the upper right, spy of links 2 and 3 on the right, of links 0 and 1 on the left | 938,252 | 765,765 | 63.1, 89.5, 93.1 | 63,325 at iteration 3, stopped |
| `side_lower`: as `side_upper` with the readout in the lower right, also once with `--no-tmdriv` added to the nextpnr line | not reached | | | strict legalization unfinished after 30 minutes, stopped |
| `hub`: as `side_upper`, with matching and the sort in x 32 to 95, y 16 to 56 | not reached | | | strict legalization unfinished after 24 minutes, stopped |
| `heap_quarters`: HeAP, quarters | 1,037,277 | 822,563 | 82.8, 70.3, 126.7 | 76,755, 71,301 at iteration 4, stopped |
| `heap_wide`: HeAP, seed 1, quarters widened by six columns | 1,040,065 | 809,884 | 77.6, 69.7, 121.0 | 70,326, 63,944, 64,504 (iteration 6) |

HeAP with the floorplan now legalizes, with `--placer-heap-cell-placement-timeout 0`, where run E stopped at the placement of `$PACKER_GND`, but it stays 15% to 20% above the static placer in wirelength and in overuse. The floorplan of `flow/floorplan.py` cuts the wirelength by 10% and the overuse by about 16%. Regions for the readout and the link-side spy memories add nothing, and with a readout region in the lower right, or a region for matching and the sort in the middle of the die, the static placer's strict legalization did not finish.

The second router settles between iterations 4 and 6 and then rises again in every variant, at about 50,000 overused wires at best, against the 326,800 arcs of the design. Its heat maps (`flow/congestion_png.py`, drawn at the same scale) show where:

![Overuse, no floorplan, iteration 6](congestion_7047bdf_seed2_iter6.png) ![Overuse, engine floorplan, iteration 6](congestion_7047bdf_seed2_floorplan_iter6.png)

```
no floorplan, overuse in blocks of 8 x 8 tiles (rows y, columns x 0 to 127), iteration 6
y  64   112   365  1065  1503  2425  1755  1257   822  1036   984   934   384   280   324   373    74
y  72   122   373  1308  2533  2930  2521  1467  1185  1432  1220   974   463   325   476   262    56
y  80    68   359  1540  2533  2568  2335  1691  1391  1052   725   662   473   300   397   288    41
```

The worst area is the band from y 56 to 88 on the left half, between the MULT18X18D row at y 58 and the EBR rows at y 70 and 82 (the device has multiplier rows at y 10, 34 and 58 and EBR rows at y 22, 46, 70 and 82). Without a floorplan that block, x 16 to 64 and y 64 to 88, holds 14,238 logic cells: more than half of matching (3,839 of its logic cells and 1,038 of its flip-flops), a third of the sort, most of the readout, the spy memories' logic and the output link, beside 46 of the 60 EBRs that are not the engines' (spy, readout ring and event FIFO). The nets with the most overuse are the same with and without the floorplan: matching's inputs (`candidates`, `u_match.candidates_first`, 6.3% of the overuse), the engines' weight and product buses (`layer1.word`, `memory_data`, `layer2.word`, `layer2.product`, 11.3%) and the readout's input words.

The band is only the peak. The router's count of wires by type shows the general routing nearly full over the whole die, even in the floorplanned run:

| Wire type (iteration 6, floorplan) | Wires | Used | Overused |
|---|---|---|---|
| H02 | 191,008 | 75.9% | 8,010 |
| V02 | 192,000 | 77.5% | 12,366 |
| H06 | 95,504 | 65.4% | 6,271 |
| V06 | 96,000 | 69.8% | 4,273 |
| H01, V01 | 68,604, 47,500 | 55.3%, 72.1% | 3,793, 2,679 |

and the placement fills the slices: `flow/slice_usage.py` counts 40,191 of the 41,820 slices with at least one cell (96.1%) in the placement without floorplan, where the 72,190 logic cells would fill 36,095 slices if every slice held two. By unit:

| Unit | Slices | Logic and RAM-write cells | Flip-flops | Slices with flip-flops only | Slices not full |
|---|---|---|---|---|---|
| engine layer 1 (four engines) | 12,801 | 24,150 | 19,262 | 282 | 4,927 |
| engine layer 2 | 5,723 | 9,941 | 8,707 | 341 | 2,524 |
| link receivers | 3,927 | 7,512 | 4,621 | 69 | 2,300 |
| matching | 2,650 | 5,115 | 3,654 | 23 | 1,206 |
| trace capture | 2,468 | 4,381 | 3,431 | 94 | 1,230 |
| sort | 2,254 | 4,374 | 3,695 | 69 | 665 |
| readout | 1,903 | 3,097 | 2,959 | 186 | 929 |
| clk_host registers and bridge | 1,678 | 2,712 | 2,593 | 144 | 840 |
| clk_sys registers | 1,375 | 2,323 | 2,213 | 88 | 549 |
| network layer and readout sender | 1,080 | 1,886 | 1,517 | 47 | 557 |
| engine layer 3 | 817 | 1,337 | 1,052 | 85 | 493 |
| other units and top-level logic | 3,515 | 5,654 | 4,711 | 322 | 2,101 |

What this decides: the design does not route because it is too large for the routing of the device, and no floorplan we tried changes that. Run C routed 64,421 logic cells (77%) in 20 minutes; this netlist has 72,190 and its demand sits at three quarters of the short wires everywhere. The floorplan of `flow/floorplan.py` is worth keeping, because it removes a tenth of the wirelength, but the next full run needs a smaller design first, by about the 8,000 logic cells between the two. Candidates, none of them done or measured yet:

- The weight memories' output registers (DP16KD `REGMODE_B = "OUTREG"`) in place of the fabric register behind each of the 112 weight EBRs, which removes 3,936 flip-flops and as many nets from the EBR rows. Yosys does not put a register into the DP16KD, the installed Yosys has no simulation model of the block, and our own DP16KD model covers `NOREG` only, so both need work. In the 36-bit mode half of the read word leaves on the A side, whose output register is clocked by CLKA (the host write clock here) unless the block routes it otherwise, and nothing we have documents which, so that must be settled first.
- Sums of two layer-2 products inside the DSP slice (ALU54B), which would halve the product nets that leave the multiplier rows. nextpnr-ecp5 0.11 support of ALU54B and its routing was not tried, and there is no simulation model.
- One shared sorter and merger for the unpaired pre-sort (about 1,000 LUTs, `runs/match-sort-ooc`).

Synthesis without `-nowidelut` was also tried on the same sources, as a cheap way to fewer cells. It gives 39,747 LUT4 against 39,722 and adds 3,008 PFUMX and 53 L6MUX21, so it saves no logic cell and the flow keeps `-nowidelut`.

### First router on the floorplanned placement

Since the second router does not settle, the release flow's first router was run on the placement of `flow/floorplan.py` on seeds 1 and 2 (the `flow/pnr.sh` command of 7b2b429 without the bitstream step, same netlist). Seed 2's placement is the `quarters` placement above. The arcs left to route, against seed 3 of run E (no floorplan), which was the best seed of that run:

| Time | Seed 1, floorplan | Seed 2, floorplan | Run E seed 3, no floorplan |
|---|---|---|---|
| start | 328,132 | 327,978 | about 326,800 |
| 1,000 s | 201,061 | 209,433 | |
| 3,000 s | 143,927 | 166,653 | |
| 5,000 s | 116,683 | 146,713 | about 154,000 (70 to 90 minutes) |
| 8,000 s | 93,191 | 129,647 | |
| 10,188 s | | | 126,890 |

Seed 1 needs about half the time of run E to reach the same count, but its rate had fallen to about 5 arcs a second, with some 90,000 left. Both runs were stopped there, at 8,200 seconds of routing, without timing, hold or crossing figures. Placement estimates: seed 1 73.1 MHz for clk_sys, 75.9 MHz for clk_host and 103.5 MHz for clk_rx, seed 2 as the `quarters` row.

## Reductions after run F

Hierarchical synthesis of main at ab377ef (`flow/unit_counts.sh`) was repeated first and gives the same counts as the README table within a few cells. The units were then measured alone with `synth_ecp5 -nowidelut -noflatten` and the carry-head map.

Pair matching (a8c6aa1) now builds 18 of the 36 barrel-endcap scorers. Three scorers take barrels 0 to 2 from the input on the strobe tick and barrels 3 to 5 from a registered copy on the next tick, with the windows latched at the strobe, and each barrel's preference order keeps one compare per endcap pair without the window terms. The unit's latency of 6 ticks is unchanged.

| ofu_match alone | LUT4 | CCU2C | Logic cells | FF |
|---|---|---|---|---|
| ab377ef | 3,681 | 1,264 | 6,209 | 2,133 |
| a8c6aa1 | 2,769 | 670 | 4,109 | 1,755 |

A side-by-side simulation of the old and new module (600,000 ticks, about 191,000 strobes at least three ticks apart, random noise between strobes, windows of 0 and the maximum, candidates at the window edges, 0 to 4 pairs about 23,000 times each) showed no difference on any output on any tick, and failed with a broken compare planted in the new copy. The matching testbench, lint and the CI scenarios of the top-level testbench (`make top-test`, every scenario PASS) pass. With strobes closer than three ticks, which the stage contract excludes, the outputs differ from before. The first version did not elaborate in Icarus (variable indexes of a packed two-dimensional array in a function, and a vector driven both continuously and in a process), so the four-state run failed in CI. e65cf62 rewrites those two constructs; the matching testbench, lint and the four-state run pass on it, and the side-by-side simulation was not repeated for that rewrite. The scorers now have a 2:1 select ahead of their subtractors, and the out-of-context run of matching (`flow/units/ooc.sh ofu_match 1` and `2`, 160 MHz constraint) shows the cost:

```
seed 1: ERROR: Max frequency for clock 'clk': 122.65 MHz (FAIL at 160.00 MHz)
seed 2: ERROR: Max frequency for clock 'clk': 120.42 MHz (FAIL at 160.00 MHz)
seed 1: Info:         TRELLIS_COMB:    4353/  83640     5%
```

Before the change matching reached 166.8 and 167.8 MHz. The worst path of seed 1 (8.15 ns) runs from the `second_pass` flop through the operand select into the subtractor and then the window compare chain to `in_window`, two carry chains in one tick behind a select with fanout. This is a miss of the trigger path and is listed in the README. The fix is to register the selected operands, so that the tick of each half holds only the subtract and compare, and then to time it again.

The trace capture (4502012, ff6b038) keeps the 4:1 multiplexers only in the first stage of its selection tree. A quad or second-stage result that the higher select bits do not pick is cleared through the synchronous reset of its flops, decoded one tick ahead, so the later stages are OR gates. Its comparators reduce three-bit pieces first. ofu_trace alone goes from 4,475 to 4,185 logic cells (3,849 to 3,865 FF). A Yosys miter with SAT from an arbitrary state proves the old and new selection tree and comparators equal once the pipeline is full, a side-by-side simulation of the old and new ofu_trace (four seeds of 300,000 ticks, register traffic on both clocks, runs and resets of every domain) found no difference and caught a fault planted in a copy, and the trace testbench, lint and `make top-test` pass. Out of context (`flow/units/ooc.sh ofu_trace`) clk_sys, clk_host and clk_rx reach 163.2, 196.2 and 257.1 MHz on seed 1 and 199.2, 181.7 and 256.9 MHz on seed 2.

The CI pack of e65cf62 (matching only) gives 69,919 TRELLIS_COMB (83%) and 58,037 TRELLIS_FF, against 72,216 at 6a74652.

Measured only, nothing built yet:

| Unit | Now | Idea | Estimate |
|---|---|---|---|
| Sort | 4,286 cells | one sorter4 over the three candidate groups and one merger used twice, the groups formed by table copy, so the twelve-item capture registers go | 1,000 to 1,200 cells, 1,800 FF |
| Link lanes | 175 cells each, 28 lanes | start point as one bit (16 or 26) with constant check points, one shared ±1 adder for target and upper bound; the scan state itself must stay per lane because an idle sender scans all seven lanes together | 50 to 60 cells per lane, about 1,600 |
| clk_sys and clk_host counters | 38 counters of 33 cells and 66 FF | running and latched bases in distributed RAM with a pending count per event and one shared adder, the read adding the pending count at the read mux | about 300 cells and most of the 2,500 FF in the clk_sys block |
| Output link | 573 cells | shared XOR pairs in the check-word trees | 60 to 100 |
| Phase measurement | 804 cells | one shared adder for the constant multiplies of the scan states | not estimated |
| Engine layer 1 | 6,299 cells per engine | segment sums as two levels of carry-chain adders (`ofu_carry_add`) in place of the carry-save trees that Yosys builds for three and four operands | 368 cells per engine by synthesis, not simulated or timed |

The engine, where half the cells are, is close to its function cost: 54 fabric products in layer 1 and 10 in layer 2 at 79 cells each, with all 156 MULT18X18D in use. Forming the ten rotated feature words once for the layer-1 operands was tried in synthesis and is worse (9,362 against 9,202 cells per engine), because Yosys already merges the operand registers of multipliers n and n+10.

## Second round of reductions

Every unit of the trigger path and most of the host side were made smaller where the implementation, not the function, was the cause. Each change keeps the unit's latency and every output on every tick. Each was compared with the old unit in a side-by-side simulation that caught a fault planted in a copy, and its unit testbench, lint, the four-state run and `make top-test` passed on its branch and again on the merged main (3bde85e). The unit records give the details: `runs/engine-ooc` (attempt 10), `runs/match-sort-ooc`, `runs/link-ooc`, `runs/host-units-ooc`.

| Change | Commit | Logic cells | Out of context, clk_sys |
|---|---|---|---|
| Engine sums on carry chains, lane selects and accumulator clear folded into the chain LUTs | 379888c | 9,202 to 8,204 per engine | 159.3, 159.9, 162.4 MHz |
| Matching distances registered, windows compared a tick later, kept copies | b9cc625 | 4,105 to 3,576 | 167.0, 164.8 MHz |
| Sort on one sorter and one merger, pt tables in four DP16KD | 57ac429 | 4,387 to 2,648 (TRELLIS_COMB) | 178.5, 175.8 MHz |
| Link lane start point as one bit, one scan adder, CRC flags in LUT RAM | 01fd3df | 2,173 to 1,688 per receiver (TRELLIS_COMB) | 165.2, 162.8 MHz |
| Counters with a shared adder in a ring and de Bruijn low parts | 43352ed | 3,880 to 3,192 (TRELLIS_COMB) | 183.3, 176.4 MHz |
| Output link check-word groups, phase measurement shared multiply, constant compares bit by bit | 163c7ce, 538215f, ca650d0 | 573 to 474, 807 to 741, 1,896 to 1,823 | 202.0, 180.0, 170.3 MHz (seed 1) |
| Compare map ahead of `synth_ecp5` (`flow/compare`), proved by SAT on every compare kind | c9a049f | 377 on the whole design | |

Yosys builds `a > b` and `a <= b` from a subtraction and a zero test of all its sum bits, and puts a compare against a constant on a carry chain, so the compare map swaps the first into `b < a` and `b >= a` and writes the second as gates on each bit. `flow/compare/check.sh` proves 4,220 mapped compares in 272 SAT runs and fails on two wrong maps.

| Whole design, `make pack` | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|
| 6a74652 | 72,216 (86%) | 58,418 | 172 |
| 777337d (matching and engine) | 65,247 (78%) | 58,169 | 172 |
| 3bde85e (every unit change) | 60,815 (73%) | 56,893 | 176 |
| cf1503a (with the compare map) | 60,546 (72%) | 56,893 | 176 |

## Run G, commit 620b296b: smaller, and still not routed

`make release` ran from a clean export of 620b296b (`OFU_COMMIT=620b296b`), four seeds side by side with the static placer and the engine floorplan, beside diagnostic runs of the second router on the netlist of 3bde85e (`flow/congestion.sh`). The release synthesis gives 27,748 LUT4, 15,668 CCU2C and 56,896 FF. Placement finished on every seed, and the first router did not come near the end:

| Seed | Wirelength after annealing | Placement estimate clk_sys, clk_host, clk_rx (MHz) | Arcs left at 1,000, 2,000, 3,000 and 4,000 s of routing |
|---|---|---|---|
| 1 | 920,854 | 63.6, 71.2, 150.4 | 209,096, 197,392, 189,499, 184,979 |
| 2 | 929,389 | 64.8, 76.7, 127.8 | 223,479, 215,986, 209,753, 206,575 |
| 3 | 911,912 | 55.9, 82.3, 146.8 | 219,631, 204,946, 193,909, 186,287 |
| 4 | 849,709 | 57.7, 66.2, 127.0 | 206,711, 193,287, 184,517, 180,209 |

The router starts from 292,448 arcs. On the floorplanned placement of run F, seed 1 had 143,927 of 328,132 left after 3,000 s, 44%, where run G has 63% to 72% left. By 4,000 s the rate had fallen to about 4 arcs a second, and the four runs were stopped at about 4,200 s. `make release` then failed, as it must, on the missing reports and crossing dumps:

```
release: crossing check failed on seed 4
pnr_summary: cannot read build/release/report_seed1.json: [Errno 2] No such file or directory: 'build/release/report_seed1.json'
make: *** [Makefile:83: release] Error 1
```

So the design has no post-route Fmax, hold count or crossing check again, and clk_sys stays open at 111.1 MHz (run C). The placement estimates of clk_sys (about 64 MHz on every seed) are of the same kind as in run F and say nothing about the routed figure.

The design is 11,600 logic cells smaller than the netlist of run F and routes worse. To find out why, the RTL of 7047bdf (run F) was synthesized and placed again with today's tools and scripts, and the release RTL was also built once with the engine of 8723695 in place of the new one. All three were placed with `flow/congestion.sh NAME quarters SEED static`:

| Netlist | TRELLIS_COMB | CCU2C, chains | Legalization delta | Wirelength after annealing | Overused wires, router2 iterations 3 and 4 |
|---|---|---|---|---|---|
| 7047bdf (run F), seed 2 | 72,172 (86%) | 15,013, 2,789 | 265,185 | 778,315 | 63,301, 54,148 |
| 620b296b with the old engine, seed 1 | 64,462 (77%) | 13,596, 2,510 | 314,412 | 824,630 | 69,944, 65,362 |
| 3bde85e, seed 1 | 60,815 (73%) | 15,729, 2,753 | 435,461 | 856,354 | 73,803, 69,794 |
| 3bde85e, seed 1, no floorplan | 60,815 (73%) | | 506,692 | 936,527 | 77,881, 75,016 |

![Overuse, 3bde85e, engine floorplan, router2 iteration 4](congestion_3bde85e_seed1_floorplan_iter4.png)

The overuse peaks in the same band as in run F, from y 56 to 88 between the multiplier row and the EBR rows, but now across the middle and the right of the die as well. The run F netlist reproduces its record within 2% (766,308 and 61,922 at iteration 3 then), and its router again settled at about 50,000 overused wires (iteration 6) before rising. Overuse went up in almost every unit, not in one (router2 iteration 3, by net name: engines 53,565 to 66,700, readout 14,030 to 19,185, trace 9,859 to 12,640, clk_sys registers 3,000 to 5,357), so no single unit explains it. What changed is the shape of the netlist. Carry chains now hold 31,336 of the 60,546 logic cells (52%, against 42% in run F), there are 459 chains of nine or more CCU2C against 270, and the LUT4 count fell from 39,704 to 27,748. The static placer's strict legalization of the chains moves the placement more than one and a half times as far as in run F, and the wirelength after annealing is 10% higher with 16% fewer cells. The new engine alone accounts for about two fifths of the rise (824,630 with the old engine against 856,354), with 3,600 fewer cells. The flip-flop control sets did not change (1,192 against 1,200), and the LSR and CE nets are about as many as before.

What this decides: a smaller count of logic cells is not enough, because the carry chains that made the units smaller are rigid in placement and raise the wirelength. The next steps, none of them done:

- Keep short sums and compares in LUT4 where a chain saves fewer than about a third of its cells, and measure each unit's change with a whole-design placement, not by its count alone.
- The weight EBRs' output registers (`runs/ebr-outreg`): nextpnr times all 36 read bits of the engine's blocks from the read clock, and moving the 3,936 registers into the blocks is possible without a new tick. The half order of a 36-bit read is not settled (Yosys and nextpnr's lowering of PDPW16KD disagree), which matters to the design with or without the change.
- A placer that legalizes chains better. HeAP was 15% to 20% worse in run F, and on the netlist of 3bde85e with the engine floorplan (`flow/congestion.sh int2 heap_quarters 1 heap 80`) it did not get past its third iteration (legalized wirelength 1,336,051) in 80 minutes. No other placer option was tried.

Synthesis with `synth_ecp5 -abc9` (a scratch copy of `flow/synth.sh` on the RTL of d991c02) gives 27,765 LUT4 and packs into 60,611 logic cells against 27,748 and 60,553 with the default ABC flow, so the mapper is not where cells are lost and the flow keeps it.

## Run H: where the wire goes, what the placer does with it, and the reset copies

No release run. Diagnostic placements (`--no-route`, and `flow/congestion.sh` for the second router's overuse) of the netlists of 3bde85e (run G's diagnostic netlist), 2cd53b0 and fe917df, all with the static placer and the engine floorplan unless noted. The steps are in `flow/study` and were first run as scratch copies of the same commands; the rows for fe917df without the trace capture and with the trace region were repeated with the committed scripts (`sh flow/synth.sh STAGE`, then `python3 flow/study/cut_units.py build/STAGE/ofu_top.json OUT.json u_trace` and `sh flow/study/place.sh OUT.json PREFIX 1`, or `OFU_STUDY_REGIONS='trace:30:50:100:95:*:^u_trace\.' sh flow/study/place.sh build/STAGE/ofu_top.json PREFIX 1`; `flow/study/sites.py` writes the block RAM sites for `OFU_STUDY_SITES`, and `place.sh ... router2` gives the second router's overuse). The figures are nextpnr's wirelength after annealing (the half-perimeter sum that `flow/wirelength.py` reproduces exactly: 856,354 on the first placement below) and the second router's overused wires per iteration.

### Wirelength by unit

`flow/wirelength.py` on the 3bde85e placement of seed 1 (856,354):

| Unit | Placed cells | HPWL | Share | Nets | Mean per net |
|---|---|---|---|---|---|
| readout | 5,883 | 104,450 | 12.2% | 6,736 | 15.5 |
| engines 0 to 3 | 14,974 to 14,977 each | 83,600 to 99,114 each, 367,434 in all | 42.9% | 22,368 to 22,378 each | 3.7 to 4.4 |
| matching | 5,105 | 58,648 | 6.8% | 5,357 | 10.9 |
| trace capture | 8,042 | 44,071 | 5.1% | 8,282 | 5.3 |
| spy and playback | 2,948 | 39,077 | 4.6% | 3,189 | 12.3 |
| clk_host and clk_sys registers | 9,191 | 47,994 | 5.6% | 8,738 | 5.5 |
| sort | 5,090 | 23,866 | 2.8% | 5,212 | 4.6 |
| link receivers | 10,670 | 63,174 | 7.4% | 11,378 | 5.6 |
| link frames at the top level (`frame`) | | 17,707 | 2.1% | 336 | 52.7 |

The readout holds 5% of the placed cells and 12% of the wire. Its ring EBRs were strung along the EBR row at y 82 from x 24 to 98, because the engines take most of the sites of the rows at y 22, 46 and 70 and the static placer fixes the block RAMs early. Every word of the event FIFO is an OR of ten lane registers, one per ring unit, so the 341 `in_word` nets (mean 57.6) and the 144 `out_word` nets (mean 100.1) run between EBRs up to 74 columns apart. In the engines the largest groups are the MULT18X18D products of layer 2 (688 nets per engine, mean 17.2), the fabric multipliers' row pairs (2,052, mean 4.6) and the EBR read nets (984, mean 9.4). The trace capture, the readout, matching and the spy are each spread over 60 to 80 columns of the lower third of the die (10th to 90th percentile of their cells' x: 39 to 101, 63 to 118, 37 to 107 and 24 to 86).

### What the static placer does

On the same placement the analytic solution reached a wirelength of 624,952 at 9.9% overlap of the logic cells. The strict legalization of the 462 block RAMs and multipliers had added 272,061 before that, and the strict legalization of the 57,176 logic cells and chains added 435,461 (1,060,413), of which the final annealing at zero temperature recovers about a fifth (856,354). The legalization, not the analytic placement, is where the wire is lost.

### Placement changes tried

| Variant | Netlist, seed | Legalization delta (logic) | Wirelength after annealing |
|---|---|---|---|
| engine floorplan (the flow) | 3bde85e, 1 | 435,461 | 856,354 |
| readout EBRs in a region of rows 70 and 82, x 60 to 100 | 3bde85e, 1 | 539,972 | 933,555 (readout 126,257) |
| as above, and the spy EBRs by link next to the link banks, the trace EBRs in x 40 to 90 | 3bde85e, 1 | 517,509 | 913,705 |
| as above, and every readout cell in x 56 to 110, y 56 to 95 | 3bde85e, 1 | not finished | the strict legalization of the logic did not finish in 60 minutes |
| every DP16KD and MULT18X18D fixed where the first row's annealing left it | 3bde85e, 1 and 2 | 501,107 and 505,426 | 883,650 and 891,719 |
| engine floorplan (the flow) | 2cd53b0, 1 | 480,277 | 906,855 |
| the 112 weight EBRs with their output registers (`flow/ebr/absorb.py` limited to the engines, 3,936 FF fewer) | 2cd53b0, 1 | 521,363 | 944,192 |
| trace capture in x 30 to 100, y 50 to 95 | fe917df, 1 | 560,594 | 971,800 |
| trace capture in x 36 to 92, y 62 to 95, or in x 40 to 90, y 0 to 40 | fe917df, 1 | not finished | the strict legalization of the logic did not finish in 25 minutes |

Two netlists that differ by a few hundred cells (3bde85e and 2cd53b0) give 856,354 and 906,855 on the same seed, and the four seeds of fe917df below span 865,773 to 946,409, so a change of a few percent cannot be judged on one seed. None of the changes above is better than that spread. Regions for units other than the engines make the static legalizer slower or stop it, as in run F.

Other placers, on the 2cd53b0 netlist: the annealing placer (`--placer sa`) from scratch had a wirelength of 6,443,894 (floorplan) and 8,106,731 (none) after 85 to 90 iterations and 37 minutes, with the temperature at 0.0011, and was stopped. HeAP with a maximum density of 0.7 (`--placer-heap-beta 0.7`, the floorplan, no cell placement time-out) legalized its first iteration at 1,987,559 and did not finish its second in 30 minutes. A placement without the FREQUENCY lines of the LPF gave the same figures as with them, because the PLL parameters constrain the clocks as well. An attempt to anneal a finished placement again with a start temperature was not made: with the placed netlist as input nextpnr ran its refinement again (the netlist carries the static placer's setting), so that attempt is not a result.

### The design without one or more units

To find out how much smaller the routing demand must be, cells of whole units were deleted from the synthesized netlist of fe917df and the nets they drove were tied to zero (a scratch step; the logic that fed only those units stays, so the counts below are upper bounds). Each was placed on seed 1 and routed with the second router:

| Left out | TRELLIS_COMB | Legalization delta | Wirelength after annealing | Overused wires, iterations 1, 4, 8 and lowest |
|---|---|---|---|---|
| nothing (fe917df, seeds 1 to 4) | 60,614 (72%) | 422,928 to 566,734 (466,752 on seed 1) | 865,773 to 946,409 (889,055 on seed 1) | 121,509 to 127,763, 71,441 to 88,400, not reached (stopped after iteration 4 or 5), 71,441 (seed 3) |
| matching and sort | 54,401 (65%) | 387,752 | 738,880 | 101,464, 43,150, 43,795, 40,536 |
| trace capture | 56,531 (67%) | 176,221 | 668,133 | 97,157, 36,035, 32,478, 30,978 |
| spy and readout | 57,740 (69%) | 267,445 | 666,258 | 98,313, 34,594, 28,636, 27,786 |
| trace capture and spy | 55,545 (66%) | 175,599 | 576,667 | 88,037, 22,789, 11,389, 9,474 |
| trace capture, spy and readout | 53,657 (64%) | 91,749 | 506,905 | 77,816, 14,834, 3,829, 464 (iteration 29, rising after it) |

The second router's overuse fell to a minimum and then rose again in every row, so none of them is routed, and the first router was not run on them. The numbers say which units make the placement long. Leaving out the trace capture (4,300 logic cells, 5% of the wire it adds itself) takes about a quarter off the wirelength of the whole design, and the spy with the readout does the same, while leaving out matching and the sort (more logic cells, on the trigger path) takes off about a sixth. The three units that tap the trigger path take their inputs from every part of the die and are placed in pieces among the other units, so they cost far more wire than their own nets. Without all three the design almost routes (464 overused wires), at a wirelength close to the 583,521 of run C, which routed.

The trace capture was then split on the netlist of 2d2c374 (seed 1; the whole netlist gives 887,533 there, legalization delta 465,685). Without its multiplexer tree (`u_trace.u_select`, 3,594 cells) the wirelength is 749,068 (delta 204,053); without the rest of it (ports, capture, comparators, tap FIFOs and buffer, 3,797 cells) it is 837,879 (delta 405,178). The tree is the part that costs the wire: its first stage is eight 4:1 multiplexers per tap bit, and the placer puts them next to the taps, that is in every link and engine and beside the sort. Of its 51 tap groups, 32 are the link frames, which arrive from the four corners of the die.

![Placement of 2cd53b0, seed 1: trace capture red, spy orange, readout blue](placement_2cd53b0_seed1_taps.png)

### The rest of the design, routed

The netlist of 2d2c374 without the trace capture, spy and readout (`flow/study/cut_units.py ... u_trace u_spy u_readout`: 53,649 logic cells, 64%, 47,433 FF, 120 DP16KD, all 156 MULT18X18D) was placed and routed with the release options (first router, no allow-fail) on seeds 1 and 2. Both routed, in 470 s of routing on seed 2, and `flow/pnr_summary.py` on their reports gives:

| Seed | clk_host (125 MHz) | clk_sys (120 MHz) | clk_rx (125 MHz) | Hold violations | Wirelength after annealing |
|---|---|---|---|---|---|
| 1 | 123.2 FAIL | 107.8 FAIL | 194.4 | 0 | 474,875 |
| 2 | 149.6 | 111.8 FAIL | 209.1 | 0 | 486,204 |

The same netlist with the readout kept (without the trace capture and the spy only: 55,544 logic cells, 66%, 51,498 FF, 138 DP16KD) also routes on seeds 1 and 2, in 1,063 and 1,154 s of routing (wirelength after annealing 572,322 and 561,539):

| Seed | clk_host (125 MHz) | clk_sys (120 MHz) | clk_rx (125 MHz) | Hold violations |
|---|---|---|---|---|
| 1 | 125.8 | 112.8 FAIL | 148.3 | 0 |
| 2 | 126.6 | 104.3 FAIL | 190.3 | 0 |

So it is the trace capture and the spy, 10,654 cells between them, that the routing of the whole design lacks room for. Neither is the design: units are missing and nets that fed only them are left in. It is the first routed figure for the present trigger path, the host port, the registers and counters together, and the first routed figure of clk_rx. The worst clk_sys path of seed 2 runs from the `bc_reset` input flop on the left edge (0, 20) across 3.06 ns of routing to the timing unit at (60, 26), whose logic is spread down to (55, 64), and into the read-bunch adder (8.94 ns, 79% routing). On seed 1 it is the sync state of link receiver 1, whose logic is spread from y 6 to y 56 (9.27 ns, 84% routing), and the same path is the worst of seed 2 with the readout kept (9.59 ns: `word_sync` at (16, 11), `write_now` at (60, 27), back to the state flop at (21, 5)). Both are placement spreads of small units whose outputs go everywhere, not logic depth; the link receiver's path from the lane sync flags through `write_now` and `error_relock` to the state enable is the first candidate for another register. On seed 1 with the readout kept the worst path is the timing unit's `phase` (61, 27) into the output link's serializer reset at (4, 67), 4.54 ns of routing in one net (8.86 ns), so `phase`, like the strobes, wants a copy per consumer. The output link now has a copy of its own, compared with `phase` on every tick in the timing bench and checked by `flow/replicas.py`; it has not been placed.

Seed 2 was routed again with the crossing dump (`--post-route flow/crossings/dump.py`, same placement and figures) and checked with `flow/crossings/check.py`: every crossing row that has arcs in this netlist is within its bound (bridge, bank and run levels, snapshot number, receive FIFO pointers and counters, phase result, reset release, the 112 weight memories and the two FIFO memories), the rows of the deleted units have no arcs, and the check fails on the RGMII receive residual (-1.275 ns on all five inputs), as it does by construction (README, Known issues, Clock crossings):

```
4    bridge read data and result                           34     0    1.907    8.0        -      -  pass
13   receive counters and TRACE_LOST_RX                   128     0    0.782    8.0    1.038    2.0  pass
15   weight memories                                        0   112        -      -        -      -  pass
rgmii_rxd[0]$tr_io$IOL         0.250     0.050    59     1.525    -1.275  FAIL
crossing check: FAIL
```


### The reset copies

The wirelength listing showed `rst_engine[0]` as one net with 1,036 loads across the die (half-perimeter 212). The top level meant one trigger-reset flop per unit (four links, four engines, matching, sort), kept with `(* keep *)` on the variables. Yosys merged them into one flop, shared with the readout's `reset_seen`, and drove every copy's name from it. The power-on reset of clk_sys (2,480 loads in the clk_sys registers and the readout) was a single flop as well. fe917df makes each copy a scalar in a kept process, splits the power-on stage between the clk_sys registers and the readout, and adds `flow/replicas.py` to `flow/synth.sh`, which fails the synthesis when a copy shares a flop (it fails on the netlist of 2cd53b0 with nine of the ten copies on one flop). Lint, the four-state run and `make top-test` pass. The netlist has 97 flip-flops and 17 LUT4 more (56,993 and 27,768): besides the copies themselves, registers inside the engines that follow the reset had been shared between engines (2cd53b0: 7,282 flip-flops in engine 0, 7,264 to 7,267 in engines 1 to 3), and each engine now has its own (7,287 or 7,288). The second router's overuse on the four seeds of fe917df (table above) is as high as on 3bde85e (73,803 and 69,794 at iterations 3 and 4), so the copies do not change the routability, as expected of a few nets. The strobes `match_strobe` (474 loads in the four engines and the sort), `read_strobe` (424 in the four links) and `match_in_strobe` (428 in the readout and matching) spanned the die as well; 2d2c374 gives each consumer unit its own flop, checked by the same script and compared with the original strobe on every tick in the matching and timing benches. That netlist has 57,345 flip-flops (352 more), because registers that Yosys had shared between units through the single strobes (281 in matching, 64 in the spy) are now per unit. Placed on seeds 1 and 3 it gives 887,533 and 865,671, and the second router's overuse falls to 71,163 and 67,517 (iterations 4 and 5) and then rises, about as before.

### What this decides

The whole design does not route because the units that tap the trigger path (trace capture, spy and playback, readout) spread over the die among the trigger path's units and the static placer's legalization of the 72% full device then moves the placement far. No placement setting or region tried here changes that, and the annealing and HeAP placers are too slow or stop on this design. With the readout kept and the trace capture and spy left out the rest routes (above), so the next step has to take wire out of the trace capture and the spy first. Candidates, none of them built except where a result is given:

- The trace capture's multiplexer tree, which alone adds about a sixth to the wirelength. One register per tap bit ahead of the tree, so that the eight-way fan-out of each tap could happen beside the tree, was tried as a synthesis-only experiment on 2d2c374 (414 flip-flops more, not simulated, not committed): the placement got longer, 928,108 and 940,601 on seeds 1 and 3 against 887,533 and 865,671, and the trace capture stayed spread over 60 columns. The link-frame taps (32 of the 51 groups) taken from the frame registers that matching, the readout and the spy already share, instead of from the four receivers, was tried the same way (it would change what the trace sees, a tick later and held for the crossing): 926,591 and 907,967, also longer. So neither where the taps come from nor a register in front of the tree keeps the tree together; what is left is a smaller tree (fewer cells to spread) or a placer that legalizes without spreading the rest.
- The readout's ring of 14 block RAMs in one place, with the lane gating next to them, which needs a placement that the static legalizer accepts or fewer, wider reads.
- Spy memories next to their links.

Short sums back in LUT4, the next step that run G proposed, is not where the wire is: of the 15,668 CCU2C, 13,184 are in the engines' chains of five and nine cells (multipliers and segment sums), and the short chains outside the engines are about 1,000 CCU2C.

## Run I: the wired trace selection, and what the tap units cost after it

No release run. Diagnostic placements with `flow/study/place.sh` (static placer, engine floorplan) and, on the later netlists, `flow/pnr.sh` with the release options and the first router. Every netlist comes from `flow/synth.sh` on the commit named. The figures are nextpnr's wirelength after annealing, and one seed moves it by about 5%, as in run H.

### The trace selection

Run H found the trace capture's crossbar (13 4:1 multiplexers per output bit, eight loads on every tap bit) to cost a sixth of the wirelength. 232ae4c wires output group ``o`` to the tap groups of residue ``o`` modulo 8 only (specification, Trace capture), so that every tap bit has one load and the tree is two 4:1 multiplexers and an OR per output bit. The groups that can no longer be shown together are listed in the specification and in the README's known issues.

| Netlist | LUT4 | FF | Seed 1 | Seed 3 |
|---|---|---|---|---|
| c86a1f0, crossbar | 27,833 | 57,347 | 880,959 | 948,310 |
| 232ae4c, wired selection | 25,906 | 56,338 | 733,357 | 744,970 |

On seed 3 the strict legalization of the logic now adds 216,986 (run H: 422,928 to 566,734), while that of the 462 block RAMs and multipliers still adds 334,674. The second router on the same placement (`place.sh ... router2`) had 67,475 overused wires at iteration 2, 40,572 at iteration 4 and 36,559 at iteration 6, against 71,441 to 88,400 at iteration 4 in run H, and rose again at iteration 7, when it was stopped. So the change halves the overuse and does not route.

![Placement of 232ae4c, seed 3: trace capture red, spy orange, readout blue](placement_232ae4c_seed3_taps.png)

The overuse of iteration 6 sits in the lower middle of the die, x 32 to 88 and y 56 to 96, where the placement holds 22,496 cells: 7,330 of the engines, 4,621 of the readout's 5,986, 3,776 of matching's 5,375, 1,748 of the trace capture, 1,180 of the spy and 2,183 of the link receivers. The non-engine block RAMs (64) are all in the EBR rows at y 70 and 82, because the engines take the rows at y 22 and 46. By net, the engines' own nets carry 45% of the overuse (layer 1 18.6%, layer 2 15.6%, weight memory outputs 4.2%, group data 3.6%), the readout 8% (its ring outputs and event-word lanes) and matching 5%.

![Overuse, 232ae4c seed 3, iteration 6](congestion_232ae4c_seed3_iter6.png)

### The first router

82bf9e9 adds the spy's word selection next to each memory (26,006 LUT4, 56,004 FF; packed into 58,856 logic cells, 70%, and 56,001 FF). `flow/pnr.sh` on seeds 1 and 2 placed at 796,541 and 746,412 and routed 283,886 and 283,976 arcs. The first router still had 182,120 arcs left after 4,122 s on seed 1 and 85,631 after 4,287 s on seed 2, falling by about 17 arcs a second, and both runs were stopped. Run G's netlist had 180,000 to 207,000 left after 4,000 s.

### What the tap units cost now

Units deleted from the 82bf9e9 netlist with `flow/study/cut_units.py`, placed on seed 2 (746,412 with every unit):

| Left out | Cells deleted | Wirelength |
|---|---|---|
| readout | 5,543 | 619,762 |
| readout logic, its 18 block RAMs kept without connections | 5,525 | 589,180 |
| readout event-word lanes (`u_readout.g_lane`, 1,440 flip-flops and their LUTs) | 1,603 | 680,961 |
| spy | 2,778 | 623,002 |
| spy logic, its 28 block RAMs kept without connections | 2,750 | 664,652 |
| trace capture | 4,839 | 668,073 |

For the readout the block RAM sites are not what costs: with its RAMs kept and only its logic deleted the wire falls further than with both deleted. Its logic costs the most (157,000 on this seed, 65,000 of it in the event-word lanes). Of the spy's 123,000, its logic is 82,000 and its 28 RAMs the rest. Every unit placed in the lower middle of the die costs about 30 to 45 of wirelength per cell, several times its own nets, which is what a band filled beyond the legalizer's reach would give.

### Placement settings tried on 82bf9e9

"The flow" in this table and in the placements above is the engine floorplan with disjoint quarters, the default of `flow/floorplan.py` until 12931f2. Since then the default is the six-column overlap of the third row, so the `flow/study/place.sh` commands of runs H and I repeat these figures only with `OFU_FLOORPLAN_MARGIN=0`.

| Variant | Seed 2 | Other seed |
|---|---|---|
| engine floorplan (the flow) | 746,412 | 747,615 (seed 3), 796,541 (seed 1) |
| engine regions ending at y 74, to keep the engines out of the lower band | 778,901 | 752,869 (seed 1) |
| engine regions 6 columns wider on each side (`OFU_FLOORPLAN_MARGIN=6`) | 715,134 | 742,066 (seed 3) |
| no floorplan | 796,755 | 836,761 (seed 3) |
| no timing-driven placement (`--no-tmdriv`) | 773,553 | 821,639 (seed 3) |
| block RAMs of engines 1 and 2 below y 40, alone, with the readout's or with the spy's block RAMs in the row at y 22 | 790,000 to 840,000 during annealing, stopped | |

Only the wider engine regions are below the flow on both seeds, by less than the spread of seeds. Moving the engines' block RAMs to free the upper rows for the tap units makes the placement longer.

### The readout's ring registers

a2840e2 feeds the readout's lane registers from the ring block RAMs directly and reads the ring a tick later, so the two registers of 341 and 144 bits behind the ring go (26,063 LUT4, 55,535 FF). Every FIFO word leaves on the same tick as before; the readout bench passes and fails on a ring read a tick early and on one two ticks late, and `make top-test` passes.

## Run J, commit 12931f2: the whole design routes

`make release` on a clean clone of 12931f2 (the changes of run I: wired trace selection, spy word selection, readout lanes with the new data-word layout, engine regions six columns wider). Synthesis packs into 58,570 logic cells (70%), 54,813 FF (66%), 176 of 208 DP16KD and all 156 MULT18X18D. Every seed routed with the first router, the first routed figures of the whole design with every unit. No clock but clk_rx is met, so `flow/pnr.sh` stopped before ecppack and no bitstream was packed.

| Seed | Wirelength after annealing | Routing time | clk_sys (120 MHz) | clk_host (125 MHz) | clk_rx (125 MHz) | Hold violations |
|---|---|---|---|---|---|---|
| 1 | 698,098 | 4,141 s | 90.3 FAIL | 107.9 FAIL | 152.3 | 0 |
| 2 | 689,516 | 1,893 s | 84.1 FAIL | 85.8 FAIL | 149.1 | 0 |
| 3 | 722,202 | 3,653 s | 87.8 FAIL | 94.3 FAIL | 159.0 | 0 |
| 4 | 706,557 | 2,145 s | 82.5 FAIL | 95.7 FAIL | 155.1 | 0 |

```
| build/release/report_seed1.json | 107.9 / 125.0 FAIL | 90.3 / 120.0 FAIL | 152.3 / 125.0 | 0 | no |
pnr_summary: seed 1 and at least one other seed must meet every clock and hold
```

![Placement of 12931f2, seed 1](placement_12931f2_seed1.png)

The worst clk_sys path is in link receiver 2 on every seed (11.1 to 12.1 ns, 87% to 88% routing): from the state flops at (111, 7) through `write_slot` to `write_now` at (96, 68) and back to the state enable, the path that run H named for another register. The worst clk_host path on every seed runs from the transmitter's state or skid flag at the top (y 9 to 27) to the readout sender's `event_read_address` beside the event FIFO (y 33 to 52), 9.3 to 11.7 ns with 84% to 89% routing.

```
Info:   clk-to-q  0.40  0.40 Source g_link[2].u_link_rx.state_TRELLIS_FF_Q_2.Q
Info:      logic  0.18  1.46 Source g_link[2].u_link_rx.write_slot_LUT4_D_Z_LUT4_Z.F
Info:    routing  3.77  5.22 Net g_link[2].u_link_rx.error_relock_LUT4_B_D[1] (110,6) -> (96,68)
```

The routed crossing check (`flow/crossings/check.py`) fails on every seed. Besides the RGMII receive residual, which fails by construction, the hop from the first to the second flop of several two-flop synchronizers is longer than the specification's 2.0 ns: rows 5, 6, 19 and 20 on seed 1 (at most 3.83 ns, `u_host_registers.u_sys_status_sync` into `path_valid_seen`), and rows 5, 6, 10 and 19 on seeds 2 to 4 (at most 4.55 ns). The synchronizer flops are not kept together by any placement rule. The per-unit counts of this run are in the README, Resources by unit.

What follows: the synchronizer pairs need a placement rule that keeps each pair in one slice, the link receiver's sync state needs the register before its enable, and the readout sender's read address needs a register stage between the transmitter and the event FIFO. None of these has been made.

## Endpoint reports

nextpnr prints one critical path per clock, so run J showed only link receiver 2's sync state and the readout sender's address. `flow/timing/endpoints.py` runs inside nextpnr on a routed design (`--run`, after loading the JSON that `--write` gave) and times every register input from launches of its own clock: route delays of the loaded routing from `ctx.getNetinfoRouteDelay`, cell arcs per pin pair from the Trellis timing database of the speed grade, carry arcs split as nextpnr splits them. It lists the failing endpoints by unit and the worst 40 distinct paths per clock. On run J it reproduces nextpnr's critical paths of seeds 1 and 3 to within 0.005 ns, net by net, and finds 205 and 89 failing clk_sys endpoints and 13 and 110 failing clk_host endpoints. Its approximations (fixed I/O register figures, no clock skew) are printed at the top of every report. `make release` now writes one per seed (`endpoints_seedN.txt`), and `tests/cases/timing/test_endpoints.py` runs in `make tool-checks`.

On run J the clk_sys list, seed 1 and 3 together, is link receivers 0 to 2 (lock state, CRC result into the lanes, lane sync flags into the alignment buffer's valid bits), the timing unit (TIMING_CONFIG and the `bc_reset` pad flop into the bunch counter, 9.6 to 10.2 ns), matching (`late_slot` into the features, 8.8 to 9.3 ns), the trigger reset into the trace capture and the readout's counters (8.4 to 8.9 ns). The clk_host list is the framer's emit into the sender and into its own payload register.

## Run K, commit f4b5fcb: the write strobe and the word hand-over

f4b5fcb forms the link receiver's write strobe a tick ahead from the next lock state, with a kept copy for the buffer, tells the readout sender of a taken word a cycle late from a flop, and taps the bridge acknowledge synchronized to clk_host (run J listed the raw clk_sys level in host tap word 4 as an arc outside the crossing table). `make release` on a clean clone:

| Seed | Routing time | clk_sys (120 MHz) | clk_host (125 MHz) | clk_rx (125 MHz) | Hold violations | Failing endpoints, clk_sys / clk_host |
|---|---|---|---|---|---|---|
| 1 | 1,747 s | 98.7 FAIL | 88.2 FAIL | 140.1 | 0 | 33 / 168 |
| 2 | 3,463 s | 93.2 FAIL | 118.8 FAIL | 151.2 | 0 | 74 / 2 |
| 3 | 6,701 s | 106.1 FAIL | 129.7 | 163.0 | 0 | 97 / 0 |
| 4 | 3,461 s | 96.2 FAIL | 97.9 FAIL | 157.6 | 0 | 146 / 169 |

clk_sys gains 8 to 18 MHz on every seed and clk_host is met on seed 3 for the first time in the whole design. The crossing arc outside the table is gone on every seed. The crossing check still fails on synchronizer pairs over 2.0 ns (rows 1, 3, 5 to 8, 10 and 19 among the seeds, up to 3.86 ns) and on the RGMII residual. The worst clk_host paths of seeds 1 and 4 start at the framer's `header_last` and end in its own word counters and payload register at the event FIFO (11.3 ns, 10.6 ns of routing), and the framer is now the unit that spans the die.

![Placement of f4b5fcb, seed 3](placement_f4b5fcb_seed3.png)

## Run L, commit 2d63a43: the first endpoint fixes

2d63a43 takes the timing unit's sampling tick from the mark delay a tick ahead and uses the sampled `bc_reset` only in the last select of the bunch counter, forms the late pair's features once in matching, gives the link receiver copies of its lock flag and CRC result for the buffer and the lanes, gives the framer's payload register its own `load_due` flop and gives the trace capture its own trigger-reset copy. `make release` on a clean clone:

| Seed | Routing time | clk_sys (120 MHz) | clk_host (125 MHz) | clk_rx (125 MHz) | Hold violations | Failing endpoints, clk_sys / clk_host |
|---|---|---|---|---|---|---|
| 1 | 4,724 s | 91.6 FAIL | 111.7 FAIL | 135.2 | 0 | 363 / 4 |
| 2 | 3,611 s | 99.1 FAIL | 111.3 FAIL | 167.3 | 0 | 131 / 128 |
| 4 | 5,036 s | 97.6 FAIL | 115.3 FAIL | 156.9 | 0 | 215 / 35 |

Seed 3 was still routing after 12,500 s (52,000 arcs left) when the results were recorded, and is not reported.

clk_host improves on the seeds that run K missed (the framer's word counters are gone from the list), but clk_sys is no better than run K. The lists show what is left:

- The sampled `bc_reset` still crosses from its pad flop at (0, 20) to the timing unit in the middle of the die (8 ns of routing, 9.2 to 9.7 ns on three seeds).
- Matching's `slot_barrel` OR into the 80 feature bits (10.9 ns on seed 1) and its first scorer (9.9 ns).
- The link receivers' lane sync flags into the lock state and the buffer's valid bits (8.9 to 10.1 ns), and `mask_force` from the clk_sys registers into the frame clear (10.6 ns).
- The trigger reset into the readout's 32-bit counters (9.4 ns on seed 4, through the carry chain).
- On clk_host the readout sender's record type, registered beside the event FIFO's block RAM at (25, 67), into its scan logic at (64, 17 to 39), 9.0 ns.

```
  1  10.916 ns  slack -2.583  logic 1.295  route 9.621  u_match.slot_barrel_TRELLIS_FF_Q_1 > u_match.pair_features_TRELLIS_FF_Q_194.DI
  2  10.616 ns  slack -2.283  logic 1.222  route 9.394  g_link[0].u_link_rx.mask_force_TRELLIS_FF_Q > g_link[0].u_link_rx.frame_TRELLIS_FF_Q_26.LSR
  6   9.696 ns  slack -1.363  logic 1.220  route 8.476  bc_reset$tr_io$IOL > u_timing.next_read_bunch_..._TRELLIS_FF_Q_1.DI
```

## Synchronizer pairs placed together

`flow/crossings/pairs.py`, a `--pre-route` hook now in `flow/pnr.sh`, moves the earlier flops of every synchronizer chain (flops of `sync_level.sv` and `ofu_reset_sync.sv` linked Q to data on one clock) into the slice of the next flop, or the nearest legal FF site, last flop first. It fails when a flop finds no legal site within 16 tiles or when a design with synchronizer cells has no chain. The first flop's input arc gets longer, which only the unbounded rows take. The 12931f2 netlist of run J was placed and routed again on seed 1 with the hook: 176 flops moved and 82 left in place, every crossing row's pair under 2.0 ns (worst 1.23 ns, row C2, against 3.83 ns in run J), the rest of the check as in run J (the arc outside the table, since fixed in f4b5fcb, and the RGMII residual). The same seed gave clk_sys 89.8 and clk_host 106.5 MHz against 90.3 and 107.9 MHz without the hook, routed in 4,793 s. Seeds 2 to 4 were not repeated. `tests/cases/pairs/test_pairs.py` places a small two-clock design with the sources forced across the die, checks that every pair ends in one tile under 2.0 ns, and checks the errors on a full area and on a netlist without source attributes; it failed on all four pairs with the hook disabled.

The two-flop synchronizer of the clk_host status levels of trace group 50 took its input from a gate (`event_words_waiting != 0` and others); the levels are now registered in clk_host first (e9c29d0).

## Run M, commit bbe8018: the second round and the pair hook

bbe8018 adds what runs K and L listed: the pre-route pair hook in `flow/pnr.sh`, the timing unit's region beside its pads and a read-bunch copy per link, the sender's twice-registered record type, kept copies of the skid flag and SEND state for the framer's payload register, the registered group-50 status, the link receiver's held `mask_force` and matching's slot-used flop. The first attempt of this round (ea4306f) stopped in synthesis, because Yosys drove `read_bunch` from one of its copies and `flow/replicas.py` failed; bbe8018 keeps `read_bunch` in a process of its own. `make release` on a clean clone, results as recorded at 17:50 (placement 20 minutes, then routing):

| Seed | Routing time | clk_sys (120 MHz) | clk_host (125 MHz) | clk_rx (125 MHz) | Crossing check |
|---|---|---|---|---|---|
| 1 | 5,231 s | 82.3 FAIL | 140.7 | 163.8 | every row within its bounds (worst pair 1.21 ns, row 13); RGMII residual fails by construction |
| 2 | still routing after 5,800 s, 19,000 arcs left | | | | |
| 3, 4 | still routing after 5,600 s, 88,000 arcs left | | | | |

clk_host is met on seed 1 for the first time, and the routed crossing check passes every row of the table on a seed of the whole design for the first time; only the RGMII residual fails, by construction. clk_sys is worse than run K on seed 1. Its worst path is link receiver 3's lock state again, now through `error_relock`'s logic, which the placer put beside the `error_relock` flop at the read side (70, 40), 80 columns from the state at (108, 91):

```
Info:    routing  2.08  4.17 Net g_link[3].u_link_rx.error_relock_LUT4_A_C_LUT4_Z_D[0] (108,90) -> (107,56)
Info:    routing  2.81  7.16 Net g_link[3].u_link_rx.error_relock_LUT4_A_C[1] (70,40) -> ...
Info:    routing  4.14  11.48 Net g_link[3].u_link_rx.error_relock_LUT4_A_Z[1] (70,40) -> (108,91)
Info:      setup  0.00  12.15 Source g_link[3].u_link_rx.state_TRELLIS_FF_Q.CE
```

The next change is a kept copy of `error_relock` for the lock state, so that the state's enable takes only flops from the read side. It has not been made.

Regions for the four link receivers at their bank corners (`OFU_FLOORPLAN_EXTRA=links`, boxes 40 columns wide and about 40 rows high) were tried on the 2d63a43 netlist, seed 2, beside the release: the static placer's strict legalization of 53,805 cells had not finished after 35 minutes (the same step takes seconds without them) and the run was ended. The same netlist with only the timing region and the pair hook (seed 2) was still routing when the results were recorded.

Three closure attempts (runs K, L and M), each made of the fixes that the routed reports of the run before called for, have not met clk_sys. The best figure stays 106.1 MHz (run K, seed 3), limited by routing across the die between the link receivers' lanes at the pins and their buffers, the timing inputs and the bunch counter, matching, and the readout's counters.

## Run N: a region for every unit, and what the static placer does with it

The routed reports of runs K to M agreed that 85% to 90% of every failing path is routing inside units whose cells are spread over the die, because only the engines and the timing unit had regions. `flow/regions.py` now holds a table with a region for every unit (four link receivers, the timing unit, the host port under its pins, matching, four engines, merge and sort with the output link, the clk_sys registers, spy and playback, the readout and the trace capture), built from site rectangles for logic and separate ones for block RAM and multipliers, so that only the engines hold multiplier sites and each engine has exactly its 39. `flow/floorplan.py` computes the capacity table from the packed netlist before placement and stops, naming the region, when logic cells or flip-flops exceed 80% of a region's sites or block RAM or multipliers do not fit. Its first sizes failed that way:

```
RuntimeError: floorplan: region link3 has 1682 TRELLIS_COMB cells for 2048 sites (limit 1638); region link0 has 1697 TRELLIS_COMB cells for 2080 sites (limit 1664); region sort has 3117 TRELLIS_COMB cells for 3840 sites (limit 3072)
```

Two faults of the old floorplan came out of the table. The carry-head sums that `flow/carry/carry_heads.v` adds are named `$techmapNNN\g_engine[k]...`, so the engine rule never matched them and 508 LUT4 per engine (2,032 in all, with 69 of matching's and a few of other units) were placed freely. And a carry chain, a distributed RAM or a LUT with the one flip-flop that it feeds is placed by nextpnr as one cluster; where the name of one cell put it in another region than the rest, the cluster had no legal site. The floorplan now strips the prefix, gives the packer's own cells the region of the cells on their nets, and puts every such cluster in the region of most of its cells (424 cells moved, 60 of them in split carry chains).

With every region within its limit, the static placer did not finish its strict legalization of the logic on any seed. The placements below are `--no-route` runs of the netlist of 92e80d0 (no RTL difference to 3ae0e39 apart from the host-side fixes), times from the placer's log:

| Arrangement | Seeds | Logic legalization |
|---|---|---|
| engine strips and the timing box (the flow of runs J to M) | 1 | 48 s |
| as above, with link boxes at the bank corners | 1 | 7 s |
| as above, engine carry-head cells constrained too | 1 | 11 s |
| engines only, partitioned full-height strips from the new table | 1 | 31 s (legalization added 628,040 to a wirelength of 618,000) |
| every unit in its region, before the cluster rule | 1 | not finished after 39 min (time-out) |
| every unit in its region, chains kept whole | 1 to 4 | not finished after 71 min (seed 1) and 23 to 30 min (seeds 2 to 4), stopped |
| as above, LUT-flip-flop pairs kept whole as well | 1, 2 | not finished after 31 min, stopped |
| engines, timing, links and host in their regions, the rest free | 1, 2 | not finished after 28 min, stopped |
| engines only, in the band of the per-unit table (rows 9 to 72) | 1 | not finished after 38 min, stopped |

The cause is in the placer, read in the source of nextpnr 0.11.1 (`common/place/placer_static.cc`). The analytic placement clamps every cell to the whole die and never reads a cell's region; the strict legalization then takes each cell from the position that the analytic placement gave it and draws random sites in a square around it whose side grows by one tile after ten times its radius in draws, keeping only sites of the cell's region. Beyond a small radius it also rips up whatever holds the site, and the ripped cell goes back into the queue. A unit whose region is much smaller than the part of the die over which the analytic placement spread it (every unit but the engines, whose block RAMs and multipliers are fixed in their strips first, and the engines themselves once their region is cut to a band) makes each of its cells search a growing square from far away and rip up cells of the same region that then do the same. The engine strips and the link boxes work because the cells' analytic positions already lie inside them. Run M's link boxes, which stopped the legalization of the 2d63a43 netlist for more than 35 minutes, legalized the 92e80d0 netlist in 7 s on seed 1; the 2d63a43 netlist was not placed again, so why it stalled there is not settled.

HeAP (`--placer heap`), whose spreading does respect regions, stopped with the per-unit table on both tries at its first legalization (`Unable to find legal placement for cell 'g_engine[0].u_engine.layer1.g_multiply[51]...CCU2_COMB0' of type 'TRELLIS_COMB' after 19392421 attempts`), before and after the cluster rule. Its cause was not found. So neither placer of nextpnr 0.11.1 places this design with a region for every unit, and the release keeps the arrangement that legalizes: the engine strips, the timing box and a box for each link receiver at its bank corner, shared bands counted once in the capacity table (`OFU_FLOORPLAN=strips`, the default). The per-unit table stays in `flow/regions.py` (`OFU_FLOORPLAN=units`) with its capacity table, for a placer that honours regions.

The nets between the regions of the per-unit table were counted on the release netlist of 15e0b35 (`flow/boundaries.py`, written by `flow/synth.sh` to `boundaries.txt`): 1,581 nets leave a region through logic (1,643 and 1,583 on the netlists of 3ae0e39 and ac610cd, whose RTL is the same; two syntheses differ slightly) (the largest groups are the playback multiplexer between the spy and matching, the trace capture's tap inputs, the readout's event FIFO and the clk_sys settings), and 665 nets reach more than one region. None of them was changed in this release, so the latency table is unchanged at 48 ticks.

### The release run of 15e0b35

`make release` on a clean clone of 15e0b35, four seeds side by side. Two earlier starts of this run were stopped, and both are part of the finding above. The first (3ae0e39) applied the per-unit cluster rules to the strips and sat in the logic legalization of all four seeds for 9 minutes. The second (ac610cd) added link boxes and put the phase measurement in the timing box, and it sat there for 8 minutes. The third keeps the arrangement that had legalized, the engine strips with the carry-head cells now inside them and the timing box with the timing unit's own cells. It legalized all four seeds. The capacity table of seed 1:

```
region              TRELLIS_COMB            TRELLIS_FF          TRELLIS_RAMW                DP16KD            MULT18X18D
timing                95/2520 4%            50/2520 2%              0/315 0%                0/6 0%                0/6 0%
engine0           8154/24480 33%        7289/24480 30%             0/3060 0%             28/64 44%             39/48 81%
engine1           8153/27880 29%        7289/27880 26%             0/3485 0%             28/72 39%             39/54 72%
engine2           8154/29240 28%        7289/29240 25%             0/3655 0%             28/72 39%             39/54 72%
engine3           8152/26520 31%        7289/26520 27%             0/3315 0%             28/64 44%             39/48 81%
shared band timing+engine0+engine1+engine2+engine3       32708/83640 39%       29206/83640 35%            0/10455 0%           112/208 54%          156/156 100%
```

| Seed | Wirelength after annealing | clk_sys estimate (120 MHz) | clk_host estimate (125 MHz) | clk_rx estimate (125 MHz) | Routing |
|---|---|---|---|---|---|
| 1 | 685,764 | 68.38 MHz | 104.13 MHz | 141.38 MHz | routed, clk_sys 93.44, clk_host 138.93, clk_rx 181.32 MHz, hold violations 0 |
| 2 | 711,783 | 72.36 MHz | 79.78 MHz | 139.51 MHz | routed in 5,179 s (router), clk_sys 97.71, clk_host 109.05, clk_rx 154.94 MHz |
| 3 | 727,731 | 75.41 MHz | 96.07 MHz | 154.70 MHz | ended by the stop of the machine's runs with 79,359 arcs left after 4620.34 s, no result |
| 4 | 703,777 | 74.74 MHz | 93.84 MHz | 179.05 MHz | ended by the stop of the machine's runs with 85,307 arcs left after 4492.35 s, no result |

Routed seeds: seed 1 clk_sys 93.44 MHz, clk_host 138.93 MHz, clk_rx 181.32 MHz, 0 hold violations. Seed 2 finished routing after the record above was first written and before the runs were stopped: clk_sys 97.71 MHz, clk_host 109.05 MHz (missed) and clk_rx 154.94 MHz. Its worst clk_sys path has the same shape as seed 1's, link receiver 0's lock state through `error_relock`'s logic placed at (49, 56), 41 columns from the lanes; its worst clk_host path starts at the network layer's `reply_started` flop, which the placer put at (49, 26), 59 columns from the rest of the transmit logic at (108, 6) under the host port's pins:

```
Info:    routing  3.34  5.31 Net g_link[0].u_link_rx.error_relock_LUT4_A_C_LUT4_Z_D[1] (8,81) -> (49,56)
Info:    routing  3.40  9.54 Net g_link[0].u_link_rx.error_relock_LUT4_A_Z[2] (49,56) -> (8,85)
Info: 1.29 ns logic, 8.94 ns routing
Info:    routing  3.70  4.10 Net u_host_net.u_transmit.reply_started (49,26) -> (108,6)
Info: 1.94 ns logic, 7.23 ns routing
```

The crossing check, hold count and endpoint report of seed 2 were not run, because the release's summary step waits for all four seeds and seeds 3 and 4 never finished.

| Figure | Run K, seed 3 (f4b5fcb) | Run M, seed 1 (bbe8018) | Run N (15e0b35) |
|---|---|---|---|
| clk_sys, routed | 106.1 MHz | 82.3 MHz | 93.44 MHz (seed 1), 97.71 MHz (seed 2) |
| clk_host, routed | 129.7 MHz | 140.7 MHz | 138.93 MHz (seed 1), 109.05 MHz (seed 2) |
| clk_rx, routed | 163.0 MHz | 163.8 MHz | 181.32 MHz (seed 1), 154.94 MHz (seed 2) |
| Engine carry-head cells in the engine strips | none | none | all 2,032 |

Seed 1 routed in 4,206 s. It meets clk_host (138.9 MHz) and clk_rx (181.3 MHz) with no hold violation, and misses clk_sys at 93.4 MHz. Its worst clk_sys path is link receiver 0's lock state again, as in run M, through `error_relock`'s logic, which the placer put at (50, 49), 40 columns and 35 rows from the lane flops at (12, 83):

```
Info:    routing  3.58  5.33 Net g_link[0].u_link_rx.error_relock_LUT4_A_C_LUT4_Z_D[1] (12,83) -> (50,49)
Info:    routing  3.67  9.82 Net g_link[0].u_link_rx.error_relock_LUT4_A_Z[2] (50,49) -> (7,86)
Info:      setup  0.00  10.70 Source g_link[0].u_link_rx.state_TRELLIS_FF_Q_3.CE
Info: 1.29 ns logic, 9.41 ns routing
```

A link box would hold that logic at its bank, but the run with link boxes did not legalize (above). The routed crossing check of seed 1 passes every row (`python3 flow/crossings/check.py build/release/pnr_seed1.crossings.json`, `crossing check: pass`), with the RGMII receive row now judged by its budget. nextpnr wrote seed 1's configuration although it reported the missed clock, and ecppack packed it (`ecppack --input ofu_top_seed1.config --bit ofu_top_seed1.bit`, 2,335,693 bytes, 3.7 s), so the flow's bitstream step works on the whole design; the image does not meet clk_sys and is not a release image. Seeds 2 to 4 were still routing when this was recorded, so the release's summary, its crossing checks of every seed and its endpoint reports had not run; the endpoint report of seed 1 was run by hand (`flow/timing/endpoints.py`). It finds 65 of 75,250 clk_sys endpoints failing, in the timing unit (25, worst -0.46 ns), merge and sort (20, -0.39 ns) and link receivers 0, 1 and 3 (11, 5 and 4, worst -2.37 ns), and none in clk_host (20,549 endpoints, 0.80 ns to spare) or clk_rx. So apart from link receiver 0's lock state the misses are a few tenths of a nanosecond, in three units.

Against runs K and M the routed figures of seed 1 sit between them for clk_sys and meet clk_host, as seed 1 of run M did. Constraining the engines' remaining cells does not by itself shorten the paths that fail, because those run between units that are not constrained, and the per-unit regions meant for them could not be placed.

The placement below is of the strips arrangement with the carry-head cells constrained, on the netlist of 92e80d0 (seed 1, `--no-route`, the third row of the legalization table), drawn by `python3 flow/placement_png.py PLACED.json OUT.png regions`. Each cell has the colour of the region of the per-unit table that it belongs to, and the outlines are that table's logic rectangles, so the picture shows how far each unit lies from the region it would have. Legend: black timing, red link 0, orange link 1, yellow link 2, lime link 3, olive host port, green matching, blue engine 0, cyan engine 1, purple engine 2, magenta engine 3, maroon merge and sort with the output link, brown spy and playback, navy readout, grey clk_sys registers, pink trace capture.

![Strips arrangement, 92e80d0, seed 1, cells by unit](placement_strips_92e80d0_seed1.png)

The host port (olive) and the trace capture (pink) lie across the right half and the middle of the die, matching (green) is split between the bottom and the engine band, and the readout (navy) and the spy (brown) are strung through the middle engines. The engines stay in their strips.

## Placers and regions on the netlist of 15e0b35

Placement-only runs (`--no-route`) of the release netlist of run N, to find a placer or an arrangement that holds units in regions of their own. Each was given at least 17 minutes in the step named, against seconds for the strips arrangement on the same netlist.

| Placer | Arrangement | Seeds | Result |
|---|---|---|---|
| simulated annealing (`--placer sa`) | every unit in its region (capacity table of run N, logic regions filled 35% to 78%) | 1, 2 | initial placement stopped at 92,500 and 96,500 of 114,173 cells and made no progress for more than 10 minutes, ended |
| HeAP (`--placer heap`), placement time-out 1 | every unit in its region | 2 | `Unable to find legal placement for cell 'g_engine[0].u_engine.layer1.g_multiply[40].multiply.g_quad[1].add.g_cell[0].slice$CCU2_COMB0' ... after 180273922 attempts` |
| HeAP, no placement time-out | every unit in its region | 1 | no progress in its first legalization for 17 minutes, ended |
| HeAP | engine strips, timing box, link boxes of the per-unit table | 1, 2 | `Unable to find legal placement for cell 'u_timing.timing_valid_TRELLIS_FF_Q_DI_LUT4_D' ... after 22534241 attempts` on both |
| static | engine strips, timing box, link boxes of the per-unit table (link regions 75% to 77% full) | 1, 2 | strict legalization of the logic not finished after 30 minutes, ended |
| static | as above, link boxes widened to 16 to 20 columns (48% to 62% full) | 1, 2 | not finished after 25 minutes, ended |

No logic cluster holds cells of two different regions in the strips arrangement with link boxes (a pre-place probe over every carry chain, distributed RAM and LUT with the one flip-flop it feeds found 0 of 13,423), so the stalls are not split clusters. The static placer's legalizer explains them (nextpnr 0.11.1, `common/place/placer_static.cc`, `legalise_placement_strict`): a cell searches a square around its analytic position whose side grows by one tile after ten times its radius in draws, and while that radius exceeds the rip-up radius it takes an occupied site even when a free one is in reach, sending the cell it displaces back to the queue. The rip-up radius starts at 2 and doubles only after as many placements as there are cells (53,966 here). In the placements of run N a link receiver's read-side logic lies 30 to 40 tiles from its box (link 0's at (50, 49) on seed 1 and (49, 56) on seed 2), so if the analytic positions are similar its cells displace each other for several doublings before they settle. Only the 40-by-40 link boxes of run M, which contain most of the analytic positions, legalized (92e80d0). So no placer of nextpnr 0.11.1 places this netlist with the link receivers held near their banks, and the clock work goes on in the RTL: registered copies per region and fixes of the paths that the routed reports name.

A two-pass placement was tried as well (`flow/seeded.py`, a pre-place script for `--placer sa`): every cell goes back to its site of a first placement (here the routed seed 1 of run N), the cells of the four link receivers are freed and constrained to boxes at their banks, and the cells that the first placement put inside a box are freed and kept out of the boxes, each taking the nearest free site when it is not part of a chain or a distributed RAM. The annealer then places only the freed cells. The boxes hold 2,708 to 2,720 cells each, but 14,029 other cells lay inside them, mostly engine carry chains, and the 9,383 of those that could not be settled beside their old sites were scattered by the annealer's random start. Its wirelength was 6.6 million after 35 iterations, against 685,764 for the whole first placement, and it was ended. A first version that freed all displaced cells to the annealer reached 6.5 million and then stopped in `Legalising relative constraints` on a chain of link receiver 2 (`failed to place chain starting at cell 'g_link[2].u_link_rx.lanes[6].lane.aligned_history_TRELLIS_FF_Q_3'`). The script stays for a placement whose boxes are clear of other units; it is not part of the flow.

## Run O, commit 9130b61: the link receiver and sort path changes

`make release` on a clean clone of 9130b61, which adds to 15e0b35 the kept copy of the relock decision for each link receiver's lock state, one CRC flop at the lanes and eight kept copies of the sort merger's select (each proved equal to the RTL before it by `flow/equiv/check.sh`). Same arrangement as run N.

| Seed | Wirelength after annealing | Routing | clk_sys | clk_host | clk_rx | Failing endpoints, clk_sys and clk_host |
|---|---|---|---|---|---|---|
| 1 | 669,654 | 3,449 s | 91.77 MHz | 139.30 MHz | 173.43 MHz | 68 and 0 |
| 2 | 654,115 | 2,845 s | 89.17 MHz | 123.53 MHz | 192.98 MHz | 32 and 11 |
| 3 | 699,201 | ended with 53,385 arcs left after 4,298 s | | | | |
| 4 | 686,894 | stopped in the synchronizer pairs hook | | | | |

The merge and sort endpoints are gone from the endpoint reports of both routed seeds, and the timing unit's read bunch copies still fail on seed 1 (16 endpoints, -0.32 ns). The link receivers' lock state is still the worst path on both seeds (-2.56 and -2.88 ns). The copy of the relock decision did reach the state alone, but the flag `link_good`, registered in the same process from the lock terms and read only at the read side, shares its LUTs with the state's enable, and the placer put those shared LUTs between the lanes and the read side:

```
Info:    routing  2.84  4.95 Net g_link[0].u_link_rx.error_relock_LUT4_A_D_LUT4_Z_D_LUT4_Z_C[1] (6,81) -> (43,61)
Info:    routing  2.97  10.14 Net g_link[0].u_link_rx.error_relock_state_LUT4_C_Z[2] (51,61) -> (9,83)
Info:      setup  0.00  10.90 Source g_link[0].u_link_rx.state_TRELLIS_FF_Q_3.CE
```

38158f8 therefore forms `link_good` as the AND of the lock flag and the running flag, both flops at the lanes, which equals the registered flag on every tick (proved against 661fc9d; a planted `link_good = locked` fails the proof), and drops the relock copy. Seed 4 stopped before routing, because the pairs hook found no legal flop site within its 16-tile limit of an RGMII receive synchronizer's second flop at the top right corner (`no legal flop site for u_eth_link.u_rx_fifo.u_release_crossing.u_sync.meta_TRELLIS_FF_Q_11`; of the 1,768 flop sites within reach, 1,357 were taken and 411 were of another control set). The hook now searches 32 tiles before it fails, and the routed crossing check judges the hop. The crossing check passes on both routed seeds.

## Stranded cells and the pre-route repair

The routed placements show cells that the legalizer left far from every cell they connect to: on seed 2 of run N the network layer's `reply_started` flop sits at (49, 26) with its five neighbours around (108, 11), and the trace capture's `at_limit` flop at (111, 37) with its logic at (83, 12). Both start the worst paths of their clocks on that seed. A scan of seed 2 (every LUT and flip-flop, neighbours through nets of at most 24 cells) finds 514 cells whose nearest neighbour is 20 or more tiles away and 2,202 at 10 or more. The static placer's final refinement moves cells by a few tiles only, so it does not bring them back.

`flow/repair.py` runs before routing, ahead of the synchronizer pairs hook. A free LUT or flip-flop whose nearest neighbour is 10 or more tiles away moves to the nearest legal site of its neighbours' median, together with the flip-flop it feeds in its slice, and the move is kept only if it shortens both the distance to the nearest neighbour and the sum over all neighbours. Engine and timing-box cells, carry chains, distributed RAMs and synchronizer flops stay.

A study route of run N's seed 1 placement with an earlier form of the repair (which kept every legal move) moved 1,137 cells. nextpnr loses the PLL-derived clock constraints when it reads a placed netlist (`--no-pack --no-place`), so this route was timed against its 12 MHz default and is not a release figure. Its endpoint report against the real periods:

| | Run N seed 1 | Same placement, repaired |
|---|---|---|
| clk_sys failing endpoints | 65 | 36 |
| timing unit | 25, worst -0.46 ns | 0 |
| merge and sort | 20, -0.39 ns | 14, -0.42 ns |
| link receivers 0, 1, 3 | 11, 5 and 4, worst -2.37 ns | 12, 6 and 4, worst -2.62 ns |
| clk_host | 0 failing, 0.80 ns to spare | 0 failing, 0.96 ns to spare |
| clk_sys, nextpnr | 93.44 MHz | 91.32 MHz (router timed at 12 MHz) |

The repair is part of `flow/pnr.sh` from 7367aec on.

## Runs P and Q: region copies, path changes and the repair

Two `make release` runs on clean clones, side by side. Run P is 7367aec: run O's RTL with the region copies (the timing unit's read bunch from a precomputed register, kept copies of the phase, strobes, `timing_valid` and the trigger reset per region of loads, the active weight bank per engine), the pre-route repair and the 32-tile pairs limit. Run Q is 38158f8: run P with `link_good` formed from the lock and running flops. The arrangement is run N's (engine strips and timing box). Seeds that had not finished routing when the results were recorded were ended by the stop of the machine's runs, and the release's own summary, crossing checks and endpoint reports wait for all four seeds, so for the routed seeds they were run by hand with the same commands (`flow/crossings/check.py`, `flow/timing/endpoints.py`, `flow/pnr_summary.py`). nextpnr ends with an error status when a clock fails, so `flow/pnr.sh` does not reach ecppack; ecppack packed seed 1 of run Q by hand (2,335,693 bytes, 2.6 s).

Capacity table of run Q, seed 1:

```
region              TRELLIS_COMB            TRELLIS_FF          TRELLIS_RAMW                DP16KD            MULT18X18D
timing                80/2520 3%            48/2520 2%              0/315 0%                0/6 0%                0/6 0%
engine0           8154/24480 33%        7289/24480 30%             0/3060 0%             28/64 44%             39/48 81%
engine1           8152/27880 29%        7289/27880 26%             0/3485 0%             28/72 39%             39/54 72%
engine2           8154/29240 28%        7289/29240 25%             0/3655 0%             28/72 39%             39/54 72%
engine3           8154/26520 31%        7289/26520 27%             0/3315 0%             28/64 44%             39/48 81%
shared band timing+engine0+engine1+engine2+engine3       32694/83640 39%       29204/83640 35%            0/10455 0%           112/208 54%          156/156 100%
```

| Run, seed | Wirelength after annealing | Cells moved by the repair | Routing | clk_sys | clk_host | clk_rx | Hold violations | Crossing check | Failing endpoints, clk_sys and clk_host |
|---|---|---|---|---|---|---|---|---|---|
| P, 1 | 697,375 | | not finished when recorded | | | | | | |
| P, 2 | 687,012 | | 2,813 s | 71.11 MHz | 123.98 MHz | 164.91 MHz | 0 | pass | 236 and 12 |
| P, 3 | 676,988 | | 2,804 s | 96.52 MHz | 123.23 MHz | 183.65 MHz | 0 | pass | 26 and 1 |
| P, 4 | 734,546 | | not finished when recorded | | | | | | |
| Q, 1 | 652,588 | 351 | 1,864 s | 92.54 MHz | 140.27 MHz | 175.56 MHz | 0 | pass | 56 and 0 |
| Q, 2 | 725,403 | 507 | 5,772 s | 90.28 MHz | 127.34 MHz | 206.48 MHz | 0 | pass | 74 and 0 |
| Q, 3 | 693,418 | 366 | not finished when recorded | | | | | | |
| Q, 4 | 712,587 | 391 | not finished when recorded | | | | | | |

The endpoint reports agree across the routed seeds: the timing unit and merge and sort no longer fail on any of them, and the clk_sys misses are in the four link receivers (Q seed 1: links 3, 2, 0 and 1 with 30, 19, 6 and 1 endpoints, worst -2.47 ns, and nothing else; Q seed 2: links 1, 3, 2 and 0 with 51, 10, 8 and 5, worst -2.74 ns, and nothing else), apart from a few tenths of a nanosecond in matching, the output link and the spy on run P. clk_host fails on run P by 0.07 and 0.12 ns in the spy's host port and is met on seeds 1 and 2 of run Q (140.27 and 127.34 MHz, no hold violation, crossing check passing on both), the first run with clk_host met on seed 1 and another seed.

The link receivers remain the limit, now through other shared logic. On run Q seed 1 the lock state of link 3 takes its enable from LUTs that combine the relock decision with the lane-side terms, and the placer put them at (78, 38), 50 rows from the state at (96, 93); on run P seed 2 the sync-word decode of link 0 (`is_sync`), which also feeds the alignment buffer's entries and tags, sits at (56, 51), 50 columns from its lanes, and the state's tag register at (55, 38):

```
Info:    routing  2.93  5.41 Net g_link[3].u_link_rx.error_relock_LUT4_C_D_LUT4_Z_C[1] (82,93) -> (78,39)
Info:    routing  3.49  10.34 Net g_link[3].u_link_rx.error_relock_LUT4_C_Z[2] (78,38) -> (96,93)
Info:      setup  0.00  10.81 Source g_link[3].u_link_rx.state_TRELLIS_FF_Q_3.CE
Info:    routing  3.92  5.61 Net g_link[0].u_link_rx.is_sync_LUT4_Z_D[3] (5,81) -> (56,51)
Info:    routing  3.14  8.93 Net g_link[0].u_link_rx.is_sync (56,51) -> (18,81)
Info:    routing  3.18  12.81 Net g_link[0].u_link_rx.lock_next_LUT4_Z_D[1] (18,81) -> (55,50)
Info:      setup  0.00  14.06 Source g_link[0].u_link_rx.tag_after_TRELLIS_FF_Q_1.CE
```

Each receiver has flops whose inputs are formed at one end and whose outputs are used at the other (the relock decision, the sync-word flags into the buffer), and every behaviour-preserving change so far has moved the shared logic rather than removed it. Two ways remain: a register hop in each direction between the lane side and the read side, which delays the relock decision and the buffer writes by a tick and needs the link's timing in the specification derived again, or a placer that holds each receiver at its bank (see Placers and regions above).

| Figure | Run K, seed 3 (f4b5fcb) | Run M, seed 1 (bbe8018) | Run N, seed 1 (15e0b35) | Run O, seed 1 (9130b61) | Run P, seed 3 (7367aec) | Run Q, seed 1 (38158f8) |
|---|---|---|---|---|---|---|
| clk_sys, routed | 106.1 MHz | 82.3 MHz | 93.44 MHz | 91.77 MHz | 96.52 MHz | 92.54 MHz |
| clk_host, routed | 129.7 MHz | 140.7 MHz | 138.93 MHz | 139.30 MHz | 123.23 MHz | 140.27 MHz |
| clk_rx, routed | 163.0 MHz | 163.8 MHz | 181.32 MHz | 173.43 MHz | 183.65 MHz | 175.56 MHz |
| Failing clk_sys endpoints | | | 65 | 68 | 26 | 56 |
| Units with failing clk_sys endpoints | | | timing, sort, links | links, timing, output link, matching | links, matching | links only |

The placement of run Q seed 1, drawn by `python3 flow/placement_png.py placed_seed1.json placement_38158f8_seed1.png regions`. Each cell has the colour of the region of the per-unit table that it belongs to, and the outlines are that table's logic rectangles. Legend: black timing, red link 0, orange link 1, yellow link 2, lime link 3, olive host port, green matching, blue engine 0, cyan engine 1, purple engine 2, magenta engine 3, maroon merge and sort with the output link, brown spy and playback, navy readout, grey clk_sys registers, pink trace capture.

![Run Q, 38158f8, seed 1, cells by unit](placement_38158f8_seed1.png)

Runs K to M (fixes of the worst endpoints), run N (a region for every unit, which no placer of nextpnr 0.11.1 placed, so the engine strips stayed) and runs O to Q (a registered copy per region, path changes proved equal to the RTL before them, and the pre-route repair) are three attempts of different kinds. None met clk_sys at 120 MHz. Its best routed figure stays 106.1 MHz (run K seed 3), and the limit is the spread of the link receivers between their lanes and their read side.

## Run R, commit 8f4a279: the link receiver's buffer stage and relock register

`make release` on a clean clone of 8f4a279, which adds to run Q the link receiver change of the last section's two ways, a register hop between the lane side and the read side in each direction (`runs/link-ooc`, Buffer stage and relock register):

- The alignment buffer is written from a stage of flops beside the lanes (frame, tag, sync flag, write tick and write strobe), and a read on the stage's tick takes the stage. The read timing at the ports is unchanged (specification, Alignment buffer).
- The CRC result has a kept flop for the lanes and one for the buffer, which stores it in the entry.
- The relock decision is registered again beside the lock state, so the lock flag falls one tick later, still before the next read is checked (specification, Bunch tracking and checks).

The arrangement, the repair and the pairs hook are those of run Q. `flow/pnr.sh` now runs the crossing check, the endpoint report and ecppack for each seed as soon as it is routed, also on a seed that misses a clock, so a seed's figures no longer wait for the others.

| Seed | Wirelength after annealing | Cells moved by the repair | Routing | clk_sys | clk_host | clk_rx | Hold violations | Crossing check | Failing endpoints, clk_sys and clk_host | Bitstream |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 746,269 | 511 | not finished, no report | | | | | | | |
| 2 | 739,638 | 526 | not finished, no report | | | | | | | |
| 3 | 696,602 | 586 | 3,530 s | 113.61 MHz | 113.08 MHz | 170.30 MHz | 0 | pass | 8 and 1 | packed, 2,335,693 bytes |
| 4 | 714,705 | 491 | 3,931 s | 124.67 MHz | 134.79 MHz | 181.39 MHz | 0 | pass | 0 and 0 | packed, 2,335,693 bytes |

Seed 4 is the first routed seed of the whole design that meets every clock: clk_sys 124.67 MHz, clk_host 134.79 MHz and clk_rx 181.39 MHz, no hold violation, the crossing check passing on all its rows and ecppack packing its configuration. Its endpoint report has no failing endpoint in any clock, and its worst clk_sys endpoint is a link receiver path inside the lane side (0.31 ns to spare):

```
clk_host    8.000  built-in   20547   0   7.419   0.581
clk_sys     8.333  built-in   75700   0   8.021   0.312
g_link[2].u_link_rx    2776   0   8.021   0.312
u_trace.u_sys_port     2144   0   7.887   0.446
```

On seed 3 the misses are small and in two places. Links 3 and 1 fail by 0.47 and 0.25 ns, on the sync-word decode `is_sync`, which the stage now also loads, and on the CRC tree of the buffer's copy; the network layer's transmit fails clk_host by 0.84 ns from `load_due` through two LUTs to the reset input of the payload shift register, which spans the distance to the event FIFO:

```
Info: net  2.679  g_link[3].u_link_rx.is_sync > g_link[3].u_link_rx.write_now_LUT4_A_Z_LUT4_Z.C (66,64)
Info: net  2.065  g_link[3].u_link_rx.write_now_LUT4_A_Z[1] > g_link[3].u_link_rx.relock_LUT4_B.C (76,87)
Info: net  2.880  u_host_net.u_transmit.load_due > u_host_net.u_transmit.load_due_LUT4_C.C (89,40)
Info: net  2.533  u_host_net.u_transmit.load_due_LUT4_C_Z[1] > ...payload_shift_TRELLIS_FF_Q_1_LSR_LUT4_Z.C (55,29)
```

The capacity table of the strips arrangement is that of run Q within four cells (engine regions 8,152 to 8,153 logic cells, the shared band 32,690 of 83,640). The first router took 3,530 to 3,931 s on the routed seeds, against 1,864 to 5,772 s in run Q.

Before and after:

| Figure | Run K, seed 3 (f4b5fcb) | Run M, seed 1 (bbe8018) | Run Q, seed 1 (38158f8) | Run R, seed 4 (8f4a279) | Run R, seed 3 (8f4a279) |
|---|---|---|---|---|---|
| clk_sys, routed | 106.1 MHz | 82.3 MHz | 92.54 MHz | 124.67 MHz | 113.61 MHz |
| clk_host, routed | 129.7 MHz | 140.7 MHz | 140.27 MHz | 134.79 MHz | 113.08 MHz |
| clk_rx, routed | 163.0 MHz | 163.8 MHz | 175.56 MHz | 181.39 MHz | 170.30 MHz |
| Failing clk_sys endpoints | | | 56 | 0 | 8 |

The placement of run R seed 4 (`python3 flow/placement_png.py placed_seed4.json placement_8f4a279_seed4.png regions`, same legend as run Q's picture: black timing, red link 0, orange link 1, yellow link 2, lime link 3, olive host port, green matching, blue engine 0, cyan engine 1, purple engine 2, magenta engine 3, maroon merge and sort with the output link, brown spy and playback, navy readout, grey clk_sys registers, pink trace capture):

![Run R, 8f4a279, seed 4, cells by unit](placement_8f4a279_seed4.png)

The release target needs seed 1 and one other seed. Seeds 1 and 2 were still in the first router after 2 hours and 50 minutes (seed 1 with about 35,000 arcs left to route, seed 2 with about 115,000) when the machine that ran them was stopped, and their build folder was lost with it, so they have no report. Run R meets the target on seed 4 only.

## Run S, branch of 4e06fb8: the sync flags beside their buffer copies

On seed 3 of run R the link path left runs from a lane's sync flag through `is_sync` to LUTs placed near the stage and back to the lock state. The stage now takes the sync-word flags from kept flops of its own (`sync_buffer`) and the tag before the sync choice (`stage_tag_after`), and forms the entry's sync flag and tag after the stage, so `is_sync` and the next tag have loads at the lanes only. `flow/equiv/check.sh link_rx` proves the receiver equal to that of 8f4a279 (3,229 equivalences).

The first synthesis of the change (0cd97b4) stopped in `flow/replicas.py`, because Yosys merged a lane's sync flag with its kept copy when only the copy was kept:

```
sync_checked[6] and sync_buffer[6] share the flop sync_buffer_TRELLIS_FF_Q_5
```

The flags moved into the kept process beside their copies (4e06fb8), and the synthesis of `make release` on a clone of 4e06fb8 passed every check. Its four seeds were in placement or routing (seed 1 at a wirelength of about 681,000 in annealing) when the machine was stopped, so run S has no placed or routed figures. The change went to main unchanged (merge fe1744b), was routed in run T and was then taken back (02f03f7).

## Run T, commit fe1744b: the sync flags beside their buffer copies

`make release` on a clean clone of fe1744b, which is run R with the change of run S. All four seeds routed, and none meets clk_sys:

| Seed | Wirelength after annealing | Cells moved by the repair | Routing | clk_sys | clk_host | clk_rx | Hold violations | Crossing check | Failing endpoints, clk_sys and clk_host | Bitstream |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 686,539 | 502 | 2,592 s | 84.07 MHz | 126.53 MHz | 174.95 MHz | 0 | pass | 171 and 0 | packed, 2,335,693 bytes |
| 2 | 723,668 | 626 | 7,885 s | 93.88 MHz | 123.6 MHz | 171.0 MHz | 0 | pass | 60 and 3 | packed, 2,335,693 bytes |
| 3 | 678,402 | 365 | 5,268 s | 99.71 MHz | 130.2 MHz | 155.5 MHz | 0 | pass | 71 and 0 | packed, 2,335,693 bytes |
| 4 | 727,813 | 691 | 6,239 s | 85.32 MHz | 121.2 MHz | 170.0 MHz | 0 | pass | 73 and 5 | packed, 2,335,693 bytes |

On every seed the worst clk_sys paths are in the link receivers, and on seed 1 148 of the 171 failing endpoints are in link 3. They start at a lane's `word_sync` or at the lock state, beside the bank, run to a LUT placed with the read side and come back to the lock state:

```
clk_sys   8.333  built-in   75676   171   11.895   -3.562
g_link[3].u_link_rx    2770   148   11.895   -3.562
Info: net  3.761  ...write_now_LUT4_A_Z_LUT4_Z_D_LUT4_D_Z[2] > g_link[3].u_link_rx.write_now_LUT4_A_Z_LUT4_Z.C (75,36)
Info: net  3.492  g_link[3].u_link_rx.write_now_LUT4_A_Z[1] > g_link[3].u_link_rx.relock_LUT4_B.C (102,81)
```

The LUT at (75,36) forms the enable of the tag counter `tag_after` from the sync-word decode and the write strobe, and ABC shares it with the lock term `write_now && sync_fault`. The placer put all twelve `tag_after` flops and their carry chain at (74..76, 33..35), beside the read side, because their only loads besides the lock logic are the stage flops `stage_tag_after`, and those went next to the buffer entries that they feed. The lock state at (106..108, 89) then reaches the counter and comes back, two long nets on one path. The second path of seed 1 starts at `sync_buffer`, of which the placer put four flops at the lanes and three at the read side, and runs through the AND that forms `stage_sync` into the tag select, the buffer write and the read age (-3.14 ns).

Out of context the receiver of fe1744b misses 160 MHz on every seed (`runs/link-ooc`, The buffer stage taken back), so the change that removed the `is_sync` path of run R's seed 3 made the read side deeper. It was taken back on main (02f03f7), and the receiver is again that of 8f4a279. What this run shows for the next attempt is that one flop between the lanes and the read side is not a hop, because the placer can put it at either end and its logic follows it. A hop needs a kept flop at each end, and the lock logic must not read a flop that the stage pulls away, such as `tag_after` through `ahead` (specification, Bunch tracking and checks).

The placement of seed 1 (`python3 flow/placement_png.py placed_seed1.json placement_fe1744b_seed1.png regions`, legend as for run R):

![Run T, fe1744b, seed 1, cells by unit](placement_fe1744b_seed1.png)

## Run U, commit 3206cd2: the payload register conditions

`make release` on a clean clone of 3206cd2, which adds to run T the network layer change of `runs/host-units-ooc` (Payload register conditions), started while run T was routing and before its results were known, so it carries the receiver of fe1744b too.

| Seed | Wirelength after annealing | Cells moved by the repair | Routing | clk_sys | clk_host | clk_rx | Hold violations | Crossing check | Failing endpoints, clk_sys and clk_host |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 659,074 | 478 | 1,927 s | 95.36 MHz | 116.60 MHz | 178.60 MHz | 0 | pass | 96 and 34 |
| 2 to 4 | | | stopped after about 11,200 s of routing with 19,000 to 75,000 wires still overused, since the receiver they carry had been taken back | | | | | | |

clk_sys fails in the four link receivers, as in run T. clk_host fails in the spy's host port (32 endpoints, -0.38 ns, from the trace register address through the spy's result decode) and twice in the transmit framer, where the payload register now spans from (20,53) to (13,76), far from the framer at (96,11), and its reset is still two LUTs and two long nets from the framer's skid flop:

```
Info: net  4.467  u_host_net.u_transmit.skid_copy_LUT4_C_Z[2] > ...payload_shift_TRELLIS_FF_Q_80_LSR_LUT4_Z.D (20,53)
Info: net  1.754  u_host_net.u_transmit.payload_shift_TRELLIS_FF_Q_80_LSR > ...payload_shift_TRELLIS_FF_Q_109.LSR (13,76)
```

So the change moved the path's start from `load_due` to `skid_copy` and did not shorten it. The register's conditions are kept flops now, but `emit_payload` is still formed from two flops (`send_copy && !skid_copy`) in a LUT that the placer keeps near the framer. The change stays on main because it is proved equal and does no harm, and its whole-design effect is not shown.

Before and after:

| Figure | Run R, seed 4 (8f4a279) | Run R, seed 3 (8f4a279) | Run T, best seed 3 (fe1744b) | Run T, seed 1 (fe1744b) | Run U, seed 1 (3206cd2) |
|---|---|---|---|---|---|
| clk_sys, routed | 124.67 MHz | 113.61 MHz | 99.71 MHz | 84.07 MHz | 95.36 MHz |
| clk_host, routed | 134.79 MHz | 113.08 MHz | 130.2 MHz | 126.53 MHz | 116.60 MHz |
| clk_rx, routed | 181.39 MHz | 170.30 MHz | 155.5 MHz | 174.95 MHz | 178.60 MHz |
| Failing clk_sys endpoints | 0 | 8 | 71 | 171 | 96 |

## Run V, commit cfc1134: main with the receiver of run R

`make release` on a clean clone of cfc1134, which is the receiver of run R (8f4a279) with the network layer's payload register conditions of run U.

| Seed | Wirelength after annealing | Cells moved by the repair | Routing | clk_sys | clk_host | clk_rx | Hold violations | Crossing check | Failing endpoints, clk_sys and clk_host | Bitstream |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 691,658 | 534 | 3,546 s | 97.25 MHz | 136.50 MHz | 150.81 MHz | 0 | pass | 15 and 0 | packed, 2,335,693 bytes |
| 2 | 716,170 | 410 | 10,301 s | 99.1 MHz | 137.5 MHz | 149.7 MHz | 0 | pass | 17 and 0 | packed, 2,335,693 bytes |
| 3 | 718,150 | 483 | 11,857 s | 121.0 MHz | 133.7 MHz | 168.8 MHz | 0 | pass | 0 and 0 | packed, 2,335,693 bytes |
| 4 | 701,195 | 433 | 14,694 s | 118.3 MHz | 123.8 MHz | 157.6 MHz | 0 | pass | 2 and 3 | packed, 2,335,693 bytes |

Seed 3 meets every clock, the second seed after seed 4 of run R to do so. Seed 4 misses clk_sys by 0.12 ns in link 3 (the same `word_sync` path) and clk_host by 0.08 ns in the host registers' weight write enables. clk_host meets on seeds 1 to 3, so the payload register conditions and the spy decode no longer fail there. Seeds 1 and 2 miss clk_sys in the link receivers, link 3 worst on both. The path starts at the lock state or at a lane's `word_sync`, beside the lanes, and goes through a LUT that the placer put about 40 columns away before it comes back to the lock state:

```
g_link[3].u_link_rx    2776   8   10.283   -1.950          (seed 1)
Info: net  3.322  ...relock_LUT4_B_D_LUT4_Z_D[1] > g_link[3].u_link_rx.running_TRELLIS_FF_Q_DI_LUT4_D.B (63,59)
Info: net  2.495  g_link[3].u_link_rx.relock_LUT4_B_D[1] > g_link[3].u_link_rx.relock_LUT4_B.C (93,84)
Info: net  3.394  g_link[3].u_link_rx.is_sync > g_link[3].u_link_rx.running_TRELLIS_FF_Q_DI_LUT4_D.C (75,51)   (seed 2)
```

The far LUT takes `is_sync`, the AND of the lanes' sync flags, which in this receiver also feeds the stage flop `stage_sync` at the read side, so the LUT is pulled toward the read side. That is the mechanism that run T showed for the tag counter. In the receiver of run W the stage takes its sync flag from the lanes' own copies (`word_sync_tag`) and `is_sync` serves the lock state only.

## Run W, commit b55aaf9: the tag counter's copies, the split read compares, the spy request and the payload advance

`make release` on a clean clone of b55aaf9, which adds to run V the bunch tag counter with kept copies of the sync flags, write strobe and lock flag and a registered `ahead` (b201123), the read compares made side by side (5fa28c2, `runs/link-ooc`), the spy's request stage and the payload advance flop (433092f and b55aaf9, `runs/host-units-ooc`).

| Seed | Wirelength after annealing | Cells moved by the repair | Routing | clk_sys | clk_host | clk_rx | Hold violations | Crossing check | Failing endpoints, clk_sys and clk_host | Bitstream |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 724,892 | 563 | 9,056 s | 114.4 MHz | 133.6 MHz | 185.1 MHz | 0 | pass | 27 and 0 | packed, 2,335,693 bytes |
| 2 | 720,883 | 641 | 9,964 s | 110.4 MHz | 123.5 MHz | 199.1 MHz | 0 | pass | 10 and 1 | packed, 2,335,693 bytes |
| 3 | | | stopped after 13,460 s of routing, 18,900 wires still overused | | | | | | | |
| 4 | 728,370 | 566 | 6,011 s | 120.39 MHz | 116.52 MHz | 184.57 MHz | 0 | pass | 0 and 10 | packed, 2,335,693 bytes |

The link receivers no longer dominate. On seed 1 the 27 failing clk_sys endpoints are spread over matching (6, -0.41 ns, from `match_frame` across the die into a scorer's phi gap adder), link 3 (19, -0.10 ns, `running` into the frame register's reset), link 1 (one, -0.07 ns, a lane word into the CRC compare) and engine 2 (one, -0.05 ns). The CRC path is the one that the CRC-8 formed from lane shares removes (680d111, `runs/link-ooc`). Seed 2 misses clk_sys by 0.72 ns from engine 0's output strobe into the clk_sys counters, by 0.44 ns in link 1 from `stage_tag` into the read age (which b9f567a forms side by side) and by 0.07 ns in link 2's CRC compare, and clk_host by 0.10 ns in the host registers. Seed 4 meets clk_sys and misses clk_host by 0.58 ns in the host registers, from `mdio_start` through the shared refusal term into every setting's enable. 6d98d39 gives each enable only its own refusal (`runs/host-units-ooc`, Register write enables); it is proved equal and has not been placed.

The placement of seed 4 (`python3 flow/placement_png.py placed_seed4.json placement_b55aaf9_seed4.png regions`, legend as for run R):

![Run W, b55aaf9, seed 4, cells by unit](placement_b55aaf9_seed4.png)

Before and after:

| Figure | Run R, seed 4 (8f4a279) | Run V, seed 1 (cfc1134) | Run V, seed 3 (cfc1134) | Run W, seed 1 (b55aaf9) | Run W, seed 4 (b55aaf9) |
|---|---|---|---|---|---|
| clk_sys, routed | 124.67 MHz | 97.25 MHz | 121.0 MHz | 114.4 MHz | 120.39 MHz |
| clk_host, routed | 134.79 MHz | 136.50 MHz | 133.7 MHz | 133.6 MHz | 116.52 MHz |
| clk_rx, routed | 181.39 MHz | 150.81 MHz | 168.8 MHz | 185.1 MHz | 184.57 MHz |
| Failing clk_sys endpoints | 0 | 15 | 0 | 27 | 0 |
| Worst clk_sys unit | | link 3, -1.95 ns | | matching, -0.41 ns | |

## Run X, commit 3733804: the lane lock search and the CRC-8 from lane shares

`make release` on a clean clone of 3733804, which adds to run W the lane lock search for the budgeted eye, the scan rule that waits for a telling frame, the read age formed side by side and the CRC-8 formed from lane shares (`runs/link-ooc`). It does not have the host registers' own write refusals (6d98d39).

| Seed | Wirelength after annealing | Cells moved by the repair | Routing | clk_sys | clk_host | clk_rx | Hold violations | Crossing check | Failing endpoints, clk_sys and clk_host | Bitstream |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 722,714 | 676 | 4,438 s | 122.2 MHz | 143.2 MHz | 198.8 MHz | 0 | pass | 0 and 0 | packed, 2,335,693 bytes |
| 2 | | | stopped after 7,230 s of routing, 71,400 wires still overused | | | | | | | |
| 3 | | | stopped after 7,300 s of routing, 31,600 wires still overused | | | | | | | |
| 4 | 717,837 | 649 | 4,050 s | 104.8 MHz | 123.9 MHz | 192.9 MHz | 0 | pass | 35 and 1 | packed, 2,335,693 bytes |

Seed 1 meets every clock for the first time in any run, with 0.149 ns of clk_sys slack (output link, `out_timing_valid` into a serializer's reset) and 1.02 ns of clk_host slack. Seed 4 misses clk_sys in link 1 only, all 35 endpoints on one path family, from `running` beside the lanes through `accept` into the reset of the frame register, which sits toward matching:

```
g_link[1].u_link_rx    3070   35   9.545   -1.212
Info: net  3.067  g_link[1].u_link_rx.running > g_link[1].u_link_rx.mask_held_LUT4_D.C (56,32)
Info: net  3.395  g_link[1].u_link_rx.accept_LUT4_D_Z > g_link[1].u_link_rx.frame_TRELLIS_FF_Q_69.LSR (79,64)
```

`link_good` was the AND of the lock flag and `running`, both beside the lanes, and the read side used it in the same cycle as its own checks. The read side had a kept copy of the lock flag (`buffer_open`) but not of `running`. ec165ba gives it a kept copy `running_read` with the same next value (`runs/link-ooc`, The read side's copy of running); it is proved equal and has not been placed. Seed 4 also misses clk_host by 0.07 ns in the host registers (`decoded_select` into a setting's enable), which 6d98d39 shortens.

The placement of seed 1 (`python3 flow/placement_png.py placed_seed1.json placement_3733804_seed1.png regions`, legend as for run R):

![Run X, 3733804, seed 1, cells by unit](placement_3733804_seed1.png)

| Figure | Run K, seed 3 (f4b5fcb) | Run M, seed 1 (bbe8018) | Run R, seed 4 (8f4a279) | Run W, seed 1 (b55aaf9) | Run X, seed 1 (3733804) | Run X, seed 4 (3733804) |
|---|---|---|---|---|---|---|
| clk_sys, routed | 106.1 MHz | 82.3 MHz | 124.67 MHz | 114.4 MHz | 122.2 MHz | 104.8 MHz |
| clk_host, routed | 129.7 MHz | 140.7 MHz | 134.79 MHz | 133.6 MHz | 143.2 MHz | 123.9 MHz |
| clk_rx, routed | 163.0 MHz | 163.8 MHz | 181.39 MHz | 185.1 MHz | 198.8 MHz | 192.9 MHz |
| Failing clk_sys endpoints | 97 | | 0 | 27 | 0 | 35 |

## Runs Y and Z, commits ae2f49e and e50140b: the read side's copy of running and the host registers' own refusals

`make release` on clean clones of ae2f49e (run Y) and of e50140b (run Z), which add to run X the read side's kept copy of `running` (ec165ba) and the host registers' own write refusals (6d98d39). e50140b has the RTL of ae2f49e and differs only in the synchronizer pairs hook; its netlist differs through the build number. Both runs routed side by side on the same machine.

Seed 3 of run Y stopped before routing, in the synchronizer pairs hook: `no legal flop site for u_rst_sys_sync.chain_TRELLIS_FF_Q_1 within 32 tiles of u_rst_sys_sync.g_last[0].stage_TRELLIS_FF_Q, ...`. The chain flop of the clk_sys reset synchronizer feeds its ten last-stage copies, one per region, and on this placement the copies lay more than 64 tiles apart, so no site was within 32 tiles of all of them. The hook now keeps such a flop within 32 tiles of its nearest copy and places it nearest its farthest one (e50140b, `tests/cases/pairs`), and run Z was started on it at once. Seed 3 of run Z, whose chain flop stayed 22 tiles from its farthest copy, routed.

Run Y (ae2f49e):

| Seed | Wirelength after annealing | Cells moved by the repair | Routing | clk_sys | clk_host | clk_rx | Hold violations | Crossing check | Failing endpoints, clk_sys and clk_host | Bitstream |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 767,196 | 884 | stopped after 16,610 s of routing, 59,300 wires still overused | | | | | | | |
| 2 | 743,360 | 628 | stopped after 16,710 s of routing, 42,300 wires still overused | | | | | | | |
| 3 | 674,769 | 447 | stopped before routing by the synchronizer pairs hook | | | | | | | |
| 4 | 718,696 | 648 | stopped after 16,830 s of routing, 79,900 wires still overused | | | | | | | |

Run Z (e50140b):

| Seed | Wirelength after annealing | Cells moved by the repair | Routing | clk_sys | clk_host | clk_rx | Hold violations | Crossing check | Failing endpoints, clk_sys and clk_host | Bitstream |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 746,161 | 652 | stopped after 14,510 s of routing, 30,600 wires still overused | | | | | | | |
| 2 | 729,556 | 700 | 10,315 s | 122.49 MHz | 115.30 MHz | 181.55 MHz | 0 | pass | 0 and 4 | packed, 2,335,693 bytes |
| 3 | 698,586 | 633 | 3,655 s | 107.53 MHz | 138.97 MHz | 173.67 MHz | 0 | fail, row 20 (2.046 ns against 2.0 ns) | 96 and 0 | packed, 2,335,693 bytes |
| 4 | 703,152 | 608 | stopped after 14,600 s of routing, 29,100 wires still overused | | | | | | | |

Seed 3 of run Z misses clk_sys in link 3 only (94 endpoints, -0.967 ns) and in the timing unit (2 endpoints). Every failing path starts at link 3's copy of the read bunch, which the placer put in the timing box at the left edge (X12/Y27) while link 3 reads it at the right (about X81/Y80):

```
  1  9.300 ns  slack -0.967  logic 0.935  route 8.365  u_timing.g_read_bunch[3].g_bit[2].copy_TRELLIS_FF_Q > g_link[3].u_link_rx.read_frame_TRELLIS_FF_Q_52.DI
       net     5.469   read_bunch_link[38] > u_timing.g_read_bunch[3].g_bit[11].copy_LUT4_B_Z_LUT4_D_Z_LUT4_Z_D_LUT4_Z.A (81,80)
       net     1.249   ...copy_LUT4_B_Z_LUT4_D_Z_LUT4_Z_D[2] > ...copy_LUT4_B_Z_LUT4_D_Z_LUT4_Z.D (98,81)
       net     1.529   ...copy_LUT4_B_Z_LUT4_D_Z[0] > g_link[3].u_link_rx.selected_LUT4_Z_30.D (79,78)
```

The copy loads from `next_read_bunch`, a LUT of the timing unit, so the hop from the timing unit to link 3 has logic at its start and only one flop, which the placer may put at either end, as run T showed for the link receivers' stage. A kept flop at the link's end, loaded from a flop of the timing unit a tick ahead, would make it a register-only hop; this is not yet done. The seed also fails row 20 of the crossing check: the chain flop of the clk_sys reset synchronizer reaches three of its per-region copies in 2.046 ns against the 2.0 ns bound. The copies are placed with the units that they reset, up to 22 tiles from the chain flop on this seed, so the bound of the reset release holds only while the regions lie close together; runs V to X passed it on every routed seed. Seed 3 has no hold violation, clk_host has 0.80 ns of slack (MDIO frame counter) and the flow packed it.

Seed 2 of run Z meets clk_sys with 0.169 ns of slack, on a lane's path from its input cell into the CRC part of its word (`link_in[11]` into link 1's `word_check`, which 680d111 put ahead of the word register), and misses clk_host by 0.673 ns on four endpoints in the network layer's transmitter:

```
  1  8.673 ns  slack -0.673  logic 1.042  route 7.631  u_host_net.u_transmit.load_reply_due_TRELLIS_FF_Q > u_host_net.u_transmit.payload_shift_TRELLIS_FF_Q.LSR
       launch  0.395   u_host_net.u_transmit.load_reply_due_TRELLIS_FF_Q.Q (102,16)
       net     4.459   ...record_type_early_LUT4_A_Z_LUT4_D_Z_LUT4_Z_10_D[0] > u_host_net.u_transmit.load_echo_due_LUT4_D_Z_LUT4_D.D (22,39)
       net     2.687   u_host_net.u_transmit.load_echo_due_LUT4_D_Z_LUT4_D_Z > u_host_net.u_transmit.payload_shift_TRELLIS_FF_Q.LSR (79,42)
```

One LUT of the payload register's reset term sits at (22,39) in the routed design, 80 tiles from the flop that drives it and 57 from the flop that it resets. Why the placer and the repair left it there was not examined. The host port has no region in the strips arrangement, so nothing holds the transmitter together; this is the only clk_host path that fails on the routed seeds of runs Y and Z.

The placement of seed 2 of run Z (`python3 flow/placement_png.py placed_seed2.json placement_e50140b_seed2.png regions`, legend as for run R):

![Run Z, e50140b, seed 2, cells by unit](placement_e50140b_seed2.png)

| Figure | Run K, seed 3 (f4b5fcb) | Run M, seed 1 (bbe8018) | Run X, seed 1 (3733804) | Run Z, seed 2 (e50140b) | Run Z, seed 3 (e50140b) |
|---|---|---|---|---|---|
| clk_sys, routed | 106.1 MHz | 82.3 MHz | 122.2 MHz | 122.49 MHz | 107.53 MHz |
| clk_host, routed | 129.7 MHz | 140.7 MHz | 143.2 MHz | 115.30 MHz | 138.97 MHz |
| clk_rx, routed | 163.0 MHz | 163.8 MHz | 198.8 MHz | 181.55 MHz | 173.67 MHz |
| Failing clk_sys endpoints | 97 | | 0 | 0 | 96 |

## The read bunch hop after run Z

Each link's copy of the read bunch now loads from a kept copy of `ahead_read_bunch` of its own, `g_read_bunch[k].g_bit[b].ahead_copy`, named into the link's region, so the hop from the timing unit to each link is flop to flop (e882564). The copy's next-value logic reads only flops of the link plus `load_zero`, and the load enable moved into `g_read_strobe[k]`, since its module-level name had put its LUT in the timing box. `ahead_copy` lags `ahead_read_bunch` by a tick, which is safe because a counted load comes only on a phase-2 tick, two ticks after `bunch` last changed, and a load at a bunch-counter reset takes the constant. A k-induction proof of `read_bunch_link[k] == read_bunch` and `read_strobe_link[k] == read_strobe` at ORBIT 60 and 3564 passed outside the repository and is not committed. A copy loaded a tick later fails the timing unit testbench and the traffic, trigger_reset and full_orbit scenarios, and so does a load constant off by one. `flow/replicas.py` checks the four copies of each bit and fails when Yosys merges them.

| Synthesis of the same build number | Before | After |
|---|---|---|
| Nets leaving a region through logic | 357 | 336 |
| Nets reaching several regions | 534 | 532 |
| Timing unit to each link receiver through logic | 16 | 1 (`load_zero`) |

The timing unit alone, with a stand-in for the pad flop that is not committed, gives 193.7 and 185.4 MHz on seeds 1 and 2 (198.3 and 196.5 before), the worst path being the unchanged adder into `ahead_read_bunch`. The links are not constrained in the strips arrangement, so only a placed run shows whether `ahead_copy` lands at the link. The change has not been placed.

## Runs AA and AB, commits 4a0fb9e and 79e8e98: the register-only hops and the lock, status-level and reply-order mends

Run AA is `make release` on a clean clone of 4a0fb9e, main with the register-only hops between the regions and the transmitter's kept clear flop. It was stopped after about 3,000 s of routing, with 94,000 to 172,000 wires still overused on the four seeds, to start run AB on the mended RTL, because the two runs side by side would each have routed more slowly.

Run AB is `make release` on a clean clone of 79e8e98, which adds the link receiver's lock frame, idle lock and start-point walk, the clk_host gates of the clk_sys status levels with the spy and trace memory write gates, the network layer's reply order with the echo buffer, and the bus bound of crossing row C2. The synthesis has 27,247 LUT4, 58,953 flip-flops and 177 DP16KD.

| Seed | Wirelength after annealing | Cells moved by the repair | Routing | clk_sys | clk_host | clk_rx | Hold violations | Crossing check | Failing endpoints, clk_sys and clk_host | Bitstream |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 798,648 | 915 | still routing when recorded, 96,120 wires overused after 10,754 s | | | | | | | |
| 2 | 803,712 | 845 | 12,281 s | 99.1 MHz | 138.8 MHz | 169.2 MHz | 0 | fail, row 20 (2.099 ns against 2.0 ns) | 230 and 0 | packed, 2,338,011 bytes |
| 3 | 808,615 | 913 | 12,673 s | 116.1 MHz | 98.9 MHz | 194.8 MHz | 0 | pass | 2 and 11 | packed, 2,338,011 bytes |
| 4 | 763,077 | 608 | 8,982 s | 110.80 MHz | 114.19 MHz | 154.99 MHz | 0 | fail, row 20 (2.460 ns against 2.0 ns) | 47 and 28 | packed, 2,338,011 bytes |

Seed 2 misses clk_sys by 1.754 ns on 230 endpoints, most in the readout (76) and matching (72). The worst path is the readout's gap decision, whose reset LUT of `single_header` was placed at (9,15), 90 tiles from its flop at (99,61), and matching's worst path is again a candidate compare fed from a frame register 20 tiles away:

```
  1  10.087 ns  slack -1.754  logic 1.222  route 8.865  u_readout.gap_pending_TRELLIS_FF_Q > u_readout.single_header_TRELLIS_FF_Q_14.LSR
       net     3.786   u_readout.decide_gap > u_readout.single_header_TRELLIS_FF_Q_LSR_LUT4_Z.D (9,15)
  2  9.648 ns  slack -1.315  logic 2.399  route 7.249  match_frame_link_TRELLIS_FF_Q_267 > u_match.first_score_TRELLIS_FF_Q_12.DI
```

Seed 2 meets clk_host (138.8 MHz) and clk_rx, and its crossing check fails only row 20 (2.099 ns). Row C2 passes at 1.729 ns.

Seed 3 comes closest. It misses clk_sys by 0.282 ns on two endpoints, a candidate compare of matching and the readout's gap decision, and its crossing check passes every row (row 20 at 1.590 ns, row C2 at 1.724 ns). It misses clk_host by 2.113 ns on ten endpoints of the receive FIFO, whose `release_pointer` reset chain has a LUT at (118,5), 31 tiles from its flop at (87,20), and by 0.510 ns on one endpoint of the spy's status gate, which 6841805 addresses:

```
  1  10.113 ns  slack -2.113  logic 1.942  route 8.171  u_eth_link.u_rx_fifo.release_pointer_TRELLIS_FF_Q_7 > u_eth_link.u_rx_fifo.release_pointer_TRELLIS_FF_Q_11.LSR
  1  8.615 ns  slack -0.282  logic 1.618  route 6.997  match_frame_link_TRELLIS_FF_Q_313 > u_match.eta_distance_TRELLIS_FF_Q_89.DI
```

Seed 1 was still routing when the results were recorded, with 86,600 wires overused after 12,800 s.

Seed 4 misses clk_sys by 0.69 ns over three units: the trace capture's `at_limit` loop, whose logic was placed 43 rows from its flops (4 endpoints), link 3's `running_read` into the frame register's reset through `accept` placed in the middle of the die (38 endpoints, -0.444 ns), and matching's candidate compares (5 endpoints, -0.125 ns). Link 3's `lock_next` into `locked` crosses 4.3 ns to the flop at (62,41), which the registers and the trace also read (the listed miss of the replica check).

```
  1  9.025 ns  slack -0.692  logic 1.475  route 7.550  u_trace.u_capture.at_limit_TRELLIS_FF_Q_1 > u_trace.u_capture.at_limit_TRELLIS_FF_Q_1.CE
  2  8.777 ns  slack -0.444  logic 1.222  route 7.555  g_link[3].u_link_rx.running_read_TRELLIS_FF_Q > g_link[3].u_link_rx.frame_TRELLIS_FF_Q_14.LSR
  4  8.458 ns  slack -0.125  logic 1.618  route 6.840  match_frame_link_TRELLIS_FF_Q_307 > u_match.phi_distance_TRELLIS_FF_Q_105.DI
```

Seed 4 misses clk_host by 0.757 ns on 27 endpoints in the spy and one in the bridge, every path starting at the controller's `trigger_reset` flop at (16,14). The gates of the clk_sys status levels made that flop a LUT input of the spy's host access logic, 3.8 ns of route away:

```
  1  8.757 ns  slack -0.757  logic 1.475  route 7.282  u_reset_control.trigger_reset_TRELLIS_FF_Q > u_spy.play_read_select_TRELLIS_FF_Q_2.DI
       launch  0.395   u_reset_control.trigger_reset_TRELLIS_FF_Q.Q (16,14)
       net     3.802   host_tap_words[100] > u_spy.acknowledge_synced_LUT4_C.D (69,42)
```

The controller now gives the spy, the trace capture and the host registers copies of the level of their own, `trigger_reset_spy`, `trigger_reset_trace` and `trigger_reset_registers` (since renamed `trigger_reset_host`, after the region suffix of the timing unit's copies), equal to `trigger_reset` on every cycle and named into the regions of their loads (6841805). `flow/replicas.py` checks the four flops. It failed on the first synthesis of the change, where the original flop still fed the trace tap of the controller state and so served two regions besides its own, and passes since the tap takes the trace's copy. The trigger_reset_levels, clock_loss_levels, trigger_reset, clock_loss, spy_playback, trace and host_basics scenarios and the four-state run pass. The change has not been placed.

Row 20 of the crossing check fails on seed 4 at 2.460 ns and 2.318 ns against 2.0 ns, the reset synchronizer's chain flop to the last stages of the timing unit and link 0 (Known issues of the README). Row C2 passes on seed 4 with its new bus bound: the largest of its 26 arcs is 1.253 ns against 8.3 ns. With the bound set to 0.5 ns in a copy of the rules outside the repository, `flow/crossings/check.py` fails the row on the same routed design, 11 of its 26 arcs being over 0.5 ns:

```
C2   phase settings (clock and reset logic)                26     0    1.253    0.5    1.149    2.0  FAIL
row C2: FAIL, 0.936 ns from u_host_registers.phase_tolerance_TRELLIS_FF_Q_8 to u_setting_sync.u_sync.meta_TRELLIS_FF_Q_9.M, bound 0.5 ns
crossing check: FAIL
```

The placement of seed 4 (`python3 flow/placement_png.py placed_seed4.json placement_79e8e98_seed4.png regions`, legend as for run R):

![Run AB, 79e8e98, seed 4, cells by unit](placement_79e8e98_seed4.png)

## Path changes after run AB

Each change below takes one path family of run AB's routed seeds and removes the logic that the placer had left far from its flops. Each keeps the unit's behaviour on every tick, checked as stated, and none changes the trigger path.

| Change | Path of run AB | Commit | Check |
|---|---|---|---|
| The readout's one-word record headers are registered on every tick and chosen by a registered copy of the gap decision a tick later, and the status register reads a kept copy of `gap_pending` | `decide_gap` into `single_header`'s reset, seed 2, -1.754 ns | db94f6c, 98bc0b0 | `flow/equiv/pair.sh readout 636817c`, old and new side by side on random accepts and releases, seeds 1 to 5 (up to 333,333 crossings, 11,803 to 17,442 gap records); fails with the header chosen a tick early and with the status copy set on the wrong decision |
| The receive FIFO steps its release from a flag kept equal to `release_pointer != frame_start_pointer` | `release_pointer` compare chain into its own reset, seed 3, -2.113 ns (clk_host) | 8e64e05 | the eth_link testbench compares the flag with the pointers on every edge; `flow/equiv/pair.sh rx_fifo 636817c` over 3,000 random frames with overflows and host resets, seeds 1 to 3; both fail with the flag stepped from `release_pointer` |
| The link receiver's read side takes the mask through `link_usable`, a flop of its own (`runs/link-ooc`) | link 3 `running_read` through the mask LUT into the frame register's reset, seed 4, -0.444 ns | 42fa039 | `flow/equiv/check.sh link_rx 636817c` proves it equal (3,516 cells) |
| The trace capture's condition loop indexes three registered table rows by K, so its lookup reaches the `at_limit` and count flops in three LUT levels instead of five | `at_limit` loop, seed 2 -1.054 ns, seed 4 -0.692 ns | 96a2006 | `flow/equiv/trace_capture.sh 636817c`, old and new side by side, four seeds of 200,000 random ticks with settings changed during runs and counts run to their full value; seven faults planted one at a time each fail it |

The first synthesis of the readout change kept only the status copy's process, and Yosys merged `gap_pending` into the copy, so the netlist of run AD has one flop for both. `flow/replicas.py` now checks the pair and fails on that netlist, and 98bc0b0 keeps both flops in one process.

The trace capture grows from 384 to 578 LUT4 (the unit from 1,952 to 2,126). Out of context (`flow/units/ooc.sh ofu_trace`) the loop leaves the worst paths, but seed 1 misses 160 MHz on a path it did not change:

| Seed | clk_sys at 636817c | clk_sys at 96a2006 | Worst clk_sys path at 96a2006 |
|---|---|---|---|
| 1 | 164.0 MHz | 156.5 MHz | register decode of `u_sys_port` into `command_word`'s reset, 6.39 ns |
| 2 | 168.7 MHz | 170.8 MHz | `u_compare.match` into the capture's `stay_row`, six LUT levels, 5.86 ns |

clk_host and clk_rx reach 188.5 and 241.5 MHz on seed 1 and 182.1 and 216.5 MHz on seed 2.

Matching's compares were the fourth family (seeds 2 to 4). Every failing path started at the frame registers `match_frame_link` and `match_frame_play`, whose OR Yosys shares between the scorers and the copies for the spy and the readout, so those registers sat 20 or more tiles from the scorers, next to the link receivers. A change that gave the spy and the readout frame registers of their own (on a branch, not merged) passed the replica check, the match unit and the top-level scenarios, but added 1,249 flip-flops and 455 LUT4, and on four placements of `flow/explore.sh` it moved the scorers' input flops no closer on average (mean distance to the first load 28.3, 29.2 and 21.5 tiles before, 13.4, 33.7 and 39.5 after on seeds 1 to 3) and lowered every placer estimate of clk_sys (71.7 to 70.9, 85.7 to 75.8 and 81.5 to 74.8 MHz). Its seed 4 had not legalized after 30 minutes. It was not kept, and matching's input distance stays open.

## Runs AC and AD, commits 636817c and 848679e: the per-unit trigger reset copies and the first path changes after run AB

Run AC is `make release` on a clean clone of 636817c, main with all mends of run AB and the copies of the controller's trigger reset for the spy, the trace capture and the host registers (6841805). Its synthesis has 27,312 LUT4, 59,004 flip-flops and 177 DP16KD. Run AD is `make release` on a clean clone of 848679e, which adds the readout's registered record headers, the receive FIFO's release flag and the link receiver's read-side mask flop (Path changes after run AB). Its synthesis has 27,407 LUT4 and 59,071 flip-flops, with `gap_pending` and its status copy merged into one flop (fixed since in 98bc0b0). The two runs routed side by side. Seeds 1 and 3 of run AD were stopped after 9,300 s of routing, with 104,872 and 46,501 wires overused, so that the other six could finish sooner.

| Run, seed | Wirelength after annealing | Cells moved by the repair | Routing | clk_sys | clk_host | clk_rx | Hold violations | Crossing check | Failing endpoints, clk_sys and clk_host | Bitstream |
|---|---|---|---|---|---|---|---|---|---|---|
| AC, 1 | 728,422 | 900 | 3,409 s | 106.43 MHz | 117.26 MHz | 198.61 MHz | 0 | fail, row 20 (2.304 ns) | 32 and 12 | packed, 2,338,011 bytes |
| AC, 2 | 774,891 | 976 | 6,216 s | 111.15 MHz | 107.50 MHz | 179.37 MHz | 0 | fail, row 20 (2.517 ns) | 23 and 23 | packed, 2,338,011 bytes |
| AC, 3 | 805,585 | 911 | 15,564 s | 114.78 MHz | 137.10 MHz | 178.92 MHz | 0 | pass (row 20 at 1.678 ns) | 4 and 0 | packed, 2,338,011 bytes |
| AC, 4 | 762,480 | 948 | 13,610 s | 118.09 MHz | 116.39 MHz | 172.12 MHz | 0 | fail, row 20 (2.723 ns) | 5 and 33 | packed, 2,338,011 bytes |
| AD, 1 | 807,560 | 868 | stopped after 9,308 s | | | | | | | |
| AD, 2 | 780,669 | 736 | 11,750 s | 103.99 MHz | 143.91 MHz | 185.39 MHz | 0 | fail, row 20 (2.676 ns) | 11 and 0 | packed, 2,338,011 bytes |
| AD, 3 | 775,145 | 730 | stopped after 9,312 s | | | | | | | |
| AD, 4 | 768,703 | 663 | 11,854 s | 101.10 MHz | 138.56 MHz | 201.37 MHz | 0 | pass (row 20 at 1.880 ns) | 10 and 0 | packed, 2,338,011 bytes |

Seed 1 of run AC routed in 3,409 s, against more than 10,000 s on seed 1 of runs Y, Z and AB, none of which finished. Row C2 passes on every routed seed with its bus bound (AC 1.881, 1.255, 1.977 and 4.184 ns on seeds 1 to 4, AD 1.191 and 1.524 ns, against 8.3 ns).

The copies of the trigger reset removed run AB's clk_host miss in the spy (the worst spy path of AC seed 1 starts at `trigger_reset_spy` with 0.254 ns of slack). What is left falls into a few families, each with logic placed far from its flops:

- Matching's candidate compares, on every routed seed of both runs (-0.045 to -0.664 ns). The OR of the link and played frame registers was one LUT shared with the spy and readout copies, so the operand selects took a second LUT level.
- The MDIO master, the only clk_host miss of run AC (seeds 1, 2 and 4, -0.528, -1.302 and -0.592 ns). Its frame reset LUT, which mixed the command inputs with the running frame's terms, was placed 38 tiles from its flops on seed 1. Run AD meets clk_host on both routed seeds.
- The `bc_reset` pad flop into link 3's read strobe and read bunch copies through the shared `load_zero` LUT (AC seed 1, 19 endpoints, -1.063 ns).
- The trace capture's `at_limit` loop (AC seed 3 and AD seeds 2 and 4, -0.379, -1.283 and -1.558 ns), which 96a2006 changes, and on AD seed 2 `rst_trace` into the trace's register port (-0.254 ns) and the readout's `gap_count` reset from the gap decision (-0.210 ns, against -1.138 ns on AB seed 2).
- Link 1's lane logic, placed along the top edge between x 15 and 66 while its pads are at (0,38), from the pads into the lanes' CRC parts (AC seeds 2 and 3, -0.196 and -0.070 ns).

```
AC 1   1  9.396 ns  slack -1.063  logic 1.040  route 8.356  bc_reset$tr_io$IOL > u_timing.g_read_strobe[3].copy_TRELLIS_FF_Q.DI
AC 2   1  9.302 ns  slack -1.302  logic 1.762  route 7.540  u_eth_link.u_mdio.half_count_TRELLIS_FF_Q_4 > u_eth_link.u_mdio.bit_index_TRELLIS_FF_Q_6.LSR
AC 2   1  8.997 ns  slack -0.664  logic 2.287  route 6.710  match_frame_link_TRELLIS_FF_Q_143 > u_match.first_score_TRELLIS_FF_Q_26.DI
AC 4   1  8.468 ns  slack -0.135  logic 2.399  route 6.069  match_frame_link_TRELLIS_FF_Q_267 > u_match.first_score_TRELLIS_FF_Q_12.DI
AD 4   1  9.891 ns  slack -1.558  logic 1.582  route 8.309  u_trace.u_capture.at_limit_TRELLIS_FF_Q > u_trace.u_capture.at_limit_TRELLIS_FF_Q.LSR
AD 4   2  8.692 ns  slack -0.359  logic 2.455  route 6.237  match_frame_play_TRELLIS_FF_Q_62 > u_match.first_score_TRELLIS_FF_Q_12.DI
```

Seed 3 of run AC comes closest. It misses clk_sys by 0.379 ns on four endpoints, two in the trace loop and two in link 1's lanes, meets clk_host and clk_rx and passes every crossing row. None of run AB's failing paths in the readout's record headers, the receive FIFO or link 3's mask comes back in run AD's two routed seeds. Seed 4 of run AD misses clk_sys on two families only, the trace loop and matching, and passes every crossing row. Row 20, the reset synchronizer's chain flop to the last-stage copies, fails on every routed seed of run AC and on AD seed 2, at 2.304 to 2.723 ns against 2.0 ns (Known issues of the README).

The placements of AC seed 1 and AD seed 4 (`python3 flow/placement_png.py placed_seedN.json OUT.png regions`, legend as run Q's picture):

![Run AC, 636817c, seed 1, cells by unit](placement_636817c_seed1.png)

![Run AD, 848679e, seed 4, cells by unit](placement_848679e_seed4.png)

## Path changes after run AC

Three path families of run AC's routed seeds were changed after it, each keeping the behaviour at the ports on every tick. None has been placed.

| Change | Path of run AC | Commit | Check |
|---|---|---|---|
| Each link's copies of the read strobe and read bunch form `load_zero` from a kept copy of `sample_tick` at the link and the `bc_reset` pad flop, and count the phase one-hot, so the pad flop reaches them through two LUTs placed with the link instead of through the shared `load_zero` LUT beside the pads and two more at the link | `bc_reset` pad flop at (0,20) through `load_zero` at (21,36) into link 3's read strobe and read bunch copies at (91..99, 76..79), seed 1, 19 endpoints, -1.063 ns | d1305dc | `flow/equiv/pair.sh timing`, every output on every tick with moving crossing marks, sampling edges, resets and bunch-counter resets in and out of step, seeds 1 to 3 (up to 1,000,000 ticks and 25,683 loads); fails with the strobe taken from the phase without `timing_valid` and with the load taken at phase 1; `flow/replicas.py` checks `sample_tick` and its four copies and fails on run AD's netlist |
| The spy and readout copies of the match frames take the XOR of the link and played frame registers instead of their OR, so the OR is no longer one LUT shared with matching's operand selects, and each select takes it in its own LUT | matching's candidate compares, every routed seed of runs AC and AD, -0.045 to -0.664 ns | 8ffa40a | the top-level testbench checks on every copy load that the two registers never hold a bit together, and fires on spy_playback with the played register's reset removed; spy_playback, readout, traffic and resets pass with no overlap in 2,998 to 19,998 loads |
| The MDIO master takes an accepted command into flops of its own and loads the frame from them a cycle later (`runs/host-units-ooc`) | the reset LUT of `frame` and `bit_index`, placed 38 tiles from the master's flops on seed 1, clk_host on seeds 1, 2 and 4, -0.528, -1.302 and -0.592 ns (12, 23 and 33 endpoints) | 89f135f | `flow/equiv/pair.sh mdio`, all six outputs on every cycle, seeds 1 to 3 of 20 million cycles; four planted faults each fail it |

In the synthesized netlist of d1305dc the pad flop reaches every flop of the link copies through two LUTs, the first of them each link's own `load_zero`, against three with the first shared (the netlist of run AD). The phase copies of the output link, the clk_sys registers and the trace capture still load through one LUT from the same pad flop. In the netlist of 8ffa40a, 188 of the 216 candidate bits of the frame registers reach matching's subtractors through one LUT and 28 through three, against 84 through one, 104 through two and 28 through three in the netlist of run AD.

## Run AE, commit e1c65c9: the path changes after run AC placed

Run AE is `make release` on a clean clone of e1c65c9, which holds the path changes after runs AB and AC (the trace capture's loop, the timing unit's link copies, the MDIO master and matching's frame copies). Its synthesis has 27,255 LUT4, 58,864 flip-flops, 177 DP16KD and 156 MULT18X18D. It routed alone, beside top-level simulations on the other cores.

| Seed | Wirelength after annealing | Cells moved by the repair | Routing | clk_sys | clk_host | clk_rx | Hold violations | Crossing check | Failing endpoints, clk_sys and clk_host | Bitstream |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 748,433 | 689 | 16,991 s | 119.96 MHz | 103.84 MHz | 175.59 MHz | 0 | fail, row 20 (2.167 ns) | 1 and 5 | packed, 2,338,011 bytes |
| 2 | 803,823 | | stopped after 17,229 s, 52,610 wires overused | | | | | | | |
| 3 | 780,489 | | stopped after 16,910 s, 25,751 wires overused | | | | | | | |
| 4 | 765,960 | 990 | 7,047 s | 117.07 MHz | 125.38 MHz | 183.45 MHz | 0 | pass (row 20 at 1.476 ns) | 1 and 0 | packed, 2,338,011 bytes |

Seeds 2 and 3 were stopped unrouted so that the records could be written before the end of the session. Seed 1 misses clk_sys by 3 ps on one endpoint, in link 3 from a lane's `word_sync_tag` into the tag stage's reset, and misses clk_host at 103.84 MHz in the spy, where the `spy_run` flop at (17,75) reaches its own clock enable through the host-side decode at (65,35) (-1.630 ns, 5 endpoints). Seed 4 misses clk_sys on one endpoint, by 0.209 ns, and meets every other target of the release. The matching, MDIO, timing-copy and trace-loop families of runs AC and AD are gone from it. The one failing path runs from link 1's input pin through the lane's word alignment and its share of the CRC, with the lane logic placed far from its pins:

```
  1  8.542 ns  slack -0.209  logic 1.400  route 7.142  link_in[11]$tr_io$IOL > g_link[1].u_link_rx.lanes[4].lane.word_check_TRELLIS_FF_Q_6.DI
       launch  0.500   link_in[11]$tr_io$IOL.RXDATA1 (0,41)
       net     3.499   g_link[1].u_link_rx.lanes[4].lane.q[2] > g_link[1].u_link_rx.lanes[4].lane.aligned_LUT4_Z_3_D_LUT4_Z_1.C (27,4)
       net     2.073   g_link[1].u_link_rx.lanes[4].lane.aligned[0] > g_link[1].u_link_rx.lanes[4].lane.part_LUT4_Z_7_D_LUT4_Z.C (70,4)
```

The lane cells of each link in the placed netlist of seed 4 (mean and range of the sites, pins at x 0 or 126):

| Link | Pins, rows | Lane cells (LUT, FF) | x of the cells | y of the cells |
|---|---|---|---|---|
| 0 | left, 71 to 89 | 1,107 and 719 | 2 to 29, mean 6 | 35 to 93, mean 84 |
| 1 | left, 35 to 44 | 1,118 and 719 | 15 to 71, mean 38 | 2 to 21, mean 5 |
| 2 | right, 35 to 44 | 1,140 and 719 | 100 to 124, mean 117 | 3 to 61, mean 30 |
| 3 | right, 71 to 80 | 1,164 and 719 | 66 to 124, mean 86 | 72 to 93, mean 90 |

The placer put link 1's lanes along the top edge and link 3's along the bottom, 30 to 40 tiles from their pins, as link 1's were on seeds 2 and 3 of run AC. The worst clk_host path of seed 4 (0.024 ns of slack) runs from `rst_host` at (122,9) into the spy at (71,44). Row 20 fails on seed 1 at 2.167 ns, from the synchronizer's second flop to a last-stage copy, which a26da5a moves out of the synchronizer (not placed).

```
AE 1   1  8.336 ns  slack -0.003  logic 1.042  route 7.294  g_link[3].u_link_rx.lanes[1].lane.word_sync_tag_TRELLIS_FF_Q > g_link[3].u_link_rx.stage_tag_TRELLIS_FF_Q_8.LSR
AE 1   1  9.630 ns  slack -1.630  logic 0.935  route 8.695  u_spy.spy_run_TRELLIS_FF_Q > u_spy.spy_run_TRELLIS_FF_Q.CE
```

![Run AE, e1c65c9, seed 4, cells by unit](placement_e1c65c9_seed4.png)

## Lane boxes beside the pins

Run AE's seed 4 and two seeds of run AC placed link 1's lane logic 30 to 40 tiles from its pins. `OFU_STRIP_EXTRA=lanes0,lanes1,lanes2,lanes3` now adds a box for each link's lanes only (`STRIP_LANES` in `flow/regions.py`, 14 by 25 tiles beside the pins), leaving the rest of the receiver free. The capacity table holds them at 38% to 44% of the LUT sites, and 44% for the shared band of the strips with the boxes.

We placed the netlist of a26da5a (`flow/synth.sh integrate`) with `flow/explore.sh integrate` and the four boxes, seeds 1 to 4 side by side beside run AE's routing. Every seed reached the static placer's strict legalization of all 58,836 cells and was still in it after 30 minutes, when the placements were stopped. The release's own legalization of the strips takes seconds. As with the link boxes before (Placers and regions on the netlist of 15e0b35), the static placer's analytic placement does not see the boxes, so the legalizer has to carry each lane cell to its box from wherever the analytic placement left it. The lane boxes are left out of the release, and the lane placement stays open.

## Control sets and the small reset groups

Run AE's seed 1 placed the spy's `spy_run` flop at (17,75) and seed 4 at (99,42), while all of its loads, its clock enable LUT and its reset LUT lay within (57..73, 32..54) on both seeds, and the trace capture's `run_request` had the same pattern (seed 1, flop at (44,15), loads at (73..87, 15..27)). Both flops had a synchronous reset net of their own. nextpnr 0.11.1's tile check (`slices_compatible`, read in the nextpnr source) requires the eight flip-flops of a logic tile to share one clock net and one LSR net, and the clock enable to be shared by the two flip-flops of a slice. A flip-flop with an LSR net of its own therefore needs a tile with no other flip-flop, and with 58,864 of the device's 83,640 flip-flops in use the strict legalization found one only far away. The repair step did not move them back, because it searches 8 tiles around the neighbours' median for a legal site.

In the netlist of run AE, Yosys had made 500 clock and LSR pairs, 310 of them with fewer than eight flip-flops (794 flip-flops in all; 148 pairs of a single flip-flop), 255 of them in clk_sys. `flow/small_resets.py` (43d130b) moves every synchronous reset shared by fewer than eight flip-flops into the D logic before the flip-flops are mapped, with `dffunmap -srst-only`, after proving the rewrite on the cut-out flip-flops with `equiv_induct`. Resets that come straight from a flip-flop with an asynchronous set are left alone: abc9 maps such a flip-flop as a box and drops the names of its output when only LUTs read it, which a first version showed by losing the spy's trigger reset copy `rst_sys_spy` (`flow/replicas.py` failed). On the netlist of 43d130b, 789 flip-flops in 308 groups are rewritten, 215 clock and LSR pairs remain, 8 of them small (22 flip-flops), LUT4 rise from 27,271 to 27,624 and the flip-flops stay at 58,871. `spy_run` and the trace's `run_request` have neither LSR nor a clock enable net in the new netlist. The boundary report counts 447 nets that leave a region through logic against 343 on the netlist of 60d2a89, 55 of the difference being the phase setting's held bits into the phase measurement, whose LUTs are now named in the timing region; the nets are the same.

Checks: `tests/cases/small_resets` (in `make tool-checks`) passes and fails with the asynchronous-source rule removed; its proof fails on a rewrite that resets one flip-flop to the wrong value. `make tool-checks` passes on 43d130b. The spy out of context (`sh flow/units/ooc.sh ofu_spy 1`) reaches clk_sys 180.05 MHz and clk_host 164.23 MHz, the DP16KD output into the host word flop as before (runs/host-units-ooc). CI passes on a clean clone of 2d3e05d in 1,073 s, beside three place-and-route runs.

### Lane boxes on the netlist of 43d130b

`OFU_STRIP_EXTRA=lanes0,lanes1,lanes2,lanes3 sh flow/explore.sh release "1 2"` on the netlist of 43d130b: both seeds left the strict legalization of 58,990 cells about 12 minutes after the capacity table and finished placement in about 20 minutes, where the same boxes had not left it within 30 minutes on the netlist of a26da5a. Every link's lane cells lie within 5 tiles of their box (link 0 x 2 to 20, y 76 to 93; link 1 x 2 to 15, y 24 to 52; link 2 x 110 to 124, y 23 to 51; link 3 x 110 to 124, y 72 to 92, over both seeds). The total HPWL after placement is 732,948 and 766,550, and the placer's clk_sys estimates are 75.4 and 73.7 MHz, in the range of run AE's seeds before routing (75.98 and 94.33 MHz on seeds 1 and 4). The lane boxes are in the release arrangement from 39c5724.

## Runs AF to AI: the reset copies, the small reset groups and the lane boxes

Four release runs (`make release` on clean clones) ran side by side on one machine, each with four seeds, so each seed had one core but shared the memory with up to fifteen other nextpnr processes and, for a time, CI and the gate-level smoke test.

| Run | Commit | Change placed |
|---|---|---|
| AF | 60d2a89 | the trigger reset copies outside the synchronizer (a26da5a), the trace port's own write enables (7c2d252) and the marginal start flag, on the strips of run AE |
| AG | 43d130b | AF and the small reset groups in the D logic |
| AH | 39c5724 | AG and the lane boxes, shared with the strips |
| AI | 57da55a | AG and the lane boxes, cut out of the strips |

Run AF was stopped after about 10,000 s of routing with 46,000 to 133,000 wires still overused on its four seeds, when the runs after it showed what it was to show. Run AG routes faster on the same placer settings: seeds 4 and 2 finished in 5,498 and 6,391 s, and its other two seeds had 35,000 and 57,000 wires overused after 8,150 s, against AF's 46,000 to 133,000 after 10,000 s (seed 3 finished in 13,486 s).

Run AG, the routed seeds:

| Seed | Wirelength after annealing | Cells moved by the repair | Routing | clk_sys | clk_host | clk_rx | Hold violations | Crossing check | Failing endpoints, clk_sys and clk_host | Bitstream |
|---|---|---|---|---|---|---|---|---|---|---|
| 2 | 748,363 | 1,004 | 6,391 s | 93.95 MHz | 137.38 MHz | 166.39 MHz | 0 | pass (row 20 at 0.565 ns) | 42 and 0 | packed, 2,338,011 bytes |
| 3 | 732,808 | 800 | 13,486 s | 108.84 MHz | 127.10 MHz | 198.33 MHz | 0 | pass (row 20 at 0.316 ns) | 6 and 0 | packed, 2,338,011 bytes |
| 4 | 751,186 | 830 | 5,498 s | 116.59 MHz | 138.54 MHz | 189.93 MHz | 0 | pass (row 20 at 0.609 ns) | 4 and 0 | packed, 2,338,011 bytes |

Seed 3 finished later, beside the other runs, and misses clk_sys on six endpoints, five in matching and the same counter path as seed 2 (engine 0's output strobe into its count, -0.855 ns, the count LUT placed at (60,9)); seed 1 was still routing when the records were written (18,452 wires overused after 14,982 s). clk_host now meets on the three routed seeds, with 0.72, 0.78 and 0.13 ns of slack, the least on seed 3 from `rst_host` into the spy's read select; the spy's run loop and the trace capture's `run_request` loop, which had LSR nets of their own, are gone from the worst paths, and the worst clk_host paths are a DP16KD output of the event FIFO into the network layer and the receive FIFO's pointer. Row 20, the trigger reset synchronizer's last flop to its copies, passes at 0.565 and 0.609 ns, now that the copies are outside the synchronizer. Seed 4 misses clk_sys on four endpoints, all from link 1's pins into its lanes, whose logic the placer put at (15..68, 9..32), away from the pins at (0,38..44), as on run AE's seed 4. Seed 2 misses it on 42 endpoints: matching's candidate compares (25), link 3's tag stage (16) and one counter of the clk_sys registers, where an engine's output strobe reaches its count through a LUT placed at (63,4) and then one at (19,61), 9.7 ns of routing:

```
AG 4   1  8.577 ns  slack -0.244  logic 1.220  route 7.357  link_in[12]$tr_io$IOL > g_link[1].u_link_rx.lanes[5].lane.word_check_TRELLIS_FF_Q_5.DI
AG 2   1 10.644 ns  slack -2.311  logic 0.935  route 9.709  g_engine[0].u_engine.out_strobe_TRELLIS_FF_Q > u_sys_registers.u_counters.count_registered_TRELLIS_FF_Q_20.DI
AG 2   2  9.470 ns  slack -1.137  logic 2.163  route 7.307  match_frame_link_TRELLIS_FF_Q_33 > u_match.first_score_TRELLIS_FF_Q_40.DI
```

![Run AG, 43d130b, seed 4, cells by unit](placement_43d130b_seed4.png)

Run AH holds the lanes in boxes that are also part of the engine strips. Seeds 2 to 4 left the strict legalization within about 5 minutes, and seed 1 was still in it after 93 minutes, when it was stopped. A placement of AH's netlist on seed 1 with the boxes cut out of the strips (`flow/explore.sh`, the floorplan of 57da55a) left it in about 7 minutes, and run AI has that floorplan; all four of its seeds left the legalization.

Run AH, seed 4, routed in 8,089 s, meets every clock of the release, hold and every crossing row, and packs:

| Seed | Wirelength after annealing | Cells moved by the repair | Routing | clk_sys | clk_host | clk_rx | Hold violations | Crossing check | Failing endpoints, clk_sys and clk_host | Bitstream |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | | | stopped in the strict legalization after 93 minutes | | | | | | | |
| 2 | | 754 | still routing when recorded, 20,207 wires overused after 13,026 s | | | | | | | |
| 3 | | 899 | still routing when recorded, 16,594 wires overused after 13,015 s | | | | | | | |
| 4 | 725,348 | 583 | 8,089 s | 120.74 MHz | 132.50 MHz | 143.86 MHz | 0 | pass (row 20 at 0.609 ns, C2 at 1.445 ns) | 0 and 0 | packed, 2,338,011 bytes |

Its lanes lie at x 2 to 19, y 76 to 93 (link 0), x 2 to 17, y 27 to 51 (link 1), x 108 to 124, y 21 to 45 (link 2) and x 111 to 124, y 73 to 92 (link 3), beside their pins, and no lane path is among the worst. The worst clk_sys paths (0.051 and 0.175 ns of slack) run from the `bc_reset` pad flop at the left edge into link 3's copies of the read strobe and read bunch at (94,65), through `sample_copy` and `read_load`; then come matching's candidate compares (0.318 ns) and link 2's step tick (0.336 ns). The worst clk_host path is the network layer's `rx_ready` into a MAC address enable (0.453 ns), then `rst_host` into the spy's read select (0.495 ns).

```
AH 4   1  8.282 ns  slack 0.051  logic 1.040  route 7.242  bc_reset$tr_io$IOL > u_timing.g_read_bunch[3].g_bit[1].ahead_copy_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
AH 4   3  8.015 ns  slack 0.318  logic 2.275  route 5.740  match_frame_spy_TRELLIS_FF_Q_176 > u_match.first_score_TRELLIS_FF_Q_40.DI
```

![Run AH, 39c5724, seed 4, cells by unit](placement_39c5724_seed4.png)

Run AI cut the boxes out of the logic tiles of the engine strips and the timing box, leaving the multipliers and block RAMs inside them to the engines. Its capacity table holds engines 0 and 3 at 43% and 38% of their LUT sites. All four seeds left the strict legalization within about 10 minutes and printed the annealer's first iteration at about 14:19, but none reached its fifth iteration in the 52 minutes until the run was stopped, where run AH's seeds ran all 36 iterations in about 10. The cause was not found. Main takes the cut back (e0b8399) and keeps the shared boxes of run AH.
