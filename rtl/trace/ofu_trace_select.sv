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
  // Only the first stage multiplexes. A quad that the later select bits do not pick is cleared
  // by the synchronous reset of its flops, so the second and third stages are plain OR gates.
  // Each clear is decoded from the select bits that the old multiplexer of that stage would
  // have used a tick later, which keeps the output exact while the select bits change.
  for (genvar o = 0; o < 8; o++) begin : output_group
    logic [1:0]       pick;
    logic             pick_high_inverted;
    logic [12:0][8:0] first;
    logic [3:0][8:0]  second;

    always_ff @(posedge clk) begin
      pick               <= select[o][1:0];
      pick_high_inverted <= ~select[o][1];
    end

    for (genvar q = 0; q < 13; q++) begin : first_stage
      logic [8:0] result;

      ofu_trace_mux4 u_mux (
        .in0                  (padded[4*q]),
        .in1                  (padded[4*q + 1]),
        .in2                  (padded[4*q + 2]),
        .in3                  (padded[4*q + 3]),
        .select               (pick),
        .select_high_inverted (pick_high_inverted),
        .out                  (result)
      );

      always_ff @(posedge clk) begin
        if (select[o][3:2] != 2'(q % 4)) first[q] <= '0;
        else                              first[q] <= result;
      end
    end

    for (genvar r = 0; r < 4; r++) begin : second_stage
      logic [8:0] result;

      if (r < 3) begin : full
        assign result = first[4*r] | first[4*r + 1] | first[4*r + 2] | first[4*r + 3];
      end else begin : last
        assign result = first[12];
      end

      always_ff @(posedge clk) begin
        if (select[o][5:4] != 2'(r)) second[r] <= '0;
        else                          second[r] <= result;
      end
    end

    always_ff @(posedge clk) selected[o] <= second[0] | second[1] | second[2] | second[3];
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
