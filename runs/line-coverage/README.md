# Line coverage of the RTL by the top-level testbench

We measured how many lines of the RTL the 14 CI scenarios of the top-level testbench reach, with the RTL and testbench of commit 514d272. The model was built with Verilator's `--coverage-line`, every simulation wrote its own coverage file, and verilator_coverage merged them. Only points in `rtl/` are counted, so the testbench, the host model and the vendor primitives under `tb/primitives` stay out. The specification's bar is 90% of the RTL's lines.

The bar is met: 3,515 of 3,756 lines are covered, 93.6%.

## Command

```
sh tb/top/coverage.sh
```

The script runs these steps from the checkout root and fails when a scenario fails, when a scenario leaves no coverage file, when a file cannot be parsed, or when the total is below the bar:

```
TOPTB_COVERAGE=1 TOPTB_BUILD=build/toptb_coverage bash tb/top/run.sh ci
verilator_coverage --write build/toptb_coverage/coverage/merged.dat build/toptb_coverage/*/coverage.dat
verilator_coverage --annotate-min 1 --annotate-all --annotate build/toptb_coverage/coverage/annotated build/toptb_coverage/coverage/rtl.dat
```

`rtl.dat` holds the points of `merged.dat` whose file lies under `rtl/` (2,790 of 4,007). `sh tb/top/coverage.sh report` repeats the merge and the count on the files already in the build folder. The annotated sources and `summary.txt` with the figure of every file are left in `build/toptb_coverage/coverage`.

## How a line is counted

A line is counted as verilator_coverage counts it. Every source line that a line or branch point names, or that lies in the line range of such a point, counts once. It is covered when every point attached to it was reached at least once (`--annotate-min 1`, because the tool's default of 10 would count a line reached nine times as missed). The instances of a module share their points (the fabric multipliers of all four engines, for example, are recorded under the one hierarchy `ofu_top_tb.dut.g_engine[*.multiply`), so a line counts as covered when any instance reaches it.

Verilator puts no point on a continuous assignment or an instance, so ten files add no line at all: `ofu_clocking`, `ofu_carry_add`, `ofu_ccu2c`, `ofu_dsp_multiply`, `ofu_row_pair_add`, `ofu_eth_link`, `ofu_rgmii_tx`, the two packages, and `ofu_registers_ooc`, which is not part of the top level.

Note that verilator_coverage 5.046 rounds its own total down to a whole percent, so the script takes the counts and not the printed share. The script also checks that the lines it counts in the annotation add up to the tool's total:

```
Total coverage (3515/3756) 93.00%
RTL line coverage 93.6% (3515/3756), pass mark 90%: PASS
```

## Results

| Folder | Covered | Lines | Share |
|---|---|---|---|
| rtl/clock | 329 | 362 | 90.9% |
| rtl/common | 29 | 29 | 100.0% |
| rtl/engine | 169 | 172 | 98.3% |
| rtl/host | 891 | 967 | 92.1% |
| rtl/link | 346 | 370 | 93.5% |
| rtl/match | 112 | 112 | 100.0% |
| rtl/outlink | 33 | 48 | 68.8% |
| rtl/readout | 280 | 291 | 96.2% |
| rtl/regs | 660 | 714 | 92.4% |
| rtl/sort | 79 | 82 | 96.3% |
| rtl/spy | 208 | 219 | 95.0% |
| rtl/top | 29 | 29 | 100.0% |
| rtl/trace | 350 | 361 | 97.0% |
| Total | 3,515 | 3,756 | 93.6% |

The ten least-covered files:

| File | Covered | Lines | Share | Uncovered lines, mostly |
|---|---|---|---|---|
| rtl/link/ofu_link_crc8.sv | 0 | 13 | 0.0% | functions that build the CRC taps at elaboration |
| rtl/sort/pt_table.sv | 3 | 6 | 50.0% | default table used without a table file |
| rtl/outlink/ofu_out_link.sv | 33 | 48 | 68.8% | functions that build the check-word matrix at elaboration |
| rtl/regs/ofu_bridge_host.sv | 44 | 64 | 68.8% | clk_sys time-out of an access already sent, ISSUE state |
| rtl/host/ofu_net_transmit.sv | 152 | 209 | 72.7% | functions that build the header source table at elaboration |
| rtl/engine/ofu_weight_ram.sv | 5 | 6 | 83.3% | memory without an image file |
| rtl/clock/ofu_reset_control.sv | 90 | 105 | 85.7% | PLL lock time-out, lock lost after start, measurement time-out |
| rtl/host/ofu_readout_sender.sv | 80 | 88 | 90.9% | host reset with a packet pending, empty packet |
| rtl/clock/ofu_phase_measure.sv | 193 | 211 | 91.5% | FAILED state, scan errors, phase position wrap |
| rtl/regs/ofu_host_registers.sv | 375 | 402 | 93.3% | writes of PHASE_EXPECTED, MAC and IP address, PHY_RESET |

## What is not covered

The 241 uncovered lines fall into five groups:

- 86 lines are bodies of functions that are evaluated only at elaboration, to build constant tables (`ofu_link_crc8`, `ofu_out_link`, `ofu_net_transmit`, `ofu_net_receive`). Verilator still puts points on them, but no simulation can reach them. Without them the figure would be 95.8%.
- 11 lines are the case items of `room_sum` in `ofu_readout` and `access_of` in `ofu_host_registers`. The function bodies are counted (15,346,470 and 14 times), but none of their items is. We believe that Verilator folds these case statements, because `room_sum` is only called with loop constants and `access_of` only from a continuous assignment. This was not investigated further.
- 11 lines are `default` branches of state machines, which no legal state reaches.
- 56 lines are partly covered, mostly a condition of which one side was never taken. Examples are the memory images, which are always given (`ofu_weight_ram`, `pt_table`), the MAC receive counters for frame errors and overflow, and several register writes in `ofu_sys_registers` (MATCH_WINDOWS) and `ofu_host_registers` (MDIO_DIVIDER).
- 77 lines are real paths that no scenario takes. Most are recovery paths: the host bridge answering CLK_SYS_ABSENT after an access has been sent (17 lines), the reset controller's PLL lock time-out and lock loss during start-up (14), the phase measurement's FAILED state (10), and the link's realignment after a narrow eye or a sync time-out (3). The others are host register writes and reads that no scenario makes, a host reset while the readout sender holds a packet, and the spy and trace runs ended by a trigger reset.

The recovery paths are the ones worth a scenario of their own, in particular a host access in flight while the crossing clock stops, and a PLL that does not lock. No test was added for this record.

## Run time

The coverage counters cost 7% to 11% of simulation time. We ran four scenarios once more on a model without coverage, in a folder of its own and on the same loaded machine, and compared the CPU time that Verilator reports at the end of each run:

| Scenario | Without coverage | With coverage | Limit |
|---|---|---|---|
| traffic | 40.5 s | 44.5 s | 900 s |
| reference_sweep | 149.1 s | 158.8 s | 900 s |
| weight_swap | 133.6 s | 148.3 s | 1,200 s |
| trace | 112.4 s | 125.2 s | 1,200 s |

Every scenario ends far inside its `wall_limit_s`, so the limits were not scaled. `TOPTB_LIMIT_FACTOR` scales them in coverage mode only, should a loaded machine need it. The whole coverage run took 607 s with four simulations at a time, the build included, at a load average of about 20.

## Check of the check

We gave the report step bad inputs, each in a copy of the build folder, and it failed every time with exit status 1:

| Input | Message |
|---|---|
| empty folder | `coverage.sh: no coverage file in /tmp/emptycov` |
| one record replaced by text | `coverage.sh: cannot parse .../traffic/coverage.dat line 100` |
| first line of a file changed | `coverage.sh: .../resets/coverage.dat is not a Verilator coverage file` |
| coverage file of `trace` removed | `coverage.sh: no coverage file for trace`, figure 91.1% still printed |
| result of `dead_link` set to FAIL | the result line, figure 93.6% still printed, `coverage.sh: FAIL` |
| `COVERAGE_BAR=95` | `RTL line coverage 93.6% (3515/3756), pass mark 95%: FAIL` |

## Not run

- The release scenarios were not run with coverage.
- Toggle, expression and FSM coverage were not measured, and neither was the netlist.
- Without `TOPTB_COVERAGE`, `tb/top/run.sh` passes the same arguments to Verilator and to the simulations as before. This was compared with stand-ins for verilator, make and timeout that log their arguments, and the four scenarios of the table above passed on a model built that way.

## With the two recovery scenarios

The CI list later gained `bridge_timeout` (a clk_sys register write cut by a crossing-clock stop) and `pll_lock_timeout` (a trigger PLL that refuses to lock at a relock), which reach the bridge's time-out branch and the controller's lock time-out branch. CI on a clean clone of commit 7047bdf reported:

```
RTL line coverage 93.9% (3538/3767), pass mark 90%: PASS
```

Between the two commits the RTL gained the engines' write-port copies, the layer 1 bias copies and the request delay of the weight bank, and the line total is 11 higher. The per-file tables above are from 5e53d3d and were not made again.

## At d991c02

The CI run on a clean clone of d991c02 covers 3,659 of 3,922 lines, 93.3%. The output link has fallen to 51.4% (38 of 74 lines) because its check word is now built from a table of shared payload groups, and the functions that compute that table and the check matrix run only at elaboration, so Verilator counts their lines as never reached. The lines that run on every tick are covered. The other folders are between 92.1% (`rtl/clock`) and 100%.
