// Behavioral model of the ECP5 MULT18X18D multiplier in the configurations the engine uses.
module MULT18X18D #(
  parameter REG_INPUTA_CLK   = "NONE",
  parameter REG_INPUTA_CE    = "CE0",
  parameter REG_INPUTA_RST   = "RST0",
  parameter REG_INPUTB_CLK   = "NONE",
  parameter REG_INPUTB_CE    = "CE0",
  parameter REG_INPUTB_RST   = "RST0",
  parameter REG_INPUTC_CLK   = "NONE",
  parameter REG_INPUTC_CE    = "CE0",
  parameter REG_INPUTC_RST   = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE  = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK   = "NONE",
  parameter REG_OUTPUT_CE    = "CE0",
  parameter REG_OUTPUT_RST   = "RST0",
  parameter CLK0_DIV         = "ENABLED",
  parameter CLK1_DIV         = "ENABLED",
  parameter CLK2_DIV         = "ENABLED",
  parameter CLK3_DIV         = "ENABLED",
  parameter HIGHSPEED_CLK    = "NONE",
  parameter GSR              = "ENABLED",
  parameter CAS_MATCH_REG    = "FALSE",
  parameter SOURCEB_MODE     = "B_SHIFT",
  parameter MULT_BYPASS      = "DISABLED",
  parameter RESETMODE        = "SYNC"
) (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
  input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
  input  SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
  input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
  input  SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
  output SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
  output SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
  output ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
  output ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
  output ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
  output P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
  output P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);

  // SUPPORTED CONFIGURATION
  // Each of the A, B and output registers is either absent or clocked by CLK0 with CE0 and a
  // synchronous RST0. Anything else stops elaboration rather than simulating wrongly.
  localparam bit INPUT_A = REG_INPUTA_CLK == "CLK0";
  localparam bit INPUT_B = REG_INPUTB_CLK == "CLK0";
  localparam bit OUTPUT  = REG_OUTPUT_CLK == "CLK0";

  initial begin
    if ((!INPUT_A && REG_INPUTA_CLK != "NONE") || (!INPUT_B && REG_INPUTB_CLK != "NONE") ||
        (!OUTPUT && REG_OUTPUT_CLK != "NONE") || REG_INPUTC_CLK != "NONE" || REG_PIPELINE_CLK != "NONE")
      $fatal(1, "MULT18X18D model: only CLK0 or NONE is modelled for the A, B and output registers");
    if (REG_INPUTA_CE != "CE0" || REG_INPUTB_CE != "CE0" || REG_OUTPUT_CE != "CE0" ||
        REG_INPUTA_RST != "RST0" || REG_INPUTB_RST != "RST0" || REG_OUTPUT_RST != "RST0")
      $fatal(1, "MULT18X18D model: only CE0 and RST0 are modelled");
    if (RESETMODE != "SYNC" || MULT_BYPASS != "DISABLED" || CAS_MATCH_REG != "FALSE" || HIGHSPEED_CLK != "NONE")
      $fatal(1, "MULT18X18D model: configuration not modelled");
  end

  // The shift and cascade inputs are not modelled.
  always @(SOURCEA or SOURCEB)
    if (SOURCEA !== 1'b0 || SOURCEB !== 1'b0) $error("MULT18X18D model: SOURCEA and SOURCEB must be low");

  // INPUT REGISTERS
  // The sign controls are registered with their operands. Every register starts at zero, as
  // after configuration.
  logic [18:0] a_in, b_in;   // {sign control, operand}
  logic [18:0] a_held = '0;
  logic [18:0] b_held = '0;
  logic [18:0] a, b;

  assign a_in = {SIGNEDA, A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  assign b_in = {SIGNEDB, B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  always @(posedge CLK0) begin
    if (RST0) begin
      a_held <= '0;
      b_held <= '0;
    end else if (CE0) begin
      a_held <= a_in;
      b_held <= b_in;
    end
  end

  assign a = INPUT_A ? a_held : a_in;
  assign b = INPUT_B ? b_held : b_in;

  // PRODUCT
  // An operand is signed when its sign control is high, so bit 17 extends it.
  logic signed [18:0] a_value, b_value;
  logic signed [37:0] full;
  logic [35:0]        product;
  logic [35:0]        product_held = '0;
  logic [35:0]        result;

  assign a_value = {a[18] & a[17], a[17:0]};
  assign b_value = {b[18] & b[17], b[17:0]};
  assign full    = a_value * b_value;
  assign product = full[35:0];

  // OUTPUT REGISTER
  always @(posedge CLK0) begin
    if (RST0) product_held <= '0;
    else if (CE0) product_held <= product;
  end

  assign result = OUTPUT ? product_held : product;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = result;

  // NOT MODELLED
  assign SIGNEDP = 1'bx;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
          SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = 'x;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
          SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = 'x;
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
          ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = 'x;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
          ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = 'x;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
          ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = 'x;

endmodule
