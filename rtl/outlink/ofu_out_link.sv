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
  localparam int PAYLOAD_BITS = 128;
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

  // SHARED GROUPS
  // Four payload bits that occur together in several check-word bits are summed once, and
  // a check-word bit that holds all four takes the group in their place. The groups are
  // applied in list order, so any list gives the same check word and only the cost
  // depends on it. The list is printed by flow/outlink/check_groups.py, with the four
  // 7-bit payload indices of group 0 lowest.
  localparam int GROUPS = 53;
  localparam logic [7*4*GROUPS-1:0] GROUP_LIST = {
    7'd112, 7'd108, 7'd103, 7'd95, 7'd121, 7'd98, 7'd91, 7'd89, 7'd123, 7'd114, 7'd104, 7'd91,
    7'd106, 7'd103, 7'd101, 7'd93, 7'd121, 7'd107, 7'd102, 7'd94, 7'd125, 7'd115, 7'd105, 7'd92,
    7'd115, 7'd98, 7'd96, 7'd88, 7'd100, 7'd98, 7'd90, 7'd86, 7'd126, 7'd120, 7'd114, 7'd87,
    7'd124, 7'd110, 7'd107, 7'd87, 7'd116, 7'd113, 7'd112, 7'd101, 7'd119, 7'd111, 7'd108, 7'd96,
    7'd113, 7'd99, 7'd92, 7'd90, 7'd122, 7'd109, 7'd105, 7'd89, 7'd102, 7'd97, 7'd93, 7'd91,
    7'd110, 7'd107, 7'd104, 7'd95, 7'd117, 7'd109, 7'd106, 7'd94, 7'd112, 7'd111, 7'd108, 7'd88,
    7'd83, 7'd76, 7'd65, 7'd50, 7'd74, 7'd57, 7'd45, 7'd43, 7'd84, 7'd79, 7'd70, 7'd47,
    7'd83, 7'd77, 7'd67, 7'd45, 7'd84, 7'd58, 7'd54, 7'd51, 7'd75, 7'd67, 7'd66, 7'd49,
    7'd82, 7'd68, 7'd64, 7'd56, 7'd78, 7'd66, 7'd61, 7'd52, 7'd69, 7'd61, 7'd60, 7'd49,
    7'd80, 7'd65, 7'd54, 7'd50, 7'd76, 7'd73, 7'd62, 7'd59, 7'd78, 7'd62, 7'd53, 7'd46,
    7'd84, 7'd82, 7'd77, 7'd51, 7'd85, 7'd81, 7'd79, 7'd71, 7'd85, 7'd75, 7'd73, 7'd59,
    7'd74, 7'd64, 7'd55, 7'd48, 7'd72, 7'd58, 7'd56, 7'd52, 7'd71, 7'd63, 7'd60, 7'd54,
    7'd67, 7'd66, 7'd57, 7'd53, 7'd70, 7'd69, 7'd68, 7'd55, 7'd41, 7'd34, 7'd25, 7'd3,
    7'd37, 7'd34, 7'd14, 7'd6, 7'd30, 7'd29, 7'd25, 7'd23, 7'd42, 7'd40, 7'd33, 7'd14,
    7'd37, 7'd31, 7'd24, 7'd12, 7'd27, 7'd26, 7'd10, 7'd7, 7'd32, 7'd30, 7'd23, 7'd15,
    7'd42, 7'd35, 7'd26, 7'd4, 7'd36, 7'd27, 7'd9, 7'd5, 7'd17, 7'd16, 7'd9, 7'd8,
    7'd38, 7'd31, 7'd15, 7'd7, 7'd29, 7'd23, 7'd20, 7'd12, 7'd30, 7'd24, 7'd21, 7'd13,
    7'd25, 7'd18, 7'd17, 7'd10, 7'd28, 7'd22, 7'd19, 7'd11
  };

  typedef logic [16*GROUPS-1:0]      group_use_t;
  typedef logic [16*PAYLOAD_BITS-1:0] residual_t;

  function automatic int group_bit(input int group, input int position);
    return int'(GROUP_LIST[7 * (4 * group + position) +: 7]);
  endfunction

  // Row b of either matrix is at bits b * GROUPS and b * PAYLOAD_BITS upwards.
  function automatic group_use_t group_use();
    group_use_t  use_matrix;
    logic [PAYLOAD_BITS-1:0] row;
    use_matrix = '0;
    for (int b = 0; b < 16; b++) begin
      row = CHECK_MATRIX[MESSAGE_BITS * b +: PAYLOAD_BITS];
      for (int g = 0; g < GROUPS; g++) begin
        if (row[group_bit(g, 0)] && row[group_bit(g, 1)] && row[group_bit(g, 2)] && row[group_bit(g, 3)]) begin
          for (int j = 0; j < 4; j++) row[group_bit(g, j)] = 1'b0;
          use_matrix[GROUPS * b + g] = 1'b1;
        end
      end
    end
    return use_matrix;
  endfunction

  function automatic residual_t residual();
    residual_t   matrix;
    logic [PAYLOAD_BITS-1:0] row;
    for (int b = 0; b < 16; b++) begin
      row = CHECK_MATRIX[MESSAGE_BITS * b +: PAYLOAD_BITS];
      for (int g = 0; g < GROUPS; g++) begin
        if (row[group_bit(g, 0)] && row[group_bit(g, 1)] && row[group_bit(g, 2)] && row[group_bit(g, 3)])
          for (int j = 0; j < 4; j++) row[group_bit(g, j)] = 1'b0;
      end
      matrix[PAYLOAD_BITS * b +: PAYLOAD_BITS] = row;
    end
    return matrix;
  endfunction

  localparam group_use_t GROUP_USE = group_use();
  localparam residual_t  RESIDUAL  = residual();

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
  logic [GROUPS-1:0] group_sum;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    assign group_sum[g] = muon_bits[group_bit(g, 0)] ^ muon_bits[group_bit(g, 1)]
                        ^ muon_bits[group_bit(g, 2)] ^ muon_bits[group_bit(g, 3)];
  end

  // A group belongs to the part of its first bit.
  for (genvar k = 0; k < PARTS; k++) begin : share_part
    always_comb begin
      for (int b = 0; b < 16; b++) begin
        payload_share[k][b] = 1'b0;
        for (int i = k * PART_BITS; i < (k + 1) * PART_BITS && i < PAYLOAD_BITS; i++)
          payload_share[k][b] = payload_share[k][b] ^ (muon_bits[i] & RESIDUAL[PAYLOAD_BITS * b + i]);
        for (int g = 0; g < GROUPS; g++)
          if (group_bit(g, 0) / PART_BITS == k)
            payload_share[k][b] = payload_share[k][b] ^ (group_sum[g] & GROUP_USE[GROUPS * b + g]);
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
