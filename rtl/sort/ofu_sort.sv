// Merge of fused muons and unpaired candidates and selection of the top four.
module ofu_sort
  import ofu_pkg::*;
  import sort_item_pkg::*;
#(
  parameter BARREL_TABLE_FILE = "",   // 128 hex lines, empty for the 2*i ramp
  parameter ENDCAP_TABLE_FILE = ""
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              match_strobe,
  input  logic [11:0][23:0] candidates,
  input  logic [11:0]       used,
  input  logic [3:0]        pair_valid,
  input  logic [3:0][2:0]   pair_barrel,
  input  logic [3:0][2:0]   pair_endcap,
  input  logic              engine_strobe,
  input  logic [3:0]        engine_valid,
  input  logic [3:0][8:0]   engine_pt,
  input  logic [3:0][5:0]   engine_displacement,
  input  logic              table_write,
  input  logic              table_endcap,
  input  logic [6:0]        table_index,
  input  logic [8:0]        table_data,
  output logic              out_strobe,
  output logic [3:0][31:0]  muons
);

  // Tick m is the match strobe and tick E the engine strobe (m + 20). Every
  // stage holds one crossing for three ticks, and every compare-exchange layer
  // takes one tick.
  //   m           pair attributes into the pair queue
  //   m to m+2    table indexes, one candidate per table copy per tick
  //   m+1 to m+3  table reads
  //   m+4         capture of the twelve candidate items
  //   m+5 to m+13 pre-sort, nine layers
  //   m+14        candidate top four into the top queue
  //   E           engine outputs and pair queue head into the fused records
  //   E+1 to E+3  sorter on the fused records
  //   E+3         top queue head into the merger input
  //   E+4 to E+6  merger into the output register

  // STROBE TAPS
  logic [14:1] match_delay;
  logic [7:1]  engine_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      match_delay  <= '0;
      engine_delay <= '0;
    end else begin
      match_delay  <= {match_delay[13:1], match_strobe};
      engine_delay <= {engine_delay[6:1], engine_strobe};
    end
  end

  assign out_strobe = engine_delay[7];

  // LOOKUP STEP
  // Each table has two copies, and each copy reads one candidate per tick, so
  // the twelve lookups of a crossing take the three ticks of its strobe window.
  // The read index is registered to keep the step select out of the read path.
  logic [1:0]        step;
  logic [11:0][23:0] candidates_held;
  logic [11:0]       used_held;

  always_comb begin
    if (match_delay[1])      step = 2'd1;
    else if (match_delay[2]) step = 2'd2;
    else                     step = 2'd0;
  end

  always_ff @(posedge clk) begin
    if (match_strobe) begin
      candidates_held <= candidates;
      used_held       <= used;
    end
  end

  // UNPAIRED PT TABLES
  logic [3:0][8:0] read_data;
  item_t [11:0]    looked_up;

  function automatic item_t unpaired_item(input logic [23:0] candidate, input logic [8:0] pt, input int slot);
    logic [1:0] kind;
    kind = (slot < 10) ? TYPE_BARREL : TYPE_ENDCAP;
    return {1'b1, pt, 6'd0, cand_eta(candidate), cand_phi(candidate), cand_charge(candidate),
            kind, cand_quality(candidate), 4'(15 - slot)};
  endfunction

  for (genvar copy = 0; copy < 4; copy++) begin : table_copy
    localparam logic ENDCAP = copy >= 2;

    logic [6:0] read_index;

    always_ff @(posedge clk) begin
      case (step)
        2'd1:    read_index <= cand_pt(candidates[3 * copy + 1]);
        2'd2:    read_index <= cand_pt(candidates[3 * copy + 2]);
        default: read_index <= cand_pt(candidates[3 * copy]);
      endcase
    end

    if (ENDCAP) begin : endcap
      pt_table #(.TABLE_FILE(ENDCAP_TABLE_FILE)) lookup (
        .clk         (clk),
        .write       (table_write && table_endcap),
        .write_index (table_index),
        .write_data  (table_data),
        .read_index  (read_index),
        .read_data   (read_data[copy])
      );
    end else begin : barrel
      pt_table #(.TABLE_FILE(BARREL_TABLE_FILE)) lookup (
        .clk         (clk),
        .write       (table_write && !table_endcap),
        .write_index (table_index),
        .write_data  (table_data),
        .read_index  (read_index),
        .read_data   (read_data[copy])
      );
    end

    for (genvar s = 0; s < 3; s++) begin : candidate_item
      localparam int INDEX = 3 * copy + s;

      // An invalid or used candidate clears its item through the flip-flop reset instead of a
      // gate on the table read.
      always_ff @(posedge clk) begin
        if (match_delay[s + 1] && (!cand_valid(candidates_held[INDEX]) || used_held[INDEX]))
          looked_up[INDEX] <= {32'd0, 4'(15 - (4 + INDEX))};
        else if (match_delay[s + 1])
          looked_up[INDEX] <= unpaired_item(candidates_held[INDEX], read_data[copy], 4 + INDEX);
      end
    end
  end

  // PRE-SORT
  item_t [11:0]     captured;
  item_t [2:0][3:0] group_sorted;
  item_t [3:0]      group_late;
  item_t [3:0]      first_merged;
  item_t [3:0]      candidate_top;

  always_ff @(posedge clk) begin
    if (match_delay[4]) captured <= looked_up;
  end

  for (genvar g = 0; g < 3; g++) begin : group
    sorter4 #(.PIPELINE(3'b111)) sorter (
      .clk    (clk),
      .items  (captured[4 * g +: 4]),
      .sorted (group_sorted[g])
    );
  end

  merger #(.PIPELINE(3'b111)) merge_first (
    .clk    (clk),
    .first  (group_sorted[0]),
    .second (group_sorted[1]),
    .top    (first_merged)
  );

  // Group 2 is held back by one crossing window, from m+11 to m+13, to meet
  // the output of merge_first.
  always_ff @(posedge clk) begin
    if (match_delay[10]) group_late <= group_sorted[2];
  end

  merger #(.PIPELINE(3'b111)) merge_second (
    .clk    (clk),
    .first  (first_merged),
    .second (group_late),
    .top    (candidate_top)
  );

  // CROSSING QUEUES
  // Each queue is written once per match strobe and read once per engine
  // strobe, in order. Sixteen entries cost no more distributed RAM than four,
  // and they let the engine strobe come 12 to 48 ticks after the match strobe
  // without reading a stale or overwritten entry.
  typedef struct packed {
    logic       valid;
    logic [4:0] eta;                     // barrel candidate
    logic [6:0] phi;
    logic       charge;
    logic       quality;                 // AND of both qualities
  } pair_t;

  pair_t [3:0] pair_queue [16];
  item_t [3:0] top_queue [16];
  pair_t [3:0] pair_attributes, pair_head;
  item_t [3:0] top_head;
  logic  [3:0] pair_write_pointer, pair_read_pointer, top_write_pointer, top_read_pointer;

  for (genvar k = 0; k < 4; k++) begin : pair
    logic [23:0] barrel, endcap;

    always_comb begin
      barrel = '0;
      endcap = '0;
      for (int i = 0; i < 6; i++) begin
        if (pair_barrel[k] == 3'(i)) barrel = candidates[i];
        if (pair_endcap[k] == 3'(i)) endcap = candidates[6 + i];
      end
    end

    assign pair_attributes[k] = {pair_valid[k], cand_eta(barrel), cand_phi(barrel), cand_charge(barrel),
                                 cand_quality(barrel) & cand_quality(endcap)};
  end

  always_ff @(posedge clk) begin
    if (match_strobe)    pair_queue[pair_write_pointer] <= pair_attributes;
    if (match_delay[14]) top_queue[top_write_pointer]   <= candidate_top;
    if (rst) begin
      pair_write_pointer <= '0;
      pair_read_pointer  <= '0;
      top_write_pointer  <= '0;
      top_read_pointer   <= '0;
    end else begin
      if (match_strobe)    pair_write_pointer <= pair_write_pointer + 4'd1;
      if (engine_strobe)   pair_read_pointer  <= pair_read_pointer + 4'd1;
      if (match_delay[14]) top_write_pointer  <= top_write_pointer + 4'd1;
      if (engine_delay[3]) top_read_pointer   <= top_read_pointer + 4'd1;
    end
  end

  assign pair_head = pair_queue[pair_read_pointer];
  assign top_head  = top_queue[top_read_pointer];

  // FUSED ITEMS
  item_t [3:0] fused;
  item_t [3:0] top_held;

  always_ff @(posedge clk) begin
    if (engine_strobe) begin
      for (int k = 0; k < 4; k++)
        fused[k] <= (engine_valid[k] && pair_head[k].valid)
                  ? {1'b1, engine_pt[k], engine_displacement[k], pair_head[k].eta, pair_head[k].phi,
                     pair_head[k].charge, TYPE_FUSED, pair_head[k].quality, 4'(15 - k)}
                  : {32'd0, 4'(15 - k)};
    end
    if (engine_delay[3]) top_held <= top_head;
  end

  // FINAL STAGE
  item_t [3:0] fused_sorted, final_top;

  sorter4 #(.PIPELINE(3'b111)) sorter_fused (
    .clk    (clk),
    .items  (fused),
    .sorted (fused_sorted)
  );

  // Layer 3 of the merger feeds the output register directly.
  merger #(.PIPELINE(3'b011)) merge_final (
    .clk    (clk),
    .first  (fused_sorted),
    .second (top_held),
    .top    (final_top)
  );

  always_ff @(posedge clk) begin
    if (rst) muons <= '0;
    else if (engine_delay[6])
      muons <= {final_top[3][35:4], final_top[2][35:4], final_top[1][35:4], final_top[0][35:4]};
  end

endmodule
