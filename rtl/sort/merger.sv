// Pruned merger of two sorted fours into the sorted top four.
module merger
  import sort_item_pkg::*;
#(
  parameter bit [3:1] PIPELINE = '0      // bit i registers the output of layer i
) (
  input  logic        clk,
  input  item_t [3:0] first,             // A, sorted descending
  input  item_t [3:0] second,            // B, sorted descending
  output item_t [3:0] top
);

  item_t [3:0] layer1, stage1, layer2, stage2, layer3;

  // LAYER 1
  // The lower item of each pair is dropped, and the four survivors form a
  // bitonic sequence for the two layers below. The compare is the borrow of a
  // subtraction, as in sort_exchange, to keep it on one carry chain.
  for (genvar i = 0; i < 4; i++) begin : keep_higher
    logic [14:0] difference;

    assign difference = {1'b0, item_key(first[i])} - {1'b0, item_key(second[3-i])};
    assign layer1[i]  = difference[14] ? second[3-i] : first[i];
  end

  // LAYER 2
  sort_exchange exchange_02 (.first_in(stage1[0]), .second_in(stage1[2]), .high(layer2[0]), .low(layer2[2]));
  sort_exchange exchange_13 (.first_in(stage1[1]), .second_in(stage1[3]), .high(layer2[1]), .low(layer2[3]));

  // LAYER 3
  sort_exchange exchange_01 (.first_in(stage2[0]), .second_in(stage2[1]), .high(layer3[0]), .low(layer3[1]));
  sort_exchange exchange_23 (.first_in(stage2[2]), .second_in(stage2[3]), .high(layer3[2]), .low(layer3[3]));

  // PIPELINE REGISTERS
  if (PIPELINE[1]) begin : register_layer1
    always_ff @(posedge clk) stage1 <= layer1;
  end else begin : pass_layer1
    assign stage1 = layer1;
  end

  if (PIPELINE[2]) begin : register_layer2
    always_ff @(posedge clk) stage2 <= layer2;
  end else begin : pass_layer2
    assign stage2 = layer2;
  end

  if (PIPELINE[3]) begin : register_layer3
    always_ff @(posedge clk) top <= layer3;
  end else begin : pass_layer3
    assign top = layer3;
  end

endmodule
