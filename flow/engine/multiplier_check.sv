// Products of the MULT18X18D model under the Yosys DSP mapping and of the engine multipliers against plain products.
module multiplier_check;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RANDOM_PAIRS = 200000;
  localparam int PAIRS        = 65536;   // every weight and operand of the engine

  logic clk = 1'b0;
  int   errors = 0;

  // YOSYS MAPPINGS
  logic        [17:0] a, b;
  logic        [35:0] signed_product, unsigned_product;
  logic signed [7:0]  weight;
  logic        [7:0]  operand;
  logic signed [15:0] engine_product;

  product_signed   mapped_signed   (.a(a), .b(b), .y(signed_product));
  product_unsigned mapped_unsigned (.a(a), .b(b), .y(unsigned_product));
  product_engine   mapped_engine   (.weight(weight), .operand(operand), .product(engine_product));

  // ENGINE MULTIPLIER
  // The RTL and its synthesized netlist.
  logic signed [15:0] rtl_product, netlist_product;

  ofu_dsp_multiply rtl_multiply (.clk(clk), .weight(weight), .operand(operand), .product(rtl_product));
  dsp_netlist netlist_multiply (.clk(clk), .weight(weight), .operand(operand), .product(netlist_product));

  task automatic compare(input string what, input logic [35:0] found, input logic [35:0] expected);
    if (found !== expected) begin
      errors++;
      if (errors <= 10)
        $display("ERROR %s: a %h b %h weight %0d operand %0d, product %h, expected %h",
                 what, a, b, weight, operand, found, expected);
    end
  endtask

  logic signed [15:0] expected [PAIRS];

  initial begin
    // Combinational mappings, every engine operand pair and random full-width operands
    for (int w = -128; w < 128; w++) begin
      for (int x = 0; x < 256; x++) begin
        weight  = 8'(w);
        operand = 8'(x);
        #1;
        compare("engine mapping", 36'(engine_product), 36'(16'(w * x)));
      end
    end

    for (int i = 0; i < RANDOM_PAIRS + 9; i++) begin
      case (i)
        0:       begin a = 18'h20000; b = 18'h20000; end
        1:       begin a = 18'h20000; b = 18'h1FFFF; end
        2:       begin a = 18'h3FFFF; b = 18'h3FFFF; end
        3:       begin a = 18'h1FFFF; b = 18'h1FFFF; end
        4:       begin a = 18'h3FFFF; b = 18'h00001; end
        5:       begin a = '0;        b = 18'h3FFFF; end
        6:       begin a = 18'h20000; b = 18'h3FFFF; end
        7:       begin a = 18'h00001; b = 18'h20000; end
        8:       begin a = 18'h1FFFF; b = 18'h20000; end
        default: begin a = 18'($urandom); b = 18'($urandom); end
      endcase
      #1;
      compare("signed mapping", signed_product, 36'($signed(a) * $signed(b)));
      compare("unsigned mapping", unsigned_product, 36'(a) * 36'(b));
    end

    // Registered multiplier, one pair per clock. Inputs change and outputs are checked at the
    // falling edge, so the product of pair j is due at falling edge j+2.
    for (int j = 0; j < PAIRS + 2; j++) begin
      #5 clk = 1'b0;
      if (j >= 2) begin
        compare("RTL multiplier", 36'(rtl_product), 36'(expected[j-2]));
        compare("multiplier netlist", 36'(netlist_product), 36'(expected[j-2]));
      end
      if (j < PAIRS) begin
        weight      = 8'(j >> 8);
        operand     = 8'(j);
        expected[j] = 16'(weight * $signed({1'b0, operand}));
      end
      #5 clk = 1'b1;
    end

    if (errors != 0) $fatal(1, "FAIL multiplier_check: %0d mismatches", errors);
    $display("PASS multiplier_check: %0d engine operand pairs, %0d full-width pairs, %0d pairs through the engine multiplier",
             PAIRS, RANDOM_PAIRS + 9, PAIRS);
    $finish;
  end

endmodule
