# Overlap fusion unit

The overlap fusion unit (OFU) is the FPGA image of a Level-1 muon trigger board. It receives four 480 Mb/s LVDS sector links, pairs barrel and endcap candidates, runs each pair through a quantized 10-16-8-2 network with one of 16 regional weight sets, sorts the fused and unpaired candidates and sends four muons per 25 ns crossing on one output link, with a latency of exactly 16 crossings. Around the trigger path sit spy and playback memories on every link, a readout pipeline with its event builder, a gigabit Ethernet host port with the register bus and monitoring counters, and a trace capture. The device is an LFE5U-85F, speed grade 8, CABGA554, built with Yosys, nextpnr-ecp5 and ecppack. All RTL is SystemVerilog.

## Release 1.0

Release 1.0 is the RTL, constraints and flow of commit 15e0b35, with the place-and-route figures of run N, which `make release` made on a clean clone of that commit (`runs/full-size-pnr`, run N). Since then the RTL has changed without changing behaviour (registered copies per placement region, the link receiver's lock logic, the sort's merger select, the timing unit's read bunch and the network layer's transmit choice, each proved equal to the RTL before it with `flow/equiv/check.sh` or a Yosys miter), the flow repairs stranded cells before routing and the RGMII transmit pins have fast slew. Runs O to R (`make release` on clean clones of 9130b61, 7367aec, 38158f8 and 8f4a279) give the whole-design figures of these changes, and run R adds a register hop each way between the link receivers' lanes and their read side. The release meets every target in the Met table. Seed 4 of run R is the first routed seed that meets every clock (clk_sys 124.67 MHz, clk_host 134.79 MHz, clk_rx 181.39 MHz, no hold violation, crossing check passing), and the flow packed its configuration. The target asks for seed 1 and one other seed, and seed 1 of run R had not finished routing when the machine running it was stopped, so clk_sys stays open. Runs T and U (fe1744b and 3206cd2) carried a change of the receiver's buffer stage that made its read side deeper, missed clk_sys on every routed seed (84.1 to 99.7 MHz) and was taken back (02f03f7). Run V (cfc1134, the receiver of run R) meets every clock on seed 3 and misses clk_sys on seeds 1 and 2 in link 3. Run W (b55aaf9, the tag counter's own copies and the split read compares) meets clk_sys on seed 4 (120.39 MHz) and misses clk_host there by 0.58 ns in the host registers, and misses clk_sys on seed 1 by 0.41 ns spread over matching and the receivers. Run X (3733804, adding the lock search for the budgeted eye and the CRC-8 from lane shares) meets every clock on seed 1 for the first time (clk_sys 122.2 MHz, clk_host 143.2 MHz, clk_rx 198.8 MHz, no hold violation, crossing check passing, packed), and seed 4 misses clk_sys in link 1 (104.8 MHz); its seeds 2 and 3 were stopped unrouted (31,600 and 71,400 wires still overused after about 7,300 s). Runs Y and Z (ae2f49e and e50140b, the same RTL) add the host registers' own write refusals (6d98d39) and the read side's copy of `running` (ec165ba), both proved equal. Seed 2 of run Z meets clk_sys (122.49 MHz) and misses clk_host by 0.67 ns in the network layer's transmitter, seed 3 misses clk_sys (107.53 MHz) through link 3's copy of the read bunch, placed at the timing unit, and fails the reset-release row of the crossing check by 46 ps; its seeds 1 and 4 were still routing when the run was stopped (30,600 and 29,100 wires overused after about 14,500 s). Run Y's seed 3 stopped before routing in the synchronizer pairs hook, which e50140b fixes, and its seeds 1, 2 and 4 were still routing when the run was stopped (42,300 to 79,900 wires overused after about 16,700 s). Main then adds register-only hops between the regions (the trace taps, the register bus, the clk_sys settings and the link-to-matching boundary, fb9efd3). Unlike the earlier changes they alter behaviour at the register interface: LINK_THRESHOLD and TIMING_CONFIG take effect a tick later and register accesses take a cycle or two longer (doc/interface.rst). They pass the unit, top-level, long and gate-level tests. Run AA (4a0fb9e) was stopped while routing to start run AB (79e8e98), which adds the mends of the link receiver's lock (the lock frame, the idle lock of lanes without skew and the start-point walk), the clk_host gates of the clk_sys status levels during a trigger reset, the register reply ahead of waiting ARP and echo replies, and the bus bound of crossing row C2. Seeds 2, 3 and 4 of run AB routed and miss clk_sys at 99.1, 116.1 and 110.80 MHz. Seed 2 meets clk_host at 138.8 MHz. Seed 3 misses it at 98.9 MHz in the receive FIFO's pointer reset, and seed 4 at 114.19 MHz through the new status gates, which 6841805 feeds from copies of the trigger reset per unit (not placed). Seed 1 was still routing when recorded. e882564 makes the read bunch hop from the timing unit to each link flop to flop (not placed). clk_host and clk_rx meet on seeds 1 and 2 of run Q. Run AC (636817c, main with the per-unit copies of the trigger reset) routed all four seeds, seed 1 in 3,409 s, and missed clk_sys on each (106.43, 111.15, 114.78 and 118.09 MHz), in matching, the timing unit's link copies, the trace capture's condition loop and link 1's lanes, and clk_host on seeds 1, 2 and 4 in the MDIO master. Seed 3 misses clk_sys by 0.379 ns on four endpoints and meets every other target of the release. Run AD (848679e, adding the readout's registered record headers, the receive FIFO's release flag and the link receiver's read-side mask flop) routed seeds 2 and 4, which meet clk_host (143.91 and 138.56 MHz) and miss clk_sys at 103.99 and 101.10 MHz in the trace capture's condition loop and matching, and seed 4 passes every crossing row. Its seeds 1 and 3 were stopped unrouted. The changes after them, in the trace capture's loop, matching's frame copies, the timing unit's link copies and the MDIO master (96a2006, 8ffa40a, d1305dc, 89f135f), each keep the behaviour at the ports on every tick (`runs/full-size-pnr`, Runs AC and AD). Run AE (e1c65c9) places them. Its seed 4 misses clk_sys by 0.209 ns on one endpoint, link 1's pin into its lanes, whose logic the placer put 30 to 40 tiles from the pins, and meets every other target, clk_host at 125.38 MHz, hold, every crossing row and the pack. Its seed 1 routed in 16,991 s and misses clk_sys by 3 ps on one endpoint in link 3 (119.96 MHz), clk_host at 103.84 MHz in the spy's `spy_run` loop and row 20 at 2.167 ns. Seeds 2 and 3 were stopped unrouted (`runs/full-size-pnr`, Run AE). nextpnr writes the routed configuration of a seed even when it reports a missed clock, and the flow packs it too, but only a seed that meets every clock is a closed image.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | frame formats, arithmetic, units, latency, resets, crossings, external timing budgets |
| `doc/interface.rst` | top-level ports, register map, packet formats, outcomes where requests meet |
| `doc/clock_reset_plan.rst` | every clock and reset, the start-up sequence, the phase check and relock |
| `doc/pin_plan.rst` | banks, pins, I/O standards and settings, the floorplan with its capacity table |
| `doc/design_review.rst` | faults found in the plan and later, their fixes and the tests that cover them |
| `runs/` | records of the runs that decided something, and the status before release 1.0 (`runs/status-before-1.0.md`) |

## Build and test

The test command is:

```
bash .ci/run
```

It installs what is missing and calls `make -j 4 ci`, which runs the pin check, the model unit tests, lint, the unit testbenches, the checks of the flow's own tools, the four-state run of the whole top in Icarus (with link traffic after the trigger reset), the top-level testbench on a short orbit with line coverage (failing below 90%), synthesis of the whole design with its netlist checks, the nextpnr pack and the planted-bug checks. The tools are Yosys with read_slang, nextpnr-ecp5 with the Trellis database, ecppack, Verilator 5, Icarus Verilog and Python 3 with NumPy. `make model` also needs Debian's `rumur`.

| Target | What it runs |
|---|---|
| `make release` | synthesis, place and route of seeds 1 to 4 side by side with the capacity table, then for each seed as soon as it is routed its crossing check, endpoint report and ecppack (a seed that misses a clock is packed and reported too, and fails the target), per-unit counts and the summary of the four seeds |
| `sh flow/explore.sh STAGE` | placement only of four seeds with the wirelength by unit and the placer's estimate, for floorplan studies |
| `make top-release` | the full-orbit top-level runs and the full R8 and R9 sweeps |
| `make gate-smoke` | the traffic scenario on the synthesized netlist |
| `make model`, `make weights`, `make figures` | Murphi models, training of the weight sets, resolution and efficiency from the bit-exact model |

## Met

| Target | Required | Result | Commit, run |
|---|---|---|---|
| `bash .ci/run` on a clean clone with an empty HOME | pass | pass, 915 s wall time with `make -j 4`, beside two place-and-route runs on the same machine; line coverage 93.8% (4,100 of 4,371); also at 7b711e0 (940 s), 2d3e05d (1,073 s), 2754a4a (692 s), c0128b0 (699 s, while run AE routed and top-level sweeps ran on the same machine), a26da5a (1,010 s, 4,102 lines), 8ffa40a (866 s), b008cbe (704 s), d1305dc (667 s) and 06a7cf9 (751 s) | b11f2e0 |
| Model unit tests | pass | 96 pass, including the CRC-8 distance of 4 at 76 bits and the exhaustive 0-1 checks of every sort block and of the whole 16-to-4 network | 9fb9612, `make model-test` in CI |
| Unit testbenches | pass | 22 pass and the eye testbench of the link receiver is a listed miss (Known issues), among them the link's relock with LINK_THRESHOLD 16 and 0 (`link_relock`), the idle lock of lanes without skew (`link_idle_lock`), the relock after a long silence (`link_silence`), the register reply behind ARP and echo requests during back-to-back readout packets, the link search time-out, MDIO across a host reset, back-to-back minimum frames at line rate with RXC at +100 ppm, the readout sender across a SENDER_CONTROL clear, malformed repeats, the PHY modes at 10 and 100 Mb/s and a burst of accepts right after a trigger reset; the eth_link testbench compares the receive FIFO's release flag with its pointers on every edge; the clock start-up testbench (`clock_start`) runs the R9 sweep of 167 skews with 20 restarts each and PHASE_EXPECTED set for each skew's board, one clk_sys phase per skew and no marginal start in 3,340 restarts, then a sweep with the setting 1,980 ps off the edge, where every start must be marginal, and a short sweep at the 75-tap threshold | 79e8e98; a26da5a for `clock_start`, `make unit-test` in CI |
| Top-level testbench against the model, orbit 60 | every output frame equal to the model | 20 scenarios pass, among them the status levels and the spy and trace memories while a TRIGGER_RESET command or a stopped crossing clock holds clk_sys (`trigger_reset_levels`, `clock_loss_levels`), arrival_sweep with the lock search for the budgeted eye, with stalls, link errors, a dead link, resets of every domain in mid-traffic with an access right after each, clock loss, drifting lanes, the R8 and R9 sweeps in short, the weight swap with a write to the old bank two clk_host cycles after the bank returns (`swap_window`), the divided phase equal in every bank after both CLKDIVF start edges (`divided_phase`), and the trace tap FIFOs told apart by their stamps; every scenario checks that matching's link and played frame registers never hold a bit together when the spy and readout copies load | 79e8e98, `make coverage` in CI |
| Latency | 16 crossings, the same after every start | 48 ticks on every checked crossing, also after trigger resets, clock losses and a refused PLL lock | 79e8e98, `make coverage` in CI |
| Line coverage of the top-level testbench | 90% | 93.8% (4,100 of 4,371 lines) | c0128b0, `make coverage` in CI |
| Four-state run (Icarus) | no unknown control output after reset | no unknown pin or control level on 1,414 clk_sys and 10,499 clk_host edges after the trigger reset, with two orbits of link traffic through matching, the engines and the sort | 79e8e98, `make fourstate` in CI |
| Full-length runs (Verilator) | the stated rates | six long scenarios pass: full orbit of 3564, the R8 arrival sweep in full, readout at 100 kHz of accepts with 1,366 accepts each in exactly one record and no packet lost, the weight swap across a clock loss at the full orbit, spy and playback of 512 crossings, and the trace capture; 48.000 ticks on every frame; all six pass again on the RTL of fb9efd3 (the register-only hops), trace_full after its fourth trace run was given a later bunch-counter reset, since the host reads back a trace more slowly; all six pass again on the RTL of 79e8e98 (44 to 574 s each) and of 8db3e8c (33 to 457 s each) | ac610cd, `runs/top-release`; fb9efd3; 79e8e98; 8db3e8c |
| Gate-level smoke test | passes on the synthesized netlist | the traffic scenario on the synthesized netlist, 2,937 exact and 3,041 transition frames equal to the model at 48 ticks, again on the RTL of fb9efd3 (223 s), of 79e8e98 and of 8db3e8c (194 s), and on the netlist of 43d130b with the small reset groups in the D logic (2,937 exact and 3,041 transition frames, 48.000 ticks, 184 s) | ac610cd, `runs/gate-smoke`; fb9efd3; 79e8e98; 8db3e8c; 43d130b |
| Planted bugs | at least three, one in constraints or flow settings, each caught | 8 active rows caught (one in the LPF, four among the host-side units and the readout), 3 rows shown equivalent | 9fb9612, `make planted` in CI |
| Pins | every port with its pin and I/O standard | 61 port bits checked against the Trellis database, 17 wrong LPFs rejected | 9fb9612, `make check-pins` in CI |
| Edge clocks | ECLKSYNCB and ECLKBRIDGECS drive only the gearing cells and dividers | passes on the release netlist, fails on 18 bad cases | 15e0b35, `flow/edge_clocks.py` in `flow/synth.sh` |
| clk_host, whole design routed | 125 MHz on seed 1 and one other seed | 140.3 MHz on seed 1 and 127.3 MHz on seed 2 of run Q, no hold violation and the crossing check passing on both; seeds 3 and 4 unfinished when recorded. Run R: 134.79 MHz on seed 4, 113.08 MHz on seed 3, seeds 1 and 2 without a report. Run T: 126.5 and 130.2 MHz on seeds 1 and 3, 123.6 and 121.2 MHz on seeds 2 and 4; run U seed 1 116.6 MHz. Run V: 136.50, 137.5, 133.7 and 123.8 MHz on seeds 1 to 4. Run W: 133.6, 123.5 and 116.52 MHz on seeds 1, 2 and 4. Run X: 143.2 MHz on seed 1, 123.9 MHz on seed 4. Run Z: 115.30 MHz on seed 2 (the network layer's transmitter), 138.97 MHz on seed 3. Run AB: 138.8 MHz on seed 2, 98.9 MHz on seed 3 (the receive FIFO's pointer reset), 114.19 MHz on seed 4 (the spy's gate of the status levels, fed from a copy of its own at 6841805). Run AC: 117.26, 107.50, 137.10 and 116.39 MHz on seeds 1 to 4, missed only in the MDIO master (changed at 89f135f, not placed). Run AD: 143.91 and 138.56 MHz on seeds 2 and 4. Run AE: 103.84 MHz on seed 1 (the spy's `spy_run` flop placed 60 tiles from its host-side decode), 125.38 MHz on seed 4. Run AG, with the small reset groups in the D logic: 137.38, 127.10 and 138.54 MHz on seeds 2 to 4. Run AH, with the lane boxes: 132.50 MHz on seed 4 | 38158f8, run Q seeds 1 and 2; 8f4a279, run R; fe1744b, run T; 3206cd2, run U; cfc1134, run V; b55aaf9, run W; 3733804, run X; e50140b, run Z; 79e8e98, run AB; 636817c, run AC; 848679e, run AD; e1c65c9, run AE; 43d130b, run AG; 39c5724, run AH |
| clk_rx (RGMII receive), whole design routed | 125 MHz | 143.86 MHz on seed 4 of run AH, 166.39, 198.33 and 189.93 MHz on seeds 2 to 4 of run AG, 175.59 and 183.45 MHz on seeds 1 and 4 of run AE, 198.61, 179.37, 178.92 and 172.12 MHz on seeds 1 to 4 of run AC, 185.39 and 201.37 MHz on seeds 2 and 4 of run AD, 169.2, 194.8 and 154.99 MHz on seeds 2 to 4 of run AB, 149.7 to 199.1 MHz on the routed seeds of runs V to X, 181.55 and 173.67 MHz on seeds 2 and 3 of run Z, 155.5 to 178.6 MHz on the routed seeds of runs T and U, 181.39 and 170.30 MHz on seeds 4 and 3 of run R, 175.6 and 206.5 MHz on seeds 1 and 2 of run Q, 164.9 and 183.7 MHz on seeds 2 and 3 of run P; 140.1 to 193.0 MHz on every routed seed of runs K to O | 39c5724, run AH; 43d130b, run AG; e1c65c9, run AE; 636817c, run AC; 848679e, run AD; 8f4a279, run R; 38158f8, run Q seed 1; runs K to P |
| Hold, whole design routed | no violation on any reported seed | no violation on every routed seed of runs J to X, of run Z, of run AB, of runs AC to AE, of run AG and of run AH | 39c5724, run AH; 43d130b, run AG; e1c65c9, run AE; 636817c, run AC; 848679e, run AD; 8f4a279, run R; 38158f8, run Q seed 1; runs J to P |
| Routed clock crossings | every crossing listed, synchronized and within its bound | every row within its bound on seed 4 of run AH (row 20 at 0.609 ns, C2 at 1.445 ns), on seeds 2 to 4 of run AG (row 20 at 0.565, 0.316 and 0.609 ns, C2 at 2.128, 1.852 and 2.097 ns) and on seed 4 of run AE (row 20 at 1.476 ns, C2 at 1.910 ns) and every row but row 20 (2.167 ns) on its seed 1, seed 3 of run AC and seed 4 of run AD, every row but row 20 (reset release, 2.304 to 2.723 ns against 2.0 ns, Known issues) on seeds 1, 2 and 4 of run AC and seed 2 of run AD, row C2 with its bus bound on every routed seed of runs AC and AD (1.191 to 4.184 ns against 8.3 ns), every row within its bound on every routed seed of runs T to X, on seed 2 of run Z and on seed 3 of run AB, and on seed 3 of run Z and seeds 2 and 4 of run AB every row but row 20 (reset release, 2.046, 2.099 and 2.460 ns against 2.0 ns, Known issues), row C2 with its bus bound on seeds 2 to 4 of run AB (1.729, 1.724 and 1.253 ns against 8.3 ns, and failing on seed 4 with the bound set to 0.5 ns), seeds 3 and 4 of run R, seeds 1 and 2 of run Q, seeds 2 and 3 of run P, seeds 1 and 2 of run O and seed 1 of run N, the RGMII receive row judged by its budget | 39c5724, run AH; 43d130b, run AG; e1c65c9, run AE; 636817c, run AC; 848679e, run AD; 8f4a279, run R; 38158f8, run Q seed 1; runs N to P |
| External timing budgets | a budget for every external interface, assumed figures marked | input links, output link, timing inputs, RGMII receive and transmit, MDIO and PHY reset, the right-side edge clock (specification, External timing budgets); two budgets show a shortfall (Open) | 15e0b35 |
| Trace capture | under 10% of the LUTs | 2,367 LUTs against 5,175 (unit counts of run N) | 15e0b35, run N unit counts |
| R9 reference sweep at full length | one output timing for every skew step | every step of `reference_sweep_board` passes: 167 skews of 50 ps, 20 restarts each with 100 ps of jitter and PHASE_EXPECTED written for each skew's board, as the clocking plan asks; the output lies 48.000, 48.500 or 49.000 ticks after the crossing clock, one timing per step (Known issues); the clock start-up testbench passes the same sweep in CI | 227706c, `runs/top-release`; a26da5a, `clock_start` |
| Half order of 36-bit block RAM reads | settled | Yosys's order (bits 17 to 0 on DOA) agrees with a published board bench on an LFE5U-85; our own check holds the weight memory to it through Yosys and nextpnr (`runs/ebr-half-order`) | 15e0b35, `flow/ebr/half_order.sh` in CI |

## Open

| Target | Required | Best figure | Commit, run | Why open |
|---|---|---|---|---|
| clk_sys, whole design routed | 120 MHz on seed 1 and one other seed | 120.74 MHz on seed 4 of run AH (39c5724), every clock, hold and every crossing row met, with seed 1 of the same run stopped in the placer's legalization after 93 minutes and seeds 2 and 3 still routing when recorded (20,207 and 16,594 wires overused after about 13,000 s); 122.49 MHz on seed 2 and 107.53 MHz on seed 3 of run Z (e50140b, the RTL of ae2f49e), seeds 1 and 4 still routing when the run was stopped (30,600 and 29,100 wires overused after about 14,500 s); run Y's seed 3 stopped before routing in the synchronizer pairs hook and seeds 1, 2 and 4 were still routing when the run was stopped (42,300 to 79,900 wires overused after about 16,700 s); 122.2 MHz on seed 1 and 104.8 MHz on seed 4 of run X, seeds 2 and 3 stopped unrouted; 124.67 MHz on seed 4 of run R; 121.0 MHz on seed 3 of run V; 120.39 MHz on seed 4 of run W | 39c5724, run AH; e50140b, run Z; 3733804, run X; 8f4a279, run R; cfc1134, run V; b55aaf9, run W; 79e8e98, run AB; 636817c, run AC; 848679e, run AD; e1c65c9, run AE; 43d130b, run AG | seed 1 meets in run X, but no second seed of the same run has met yet; seeds 2 to 4 of run AB (79e8e98) miss at 99.1, 116.1 and 110.80 MHz, seeds 1 to 4 of run AC (636817c) at 106.43, 111.15, 114.78 and 118.09 MHz, seeds 2 and 4 of run AD (848679e) at 103.99 and 101.10 MHz, seeds 1 and 4 of run AE (e1c65c9) at 119.96 MHz (3 ps short, one endpoint in link 3) and 117.07 MHz (one endpoint in link 1), seeds 2 to 4 of run AG (43d130b) at 93.95, 108.84 and 116.59 MHz; seed 4 of run AH meets, but its seed 1 did not leave the placer's legalization (Known issues) |
| Bitstream of a closed image | ecppack on the committed seed's routed design | the flow packs every routed seed; seed 4 of run AH meets every clock and packs (2,338,011 bytes), as do seed 1 of run X (2,335,693 bytes), seed 4 of run R and seed 3 of run V | 39c5724, run AH; 3733804, run X | a closed image needs seed 1 and a second seed of the same run |
| A region for every unit | placed and routed with register-only hops between regions | capacity table within limits; not placed by the static, HeAP or annealing placer of nextpnr 0.11.1, nor by a two-pass placement; 368 nets between regions not flop to flop at cdc6241 (1,570 at ae2f49e), not yet placed | 3ae0e39, run N; 15e0b35 placer study; cdc6241, `flow/synth.sh` | no placer available holds the units in their regions (Known issues) |
| Input-link lock search against the budgeted eye | locks at every lane phase and reads clean | every phase locks, every idle phase (403 to 711 crossings) and 23 of 24 running phases read clean, running phase 13 fails 9 of 300 reads | 79e8e98, `bash tb/units/run.sh link_eye` | a search check can pass by chance in the jitter of the closed part of the bit (Known issues) |
| Edge clocks | 240 MHz | not timed by nextpnr (IOLOGIC only); the right-side transfer into clk_sys has 0.43 ns on assumed figures | 15e0b35 | judged by budget only |

## Known issues

- **clk_sys on seed 1 and one other seed.** Three closure attempts of different kinds missed clk_sys (`runs/full-size-pnr`): fixes of the worst endpoints of each run (runs K to M, best 106.1 MHz on seed 3 of run K, f4b5fcb), a region for every unit, which no placer of nextpnr 0.11.1 placed, so the engine strips stayed (run N), and registered copies per placement region with path changes proved equal to the RTL before them and a pre-route repair of stranded cells (runs O to Q, 92.5 MHz on seed 1 of run Q), after which only the link receivers failed. A fourth attempt adds a register hop each way between each receiver's lanes and its read side (run R, 8f4a279). Seed 4 of run R meets every clock (clk_sys 124.67 MHz, clk_host 134.79 MHz), seed 3 misses clk_sys by 0.47 ns in links 3 and 1 and clk_host by 0.84 ns in the network layer, and seeds 1 and 2 were still routing when the machine running them was stopped. A change that took the stage's sync flags from flops of their own (fe1744b, runs T and U) made the read side deeper, missed 160 MHz out of context and clk_sys on all four seeds of run T (84.1 to 99.7 MHz), and was taken back (02f03f7). Run T shows what is left: one flop between the lanes and the read side is not a hop, because the placer puts it at either end, and the tag counter `tag_after`, which the lock state reads, follows the stage to the read side. A hop needs a kept flop at each end, and the lock state must read its own registered copy of the tag compare. Run V (cfc1134, the receiver of run R) meets every clock on seed 3 (clk_sys 121.0 MHz) and misses clk_sys on seeds 1 and 2 (97.25 and 99.1 MHz) through a LUT that `is_sync` pulls toward the read side, and seed 4 at 118.3 MHz; clk_host meets on seeds 1 to 3. Run W (b55aaf9) gives the tag counter its own copies and a registered `ahead` and splits the read compares (link receiver out of context 161.0 to 172.7 MHz on four seeds). It meets clk_sys on seed 4 (120.39 MHz) but misses clk_host there by 0.58 ns in the host registers' shared refusal term, and seed 1 misses clk_sys by 0.41 ns over matching, links 3 and 1 and engine 2 with 27 endpoints. Main now has the CRC-8 from lane shares (which removes the link 1 path), the lock search for the budgeted eye (3733804) and the host registers' own write refusals (6d98d39, proved equal). Run X (3733804) has the first two and meets every clock on seed 1 (clk_sys 122.2 MHz, 0 failing endpoints). Its seed 4 misses clk_sys by 1.21 ns in link 1 on one path family, from `running` beside the lanes through `accept` into the frame register's reset, which ec165ba removes with a kept read-side copy of `running` (proved equal, out of context 167.17 to 179.40 MHz, not placed), and seeds 2 and 3 were stopped unrouted. Runs Y and Z (ae2f49e and e50140b) have both changes. Seed 2 of run Z meets clk_sys at 122.49 MHz, with its worst path from a lane's input cell into the lane's CRC part, and misses clk_host by 0.67 ns on one LUT of the network layer's transmitter placed 80 tiles from its driver, which fb36374 replaces with a kept flop (proved equal, out of context 172.7 and 170.1 MHz, not placed). Seed 3 misses clk_sys by 0.97 ns, every path starting at link 3's copy of the read bunch, which loaded from a LUT of the timing unit and was placed beside it at the left edge while link 3 is at the right. Each link's copy now loads from a kept flop of its own at the link, so the hop is flop to flop (e882564, `runs/full-size-pnr`, The read bunch hop after run Z), which has not been placed. Its seeds 1 and 4 were still routing when the run was stopped (30,600 and 29,100 wires overused after about 14,500 s). Run AB (79e8e98) routed seed 4 in 8,982 s, which misses clk_sys by 0.69 ns over the trace capture's `at_limit` loop, link 3's `running_read` into the frame register's reset and matching's candidate compares, seed 2 in 12,281 s, which misses it by 1.754 ns mostly in the readout's gap decision and matching, and seed 3 in 12,673 s, which misses it by 0.282 ns on two endpoints of the same two units, each with logic placed far from its flops (`runs/full-size-pnr`, Runs AA and AB). Run AC (636817c) routed all four seeds and misses clk_sys on each, by 0.135 ns on seed 4 in matching alone and by 0.379 ns on seed 3 in the trace capture's loop and link 1's lanes, and run AD (848679e) misses it on its two routed seeds in the trace capture's loop and matching (`runs/full-size-pnr`, Runs AC and AD). The trace loop, matching's operand selects, the timing unit's link copies and the MDIO master were changed next, each keeping the behaviour at the ports, and run AE (e1c65c9) placed them. Its seed 1 misses clk_sys by 3 ps on one endpoint in link 3 (119.96 MHz) and clk_host in the spy's `spy_run` loop, and its seed 4 misses clk_sys by 0.209 ns on a single endpoint, from link 1's pin into a lane's word alignment and CRC share, because the placer put link 1's lane logic along the top edge, 30 to 40 tiles from its pins, and link 3's along the bottom. Boxes that hold each link's lanes beside its pins pass the capacity table but did not legalize within 30 minutes on any of four seeds (`runs/full-size-pnr`, Lane boxes beside the pins), so the lane placement stays open. The first router takes 1,900 s to more than 16,000 s per seed on this design (3,409 to 13,610 s in run AC), so a release of four seeds needs about four hours or more, and two releases routed side by side took longer still. A tile's eight flip-flops share one LSR net, and Yosys had made 310 reset groups of fewer than eight flip-flops, each of which needed a tile of its own; such flops were placed far from their logic, among them `spy_run`. The synthesis now moves those resets into the D logic with a proof (43d130b, doc/pin_plan.rst, Floorplan). Run AG (43d130b) routed three seeds in 5,498 to 13,486 s, meets clk_host on each (127.10 to 138.54 MHz) and row 20, and misses clk_sys on seed 4 by 0.244 ns in link 1's lanes, again placed away from the pins, and on seeds 2 and 3 at 93.95 and 108.84 MHz in matching, link 3 and one counter of the clk_sys registers, where engine 0's output strobe reaches its count through LUTs placed far apart. With the small reset groups gone, boxes that hold each link's lanes beside their pins legalize on most seeds (39c5724). Seed 4 of run AH meets every clock with them (clk_sys 120.74 MHz with 0.051 ns of slack, from the `bc_reset` pad flop into link 3's read copies, clk_host 132.50 MHz), hold and every crossing row, and packs, but its seed 1 stayed in the static placer's strict legalization for 93 minutes and was stopped, so the committed seed has not been placed with the boxes. Cutting the boxes out of the strips let every seed legalize, but run AI then stayed in the first iteration of the annealing for more than 45 minutes on all four seeds, for a reason not found, and was taken back (`runs/full-size-pnr`, Runs AF to AI).
- **Reset release pairs across the regions.** Each unit takes its own last-stage copy of its domain's reset synchronizer, placed with the unit. The crossing check bounds the chain flop to each copy at 2.0 ns (row 20), which holds only while the copies lie within about 20 tiles of the chain flop. Seed 3 of run Z fails it at 2.046 ns with copies 22 tiles away, seeds 2 and 4 of run AB at 2.099 and 2.460 ns, seeds 1, 2 and 4 of run AC at 2.304 to 2.723 ns, seed 2 of run AD at 2.676 ns, seed 1 of run AE at 2.167 ns (its seed 4 passes at 1.476 ns), and seed 3 of run Y had copies more than 64 tiles apart, which stopped the pairs hook before e50140b. The copies are now a fourth stage outside the synchronizer (`ofu_reset_copies`), set by the trigger reset without a clock edge like the synchronizer and released one tick after its third flop, so the release of every clk_sys unit is one tick later and still common to all of them. The three flops of the synchronizer stay together under the pairs hook, and the route to each copy is an ordinary clk_sys path. The crossing probe passes row 20 with two copies (`runs/crossing-check`, Reset copies outside the synchronizer), and the three routed seeds of run AG (43d130b), the first release run with the change, pass it at 0.316 to 0.609 ns, as does seed 4 of run AH at 0.609 ns (`runs/full-size-pnr`, Runs AF to AI). The row stays listed here until seed 1 of a run has passed it too.
- **Costs of the register-only hops (not yet placed).** Matching with its two candidate inputs misses its 160 MHz out of context on one of four seeds (159.2 MHz on seed 3, a mean 2.4 MHz lower, `runs/match-sort-ooc`, Two candidate inputs). A host access to the spy or the trace takes one clk_host cycle more and a forwarded clk_sys access two clk_sys ticks more, so a trace read-back of 2,048 entries takes about 640 crossings longer, and the trace and trace_full scenarios were given later bunch-counter resets for their next run (bb84d13, fb9efd3). The top-level tap-age check of the trace sees 22 to 23 cycles against its limit of 24, one cycle of margin. LINK_THRESHOLD now takes effect one tick later than LINK_CONTROL and TIMING_CONFIG on the second tick after its write (doc/interface.rst). `flow/equiv/check.sh host_registers` no longer applies to the register block, whose answers now take a cycle more. `flow/explore.sh` gives the placer's clock estimates but no endpoints, because nextpnr 0.11.1 reports no critical path after placement alone.
- **The per-unit floorplan does not place.** `flow/regions.py` has a region for every unit, within the 80% fill limit on the release netlist (doc/pin_plan.rst, Floorplan), but its host box has four EBR sites and the host port now takes five (the network layer's echo buffer, 79e8e98). nextpnr 0.11.1's static placer clamps its analytic placement to the whole die and never reads a region, and its strict legalization then searches outward from that position for a site of the cell's region, ripping up what it finds. With a region for every unit it did not finish on any seed in up to 71 minutes, and HeAP stopped at its first legalization on an engine carry chain. On the release netlist the annealing placer stalled in its initial placement with a region for every unit, and neither the static placer nor HeAP placed link boxes near the banks at 48% to 77% fill; a two-pass placement that anneals the link receivers into boxes over a first placement ended at ten times its wirelength (`runs/full-size-pnr`, Placers and regions on the netlist of 15e0b35). The release keeps the engine strips and the timing box, which legalize in seconds (run N).
- **Nets between regions are not yet all register to register.** `flow/boundaries.py` finds 368 nets that leave a region of the per-unit table through logic and 537 that reach more than one region (cdc6241, `boundaries.txt` of `flow/synth.sh integrate`), against 1,570 and 627 on the release netlist of ae2f49e (run Y). The release netlist of 43d130b gives 447 and 537 (343 and 533 on 60d2a89): with the small resets in the D logic, 55 more of them are the phase setting's held bits into the phase measurement, whose LUTs now take names of the timing region, over the same nets. The trace capture now registers every tap in the tap's own domain before its selection, the target ports of both register blocks register the requests they receive and the register blocks register every answer before combining them, every clk_sys setting reaches its unit through a flop of its own, and the aligned and played frames enter pair matching in registers of their own, the one not selected held at zero through its synchronous reset, so the playback select adds neither a tick nor a LUT level. The largest groups left are the candidates from matching into the sort's unpaired-table lookup (107 nets, on the trigger path, where a boundary register would cost a tick of the latency table), and the bunch numbers into the spy and the readout. The read bunch into the four link receivers left the list at e882564 (336 and 532 nets against 357 and 534 in a synthesis of the same build number), and only `load_zero` still reaches each receiver through logic. The counts move by a few dozen between syntheses of the same logic, because the build number is a synthesis parameter and changes the names of Yosys's LUTs, by which the region rules assign cells. The registered copies per region (resets, tick phase, strobes, `timing_valid`, the active weight bank, and the frames for the spy and the readout) are checked by `flow/replicas.py`, which fails when a copy serves two regions. The four link receivers' lock flags still serve the registers and the trace (listed misses of the replica check). No boundary register was added on the trigger path, so the latency table is unchanged at 48 ticks. The boundary check runs in every synthesis and is a listed miss. The changes after ae2f49e that make these hops have passed the unit and top-level testbenches but have not been placed and routed.
- **R9 sweep with the power-on setting.** The full sweep that keeps PHASE_EXPECTED at its power-on value for every skew (`reference_sweep_full`) fails at 2,100 ps (step 42, on 92e80d0) and at 6,250 ps (step 125, on 7c2d252), where the reference edge lies on the phase check's decision boundary and a restart takes the other clk_sys phase (listed misses `reference_sweep_full:42`, `reference_sweep_full:125` and `reference_step_2100`, `runs/top-release`). The other 165 steps pass. The clocking plan asks for the board's PHASE_EXPECTED, with which every step passes (`reference_sweep_board`), and PHASE_MEASURED bit 19 marks a start accepted within the guard of the window limit, so a setting that does not fit the board shows before a restart takes the other phase. The top-level testbench does not read bit 19.
- **Latency and the reference skew.** The phase check places clk_sys against the reference edge, so the output follows that edge. With the links at a fixed phase to the crossing clock, the full sweeps give 48.000 ticks from the crossing clock for reference skews up to 4,100 ps, then 48.500 and from 4,200 ps 49.000 ticks with the board's setting (6,300 ps with the power-on setting). The specification's 48 ticks from the input pins therefore hold only for a board whose reference pair sees the crossing clock less than about 4.1 ns late, and the documents do not yet tell a board with a later reference edge how to keep 48 ticks. The sweeps check one timing per step, not the absolute latency.
- **Input-link lock search against the budgeted eye.** The search walks its start point with checks 3 points either side and centres a cut range 4 points from its bounded end, so its steps fit the 843 ps eye of the input-link budget (specification, Lane lock and External timing budgets). The eye testbench, whose sender leaves exactly that eye open, locks at every lane phase, and every idle phase and 23 of 24 running phases then read clean (79e8e98, with the search's wrap of 22 points after a failed check). Running phase 13 fails 9 of 300 reads on the CRC, because a check passed by chance inside the jitter of the closed part of the bit and a lane locked at an eye edge (before the wrap change, phases 3 and 19 failed in the same way). The unit stays the listed miss `link_eye` (`tests/cases/units/known_misses.txt`, `runs/link-ooc`). The top-level relocks on sparse traffic now use up to 93% of the limit of 45 orbits (2,502 of 2,700 crossings), because a scan point waits for a frame whose word in the scanned lane has a bit edge. Relocks after a silence take up to 2,337 crossings in `link_silence` and up to 2,560 in stimulus outside the repository (84 phases, ±100 ps of drift), also close to the limit. A sender that starts its orbit during the scan of all lanes together, with every judged data frame failing its CRC, can let the link lock with narrowed lane ranges; this was reasoned from the judge's rule and not seen in a test.
- **Register reply behind frames other than a readout packet.** A register request that arrives during a frame is answered right after that frame, also behind one waiting ARP and one echo request (`tb/units/host_net`). The specification bounds the delay behind a readout packet (12.3 µs). Stimulus outside the repository shows longer delays in cases it does not name: 12.4 to 12.8 µs with a 1,514-byte frame ahead in the receive FIFO, because the receiver reads a frame only after it is complete, about 24 µs behind two 1,514-byte echo requests, and 48 µs behind 60 minimum pings. A stream of ARP and echo requests at more than about half the line rate slows the readout packets to one per 65.5 µs, and a stream that keeps a reply waiting at every choice holds them back while it lasts (specification, Host port).
- **Status levels at a failed restart.** The clk_host gates of the clk_sys status levels assume that clk_sys runs in ECLK_START, so its flops clear under the held trigger reset before MEASURE. If clk_sys did not run then, a stale phase-check result could take the controller into RUN and reopen the gates until the heartbeat time-out restarts it. This is reasoned from the controller's states and not tested.
- **RGMII transmit edge rate.** The LPF now gives the RGMII transmit pins fast slew and 8 mA (`flow/pin_plan.py`), but whether their edge at the PHY meets RGMII's 0.75 ns rise time depends on the board trace and has not been simulated (doc/pin_plan.rst).
- **Outcomes that look wrong at the register interface.** A spy or trace run request set in the first clk_host cycles after the controller releases the trigger reset reaches clk_sys while it is still in reset and is lost (a probe lost 3 of 67 such writes); the host must not set a run request while CONTROLLER_STATUS bit 4 is set. Changing TIMING_CONFIG while timing inputs arrive can sample one crossing's input twice or not at all. `ofu_net_receive` discards the frame that is open at a host reset while `ofu_rx_fifo` rewinds and delivers it again. Each is stated in doc/interface.rst, Order of requests, as present behaviour.
- **Narrow test margins.** The swap-window case writes one clk_host cycle before a write would be refused, and it catches a drain line shorter than about 5 ticks, not every one below 19. The trace case tells the two tap FIFOs apart in one direction only, by a start-up offset of about 4 cycles. The readout case of a burst after a trigger reset catches a builder that starts late only when the burst begins within a crossing of the release.
- **Resources over the estimates.** By hierarchical synthesis the design is about 58,200 LUTs against the estimate of 51,750 (the engines 32,842 against 27,200) and 176 EBR against 154, because each engine layer has its own address stream (`runs/status-before-1.0.md`, Resources by unit). The design packs into 70% of the logic cells.
- **Assumed device behaviour.** The behavioural models of DELAYF (25 ps taps), IDDRX2F, ODDRX2F, IDDRX1F, ODDRX1F, CLKDIVF and EHXPLLL were written from their documented behaviour; the MULT18X18D model is checked against Yosys's own mapping and the DP16KD model against a published board bench. The edge clocks and the right-side transfer into clk_sys are not timed by nextpnr and rest on the budget's assumed figures.
- **Out of context.** The engine misses 160 MHz on four of six seeds (155.8 to 159.9 MHz, `runs/engine-ooc`). The spy misses 166 MHz on clk_host on three of four seeds at 433092f (159.9 to 165.3 MHz) and the network layer on one (163.2 MHz at b55aaf9), each on a DP16KD clock-to-output path that has more than 1.7 ns of slack at the device's 125 MHz. The registers miss by 3 ps on seed 1 at 6d98d39 on the lookup decode (`runs/host-units-ooc`). The trace capture missed 160 MHz on seed 1 at 96a2006 (156.5 MHz) on the register decode of its clk_sys port. Since 7c2d252 each write enable tests its own index (proved equal with `flow/equiv/check.sh trace_sys_port`), and the unit reaches 179.2 and 160.4 MHz on seeds 1 and 2, the second on the capture's comparator-to-row path of six LUT levels, which is unchanged and has 0.01 ns to spare. The spy misses it again at 43d130b on seed 1 (164.23 MHz, the same DP16KD path), the only unit run out of context with the small resets in the D logic. The link receiver's and the engine's own out-of-context flows (`flow/link/ooc.sh`, `flow/engine/synth.ys`) and the per-unit counts (`flow/unit_counts.sh`) do not run the small-reset step, so their figures are of the mapping before 43d130b.
- **Trace selection.** Two tap groups of the same residue modulo 8 are never shown together, for example the same slice of two link frames, or engine 0's pt beside matching (specification, Taps and selection).
- **Relock time and the integer network.** A link relocks in about 7 orbits (624 µs) at the full orbit, and a crossing-clock loss takes about 15.2 ms to recover with the assumed PLL lock time. After quantization the displacement is 0.4 to 1.6 counts worse in rms than the float network (`runs/model-figures`).
