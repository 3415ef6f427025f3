# Routed clock-crossing check

The release run checks every crossing of the specification's clock-crossing table on the routed netlist of each seed, and the RGMII receive residual of its External timing budgets (Overlap fusion unit specification, sections Clock crossings and External timing budgets, RGMII receive). Two scripts do it:

- `flow/crossings/dump.py` runs inside nextpnr-ecp5 after routing. It writes every arc from a register to a register on another clock net with its routed delay, every block RAM whose two ports are on different clocks, and the RXC and data delays of the five RGMII IDDRX1F inputs.
- `flow/crossings/check.py` puts each arc into a row of the table with the rules of `flow/crossings/rules.json`, applies the row's bound, prints one line per row and fails on a bound exceeded, on an arc or memory that no rule covers, on a residual beyond ±0.5 ns, and on a missing or empty dump.

## How the dump sees a crossing

A register is a TRELLIS_FF, a port of a DP16KD, a distributed RAM (its contents launch on the write clock), an IOLOGIC on its SCLK, or a MULT18X18D on its first clock. The walk goes backwards from every register input through LUTs, carry cells and distributed-RAM read ports, so a crossing that passes logic is still found. A clock is named after the net ahead of its global buffer, so `$glbnet$clk_sys` and `clk_sys` are one domain. Both edges of one clock are one domain.

The delay of an arc is the sum of the router's net delays (`ctx.getNetinfoRouteDelay`) along its slowest path, plus a logic allowance for each cell on the way. nextpnr does not give cell delays to Python, so the allowance is the largest pin-to-pin figure of the cell kind in the installed Project Trellis database of the speed grade (grade 8: LUT 0.306 ns, carry 0.500 ns, distributed-RAM read 0.180 ns). Clock-to-output and setup times are not included.

For each capturing flop the dump also lists its direct register loads in the same domain, which is where the check finds the second flop of a synchronizer. A DP16KD in the 36-bit mode that synthesis uses for the wide memories carries its write data on DIA and DIB and its read data on DOA and DOB, so those pins are taken with ports A and B whatever their letter.

## How the check sorts the arcs

| Kind | Rows | What is checked |
|---|---|---|
| Synchronizer input | 1, 3, 5, 6, 7, 19, C3, and the request and acknowledge of 9, 11, 14 | the two flops under 2.0 ns, input unbounded |
| Held bus | 2 (8.3 ns), 4, 9, 11, 14 (8.0 ns) | every arc |
| Gray pointer or counter | 8, 10, 12, 13, 17 (8.0 ns) | every arc, and the two flops under 2.0 ns |
| Setting taken after two equal samples | C2 (8.3 ns) | every arc, and the two flops under 2.0 ns |
| Tap FIFO RAM read path | 17 (8.3 ns) | every arc |
| Quasi-static setting | 18 (8.0 ns) | every arc, logic included |
| Reset release | 20 | the chain flops under 2.0 ns, at least one pair per row |
| Dual-clock memory | 9, 11, 15, 16 | recognized, no bound |

Flops inside the shared modules are known by their cell names (`u_sync.meta`, `source_gray`, `held`), because their nets have no other name. Flops that drive a module port are known by the RTL file in their `src` attribute instead, because synthesis names the cell after whichever name of the net it keeps. The last flop of the clk_sys reset synchronizer, for example, came out as `u_weight_bank.active_bank_LUT4_D_Z_LUT4_Z_1_A_TRELLIS_FF_Q`.

Rows C2 and C3 are the host settings and the heartbeat and phase levels of the table in Clock crossings of the clock and reset logic, which the main table does not repeat. The event FIFO and receive FIFO memories are counted with the pointer rows 9 and 11 that hand their words over, because rows 15 and 16 do not name them.

## Runs

We ran the dump on the out-of-context units with several clocks (the commands of `flow/units/ooc.sh` with `--write`, then `--run flow/crossings/dump.py` on the routed netlist for seed 11 and `--post-route` for seed 12), and on a probe with real pins (`tests/cases/crossings/probe/run.sh`). The probe holds `ofu_clocking`, `ofu_reset_control`, the three reset synchronizers, `ofu_setting_sync`, `ofu_phase_measure`, `ofu_weight_bank` and `ofu_eth_link` under their top-level instance names, with the pins and clock constraints of the top-level LPF (1,894 TRELLIS_COMB, 1,194 FF, 2 DP16KD, clk_sys 168.0 and 174.6 MHz, clk_host 187.6 and 175.4 MHz, clk_rx 198.8 and 194.2 MHz on seeds 11 and 12).

| Design | Seed | Arcs | Memories | Largest bounded arc | Largest pair | Result |
|---|---|---|---|---|---|---|
| ofu_registers | 11 | 238 | 0 | 2.003 ns, row 4 (bound 8.0) | 0.970 ns | pass |
| ofu_registers | 12 | 238 | 0 | 1.836 ns, row 4 | 0.943 ns | pass |
| ofu_readout | 11 | 22 | 4 | 0.727 ns, row 10 | 0.924 ns | pass |
| ofu_readout | 12 | 22 | 4 | 0.727 ns, row 9 | 0.732 ns | pass |
| ofu_spy | 11 | 3 | 28 | none | 0.732 ns | pass |
| ofu_spy | 12 | 3 | 28 | none | 0.582 ns | pass |
| ofu_trace | 11 | 115 | 10 | 3.703 ns, row 18 (bound 8.0) | 1.227 ns | FAIL, one arc not covered |
| ofu_trace | 12 | 115 | 10 | 4.076 ns, row 18 | 1.868 ns | FAIL, one arc not covered |
| ofu_eth_link | 11 | 28 | 2 | 0.832 ns, row 11 | 0.851 ns | pass |
| ofu_eth_link | 12 | 28 | 2 | 0.729 ns, row 11 | 0.911 ns | pass |
| probe | 11 | 69 | 2 | 0.735 ns, row 12 | 1.014 ns | FAIL, RGMII residual |
| probe | 12 | 69 | 2 | 0.595 ns, row 12 | 1.012 ns | FAIL, RGMII residual |

The out-of-context units replace the RGMII cells by fabric stand-ins and run without pins, so they are checked with `--skip-rgmii`. Every arc of the units and of the probe is within its bound with a wide margin. The bridge read data (row 4) is the slowest bus because it passes two LUTs of the result multiplexer, and the TRACE_RX_TAP settings (row 18) pass up to four LUTs of the tap selection and match.

```
18   TRACE_RX_TAP settings                                 49     0    4.076    8.0        -      -  pass
1 crossing arcs or memories are not covered by the table:
  u_host_port.run_request_TRELLIS_FF_Q (clk_host) to u_run_rx.meta_TRELLIS_FF_Q.M (clk_rx), 0.872 ns
```

## What failed

The RGMII residual fails on every input of the probe on both seeds. The router gives 0.250 ns from the RXC pad to its DCCA and 0.000 ns on the global net to every IOLOGIC clock pin, because nextpnr does not bind a pip on the tile branch of a global net and its own path walk then returns zero (the hold probe saw the same equal delay to every sink). The data side is 0.050 ns from the pad plus 59 taps of 25 ps. With these figures the residual is within ±0.5 ns only for 0 to 28 taps.

```
Input                            RXC       Pad  Taps      Data  Residual  Result
rgmii_rxd[0]$tr_io$IOL         0.250     0.050    59     1.525    -1.275  FAIL
```

The 59 taps were chosen to match the real PCLK insertion delay of the device, which nextpnr does not model, so moving the taps to pass this check would misplace the sampling window on the board. We left the taps and the check as they are. The specification has to decide whether this line of the budget can come from the router at all, or is taken as assumed from the device documentation.

The trace unit fails on the run request that `ofu_trace` synchronizes into clk_rx (`u_run_rx`). Row 5 names the trace run request only from clk_host to clk_sys, and no row names it into clk_rx. The synchronizer itself is sound (0.94 ns in, pair 0.31 ns on seed 11), so a row for it is enough.

As a check of the check, we added one clk_sys flop fed directly from a clk_host register to a copy of the probe (seed 12). The check failed on it:

```
  host_count_TRELLIS_FF_Q (clk_host) to leak_TRELLIS_FF_Q.M (clk_sys), 0.520 ns
crossing check: FAIL
```

`tests/cases/crossings/test_check.py` runs the check on three committed cases (a passing one, the router figures of the probe, and the trace run request into clk_rx) and on 18 cases derived from the passing one, among them a held bus at 8.31 ns, a pair at 2.05 ns, a synchronizer without its second flop, a reset chain without a pair, an unknown dual-clock memory, an arc in the wrong direction, an unknown clock, a missing RGMII input, a residual of +0.505 ns, and missing, broken or empty inputs.

## Use in the release run

Each seed's place and route adds one option to its nextpnr command, and the dump then lands beside the log as `build/STAGE/pnr_seedN.crossings.json`:

```
--post-route flow/crossings/dump.py
```

The release run checks each seed after place and route, and a seed fails when its check fails:

```
python3 flow/crossings/check.py build/$stage/pnr_seed$seed.crossings.json || status=1
```

The dump also runs on a netlist written with `--write`, with `nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json placed_seedN.json --run flow/crossings/dump.py`, which gives the same route delays as the run that wrote it. nextpnr reports a missed Fmax as an error but still runs the post-route script, so a seed that misses timing still gets its dump.

## Not covered

- The whole design has not been routed with the dump. Rows 1 to 4, 8 to 10, 13, 14 and 16 to 18 were seen only in out-of-context units, and rows 15, 19 and 21 not at all. Row 21 has no register at the launching end, so it never appears as an arc and stays with the External timing budgets.
- In the whole design we expect arcs that the units could not show, among them the slow status of group 50, which is formed by logic from several clk_host registers ahead of its synchronizer. The check lists the logic cells of such an arc but does not fail on them.
- The delays are the router's single corner. Hold and minimum delays are not checked, and asynchronous sources (PLL LOCK, pads, `crossing_ref`) start no arc.
- The rules depend on instance names, shared-module register names and RTL file names. A renamed synchronizer shows up as an arc that is not covered, so the check fails rather than passes.
- The table's row 2 counts 65 bits, while the bridge carries 16 + 1 + 32 = 49 (49 arcs in the registers unit). Row 4 counts 32 bits, and the 2-bit result code crosses with them (34 arcs).

## The RGMII receive row since e8eba39

The residual that the check used to compute for the RGMII receive inputs failed by construction, because nextpnr models the global clock network with zero insertion delay (-1.275 ns on every input above). The check now judges only what nextpnr times: the row confirms that the five IDDRX1F inputs are clocked by clk_rx behind their 59 delay taps, and the receive window itself is judged by its budget in the specification (External timing budgets, RGMII receive). A dump with one input at 0 taps fails the row (`tests/cases/crossings`).

## Row C2 bounded on its bus

Row C2 bounds every PHASE_EXPECTED bit from its clk_host register to its first clk_sys flop at 8.3 ns, below one clk_sys period (clock and reset plan, Clock crossings of the clock and reset logic), beside its pair. The synthesized whole design of 4a0fb9e has one `ofu_setting_sync` (`u_setting_sync`) with 26 first flops, each fed directly by its own flop of `u_host_registers.phase_expected` or `phase_tolerance`, so the row takes 26 arcs without logic. Every other multi-bit two-flop synchronizer (rows 5 to 7, 19 and C3) carries independent levels, and the held and Gray-coded buses already had their bound.

We ran the crossing probe on 4a0fb9e, seed 11, with `tests/cases/crossings/probe/run.sh build/probe 11` (about 4 minutes). Its `u_setting_sync` takes two bits of its host counter twice, which synthesis merged, so the row has 24 arcs:

```
C2   phase settings (clock and reset logic)                24     0    0.746    8.3    1.000    2.0  pass
crossing check: pass
```

With the bound set to 0.5 ns in a copy of the rules outside the tree (`--rules`), every arc of the row fails and so does the check:

```
C2   phase settings (clock and reset logic)                24     0    0.746    0.5    1.000    2.0  FAIL
row C2: FAIL, 0.720 ns from host_count_TRELLIS_FF_Q_7 to u_setting_sync.u_sync.meta_TRELLIS_FF_Q_9.M, bound 0.5 ns
row C2: FAIL, 14 more
crossing check: FAIL
```

The probe has no pairs hook, so it does not show the longer first-flop input that the hook gives in the whole design.

## Reset copies outside the synchronizer

Row 20 failed on most routed seeds of runs Z to AD (2.046 to 2.723 ns against 2.0 ns). Its failing pairs ran from the trigger reset synchronizer's second flop to the last-stage copies of the timing unit, the link read points, the output link, the readout and the spy, which were the synchronizer's third stage and were placed with their units, up to 30 tiles from the chain. The synchronizer is now three flops that the pairs hook keeps together, and the ten copies (`ofu_reset_copies`) are a fourth stage. They are set by the trigger reset without a clock edge as before and are released one tick after the third flop, so every clk_sys unit leaves reset one tick later than before and all of them still together. The route from the third flop to a copy is an ordinary clk_sys path, timed by the router. Row 20 takes the copies' reset inputs as listed arcs without a pair.

The crossing probe now holds the synchronizer with two copies. On seed 11 (`tests/cases/crossings/probe/run.sh build/probe 11`) row 20 has 11 arcs, the chain pairs of the trigger reset take 0.313 and 0.311 ns, and the check passes:

```
20   reset release                                         11     0    0.468   none    0.565    2.0  pass
crossing check: pass
```

With the rule for the copies removed from a copy of the rules outside the tree, their two reset inputs are unlisted and the check fails:

```
2 crossing arcs or memories are not covered by the table:
  u_reset_control.trigger_reset_TRELLIS_FF_Q (clk_host) to rst_sys_synced_TRELLIS_FF_DI.LSR (clk_sys), 0.464 ns
  u_reset_control.trigger_reset_TRELLIS_FF_Q (clk_host) to rst_sys_synced_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.LSR (clk_sys), 0.464 ns
crossing check: FAIL
```

Not yet run: a whole-design placement with the copies, so the routed figures of row 20 and of the copies' clk_sys paths in the full design are not known.
