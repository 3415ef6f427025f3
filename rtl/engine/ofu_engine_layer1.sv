// First network layer, neuron-serial, sixteen neurons over the three tick phases.
module ofu_engine_layer1 (
  input  logic             clk,
  input  logic [20:0]      tick,          // in_strobe delayed by 0 to 20 ticks
  input  logic [9:0][7:0]  features,      // held on ticks 1 to 3
  input  logic [539:0]     memory_word,   // phase p on tick 1+p
  output logic [15:0][7:0] hidden,        // group p loaded at the end of tick 6+p
  output logic [7:0]       hidden_fresh,  // neuron 5 on tick 7, neuron 10 on tick 8, copy of lane 0
  output logic [5:0][7:0]  lane_fresh     // activation of phase p on tick 6+p
);

  localparam int MULTIPLIERS = 54;
  localparam int SEGMENTS    = 16;
  localparam int BIAS_BASE   = 8 * MULTIPLIERS;

  // Products of one phase are cut where any phase starts a new neuron. Segment s starts at the
  // product in bits 8s+7 to 8s.
  localparam logic [8*SEGMENTS+7:0] SEGMENT_FIRST =
    {8'd54, 8'd50, 8'd46, 8'd43, 8'd40, 8'd36, 8'd33, 8'd30, 8'd26, 8'd23, 8'd20, 8'd16, 8'd13, 8'd10, 8'd6, 8'd3, 8'd0};

  function automatic int feature_index(int phase, int n);
    return ((phase == 0 ? 0 : phase == 1 ? 54 : 107) + n) % 10;
  endfunction

  // OPERANDS
  logic [539:0]                word;
  logic [MULTIPLIERS-1:0][2:0] operand_phase;   // one-hot, one copy per multiplier
  logic [MULTIPLIERS-1:0][7:0] operand;

  always_ff @(posedge clk) word <= memory_word;

  for (genvar n = 0; n < MULTIPLIERS; n++) begin : g_operand
    always_ff @(posedge clk) begin
      operand_phase[n] <= tick[2:0];
      if (operand_phase[n][0])      operand[n] <= features[feature_index(0, n)];
      else if (operand_phase[n][1]) operand[n] <= features[feature_index(1, n)];
      else                          operand[n] <= features[feature_index(2, n)];
    end
  end

  // PRODUCTS
  logic signed [15:0] product_next [MULTIPLIERS];
  logic signed [15:0] product [MULTIPLIERS];

  for (genvar n = 0; n < MULTIPLIERS; n++) begin : g_multiply
    ofu_fabric_multiply multiply (
      .clk     (clk),
      .weight  (word[8*n +: 8]),
      .operand (operand[n]),
      .product (product_next[n])
    );
    always_ff @(posedge clk) product[n] <= product_next[n];
  end

  // BIAS OPERANDS
  logic        [2:0]  bias_phase;         // segment 0
  logic [4:1]  [2:0]  bias_phase_copy;    // segments 3 to 12, 13 and lane 5
  logic signed [15:0] bias [6];
  logic signed [15:0] segment_early [SEGMENTS];
  logic signed [15:0] segment_extra [SEGMENTS];
  logic signed [15:0] lane5_x_bias, lane5_y_bias;
  logic signed [15:0] lane5_x_bias_mid, lane5_y_bias_mid;
  logic signed [15:0] lane5_x_bias_late, lane5_y_bias_late;

  always_comb begin
    for (int k = 0; k < 6; k++) bias[k] = word[BIAS_BASE + 16*k +: 16];
  end

  // The phase selects 16-bit bias multiplexers of several segments, so each group takes its own copy.
  (* keep *) always_ff @(posedge clk) begin
    bias_phase      <= tick[3:1];
    bias_phase_copy <= {4{tick[3:1]}};
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SEGMENTS; s++) segment_early[s] <= '0;
    segment_early[0] <= bias_phase[0] ? bias[0] : 16'sd0;
    for (int k = 1; k < 3; k++) segment_early[3*k] <= bias_phase_copy[1][0] ? bias[k] : bias[k-1];
    for (int k = 3; k < 5; k++) segment_early[3*k] <= bias_phase_copy[2][0] ? bias[k] : bias[k-1];
    segment_early[13] <= bias_phase_copy[3][2] ? bias[4] : 16'sd0;
    for (int s = 0; s < SEGMENTS; s++) segment_extra[s] <= segment_early[s];
    lane5_x_bias <= bias_phase_copy[4][1] ? bias[4] : 16'sd0;
    lane5_y_bias <= bias[5];
    lane5_x_bias_mid <= lane5_x_bias;
    lane5_y_bias_mid <= lane5_y_bias;
    lane5_x_bias_late <= lane5_x_bias_mid;
    lane5_y_bias_late <= lane5_y_bias_mid;
  end

  // SEGMENT SUMS
  // Each segment holds three products and a bias or up to four products. They are added in pairs
  // on two levels of carry chains, because Yosys maps a longer sum to a larger carry-save tree.
  // A product lies within +-32,640 and a bias within 16 bits, so two terms fit in 17 bits and four
  // in 18.
  logic signed [18:0] segment [SEGMENTS];

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    localparam int FIRST  = int'(SEGMENT_FIRST[8*s +: 8]);
    localparam int COUNT  = int'(SEGMENT_FIRST[8*s+8 +: 8]) - FIRST;
    localparam bit BIASED = s == 0 || s == 3 || s == 6 || s == 9 || s == 12 || s == 13;

    logic [16:0] low, high;
    logic [17:0] sum;

    ofu_carry_add #(.WIDTH(17)) add_low (
      .a (17'(product[FIRST])),
      .b (17'(product[FIRST+1])),
      .y (low)
    );

    if (COUNT == 4 || BIASED) begin : g_high
      ofu_carry_add #(.WIDTH(17)) add_high (
        .a (17'(product[FIRST+2])),
        .b (COUNT == 4 ? 17'(product[FIRST+COUNT-1]) : 17'(segment_extra[s])),
        .y (high)
      );
    end else begin : g_third
      assign high = 17'(product[FIRST+2]);
    end

    ofu_carry_add #(.WIDTH(18)) add (
      .a (18'($signed(low))),
      .b (18'($signed(high))),
      .y (sum)
    );

    always_ff @(posedge clk) segment[s] <= 19'($signed(sum));
  end

  // LANE SUMS
  // Lane k always holds segment 3k. Lane 0 takes the partial sum that lane 5 left in the previous phase.
  // Each lane adds its two selected terms on two carry chains with the selects inside their LUTs.
  logic [17:0]        lane_phase;   // one-hot, bits 3k+2 to 3k for lane k
  logic [5:0]         first_select, second_select;
  logic signed [19:0] base [6];
  logic signed [19:0] first_set [6], first_clear [6];     // taken when the select is set or clear
  logic signed [19:0] second_set [6], second_clear [6];
  logic signed [19:0] partial [6];
  logic signed [19:0] lane_sum [6];
  logic signed [19:0] lane0_sum;
  logic signed [19:0] lane [6];

  (* keep *) always_ff @(posedge clk) lane_phase <= {6{tick[6:4]}};

  always_comb begin
    base[0]          = 20'(segment[0]);
    first_select[0]  = lane_phase[2];
    first_set[0]     = '0;
    first_clear[0]   = 20'(segment[1]);
    second_select[0] = lane_phase[0];
    second_set[0]    = 20'(segment[2]);
    second_clear[0]  = lane[5];

    for (int k = 1; k < 5; k++) begin
      base[k]          = 20'(segment[3*k]);
      first_select[k]  = lane_phase[3*k+2];
      first_set[k]     = 20'(segment[3*k-2]);
      first_clear[k]   = 20'(segment[3*k+1]);
      second_select[k] = lane_phase[3*k];
      second_set[k]    = 20'(segment[3*k+2]);
      second_clear[k]  = 20'(segment[3*k-1]);
    end

    base[5]          = 20'(segment[15]);
    first_select[5]  = lane_phase[17];
    first_set[5]     = 20'(segment[13]);
    first_clear[5]   = 20'(lane5_x_bias_late);
    second_select[5] = lane_phase[15];
    second_set[5]    = 20'(lane5_y_bias_late);
    second_clear[5]  = 20'(segment[14]);
  end

  for (genvar k = 0; k < 6; k++) begin : g_lane
    ofu_select_add #(.WIDTH(20)) add_first (
      .select (first_select[k]),
      .a      (base[k]),
      .b      (first_set[k]),
      .c      (first_clear[k]),
      .y      (partial[k])
    );

    ofu_select_add #(.WIDTH(20)) add_second (
      .select (second_select[k]),
      .a      (partial[k]),
      .b      (second_set[k]),
      .c      (second_clear[k]),
      .y      (lane_sum[k])
    );

    always_ff @(posedge clk) lane[k] <= lane_sum[k];
  end

  assign lane0_sum = lane_sum[0];

  // The fresh operands of the second layer take lane 0 through its own activation ahead of a kept
  // register, so the tick after it holds only their select and the net to the MULT18X18D.
  logic [7:0] lane0_activated;

  ofu_activation #(.WIDTH(20)) activation_copy (.sum(lane0_sum), .value(lane0_activated));

  (* keep *) always_ff @(posedge clk) hidden_fresh <= lane0_activated;

  // ACTIVATION
  logic [5:0][7:0] activated;

  for (genvar k = 0; k < 6; k++) begin : g_activation
    ofu_activation #(.WIDTH(20)) activation (.sum(lane[k]), .value(activated[k]));
  end

  always_ff @(posedge clk) begin
    if (tick[6]) hidden[4:0]   <= activated[4:0];
    if (tick[7]) hidden[9:5]   <= activated[4:0];
    if (tick[8]) hidden[15:10] <= activated[5:0];
  end

  assign lane_fresh   = activated;

endmodule
