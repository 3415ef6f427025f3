Design review
=============

The architecture plan was reviewed against the requirements before design work started, and the revised plan was reviewed again. Both reviews worked concrete cases step by step through the requirements and the plan (accept trains, clock loss at a chosen word, a link arriving one bit late, a host retry after a lost reply) and recomputed the plan's budgets for rates, buffer depths, clock crossings, resources and pins. Only faults that could be shown with a failing case were kept. Each one was fixed in the plan and then in the specification, and no requirement was eased.

The recomputed budgets that closed without a change are these:

- Bank 6 has exactly 12 true-LVDS A/B pairs for the output link, and the ULC GPLL input is on bank 7.
- The left edge clocks take the ULC PLL output, ECLKBRIDGECS reaches both right banks, and each side has two CLKDIVF.
- All 156 MULT18X18D are used, 39 per engine, after the engine's measured size moved 13 products per engine from the fabric into the spare blocks (specification, section Engine schedule). The EBR count was later raised by the engine schedule to 174 of 208 (specification, section Engine schedule).
- The Ethernet load is about 22% of the link at 100 kHz of accepts, and the trace capture needed about 3,700 LUTs against its limit of 10% of the design with the full crossbar of the plan (about 1,500 with the wired selection that replaced it).

The CI time of a full synthesis could not be settled by arithmetic. It was measured on the CI runs (README, Met).

Rows R1 to R9 come from the first review and S1 to S5 from the second. Rows V1 to V4 are faults that the models, testbenches and runs found later in the specification itself, and V5 to V7 faults that the unit testbenches of the host-side units found. Rows F1 to F5 come from the review of the floorplan change (architecture section Floorplan and closure), worked against the measured counts and the site rows. Rows T1 to T3 come from a review of the wired trace selection and of the spy's host read path, made after the change and before it was merged. Rows L1 to L6 are faults in the RTL and the crossing rules that stimulus written from the specification found after the design had been placed and routed. The Murphi models of the register transport and of the weight banks are in ``model/murphi``, and each has variant switches that turn a fix off to reproduce its failing case. Every Murphi counterexample trace in ``tests/cases/murphi`` now also runs as a named case of a unit testbench on RTL.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - An event is 1,440 data bits and a header, which the 144-bit event FIFO takes in 11 ticks, not 3. An accept one crossing after another finds the builder busy with nowhere to wait, and its event is lost without a record (about 0.75% of events at 100 kHz of random accepts).
     - high
     - 16-entry accept queue, builder at 11 ticks per event, header-only truncated record when the queue or FIFO cannot take a whole event, one FIFO word always kept free (Readout).
     - Readout unit testbench (``tb/units/readout``): trains spaced 1, 2, 3 and 4 crossings, a burst of 20 with the event FIFO reader held off (19 whole records and the sixth truncated) and random spacings, each record predicted by a model of the builder rules and every accept found in exactly one record. The top-level readout scenario and the full-orbit run at 100 kHz are in the top-level testbench (README, Status).
   * - R2
     - The sort key had no valid bit. With two pairs, fused muons of pt 30 and 25 lose to their own invalidated candidates of pt 32, 31 and 26, and a valid muon of pt 0 ties with empty slots.
     - high
     - Key ``{valid, pt, 15 - slot}`` with valid as the most significant bit, in the model and the RTL (Merge and sort).
     - Model tests (``model/tests/test_sort.py``, ``test_crossing.py``) and the sort unit testbench (``tb/units``, unit ``sort``) run the two-pair crossing and pt 0, with the assertion that an empty output record implies fewer than four valid slots. Both pass.
   * - R3
     - Trace taps from clk_host written on every cycle at 125 MHz and drained at 120 MHz fill a 16-entry FIFO in 3.2 µs, well within one 17 µs capture, and a crossing tag taken at the read lags by the varying FIFO delay.
     - medium
     - Taps qualified in their own domain, stamped with the source cycle count, lost samples counted and flagged. Slow status crosses as synchronized levels (Trace capture).
     - Trace unit testbench (``tb/units/trace``): tap FIFOs of both domains at +100 and -100 ppm against clk_sys, in change and match modes, every lost sample shown by the lost bit and counted in TRACE_LOST_*, stamps checked for spacing, 2,048-entry captures read back. A planted fault that never sets the lost bit fails it.
   * - R4
     - About 101 products per tick is an average. With multipliers fixed per layer the peak tick of each layer sets the count, 105 to 118 per engine, and the fabric multipliers alone then exceed the engine's LUT estimate.
     - medium
     - Per-layer and per-phase product table with the bandwidth-derived EBR count, and a bottom-up LUT budget, spare MULT18X18D used before fabric (Engine schedule).
     - Hierarchical synthesis of one engine, per-module counts in ``runs/engine-ooc``. The engine took about 12,000 LUTs against 6,800, so 13 products per engine moved into the 52 spare MULT18X18D (39 per engine, 10,741 comb cells). Merge and sort in ``runs/match-sort-ooc``.
   * - R5
     - A 16-to-4 sort of four sorters and two merger levels is 9 compare-exchange layers. At about 3 ns per layer with a 32-bit record multiplexer only two fit in a tick, which needs 5 ticks against 4.
     - medium
     - Unpaired candidates pre-sorted to a top four while the engines run, final stage of six layers in 3 ticks (Merge and sort).
     - Out-of-context runs in ``runs/match-sort-ooc``. They showed that the plan's fix did not hold either: a layer takes about 4.3 ns, not 3 ns, so two layers per tick reached 114 MHz. The final stage now runs one layer per tick (7 ticks from the engine strobe, two ticks taken from the latency margin) and reaches 176 to 183 MHz. The top-level testbench checks the latency of every crossing.
   * - R6
     - Swaps and snapshots carried as toggles. After a swap a clock loss resets the clk_sys edge detector but not the host toggle, so the next bunch-counter reset swaps back to a half-written bank. A clock loss after arming swallows the swap and locks the host out of weight writes. A host reset after an odd number of snapshots latches the counters again in the middle of a read.
     - high
     - Requested and active bank as levels, armed while they differ. Snapshot requests carry a number. Every event receiver loads its last-value register from its input while its own domain is in reset (Weight banks, Resets).
     - Weight-bank model (``make model``) with resets on both sides, and its failing variants. The weight-bank unit testbench arms, loses clk_sys and checks the swap completes, and resets each side in mid-traffic. The register testbench (``tb/units/registers``) checks snapshots by number, including one during a trigger reset. The top-level swap across a clock loss is a top-level scenario (README, Status).
   * - R7
     - The event FIFO published every word as written. A clock loss after a header and three words leaves a partial event that the sender ships, and every later event is misframed. Clearing the write pointer on a trigger reset ships stale words. An RXC loss 300 bytes into a request splices it to the next frame and can execute writes that no host sent.
     - high
     - Packet-mode FIFOs that publish only whole records or frames with a good FCS, roll back on a reset of the writer, clear pointers only at power-on, and send only whole records (Readout).
     - Readout unit testbench: trigger resets at every offset from 0 to 35 ticks after an accept, so at every word of a record, with the reader never seeing a partial record and ROLLBACKS counting the discarded records. Ethernet link unit testbench (``tb/units/eth_link``): RXC stopped in mid-frame, the frame discarded and counted and earlier frames delivered. A planted fault that removes the receive FIFO's roll-back fails it. The top-level RXC-stop case with a bus monitor is a top-level scenario (README, Status).
   * - R8
     - The alignment buffer compared only the 4-bit bunch field. A link that relocks one bit later and misses its read is served the frame of 16 crossings before (12 across the orbit wrap, as 3564 mod 16 is 12), so old endcap candidates pair with new barrel candidates and nothing is counted.
     - high
     - Every buffer entry carries the full 12-bit bunch number from the link's orbit tracking, missing or late frames are counted and masked, the write-to-read margin is reported (Link receiver).
     - Link unit testbench: arrival swept from -36 to +24 bits with a relock per step, and the write one tick after the read, never an old frame. Link testbench at the full orbit across bunch 3563 to 0. The top-level arrival sweep runs three steps in CI and 24 in the release target.
   * - R9
     - The clk_sys phase check chose between two phases by a fixed rule on a sampled edge. A board whose crossing-clock edge lies within about 0.2 ns of a sample boundary picks one phase on one start and the other on the next, and the output moves by 4.17 ns with no error.
     - high
     - DELAYF scan of the reference pair, phase chosen against a host-written expected position so that the decision boundary is about 2 ns from the edge, measurement kept running with a moved edge handled as a clock loss (Clocks and start-up).
     - Clock testbench (``tb/clock``, unit ``clock_start`` of ``tb/units/run.sh``, in CI): 167 skew steps of 50 ps, 20 restarts each on both CLKDIVF start edges with 100 ps of jitter and PHASE_EXPECTED set for each skew's board, one clk_sys phase per step (3,340 restarts), and the marginal flag of PHASE_MEASURED checked on every start. It caught a first decision rule that read a jitter flip as a whole sample in 4 restarts, and it fails with the board setting placed on the decision boundary. The top-level reference sweep runs two steps in CI and the full sweep in the release target. The full sweep ``reference_sweep_full`` leaves PHASE_EXPECTED at its power-on value for every skew, and at 2,100 and 6,250 ps the edge then lies on the decision boundary, so one restart takes the other phase (steps 42 and 125, listed misses; ``runs/top-release``). ``reference_sweep_board`` writes each skew's board setting first, as the clocking plan asks, and passes every step.
   * - S1
     - The packet-mode event FIFO publishes its write pointer in jumps of a whole event. Through a Gray synchronizer a jump from 11 to 22 changes three bits, and a sample taken meanwhile can read 23, past the last written word, or 8, behind the read pointer.
     - high
     - Published pointers that jump cross through a request and acknowledge handshake with the value held stable. Gray synchronizers only for pointers that move by one (Readout, Clock crossings).
     - Readout unit testbench at two clk_host periods (125 and 99.9 MHz against 120 MHz) with records of 1 and 11 words, checking every record boundary the reader sees; a planted fault that publishes every word fails it. The release run checks the routed delay of the held pointer with ``flow/crossings`` (row 9 of the specification's crossing table).
   * - S2
     - The readout had no accept latency. The accept arrives about 2.5 µs after its crossing, so copying the crossing of its arrival gives the wrong three crossings.
     - high
     - Host-written accept latency subtracted from the arrival crossing, legal range 18 to 447 derived from the path latency and the ring depth, out-of-range writes refused (Readout).
     - Readout unit testbench: event contents compared with crossings T-1, T and T+1, ACCEPT_LATENCY 17 and 448 refused and 18 and 447 accepted, and refused while enabled; a planted fault that accepts 448 fails it.
   * - S3
     - A host reset cleared the response cache. A request that executes a FIFO read and the reset command loses its reply to the reset, and its retry is executed again, which reads the FIFO twice and resets again, so the host never gets a reply.
     - high
     - The last sequence number and the cached reply survive a host reset and are cleared only at power-on. A commanded host reset starts only after its reply has left the MAC (Register transport).
     - Register transport model (``make model``): passes, and fails with the cache cleared by a host reset, on exactly this case (trace in ``tests/cases/murphi``). The transport unit testbench (``tb/units/transport``) replays the three transport traces on RTL (``transport_unprotected`` is this case) and fails when a copy of the RTL clears the cache on a host reset.
   * - S4
     - One reserved FIFO word gives a truncated record to one accept only. During a long readout stall every later accept is lost without a record.
     - medium
     - While only the reserved word is free, the first missed event number and a running count are held and written as one gap record when space returns (Readout).
     - Readout unit testbench: a full event FIFO gives 46 whole events, 5 truncated records, a gap of 1 in the reserved word and then a gap of 10, with the event numbers of all records and gap ranges covering every accept exactly once. The long link-down outage is a top-level scenario (README, Status).
   * - S5
     - With the swap request withdrawn near a bunch-counter reset, the host sees the swap disarmed while clk_sys may still swap on the old request, and the host then writes into the bank that becomes live.
     - high
     - Writes to the requested-bank register are refused while the swap is armed, so a request cannot be withdrawn (Weight banks).
     - Weight-bank model (``make model``): passes, and fails with the withdrawal allowed, on exactly this case (trace in ``tests/cases/murphi``). The register testbench (``tb/units/registers``) replays the trace on the register RTL with the weight-bank RTL behind it.
   * - V1
     - Found by the transport model. With a network that can reorder, a retry of request 57 overtakes a late copy of 56, which is then executed a second time under the rule that any number other than the last executes.
     - high
     - A request executes only if its number is 1 to 32767 ahead of the last one. An older one gets a stale reply that carries the last number (Register transport).
     - Register transport model, with the reordering network. The transport unit testbench replays the trace (``transport_given_rule``) and fails when a copy of the RTL executes every number other than the last.
   * - V2
     - Found by the weight-bank model. Returning the active bank itself lets the host see a swap about 25 ns after the bunch-counter reset, while pairs in flight still read the old bank for up to 20 ticks, so a host write lands in weights in use.
     - high
     - The returned bank is the active bank delayed to the last weight-reading stage (19 ticks), with no reset on the line or the synchronizers (Weight banks).
     - Weight-bank model, and the weight-bank unit testbench, which checks the tick at which the returned bank enters the host synchronizer (planted row 2 is caught by it).
   * - V3
     - Found by the engine unit testbench. The engine read its bank input on all three ticks of a pair, and the bunch-counter reset swaps on phase 0 while pairs start on phase 2, so one pair could mix two banks.
     - high
     - The engine takes the bank and region with the pair at its strobe and holds them for the pair (Weight banks).
     - Engine unit testbench inverts the bank input after every fifth strobe, and the drain testbench of the engine and the bank.
   * - V4
     - Found at the full orbit. Lanes took the sync word from random data, each false lock costing an orbit of checking, and a lane did not lock within 80 orbits.
     - medium
     - A sync word counts only when at least four lanes of the link see it within five ticks, and the eye scan is judged on the CRC of assembled frames (Link receiver).
     - Link testbench at ORBIT 3564: lock in 6 orbits, relock in 5, and the crossing from bunch 3563 to 0.
   * - V5
     - Found by the readout unit testbench. A trigger reset 62 ticks into a burst discards three unpublished records (an event being written, a truncated record and the next event), and ROLLBACKS rose by one.
     - low
     - A count of allocated and unpublished records is added to ROLLBACKS on the first reset tick (Readout builder registers).
     - Readout unit testbench, case of resets in overlapping records.
   * - V6
     - Found by the readout unit testbench and the builder rules. The specification said that a burst of accepts on consecutive crossings gives whole events for the first 18 accepts. Rule 2 truncates the sixth, which finds 13 accepts waiting behind it.
     - low
     - The specification now derives the burst behaviour from rule 2 (one whole event in five while the burst lasts, 19 whole records for a burst of 20). The rule itself is unchanged.
     - Readout unit testbench, burst of 20.
   * - V7
     - Found by the out-of-context run of the registers. The Gray decode of a 32-bit counter was an XOR chain that synthesis shared between bits, eight LUT levels, which failed 166 MHz on clk_host.
     - medium
     - The decode is split at nibbles with registers after the nibble parities and after the suffix parities (``rtl/common/gray_crossing.sv``).
     - ``runs/host-units-ooc``: the registers reach 185.0 and 182.2 MHz on clk_host.
   * - F1
     - The engine band of rows 6 to 74 leaves 22,400 logic sites outside it for 25,375 LUTs of the other units, the host gets no block RAM in rows 1 to 5, an 80% limit on MULT18X18D fails every engine, and a region that crosses a multiplier row leaves an engine a site short.
     - high
     - Regions in ``flow/regions.py`` with a capacity table from the packed netlist before placement. The fill limit applies to logic cells and flip-flops only, block RAM and multipliers must fit, and only the engines hold multiplier sites (39 each).
     - ``tests/cases/floorplan`` in ``make tool-checks`` (a region over its limit and one without a block RAM site fail), the flow stopping on the first sizes of the per-unit table (link0, link3 and sort over 80%), and the capacity tables of run N in ``runs/full-size-pnr``.
   * - F2
     - Four region boundaries on the trigger path, each with a new flop, give 51 ticks (17 crossings) against 48.
     - high
     - No boundary flop was added on the trigger path, so the latency table is unchanged at 48 ticks. The link-to-matching hop is the margin tick, and the playback select there is held in the resets of two input registers instead of a tick. Where a hop is added later, it is paid for in the same path or both units share a region.
     - Top-level latency check, 48 ticks on every crossing (``make coverage``). The nets between regions that are not yet flop to flop are listed by ``flow/boundaries.py`` (README, Known issues).
   * - F3
     - Per-region copies with identical inputs are merged by Yosys into one flop that drives every region, and nothing reports it.
     - medium
     - Keep attributes on the copies, ``flow/replicas.py`` on every synthesis, which fails when two copies share a flop or when a copy's loads lie in more than one region besides its own, and ``flow/boundaries.py``, which lists every flop whose loads lie in more than one region.
     - ``flow/replicas.py`` fails on the netlist of 2cd53b0, where nine of ten reset copies shared one flop, and on the RTL of 77d0e65 synthesized with the keep attributes of the region copies removed (copies sharing a flop and serving several regions); ``tests/cases/floorplan/test_replicas.py`` in ``make tool-checks``. ``flow/boundaries.py`` runs in ``flow/synth.sh`` and is a listed miss (368 nets leave a region through logic and 537 reach several regions at cdc6241, against 1,570 and 627 at ae2f49e).
   * - F4
     - A host write to the new shadow bank lands in weights that a pair still in flight reads, if the active bank returns to clk_host before the old bank's last pair leaves.
     - medium
     - The returned bank is taken from the last weight-reading stage (row V2), and the plan states it.
     - Top-level scenario ``swap_window`` in CI: a pair in flight across the swap and a write to the old bank two clk_host cycles after the return, with the pair's outputs equal to the model with the old set.
   * - F5
     - A placement gate that routes only placements whose estimate meets every clock would leave a release seed without a routed report.
     - medium
     - The gate is for exploration only (``flow/explore.sh``). ``make release`` routes all four seeds whatever their estimate.
     - ``flow/release.sh`` starts all four seeds and waits for them. In runs N, P and Q (``runs/full-size-pnr``) the seeds that had not finished routing when the results were recorded were ended with the machine's runs, so those runs report fewer than four routed seeds.
   * - F6
     - A logic tile's eight flip-flops share one clock and one LSR net, and synthesis made every clearing condition a synchronous reset, so 310 reset groups of fewer than eight flip-flops each needed a tile of their own. The placer put such flops far from their logic (the spy's run flop 60 tiles from its decode), and boxes for the link lanes did not legalize.
     - high
     - Synchronous resets shared by fewer than eight flip-flops are moved into the D logic before flip-flop mapping, proved equal on the rewritten flip-flops (``flow/small_resets.py``); resets straight from an asynchronously set flop stay. The lanes of each link are held in a box beside its pins.
     - ``tests/cases/small_resets`` in ``make tool-checks`` (fails on a rewrite to the wrong reset value and with the asynchronous rule removed); the gate-level traffic scenario on the new netlist; runs AG and AH (``runs/full-size-pnr``), where clk_host meets on every routed seed and seed 4 of run AH meets every clock. Seed 1 with the lane boxes did not leave the placer's legalization (README, Known issues).
   * - T1
     - The wired selection shows two tap groups of the same residue modulo 8 never together. Link 0 groups 0 to 2 beside link 1 groups 8 to 10, engine 0's pt (36) beside matching (44), engine 0's status (37) beside the sort (45) and link 1's status (33) beside its frame group 9 cannot be captured in one run, where the full crossbar could.
     - medium
     - None in the RTL. The requirement asks for 72 of the taps at a time, which the wiring gives, and the crossbar cost a sixth of the whole design's wirelength. The specification lists what can and cannot be shown together (Trace capture, Taps and selection), and the README lists the restriction as a known weakness. Wiring each group to two output groups would allow every case above at about twice the tree.
     - Trace unit testbench (``tb/units/trace``): every output group reads zero for a group number of another residue and for 51 to 63, and shows every group wired to it.
   * - T2
     - The clear of a first-stage half was decoded from the select of one tick and the multiplexer from the select of the tick before. Output group 0 changed from group 8 to group 32 showed group 40 for the taps of the change tick.
     - low
     - The clear is registered beside the multiplexer select, so a change shows the old group and then the new one. No stored entry could show it before either: in the closest case measured in a scratch simulation (a select write and TRACE_RUN in one host request) the run starts 23 ticks after the write, and the tree needs six.
     - Trace unit testbench, selection phase (steady selections only; the transient itself is not tested).
   * - T3
     - The specification said that the clk_rx tap FIFO and the clk_host status levels (48 to 50) can be shown beside any five other groups. Link 0's status (32) shares output group 0 with group 48.
     - low
     - The sentence now says one group of each residue 3 to 7.
     - None needed; a wording fault.
   * - L1
     - After every lock the read of tag ORBIT-1 raised ``missing_frame``, because the write strobe was formed a tick ahead from the lock decision and the sync frame of the lock was never written. With LINK_THRESHOLD 0 that event relocked a healthy link for ever.
     - high
     - The write strobe and its buffer and tag copies are formed on every frame tick. An entry written while unlocked is cleared by the valid clear.
     - Unit ``link_relock`` (thresholds 16 and 0, six arrivals), which fails on the receiver before the fix.
   * - L2
     - A link whose lanes have no skew did not lock on an idle sender when the scan point of all lanes lay in the jitter of a bit edge, because a garbled frame of every lane restarted the lock on the same points.
     - high
     - The scan of all lanes restarts only on a frame that passes its CRC without the sync word on most lanes. A frame with neither sends the lanes back to their start points once.
     - Unit ``link_idle_lock`` (25 phases, edges within 1 ps and within 20 ps), which fails on 11 of 25 phases before the fix.
   * - L3
     - After a long silence a lane with bit edges just above start point 4 and just below 26 walked between 4 and 26 for ever, since a failed check stepped across either end with a wrap of 24.
     - high
     - After a failed check a start point beyond either end is taken 22 points back. The search time-out walk keeps its wrap of 24.
     - Unit ``link_silence`` (a chosen lane and six random cases after silences of up to 3,000 crossings).
   * - L4
     - While the trigger reset held clk_sys stopped, the clk_sys levels read by clk_host kept their last values: phase check passed, timing valid, path valid, measurement valid and the spy and trace run acknowledges, so the memories stayed closed to the host during the outage.
     - medium
     - Each level is gated with the controller's trigger reset in clk_host after its synchronizer. The spy and trace memory writes are gated by reset copies that assert without a clock edge.
     - Top-level scenarios ``trigger_reset_levels`` and ``clock_loss_levels``, in CI.
   * - L5
     - A register request behind an ARP and an echo request was answered after two readout packets (34 µs), because the receiver held each request until its reply had left and the transmitter opened to readout in between.
     - medium
     - The receiver keeps one ARP and one echo reply waiting and reads on. No reply or readout packet starts while a request executes or a frame waits to be read. A readout packet that has waited 65.5 µs goes regardless.
     - Network layer testbench (``tb/units/host_net``), all six orders of the three requests during back-to-back readout packets.
   * - L6
     - Row C2 bounded only the pair of the phase settings' synchronizer, not the launch-to-capture delay of its 26 bits, so a mixed value could pass two equal samples.
     - medium
     - Row C2 bounds every bit at 8.3 ns, under one clk_sys period, beside the 2.0 ns pair.
     - ``tests/cases/crossings/test_check.py`` (a bit at 8.31 ns fails), the crossing probe failing with the bound at 0.5 ns, and the routed crossing check of each release seed.
