Pin and bank plan
=================

The unit is an LFE5U-85F in the CABGA554 package. The 40 LVDS pairs of the trigger path sit in the four 2.5 V banks of the left and right sides, the Ethernet PHY and the local oscillator use the two 3.3 V banks on the top, and bank 8 stays with configuration. Every pin below was taken from the Trellis I/O database of the device, which gives each ball its bank, PIO site, pair letter, DQS group and dedicated clock function.

Banks
-----

.. list-table:: Bank plan
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Contents
   * - 0
     - top
     - 3.3 V
     - MDC, MDIO, PHY reset
   * - 1
     - top
     - 3.3 V
     - RGMII transmit and receive, local oscillator on the URC GPLL input
   * - 2
     - right
     - 2.5 V
     - input link 2
   * - 3
     - right
     - 2.5 V
     - input link 3
   * - 4
     - bottom
     - not set
     - unused
   * - 6
     - left
     - 2.5 V
     - output link, input link 0
   * - 7
     - left
     - 2.5 V
     - input link 1, crossing clock, crossing-clock reference, bunch-counter reset, event-counter reset, Level-1 accept
   * - 8
     - bottom
     - configuration
     - unused by the design

A left or right PIO site holds four pins, an A/B pair and a C/D pair. True LVDS drivers exist only on the A/B pairs of the left and right banks. LVDS receivers work on both pairs, and the on-chip 100-ohm differential termination (``DIFFRESISTOR=100``) is available on the left and right banks only, so every LVDS input of the design is there.

Bank capacity
~~~~~~~~~~~~~

.. list-table:: Pairs available and used in the 2.5 V banks
   :header-rows: 1

   * - Bank
     - Sites
     - A/B pairs used
     - C/D pairs used
     - Single-ended pins used
     - Pins used of all
   * - 6
     - 12
     - 12 (output link)
     - 7 (link 0)
     - 0
     - 38 of 48
   * - 7
     - 8
     - 6 (link 1 with 4, crossing clock, reference)
     - 3 (link 1)
     - 3
     - 21 of 32
   * - 2
     - 8
     - 4 (link 2)
     - 3 (link 2)
     - 0
     - 14 of 32
   * - 3
     - 12
     - 4 (link 3)
     - 3 (link 3)
     - 0
     - 14 of 48

Bank 6 is the tight one. It has exactly 12 A/B pairs, which the 12 output lanes take, so link 0 must use C/D pairs. A DQS group on the left side covers four sites and so only four C/D pairs, which means that link 0 spans two groups (LDQ77 and LDQ89). Every other link sits inside one DQS group, using seven of its eight pairs. Since the gearing clocks each bank from its own ECLKSYNCB and no DQS logic is used, the group boundary costs nothing, and the rule of one bank per link is kept for all four links.

How the pins were chosen
------------------------

- The crossing clock is on ``ULC_GPLL0T_IN`` (ball C2, N side C1), the dedicated input of the upper-left PLL, which is the trigger PLL. The C/D pair of the same site (C4, C3) is left unused, to keep link traffic off the pins next to the PLL reference.
- The reference pair ``crossing_ref`` is on the next site (D4, D3), and the three timing inputs on the fourth site of the same DQS group (F2, F1, E4). They are sampled in I/O flops and need no clock pin.
- The output lanes take the A/B pair of every bank-6 site in row order, lane 0 at PL47A and lane 11 at PL92A.
- Link 0 takes the C/D pairs of rows 71 to 89 of bank 6. The C/D pair of row 92 is the lower-left PLL input and rows 47 to 56 hold the bank's PCLK pins, so both are left free.
- Links 1 and 2 take rows 35 to 44 of banks 7 and 2, lanes 0 to 6 in the order 35A, 35C, 38A, 38C, 41A, 41C, 44A. The C/D pair of row 44 (a PCLK pair) is left free.
- Link 3 takes rows 71 to 80 of bank 3 in the same lane order, which avoids the PCLK and PLL pins of that bank. The C/D pair of row 80 is left free.
- The oscillator is on ``URC_GPLL1T_IN`` (A24). The other top-bank PLL input, ``ULC_GPLL1T_IN`` (A2), feeds the same upper-left PLL as the crossing clock, so it would leave the host PLL without a dedicated input.
- ``rgmii_rxc`` is on ``PCLKT1_0`` (D13), the true side of a primary clock pin, and the other receive pins are on the next sites of bank 1. The transmit group follows in the same bank.
- MDC, MDIO and the PHY reset are slow and go to bank 0.
- No bank uses a referenced I/O standard, so the VREF pins H5 (bank 7) and H22 (bank 2) carry link lanes.

Note that an LVDS port is constrained by its P ball only. nextpnr places the N side on the partner pin of the pair, which is listed in the table so that the board can be checked against it. The N ball must never be used by another port.

Clock inputs
~~~~~~~~~~~~

.. list-table:: Clock inputs and their constraints
   :header-rows: 1

   * - Port
     - Frequency
     - Ball
     - Function
   * - crossing_clk
     - 40 MHz
     - C2
     - ULC_GPLL0T_IN
   * - osc_clk
     - 25 MHz
     - A24
     - URC_GPLL1T_IN
   * - rgmii_rxc
     - 125 MHz
     - D13
     - PCLKT1_0

Pin table
---------

The table and ``constraints/ofu_top.lpf`` are written together by ``python3 flow/pin_plan.py`` from the assignment in that script and the Trellis database. The script's ``--check`` option fails when either file differs from what it would write. Link ``k`` lane ``l`` is ``link_in[7k+l]``.

.. Pin table generated by flow/pin_plan.py from the Trellis I/O database. Do not edit by hand.

============  =====  ====  ======  ====  ====  ======  =========  =============  =====  ============
Port          Dir    Ball  Site    Bank  Pair  N ball  DQS group  Function       VCCIO  I/O standard
============  =====  ====  ======  ====  ====  ======  =========  =============  =====  ============
crossing_clk  in     C2    PL11A   7     A/B   C1      LDQ17      ULC_GPLL0T_IN  2.5    LVDS
crossing_ref  in     D4    PL14A   7     A/B   D3      LDQ17      ..             2.5    LVDS
bc_reset      in     F2    PL20A   7     A/B   ..      LDQ17      ..             2.5    LVCMOS25
ev_reset      in     F1    PL20B   7     A/B   ..      LDQ17      ..             2.5    LVCMOS25
l1_accept     in     E4    PL20C   7     C/D   ..      LDQ17      ..             2.5    LVCMOS25
link_in[0]    in     P6    PL71C   6     C/D   N4      LDQ77      ..             2.5    LVDS
link_in[1]    in     R6    PL74C   6     C/D   T4      LDQ77      ..             2.5    LVDS
link_in[2]    in     U6    PL77C   6     C/D   U4      LDQ77      ..             2.5    LVDS
link_in[3]    in     W5    PL80C   6     C/D   W6      LDQ77      ..             2.5    LVDS
link_in[4]    in     R3    PL83C   6     C/D   P3      LDQ89      ..             2.5    LVDS
link_in[5]    in     T2    PL86C   6     C/D   R1      LDQ89      ..             2.5    LVDS
link_in[6]    in     U1    PL89C   6     C/D   T1      LDQ89      ..             2.5    LVDS
link_in[7]    in     F5    PL35A   7     A/B   F4      LDQ41      ..             2.5    LVDS
link_in[8]    in     H5    PL35C   7     C/D   H6      LDQ41      VREF1_7        2.5    LVDS
link_in[9]    in     J6    PL38A   7     A/B   K6      LDQ41      ..             2.5    LVDS
link_in[10]   in     H4    PL38C   7     C/D   L5      LDQ41      ..             2.5    LVDS
link_in[11]   in     K5    PL41A   7     A/B   J4      LDQS41     GR_PCLK7_1     2.5    LVDS
link_in[12]   in     M6    PL41C   7     C/D   M4      LDQ41      GR_PCLK7_0     2.5    LVDS
link_in[13]   in     K4    PL44A   7     A/B   L4      LDQ41      PCLKT7_1       2.5    LVDS
link_in[14]   in     F22   PR35A   2     A/B   F23     RDQ41      ..             2.5    LVDS
link_in[15]   in     H22   PR35C   2     C/D   H21     RDQ41      VREF1_2        2.5    LVDS
link_in[16]   in     J21   PR38A   2     A/B   K21     RDQ41      ..             2.5    LVDS
link_in[17]   in     H23   PR38C   2     C/D   L22     RDQ41      ..             2.5    LVDS
link_in[18]   in     K22   PR41A   2     A/B   J23     RDQS41     GR_PCLK2_1     2.5    LVDS
link_in[19]   in     M21   PR41C   2     C/D   M23     RDQ41      GR_PCLK2_0     2.5    LVDS
link_in[20]   in     K23   PR44A   2     A/B   L23     RDQ41      PCLKT2_1       2.5    LVDS
link_in[21]   in     P23   PR71A   3     A/B   P22     RDQ77      ..             2.5    LVDS
link_in[22]   in     P21   PR71C   3     C/D   N23     RDQ77      ..             2.5    LVDS
link_in[23]   in     R23   PR74A   3     A/B   T22     RDQ77      ..             2.5    LVDS
link_in[24]   in     R21   PR74C   3     C/D   T23     RDQ77      ..             2.5    LVDS
link_in[25]   in     V23   PR77A   3     A/B   U22     RDQS77     ..             2.5    LVDS
link_in[26]   in     U21   PR77C   3     C/D   U23     RDQ77      ..             2.5    LVDS
link_in[27]   in     W23   PR80A   3     A/B   V21     RDQ77      ..             2.5    LVDS
out_link[0]   out    H3    PL47A   6     A/B   J3      LDQ53      PCLKT6_1       2.5    LVDS
out_link[1]   out    K2    PL50A   6     A/B   J1      LDQ53      GR_PCLK6_0     2.5    LVDS
out_link[2]   out    L2    PL53A   6     A/B   M1      LDQS53     ..             2.5    LVDS
out_link[3]   out    N1    PL56A   6     A/B   N2      LDQ53      ..             2.5    LVDS
out_link[4]   out    P4    PL71A   6     A/B   P5      LDQ77      ..             2.5    LVDS
out_link[5]   out    R4    PL74A   6     A/B   T5      LDQ77      ..             2.5    LVDS
out_link[6]   out    V4    PL77A   6     A/B   U5      LDQS77     ..             2.5    LVDS
out_link[7]   out    W4    PL80A   6     A/B   V6      LDQ77      ..             2.5    LVDS
out_link[8]   out    T3    PL83A   6     A/B   U3      LDQ89      ..             2.5    LVDS
out_link[9]   out    P2    PL86A   6     A/B   P1      LDQ89      ..             2.5    LVDS
out_link[10]  out    V1    PL89A   6     A/B   U2      LDQS89     ..             2.5    LVDS
out_link[11]  out    V3    PL92A   6     A/B   W1      LDQ89      ..             2.5    LVDS
osc_clk       in     A24   PT121A  1     A/B   ..      ..         URC_GPLL1T_IN  3.3    LVCMOS33
rgmii_rxc     in     D13   PT71A   1     A/B   ..      ..         PCLKT1_0       3.3    LVCMOS33
rgmii_rx_ctl  in     D14   PT71B   1     A/B   ..      ..         PCLKC1_0       3.3    LVCMOS33
rgmii_rxd[0]  in     C13   PT74A   1     A/B   ..      ..         GR_PCLK1_0     3.3    LVCMOS33
rgmii_rxd[1]  in     C14   PT74B   1     A/B   ..      ..         GR_PCLK1_1     3.3    LVCMOS33
rgmii_rxd[2]  in     B13   PT76A   1     A/B   ..      ..         ..             3.3    LVCMOS33
rgmii_rxd[3]  in     B14   PT76B   1     A/B   ..      ..         ..             3.3    LVCMOS33
rgmii_txc     out    A14   PT78A   1     A/B   ..      ..         ..             3.3    LVCMOS33
rgmii_tx_ctl  out    A15   PT78B   1     A/B   ..      ..         ..             3.3    LVCMOS33
rgmii_txd[0]  out    D16   PT80A   1     A/B   ..      ..         ..             3.3    LVCMOS33
rgmii_txd[1]  out    E16   PT80B   1     A/B   ..      ..         ..             3.3    LVCMOS33
rgmii_txd[2]  out    B16   PT83A   1     A/B   ..      ..         ..             3.3    LVCMOS33
rgmii_txd[3]  out    C16   PT83B   1     A/B   ..      ..         ..             3.3    LVCMOS33
mdc           out    A10   PT58A   0     A/B   ..      ..         ..             3.3    LVCMOS33
mdio          inout  A11   PT58B   0     A/B   ..      ..         ..             3.3    LVCMOS33
phy_reset_n   out    C10   PT56A   0     A/B   ..      ..         ..             3.3    LVCMOS33
============  =====  ====  ======  ====  ====  ======  =========  =============  =====  ============

.. End of generated pin table.

I/O settings and board termination
----------------------------------

The LPF sets the I/O standard of every port, the on-chip termination of the LVDS inputs and fast slew with an explicit 8 mA drive on the RGMII transmit pins, and nothing else. Drive, slew and pull mode of the other pins are those that the Project Trellis bit database gives the base type of each pin. An LVCMOS33 output drives 8 mA with slow slew, and a single-ended input has hysteresis and a weak pull-down. The settings and what the board adds are listed by port group.

.. list-table:: Electrical settings by port group
   :header-rows: 1
   :widths: 22 16 18 14 30

   * - Ports
     - I/O standard
     - On-chip termination
     - Drive and slew
     - Board
   * - ``link_in[0]`` to ``link_in[27]``, ``crossing_clk``, ``crossing_ref``
     - LVDS input
     - 100 ohm differential (``DIFFRESISTOR=100``)
     - none
     - 100-ohm differential pairs, no termination resistor
   * - ``out_link[0]`` to ``out_link[11]``
     - LVDS output, true LVDS driver
     - none
     - fixed by the standard
     - 100-ohm differential pairs, terminated at the receiving board
   * - ``bc_reset``, ``ev_reset``, ``l1_accept``
     - LVCMOS25 input
     - none, weak pull-down
     - none
     - series termination at the sender
   * - ``osc_clk``
     - LVCMOS33 input
     - none, weak pull-down
     - none
     - series termination at the oscillator
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - LVCMOS33 input
     - none, weak pull-down
     - none
     - series termination at the PHY, traces matched to RXC within 0.1 ns
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - LVCMOS33 output
     - none
     - 8 mA, fast (``SLEWRATE=FAST DRIVE=8``)
     - series termination at the FPGA, traces matched to TXC within 0.1 ns
   * - ``mdc``
     - LVCMOS33 output
     - none
     - 8 mA, slow
     - none
   * - ``mdio``
     - LVCMOS33 bidirectional
     - none, weak pull-down
     - 8 mA, slow
     - pull-up to 3.3 V, 1.5 kohm (assumed)
   * - ``phy_reset_n``
     - LVCMOS33 output
     - none
     - 8 mA, slow
     - pull-down, so that the PHY stays in reset until configuration ends

The trace matching is the 0.1 ns of board mismatch in the RGMII budgets of the specification (External timing budgets). Those budgets also assume that the transmit pins switch within the 0.75 ns rise time of RGMII version 2.0, so the transmit pins have fast slew. Whether 8 mA at fast slew gives that edge at the PHY depends on the trace and its series resistor, and is to be shown with the I/O buffer model of the device when the board is laid out; it has not been simulated here.

Reserved and spare pins
-----------------------

The N ball of every LVDS pair in the pin table belongs to its port and must not carry anything else. The pins below are kept free on purpose.

.. list-table:: Reserved pins of the used banks
   :header-rows: 1
   :widths: 10 24 66

   * - Bank
     - Balls
     - Reason
   * - 7
     - C4, C3
     - C/D pair of the crossing-clock site, kept free of link traffic next to the PLL reference
   * - 7
     - N6, N5
     - PCLKT7_0 pair, the second clock input of the bank
   * - 6
     - H2, H1, K3, L3, K1, L1, N3, M3
     - C/D pairs of rows 47 to 56, which hold the bank's PCLK pins (PCLKT6_0, GR_PCLK6_1)
   * - 6
     - W2, W3
     - LLC_GPLL0 input pair
   * - 2
     - C25, C26
     - URC_GPLL0 input pair
   * - 2
     - N21, N22
     - PCLKT2_0 pair
   * - 3
     - H24, J24, H25, H26, K25, K24
     - PCLK pins of rows 47 and 50
   * - 3
     - W25, W24
     - LRC_GPLL0 input pair
   * - 1
     - A25
     - complement of ``osc_clk``'s GPLL input, kept quiet next to the host reference
   * - 0
     - A2, A3
     - ULC_GPLL1 input pair, which feeds the trigger PLL
   * - 8
     - all
     - configuration interface

The other pins of the used banks are spare: B1, B3, D2, E1, E3, D1 and F3 in bank 7, rows 11 to 20 of bank 2 apart from its GPLL pair, and in bank 3 the rest of rows 47 to 56, the C/D pair of row 80 (W22, W21) and rows 83 to 92 apart from the GPLL pair. Bank 6 has no spare pin. The pins of banks 0 and 1 not named in the pin table are spare at 3.3 V, and a spare pin of a side bank can take only a 2.5 V standard.

Checks
------

``python3 flow/check_pins.py`` reads the LPF, this document and the Trellis database, and fails on any of the following:

- a port bit of the table that is not constrained, or constrained more than once, or an LPF line that it cannot parse
- a ball that is not in CABGA554, or whose bank differs from the table
- an I/O standard that differs from the table or does not suit the bank's VCCIO (LVCMOS33 needs 3.3 V, LVCMOS25 and LVDS outputs need 2.5 V)
- an LVDS output off an A/B pair of banks 2, 3, 6 or 7, an LVDS port on an N pin, or on-chip termination off the left and right banks
- a link whose seven lanes are not in the bank of the bank plan
- a crossing clock off a GPLL input, an oscillator off a GPLL or PCLK input of the top banks, or ``rgmii_rxc`` off a PCLK input
- a ball used twice, counting the N ball of every LVDS pair, or a pin in bank 8
- a missing or wrong FREQUENCY line for the three input clocks

With ``--top FILE`` it also compares the port bits of the top-level module against the table. The deliberately wrong constraint files in ``tests/cases/pins/`` must each be rejected, which ``python3 tests/cases/pins/test_check_pins.py`` verifies.

Floorplan
---------

The LFE5U-85F has its 156 MULT18X18D in three rows of 52 (tile rows 10, 34 and 58) and its 208 EBR in four rows of 52 (tile rows 22, 46, 70 and 82). Logic tiles are columns 2 to 124 and rows 2 to 93, less the block rows, 10,455 tiles of eight logic cells and eight flip-flops each. An engine uses 39 multipliers and 28 EBR, so each engine is held over its quarter of the multiplier columns (13 in each row). The regions are written once, in ``flow/regions.py``, and applied by ``flow/floorplan.py`` before placement. Only fabric cells (TRELLIS_COMB, TRELLIS_FF, TRELLIS_RAMW, DP16KD, MULT18X18D, ALU54B) are constrained. The pads, IOLOGIC, delay cells, clock buffers and PLLs are placed by the pin and clock constraints.

Release arrangement
~~~~~~~~~~~~~~~~~~~

The release uses the strips arrangement, the one that nextpnr's static placer legalizes at this fill (``runs/full-size-pnr``, run N):

.. list-table:: Regions of the strips arrangement (x and y in tiles, inclusive)
   :header-rows: 1

   * - Region
     - Cells
     - Columns
     - Rows
   * - engine0 to engine3
     - ``g_engine[k]``, with the carry-head sums named ``$techmap...\g_engine[k]``, and each engine's reset copy
     - quarter 0 to 31, 32 to 60, 61 to 91 and 92 to 126, each widened by 6 columns on both sides (0 to 37, 26 to 66, 55 to 97, 86 to 126)
     - all
   * - timing
     - the timing unit's own cells (``u_timing``), without the per-link copies of the read strobe and read bunch and its other region copies
     - 1 to 16
     - 10 to 32
   * - lanes0 to lanes3
     - each link's seven lanes (``g_link[k].u_link_rx.lanes``), beside the link's pins
     - 2 to 15 (links 0 and 1), 111 to 124 (links 2 and 3)
     - 66 to 93, 28 to 52, 28 to 52 and 64 to 88

Neighbouring engines share a band of 12 columns, and the timing box lies over engine 0's strip. The capacity table therefore gives each region against all the sites of its rectangle and then the shared group as a whole, the sites of the union against the cells of every region in it. The lane boxes lie over the outer engine strips and are counted in the shared group. With them, one seed of four (seed 1 of run AH) stayed in the static placer's strict legalization for 93 minutes, and with the boxes cut out of the strips every seed legalized but stayed in the first iteration of the annealing refinement for more than 45 minutes (run AI, ``runs/full-size-pnr``), so the shared boxes stay. The other units (the rest of the link receivers, matching, merge and sort with the output link, the readout, spy and playback, the trace capture, the clk_sys registers and the host port) are placed freely. Boxes that held the whole of each link receiver at its banks did not legalize (``runs/full-size-pnr``, Placers and regions on the netlist of 15e0b35), and the lane boxes did not either until the small reset groups below left the netlist; ``OFU_STRIP_EXTRA`` names the regions added to the strips for studies (empty for the strips alone).

The eight flip-flops of a logic tile share one clock and one LSR net (nextpnr's tile validity check; the clock enable is shared by the two flip-flops of a slice only). A flip-flop whose LSR net serves few others therefore needs a tile with no other flip-flop, or only flip-flops of the same LSR, and with 58,871 of the 83,640 flip-flops in use such a tile is often far from its logic. Yosys turns every condition that clears a register into a synchronous reset, and the netlist of run AE had 310 such groups of fewer than eight flip-flops (794 flip-flops). Its spy run flop, with an LSR net of its own, was placed 60 tiles from its decode on seed 1. The synthesis therefore moves every synchronous reset shared by fewer than eight flip-flops into the D logic before the flip-flops are mapped (``flow/small_resets.py``), with an induction proof of the flip-flops it rewrites, so that those flip-flops share tiles with any flip-flop of their clock. Resets that come straight from a flip-flop with an asynchronous set stay, because abc9 maps such a flip-flop as a box and drops the names of its output when only LUTs read it: the kept copies of the trigger reset keep their names and their LSR loads. On the netlist of 43d130b, 789 flip-flops in 308 groups are rewritten, for 353 more LUT4, and 8 small groups of 22 flip-flops are left (``synth.log``).

Before routing, ``flow/repair.py`` moves each free LUT or flip-flop whose nearest neighbour is 10 or more tiles away to the nearest legal site of its neighbours' median, with the flip-flop it feeds, when that shortens its nets, and then the synchronizer pairs hook places each flop of every synchronizer beside the next, from the last flop back. The table of the release netlist is given below, as written by the release run of 39c5724 (run AH, ``capacity_seed1.txt``):

.. code-block:: text

   region              TRELLIS_COMB            TRELLIS_FF          TRELLIS_RAMW                DP16KD            MULT18X18D
   timing                76/2520 3%            50/2520 2%              0/315 0%                0/6 0%                0/6 0%
   engine0           8155/24480 33%        7289/24480 30%             0/3060 0%             28/64 44%             39/48 81%
   engine1           8155/27880 29%        7289/27880 26%             0/3485 0%             28/72 39%             39/54 72%
   engine2           8154/29240 28%        7289/29240 25%             0/3655 0%             28/72 39%             39/54 72%
   engine3           8152/26520 31%        7289/26520 27%             0/3315 0%             28/64 44%             39/48 81%
   lanes0             1173/2912 40%          719/2912 25%              0/364 0%               0/12 0%                0/0 0%
   lanes1             1155/2576 45%          719/2576 28%              0/322 0%                0/6 0%                0/6 0%
   lanes2             1164/2576 45%          719/2576 28%              0/322 0%                0/5 0%                0/4 0%
   lanes3             1154/2576 45%          719/2576 28%              0/322 0%               0/10 0%                0/0 0%
   shared band timing+engine0+engine1+engine2+engine3+lanes0+lanes1+lanes2+lanes3       37338/83640 45%       32082/83640 38%            0/10455 0%           112/208 54%          156/156 100%

Per-unit arrangement
~~~~~~~~~~~~~~~~~~~~

``OFU_FLOORPLAN=units`` gives every unit a region of its own with no shared site, following the data flow and the pins. The engines hold rows 9 to 72 of their quarters (engines 1 and 2 to row 58 where matching sits below them), with the block RAM of rows 22 and 46 and two or four sites of row 70, and they alone hold multiplier sites (exactly 39 each). The link receivers sit beside their banks, the timing unit beside its pads, the host port in rows 2 to 8 under its pins with a box at x 56 to 66 reaching the four EBR it takes from row 22, matching below the middle engines, and merge and sort, spy and playback, the readout, the clk_sys registers and the trace capture side by side in rows 73 to 93 with the EBR of row 82 and the rest of row 70. Its capacity table on the netlist of 3ae0e39:

.. code-block:: text

   region              TRELLIS_COMB            TRELLIS_FF          TRELLIS_RAMW                DP16KD            MULT18X18D
   timing              890/1224 73%          459/1224 38%              0/153 0%                0/0 0%                0/0 0%
   link1              1678/2208 76%          993/2208 45%            27/276 10%                0/0 0%                0/0 0%
   link2              1691/2208 77%          993/2208 45%            27/276 10%                0/0 0%                0/0 0%
   link3              1680/2176 77%          993/2176 46%            27/272 10%                0/0 0%                0/0 0%
   link0              1701/2240 76%          993/2240 44%            27/280 10%                0/0 0%                0/0 0%
   host               5166/7944 65%         6064/7944 76%              0/993 0%              4/4 100%                0/0 0%
   match              3989/5096 78%         2246/5096 44%              0/637 0%                0/0 0%                0/0 0%
   engine0           8194/10488 78%        7289/10488 69%             0/1311 0%            28/28 100%            39/39 100%
   engine1           8193/10584 77%        7289/10584 69%             0/1323 0%            28/28 100%            39/39 100%
   engine2           8194/11104 74%        7289/11104 66%             0/1388 0%            28/28 100%            39/39 100%
   engine3           8194/10928 75%        7289/10928 67%             0/1366 0%            28/28 100%            39/39 100%
   sort               3113/4000 78%         2784/4000 70%             44/500 9%              4/11 36%                0/0 0%
   spy                 784/2240 35%         1655/2240 74%              0/280 0%             28/35 80%                0/0 0%
   readout            1605/3680 44%         2864/3680 78%             15/460 3%             18/20 90%                0/0 0%
   registers          1416/3680 38%         2859/3680 78%              0/460 0%                0/0 0%                0/0 0%
   trace              2197/3840 57%         2862/3840 75%             26/480 5%             10/19 53%                0/0 0%

Every region is within the 80% fill limit, but the static placer of nextpnr 0.11.1 does not finish legalizing it, because its analytic placement ignores regions, and HeAP stops at its first legalization. The table is kept for a placer that honours regions. The nets that would cross its boundaries are listed by ``flow/boundaries.py`` (1,581 not flop to flop on the release netlist of 15e0b35, 368 at cdc6241). The largest group left is on the trigger path, from matching into the sort's unpaired-table lookup, where a boundary register would still have to be paid for in the latency table.
