// Clause-22 MDIO master and the PHY reset timer.
module ofu_mdio #(
  parameter int PHY_RESET_CYCLES = 1500000    // 12 ms of clk_host
) (
  input  logic        clk_host,
  input  logic        rst_host,
  input  logic        rst_power,

  // COMMAND
  input  logic        mdio_start,             // one cycle, ignored while busy
  input  logic        mdio_read,
  input  logic [4:0]  mdio_phy,
  input  logic [4:0]  mdio_register,
  input  logic [15:0] mdio_write_data,
  input  logic [7:0]  mdio_divider,           // MDC half period in clk_host cycles, at least 2
  output logic        mdio_busy      = 1'b0,
  output logic [15:0] mdio_read_data = '0,

  // PHY RESET
  input  logic        phy_reset_command,      // one cycle
  output logic        phy_reset_n    = 1'b0,

  // PINS, MDIO THROUGH THE BIDIRECTIONAL BUFFER OF THE TOP LEVEL
  output logic        mdc            = 1'b0,
  output logic        mdio_out       = 1'b1,
  output logic        mdio_enable    = 1'b0,
  input  logic        mdio_in
);

  // The frame is followed by one released bit, so that the PHY has let go of MDIO after the
  // last read bit before the next command can drive it.
  localparam int FRAME_BITS      = 65;
  localparam int TURNAROUND_BIT  = 46;        // first bit that the master releases on a read
  localparam int DATA_BIT        = 48;
  localparam int IDLE_BIT        = 64;
  localparam int RESET_BITS      = $clog2(PHY_RESET_CYCLES + 1);

  // INPUT SYNCHRONIZER
  logic mdio_sampled;

  sync_level u_mdio_sync (.clk (clk_host), .d (mdio_in), .q (mdio_sampled));

  // COMMAND
  // An accepted command is held in its own flops and enters the frame in the next cycle, so no
  // decision of a running frame shares a LUT with the command lines of the register block. The
  // first half period is loaded one count short, which keeps MDC and the pins on the cycles that
  // a direct load would give.
  logic        accept;
  logic        load = 1'b0;                 // first busy cycle
  logic        read;
  logic [4:0]  command_phy;
  logic [4:0]  command_register;
  logic [15:0] command_data;
  logic [7:0]  first_count;
  logic        first_end;
  logic [7:0]  reload_count;
  logic        keep_result;                 // no host reset since the frame started

  assign accept = !mdio_busy && !rst_host && mdio_start;

  always_ff @(posedge clk_host) begin
    load <= accept && !rst_power;

    if (accept) begin
      read             <= mdio_read;
      command_phy      <= mdio_phy;
      command_register <= mdio_register;
      command_data     <= mdio_read ? 16'h0000 : mdio_write_data;
      first_count      <= mdio_divider - 8'd2;
      first_end        <= mdio_divider == 8'd2;
      reload_count     <= mdio_divider - 8'd1;
    end

    if (accept)                      keep_result <= 1'b1;
    else if (mdio_busy && rst_host)  keep_result <= 1'b0;
  end

  // FRAME
  // MDIO changes with the falling edge of MDC. Read bits are taken one cycle before the rising
  // edge from the synchronizer, so the pin is sampled three cycles (24 ns) before that edge.
  // The flags of the next bit are decoded when bit_index moves, because with a divider of 2 the
  // first read sample follows a falling edge by one cycle.
  logic [FRAME_BITS-1:0] frame;
  logic [7:0]            half_count;
  logic [6:0]            bit_index;
  logic                  running     = 1'b0;
  logic                  half_end    = 1'b0;    // half_count is zero in a running frame
  logic                  last_bit    = 1'b0;
  logic                  enable_next = 1'b0;    // mdio_enable after the next shift
  logic                  data_window = 1'b0;    // a read data bit
  logic [15:0]           read_shift;
  logic                  falling;
  logic                  shift;
  logic                  finish;

  assign falling = half_end && mdc;
  assign shift   = falling && !last_bit;
  assign finish  = falling && last_bit;

  always_ff @(posedge clk_host) begin
    running  <= !rst_power && (load || (running && !finish));
    half_end <= !rst_power && (load ? first_end : running && !half_end && half_count == 8'd1);

    if (load)          half_count <= first_count;
    else if (half_end) half_count <= reload_count;
    else               half_count <= half_count - 1'b1;

    if (load) begin
      frame       <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, command_phy, command_register, 2'b10,
                      command_data, 1'b1};
      bit_index   <= '0;
      last_bit    <= 1'b0;
      enable_next <= 1'b1;
      data_window <= 1'b0;
    end else if (shift) begin
      frame       <= frame << 1;
      bit_index   <= bit_index + 1'b1;
      last_bit    <= bit_index == 7'(FRAME_BITS - 2);
      enable_next <= !(read && bit_index >= 7'(TURNAROUND_BIT - 2)) && bit_index != 7'(IDLE_BIT - 2);
      data_window <= read && bit_index >= 7'(DATA_BIT - 1) && bit_index < 7'(IDLE_BIT - 1);
    end

    if (running && !mdc && half_count == 8'd1 && data_window)
      read_shift <= {read_shift[14:0], mdio_sampled};
  end

  // PORTS
  // A host reset does not stop a running frame, because a PHY that is cut in a write may take
  // the next preamble as data. The frame runs to its end, and a read result is dropped.
  // mdio_out is high whenever no frame runs, so a command does not set it.
  always_ff @(posedge clk_host) begin
    if (rst_power) begin
      mdio_busy      <= 1'b0;
      mdc            <= 1'b0;
      mdio_enable    <= 1'b0;
      mdio_out       <= 1'b1;
      mdio_read_data <= '0;
    end else begin
      if (accept) begin
        mdio_busy   <= 1'b1;
        mdio_enable <= 1'b1;
      end

      if (half_end) mdc <= !mdc;

      if (shift) begin
        mdio_out    <= frame[FRAME_BITS-2];
        mdio_enable <= enable_next;
      end

      if (finish) begin
        mdio_busy   <= 1'b0;
        mdio_enable <= 1'b0;
        mdio_out    <= 1'b1;
      end

      if (rst_host)                           mdio_read_data <= '0;
      else if (finish && read && keep_result) mdio_read_data <= read_shift;
    end
  end

  // PHY RESET
  logic [RESET_BITS-1:0] reset_count = RESET_BITS'(PHY_RESET_CYCLES);

  always_ff @(posedge clk_host) begin
    if (rst_power || phy_reset_command) reset_count <= RESET_BITS'(PHY_RESET_CYCLES);
    else if (reset_count != '0)         reset_count <= reset_count - 1'b1;
    phy_reset_n <= reset_count == '0 && !rst_power && !phy_reset_command;
  end

endmodule
