// Compare-exchange that leaves the item with the higher key in the first output.
module sort_exchange
  import sort_item_pkg::*;
(
  input  item_t first_in,
  input  item_t second_in,
  output item_t high,
  output item_t low
);

  // The key compare is written as the borrow of a subtraction, which synthesis keeps on one carry
  // chain. A plain compare is split into a shorter chain and an equality tree of 14 more LUTs.
  logic [14:0] difference;
  logic        swap;

  assign difference = {1'b0, item_key(first_in)} - {1'b0, item_key(second_in)};
  assign swap = difference[14];
  assign high = swap ? second_in : first_in;
  assign low  = swap ? first_in : second_in;

endmodule
