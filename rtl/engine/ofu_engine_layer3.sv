// Output layer and output scaling, accumulated over the three tick phases.
module ofu_engine_layer3 (
  input  logic            clk,
  input  logic [20:0]     tick,
  input  logic [7:0][7:0] hidden_in,      // second layer outputs, held on ticks 14 to 16
  input  logic [7:0][7:0] hidden_fresh,   // second layer activation on tick 13
  input  logic [71:0]     memory_word,    // phase p on tick 11+p
  output logic [8:0]      pt,             // valid on tick 19
  output logic [5:0]      displacement
);

  localparam int MULTIPLIERS = 6;
  localparam int BIAS_BASE   = 8 * MULTIPLIERS;

  function automatic int input_index(int phase, int n);
    int q;
    q = (phase == 0 ? 0 : phase == 1 ? 6 : 11) + n;
    return q < 16 ? q / 2 : 0;
  endfunction

  // WEIGHTS
  // The weights are read a tick early and registered twice, so that the slow EBR output has a
  // register of its own.
  logic [71:0] word_early;
  logic [71:0] word;   // phase p on tick 13+p

  always_ff @(posedge clk) begin
    word_early <= memory_word;
    word       <= word_early;
  end

  // PRODUCTS
  // Every multiplier is a MULT18X18D. Phase 0 takes the second layer's activation on the tick it
  // completes, so the select ends in the input register of the block, where it meets the weight
  // a tick after the word register. The phase registers are kept per multiplier, so that
  // synthesis does not merge registers with equal inputs.
  logic signed [15:0] product [MULTIPLIERS];   // phase p on tick 15+p

  for (genvar n = 0; n < MULTIPLIERS; n++) begin : g_multiply
    logic [2:0] phase;   // one-hot
    logic [7:0] operand;

    (* keep *) always_ff @(posedge clk) phase <= tick[14:12];

    always_comb begin
      if (phase[0])      operand = hidden_fresh[input_index(0, n)];
      else if (phase[1]) operand = hidden_in[input_index(1, n)];
      else               operand = hidden_in[input_index(2, n)];
    end

    ofu_dsp_multiply multiply (
      .clk     (clk),
      .weight  (word[8*n +: 8]),
      .operand (operand),
      .product (product[n])
    );
  end

  logic [2:0]         bias_phase;
  logic signed [15:0] bias_early0, bias_early1;
  logic signed [15:0] bias_middle0, bias_middle1;
  logic signed [15:0] bias_output0, bias_output1;

  always_ff @(posedge clk) begin
    bias_phase   <= tick[14:12];
    bias_early0  <= bias_phase[0] ? $signed(word[BIAS_BASE +: 16]) : 16'sd0;
    bias_early1  <= bias_phase[1] ? $signed(word[BIAS_BASE +: 16]) : 16'sd0;
    bias_middle0 <= bias_early0;
    bias_middle1 <= bias_early1;
    bias_output0 <= bias_middle0;
    bias_output1 <= bias_middle1;
  end

  // SUMS OF PRODUCTS
  logic signed [19:0] even, odd;

  always_ff @(posedge clk) begin
    even <= 20'(product[0]) + 20'(product[2]) + 20'(product[4]);
    odd  <= 20'(product[1]) + 20'(product[3]) + 20'(product[5]);
  end

  // ACCUMULATION
  // Products alternate between the outputs, starting with output 1 in phase 2.
  logic [2:0]         sum_phase;
  logic signed [19:0] output0, output1;

  always_ff @(posedge clk) begin
    sum_phase <= tick[17:15];
    output0 <= (sum_phase[0] ? 20'sd0 : output0) + (sum_phase[2] ? odd : even) + 20'(bias_output0);
    output1 <= (sum_phase[0] ? 20'sd0 : output1) + (sum_phase[2] ? even : odd) + 20'(bias_output1);
  end

  // OUTPUT SCALING
  always_comb begin
    if (output0[19])          pt = 9'd0;
    else if (|output0[18:15]) pt = 9'd511;
    else                      pt = output0[14:6];
    if (output1[19])          displacement = 6'd0;
    else if (|output1[18:14]) displacement = 6'd63;
    else                      displacement = output1[13:8];
  end

endmodule
