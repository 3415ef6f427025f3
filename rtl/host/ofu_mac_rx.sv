// Ethernet receive MAC: SFD search, FCS and length checks, receive FIFO writes and the receive counters.
module ofu_mac_rx (
  input  logic        clk_rx,
  input  logic        rst_rx,
  input  logic        rst_power_rx,

  // BYTES FROM THE PINS
  input  logic        rx_enable,
  input  logic        rx_error,
  input  logic [7:0]  rx_byte,

  // RECEIVE FIFO WRITE SIDE
  output logic        write_enable = 1'b0,
  output logic [7:0]  write_data   = '0,
  output logic        write_last   = 1'b0,
  output logic        frame_commit = 1'b0,
  output logic        frame_abort  = 1'b0,
  input  logic        frame_overflow,

  // COUNTERS
  output logic [31:0] rx_frames_count     = '0,
  output logic [31:0] rx_fcs_errors_count = '0,
  output logic [31:0] rx_dropped_count    = '0,
  output logic [31:0] rx_discarded_count  = '0
);

  localparam logic [7:0]  PREAMBLE     = 8'h55;
  localparam logic [7:0]  SFD          = 8'hD5;
  localparam logic [31:0] CRC_RESIDUE  = 32'hDEBB20E3;   // reflected register after a good FCS
  localparam int          MIN_LENGTH   = 64;
  localparam int          MAX_LENGTH   = 1518;
  localparam int          FCS_BYTES    = 4;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return next;
  endfunction

  typedef enum logic [1:0] {
    HUNT  = 2'd0,
    FRAME = 2'd1,
    DROP  = 2'd2
  } state_t;

  state_t      state = HUNT;
  logic [31:0] crc;
  logic [10:0] length;                      // bytes after the SFD, saturating
  logic        error_seen;
  logic [FCS_BYTES:0][7:0] delay_line;      // holds the FCS back until the frame ends

  // The last byte write reaches the FIFO one cycle after the end of the frame, and its overflow
  // flag is read one cycle later.
  logic        end_seen    = 1'b0;
  logic        decide      = 1'b0;
  logic        fcs_good;
  logic        length_good;
  logic        frame_active;

  assign frame_active = state == FRAME || end_seen || decide;

  // FRAME
  always_ff @(posedge clk_rx) begin
    write_enable <= 1'b0;
    write_last   <= 1'b0;
    end_seen     <= 1'b0;

    case (state)
      HUNT: begin
        if (rx_enable && rx_byte == SFD) begin
          state      <= FRAME;
          crc        <= '1;
          length     <= '0;
          error_seen <= 1'b0;
        end else if (rx_enable && rx_byte != PREAMBLE) begin
          state <= DROP;
        end
      end

      FRAME: begin
        if (rx_enable) begin
          crc        <= crc_byte(crc, rx_byte);
          length     <= length + 11'(length != '1);
          error_seen <= error_seen || rx_error;
          delay_line <= {delay_line[FCS_BYTES-1:0], rx_byte};
          write_enable <= length > 11'(FCS_BYTES);
          write_data   <= delay_line[FCS_BYTES];
        end else begin
          state        <= HUNT;
          end_seen     <= 1'b1;
          write_enable <= length > 11'(FCS_BYTES);
          write_data   <= delay_line[FCS_BYTES];
          write_last   <= 1'b1;
          fcs_good     <= crc == CRC_RESIDUE && !error_seen;
          length_good  <= length >= 11'(MIN_LENGTH) && length <= 11'(MAX_LENGTH);
        end
      end

      default: begin
        if (!rx_enable) state <= HUNT;
      end
    endcase

    if (rst_rx) begin
      state        <= HUNT;
      write_enable <= 1'b0;
      end_seen     <= 1'b0;
    end
  end

  // COMMIT OR ROLL BACK
  always_ff @(posedge clk_rx) begin
    decide       <= end_seen && !rst_rx;
    frame_commit <= 1'b0;
    frame_abort  <= 1'b0;
    if (decide && !rst_rx) begin
      frame_commit <= fcs_good && length_good && !frame_overflow;
      frame_abort  <= !(fcs_good && length_good && !frame_overflow);
    end
  end

  // COUNTERS
  always_ff @(posedge clk_rx) begin
    if (rst_power_rx) begin
      rx_frames_count     <= '0;
      rx_fcs_errors_count <= '0;
      rx_dropped_count    <= '0;
      rx_discarded_count  <= '0;
    end else if (rst_rx) begin
      if (frame_active) rx_discarded_count <= rx_discarded_count + 1'b1;
    end else if (decide && length_good) begin
      if (fcs_good)                    rx_frames_count     <= rx_frames_count + 1'b1;
      if (!fcs_good)                   rx_fcs_errors_count <= rx_fcs_errors_count + 1'b1;
      if (fcs_good && frame_overflow)  rx_dropped_count    <= rx_dropped_count + 1'b1;
    end
  end

endmodule
