// Testbench of the Ethernet link layer with RGMII and MDIO PHY models on its pins.
module tb_ofu_eth_link;
  import tb_eth_pkg::*;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int HOST_PERIOD      = 8000;
  localparam int TXC_SHIFT        = 2000;     // clk_host_90
  localparam int INSERTION_PS     = 1475;     // RXC pin to the IDDRX1F, matched by 59 DELAYG taps
  localparam int PHY_RESET_CYCLES = 300;
  localparam int FIFO_BYTES       = 4096;
  localparam int FIFO_MARGIN      = 160;      // crossing lag and one FCS, in bytes
  localparam int MDC_CYCLES       = 65;
  localparam logic [4:0] PHY_ADDRESS = 5'd3;

  // FRAME KINDS
  localparam int GOOD    = 0;     // delivered and counted
  localparam int DROPPED = 1;     // good, no room in the FIFO
  localparam int BAD_FCS = 2;
  localparam int RX_ER   = 3;     // error symbol at the given wire byte
  localparam int RUNT    = 4;
  localparam int GIANT   = 5;
  localparam int CUT     = 6;     // RXC stops after the given wire byte
  localparam int RESET   = 7;     // cut by a receive reset with RXC running

  // CLOCKS
  logic clk_host = 1'b0;
  logic clk_host_90 = 1'b0;
  logic clk_rx = 1'b0;

  always #(HOST_PERIOD / 2) clk_host = ~clk_host;

  initial begin
    #(TXC_SHIFT);
    forever #(HOST_PERIOD / 2) clk_host_90 = ~clk_host_90;
  end

  // RESETS
  // The clk_host resets follow their requests on the next edge, so a driver can present a transfer
  // in the first cycle after a reset ends. The clk_rx resets are driven by the test sequence.
  logic power_request = 1'b1;
  logic host_reset_request = 1'b0;
  logic rst_power = 1'b1;
  logic rst_host = 1'b1;
  logic rst_power_rx = 1'b1;
  logic rst_rx = 1'b1;

  always @(posedge clk_host) begin
    rst_power <= power_request;
    rst_host  <= power_request | host_reset_request;
  end

  // DUT
  logic        rgmii_txc;
  logic        rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        rgmii_rxc = 1'b0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = '0;
  logic        mdc;
  logic        mdio_out;
  logic        mdio_enable;
  logic        mdio_in;
  logic        phy_reset_n;
  logic        rx_valid;
  logic [7:0]  rx_data;
  logic        rx_last;
  logic        rx_ready;
  logic        rx_link_up;
  logic        rx_speed_1000;
  logic        rx_full_duplex;
  logic        rx_heartbeat;
  logic [31:0] rx_frames_count;
  logic [31:0] rx_fcs_errors_count;
  logic [31:0] rx_dropped_count;
  logic [31:0] rx_discarded_count;
  logic        tx_valid = 1'b0;
  logic [7:0]  tx_data = '0;
  logic        tx_last = 1'b0;
  logic        tx_ready;
  logic        tx_idle;
  logic        mdio_start = 1'b0;
  logic        mdio_read = 1'b0;
  logic [4:0]  mdio_phy = '0;
  logic [4:0]  mdio_register = '0;
  logic [15:0] mdio_write_data = '0;
  logic [7:0]  mdio_divider = 8'd25;
  logic        mdio_busy;
  logic [15:0] mdio_read_data;
  logic        phy_reset_command = 1'b0;

  ofu_eth_link #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) dut (.*);

  // RXC
  // The PHY centres RXC in the data. clk_rx reaches the IDDRX1F after the insertion delay of its
  // primary clock pin, which the DELAYG of the data path matches.
  always @(rgmii_rxc) clk_rx <= #(INSERTION_PS) rgmii_rxc;

  // RECEIVE SYMBOLS
  // One symbol is one RXC cycle. Idle symbols carry the in-band status, and a stop symbol holds
  // RXC low until the sequence resumes it.
  typedef struct packed {
    logic       stop;
    logic       first;
    logic       dv;
    logic       er;
    logic [7:0] data;
  } symbol_t;

  symbol_t receive_symbols [$];
  real     rx_period = 8000.0;
  bit      rxc_stopped = 1'b0;
  logic    status_link = 1'b1;
  logic [1:0] status_speed = 2'b10;
  logic    status_duplex = 1'b1;
  int      frame_symbols = 0;         // symbols of the frame on the pins so far
  realtime first_symbol_rise = 0;     // RXC edge of the last marked symbol

  task automatic wait_until(input real at);
    if (at > $realtime) #(at - $realtime);
  endtask

  initial begin : receive_driver
    symbol_t symbol;
    real     at;
    real     quarter;
    at = 10000.0;
    forever begin
      quarter = rx_period / 4.0;
      wait_until(at);
      if (receive_symbols.size() > 0) symbol = receive_symbols.pop_front();
      else symbol = '0;
      if (symbol.stop) begin
        rxc_stopped = 1'b1;
        wait (!rxc_stopped);
        at = $realtime + quarter;
      end else begin
        if (!symbol.dv && !symbol.er) symbol.data = {2{status_duplex, status_speed, status_link}};
        frame_symbols = symbol.dv ? frame_symbols + 1 : 0;
        if (symbol.first) first_symbol_rise = at + quarter;
        rgmii_rxd    = symbol.data[3:0];
        rgmii_rx_ctl = symbol.dv;
        at += quarter;
        wait_until(at);
        rgmii_rxc = 1'b1;
        at += quarter;
        wait_until(at);
        rgmii_rxd    = symbol.data[7:4];
        rgmii_rx_ctl = symbol.dv ^ symbol.er;
        at += quarter;
        wait_until(at);
        rgmii_rxc = 1'b0;
        at += quarter;
      end
    end
  end

  // RECEIVE EXPECTATIONS
  bytes_t receive_expected [$];
  int     expect_frames = 0;
  int     expect_fcs_errors = 0;
  int     expect_dropped = 0;
  int     expect_discarded = 0;
  int     gap_extra = 8;

  task automatic queue_idle(input int count);
    for (int i = 0; i < count; i++) receive_symbols.push_back('0);
  endtask

  // Queues one frame on the pins. The position is a wire byte counted from the first preamble byte.
  task automatic receive(input bytes_t frame, input int kind, input int position = -1, input bit first = 1'b0);
    bytes_t      on_wire;
    logic [31:0] fcs;
    symbol_t     symbol;
    int          length;
    fcs = frame_fcs(frame, frame.size());
    if (kind == BAD_FCS) fcs ^= 32'h1 << random_range(0, 31);
    for (int i = 0; i < 7; i++) on_wire.push_back(8'h55);
    on_wire.push_back(8'hD5);
    foreach (frame[i]) on_wire.push_back(frame[i]);
    for (int i = 0; i < 4; i++) on_wire.push_back(fcs[8 * i +: 8]);

    length = kind == CUT ? position : on_wire.size();
    for (int i = 0; i < length; i++) begin
      symbol       = '0;
      symbol.first = first && i == 0;
      symbol.dv    = 1'b1;
      symbol.er    = kind == RX_ER && i == position;
      symbol.data  = on_wire[i];
      receive_symbols.push_back(symbol);
    end
    if (kind == CUT) begin
      symbol = '0;
      symbol.stop = 1'b1;
      receive_symbols.push_back(symbol);
    end else begin
      queue_idle(12 + random_range(0, gap_extra));
    end

    case (kind)
      GOOD: begin
        receive_expected.push_back(frame);
        expect_frames++;
      end
      DROPPED: begin
        expect_frames++;
        expect_dropped++;
      end
      BAD_FCS, RX_ER: expect_fcs_errors++;
      CUT, RESET: expect_discarded++;
      default: ;
    endcase
  endtask

  // RECEIVE STREAM
  // A delivered frame is compared when its last byte arrives. One that matches a later expected
  // frame marks the ones before it as lost, so a single loss gives a single error.
  int     ready_percent = 100;
  bit     ready_hold = 1'b0;
  logic   ready_random = 1'b1;
  bytes_t delivered;
  int     frames_delivered = 0;
  int     release_backlog = 0;
  int     host_resets_in_frame = 0;
  logic   host_reset_before = 1'b1;
  int     host_reset_edges = 0;

  assign rx_ready = ready_random & !ready_hold & !rst_host;

  always @(posedge clk_host) ready_random <= random_range(0, 99) < ready_percent;

  // Bytes that the writer may still count as used: whole frames until their last byte is read, and
  // then a release of one byte per cycle.
  function automatic int receive_outstanding();
    int total;
    total = release_backlog;
    foreach (receive_expected[i]) total += receive_expected[i].size() + 4;
    return total;
  endfunction

  function automatic void frame_delivered();
    int match;
    match = -1;
    foreach (receive_expected[i])
      if (match < 0 && delivered == receive_expected[i]) match = i;
    if (match < 0) begin
      if (receive_expected.size() == 0) fail($sformatf("%0d-byte frame delivered with none expected",
                                                       delivered.size()));
      else begin
        for (int i = 0; i < delivered.size() && i < receive_expected[0].size(); i++)
          if (delivered[i] != receive_expected[0][i]) begin
            fail($sformatf("%0d-byte frame delivered for a %0d-byte one, byte %0d is 0x%02x, expected 0x%02x",
                           delivered.size(), receive_expected[0].size(), i, delivered[i],
                           receive_expected[0][i]));
            return;
          end
        fail($sformatf("%0d-byte frame delivered for a %0d-byte one", delivered.size(),
                       receive_expected[0].size()));
      end
      return;
    end
    if (match > 0) fail($sformatf("%0d expected frames not delivered before this one", match));
    for (int i = 0; i <= match; i++) void'(receive_expected.pop_front());
    frames_delivered++;
  endfunction

  always @(posedge clk_host) begin
    if (release_backlog > 0) release_backlog--;
    if (rst_host) begin
      // A frame read in part is delivered again from its first byte.
      if (delivered.size() > 0) host_resets_in_frame++;
      delivered.delete();
    end else if (rx_valid && rx_ready) begin
      delivered.push_back(rx_data);
      if (rx_last) begin
        release_backlog += delivered.size() + 4;
        frame_delivered();
        delivered.delete();
      end else if (delivered.size() > 1600) begin
        fail("frame of more than 1,600 bytes delivered");
        delivered.delete();
      end
    end
  end

  // A byte offered and not taken stays offered.
  logic       offer_held = 1'b0;
  logic [8:0] offer_word = '0;

  always @(posedge clk_host) begin
    if (offer_held && !host_reset_before && (!rx_valid || {rx_last, rx_data} != offer_word))
      fail("receive byte withdrawn or changed before it was taken");
    offer_held <= rx_valid && !rx_ready && !rst_host;
    offer_word <= {rx_last, rx_data};
  end

  // MDIO FRAME AT THE PINS
  // A frame opens when the unit starts to drive MDIO, which it does only at the first preamble
  // bit, and closes after 64 MDC rising edges and the released bit.
  localparam int MDIO_FRAME_EDGES = 65;

  int mdio_edges_left = 0;

  always @(posedge mdio_enable) mdio_edges_left = MDIO_FRAME_EDGES;

  always @(posedge mdc) if (mdio_edges_left > 0) mdio_edges_left--;

  function automatic bit mdio_frame_open();
    return mdio_edges_left > 0 || mdc;
  endfunction

  // PORTS IN HOST RESET
  // An MDIO frame that was running when the reset came runs to its end.
  logic mdc_before = 1'b0;
  bit   mdio_frame_before = 1'b0;

  always @(posedge clk_host) begin
    if (host_reset_before) begin
      if (rx_valid) fail("rx_valid during host reset");
      if (tx_ready) fail("tx_ready during host reset");
      if (!mdio_frame_before) begin
        if (mdio_enable) fail("MDIO driven during host reset");
        if (mdio_busy) fail("MDIO busy during host reset");
        if (host_reset_edges >= 2 && mdc != mdc_before) fail("MDC toggles during host reset");
      end
    end
    mdio_frame_before = mdio_frame_open();
    host_reset_edges  = rst_host ? host_reset_edges + 1 : 0;
    host_reset_before <= rst_host;
    mdc_before        <= mdc;
  end

  // TRANSMIT STREAM
  bytes_t transmit_jobs [$];
  int     transmit_delays [$];
  bytes_t transmit_current;
  bit     transmit_active = 1'b0;
  int     transmit_position = 0;
  int     transmit_wait = 0;
  bit     transmit_in_flight = 1'b0;

  always @(posedge clk_host) begin
    if (power_request | host_reset_request) begin
      if (transmit_active) fail("the test reset the host side in mid-frame");
      tx_valid <= 1'b0;
      transmit_active = 1'b0;
      if (transmit_jobs.size() > 0) transmit_wait = transmit_delays[0];
    end else begin
      if (transmit_active && tx_valid && tx_ready) begin
        if (transmit_position == 0) begin
          transmit_expected.push_back(transmit_current);
          transmit_in_flight = 1'b1;
        end
        transmit_position++;
        if (transmit_position == transmit_current.size()) begin
          transmit_active = 1'b0;
          tx_valid <= 1'b0;
          tx_last  <= 1'b0;
        end else begin
          tx_data <= transmit_current[transmit_position];
          tx_last <= transmit_position == transmit_current.size() - 1;
        end
      end
      if (!transmit_active && transmit_jobs.size() > 0) begin
        if (transmit_wait > 0) begin
          transmit_wait--;
        end else begin
          transmit_current = transmit_jobs.pop_front();
          void'(transmit_delays.pop_front());
          if (transmit_jobs.size() > 0) transmit_wait = transmit_delays[0];
          transmit_active   = 1'b1;
          transmit_position = 0;
          tx_valid <= 1'b1;
          tx_data  <= transmit_current[0];
          tx_last  <= transmit_current.size() == 1;
        end
      end
    end
  end

  task automatic transmit(input bytes_t frame, input int delay);
    if (transmit_jobs.size() == 0 && !transmit_active) transmit_wait = delay;
    transmit_jobs.push_back(frame);
    transmit_delays.push_back(delay);
  endtask

  // TRANSMIT PHY
  tb_eth_tx_phy u_tx_phy (
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

  // tx_idle stays low from the first byte taken until TX_EN falls, and rises once the gap has passed.
  int tx_frames_before = 0;
  int idle_wait = -1;

  always @(posedge clk_host) begin
    if (u_tx_phy.frames != tx_frames_before) begin
      tx_frames_before = u_tx_phy.frames;
      transmit_in_flight = 1'b0;
      idle_wait = 0;
    end
    if (!rst_host) begin
      if (tx_idle && transmit_in_flight) fail("tx_idle with a frame in progress");
      if (tx_idle && idle_wait >= 0 && u_tx_phy.gap < 10)
        fail($sformatf("tx_idle after %0d bytes of gap", u_tx_phy.gap));
      if (tx_idle || transmit_in_flight) idle_wait = -1;
      else if (idle_wait >= 0) begin
        idle_wait++;
        if (idle_wait > 20) begin
          fail("tx_idle not back 20 cycles after the end of a frame");
          idle_wait = -1;
        end
      end
    end
  end

  // MDIO PHY
  logic phy_drive;
  logic phy_value;
  logic mdio_line;
  logic mdio_restart = 1'b0;

  assign mdio_line = mdio_enable ? mdio_out : phy_drive ? phy_value : 1'b1;
  assign mdio_in   = mdio_line;

  always @(mdio_enable or phy_drive)
    if (mdio_enable && phy_drive) fail("MDIO driven by the unit and the PHY at once");

  tb_eth_mdio_phy #(.PHY_ADDRESS(PHY_ADDRESS)) u_mdio_phy (
    .mdc         (mdc),
    .mdio        (mdio_line),
    .unit_enable (mdio_enable),
    .unit_value  (mdio_out),
    .phy_reset_n (phy_reset_n),
    .restart     (mdio_restart),
    .drive       (phy_drive),
    .value       (phy_value)
  );

  // PHY RESET
  int phy_low_cycles = 0;
  int phy_pulses = 0;
  int phy_last_length = 0;
  int power_edges = 0;

  always @(posedge clk_host) begin
    if (rst_power) begin
      if (power_edges >= 2 && phy_reset_n) fail("phy_reset_n high during the power-on reset");
      power_edges++;
      phy_low_cycles = 0;
    end else begin
      power_edges = 0;
      if (!phy_reset_n) begin
        phy_low_cycles++;
      end else if (phy_low_cycles > 0) begin
        phy_last_length = phy_low_cycles;
        phy_pulses++;
        phy_low_cycles = 0;
      end
    end
  end

  // RELEASE FLAG
  // The receive FIFO steps its release from a flag instead of comparing the pointers, so the flag
  // is compared with the pointers on every edge.
  int release_due_ticks = 0;

  always @(posedge clk_host) begin
    if (dut.u_rx_fifo.release_due !== (dut.u_rx_fifo.release_pointer != dut.u_rx_fifo.frame_start_pointer))
      fail($sformatf("release_due %b with release_pointer %0d and frame_start_pointer %0d",
                     dut.u_rx_fifo.release_due, dut.u_rx_fifo.release_pointer,
                     dut.u_rx_fifo.frame_start_pointer));
    if (dut.u_rx_fifo.release_due) release_due_ticks++;
  end

  // RECEIVE STATUS AND COUNTERS
  int   heartbeat_cycles = 0;
  bit   heartbeat_seen = 1'b0;
  logic heartbeat_before = 1'b0;
  logic [31:0] counts_before [4];

  always @(posedge clk_rx) begin
    logic [31:0] counts [4];
    heartbeat_cycles++;
    if (rx_heartbeat != heartbeat_before) begin
      if (heartbeat_seen && heartbeat_cycles != 8)
        fail($sformatf("rx_heartbeat toggled after %0d clk_rx cycles", heartbeat_cycles));
      heartbeat_seen = 1'b1;
      heartbeat_cycles = 0;
    end
    heartbeat_before = rx_heartbeat;

    counts = '{rx_frames_count, rx_fcs_errors_count, rx_dropped_count, rx_discarded_count};
    if (!rst_power_rx)
      for (int i = 0; i < 4; i++)
        if (counts[i] != counts_before[i] && counts[i] != counts_before[i] + 1)
          fail($sformatf("receive counter %0d jumped from %0d to %0d", i, counts_before[i], counts[i]));
    counts_before = counts;
  end

  // SEQUENCE HELPERS
  // The sequence drives the unit 1 ps after a clock edge. Verilator resumes a process waiting on
  // an edge before the clocked blocks of that edge, so a change made on the edge itself would be
  // seen one cycle early.
  task automatic host_cycle();
    @(posedge clk_host);
    #1;
  endtask

  task automatic rx_cycle();
    @(posedge clk_rx);
    #1;
  endtask

  int phase_errors = 0;

  task automatic start_phase(input string name);
    phase = name;
    phase_errors = errors;
  endtask

  task automatic end_phase();
    if (errors == phase_errors) $display("PASS %s", phase);
    else $display("FAIL %s: %0d errors", phase, errors - phase_errors);
  endtask

  task automatic wait_receive_room(input int length);
    int cycles;
    cycles = 0;
    while (receive_outstanding() + length + FIFO_MARGIN > FIFO_BYTES) begin
      host_cycle();
      if (++cycles == 200000) begin
        fail("receive FIFO does not drain");
        return;
      end
    end
  endtask

  task automatic drain(input bit deliver = 1'b1);
    int cycles;
    cycles = 0;
    while (receive_symbols.size() > 0 && cycles < 100000) begin
      host_cycle();
      cycles++;
    end
    repeat (60) host_cycle();
    while (deliver && receive_expected.size() > 0 && cycles < 100000) begin
      host_cycle();
      cycles++;
    end
    while (deliver && release_backlog > 0 && cycles < 100000) begin
      host_cycle();
      cycles++;
    end
    while ((transmit_active || transmit_jobs.size() > 0 || transmit_in_flight) && cycles < 100000) begin
      host_cycle();
      cycles++;
    end
    if (cycles >= 100000) fail("traffic did not finish");
    repeat (30) host_cycle();
  endtask

  task automatic check_counters();
    if (rx_frames_count != 32'(expect_frames))
      fail($sformatf("rx_frames_count %0d, expected %0d", rx_frames_count, expect_frames));
    if (rx_fcs_errors_count != 32'(expect_fcs_errors))
      fail($sformatf("rx_fcs_errors_count %0d, expected %0d", rx_fcs_errors_count, expect_fcs_errors));
    if (rx_dropped_count != 32'(expect_dropped))
      fail($sformatf("rx_dropped_count %0d, expected %0d", rx_dropped_count, expect_dropped));
    if (rx_discarded_count != 32'(expect_discarded))
      fail($sformatf("rx_discarded_count %0d, expected %0d", rx_discarded_count, expect_discarded));
    if (receive_expected.size() > 0)
      fail($sformatf("%0d frames not delivered", receive_expected.size()));
    if (transmit_expected.size() > 0)
      fail($sformatf("%0d frames not sent", transmit_expected.size()));
  endtask

  task automatic check_status();
    repeat (12) rx_cycle();
    if ({rx_link_up, rx_speed_1000, rx_full_duplex} != {status_link, status_speed == 2'b10, status_duplex})
      fail($sformatf("status link %0d speed_1000 %0d full_duplex %0d for in-band %b", rx_link_up,
                     rx_speed_1000, rx_full_duplex, {status_duplex, status_speed, status_link}));
  endtask

  // Holds the host side in reset and returns on the edge at which rst_host falls.
  task automatic host_reset(input int cycles);
    host_cycle();
    host_reset_request = 1'b1;
    repeat (cycles) host_cycle();
    host_reset_request = 1'b0;
    host_cycle();
  endtask

  task automatic check_phy_reset(input string cause, input int pulses);
    int cycles;
    cycles = 0;
    while (phy_pulses < pulses && cycles < PHY_RESET_CYCLES + 100) begin
      host_cycle();
      cycles++;
    end
    if (phy_pulses < pulses)
      fail($sformatf("phy_reset_n still low %0d cycles after the %s", cycles, cause));
    else if (phy_last_length < PHY_RESET_CYCLES || phy_last_length > PHY_RESET_CYCLES + 2)
      fail($sformatf("phy_reset_n low for %0d cycles after the %s, expected %0d", phy_last_length, cause,
                     PHY_RESET_CYCLES));
  endtask

  // One clause-22 transaction, with the busy time and the frame seen by the PHY.
  task automatic mdio_access(input bit read, input logic [4:0] phy, input logic [4:0] register,
                             input logic [15:0] data, output logic [15:0] result);
    int cycles;
    int transactions;
    int expected_cycles;
    host_cycle();
    transactions = u_mdio_phy.transactions;
    expected_cycles = MDC_CYCLES * 2 * int'(mdio_divider);
    mdio_read       = read;
    mdio_phy        = phy;
    mdio_register   = register;
    mdio_write_data = data;
    mdio_start      = 1'b1;
    host_cycle();
    mdio_start = 1'b0;
    cycles = 0;
    while (!mdio_busy && cycles < 4) begin
      host_cycle();
      cycles++;
    end
    if (!mdio_busy) fail("mdio_busy did not rise");
    cycles = 0;
    while (mdio_busy && cycles < expected_cycles + 200) begin
      host_cycle();
      cycles++;
    end
    if (cycles < expected_cycles - 2 || cycles > expected_cycles + 2)
      fail($sformatf("MDIO busy for %0d cycles, expected %0d", cycles, expected_cycles));
    if (u_mdio_phy.mdc_period != 2 * int'(mdio_divider) * HOST_PERIOD)
      fail($sformatf("MDC period %0d ps at divider %0d", u_mdio_phy.mdc_period, mdio_divider));
    result = mdio_read_data;

    if (u_mdio_phy.transactions != transactions + 1)
      fail($sformatf("the PHY saw %0d frames for one transaction", u_mdio_phy.transactions - transactions));
    else if (u_mdio_phy.last_read != read || u_mdio_phy.last_phy != phy ||
             u_mdio_phy.last_register != register || u_mdio_phy.last_preamble < 32)
      fail($sformatf("the PHY saw read %0d PHY %0d register %0d after %0d preamble bits", u_mdio_phy.last_read,
                     u_mdio_phy.last_phy, u_mdio_phy.last_register, u_mdio_phy.last_preamble));
    else if (!read && u_mdio_phy.last_data != data)
      fail($sformatf("the PHY saw write data 0x%04x, expected 0x%04x", u_mdio_phy.last_data, data));
    repeat (4) host_cycle();
  endtask

  task automatic mdio_check_read(input logic [4:0] phy, input logic [4:0] register, input logic [15:0] expected);
    logic [15:0] result;
    mdio_access(1'b1, phy, register, 16'h0, result);
    if (result != expected)
      fail($sformatf("MDIO read of PHY %0d register %0d gave 0x%04x, expected 0x%04x", phy, register, result,
                     expected));
  endtask

  // A command cut by a host reset after the given MDC bit of its frame, and a command in the first
  // cycle after the reset. The first frame must reach the PHY whole at an even MDC rate, a read's
  // result must not reach mdio_read_data, and the second command is held or refused while the
  // first frame runs and then runs in full.
  task automatic mdio_host_reset(input bit cut_read, input int cut_bit, input int reset_cycles,
                                 input bit next_read);
    int          transactions;
    int          errors_before;
    int          cycles;
    logic [4:0]  cut_register;
    logic [15:0] cut_value;
    logic [4:0]  next_register;
    logic [15:0] next_value;
    logic [15:0] data_after_reset;
    logic [15:0] result;
    bit          frame_running;
    string       what;

    what = $sformatf("%s cut after MDC bit %0d by a %0d-cycle host reset", cut_read ? "read" : "write", cut_bit,
                     reset_cycles);
    errors_before = errors;
    cut_register  = 5'(10 + cut_bit % 8);
    next_register = 5'(20 + cut_bit % 8);
    cut_value     = random_word()[15:0];
    next_value    = random_word()[15:0];
    if (cut_read) u_mdio_phy.registers[cut_register] = cut_value;
    else if (u_mdio_phy.registers[cut_register] == cut_value) cut_value = ~cut_value;
    if (next_read) u_mdio_phy.registers[next_register] = next_value;
    transactions = u_mdio_phy.transactions;

    // Cut command
    host_cycle();
    mdio_read       = cut_read;
    mdio_phy        = PHY_ADDRESS;
    mdio_register   = cut_register;
    mdio_write_data = cut_value;
    mdio_start      = 1'b1;
    host_cycle();
    mdio_start = 1'b0;
    repeat (cut_bit) @(posedge mdc);
    host_cycle();
    host_reset(reset_cycles);

    // Command in the first cycle after the reset
    frame_running    = mdio_frame_open();
    data_after_reset = mdio_read_data;
    mdio_read        = next_read;
    mdio_register    = next_register;
    mdio_write_data  = next_value;
    mdio_start       = 1'b1;
    host_cycle();
    mdio_start = 1'b0;
    if (frame_running && !mdio_busy) fail($sformatf("%s: mdio_busy low after a command while the frame runs", what));

    // The PHY counts a frame at its last bit
    cycles = 0;
    while (u_mdio_phy.transactions < transactions + 1 && cycles < 2 * MDC_CYCLES * 2 * int'(mdio_divider)) begin
      host_cycle();
      cycles++;
    end
    if (u_mdio_phy.transactions < transactions + 1)
      fail($sformatf("%s: the PHY never saw the whole frame", what));
    else if (!cut_read && u_mdio_phy.registers[cut_register] != cut_value)
      fail($sformatf("%s: PHY register %0d is 0x%04x, expected 0x%04x", what, cut_register,
                     u_mdio_phy.registers[cut_register], cut_value));

    // A held command starts within two MDC periods of the end of the frame
    repeat (4 * int'(mdio_divider)) host_cycle();
    cycles = 0;
    while (mdio_busy && cycles < MDC_CYCLES * 2 * int'(mdio_divider) + 200) begin
      host_cycle();
      cycles++;
    end
    if (mdio_busy) fail($sformatf("%s: mdio_busy stuck", what));
    repeat (4) host_cycle();
    if (cut_read && !next_read && mdio_read_data != data_after_reset)
      fail($sformatf("%s: mdio_read_data changed to 0x%04x by the cut read", what, mdio_read_data));
    if (u_mdio_phy.transactions == transactions + 1) begin
      mdio_access(next_read, PHY_ADDRESS, next_register, next_value, result);
    end else if (u_mdio_phy.transactions == transactions + 2) begin
      if (u_mdio_phy.last_read != next_read || u_mdio_phy.last_register != next_register ||
          (!next_read && u_mdio_phy.last_data != next_value))
        fail($sformatf("%s: the PHY saw read %0d register %0d data 0x%04x for the held command", what,
                       u_mdio_phy.last_read, u_mdio_phy.last_register, u_mdio_phy.last_data));
      result = mdio_read_data;
    end else begin
      fail($sformatf("%s: the PHY saw %0d frames for two commands", what, u_mdio_phy.transactions - transactions));
      result = next_value;
    end
    if (next_read && result != next_value)
      fail($sformatf("%s: read after the reset gave 0x%04x, expected 0x%04x", what, result, next_value));
    if (!next_read && u_mdio_phy.registers[next_register] != next_value)
      fail($sformatf("%s: write after the reset left 0x%04x in register %0d", what,
                     u_mdio_phy.registers[next_register], next_register));

    // Later phases need a PHY that waits for a preamble again
    if (errors != errors_before) begin
      repeat (2 * MDC_CYCLES * 2 * int'(mdio_divider)) host_cycle();
      mdio_restart = 1'b1;
      #1000 mdio_restart = 1'b0;
      mdio_edges_left = 0;
    end
  endtask

  // TEST SEQUENCE
  int seed;
  int ppm;

  initial begin
    bytes_t      frame;
    int          length;
    int          position;
    int          lengths [$];
    logic [15:0] value;
    logic [15:0] result;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("ppm=%d", ppm)) ppm = 200;
    random_seed(seed);
    rx_period = 8000.0 / (1.0 + ppm * 1.0e-6);
    $display("seed %0d, RXC %0d ppm from clk_host", seed, ppm);

    // POWER-ON
    repeat (20) rx_cycle();
    rst_power_rx = 1'b0;
    rst_rx       = 1'b0;
    repeat (10) host_cycle();
    power_request = 1'b0;
    repeat (4) host_cycle();
    if (rx_frames_count != 0 || rx_fcs_errors_count != 0 || rx_dropped_count != 0 || rx_discarded_count != 0)
      fail("receive counters not zero after power-on");
    check_status();
    check_phy_reset("power-on reset", 1);
    end_phase();

    // NORMAL TRAFFIC
    start_phase("traffic");
    ready_percent = 80;
    gap_extra = 20;
    lengths = '{14, 42, 59, 60, 61, 100, 1514, 1513, 1, 300};
    for (int i = 0; i < 10; i++) lengths.push_back(random_range(14, 1514));
    foreach (lengths[i]) transmit(random_frame(lengths[i]), i % 3 == 0 ? random_range(0, 40) : 0);
    lengths = '{60, 61, 1514, 1513, 64};
    for (int i = 0; i < 40; i++) lengths.push_back(random_range(60, 1514));
    foreach (lengths[i]) begin
      wait_receive_room(lengths[i]);
      receive(random_frame(lengths[i]), GOOD);
    end
    drain();
    check_counters();
    end_phase();

    // MINIMUM FRAMES AT LINE RATE
    // 64-byte frames with 8 bytes of preamble and 12 bytes of gap, RXC 100 ppm fast. The FIFO
    // returns the space of a frame one byte per cycle after its last byte is read, which must
    // keep up with 84 byte times per frame.
    start_phase("minimum frames at line rate");
    rx_period = 8000.0 / (1.0 + 100.0e-6);
    ready_percent = 100;
    gap_extra = 0;
    length = frames_delivered;
    for (int i = 0; i < 250; i++) receive(random_frame(60), GOOD);
    drain();
    check_counters();
    if (frames_delivered - length != 250)
      fail($sformatf("%0d of 250 minimum frames delivered", frames_delivered - length));
    rx_period = 8000.0 / (1.0 + ppm * 1.0e-6);
    end_phase();

    // FRAMES WITH FAULTS
    start_phase("faults");
    for (int i = 0; i < 15; i++) begin
      length = random_range(60, 1514);
      wait_receive_room(2 * 1514);
      case (i % 5)
        0: receive(random_frame(length), BAD_FCS);
        1: receive(random_frame(length), RX_ER, random_range(8, length + 11));
        2: receive(random_frame(i == 2 ? 59 : random_range(1, 58)), RUNT);
        3: receive(random_frame(i == 3 ? 1515 : random_range(1516, 2000)), GIANT);
        default: receive(random_frame(length), RX_ER, length + 11);
      endcase
      receive(random_frame(random_range(60, 1514)), GOOD);
    end
    drain();
    receive(random_frame(5000), GIANT);
    receive(random_frame(1514), GOOD);
    drain();
    check_counters();
    end_phase();

    // FULL RECEIVE FIFO
    start_phase("full FIFO");
    ready_hold = 1'b1;
    length = frames_delivered;
    receive(random_frame(1514), GOOD);
    receive(random_frame(1514), GOOD);
    receive(random_frame(1514), DROPPED);
    receive(random_frame(1000), GOOD);
    receive(random_frame(100), DROPPED);
    drain(1'b0);
    if (frames_delivered != length) fail("frames delivered while rx_ready was low");
    if (!rx_valid) fail("rx_valid low with frames in the FIFO");
    check_counters_partial();
    ready_hold = 1'b0;
    ready_percent = 60;
    wait_receive_room(1514);
    receive(random_frame(1514), GOOD);
    drain();
    check_counters();
    end_phase();

    // RXC STOPS IN MID-FRAME
    start_phase("RXC stop");
    ready_percent = 90;
    for (int i = 0; i < 8; i++) begin
      ready_hold = i % 2 == 0;
      receive(random_frame(random_range(60, 600)), GOOD);
      receive(random_frame(random_range(60, 600)), GOOD);
      length = random_range(60, 1514);
      position = random_range(14, length + 11);
      receive(random_frame(length), CUT, position);
      wait (rxc_stopped);
      #(600000);
      rst_rx = 1'b1;
      ready_hold = 1'b0;
      wait_delivered(50000);
      #(random_range(200, 2000) * 1000);
      rxc_stopped = 1'b0;
      repeat (random_range(3, 12)) rx_cycle();
      rst_rx = 1'b0;
      if (i % 2 == 1) first_cycle_frame(random_range(60, 1514));
      receive(random_frame(random_range(60, 1514)), GOOD);
      drain();
      check_counters();
    end
    end_phase();

    // RECEIVE RESET
    start_phase("receive reset");
    for (int i = 0; i < 4; i++) begin
      length = random_range(100, 1514);
      position = random_range(14, length + 10);
      receive(random_frame(length), RESET);
      wait (frame_symbols >= position);
      rx_cycle();
      rst_rx = 1'b1;
      while (receive_symbols.size() > 0 || frame_symbols > 0) rx_cycle();
      repeat (random_range(0, 6)) rx_cycle();
      rx_cycle();
      rst_rx = 1'b0;
      if (i >= 2) first_cycle_frame(random_range(60, 1514));
      drain();
      check_counters();
    end
    for (int i = 0; i < 3; i++) begin
      rx_cycle();
      rst_rx = 1'b1;
      repeat (random_range(1, 8)) rx_cycle();
      rst_rx = 1'b0;
      first_cycle_frame(i == 0 ? 60 : i == 1 ? 1514 : random_range(61, 1513));
      drain();
      check_counters();
    end
    end_phase();

    // HOST RESET
    start_phase("host reset");
    ready_percent = 100;
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 4; j++) begin
        length = random_range(j == 0 ? 1000 : 60, 1514);
        wait_receive_room(length);
        receive(random_frame(length), GOOD);
      end
      while (!tx_idle || transmit_active || transmit_jobs.size() > 0 || transmit_in_flight) host_cycle();
      while (receive_expected.size() == 0 || delivered.size() < 2 ||
             delivered.size() > receive_expected[0].size() - 10)
        host_cycle();
      host_cycle();
      host_reset_request = 1'b1;
      host_cycle();
      if (i % 2 == 1) transmit(random_frame(random_range(14, 1514)), 0);
      repeat (random_range(1, 20)) host_cycle();
      host_reset_request = 1'b0;
      host_cycle();
      if (i == 4) begin
        mdio_read     = 1'b1;
        mdio_phy      = PHY_ADDRESS;
        mdio_register = 5'd2;
        mdio_start    = 1'b1;
        host_cycle();
        mdio_start = 1'b0;
        host_cycle();
        if (!mdio_busy) fail("MDIO command in the first cycle after a host reset not taken");
        while (mdio_busy) host_cycle();
        if (mdio_read_data != phy_default(2))
          fail($sformatf("MDIO read after a host reset gave 0x%04x", mdio_read_data));
      end
      receive(random_frame(random_range(60, 1514)), GOOD);
      drain();
      check_counters();
    end
    if (host_resets_in_frame < 5)
      fail($sformatf("only %0d of 6 host resets came in mid-frame", host_resets_in_frame));
    end_phase();

    // MDIO AND PHY RESET
    start_phase("MDIO");
    value = random_word()[15:0];
    mdio_access(1'b0, PHY_ADDRESS, 5'd4, value, result);
    if (u_mdio_phy.registers[4] != value) fail("MDIO write did not reach the PHY register");
    mdio_check_read(PHY_ADDRESS, 5'd4, value);
    mdio_check_read(PHY_ADDRESS, 5'd2, phy_default(2));
    mdio_check_read(5'd7, 5'd4, 16'hFFFF);
    mdio_access(1'b0, 5'd7, 5'd5, 16'h1234, result);
    if (u_mdio_phy.registers[5] != phy_default(5)) fail("write to another PHY address changed the PHY");
    mdio_divider = 8'd40;
    value = random_word()[15:0];
    mdio_access(1'b0, PHY_ADDRESS, 5'd31, value, result);
    mdio_check_read(PHY_ADDRESS, 5'd31, value);
    mdio_check_read(PHY_ADDRESS, 5'd0, phy_default(0));
    mdio_divider = 8'd25;

    value = random_word()[15:0];
    mdio_access(1'b0, PHY_ADDRESS, 5'd9, value, result);
    host_cycle();
    phy_reset_command = 1'b1;
    host_cycle();
    phy_reset_command = 1'b0;
    repeat (3) host_cycle();
    if (phy_reset_n) fail("phy_reset_n not low 3 cycles after the command");
    check_phy_reset("command", 2);
    mdio_check_read(PHY_ADDRESS, 5'd9, phy_default(9));
    end_phase();

    // MDIO ACROSS A HOST RESET
    // Writes and reads cut at every part of the frame, by resets shorter and longer than the
    // rest of the frame, with a command in the first cycle after each reset.
    start_phase("MDIO across host reset");
    mdio_host_reset(1'b0, 5, 10, 1'b0);
    mdio_host_reset(1'b0, 33, 40, 1'b1);
    mdio_host_reset(1'b0, 40, 3, 1'b0);
    mdio_host_reset(1'b0, 50, 200, 1'b1);
    mdio_host_reset(1'b1, 20, 40, 1'b0);
    mdio_host_reset(1'b1, 46, 8, 1'b0);
    mdio_host_reset(1'b1, 58, 30, 1'b1);
    mdio_host_reset(1'b0, 60, 4000, 1'b0);
    mdio_host_reset(1'b1, 47, 4000, 1'b1);
    end_phase();

    // IN-BAND STATUS
    start_phase("in-band status");
    status_link = 1'b0;
    check_status();
    status_link = 1'b1;
    status_speed = 2'b01;
    status_duplex = 1'b0;
    check_status();
    status_speed = 2'b10;
    status_duplex = 1'b1;
    check_status();
    receive(random_frame(200), GOOD);
    drain();
    check_counters();
    end_phase();

    // POWER-ON AGAIN
    // A frame left in the FIFO is lost and every counter starts from zero.
    start_phase("second power-on");
    ready_hold = 1'b1;
    receive(random_frame(300), GOOD);
    drain(1'b0);
    power_request = 1'b1;
    rx_cycle();
    rst_power_rx = 1'b1;
    rst_rx       = 1'b1;
    repeat (20) rx_cycle();
    rst_power_rx = 1'b0;
    rst_rx       = 1'b0;
    receive_expected.delete();
    expect_frames = 0;
    expect_fcs_errors = 0;
    expect_dropped = 0;
    expect_discarded = 0;
    host_cycle();
    power_request = 1'b0;
    ready_hold = 1'b0;
    check_phy_reset("second power-on reset", 3);
    if (rx_valid) fail("rx_valid after power-on");
    repeat (100) host_cycle();
    check_counters();
    receive(random_frame(random_range(60, 1514)), GOOD);
    drain();
    check_counters();
    end_phase();

    if (u_tx_phy.shortest_gap < 12) fail("transmit gap below 12 bytes");
    if (release_due_ticks < 1000) fail($sformatf("release due on %0d edges only", release_due_ticks));
    if (errors == 0)
      $display("PASS eth_link: %0d frames received, %0d sent, shortest transmit gap %0d bytes",
               frames_delivered, transmit_checked, u_tx_phy.shortest_gap);
    else
      $display("FAIL eth_link: %0d errors", errors);
    $finish;
  end

  // SEQUENCE TASKS
  // Counters of a phase whose FIFO is still held full by rx_ready.
  task automatic check_counters_partial();
    if (rx_frames_count != 32'(expect_frames))
      fail($sformatf("rx_frames_count %0d, expected %0d", rx_frames_count, expect_frames));
    if (rx_dropped_count != 32'(expect_dropped))
      fail($sformatf("rx_dropped_count %0d, expected %0d", rx_dropped_count, expect_dropped));
  endtask

  task automatic wait_delivered(input int cycles);
    int count;
    count = 0;
    while (receive_expected.size() > 0 && count < cycles) begin
      host_cycle();
      count++;
    end
    if (receive_expected.size() > 0) fail("earlier frames not delivered while RXC was stopped");
  endtask

  // Called on the clk_rx edge that releases rst_rx. The first preamble byte is centred on the next
  // RXC edge, the first clk_rx cycle out of reset.
  task automatic first_cycle_frame(input int length);
    realtime released;
    released = $realtime;
    receive(random_frame(length), GOOD, -1, 1'b1);
    rx_cycle();
    if ($realtime - released > rx_period + 2.0 || $realtime - released < rx_period - 2.0 ||
        first_symbol_rise + INSERTION_PS > $realtime + 2.0 || first_symbol_rise + INSERTION_PS < $realtime - 2.0)
      fail($sformatf("first byte centred at %0t, first clk_rx cycle at %0t", first_symbol_rise, $realtime));
  endtask

  // TIME-OUT
  initial begin
    #(20ms);
    fail("time-out");
    $display("FAIL eth_link: time-out");
    $finish;
  end

endmodule

