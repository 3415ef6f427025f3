// Output link framer, check word and 4:1 output gearing.
module ofu_out_link #(
  parameter int ORBIT = 3564
) (
  input  logic             clk_edge,
  input  logic             clk_sys,
  input  logic             rst_sys,
  input  logic [1:0]       phase,
  input  logic             in_strobe,
  input  logic [3:0][31:0] muons,
  input  logic [11:0]      bunch,
  input  logic             timing_valid,
  input  logic             path_valid,
  output logic [11:0]      lane_pad,
  output logic             sent_strobe,      // one tick, two ticks after the load
  output logic [143:0]     sent_frame,       // the frame as sent on the lanes
  output logic [11:0]      sent_bunch
);

  import ofu_pkg::*;

  // CHECK WORD MATRIX
  // The CRC-16 is linear, so the check word of {bunch, payload} is the check word of zeros
  // with CRC16_INIT, XORed with one column per set message bit. The payload columns are
  // summed in PARTS groups on the phase-0 tick and the groups are added on the way to the
  // pins, so no path carries the whole 140-bit sum in one tick.
  localparam int MESSAGE_BITS = 140;
  localparam int PARTS        = 3;
  localparam int PART_BITS    = (128 + PARTS - 1) / PARTS;

  // One flat vector, row b at bits MESSAGE_BITS * b upwards, because Icarus cannot index a
  // two-dimensional packed array with a variable inside a constant function.
  typedef logic [16*MESSAGE_BITS-1:0] matrix_t;

  function automatic logic [15:0] crc_step(input logic [15:0] crc, input logic bit_in);
    return {crc[14:0], 1'b0} ^ ((crc[15] ^ bit_in) ? CRC16_POLY : 16'h0000);
  endfunction

  function automatic logic [15:0] zero_message_crc();
    logic [15:0] crc;
    crc = CRC16_INIT;
    for (int i = 0; i < MESSAGE_BITS; i++) crc = crc_step(crc, 1'b0);
    return crc;
  endfunction

  function automatic matrix_t check_matrix();
    matrix_t     matrix;
    logic [15:0] crc;
    for (int column = 0; column < MESSAGE_BITS; column++) begin
      crc = '0;
      for (int i = MESSAGE_BITS - 1; i >= 0; i--) crc = crc_step(crc, i == column);
      for (int b = 0; b < 16; b++) matrix[MESSAGE_BITS * b + column] = crc[b];
    end
    return matrix;
  endfunction

  localparam logic [15:0] CHECK_BASE   = zero_message_crc();
  localparam matrix_t     CHECK_MATRIX = check_matrix();

  // FRAME TERMS
  // Term 0 is the frame with the bunch share of the check word, terms 1 to PARTS hold
  // the payload shares in the check-word bits only. The shares are taken from the muons
  // before the strobe gate and are cleared in their flops instead, which keeps the gate
  // and the sync decision off the XOR trees.
  logic [127:0]           muon_bits;
  logic [127:0]           payload;
  logic                   send_sync;
  logic                   share_clear;
  logic [15:0]            bunch_share;
  logic [PARTS-1:0][15:0] payload_share;
  logic [PARTS:0][143:0]  term;

  // A crossing without a strobe has no sort result, so it is sent as a frame
  // of empty muons like the crossings before the path is valid.
  assign muon_bits   = muons;
  assign payload     = (path_valid && in_strobe) ? muons : '0;
  assign send_sync   = !timing_valid || bunch == 12'(ORBIT - 1);
  assign share_clear = send_sync || !(path_valid && in_strobe);

  // The parts and terms are generate loops, because Icarus accepts a variable index into
  // a packed array only as its last index.
  for (genvar k = 0; k < PARTS; k++) begin : share_part
    always_comb begin
      for (int b = 0; b < 16; b++) begin
        payload_share[k][b] = 1'b0;
        for (int i = k * PART_BITS; i < (k + 1) * PART_BITS && i < 128; i++)
          payload_share[k][b] = payload_share[k][b] ^ (muon_bits[i] & CHECK_MATRIX[MESSAGE_BITS * b + i]);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 16; b++)
      bunch_share[b] = CHECK_BASE[b] ^ ^(bunch & CHECK_MATRIX[MESSAGE_BITS * b + 128 +: 12]);

    term[0] = send_sync ? {12{SYNC_WORD}} : {bunch_share, payload};
    for (int k = 0; k < PARTS; k++) term[k+1] = {payload_share[k], 128'b0};
  end

  function automatic logic [11:0] sent_frame_lane(input logic [PARTS:0][11:0] shift);
    logic [11:0] value;
    value = '0;
    for (int t = 0; t <= PARTS; t++) value = value ^ shift[t];
    return value;
  endfunction

  // SERIALIZER
  // Every term is loaded on the phase-0 tick and shifted by four bits on the other two,
  // most significant first, so a crossing fills exactly three ticks. The nibble of a lane
  // is the XOR of its terms, which is a flop for the lanes without check-word bits.
  logic [11:0][3:0] nibble;

  for (genvar lane = 0; lane < 12; lane++) begin : serializer
    logic [PARTS:0][11:0] shift;
    logic [11:0]          lane_sum;

    always_ff @(posedge clk_sys) begin
      if (rst_sys)            shift[0] <= '0;
      else if (phase == 2'd0) shift[0] <= term[0][12 * lane +: 12];
      else                    shift[0] <= {shift[0][7:0], 4'b0000};
    end

    for (genvar t = 1; t <= PARTS; t++) begin : share_shift
      always_ff @(posedge clk_sys) begin
        if (rst_sys || (phase == 2'd0 && share_clear)) shift[t] <= '0;
        else if (phase == 2'd0)                         shift[t] <= term[t][12 * lane +: 12];
        else                                            shift[t] <= {shift[t][7:0], 4'b0000};
      end
    end

    assign lane_sum     = sent_frame_lane(shift);
    assign nibble[lane] = lane_sum[11:8];

    // The shift registers hold the whole frame during the tick after the load.
    always_ff @(posedge clk_sys) begin
      if (phase == 2'd1) begin
        sent_frame[12 * lane +: 12] <= lane_sum;
      end
    end
  end

  // SENT FRAME
  logic [11:0] load_bunch;

  always_ff @(posedge clk_sys) begin
    if (phase == 2'd0) load_bunch <= bunch;
    if (phase == 2'd1) sent_bunch <= load_bunch;
    sent_strobe <= !rst_sys && phase == 2'd1;
  end

  // OUTPUT GEARING
  // D0 leaves the pin first, so it takes the most significant bit of the nibble.
  // The first bit of a frame leaves 3 ticks after the start of the phase-0 tick:
  // the shift registers, the ODDRX2F capture on SCLK and its shift from the next
  // SCLK rising edge.
  for (genvar lane = 0; lane < 12; lane++) begin : gearing
    ODDRX2F output_gearing (
      .SCLK (clk_sys),
      .ECLK (clk_edge),
      .RST  (rst_sys),
      .D0   (nibble[lane][3]),
      .D1   (nibble[lane][2]),
      .D2   (nibble[lane][1]),
      .D3   (nibble[lane][0]),
      .Q    (lane_pad[lane])
    );
  end

endmodule
