// Gigabit Ethernet PHY on RGMII in delay mode, with a clause-22 MDIO register file.
`timescale 1ps/1ps

module ofu_tb_rgmii_phy
  import ofu_tb_net_pkg::*;
(
  // TOWARDS THE UNIT
  output logic       rgmii_rxc,
  output logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd,
  input  wire        rgmii_txc,
  input  wire        rgmii_tx_ctl,
  input  wire  [3:0] rgmii_txd,

  // MANAGEMENT
  input  wire        mdc,
  inout  wire        mdio,
  input  wire        phy_reset_n
);

  localparam real NOMINAL_HALF_PS = 4000.0;
  localparam int  SETUP_HOLD_PS   = 1000;     // RGMII 2.0 receiver window at the PHY
  localparam int  MDIO_DRIVE_PS   = 300000;   // PHY output delay after MDC rises
  localparam int  MDIO_WINDOW_PS  = 10000;    // setup and hold at the PHY
  localparam int  MDC_PERIOD_PS   = 400000;

  // SETTINGS
  real rx_ppm        = 0.0;
  bit  link_up       = 1'b1;              // in-band status sent between frames
  bit  full_duplex   = 1'b1;
  int  phy_address   = 1;
  int  quiet         = 0;                 // 1 turns off the frame log

  // STATUS
  int  errors             = 0;
  int  frames_sent        = 0;            // towards the unit, whole
  int  frames_cut         = 0;            // towards the unit, with a clock stop inside
  int  frames_dropped     = 0;            // towards the unit, dropped while the link was down
  int  frames_received    = 0;            // from the unit, good
  int  frames_bad         = 0;            // from the unit, any fault
  int  frames_while_down  = 0;            // from the unit while the link was down
  int  gap_violations     = 0;
  int  tx_error_symbols   = 0;
  longint worst_setup_ps  = 1000000;
  longint worst_hold_ps   = 1000000;
  int  reset_pulses       = 0;
  longint last_reset_ps   = 0;

  function automatic void report_error(input string message);
    errors++;
    if (errors <= 20) $display("ERROR [%0t] phy: %s", $time, message);
  endfunction

  // RECEIVE SIDE OF THE UNIT
  // Each queued job is a whole frame from the first preamble byte to the last FCS byte.
  // A job may stop RXC after a given byte and continue the same bytes afterwards, or
  // abandon the rest, which is what a cable or PHY fault can do.
  bytes_t jobs [$];
  int     job_stop_after [$];             // byte count before the stop, -1 for none
  longint job_stop_ps [$];
  bit     job_abandon [$];
  longint last_job_start_ps = 0;
  int     jobs_started = 0;
  longint last_job_end_ps = 0;

  function automatic void send_frame(input bytes_t frame, input bit bad_fcs = 1'b0, input int stop_after = -1,
                                     input longint stop_ps = 0, input bit abandon = 1'b0);
    bytes_t wire_bytes;
    logic [31:0] fcs;
    if (!link_up) begin
      frames_dropped++;
      return;
    end
    while (frame.size() < MIN_FRAME - 4) frame.push_back(8'h00);
    for (int i = 0; i < 7; i++) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (frame[i]) wire_bytes.push_back(frame[i]);
    fcs = crc32(frame, 0, frame.size());
    if (bad_fcs) fcs ^= 32'h0000_0100;
    for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8 * i +: 8]);
    jobs.push_back(wire_bytes);
    job_stop_after.push_back(stop_after);
    job_stop_ps.push_back(stop_ps);
    job_abandon.push_back(abandon);
  endfunction

  function automatic int pending_jobs();
    return jobs.size();
  endfunction

  // RXC
  // Edge times are kept as reals so that an offset of a few ppm accumulates exactly.
  real    edge_at = 20000.0;
  bit     clock_hold = 1'b0;
  longint clock_hold_ps = 0;

  initial begin
    rgmii_rxc    = 1'b0;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd    = 4'h0;
  end

  task automatic wait_until(input real at);
    longint target;
    target = longint'(at);
    if (target > $time) #(target - $time);
  endtask

  function automatic logic [3:0] status_nibble();
    return {full_duplex, 2'b10, link_up};
  endfunction

  // Stops RXC for the given time after the current cycle, outside any frame.
  task automatic stop_clock(input longint length_ps);
    clock_hold_ps = length_ps;
    clock_hold    = 1'b1;
    wait (!clock_hold);
  endtask

  initial begin : receive_driver
    bytes_t current;
    int     position;
    int     gap;
    int     stop_after;
    longint stop_ps;
    bit     abandon;
    logic [7:0] value;
    bit     valid;
    position = -1;
    gap = 12;
    forever begin
      // NEXT SYMBOL
      if (position < 0 && gap >= 12 && jobs.size() > 0) begin
        current    = jobs.pop_front();
        stop_after = job_stop_after.pop_front();
        stop_ps    = job_stop_ps.pop_front();
        abandon    = job_abandon.pop_front();
        position   = 0;
        jobs_started++;
        last_job_start_ps = $time;
        if (!link_up) begin
          frames_dropped++;
          position = -1;
        end
      end
      if (position >= 0) begin
        valid = 1'b1;
        value = current[position];
        position++;
        gap = 0;
      end else begin
        valid = 1'b0;
        value = {status_nibble(), status_nibble()};
        gap++;
      end

      // ONE CLOCK CYCLE, DATA 2 NS BEFORE EACH EDGE
      wait_until(edge_at - 2000.0);
      rgmii_rxd    = value[3:0];
      rgmii_rx_ctl = valid;
      wait_until(edge_at);
      rgmii_rxc = 1'b1;
      edge_at += NOMINAL_HALF_PS / (1.0 + rx_ppm * 1.0e-6);
      wait_until(edge_at - 2000.0);
      rgmii_rxd    = value[7:4];
      rgmii_rx_ctl = valid;
      wait_until(edge_at);
      rgmii_rxc = 1'b0;
      edge_at += NOMINAL_HALF_PS / (1.0 + rx_ppm * 1.0e-6);

      // END OF A FRAME OR A CLOCK STOP INSIDE IT
      if (position >= 0 && position == stop_after) begin
        frames_cut++;
        if (!quiet) $display("[%0t] phy: RXC stopped for %0d ps after byte %0d of a frame", $time, stop_ps,
                             position);
        #(stop_ps);
        edge_at = real'($time) + 2000.0 + NOMINAL_HALF_PS;
        if (abandon) position = current.size();
      end
      if (position >= current.size() && position >= 0) begin
        if (stop_after < 0 || stop_after >= current.size()) frames_sent++;
        position = -1;
        last_job_end_ps = $time;
      end
      if (position < 0 && clock_hold) begin
        #(clock_hold_ps);
        edge_at = real'($time) + 2000.0 + NOMINAL_HALF_PS;
        clock_hold = 1'b0;
      end
    end
  end

  // TRANSMIT SIDE OF THE UNIT
  // The unit launches data on clk_host and TXC on a 90-degree copy, so every TXC edge
  // sits inside the data window. Bytes are taken on both edges, low nibble on the rising one.
  bytes_t received [$];                   // from destination MAC to the last payload byte
  longint received_end_ps [$];
  int     received_count = 0;
  bytes_t tx_current;
  logic [3:0] tx_low;
  logic   tx_enable;
  int     tx_idle_cycles = 1000;
  longint tx_last_change = 0;
  longint tx_last_edge = 0;
  bit     tx_clock_seen = 1'b0;

  always @(rgmii_txd or rgmii_tx_ctl) begin
    if (tx_clock_seen && $time - tx_last_edge < worst_hold_ps) worst_hold_ps = $time - tx_last_edge;
    tx_last_change = $time;
  end

  function automatic void check_setup();
    if (tx_clock_seen && $time - tx_last_change < worst_setup_ps) worst_setup_ps = $time - tx_last_change;
    tx_last_edge = $time;
    tx_clock_seen = 1'b1;
  endfunction

  always @(posedge rgmii_txc) begin
    check_setup();
    tx_low    = rgmii_txd;
    tx_enable = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    check_setup();
    if (tx_enable) begin
      tx_current.push_back({rgmii_txd, tx_low});
      if (rgmii_tx_ctl != tx_enable) tx_error_symbols++;
    end else if (tx_current.size() > 0) begin
      finish_transmit_frame();
    end else begin
      tx_idle_cycles++;
    end
  end

  function automatic void finish_transmit_frame();
    bytes_t frame;
    int size;
    bit good;
    logic [31:0] fcs;
    good = 1'b1;
    size = tx_current.size();
    if (tx_idle_cycles < 12) begin
      gap_violations++;
      report_error($sformatf("inter-frame gap of %0d bytes", tx_idle_cycles));
    end
    if (size < 8 + MIN_FRAME || size > 8 + MAX_FRAME) begin
      good = 1'b0;
      report_error($sformatf("frame of %0d bytes with preamble", size));
    end else begin
      for (int i = 0; i < 7; i++) if (tx_current[i] != 8'h55) good = 1'b0;
      if (tx_current[7] != 8'hD5) good = 1'b0;
      if (!good) report_error("bad preamble or SFD");
      frame = slice(tx_current, 8, size - 12);
      fcs = crc32(frame, 0, frame.size());
      if ({tx_current[size - 1], tx_current[size - 2], tx_current[size - 3], tx_current[size - 4]} != fcs) begin
        good = 1'b0;
        report_error("bad FCS on a frame from the unit");
      end
    end
    tx_current.delete();
    tx_idle_cycles = 1;
    if (!good) begin
      frames_bad++;
    end else if (!link_up) begin
      frames_while_down++;
      report_error("frame from the unit while the link is down");
    end else begin
      frames_received++;
      received.push_back(frame);
      received_end_ps.push_back($time);
      received_count++;
    end
  endfunction

  // MDIO
  logic [15:0] registers [32];
  int     mdio_reads = 0, mdio_writes = 0;
  bit     mdio_drive = 1'b0;
  bit     mdio_value = 1'b1;
  longint mdio_last_change = 0;
  longint mdc_last_rise = 0;
  longint mdc_shortest = 1000000000;

  assign mdio = mdio_drive ? mdio_value : 1'bz;

  function automatic void reset_registers();
    for (int r = 0; r < 32; r++) registers[r] = 16'h0000;
    registers[0] = 16'h1140;
    registers[1] = 16'h796D;
    registers[2] = 16'h0022;
    registers[3] = 16'h1622;
  endfunction

  initial reset_registers();

  always @(negedge phy_reset_n) begin
    reset_pulses++;
    last_reset_ps = $time;
    reset_registers();
  end

  always @(mdio) if (!mdio_drive) mdio_last_change = $time;

  // Clause 22 frame after the preamble: ST 01, OP, PHYAD, REGAD, TA, 16 data bits. bit_count
  // numbers the bits from the 0 of ST, so the data bits are 17 to 32.
  int   ones = 0;
  int   bit_count = -1;
  logic [12:0] header;
  logic [15:0] data_in;
  bit   reading;
  bit   addressed;

  task automatic drive_later(input bit value, input bit enable);
    #(MDIO_DRIVE_PS);
    mdio_value = value;
    mdio_drive = enable;
  endtask

  always @(posedge mdc) begin
    bit sample;
    if (mdc_last_rise != 0 && $time - mdc_last_rise < mdc_shortest) mdc_shortest = $time - mdc_last_rise;
    mdc_last_rise = $time;
    sample = (mdio === 1'b0) ? 1'b0 : 1'b1;
    if (!mdio_drive && $time - mdio_last_change < MDIO_WINDOW_PS)
      report_error($sformatf("MDIO changed %0d ps before MDC rose", $time - mdio_last_change));
    if (bit_count < 0) begin
      if (sample) begin
        ones++;
      end else begin
        if (ones >= 32) begin
          bit_count = 1;
          header = '0;
        end
        ones = 0;
      end
    end else begin
      bit_count++;
      if (bit_count <= 14) header = {header[11:0], sample};
      if (bit_count == 14) begin
        reading   = (header[11:10] == 2'b10);
        addressed = (int'(header[9:5]) == phy_address);
        if (!header[12] || (header[11:10] != 2'b10 && header[11:10] != 2'b01))
          report_error($sformatf("bad MDIO start or opcode %b", header[12:10]));
      end
      if (reading && addressed) begin
        if (bit_count == 15) fork drive_later(1'b0, 1'b1); join_none
        else if (bit_count >= 16 && bit_count <= 31)
          fork drive_later(registers[header[4:0]][31 - bit_count], 1'b1); join_none
        else if (bit_count == 32) fork drive_later(1'b1, 1'b0); join_none
      end
      if (bit_count >= 17) data_in = {data_in[14:0], sample};
      if (bit_count == 32) begin
        if (addressed && reading) mdio_reads++;
        if (addressed && !reading) begin
          mdio_writes++;
          registers[header[4:0]] = data_in;
        end
        bit_count = -1;
        ones = 0;
      end
    end
  end

  always @(negedge mdc) begin
    if (!mdio_drive && mdc_last_rise != 0 && mdio_last_change > mdc_last_rise
        && mdio_last_change - mdc_last_rise < MDIO_WINDOW_PS)
      report_error("MDIO changed within the hold time after MDC rose");
  end

  // REPORT
  task automatic report();
    $display("phy: %0d frames sent (%0d cut, %0d dropped while down), %0d received, %0d bad, %0d while down",
             frames_sent, frames_cut, frames_dropped, frames_received, frames_bad, frames_while_down);
    $display("phy: worst TXC setup %0d ps, hold %0d ps, %0d gap violations, %0d error symbols",
             tx_clock_seen ? worst_setup_ps : 0, tx_clock_seen ? worst_hold_ps : 0, gap_violations,
             tx_error_symbols);
    $display("phy: MDIO %0d reads, %0d writes, shortest MDC period %0d ps, %0d reset pulses",
             mdio_reads, mdio_writes, (mdc_shortest == 1000000000) ? 0 : mdc_shortest, reset_pulses);
  endtask

  function automatic int final_errors();
    int count;
    count = errors;
    if (frames_received > 0 && (worst_setup_ps < SETUP_HOLD_PS || worst_hold_ps < SETUP_HOLD_PS)) begin
      $display("ERROR phy: TXC setup %0d ps or hold %0d ps under %0d ps", worst_setup_ps, worst_hold_ps,
               SETUP_HOLD_PS);
      count++;
    end
    if (mdio_reads + mdio_writes > 0 && mdc_shortest < MDC_PERIOD_PS) begin
      $display("ERROR phy: MDC period %0d ps under %0d ps", mdc_shortest, MDC_PERIOD_PS);
      count++;
    end
    if (tx_error_symbols > 0) count++;
    return count;
  endfunction

endmodule
