// Input register and three-stage multiplexer tree that shows eight of the 51 tap groups.
module ofu_trace_select #(
  parameter logic [458:0] WIRED = '1   // tap bits that carry a signal
) (
  input  logic             clk,
  input  logic [50:0][8:0] groups,
  input  logic [11:0]      bunch,
  input  logic [1:0]       phase,
  input  logic [7:0][5:0]  select,          // group number per output group
  output logic [7:0][8:0]  selected,
  output logic [11:0]      selected_bunch,
  output logic [1:0]       selected_phase
);

  // INPUT REGISTER
  // Every tap bit is registered in the trace region before the tree. A tap net from another
  // unit then ends on a flop and not in a multiplexer LUT. These flops and the tick delay start
  // at one, because Yosys merges flops with equal inputs and equal initial values, and the
  // engines and the readout register some of the same signals in flops of their own. A bit tied
  // to zero starts at zero, so that its flop is removed as a constant.
  logic [50:0][8:0] groups_held = WIRED;

  always_ff @(posedge clk) groups_held <= groups;

  // GROUP NUMBERS 0 TO 63
  logic [63:0][8:0] padded;

  assign padded = {117'b0, groups_held};

  // TREE
  // Output group o is wired to the tap groups o, o + 8, ..., o + 48, so each tap bit has a
  // single load. A group number of another residue, or 51 and above, reads zero. The first
  // stage has one 4:1 multiplexer per half of the group numbers, and a half that the select
  // does not pick is cleared through the synchronous reset of its flops. The clear is decoded
  // from the same registered select as the multiplexer, so a change of the select never shows
  // a third group.
  for (genvar o = 0; o < 8; o++) begin : output_group
    logic [1:0]      pick;
    logic            pick_high_inverted;
    logic [1:0]      clear;
    logic [1:0][8:0] first;
    logic [8:0]      second;

    always_ff @(posedge clk) begin
      pick               <= select[o][4:3];
      pick_high_inverted <= ~select[o][4];
      for (int h = 0; h < 2; h++) clear[h] <= select[o][5] != 1'(h) || select[o][2:0] != 3'(o);
    end

    for (genvar h = 0; h < 2; h++) begin : first_stage
      logic [8:0] result;

      ofu_trace_mux4 u_mux (
        .in0                  (padded[32*h + o]),
        .in1                  (padded[32*h + 8 + o]),
        .in2                  (padded[32*h + 16 + o]),
        .in3                  (padded[32*h + 24 + o]),
        .select               (pick),
        .select_high_inverted (pick_high_inverted),
        .out                  (result)
      );

      always_ff @(posedge clk) begin
        if (clear[h]) first[h] <= '0;
        else          first[h] <= result;
      end
    end

    always_ff @(posedge clk) begin
      second      <= first[0] | first[1];
      selected[o] <= second;
    end
  end

  // TICK OF THE SAMPLE
  // The delay covers the input register and the three stages of the tree. An entry then carries
  // the tick on which its taps were at the ports.
  logic [3:0][13:0] tick_delay = '1;

  always_ff @(posedge clk) tick_delay <= {tick_delay[2:0], bunch, phase};

  assign {selected_bunch, selected_phase} = tick_delay[3];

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
