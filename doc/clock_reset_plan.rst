Clock and reset plan
====================

The trigger side of the unit runs on clocks derived from the 40 MHz crossing clock, and the host side runs on a local 25 MHz oscillator, so the host port stays up when the crossing clock is lost. A clock and reset controller (``ofu_reset_control``) on clk_host starts the trigger clocks, holds the trigger reset until the clk_sys phase is known, watches for clock loss and restarts the trigger side by itself. It is reset only at power-on. Every clock, reset and start-up step of the image is given here, and the specification refers to this plan for them.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 10 9 21 17 12 31

   * - Clock
     - Frequency
     - Source
     - Constraint
     - Network
     - Clocks
   * - clk_crossing
     - 40 MHz
     - ``crossing_clk``, ball C2 (ULC_GPLL0T_IN, bank 7), LVDS
     - ``FREQUENCY PORT "crossing_clk" 40 MHZ``
     - dedicated PLL input
     - the trigger PLL only, no fabric logic
   * - clk_edge, left
     - 240 MHz
     - trigger PLL CLKOP through the left ECLKSYNCB
     - derived from the trigger PLL
     - edge clock of banks 6 and 7
     - ECLK of the IDDRX2F of links 0 and 1 and of ``crossing_ref``, of the output link's ODDRX2F, and the CLKDIVF input
   * - clk_edge, right
     - 240 MHz
     - trigger PLL CLKOP through the ECLKBRIDGECS and the right ECLKSYNCB
     - derived from the trigger PLL
     - edge clock of banks 2 and 3
     - ECLK of the IDDRX2F of links 2 and 3
   * - clk_sys
     - 120 MHz
     - CLKDIVF on the left edge clock, divide by 2
     - derived from the CLKDIVF
     - global
     - SCLK of every IDDRX2F and ODDRX2F on both sides, the input flops of the timing inputs, all trigger logic, the clk_sys registers, the clk_sys ports of the weight, ring, event FIFO, spy and trace memories, the phase measurement
   * - clk_host
     - 125 MHz
     - host PLL CLKOP from ``osc_clk``, ball A24 (URC_GPLL1T_IN, bank 1)
     - ``FREQUENCY PORT "osc_clk" 25 MHZ``, output derived from the host PLL
     - global
     - the controller, register bus, registers and bridge, transport, network layer, MAC transmit with the TXD and TX_CTL ODDRX1F, readout sender, MDIO master, the clk_host ports of the weight, spy, trace, event FIFO and receive FIFO memories
   * - clk_host_90
     - 125 MHz
     - host PLL CLKOS, 2.0 ns after clk_host
     - derived from the host PLL
     - global
     - the TXC ODDRX1F only
   * - clk_rx
     - 125 MHz
     - ``rgmii_rxc``, ball D13 (PCLKT1_0, bank 1)
     - ``FREQUENCY PORT "rgmii_rxc" 125 MHZ``
     - global
     - the RGMII IDDRX1F, MAC receive, the write side of the receive FIFO, the receive counters, the clk_rx tap qualifier and its tap FIFO

``constraints/ofu_top.lpf`` holds the three FREQUENCY lines, and nextpnr derives every other clock constraint from the PLL and CLKDIVF parameters. No clock is constrained by hand. ``crossing_ref`` (ball D4) is a copy of the crossing clock that is sampled as data, and MDC is a divided fabric output of clk_host. Neither is a clock net.

Crossing-rate logic runs on clk_sys with the tick phase of the bunch counter. A unit on a divided clock gets clk_sys or its copy of the tick phase at its boundary, never an enable derived on its own.

There is one CLKDIVF, on the left side, and its output is the SCLK of the gearing cells of both sides, so every bank sees the same divided phase. We checked with nextpnr-ecp5 that this places and routes. A test design with IDDRX2F in banks 2, 3, 6 and 7, ODDRX2F in banks 3 and 6 and the two edge clocks above uses dedicated edge clock routing, and the whole design packs with the same structure. The plan's fallback, with the right-side links on their own CLKDIVF and entering clk_sys through their alignment buffers, is therefore not used.

Note that the edge clocks drive only IOLOGIC and are not timed by nextpnr, and that nextpnr does not time the transfer from the right edge clock, which passes the bridge, to the global clk_sys inside the right-side IOLOGIC. Our flow does not check that skew.

Clock generation
----------------

.. list-table:: Clock primitives
   :header-rows: 1
   :widths: 20 50 30

   * - Primitive
     - Settings
     - Result
   * - EHXPLLL, trigger (``u_trigger_pll``)
     - CLKI from ``crossing_clk``, CLKI_DIV 1, CLKFB_DIV 6, CLKOP_DIV 2, CLKOP_CPHASE 1, CLKOP_FPHASE 0, feedback from CLKOP, PLLRST_ENA enabled with RST from the controller
     - VCO 480 MHz, CLKOP 240 MHz phase-locked to the crossing clock
   * - ECLKSYNCB, left and right
     - STOP from the controller
     - clk_edge of banks 6 and 7, and of banks 2 and 3
   * - ECLKBRIDGECS
     - CLK0 from the trigger PLL, SEL 0, CLK1 unconnected
     - input of the right ECLKSYNCB
   * - CLKDIVF, left (``u_clkdiv_left``)
     - DIV 2.0, GSR disabled, RST from the controller, ALIGNWD from the phase measurement
     - clk_sys, 120 MHz
   * - EHXPLLL, host (``u_host_pll``)
     - CLKI from ``osc_clk``, CLKI_DIV 1, CLKFB_DIV 5, CLKOP_DIV 5 and CLKOS_DIV 5, CLKOP_CPHASE 4, CLKOS_CPHASE 5 and CLKOS_FPHASE 2, feedback from CLKOP, no reset
     - VCO 625 MHz, clk_host 125 MHz on CLKOP, clk_host_90 on CLKOS

CLKOS lags CLKOP by one VCO period and two eighths of one, 1.6 + 0.4 ns, which is 90 degrees at 125 MHz. The ECLKBRIDGECS has only CLK0 connected because a tied CLK1 cannot be reached by dedicated edge clock routing. The PLL instances also carry FREQUENCY_PIN attributes, which nextpnr does not need.

Resets
------

There are four resets (power-on, trigger, host and receive), and the phase measurement has one of its own. The controller drives every reset that can be asserted after configuration. It asserts them from clk_host registers and releases them in their own domain through ``ofu_reset_sync``, a chain of three flops that asserts without a clock edge and releases on an edge of the destination clock. A domain whose clock has stopped is therefore already in reset on the first edge after the clock returns.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 18 30 38

   * - Reset
     - Signals
     - Source
     - Release
   * - Power-on, clk_host
     - ``rst_power``, ``rst_host``
     - flops preset by the configuration, and the host PLL LOCK through a two-flop synchronizer
     - 1,024 clk_host cycles (8.2 µs) after the synchronized LOCK is first high, once. A later unlock of the host PLL does not assert it again.
   * - Power-on, clk_sys
     - ``power_sys``, then ``power_sys_registers`` and ``power_sys_readout``
     - flops preset by the configuration, no synchronizer
     - after the first four clk_sys edges, which come in ECLK_START of the first start
   * - Power-on, clk_rx
     - ``rst_power_rx``
     - four flops preset by the configuration
     - after the first four clk_rx edges
   * - Host
     - ``rst_host``
     - power-on, or a HOST_RESET command once its reply has left the MAC and the transmitter is idle
     - lasts one clk_host cycle after a command, no synchronizer
   * - Trigger
     - ``trigger_reset``, ``rst_sys`` and its unit copies
     - the controller, in every state but RUN
     - ``rst_sys`` on the fourth clk_sys edge after ``trigger_reset`` drops in RUN, the unit copies one tick later
   * - Measurement
     - ``measure_reset``, ``rst_measure``
     - the controller, in every state but MEASURE and RUN
     - on the third clk_sys edge after ``measure_reset`` drops in MEASURE
   * - Receive
     - ``receive_reset``, ``rst_rx``
     - power-on, RXC absent (specification, Host port), or the link down in the RGMII in-band status
     - on the third clk_rx edge after RXC and the link are both seen

Neither clk_sys nor clk_rx runs while ``rst_power`` is asserted, because the trigger PLL is held in reset and the PHY is held in its own reset for 12 ms. Their power-on resets therefore come from preset flops and not from the controller. In clk_sys the last stage is two kept flops, one for the clk_sys registers and one for the readout, to share the loads. RXC starts out as absent, so the receive reset is released only after RXC has been seen at 125 MHz.

The timing unit, the weight bank, the output link, the readout, the spy and the clk_sys registers with the bridge are released together with ``rst_sys``. The output link needs that because its ODDRX2F reset must assert while clk_sys is stopped, and the readout and the spy need it so that an accept or a frame in the first tick of a trigger reset is dropped. The trigger reset's synchronizer is three flops that stay together, because the crossing check bounds the routes between its stages. Its output feeds ten kept flops (``ofu_reset_copies``), each set without a clock edge by the trigger reset like the synchronizer and released one tick after its last stage. ``rst_sys`` is one of them and serves the weight bank and the clk_sys registers. The timing unit, its read-point copies at each link receiver, the output link, the readout, the spy and the trace capture each take one of their own, equal to ``rst_sys`` on every edge and placed with the unit. The route from the synchronizer to a copy is an ordinary clk_sys path. The four link receivers, the four engines, matching, the sort and the trace capture each take a kept copy of ``rst_sys`` registered one tick later, so that no reset net spans the die. The trace capture's registered copy is also set without a clock edge by its own copy of the synchronizer's output (``rst_sys_trace``). The host reads the trace buffer from the assertion of the trigger reset on, and a buffer write taken before clk_sys stopped must not land on its first edges after the restart. The spy holds off its memory writes with its own copy in the same way. ``flow/replicas.py`` fails the synthesis when two of them share a flop, or when one of them serves two placement regions.

The clk_host side sees the trigger reset through CONTROLLER_STATUS bit 4, which stays set for 16 clk_host cycles after ``trigger_reset`` drops. ``rst_sys`` is released on the fourth clk_sys edge, so clk_sys is out of reset when the bit clears.

The controller stops clk_sys on the clk_host edge that asserts the trigger reset, so no clk_sys flop is cleared before the restart. clk_host therefore gates the synchronized clk_sys levels that it reads (timing valid, path valid, the passed phase check and the spy and trace run levels) with ``trigger_reset`` itself, and they read 0 from its assertion. No stale 1 appears when the gate opens again. clk_sys restarts in ECLK_START with ``rst_sys`` and ``rst_measure`` asserted, which clear these levels on its first edges, and ``trigger_reset`` drops only after at least one full scan of the phase check in MEASURE, far longer than the two clk_host cycles of their synchronizers. The passed phase check is 1 at the release, as it should be, because it ends MEASURE.

What each reset clears and keeps, and what a reset of one domain does to the others, is given in the specification, section Resets.

Start-up sequence
-----------------

After configuration the unit comes up in this order:

1. The host PLL locks on the oscillator, and ``rst_power`` and ``rst_host`` are released 8.2 µs later.
2. The receive reset is released when RXC runs at 125 MHz and the PHY reports the link up, independently of the trigger side.
3. The controller resets the trigger PLL, waits for a stable lock, releases the CLKDIVF while the edge clocks are stopped and then starts the edge clocks. clk_sys starts here, and its power-on flops clear on its first four edges.
4. The measurement reset is released and the clk_sys phase check runs, with an ALIGNWD correction if needed.
5. The trigger reset is released. ``rst_sys`` follows on the fourth clk_sys edge, the unit copies a tick later, and CONTROLLER_STATUS bit 4 clears 16 clk_host cycles after the release.
6. The links lock by themselves (specification, Link receiver), and the first bunch-counter reset loads the bunch counter and sets timing valid (specification, Timing inputs and bunch counter). The output link sends what the specification, Output link frame, gives for a start.

Controller states
~~~~~~~~~~~~~~~~~

The controller runs on clk_host, which never stops once the host PLL has locked. Its outputs are registered, so each follows the state by one cycle.

.. list-table:: Controller states, times in clk_host cycles of 8 ns
   :header-rows: 1
   :widths: 14 40 46

   * - State
     - Held
     - Leaves when
   * - POWER_ON
     - every reset, PLL RST, STOP, CLKDIVF RST
     - ``rst_power`` is released
   * - PLL_RESET
     - trigger reset, measurement reset, PLL RST, STOP, CLKDIVF RST
     - 128 cycles (1.0 µs)
   * - PLL_WAIT
     - trigger reset, measurement reset, STOP, CLKDIVF RST
     - LOCK has been high for 1,024 cycles in a row (8.2 µs), or back to PLL_RESET after 2,097,152 cycles (16.8 ms)
   * - DIV_RELEASE
     - trigger reset, measurement reset, STOP
     - 16 cycles, or back to PLL_RESET on an unlock
   * - ECLK_START
     - trigger reset, measurement reset
     - 16 cycles, or back to PLL_RESET on an unlock
   * - MEASURE
     - trigger reset
     - the phase check has passed, or back to PLL_RESET after 131,072 cycles (1.05 ms) or on a clock loss
   * - RUN
     - nothing
     - a clock loss, a moved edge or a TRIGGER_RESET command, each back to PLL_RESET

The CLKDIVF is released while the edge clocks are stopped, so it starts on the first edge-clock edge after STOP drops. That edge is still one of two relative to the crossing clock, because the restart is asynchronous to it and the divider may count one or two edges before its first output edge. The two start edges would move every output by 4.17 ns between starts. The phase check resolves this before the trigger reset is released.

clk_sys phase check
~~~~~~~~~~~~~~~~~~~

``crossing_ref`` (bank 7) passes a DELAYF and an IDDRX2F on the left edge clock and clk_sys. Every tick gives four samples 2,083 ps apart, Q0 first. The measurement (``ofu_phase_measure``) looks for the rising edge between consecutive samples, including the last sample of the previous tick, and counts it in one of twelve bins (three ticks of a free-running crossing frame, four sample positions). A delay scan then locates the edge between samples.

- The DELAYF is loaded with tap 0 and moved up one tap at a time through 128 taps.
- At each tap the measurement waits 8 ticks and counts edges for 16 crossings. The bin with the highest count, the lowest bin on a tie, is the edge index of that tap. A tap with fewer than 8 edges marks the scan as failed (no reference clock). The bins of a tap are copied when the delay moves on and are evaluated while the next tap settles and is observed.
- At tap ``t`` with edge index ``i`` (0 to 11) the edge lies at most ``83 i - t`` taps, modulo 996, after the start of the frame. The bound is tight at the taps next to a change of index.
- The edge position is the lowest bound of the scan. It is kept as ``83 (i - i0) - t``, where ``i0`` is the index of tap 0 and ``i - i0`` is taken between -6 and 5. The scan must show at least one change of index, or it fails. The position modulo 332 taps is the position in the tick, counted from the clk_sys edge that starts the tick, and the quotient marks the tick that holds the crossing-clock edge.

Jitter near a sample boundary flips the majority at single taps. A late flip only raises one bound, and an early flip lowers it by no more than the taps that the jitter spans, so the position error stays within the jitter.

The phase is chosen against the expected position (PHASE_EXPECTED, ps after the clk_sys edge that starts the tick holding the edge, 0 to 8,300), not against a sample boundary. When the measured position is more than one sample from it, the measurement pulses ALIGNWD for one tick, which holds clk_sys for one extra edge-clock period and moves the position by 4,167 ps, waits 32 ticks and scans again. The check passes when a scan lands within the acceptance window, and the decision boundary then lies 2,083 ps on either side of the expected position. The power-on value of 4,167 ps is the middle of the tick, which is where the board design places the reference edge. An edge at its designed position is therefore 2 ns from the decision boundary on every start, and a sample boundary near the edge cannot flip the choice. A board whose reference edge lands elsewhere must have its own PHASE_EXPECTED written before a restart.

.. list-table:: Phase check figures
   :header-rows: 1

   * - Item
     - Value
   * - DELAYF tap delay
     - 25 ps (assumed, from the ECP5 high-speed I/O documentation)
   * - Taps scanned
     - 128, 3,175 ps, more than one sample for any tap delay above 16.4 ps
   * - Sample, tick and crossing in taps
     - 83, 332 and 996
   * - One scan
     - 4 ticks of load, 128 taps of 57 ticks (8 settling, 48 observing, 1 moving), 17 ticks to evaluate the last tap and 6 of decision, 7,323 ticks (61.0 µs)
   * - Start-up measurement
     - one scan, or two scans and an ALIGNWD with its 32-tick wait, 14,678 ticks (122 µs)
   * - Acceptance on the first scan
     - within 83 taps (2,075 ps) of the expected position
   * - Acceptance after a correction
     - within 91 taps (2,275 ps)
   * - Marginal start (PHASE_MEASURED bit 19)
     - accepted 75 taps (1,875 ps) or more from the expected position
   * - Corrections before the start is declared failed
     - 2
   * - Tolerance after the start
     - PHASE_EXPECTED tolerance field, 400 ps (16 taps) at power-on

After the check has passed, the measurement repeats the scan without moving clk_sys. A scan that fails, or an edge that moves by more than the tolerance in the crossing frame from where it was accepted, is reported to the controller as a clock loss. The measured tick position is returned in ps (PHASE_MEASURED) with the flag that the start needed a correction and the flag that the start was marginal. A marginal start can take the other phase on a later restart, so the flag shows the host a PHASE_EXPECTED that does not fit the board. The expected position is used only until the check passes, and the tolerance in every later scan.

The measurement gives the timing unit a crossing mark in the tick that holds the reference edge (specification, Timing inputs and bunch counter). ALIGNWD is driven from clk_sys, the output of the same CLKDIVF, for one tick.

Clock loss and relock
---------------------

In RUN the controller watches three signals:

- the trigger PLL LOCK, through a two-flop synchronizer,
- a clk_sys heartbeat, a free-running counter bit outside every reset that toggles every 8 ticks and is declared lost after 64 clk_host cycles (512 ns) without an edge,
- the measurement's report of a failed scan or a moved edge.

On any of them it counts a clock loss in CLOCK_LOSS_COUNT and goes to PLL_RESET, which asserts the trigger reset, resets the PLL and stops the edge clocks with ECLKSYNCB STOP. A TRIGGER_RESET command runs the same sequence without counting a loss, and both kinds of restart are counted in TRIGGER_RESET_COUNT. In MEASURE a lost LOCK or heartbeat also goes back to PLL_RESET, and it is not counted as a clock loss. A scan that fails during the start (no ``crossing_ref``, for example) stops the measurement, and the controller returns to PLL_RESET at the 1.05 ms time-out of MEASURE. It counts in neither CLOCK_LOSS_COUNT nor TRIGGER_RESET_COUNT.

After the crossing clock returns, the controller relocks the PLL, runs the gearing start-up and the phase check, and releases the trigger reset. The phase check puts the edge at its expected position as before, the bunch counter waits for the next bunch-counter reset and the links relock by themselves. The trigger reset keeps every weight, table, mask and host setting, so the path returns with the same latency and weights without a reload.

.. list-table:: Relock time after the crossing clock returns
   :header-rows: 1

   * - Step
     - Time
   * - PLL lock
     - 15 ms at most (assumed, the lock time of the ECP5 data sheet)
   * - Continuous lock check
     - 8.2 µs
   * - Gearing start-up
     - 0.3 µs
   * - Phase check with one correction
     - 122 µs
   * - Wait for the next bunch-counter reset
     - 89.1 µs at most (one orbit)
   * - Total before the links relock
     - 15.2 ms

If the PLL does not lock within 16.8 ms the controller resets it again, so the worst case is 32 ms. Link relock and path fill follow, with the link receiver's own relock time (specification, Lock time).

Clock crossings of the clock and reset logic
--------------------------------------------

These crossings are in ``ofu_clocking``, ``ofu_reset_control``, ``ofu_phase_measure``, ``ofu_timing`` and ``ofu_top``. Rows C1 to C3 are checked in the routed design by ``flow/crossings``. They take the pair bound of the specification, section Clock crossings, and C1 is its row 20.

.. list-table:: Crossings of the clock and reset logic
   :header-rows: 1
   :widths: 5 15 30 35 15

   * - Row
     - From, to
     - Signals
     - Method
     - Routed bound
   * - C1
     - clk_host, clk_sys and clk_rx
     - trigger reset, measurement reset, receive reset
     - ``ofu_reset_sync``, three flops with asynchronous assertion and release on a destination edge
     - pair under 2.0 ns
   * - C2
     - clk_host, clk_sys
     - PHASE_EXPECTED position and tolerance, 26 bits
     - ``ofu_setting_sync``, a two-flop synchronizer, then a value is taken only after two equal samples. The host holds a value for at least four clk_sys ticks.
     - every bit under 8.3 ns, pair under 2.0 ns
   * - C3
     - clk_sys, clk_host
     - clk_sys heartbeat, phase check passed, edge moved, correction flag
     - two-flop synchronizer per bit, levels
     - pair under 2.0 ns
   * - C4
     - asynchronous, clk_host
     - trigger PLL LOCK, host PLL LOCK
     - two-flop synchronizer
     - none
   * - C5
     - clk_host, primitives
     - PLL RST, ECLKSYNCB STOP, CLKDIVF RST
     - registered controller outputs into asynchronous inputs, changed only in the order of the start-up sequence
     - none
   * - C6
     - crossing clock, clk_sys
     - ``bc_reset``, ``ev_reset``, ``l1_accept``
     - input flops on every edge, one sample per crossing at a fixed edge (TIMING_CONFIG)
     - specification, External timing budgets
   * - C7
     - crossing clock, clk_sys
     - ``crossing_ref`` samples
     - sampled on purpose without synchronization, decided by majority over 16 crossings per tap
     - none

The 26 bits of row C2 are written to PHASE_EXPECTED on one clk_host edge. Each must reach its first flop in less than one clk_sys period (8.33 ns), so that all of them change there within one period and at most one clk_sys sample can hold a mix of old and new bits. Two equal samples are then never a mixed value, which could otherwise report a moved edge in RUN or choose the wrong clk_sys phase during a start.

The clk_rx heartbeat and link status reach the controller through the same synchronizer as row C3, and are row 7 of the specification's table. The phase result crosses as its row 14.

What was run
------------

We placed and routed the probe of ``tests/cases/crossings/probe/run.sh`` on commit 92e80d0, seed 11. It holds ``ofu_clocking``, ``ofu_reset_control``, the reset synchronizers, ``ofu_setting_sync``, ``ofu_phase_measure``, ``ofu_weight_bank`` and ``ofu_eth_link`` with the pins and FREQUENCY lines of the top-level LPF. nextpnr took the three input constraints from the LPF, derived the rest and promoted the four fabric clocks to the global network:

.. code-block:: text

   Info:     Derived frequency constraint of 240.0 MHz for net u_clocking.trigger_pll_out
   Info:     Derived frequency constraint of 125.0 MHz for net clk_host
   Info:     Derived frequency constraint of 125.0 MHz for net clk_host_90
   Info:     Derived frequency constraint of 240.0 MHz for net clk_edge_left
   Info:     Derived frequency constraint of 120.0 MHz for net clk_sys
   Info:     promoting clock net clk_sys to global network
   Info:     promoting clock net clk_host to global network
   Info:     promoting clock net rgmii_rxc$TRELLIS_IO_IN to global network
   Info:     promoting clock net clk_host_90 to global network

It also promoted the left ECLKSYNCB output to the bank 7 edge clock and placed the trigger PLL at EHXPLL_UL and the host PLL at EHXPLL_UR. The probe has no link receiver and no ODDRX2F (its two output pins are fabric flops), so the right edge clock, the ECLKBRIDGECS and the edge clock of bank 6 were not checked by this run. The start-up sequence, clock loss, a refused PLL lock and both CLKDIVF start edges are run in the top-level testbench (README, Status). Nothing here has been run on a board.
