// Three-stage multiplexer tree that shows eight of the 51 tap groups.
module ofu_trace_select (
  input  logic             clk,
  input  logic [50:0][8:0] groups,
  input  logic [11:0]      bunch,
  input  logic [1:0]       phase,
  input  logic [7:0][5:0]  select,          // group number per output group, 51 to 63 read zero
  output logic [7:0][8:0]  selected,
  output logic [11:0]      selected_bunch,
  output logic [1:0]       selected_phase
);

  // GROUP NUMBERS 0 TO 63
  logic [63:0][8:0] padded;

  assign padded = {117'b0, groups};

  // TREE
  // Only 13 first-stage quads and three second-stage quads carry taps. Each stage keeps its own
  // copy of the select bits, which also splits their fanout.
  for (genvar o = 0; o < 8; o++) begin : output_group
    logic [2:0][1:0]  pick;
    logic [2:0]       pick_high_inverted;
    logic [12:0][8:0] first;
    logic [3:0][8:0]  second;

    always_ff @(posedge clk) begin
      pick               <= select[o];
      pick_high_inverted <= ~{select[o][5], select[o][3], select[o][1]};
    end

    for (genvar q = 0; q < 13; q++) begin : first_stage
      logic [8:0] result;

      ofu_trace_mux4 u_mux (
        .in0                  (padded[4*q]),
        .in1                  (padded[4*q + 1]),
        .in2                  (padded[4*q + 2]),
        .in3                  (padded[4*q + 3]),
        .select               (pick[0]),
        .select_high_inverted (pick_high_inverted[0]),
        .out                  (result)
      );

      always_ff @(posedge clk) first[q] <= result;
    end

    for (genvar q = 0; q < 4; q++) begin : second_stage
      logic [8:0] result;

      if (q < 3) begin : full
        ofu_trace_mux4 u_mux (
          .in0                  (first[4*q]),
          .in1                  (first[4*q + 1]),
          .in2                  (first[4*q + 2]),
          .in3                  (first[4*q + 3]),
          .select               (pick[1]),
          .select_high_inverted (pick_high_inverted[1]),
          .out                  (result)
        );
      end else begin : last
        assign result = (pick[1] == 2'd0) ? first[12] : 9'd0;
      end

      always_ff @(posedge clk) second[q] <= result;
    end

    logic [8:0] result;

    ofu_trace_mux4 u_mux (
      .in0                  (second[0]),
      .in1                  (second[1]),
      .in2                  (second[2]),
      .in3                  (second[3]),
      .select               (pick[2]),
      .select_high_inverted (pick_high_inverted[2]),
      .out                  (result)
    );

    always_ff @(posedge clk) selected[o] <= result;
  end

  // TICK OF THE SAMPLE
  logic [2:0][13:0] tick_delay;

  always_ff @(posedge clk) tick_delay <= {tick_delay[1:0], bunch, phase};

  assign {selected_bunch, selected_phase} = tick_delay[2];

endmodule

// A 4:1 multiplexer built from two LUT4 per bit.
module ofu_trace_mux4 (
  input  logic [8:0] in0,
  input  logic [8:0] in1,
  input  logic [8:0] in2,
  input  logic [8:0] in3,
  input  logic [1:0] select,
  input  logic       select_high_inverted,  // copy of ~select[1] in its own flop
  output logic [8:0] out
);

  // The first LUT passes select[0] when select[1] is set, so that the second LUT can pick in2
  // or in3 with it. The first LUT reads the inverted copy, because synthesis merges the pair
  // into three LUT4 per bit when both read the same flop.
  for (genvar b = 0; b < 9; b++) begin : bit_slice
    logic low;

    assign low    = select_high_inverted ? (select[0] ? in1[b] : in0[b]) : select[0];
    assign out[b] = select[1] ? (low ? in3[b] : in2[b]) : low;
  end

endmodule
