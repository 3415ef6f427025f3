// Ethernet transmit MAC: preamble, SFD, padding, FCS and the interframe gap.
module ofu_mac_tx (
  input  logic       clk_host,
  input  logic       rst_host,

  // FRAME STREAM
  input  logic       tx_valid,
  input  logic [7:0] tx_data,
  input  logic       tx_last,
  output logic       tx_ready = 1'b0,
  output logic       tx_idle  = 1'b0,

  // BYTES TO THE PINS
  output logic       tx_enable = 1'b0,
  output logic       tx_error  = 1'b0,
  output logic [7:0] tx_byte   = '0
);

  localparam int PREAMBLE_BYTES = 7;
  localparam int MIN_DATA_BYTES = 60;
  localparam int GAP_BYTES      = 12;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return next;
  endfunction

  typedef enum logic [2:0] {
    IDLE     = 3'd0,
    PREAMBLE = 3'd1,
    DATA     = 3'd2,
    PAD      = 3'd3,
    FCS      = 3'd4,
    GAP      = 3'd5
  } state_t;

  state_t      state = IDLE;
  logic [3:0]  count;                 // preamble, FCS and gap bytes
  logic [5:0]  data_count;            // data and pad bytes, saturating at 59
  logic [31:0] crc;
  logic        short_frame;
  logic [7:0]  data_byte;

  assign short_frame = data_count < 6'(MIN_DATA_BYTES - 1);
  assign data_byte   = state == DATA ? tx_data : 8'h00;

  always_ff @(posedge clk_host) begin
    tx_error <= 1'b0;

    case (state)
      IDLE: begin
        tx_enable <= 1'b0;
        tx_byte   <= 8'h00;
        if (tx_valid) begin
          state <= PREAMBLE;
          count <= '0;
        end
      end

      PREAMBLE: begin
        tx_enable  <= 1'b1;
        tx_byte    <= count == 4'(PREAMBLE_BYTES) ? 8'hD5 : 8'h55;
        count      <= count + 1'b1;
        crc        <= '1;
        data_count <= '0;
        if (count == 4'(PREAMBLE_BYTES)) begin
          state    <= DATA;
          tx_ready <= 1'b1;
        end
      end

      // An underrun sends the byte with TX_ER, so the receiver drops the frame.
      DATA, PAD: begin
        tx_enable  <= 1'b1;
        tx_error   <= state == DATA && !tx_valid;
        tx_byte    <= data_byte;
        crc        <= crc_byte(crc, data_byte);
        data_count <= data_count + 6'(short_frame);
        count      <= '0;
        if (state == DATA && tx_valid && tx_last) begin
          tx_ready <= 1'b0;
          if (short_frame) state <= PAD;
          else             state <= FCS;
        end else if (state == PAD && !short_frame) begin
          state <= FCS;
        end
      end

      FCS: begin
        tx_enable <= 1'b1;
        tx_byte   <= ~crc[7:0];
        crc       <= crc >> 8;
        count     <= count + 1'b1;
        if (count == 4'd3) begin
          state <= GAP;
          count <= '0;
        end
      end

      default: begin
        tx_enable <= 1'b0;
        tx_byte   <= 8'h00;
        count     <= count + 1'b1;
        if (count == 4'(GAP_BYTES - 1)) state <= IDLE;
      end
    endcase

    if (rst_host) begin
      state     <= IDLE;
      tx_ready  <= 1'b0;
      tx_enable <= 1'b0;
      tx_error  <= 1'b0;
    end
  end

  always_ff @(posedge clk_host) tx_idle <= state == IDLE && !rst_host && !tx_valid;

endmodule
