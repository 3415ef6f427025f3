# Host-side units out of context

Each new unit was placed and routed alone with `flow/units/ooc.sh UNIT SEED` on seeds 1 and 2, with the clocks of its `.ooc` file: clk_sys at 160 MHz, clk_host and clk_rx at 166 MHz, a third faster than the device clocks. The figures are nextpnr's post-route Fmax and its utilization. The registers were run again on commit 96958cf after the Gray decode change; the others are from the commits that added them (acd7e16, 0a2615f, 8ef2695, 6680e03, ee291ef).

| Unit | Comb cells | FF | EBR | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|---|---|
| ofu_transport | 507 | 534 | 1 | clk_host 235.6 | clk_host 221.0 |
| ofu_eth_link | 892 | 686 | 2 | clk_host 174.0, clk_rx 215.7 | clk_host 178.6, clk_rx 193.1 |
| ofu_host_net | 1,899 | 1,464 | 1 | clk_host 181.8 | clk_host 179.0 |
| ofu_registers (both sides) | 4,050 | 5,731 | 0 | clk_host 185.0, clk_sys 243.1 | clk_host 182.2, clk_sys 255.0 |
| ofu_readout | 2,110 | 4,236 | 18 | clk_sys 169.8, clk_host 193.6 | clk_sys 172.6, clk_host 188.8 |
| ofu_spy | 655 | 2,282 | 28 | clk_sys 187.1, clk_host **161.2** | clk_sys 169.1, clk_host 172.5 |
| ofu_trace | 4,708 | 3,765 | 10 | clk_sys 176.2, clk_host 172.4, clk_rx 277.3 | clk_sys 178.3, clk_host 167.9, clk_rx 232.6 |

Every unit meets its target on both seeds except the spy on seed 1, which misses 166 MHz on clk_host by 0.18 ns. Its worst path is the DP16KD clock-to-output (4.26 ns) of a spy memory's host port plus 1.94 ns of routing to the first fabric flop, placed far from the block. A third seed reached 169.3 MHz. The device runs clk_host at 125 MHz, so the path has 1.8 ns of slack there, but the out-of-context target is not met on that seed. The fix is the EBR's own output register, which Yosys does not infer for DP16KD; a direct instantiation needs the block's parameters declared to slang, which the installed `cells_bb.v` does not do. The trace buffer's host read has the same structure and passed with little margin (167.9 MHz on seed 2).

## Notes

- The Ethernet link's DELAYG, IDDRX1F and ODDRX1F need top-level pins, so its `.ooc` run replaces them with fabric stand-ins and says nothing about I/O timing. clk_host_90 drives only the TXC ODDRX1F and is not constrained here.
- The registers first missed clk_host (150.2 and 143.2 MHz): the decode of the four 32-bit receive counters in `gray_crossing` was an XOR chain of eight LUT levels. The decode now has a register after the nibble parities and another after the suffix parities, and the unit reaches 185.0 and 182.2 MHz.
- The trace capture is 4,708 comb cells against the specification's limit of 5,175 (10% of the estimate). The 2-LUT 4:1 multiplexer of its tree depends on an inverted copy of select bit 1 in its own flop; without it Yosys maps each multiplexer to 3 LUTs, about 1,100 more.
- Not run: a third seed for units other than the readout and the spy, and any hold analysis out of context.

## Counters, readout, output link and phase measurement

The 28 clk_sys and 10 clk_host counters keep per counter only a low part stepped as a de Bruijn sequence (5 or 4 bits) and a carry flag. The high parts turn in a ring of flops through one shared adder, and each counter reaches the adder every 28 or 10 ticks, before its low part can wrap twice. A snapshot latches every ring position, low part and carry on one tick, and a read finds the ring position two ticks ahead and adds the latched carry, so reads, snapshots and clears are unchanged on every tick. The latched copy was not put into distributed RAM, because a snapshot must latch every counter on one tick and a read can arrive a few ticks later.

| Unit (`flow/units/ooc.sh`) | TRELLIS_COMB before, after | FF before, after | Seed 1, MHz | Seed 2, MHz |
|---|---|---|---|---|
| ofu_registers (0ee31c2, 43352ed) | 3,880, 3,192 | 5,731, 5,890 | clk_sys 183.3, clk_host 178.0 | clk_sys 176.4, clk_host 173.6 |
| ofu_readout (ca650d0) | 1,982, 1,889 | 4,270, 4,270 | clk_sys 170.3, clk_host 192.0 | clk_sys 162.2, clk_host 194.1 |

The readout compares its FIFO room and limits against constants bit by bit instead of on carry chains. The output link sums 53 shared groups of four payload bits once in its check word (573 to 474 LUT4, listed by `flow/outlink/check_groups.py`), and the phase measurement forms its expected position and tolerance in one multiply, with constant compares bit by bit (807 to 741 cells). Those two cannot be run by `ooc.sh` because nextpnr rejects their I/O cells without pads; with flop stand-ins for the I/O cells, in a harness that is not committed, they reached 202.0 and 228.0 MHz (output link) and 180.0 and 184.3 MHz (phase measurement).

Side-by-side simulations of old and new showed no difference on any output: the registers (four runs of 250,000 clk_host ticks, events at full rate, snapshots and reads on both clocks, three planted faults caught), the readout, output link and phase measurement (300,000 ticks or more each, a planted fault caught in each). Yosys `equiv_induct` proves the output link and readout equal to their old versions. The registers, transport, new counter-bank, readout, output link and host network testbenches, lint, the four-state run and `make top-test` pass. Not checked: the counters' wrap at 2^32 is reached only in the counter-bank testbench, there is no formal proof of the counters, and the harness runs of the output link and phase measurement are not repeatable from the repository.

## Network layer source choice

Run N seed 2 (15e0b35) missed clk_host at 109.1 MHz. Its 107 failing endpoints all started at `u_transmit.reply_started`, which the placer put at (49, 26), 59 columns from the rest of the transmit logic at (108, 6). The worst path took 9.17 ns, 1.94 ns of logic in seven LUTs and 7.23 ns of routing, from that flop through the source choice, `start` and `packet_accept` into the sender's record and packet state. One flop of the choice fed both the framer's description registers and the sender's accept, and the choice, `start` and both next-state functions were mapped as one deep cone.

We restructured the network layer without changing its behaviour on any clk_host edge:

- The framer keeps IDLE in a flop of its own (`idle`). The choice, `request_waiting` and `start` are kept nets, so `start` is formed in two LUT levels from flops.
- The next state of a busy framer (`busy_next`) does not depend on `start`, so `start` reaches the state and idle flops through one LUT. `reply_started` is set from `idle`, because a waiting reply is always the choice of an idle framer.
- The description registers load under `idle` and rotate under its complement, so `start` enables them but does not select their value.
- The sender forms its accept (`packet_take`) from `readout_open`, which is taken from kept copies of `idle` and `reply_started` (`idle_accept`, `reply_started_accept`), and from its own offer flags. The framer's `packet_ready` comes from kept copies of the offer flags (`packet_offered_framer`, `enable_dropped_framer`). No flop of the choice serves both ends, and `flow/replicas.py` fails the synthesis if a copy is merged.

`flow/equiv/check.sh host_net 9130b61` proves the changed transmit framer, sender and network layer equal to 9130b61 (17,978 `$equiv` cells, receive side from the checkout). It fails on three faults planted in a copy of the checkout (status 1, "equiv host_net: FAIL against 9130b61"), and reports the first unproven cell:

| Planted fault | Unproven cell |
|---|---|
| `readout_open` without `!echo_pending` | `u_transmit.packet_ready_gold` against `u_sender.offer_open_gate` |
| `give_up` without `host_reset_pending` | the same cell |
| `reply_started_accept` loaded from `reply_started` instead of its next value | the same cell |

The replicas check passes on the synthesis of 6e93a81 and of the tree of 1cd7ec5 (recorded as 9d2b0c8 in two commit messages, the same tree before its message was corrected), and it fails on a copy with the keep attribute removed from the two processes that make the copies ("u_host_net.u_transmit.idle[0] and u_host_net.u_transmit.idle_accept[0] share the flop u_host_net.u_transmit.idle_accept_TRELLIS_FF_Q", and the same for the other three groups).

| Commit | Comb cells | FF | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|---|
| 9130b61 (before) | 1,794 | 1,474 | clk_host 173.2 | clk_host 175.5 |
| 6e93a81 (after) | 1,794 | 1,479 | clk_host 188.6 | clk_host 184.9 |

The out-of-context figures say little about the changed paths, because a unit placed alone keeps the choice flops beside their loads. Before the change the worst clk_host path on both seeds is the request buffer's DP16KD output into `echo_word` (4.26 ns clock-to-output and 1.4 to 1.5 ns of routing). After it, seed 1's worst path is 5.30 ns from `echo_pending` through `request_waiting`, `start` and three more LUTs to a `local_port` enable, and seed 2's is in the receive side. An out-of-context run of 9130b61 with `reply_started` pinned at (49, 26), made with a placement script that is not committed, did not reproduce the far flop either, because the placer moved the framer's logic toward it (174.7 MHz against 125 MHz).

The kept nets bound the decision itself, not the logic of its loads. Counted over the LUT4 cells of the whole-design synthesis of 6e93a81 (by a script that is not committed), the deepest path from `reply_started` still runs through seven LUTs (to the `peer_port` enable), and the deepest from `idle_accept` through six (to the `record_left` reset of the sender), because ABC maps the loads of `start` and `packet_take` as shared chains. So the change separates the two ends, but a flop of the choice placed far away can still have six or seven LUTs after it.

Not run: the whole design has not been placed and routed with this change, so whether seed 2 of run N now meets clk_host is open. The out-of-context figures were not repeated after the Icarus fix (2c2ee03), which changes no logic.

## Payload register conditions

Seed 3 of run R (8f4a279) missed clk_host by 0.84 ns in the network layer's transmit framer. The path ran from `load_due`, which sits with the framer's control, through a LUT beside it that decoded the frame's kind, across the die to a second LUT and the reset input of the payload shift register, which the placer spreads beside the event FIFO:

```
Info: net  2.880  u_host_net.u_transmit.load_due > u_host_net.u_transmit.load_due_LUT4_C.C (89,40)
Info: net  2.533  u_host_net.u_transmit.load_due_LUT4_C_Z[1] > ...payload_shift_TRELLIS_FF_Q_1_LSR_LUT4_Z.C (55,29)
```

The register now takes its conditions from four kept flops (`load_reply_due`, `load_echo_due`, `load_event_due` and `advance_due`), decoded a cycle ahead from the next values of the framer's flags and the next kind, so only `emit_payload` meets them in a LUT before the register. The framer's flag updates moved into a combinational block of their own so that both processes read the same next values.

`flow/equiv/check.sh host_net e6a2d4b` proves the change equal (17,993 `$equiv` cells). With `load_echo_due` decoded from the present kind instead of the next one, it fails with 144 unproven cells at `payload_shift`. Lint and the host_net, eth_link, phy_modes and transport testbenches pass.

| Commit | Seed 1 (MHz) | Seed 2 (MHz) | Worst path |
|---|---|---|---|
| 3206cd2 | clk_host 166.6 | clk_host 171.4 | request buffer DP16KD output into `echo_word` (seed 1) |

Out of context the unit keeps the framer and the payload register together, so these figures do not show the path of run R. The figures before the change were not run again on this machine; the last ones are those of 6e93a81 above. The whole-design figures come from run U.

## Payload advance and spy request

Run U seed 1 (3206cd2) missed clk_host by 0.58 ns on the payload register again. The path began at `skid_copy`, went through a LUT beside the framer that formed `emit_payload && advance_due`, then 4.47 ns across the die to the reset LUT and 1.75 ns to the spread register. The same seed missed by 0.38 ns in the spy, from the address register of the host registers through ten LUTs of the spy's decode, `host_result_next` and the `SPY_RUN` control into the enables of `spy_run` and `run_ended_by_reset`.

- The payload register now advances on one kept flop, `advance_now`, equal to `emit && (load or shift due)` on every cycle and decoded a cycle ahead from the next skid flag, the next SEND state and the next advance condition (b55aaf9). `flow/equiv/check.sh host_net 5fa28c2` proves it equal (17,999 cells). With the skid term dropped from the flop's next value it fails with 144 unproven cells.
- The spy decodes the request on its way in and holds it with its decode in kept flops (433092f), so the refusal and the run control start from flops of their own. `reg_done` now comes in cycle 8 of an access instead of 7. The shifted timing made the spy testbench read `SPY_SYS_STATUS` as running with 512 crossings captured (`crossings captured 512 while running`), which the run state showed for one clk_sys cycle before it went to done. The run now goes to done on the edge of the 512th output capture, and the testbench passes at both host periods.

| Unit and commit | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Seed 4 (MHz) | Worst path |
|---|---|---|---|---|---|
| ofu_host_net, b55aaf9 | clk_host 169.4 | clk_host **163.2** | clk_host 168.1 | clk_host 168.2 | request buffer DP16KD output into `echo_word` (seed 2) |
| ofu_spy, 433092f | clk_sys 172.9, clk_host **165.3** | clk_sys 177.1, clk_host 168.0 | clk_sys 189.4, clk_host **159.9** | clk_sys 184.9, clk_host **164.4** | spy and output memory DP16KD outputs into their host flops |
| ofu_spy with the request flops only, first version | clk_sys 173.9, clk_host **163.9** | clk_sys 168.3, clk_host 180.9 | clk_sys 175.7, clk_host **164.0** | clk_sys 175.6, clk_host 169.4 | decode into the `holding_word1` enable (seed 1) |

The misses of 166 MHz are the DP16KD clock-to-output (4.26 ns) and the route to the first fabric flop, the limit described at the top of this page, with more than 1.7 ns of slack at the device's 125 MHz. The first version of the spy change held only the raw request and still decoded it in the access cycle, so its worst path remained the decode. The whole-design figures come from run W.

## Register write enables

Run W seed 4 (b55aaf9) met clk_sys and missed clk_host by 0.58 ns in the host registers. The path ran from `mdio_start`, which also feeds a trace tap, through the shared refusal term `state_refused` into the enables of every setting:

```
  1  8.582 ns  slack -0.582  logic 1.295  route 7.287  u_host_registers.mdio_start_TRELLIS_FF_Q > u_host_registers.weight_address_select_TRELLIS_FF_Q_2.CE
       net     1.934   host_tap_words[92] > u_host_registers.active_bank_seen_LUT4_C_D_LUT4_Z.B (89,9)
       net     1.744   ...active_bank_seen_LUT4_C_Z_LUT4_D_Z[1] > ...decoded_write_allowed_LUT4_C_Z_LUT4_C_Z_LUT4_Z.D (92,35)
```

Each write enable now carries only the refusal of its own register (MDIO command, weight bank or weight write), since the decoded select is one-hot (6d98d39). `flow/equiv/check.sh host_registers 5146f12` proves it equal (3,824 cells), and with the weight bank's refusal dropped it fails with one unproven cell. Lint and the registers testbench pass.

| Commit | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Seed 4 (MHz) |
|---|---|---|---|---|
| ofu_registers, 6d98d39 | clk_sys 171.6, clk_host **165.9** | clk_sys 192.4, clk_host 178.5 | clk_sys 183.7, clk_host 169.5 | clk_sys 192.3, clk_host 173.0 |

Seed 1 misses 166 MHz by 3 ps on the lookup decode into `decoded_write_allowed` (six LUTs from `lookup_code`), a path that the change does not touch. The change has not been placed in the whole design.

## Register-only hops of the trace taps and the register bus

The trace capture registers every tap in the tap's own domain before its selection (cb17f88), and the register ports and register blocks register requests and answers at each region's edge (17f7d5e to 6415f5f). Both units were run alone again on seeds 1 and 2 (trace) and 1 to 4 (registers) at those commits and at ae2f49e.

| Unit | Commit | Comb cells | FF | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Seed 4 (MHz) |
|---|---|---|---|---|---|---|---|
| ofu_trace | ae2f49e | 2,453 | 2,873 | clk_sys 184.2, clk_host 193.8, clk_rx 228.4 | clk_sys 163.5, clk_host 173.6, clk_rx 225.8 | | |
| ofu_trace | cb17f88 | 2,454 | 3,606 | clk_sys 170.5, clk_host 178.0, clk_rx 242.5 | clk_sys 172.1, clk_host 175.8, clk_rx 226.0 | | |
| ofu_registers | ae2f49e | 3,169 | 5,890 | clk_host 172.2, clk_sys 184.3 | clk_host 174.8, clk_sys 185.8 | clk_host 167.2, clk_sys 191.3 | clk_host **163.6**, clk_sys 186.4 |
| ofu_registers | 6415f5f | 3,142 | 6,254 | clk_host 179.6, clk_sys 192.8 | clk_host 166.9, clk_sys 181.4 | clk_host 180.4, clk_sys 180.9 | clk_host 175.4, clk_sys 173.3 |

The trace figures of the first table above (4,708 comb cells) are from before the wired selection and no longer describe the unit. The trace's worst clk_sys path is now the sys port's write enable and its clk_host limit is still the buffer's block RAM output. At 6701b46 the registers missed clk_host on seeds 1 and 3 (156.1 and 159.9 MHz, the lookup decode and the bridge timeout), and 6415f5f sets the bridge's timeout flag a cycle ahead from the timer, after which every seed meets. A Yosys induction proof showed that bridge equal to the one before it and failed with the flag set from the wrong count; it is not committed. `flow/equiv/check.sh host_registers` no longer proves the register block equal to ae2f49e, because every answer now takes a cycle more. Neither change has been placed in the whole design.

## Payload register clear

Seed 2 of run Z (e50140b) missed clk_host by 0.673 ns in the network layer's transmitter, from `load_reply_due` through one LUT at (22,39) into the synchronous reset of the payload register's low 112 bits, which a reply or echo word clears (`runs/full-size-pnr`, Runs Y and Z). The clear now comes straight from a kept flop `clear_low_now`, equal to `advance_now && (load_reply_due || load_echo_due)` on every cycle and decoded a cycle ahead beside `advance_now`. `flow/equiv/check.sh host_net` proves the network layer equal to b7f1288, and with the echo term left out of the new flop it fails with 104 unproven cells. Lint, the four-state run, the network layer testbench and the top-level host_basics, readout and bridge_timeout scenarios pass.

| Commit | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|
| ofu_host_net, this change | clk_host 172.7 | clk_host 170.1 |

The change has not been placed in the whole design.

## Register reply behind ARP and echo requests

The receiver held a received ARP or echo request until its reply had left, and the transmitter opened to a readout packet whenever no reply had been built at that moment, so a register request behind an echo and an ARP request waited behind two readout packets (31.6 µs in the new case of the network layer testbench). The receiver now keeps one ARP and one echo reply waiting in slots of their own and reads on, the echo payload has a buffer of its own (one more EBR), and no reply or readout packet starts while the transport executes a request or the receiver has a frame to read (ee8571d). A readout packet that has waited 65.5 µs no longer waits for the receiver. The new case tries all six orders of the three requests and fails on 4a0fb9e in the four orders with the register request last or second. It passes at 79e8e98.

| Commit | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|
| ofu_host_net, ee8571d | clk_host 167.1 | clk_host 172.1 |

Seed 1's worst path is the new echo buffer's block RAM output into `echo_word`. The unit takes 2 EBR, 1,536 LUT4 and 1,719 flip-flops. `flow/equiv/check.sh host_net` no longer applies. A 1,514-byte frame ahead of the register request in the receive FIFO still delays its reply to 12.4 to 12.8 µs, because the receiver reads a frame only after it is complete, and each further request of a kind ahead of it adds its reply. These cases were seen in stimulus outside the repository and are listed in the README.

## MDIO master with its command in local flops

Seed 1 of run AC (636817c) missed clk_host by 0.528 ns on twelve endpoints of the MDIO master. The reset LUT of `frame` and `bit_index` combined the start and the command inputs from the host registers with the running frame's terms, and it was placed at (34,5), 38 tiles from the master's flops, behind five LUT levels. The master now takes an accepted command into flops of its own and loads the frame from them a cycle later, with `half_count` starting one count short so that MDC and the pins keep their cycles, and it registers the half-period end and the last-bit flag a cycle ahead (89f135f). In the synthesized unit no LUT in front of `frame`, `bit_index` and `half_count` reads a command input or a reset, and they are 2, 1 and 3 levels deep. `mdio_busy` and `mdio_enable` still combine the start with frame terms in two levels, because both rise on the cycle after the start.

`flow/equiv/pair.sh mdio c7f4ed2` runs the old and new master side by side and compares all six outputs on every cycle, over 20 million cycles per seed with about 12,000 frames, starts refused while busy and taken on the first free cycle, host and power resets inside frames and dividers of 2 to 255. Seeds 1 to 3 pass, and four one-line faults planted in the new file each fail it. A divider of 1, below the documented minimum of 2 and refused by the registers, behaves differently. The eth_link testbench, the four-state run and host_basics pass.

| Unit, seed | clk_host at c7f4ed2 | clk_host at 89f135f |
|---|---|---|
| ofu_mdio, 1 | 275.3 MHz | 297.7 MHz |
| ofu_mdio, 2 | 269.2 MHz | 307.1 MHz |
| ofu_mdio, 3 | 284.1 MHz | 288.3 MHz |
| ofu_mdio, 4 | 274.5 MHz | 300.0 MHz |
| ofu_eth_link, 1 | 199.7 MHz | 172.6 MHz |
| ofu_eth_link, 2 | 173.8 MHz | 172.7 MHz |

The master alone (`flow/units/ofu_mdio.ooc`) shows the change. The link unit's clk_host is set by the receive FIFO's block RAM output into its `landed` register on both revisions, whose routing went from 0.74 to 1.53 ns on seed 1. The master takes 190 flip-flops and 93 LUT4, against 149 and 128. It has not been placed in the whole design.
