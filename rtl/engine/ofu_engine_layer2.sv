// Second network layer, input-serial, eight neurons accumulated over the three tick phases.
module ofu_engine_layer2 (
  input  logic             clk,
  input  logic [20:0]      tick,
  input  logic [15:0][7:0] hidden_in,     // first layer outputs
  input  logic [7:0]       hidden_fresh,  // neuron 5 on tick 7, neuron 10 on tick 8
  input  logic [5:0][7:0]  lane_fresh,    // first layer activation, phase p on tick 6+p
  input  logic [395:0]     memory_word,   // phase p on tick 5+p
  output logic [7:0][7:0]  hidden,        // loaded at the end of tick 13
  output logic [7:0][7:0]  hidden_fresh_out   // all eight neurons on tick 13
);

  localparam int MULTIPLIERS = 43;
  localparam int FABRIC_FIRST = 27;   // multipliers 27 to 36 are fabric multipliers
  localparam int FRESH_FIRST  = 37;   // multipliers 37 to 42 take neurons 5 and 10
  localparam int BIAS_BASE    = 8 * MULTIPLIERS;

  function automatic int input_index(int phase, int n);
    int q;
    q = (phase == 0 ? 0 : phase == 1 ? 43 : 86) + n;
    return q < 128 ? q / 8 : 0;
  endfunction

  // Neurons 5 and 10 of the first layer are taken from its activation on the tick they complete.
  function automatic bit fresh_input(int phase, int n);
    return (phase == 0 && input_index(0, n) == 5) || (phase == 1 && input_index(1, n) == 10);
  endfunction

  // WEIGHTS
  // The weights are read a tick early and registered twice, so that the slow EBR output has a
  // register of its own.
  logic [395:0] word_early;
  logic [395:0] word;   // phase p on tick 7+p

  always_ff @(posedge clk) begin
    word_early <= memory_word;
    word       <= word_early;
  end

  // PRODUCTS
  // Operand and phase registers are kept per multiplier, because synthesis would merge registers
  // with equal inputs and place one far from some of its multipliers.
  logic signed [15:0] product [MULTIPLIERS];   // phase p on tick 9+p

  for (genvar n = 0; n < MULTIPLIERS; n++) begin : g_multiply
    logic [2:0] phase;   // one-hot
    logic [7:0] operand;

    if (n < FABRIC_FIRST) begin : g_dsp_early
      // The inputs of multipliers 0 to 26 in phase p all complete in phase p of the first layer,
      // so their operands are taken from its lanes a tick before the fabric operands. The spare
      // tick is spent on a fabric operand register, which the placer can put between the lanes
      // and the MULT18X18D.
      (* keep *) always_ff @(posedge clk) begin
        phase <= tick[7:5];
        if (phase[0])      operand <= lane_fresh[input_index(0, n)];
        else if (phase[1]) operand <= lane_fresh[input_index(1, n) - 5];
        else               operand <= lane_fresh[input_index(2, n) - 10];
      end

      ofu_dsp_multiply multiply (
        .clk     (clk),
        .weight  (word[8*n +: 8]),
        .operand (operand),
        .product (product[n])
      );
    end else if (n < FRESH_FIRST) begin : g_fabric
      // The operand select feeds the row pairs directly.
      logic signed [15:0] product_next;

      (* keep *) always_ff @(posedge clk) phase <= tick[8:6];

      always_comb begin
        if (phase[0])      operand = hidden_in[input_index(0, n)];
        else if (phase[1]) operand = hidden_in[input_index(1, n)];
        else               operand = hidden_in[input_index(2, n)];
      end

      ofu_fabric_multiply multiply (
        .clk     (clk),
        .weight  (word[8*n +: 8]),
        .operand (operand),
        .product (product_next)
      );

      always_ff @(posedge clk) product[n] <= product_next;
    end else begin : g_dsp_fresh
      // Neurons 5 and 10 arrive from the activation on the tick they complete. The select ends
      // in the input register of the MULT18X18D, so no multiplier shares a tick with the
      // activation.
      (* keep *) always_ff @(posedge clk) phase <= tick[8:6];

      always_comb begin
        if (phase[0])      operand = fresh_input(0, n) ? hidden_fresh : hidden_in[input_index(0, n)];
        else if (phase[1]) operand = fresh_input(1, n) ? hidden_fresh : hidden_in[input_index(1, n)];
        else               operand = hidden_in[input_index(2, n)];
      end

      ofu_dsp_multiply multiply (
        .clk     (clk),
        .weight  (word[8*n +: 8]),
        .operand (operand),
        .product (product[n])
      );
    end
  end

  logic signed [15:0] bias_early [3];
  logic signed [15:0] bias [3];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      bias_early[k] <= word[BIAS_BASE + 16*k +: 16];
      bias[k]       <= bias_early[k];
    end
  end

  // CLASS SUMS
  // Class r holds the products of multipliers r, r+8, ..., summed in two halves of at most
  // three products, so that no adder takes more than four operands. The operands are added in
  // pairs on carry chains, because Yosys maps a longer sum to a larger carry-save tree. A product
  // lies within +-32,640 and a bias within 16 bits, so two terms fit in 17 bits, a half in 18 and
  // the sum of both halves in 19.
  logic signed [20:0] class_low [8];
  logic signed [20:0] class_high [8];

  for (genvar r = 0; r < 8; r++) begin : g_class
    logic [16:0] pair_low, pair_high;
    logic [17:0] low;
    logic [17:0] high;

    ofu_carry_add #(.WIDTH(17)) add_pair_low (
      .a (17'(product[r])),
      .b (17'(product[r+8])),
      .y (pair_low)
    );

    ofu_carry_add #(.WIDTH(18)) add_low (
      .a (18'($signed(pair_low))),
      .b (18'(product[r+16])),
      .y (low)
    );

    ofu_carry_add #(.WIDTH(17)) add_pair_high (
      .a (17'(product[r+24])),
      .b (17'(product[r+32])),
      .y (pair_high)
    );

    if (r < 3) begin : g_biased
      logic [16:0] pair_bias;

      ofu_carry_add #(.WIDTH(17)) add_pair_bias (
        .a (17'(product[r+40])),
        .b (17'(bias[r])),
        .y (pair_bias)
      );

      ofu_carry_add #(.WIDTH(18)) add_high (
        .a (18'($signed(pair_high))),
        .b (18'($signed(pair_bias))),
        .y (high)
      );
    end else begin : g_plain
      assign high = 18'($signed(pair_high));
    end

    always_ff @(posedge clk) begin
      class_low[r]  <= 21'($signed(low));
      class_high[r] <= 21'($signed(high));
    end
  end

  // ACCUMULATION
  // Multiplier n feeds neuron (n + 3p) mod 8 in phase p, so the accumulators rotate by three each tick.
  // The class halves add on one chain and the accumulator joins on a second one with the clear
  // folded into its LUTs.
  logic [7:0]         fresh;   // phase 0, one copy per accumulator
  logic signed [20:0] accumulator [8];

  for (genvar r = 0; r < 8; r++) begin : g_fresh
    (* keep *) always_ff @(posedge clk) fresh[r] <= tick[9];
  end

  for (genvar r = 0; r < 8; r++) begin : g_accumulate
    logic [18:0] halves;
    logic [20:0] sum;

    ofu_carry_add #(.WIDTH(19)) add_halves (
      .a (19'(class_low[(r+3)%8])),
      .b (19'(class_high[(r+3)%8])),
      .y (halves)
    );

    ofu_select_add #(.WIDTH(21)) add (
      .select (fresh[r]),
      .a      (21'($signed(halves))),
      .b      (21'sd0),
      .c      (accumulator[(r+3)%8]),
      .y      (sum)
    );

    always_ff @(posedge clk) accumulator[r] <= sum;
  end

  // ACTIVATION
  logic [7:0][7:0] activated;

  for (genvar k = 0; k < 8; k++) begin : g_activation
    ofu_activation #(.WIDTH(21)) activation (.sum(accumulator[(k+7)%8]), .value(activated[k]));
  end

  always_ff @(posedge clk) begin
    if (tick[13]) hidden <= activated;
  end

  assign hidden_fresh_out = activated;

endmodule
