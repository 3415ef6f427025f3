Interface
=========

The unit is seen from outside through its pins and through one Ethernet port. The trigger path has four input links, one output link and three timing inputs, all synchronous to the crossing clock. The host reaches every setting, status, counter and memory through a register bus that is carried over UDP, and it receives the readout as a stream of UDP packets. This document gives what a testbench or a host program can observe. The behaviour behind it is in the specification, and the pins are in the pin plan.

Top-level ports
---------------

The top level is ``ofu_top`` with one parameter, ``ORBIT`` (3564 in the image).

.. list-table:: Top-level ports
   :header-rows: 1
   :widths: 14 6 6 22 16 36

   * - Port
     - Dir
     - Width
     - I/O standard
     - Clock
     - Function
   * - ``link_in``
     - in
     - 28
     - LVDS, 100-ohm on-chip termination
     - none, 480 Mb/s per pair
     - input links 0 to 3, lane ``l`` of link ``k`` on ``link_in[7k+l]``
   * - ``out_link``
     - out
     - 12
     - LVDS, true LVDS on A/B pairs
     - clk_edge, 480 Mb/s per pair
     - output link, lane ``l`` on ``out_link[l]``
   * - ``crossing_clk``
     - in
     - 1
     - LVDS
     - 40 MHz
     - crossing clock, reference of the trigger PLL
   * - ``crossing_ref``
     - in
     - 1
     - LVDS
     - 40 MHz
     - copy of the crossing clock for the clk_sys phase measurement
   * - ``bc_reset``
     - in
     - 1
     - LVCMOS25
     - crossing clock, sampled on clk_sys
     - bunch-counter reset, one crossing wide
   * - ``ev_reset``
     - in
     - 1
     - LVCMOS25
     - crossing clock, sampled on clk_sys
     - event-counter reset, one crossing wide
   * - ``l1_accept``
     - in
     - 1
     - LVCMOS25
     - crossing clock, sampled on clk_sys
     - Level-1 accept, one crossing wide
   * - ``osc_clk``
     - in
     - 1
     - LVCMOS33
     - 25 MHz
     - local oscillator, reference of the host PLL
   * - ``rgmii_txc``
     - out
     - 1
     - LVCMOS33
     - clk_host, shifted 90 degrees
     - RGMII transmit clock
   * - ``rgmii_tx_ctl``
     - out
     - 1
     - LVCMOS33
     - clk_host, both edges
     - RGMII transmit enable and error
   * - ``rgmii_txd``
     - out
     - 4
     - LVCMOS33
     - clk_host, both edges
     - RGMII transmit data
   * - ``rgmii_rxc``
     - in
     - 1
     - LVCMOS33
     - 125 MHz
     - RGMII receive clock, source of clk_rx
   * - ``rgmii_rx_ctl``
     - in
     - 1
     - LVCMOS33
     - clk_rx, both edges
     - RGMII receive data valid and error
   * - ``rgmii_rxd``
     - in
     - 4
     - LVCMOS33
     - clk_rx, both edges
     - RGMII receive data
   * - ``mdc``
     - out
     - 1
     - LVCMOS33
     - clk_host, divided
     - MDIO clock, 2.5 MHz
   * - ``mdio``
     - inout
     - 1
     - LVCMOS33
     - mdc
     - MDIO data
   * - ``phy_reset_n``
     - out
     - 1
     - LVCMOS33
     - clk_host
     - PHY reset, active low

The frame formats of ``link_in`` and ``out_link`` are in the specification, sections Input link frame and Output link frame. The timing budget of every port is in the specification, section External timing budgets.

Register bus
------------

The register bus has one master, the register transport of the host port, and carries one access at a time. Addresses and data are 32 bits wide. Addresses are byte addresses, and every register is a 32-bit word on a 4-byte boundary. Fields not listed in the map read as zero and are ignored on a write.

The address decoder sits in clk_host. Targets in clk_host are reached directly. Targets in clk_sys, in the range 0x0002_0000 to 0x0002_FFFF, are reached through a bridge. The bridge raises a request level with the address, the write flag and the write data held stable, clk_sys executes the access once and raises an acknowledge level with the read data held stable, and the request and acknowledge then return to zero in that order. The bridge answers a bus error without raising the request while the clock and reset controller holds the trigger reset. It answers a bus error after a timeout of 256 clk_host cycles (2.048 µs) when no acknowledge arrives, which happens only when clk_sys stops during the access. A clk_sys access otherwise takes about 16 clk_host cycles, and about two more for a register of the readout, the spy or the trace capture.

Every access ends with one of these results, which the transport returns as the status of the operation.

.. list-table:: Access results
   :header-rows: 1
   :widths: 8 20 72

   * - Code
     - Name
     - Cause
   * - 0
     - ok
     - the access was executed
   * - 1
     - decode error
     - no register at the address, or the address is not a multiple of 4
   * - 2
     - refused
     - the register exists but the access is not allowed now (rules in the map and in Order of requests), a write to a read-only register or a read of a write-only register
   * - 3
     - clk_sys absent
     - a clk_sys target while the trigger reset is held, or the bridge timeout
   * - 4
     - bad request
     - the transport rejected the whole request (see Register transport packets), no operation was executed
   * - 5
     - stale request
     - the sequence number is behind the last one executed (see Sequence numbers and the response cache), no operation was executed

A refused or failed access changes nothing. The only exception is a bridge write that ends in code 3 because clk_sys stopped during the access, which may or may not have been executed. The host reads such a register back after the trigger path has returned.

Register map
------------

The access types are RW (read and write), RO (read only), WO (write only, a write is a command), W1C (write 1 to clear the bit) and FIFO (every read returns the next word and advances). The column Cleared by names the resets that return a register to its reset value: P is power-on, T the trigger reset, H the host reset and R the receive reset. A register that is not cleared by a reset keeps its value through it. Live status follows the hardware. Counters are 32 bits, wrap around, are cleared only at power-on and, unless marked live, return the value latched at the last snapshot (see Monitoring snapshot). The host works with differences.

Identification, clk_host
~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Address", "Name", "Field", "Bits", "Reset", "Access", "Cleared by"
   :widths: 12, 18, 18, 8, 12, 8, 10

   "0x0000_0000", "ID", "identifier", "31:0", "0x4F46_5531", "RO", "constant"
   "0x0000_0004", "VERSION", "major", "31:24", "build", "RO", "constant"
   "", "", "minor", "23:16", "build", "RO", "constant"
   "", "", "patch", "15:0", "build", "RO", "constant"
   "0x0000_0008", "BUILD_COMMIT", "first 8 hex digits of the commit", "31:0", "build", "RO", "constant"
   "0x0000_000C", "BUILD_INFO", "tree modified at build", "31", "build", "RO", "constant"
   "", "", "ORBIT parameter", "11:0", "build", "RO", "constant"
   "0x0000_0010", "SCRATCH", "any value", "31:0", "0", "RW", "P"

Clock and reset controller, clk_host
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller and its start-up procedure are described in the clock and reset plan.

.. csv-table::
   :header: "Address", "Name", "Field", "Bits", "Reset", "Access", "Cleared by"
   :widths: 12, 18, 18, 8, 12, 8, 10

   "0x0000_0100", "CONTROLLER_STATUS", "host PLL locked", "0", "live", "RO", ""
   "", "", "trigger PLL locked", "1", "live", "RO", ""
   "", "", "crossing clock present", "2", "live", "RO", ""
   "", "", "clk_sys heartbeat seen", "3", "live", "RO", ""
   "", "", "trigger reset held", "4", "live", "RO", ""
   "", "", "phase check passed", "5", "live", "RO", ""
   "", "", "receive reset held", "6", "live", "RO", ""
   "", "", "timing valid", "8", "live", "RO", ""
   "", "", "trigger path valid", "9", "live", "RO", ""
   "0x0000_0104", "TRIGGER_RESET", "command, write 1", "0", "", "WO", ""
   "0x0000_0108", "HOST_RESET", "command, write 1", "0", "", "WO", ""
   "0x0000_010C", "PHASE_EXPECTED", "expected reference-edge position, ps after the clk_sys edge that starts the tick holding it (0 to 8,300)", "14:0", "4,167", "RW", "P"
   "", "", "tolerance, ps", "27:16", "400", "RW", "P"
   "0x0000_0110", "PHASE_MEASURED", "measured edge position, ps", "14:0", "0", "RO", "P"
   "", "", "the last start needed an ALIGNWD correction", "16", "0", "RO", "P"
   "", "", "measurement valid", "17", "0", "RO", "P, T"
   "", "", "edge moved beyond tolerance since last start", "18", "0", "W1C", "P"
   "", "", "the last start was marginal, accepted 75 taps or more from the expected position (clock and reset plan, clk_sys phase check)", "19", "0", "RO", "P"
   "0x0000_0114", "CLOCK_LOSS_COUNT", "clock losses in RUN (trigger PLL unlocks, lost heartbeats, failed scans and moved edges)", "31:0", "0", "RO", "P"
   "0x0000_0118", "TRIGGER_RESET_COUNT", "restarts from RUN (clock losses, moved edges and TRIGGER_RESET commands). The first start and the retries of a start are not counted", "31:0", "0", "RO", "P"
   "0x0000_011C", "PHASE_CORRECTION_COUNT", "starts that needed a phase correction", "31:0", "0", "RO", "P"

CONTROLLER_STATUS.trigger reset held stays set for 16 clk_host cycles after the controller releases the trigger reset, so that clk_sys is out of reset when the bit clears and an access made in the first cycle after that is executed. Crossing clock present means the trigger PLL is locked and the clk_sys heartbeat is seen. Phase check passed, timing valid and trigger path valid are levels of clk_sys, which has no edge while the controller holds the trigger reset. They read 0 for as long as the controller holds it, from the cycle that asserts it, and so does PHASE_MEASURED.measurement valid, which is the same level as phase check passed. PHASE_MEASURED bit 18 is set on a rising edge of the phase-loss level of the measurement. The controller counters and PACKET_COUNTER are latched at the snapshot like the other counters.

A TRIGGER_RESET command runs the restart sequence of the clock and reset plan. A command while the trigger reset is already held has no further effect. A HOST_RESET command takes effect after the reply to its request has left the MAC (see Register transport packets).

Ethernet and MDIO, clk_host
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Address", "Name", "Field", "Bits", "Reset", "Access", "Cleared by"
   :widths: 12, 18, 18, 8, 12, 8, 10

   "0x0000_0200", "MAC_ADDRESS_HIGH", "bytes 0 and 1 of the MAC address", "15:0", "0x024F", "RW", "P"
   "0x0000_0204", "MAC_ADDRESS_LOW", "bytes 2 to 5", "31:0", "0x4655_0001", "RW", "P"
   "0x0000_0208", "IP_ADDRESS", "IPv4 address", "31:0", "0xC0A8_0A0A", "RW", "P"
   "0x0000_020C", "ETHERNET_STATUS", "receive clock present at 125 MHz", "0", "live", "RO", ""
   "", "", "link up, from RGMII in-band status", "1", "live", "RO", ""
   "", "", "speed is 1000 Mb/s", "2", "live", "RO", ""
   "", "", "full duplex", "3", "live", "RO", ""
   "0x0000_0210", "PHY_RESET", "command, write 1", "0", "", "WO", ""
   "0x0000_0220", "RX_FRAMES", "frames with a good FCS", "31:0", "0", "RO", "P"
   "0x0000_0224", "RX_FCS_ERRORS", "frames with a bad FCS", "31:0", "0", "RO", "P"
   "0x0000_0228", "RX_DROPPED", "good frames dropped, receive FIFO full", "31:0", "0", "RO", "P"
   "0x0000_022C", "RX_DISCARDED", "frames cut by a receive reset", "31:0", "0", "RO", "P"
   "0x0000_0230", "RX_IGNORED", "good frames not for this unit or not supported", "31:0", "0", "RO", "P"
   "0x0000_0234", "TX_FRAMES", "frames sent", "31:0", "0", "RO", "P"
   "0x0000_0238", "ARP_REPLIES", "ARP replies sent", "31:0", "0", "RO", "P"
   "0x0000_023C", "ICMP_REPLIES", "echo replies sent", "31:0", "0", "RO", "P"
   "0x0000_0240", "REQUESTS_EXECUTED", "register requests executed", "31:0", "0", "RO", "P"
   "0x0000_0244", "REQUESTS_REPEATED", "requests answered from the response cache", "31:0", "0", "RO", "P"
   "0x0000_0248", "REQUESTS_REJECTED", "requests answered with code 4", "31:0", "0", "RO", "P"
   "0x0000_024C", "REQUESTS_STALE", "requests answered with code 5", "31:0", "0", "RO", "P"
   "0x0000_0280", "MDIO_COMMAND", "write data", "15:0", "0", "RW", "P"
   "", "", "register address", "20:16", "0", "RW", "P"
   "", "", "PHY address", "25:21", "0", "RW", "P"
   "", "", "1 read, 0 write", "26", "0", "RW", "P"
   "0x0000_0284", "MDIO_STATUS", "read data of the last read", "15:0", "0", "RO", "P, H"
   "", "", "busy", "31", "0", "RO", "P"
   "0x0000_0288", "MDIO_DIVIDER", "MDC period in clk_host cycles, divided by 2", "7:0", "25", "RW", "P"

The receive counters are kept in clk_rx and reach clk_host as Gray-coded values, so they lag the receive side by up to eight clk_host cycles (one clk_rx cycle for the Gray register, two synchronizer flops and three decode registers). A write to MDIO_COMMAND starts a clause-22 transaction and is refused while MDIO_STATUS.busy is set. A write of less than 25 to MDIO_DIVIDER is refused. A PHY_RESET command holds ``phy_reset_n`` low for 12 ms, starting after the reply to its request has left the MAC. ``phy_reset_n`` is also held low for the first 12 ms after power-on. A write to MAC_ADDRESS_HIGH, MAC_ADDRESS_LOW or IP_ADDRESS takes effect after the reply to its request has left the MAC, so that reply still carries the old addresses.

The default MAC address is locally administered. The host sets the board's own addresses after power-on, reaching it at the default IP address.

The unit supports only 1000BASE-T at full duplex. After power-on and after every PHY_RESET the host sets the PHY over MDIO to advertise that mode alone (1000BASE-T full duplex in register 9, no 10 or 100 Mb/s ability in register 4) and restarts auto-negotiation. If the PHY still links at 10 or 100 Mb/s, RXC runs at 2.5 or 25 MHz and does not count as present (specification, Host port). The receive path then stays in its receive reset and no frame is accepted, so requests go unanswered and the receive counters do not move. For as long as the link runs at the lower speed, CONTROLLER_STATUS.receive reset held reads 1 and ETHERNET_STATUS.receive clock present reads 0.

Monitoring snapshot, clk_host
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Address", "Name", "Field", "Bits", "Reset", "Access", "Cleared by"
   :widths: 12, 18, 18, 8, 12, 8, 10

   "0x0000_0300", "SNAPSHOT", "command, any value", "31:0", "", "WO", ""
   "0x0000_0304", "SNAPSHOT_STATUS", "request number", "7:0", "0", "RO", "P"
   "", "", "number done in clk_host and clk_rx", "15:8", "0", "RO", "P"

The number done in clk_sys is SNAPSHOT_DONE_SYS in the timing block.

Readout sender, clk_host
~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Address", "Name", "Field", "Bits", "Reset", "Access", "Cleared by"
   :widths: 12, 18, 18, 8, 12, 8, 10

   "0x0000_0400", "SENDER_CONTROL", "send enable", "0", "0", "RW", "P"
   "0x0000_0404", "DESTINATION_MAC_HIGH", "bytes 0 and 1", "15:0", "0xFFFF", "RW", "P"
   "0x0000_0408", "DESTINATION_MAC_LOW", "bytes 2 to 5", "31:0", "0xFFFF_FFFF", "RW", "P"
   "0x0000_040C", "DESTINATION_IP", "IPv4 address", "31:0", "0xC0A8_0A01", "RW", "P"
   "0x0000_0410", "READOUT_PORTS", "destination UDP port", "31:16", "50002", "RW", "P"
   "", "", "source UDP port", "15:0", "50002", "RW", "P"
   "0x0000_0414", "SENDER_STATUS", "committed words waiting", "9:0", "live", "RO", ""
   "", "", "packet in progress", "16", "live", "RO", ""
   "0x0000_0418", "PACKET_COUNTER", "number of the next packet", "31:0", "0", "RO", "P"
   "0x0000_0420", "PACKETS_SENT", "readout packets", "31:0", "0", "RO", "P"
   "0x0000_0424", "RECORDS_SENT", "records of any type", "31:0", "0", "RO", "P"

The unit never sends ARP requests. The destination MAC address is set by the host. A change of any destination field takes effect at the next packet.

Weights, clk_host
~~~~~~~~~~~~~~~~~

The weight memories of the four engines share one write port, and a write goes to all four. The memory layout is in the specification, section Weight memory layout, and the swap rules in section Weight banks.

.. csv-table::
   :header: "Address", "Name", "Field", "Bits", "Reset", "Access", "Cleared by"
   :widths: 12, 18, 18, 8, 12, 8, 10

   "0x0000_0500", "WEIGHT_BANK", "requested bank", "0", "0", "RW", "P"
   "", "", "active bank", "8", "0", "RO", "P"
   "", "", "armed, requested not equal to active", "9", "0", "RO", "P"
   "0x0000_0504", "WEIGHT_SELECT", "address, 64 * bank + 4 * region + phase", "6:0", "0", "RW", "P"
   "", "", "EBR index, 0 to 27", "12:8", "0", "RW", "P"
   "0x0000_0508", "WEIGHT_DATA_LOW", "EBR word bits 31:0", "31:0", "0", "RW", "P"
   "0x0000_050C", "WEIGHT_WRITE", "EBR word bits 35:32, writes the word", "3:0", "", "WO", ""

A write to WEIGHT_WRITE writes ``{WEIGHT_WRITE[3:0], WEIGHT_DATA_LOW}`` to the selected EBR word of all four engines and then increments the address field by one (127 wraps to 0). The write is refused, and the address is not incremented, when the swap is armed, when address bit 6 equals the active bank, or when the EBR index is above 27. A write to the requested bank is refused while the swap is armed. The active bank changes at the first bunch-counter reset after the request, and it is reported to clk_host only after the last pair evaluated with the old bank has left the engines. The weight memories cannot be read by the host.

Spy and playback, clk_host
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Address", "Name", "Field", "Bits", "Reset", "Access", "Cleared by"
   :widths: 12, 18, 18, 8, 12, 8, 10

   "0x0000_0600", "SPY_RUN", "run request", "0", "0", "RW", "P, T"
   "0x0000_0604", "SPY_RUN_STATUS", "idle, host access allowed", "0", "1", "RO", "P, T"
   "", "", "run acknowledged by clk_sys", "1", "0", "RO", "P, T"
   "", "", "last run ended by a trigger reset", "2", "0", "RO", "P"

A run hands the memories from the host to clk_sys and back with two levels. The host sets SPY_RUN, and from that cycle on the host port refuses every memory access. clk_sys starts a run on a rising edge of the synchronized request, raises its acknowledge, plays and captures 512 crossings, and then raises a done level. clk_host clears SPY_RUN when it sees done, and clk_sys drops both levels when it sees the request low. SPY_RUN_STATUS.idle is set while SPY_RUN is 0 and the acknowledge seen in clk_host is 0. The host may clear SPY_RUN at any time to abort a run. When the controller holds the trigger reset while SPY_RUN is set, clk_host clears SPY_RUN and sets bit 2 of SPY_RUN_STATUS, which a new run clears. clk_sys has no edge while the trigger reset is held and cannot drop its levels, so clk_host takes the acknowledge and done levels as 0 from the assertion of the trigger reset. A run therefore ends there, SPY_RUN_STATUS reads idle, and the memories answer the host during the whole reset. clk_sys writes nothing to them from the assertion until the release. Because clk_sys loads the last value of its request receiver from its input while in reset, it never starts a run from a request level that was already high during its reset. The host sets SPY_RUN only while SPY_RUN_STATUS.idle is set: a write of 1 while the done level of the last run is still seen is cleared again with that run.

The memories are reached through the second port of their EBR on clk_host. Every access to the windows below is refused unless SPY_RUN_STATUS.idle is set.

.. csv-table::
   :header: "Address", "Name", "Entry layout", "Access"
   :widths: 24, 18, 44, 14

   "0x0010_0000 + 0x2000 * k + 16 * i", "PLAYBACK, link k, entry i", "word 0 frame bits 31:0, word 1 bits 63:32, word 2 bits 83:64 in 19:0, word 3 reserved", "RW"
   "0x0010_8000 + 0x2000 * k + 16 * i", "SPY, link k, entry i", "as PLAYBACK, and frame_ok in word 2 bit 31", "RO"
   "0x0011_0000 + 32 * i", "OUTPUT_SPY, entry i", "words 0 to 3 frame bits 127:0, word 4 bits 143:128 in 15:0, words 5 to 7 reserved", "RO"

Here ``k`` is 0 to 3 and ``i`` is 0 to 511. A write to word 0 or word 1 of a playback entry goes to a holding register, and a write to word 2 writes the whole entry from the holding register and its own data. The holding register is cleared at power-on and by a host reset. Reserved words read as zero, and a write to them is refused. The memories are not cleared by any reset except power-on, when they hold zero.

Trace capture, clk_host
~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Address", "Name", "Field", "Bits", "Reset", "Access", "Cleared by"
   :widths: 12, 18, 18, 8, 12, 8, 10

   "0x0000_0700", "TRACE_RUN", "run request", "0", "0", "RW", "P, T"
   "0x0000_0704", "TRACE_RUN_STATUS", "idle, host access allowed", "0", "1", "RO", "P, T"
   "", "", "run acknowledged by clk_sys", "1", "0", "RO", "P, T"
   "", "", "last run ended by a trigger reset", "2", "0", "RO", "P"
   "0x0000_0708", "TRACE_READ_POINTER", "entry address", "10:0", "0", "RW", "P"
   "", "", "word, 0 to 2", "17:16", "0", "RW", "P"
   "0x0000_070C", "TRACE_READ_DATA", "word of the entry at the pointer", "31:0", "", "FIFO", ""
   "0x0000_0710", "TRACE_HOST_TAP", "tap word select", "3:0", "0", "RW", "P"
   "", "", "qualify, 0 on change, 1 on match", "8", "0", "RW", "P"
   "", "", "match value", "23:16", "0", "RW", "P"
   "", "", "match mask", "31:24", "0", "RW", "P"
   "0x0000_0714", "TRACE_RX_TAP", "as TRACE_HOST_TAP, for clk_rx", "31:0", "0", "RW", "P"
   "0x0000_0718", "TRACE_LOST_HOST", "clk_host samples lost, live", "31:0", "0", "RO", "P"
   "0x0000_071C", "TRACE_LOST_RX", "clk_rx samples lost, live", "31:0", "0", "RO", "P"

TRACE_RUN hands the trace buffer to clk_sys and back exactly as SPY_RUN does for the spy memories, with the same status bits. A run ends when the buffer holds its post-trigger entries or when the host clears TRACE_RUN.

A read of TRACE_READ_DATA returns one word of the buffer entry at the pointer and advances the pointer by one word (after word 2 to word 0 of the next entry, with entry 2047 followed by entry 0). It is refused, and the pointer does not move, unless TRACE_RUN_STATUS.idle is set. A write to TRACE_HOST_TAP or TRACE_RX_TAP is refused unless TRACE_RUN_STATUS.idle is set. TRACE_READ_POINTER can be written at any time, and a write with word 3 is refused. The entries-stored field of TRACE_SYS_STATUS saturates at 2048 and keeps its value after the run. The tap words of each select value are internal signals listed with the trace RTL and are not part of this interface.

.. list-table:: Trace buffer entry
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31:0
     - selected taps 31:0
   * - 1
     - 31:0
     - selected taps 63:32
   * - 2
     - 7:0
     - selected taps 71:64
   * - 2
     - 19:8
     - bunch number of the tick on which the taps were sampled
   * - 2
     - 21:20
     - tick phase of that tick
   * - 2
     - 31
     - 1 for the trigger entry

Timing and snapshot status, clk_sys
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From here on all registers are in clk_sys and are reached through the bridge. While the trigger reset is held every access to them ends with code 3. A trigger reset does not clear any of the settings below.

.. csv-table::
   :header: "Address", "Name", "Field", "Bits", "Reset", "Access", "Cleared by"
   :widths: 12, 18, 18, 8, 12, 8, 10

   "0x0002_0000", "TIMING_STATUS", "local bunch number", "11:0", "live", "RO", ""
   "", "", "tick phase", "13:12", "live", "RO", ""
   "", "", "timing valid", "16", "0", "RO", "P, T"
   "", "", "event counter synchronized, ev_reset seen since the last trigger reset", "17", "0", "RO", "P, T"
   "0x0002_0004", "TIMING_CONFIG", "sampling edge of the timing inputs, the 1 + value-th clk_sys edge after the crossing-clock edge, 0 to 2", "1:0", "1", "RW", "P"
   "0x0002_0008", "SNAPSHOT_DONE_SYS", "last snapshot number latched in clk_sys", "7:0", "0", "RO", "P"
   "0x0002_000C", "EVENT_NUMBER", "event counter", "23:0", "0", "RO", "P"
   "0x0002_0010", "BC_RESETS", "bunch-counter resets", "31:0", "0", "RO", "P"
   "0x0002_0014", "EV_RESETS", "event-counter resets", "31:0", "0", "RO", "P"
   "0x0002_0018", "L1_ACCEPTS", "Level-1 accepts sampled", "31:0", "0", "RO", "P"
   "0x0002_001C", "ORBIT_ERRORS", "bunch-counter resets away from bunch ORBIT-1, not counting the first after a trigger reset", "31:0", "0", "RO", "P"

The first bunch-counter reset after a TIMING_CONFIG change can land away from bunch ORBIT-1 as the counter stood, and then counts in ORBIT_ERRORS.

Links, clk_sys
~~~~~~~~~~~~~~

Link ``k`` (0 to 3) has its block at ``0x0002_0100 + 0x40 * k``. Lock, relock and the error threshold are described in the specification, section Link receiver.

.. csv-table::
   :header: "Offset", "Name", "Field", "Bits", "Reset", "Access", "Cleared by"
   :widths: 12, 18, 18, 8, 12, 8, 10

   "0x00", "LINK_CONTROL", "mask", "0", "0", "RW", "P"
   "0x04", "LINK_THRESHOLD", "errors per orbit that mask the link until relock", "15:0", "16", "RW", "P"
   "0x08", "LINK_STATUS", "locked", "0", "0", "RO", "P, T"
   "", "", "masked", "1", "1", "RO", "P, T"
   "", "", "lane locked, lanes 6 to 0", "14:8", "0", "RO", "P, T"
   "", "", "margin in bit times, valid while locked", "23:16", "0", "RO", "P, T"
   "0x10", "CRC_ERRORS", "frames with a bad CRC", "31:0", "0", "RO", "P"
   "0x14", "BUNCH_ERRORS", "frames with a wrong bunch number", "31:0", "0", "RO", "P"
   "0x18", "MISSING_FRAMES", "alignment reads without a frame", "31:0", "0", "RO", "P"
   "0x1C", "RELOCKS", "locks gained after the first lock since power-on, including the lock after a trigger reset", "31:0", "0", "RO", "P"

Matching and engines, clk_sys
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Address", "Name", "Field", "Bits", "Reset", "Access", "Cleared by"
   :widths: 12, 18, 18, 8, 12, 8, 10

   "0x0002_0200", "MATCH_WINDOWS", "PHI_WINDOW", "6:0", "8", "RW", "P"
   "", "", "ETA_WINDOW", "12:8", "6", "RW", "P"
   "0x0002_0280 + 8 * k", "ENGINE_PAIRS", "pairs evaluated by engine k", "31:0", "0", "RO", "P"
   "0x0002_0284 + 8 * k", "ENGINE_SATURATIONS", "outputs of engine k with pt at 511", "31:0", "0", "RO", "P"

Unpaired pt tables, clk_sys
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Address", "Name", "Field", "Bits", "Reset", "Access", "Cleared by"
   :widths: 12, 18, 18, 8, 12, 8, 10

   "0x0002_1000 + 4 * i", "BARREL_PT, entry i of 128", "regressed pt", "8:0", "default weight file", "WO", "P"
   "0x0002_1200 + 4 * i", "ENDCAP_PT, entry i of 128", "regressed pt", "8:0", "default weight file", "WO", "P"

Readout builder, clk_sys
~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Address", "Name", "Field", "Bits", "Reset", "Access", "Cleared by"
   :widths: 12, 18, 18, 8, 12, 8, 10

   "0x0002_0300", "READOUT_CONTROL", "enable", "0", "0", "RW", "P"
   "0x0002_0304", "ACCEPT_LATENCY", "crossings from the triggered crossing to the accept", "8:0", "100", "RW", "P"
   "0x0002_0308", "READOUT_STATUS", "accept queue occupancy", "4:0", "0", "RO", "P, T"
   "", "", "gap pending", "8", "0", "RO", "P, T"
   "", "", "event FIFO free words, writer's view", "25:16", "512", "RO", "P"
   "0x0002_0310", "ACCEPTS_RECORDED", "accepts given a record or counted in a gap", "31:0", "0", "RO", "P"
   "0x0002_0314", "ACCEPTS_IGNORED", "accepts while disabled or timing not valid", "31:0", "0", "RO", "P"
   "0x0002_0318", "FULL_RECORDS", "whole events written", "31:0", "0", "RO", "P"
   "0x0002_031C", "TRUNCATED_RECORDS", "header-only records written", "31:0", "0", "RO", "P"
   "0x0002_0320", "GAP_RECORDS", "gap records written", "31:0", "0", "RO", "P"
   "0x0002_0324", "GAP_ACCEPTS", "accepts counted in gap records", "31:0", "0", "RO", "P"
   "0x0002_0328", "ROLLBACKS", "unpublished records of any type discarded by a trigger reset", "31:0", "0", "RO", "P"

A write to ACCEPT_LATENCY is refused while the readout is enabled and when the value is outside 18 to 447. The range is derived in the specification, section Readout.

Spy and playback settings, clk_sys
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. csv-table::
   :header: "Address", "Name", "Field", "Bits", "Reset", "Access", "Cleared by"
   :widths: 12, 18, 18, 8, 12, 8, 10

   "0x0002_0400", "SPY_CONFIG", "start bunch", "11:0", "0", "RW", "P"
   "", "", "playback links, one bit per link", "19:16", "0", "RW", "P"
   "0x0002_0404", "SPY_SYS_STATUS", "state, 0 idle, 1 wait for bunch-counter reset, 2 wait for start bunch, 3 running, 4 done", "2:0", "0", "RO", "P, T"
   "", "", "crossings captured", "25:16", "0", "RO", "P, T"

A write to SPY_CONFIG is refused while the state is not idle.

Trace capture settings, clk_sys
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The conditions are the four comparator matches C0 to C3 (bits 0 to 3 of every condition mask) and the two counters at their limit K0 and K1 (bits 4 and 5). Every write to this block is refused while a run is acknowledged (TRACE_SYS_STATUS.state not 0).

.. csv-table::
   :header: "Offset from 0x0002_0800", "Name", "Field", "Bits", "Reset", "Access", "Cleared by"
   :widths: 12, 18, 18, 8, 12, 8, 10

   "0x000", "TRACE_SELECT_LOW", "tap group shown in output groups 0 to 3", "5:0, 13:8, 21:16, 29:24", "0", "RW", "P"
   "0x004", "TRACE_SELECT_HIGH", "tap group shown in output groups 4 to 7", "5:0, 13:8, 21:16, 29:24", "0", "RW", "P"
   "0x020 + 0x20 * c", "COMPARE_VALUE_0..2", "value bits 31:0, 63:32, 71:64 at +0, +4, +8", "31:0", "0", "RW", "P"
   "0x02C + 0x20 * c", "COMPARE_MASK_0..2", "mask bits 31:0, 63:32, 71:64 at +0, +4, +8", "31:0", "0", "RW", "P"
   "0x0A0 + 8 * n", "COUNTER_CONFIG", "increment on any of C0 to C3", "3:0", "0", "RW", "P"
   "", "", "count only in these sequencer states", "11:8", "0", "RW", "P"
   "0x0A4 + 8 * n", "COUNTER_LIMIT", "limit", "15:0", "0", "RW", "P"
   "0x0C0 + 4 * s", "SEQUENCER_STATE", "next condition mask", "5:0", "0", "RW", "P"
   "", "", "next needs all selected, else any", "7", "0", "RW", "P"
   "", "", "restart condition mask", "13:8", "0", "RW", "P"
   "", "", "restart needs all selected, else any", "15", "0", "RW", "P"
   "0x0D0", "SEQUENCER_CONTROL", "last state", "1:0", "0", "RW", "P"
   "0x0D4", "QUALIFIER", "condition mask", "5:0", "0", "RW", "P"
   "", "", "needs all selected, else any", "7", "0", "RW", "P"
   "", "", "store every tick", "8", "1", "RW", "P"
   "0x0D8", "PRE_TRIGGER", "entries kept before the trigger", "10:0", "1024", "RW", "P"
   "0x0E0", "TRACE_SYS_STATUS", "state, 0 idle, 1 armed, 2 triggered, 3 done", "1:0", "0", "RO", "P, T"
   "", "", "sequencer state", "5:4", "0", "RO", "P, T"
   "", "", "entries stored", "27:16", "0", "RO", "P, T"
   "0x0E4", "TRACE_WINDOW", "address of the oldest entry", "10:0", "0", "RO", "P, T"
   "", "", "address of the trigger entry", "26:16", "0", "RO", "P, T"

Here ``c`` is 0 to 3, ``n`` is 0 or 1 and ``s`` is 0 to 3. Output group ``o`` shows tap group ``g`` only when ``g`` modulo 8 equals ``o`` and ``g`` is at most 50, and reads zero for any other number. A comparator matches when ``((taps ^ value) & mask) == 0``. The trace groups and the sequencer are described in the specification, section Trace capture.

Register transport packets
--------------------------

Register requests are UDP datagrams to port 50001 of the unit's IP address. The reply goes to the source MAC address, IP address and port of the request. The payload is a list of 32-bit words, most significant byte first. Every request fits in one Ethernet frame (at most 1,472 payload bytes), and so does its reply.

.. list-table:: Request
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 31:24
     - version, 0x01
   * - 0
     - 23:16
     - type, 0x00 for a request
   * - 0
     - 15:0
     - sequence number
   * - 1 on
     -
     - operations, each an operation word followed by its address and, for a write, its data

.. list-table:: Operation word
   :header-rows: 1

   * - Bits
     - Content
   * - 31:28
     - opcode, 1 read, 2 write, 3 FIFO read
   * - 27:16
     - zero
   * - 15:0
     - number of words, 1 for a read or a write, 1 to 366 for a FIFO read

A read is two words (operation, address), a write three (operation, address, data) and a FIFO read of N words two (operation, address). The reply has the same header with type 0x01 and the same sequence number, followed by one status word per executed operation and its data.

.. list-table:: Status word
   :header-rows: 1

   * - Bits
     - Content
   * - 31:28
     - opcode of the operation
   * - 27:24
     - result code (see Access results)
   * - 23:16
     - zero
   * - 15:0
     - number of data words that follow

A read that succeeds is followed by one data word, a write by none, and a FIFO read of N words by N words. A FIFO read stops at the first word that does not succeed, and its status then gives the failing code and the number of words read before it.

Operations are executed in the order of the request. Execution stops at the first operation whose result is not 0. That operation's status is the last one in the reply, and the later operations are not executed.

A request is rejected as a whole, with a reply of the header and one status word with opcode 0, code 4 and count 0, when its version or type is wrong, its payload is not a whole number of words, an operation word is malformed or cut short, or its full reply would exceed 1,472 bytes. A rejected request executes nothing, is not cached and does not change the last sequence number. These checks come before the sequence number is compared, so a malformed request is rejected even when its number equals the last one, and a well-formed repeat that follows it is still answered from the cache.

Sequence numbers and the response cache
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit keeps the sequence number of the last request it executed and the complete reply to it. A request number ``s`` is compared with the last number ``l`` modulo 2^16:

- ``s = l``: the request is a repeat. It is not executed, and the cached reply is sent again.
- ``(s - l) mod 65536`` from 1 to 32767: the request is new and is executed once.
- otherwise: the request is stale, a late copy of an older request. It is not executed, and the reply is the header with the request's number and one status word with opcode 0, code 5 and count 1, followed by one data word holding ``l`` in bits 15:0.

After power-on no number is stored, so the first request is always executed. The last sequence number and the cached reply survive a host reset and are cleared only at power-on.

The host keeps at most one request outstanding and numbers its requests upwards by one. It sends a request with a new number only after it has the reply to the previous one, it repeats a request with the same number when the reply does not come, and it accepts only a reply that carries the number of its outstanding request. A FIFO read or a command is then never executed twice, even when the network loses, duplicates or reorders datagrams. The model-checked rules of the transport are in the specification, section Register transport.

A request that contains a HOST_RESET command is executed to its end, and its reply is cached and sent. The host reset starts when that reply has left the MAC and the transmitter is idle. The transport takes no new request between the command and the reset. Requests that arrive meanwhile wait in the receive FIFO, which a host reset does not clear. A repeated request that arrives after the reset is answered from the cache, so the reset is not repeated.

Other traffic
~~~~~~~~~~~~~

The unit answers ARP requests for its IP address and ICMP echo requests to it. It drops, and counts in RX_IGNORED, every other frame: other destination MAC addresses except broadcast ARP, IPv4 packets with options or fragments, other protocols and other UDP ports. UDP checksums are not checked on receive, and every UDP datagram the unit sends has a checksum of zero.

Readout packets
---------------

Readout packets are UDP datagrams from the unit's IP address and READOUT_PORTS source port to DESTINATION_MAC, DESTINATION_IP and the destination port. The sender is enabled by SENDER_CONTROL. Each packet carries whole records only.

.. list-table:: Readout packet payload
   :header-rows: 1

   * - Bytes
     - Content
   * - 0
     - version, 0x01
   * - 1
     - type, 0x02 for readout
   * - 2 and 3
     - number of 144-bit words in the packet
   * - 4 to 7
     - packet counter, 0 for the first packet after power-on, kept through every other reset
   * - 8 on
     - records, each 144-bit word as 18 bytes with bit 143 first

A packet holds at most 81 words (1,466 bytes of payload). A full event record is 11 words and a truncated or gap record is one word. When idle the sender starts a packet as soon as one whole record is committed. It puts in every record that is committed at that moment, in order, as long as the next whole record fits. The packet counter lets the host see a lost packet, and the event numbers let it see a lost record.

Clearing SENDER_CONTROL stops the sender at a packet boundary. A packet that the sender has begun to prepare is finished and sent as soon as the transmitter is free, and no further packet is started. If that packet has not started when SENDER_CONTROL is set again, it is not sent but prepared afresh. The first packet after the re-enable therefore begins with the first record not yet sent, and across the clear and the re-enable no record is lost or sent twice.

Event record
~~~~~~~~~~~~

Every record starts with a 144-bit header word.

.. list-table:: Record header
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 143:140
     - type
     - 1 event, 2 truncated, 3 gap
   * - 139
     - event counter synchronized
     - an event-counter reset was seen since the last trigger reset
   * - 138
     - ring incomplete
     - one of the three crossings was not written since the last trigger reset (type 1 only)
   * - 137
     - playback
     - a playback run replaced input frames of one of the three crossings (type 1 only)
   * - 136
     - zero
     -
   * - 135:112
     - event number
     - the accept's number, or for a gap the first missed event number
   * - 111:100
     - triggered bunch
     - bunch number of the triggered crossing T, or for a gap that of the first missed accept
   * - 99:88
     - accept bunch
     - bunch number at which the accept was sampled, or for a gap that of the first missed accept
   * - 87:76
     - frame_ok
     - bit ``76 + 4j + l`` is frame_ok of link ``l`` in crossing ``T - 1 + j`` (type 1 only)
   * - 75:52
     - gap count
     - number of accepts in the gap, at least 1 (type 3 only)
   * - 51:48
     - queue occupancy
     - accepts waiting behind this one when the builder took it, saturated at 15
   * - 47:0
     - zero
     -

An event record (type 1) has ten more words with the three crossings ``T - 1``, ``T`` and ``T + 1`` in that order. Each crossing is 480 bits: link 0 frame in bits 83:0, link 1 in 167:84, link 2 in 251:168, link 3 in 335:252 and the output frame in 479:336. The input frames are those given to pair matching (a masked link's frame is zero) and the output frame is the one sent on ``out_link``. Data words 1 to 9 hold bits 431:0 of the crossings, three words each: data word ``3j + k + 1`` (``j`` and ``k`` 0 to 2) holds bits ``144k + 143`` down to ``144k`` of crossing ``T - 1 + j``. Data word 10 holds bits 479:432 of crossing ``T - 1`` in its bits 47:0, of ``T`` in 95:48 and of ``T + 1`` in 143:96.

A truncated record (type 2) is the header of an accept whose data could not be written. A gap record (type 3) stands for a run of consecutive accepts (event numbers ``first`` to ``first + count - 1``) that found the event FIFO full. Every accept that the readout sees while enabled is in exactly one record. Accepts that are lost because a trigger reset discarded the queue, the gap state or a partial event show as a jump in the event numbers, and the event counter keeps counting through the reset.

Monitoring snapshot
-------------------

A write to SNAPSHOT increments the request number. The number is Gray-coded across the clock crossings, and each domain latches all its counters on the tick on which it first sees the new number. clk_host latches its own counters and the synchronized clk_rx counters together and updates SNAPSHOT_STATUS bits 15:8, and clk_sys latches its counters and updates SNAPSHOT_DONE_SYS. The host polls until both equal the request number and then reads the counters.

A counter latched on tick ``t`` holds the events of every tick before ``t``. An event on tick ``t`` itself is counted after the latch and appears in the next snapshot. A clk_rx event reaches the clk_host copy up to eight clk_host cycles after it happened, and it is in the snapshot only if it arrived before the latch tick. Two SNAPSHOT commands in quick succession can give one latch, and the done numbers show which number was latched. While clk_sys is in reset its receiver follows the request number without latching, so a request made during a trigger reset is not latched in clk_sys and SNAPSHOT_DONE_SYS stays behind. The host then repeats the command.

Order of requests
-----------------

The register bus carries one access at a time, and the transport starts an operation only after the one before it has ended, so two operations of the host never meet. Requests meet where an operation meets the hardware or a reset, and where frames and commands meet in the host port. No register is cleared by a read, so a read never meets a counter step on its own register. The tables below give every such place and its outcome. Order free means that either order can occur and both are correct. Where a register section already gives the outcome, the row names that section.

Transport and host port
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - repeated request and the response cache
     - Answered from the cache and not executed, also after a host reset (Sequence numbers and the response cache).
   * - repeated request that is malformed
     - Rejected with code 4 and not answered from the cache, because the transport checks a request before it compares its number.
   * - late copy of an older request
     - Answered with code 5 and not executed (Sequence numbers and the response cache).
   * - repeated request that arrives while the original is executing
     - It waits in the receive FIFO and is then answered from the cache. The original is executed once and the host gets two replies.
   * - FIFO read of a register other than TRACE_READ_DATA
     - Each of the N accesses reads the same register again, and the reply holds the N values.
   * - HOST_RESET and the later operations of the same request
     - The later operations are executed, and the reset follows the reply (Sequence numbers and the response cache).
   * - host reset and a transaction, a weight write or a packet
     - Cannot meet. The reset starts only with the transport, the sender and the transmitter idle, and requests that arrive before it wait in the receive FIFO (Sequence numbers and the response cache).
   * - playback entry written across a host reset
     - The reset clears the holding register, so words 0 and 1 written before it are zero in an entry whose word 2 is written after it.
   * - MAC address, IP address or PHY_RESET write and the reply to its request
     - The write takes effect after the reply has left the MAC (Ethernet and MDIO, clk_host).
   * - register reply and other frames
     - A frame in progress is never cut. The next frame is the waiting register reply, then an ARP reply, an echo reply and a readout packet, in that order. A register request that arrives during a frame is answered right after that frame, also behind one ARP and one echo request that arrived before it (specification, Host port).
   * - MDIO_COMMAND write and a running transaction
     - Refused (Ethernet and MDIO, clk_host).
   * - SENDER_CONTROL cleared while a packet is being prepared
     - That packet is still sent, and no packet starts after it.

Controller and bridge
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - clk_sys access and the trigger reset
     - Code 3 without reaching clk_sys while CONTROLLER_STATUS.trigger reset held is set (Register bus). An access that is waiting for clk_sys when its clock stops ends with its own result if clk_sys acknowledged it before stopping, and otherwise with code 3 at the bridge timeout, in which case a write may have been executed. The first access after the bit clears is executed.
   * - clk_sys access after a TRIGGER_RESET command
     - Code 3, also for the next operation of the same request, because the bridge is blocked within four clk_host cycles of the command.
   * - two clk_sys accesses in a row
     - The bridge raises the request of an access only after the acknowledge of the access before it has dropped. If it has not dropped by the timeout, the access ends in code 3 and is not executed.
   * - TRIGGER_RESET command and a running restart
     - No further effect (Clock and reset controller, clk_host).
   * - TRIGGER_RESET command and a clock loss in the same cycle
     - One restart, counted once in CLOCK_LOSS_COUNT and once in TRIGGER_RESET_COUNT.
   * - write of 1 to PHASE_MEASURED bit 18 and a moved edge in the same cycle
     - The bit stays set.
   * - PHASE_EXPECTED write and the measurement
     - The expected position is used at the next start, and the tolerance from the next scan that ends after the write.
   * - PHASE_MEASURED read and a restart
     - The position, the correction flag and the marginal flag keep the values of the last start while the trigger clocks are down and read zero from the start of the measurement until its first scan ends. The flags then hold the values of the start that was accepted, and the position follows every scan.

Timing inputs and clk_sys settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - ``ev_reset`` and ``l1_accept`` in the same crossing
     - The event counter is cleared first, and the accept gets event number 1.
   * - TIMING_CONFIG write and the timing inputs
     - The new edge is used from the second tick after the write. Moving the edge later can sample the inputs of one crossing twice, and moving it earlier can miss them, so TIMING_CONFIG is written only while no bunch-counter reset, event-counter reset or accept can arrive.
   * - MATCH_WINDOWS write and a crossing
     - Both windows apply from the first matching input strobe after the write tick.
   * - LINK_CONTROL or LINK_THRESHOLD write and a crossing
     - A new LINK_CONTROL value applies from the first alignment read two ticks or more after the write tick, and a new LINK_THRESHOLD value from the first read three ticks or more after it (specification, Link receiver).
   * - unpaired pt table write and a crossing's lookup
     - The write changes one entry on one clk_sys tick. A lookup on that tick or later uses the new value, and an earlier one the old value. The lookups of one crossing take three ticks, so a crossing in flight during a sequence of writes can see a mixture, and the host masks the links or accepts that.

Weights
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - weight write or WEIGHT_BANK write and an armed swap
     - Refused (Weights, clk_host), so a swap cannot be withdrawn and live weights cannot be overwritten.
   * - weight write and the active bank
     - Refused when address bit 6 equals the active bank. The active bank seen in clk_host changes only after the engines have drained the old bank, so a write in the first cycle after the change reaches no pair in flight.
   * - weight write and a bunch-counter reset, swap not armed
     - The reset leaves the banks alone and the write goes to the inactive bank. Order free.
   * - WEIGHT_BANK write and a bunch-counter reset
     - The swap happens at the first bunch-counter reset at which clk_sys sees the new request, which for a write close to a reset is that reset or the next one (specification, Weight banks). Order free.
   * - weight write followed by a WEIGHT_BANK write
     - The weight lands in the memories before the request can reach clk_sys.

Spy, playback and trace capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - memory access and a spy run
     - Refused unless SPY_RUN_STATUS.idle is set (Spy and playback, clk_host).
   * - SPY_CONFIG write and a run
     - Refused (Spy and playback settings, clk_sys).
   * - clearing SPY_RUN or TRACE_RUN and the end of a run
     - Either ends the run, and the memory returns to the host when clk_sys drops its acknowledge. Order free.
   * - SPY_RUN or TRACE_RUN write of 1 and the done level of the last run
     - The write has no effect and the register reads 0 (Spy and playback, clk_host).
   * - SPY_RUN or TRACE_RUN and the trigger reset
     - While the controller holds the trigger reset, the request is cleared, status bit 2 is set and the memories return to the host (Spy and playback, clk_host). A request set in the first few clk_host cycles after the controller releases the trigger reset can reach clk_sys while it is still in reset. clk_sys then takes it as an old level and never starts the run, and the register stays 1 with the status showing neither idle nor acknowledged until the host clears it. The host therefore sets a run request only while CONTROLLER_STATUS.trigger reset held is clear.
   * - TRACE_READ_DATA and a capture
     - Refused, and the pointer does not move (Trace capture, clk_host).
   * - trace setting write and a capture
     - Refused (Trace capture, clk_host, and Trace capture settings, clk_sys).
   * - tap sample and a full or empty tap FIFO
     - A sample that finds its FIFO full is lost and counted in TRACE_LOST_HOST or TRACE_LOST_RX, and the next sample written carries the lost bit. A tick on which the FIFO is empty shows sample valid 0 and zero in its two groups (46 and 47, or 48 and 49).

Counters and snapshot
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - snapshot and an event on the latch tick
     - The event is in the next snapshot (Monitoring snapshot).
   * - snapshot and a counter step that carries into the high bits
     - The latch takes every counter whole, with a carry that is not yet added, so a counter read gives the exact count at the latch tick.
   * - counter read and a snapshot in clk_sys
     - The read returns the value of one latch, the old or the new, never parts of both. A counter read in an access after SNAPSHOT_DONE_SYS has shown the request number returns the new latch.
   * - snapshot and a trigger reset, or two SNAPSHOT commands in quick succession
     - As described in Monitoring snapshot.

Readout
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - ACCEPT_LATENCY write and accepts
     - Refused while the readout is enabled (Readout builder, clk_sys), so every event of one run uses one latency.
   * - READOUT_CONTROL enable write and an accept
     - An accept sampled on a tick after the write was executed is recorded, and one sampled on that tick or earlier is counted in ACCEPTS_IGNORED.
   * - READOUT_CONTROL disable write and queued accepts
     - Accepts already in the queue still get their records. Only accepts sampled after the write are ignored.
   * - accepts and a full accept queue or event FIFO
     - Truncated record or gap record, as described in the specification, section Readout. No accept is stalled or left without a record.
   * - readout writer and a trigger reset
     - The writer rolls back to the last published record, and every record not yet published is discarded and counted in ROLLBACKS. The lost accepts show as a jump in the event numbers (Event record).
   * - event FIFO read and an empty FIFO
     - The sender reads only committed records, and a release with no word waiting does not move the read pointer.
   * - readout sender and a host reset
     - The reset waits until the sender and the transmitter are idle, so no packet is cut. A packet that was prepared and not started is given up, and its records stay in the FIFO. After the reset the sender starts at the next record.

Receive path
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - received frame and a receive reset
     - A frame cut by the reset is discarded and counted in RX_DISCARDED. A frame that RX_FRAMES has already counted when the reset starts is kept, also when its commit falls in the first clk_rx cycle of the reset, and is executed.
   * - received frame and a full receive FIFO
     - The frame is dropped and counted in RX_DROPPED, and the frames already in the FIFO are kept.
   * - host reset and a running MDIO transaction
     - The reset does not cut the frame. MDC runs until all 64 bits of the frame have been sent, and MDIO_STATUS.busy stays set as long as in any other transaction, so an MDIO_COMMAND write in the first clk_host cycle after the reset is refused. The data of a read is discarded, and MDIO_STATUS reads 0 once the frame has ended. The PHY never sees a partial frame.
