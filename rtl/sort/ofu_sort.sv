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
  // compare-exchange layer takes one tick, and the candidate sorter and merger
  // are each shared by the groups of one crossing.
  //   m           pair indexes held
  //   m to m+2    table indexes, one candidate per table copy per tick
  //   m+1, m+2    pair attributes into the pair queue
  //   m+1 to m+3  table reads, group s (candidates s, 3+s, 6+s, 9+s) at m+1+s
  //   m+3 to m+5  group s into the candidate sorter at m+3+s
  //   m+6 to m+8  sorted group s at m+6+s
  //   m+7         merger on groups 0 and 1
  //   m+11        merger on that result and group 2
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
  // The table takes the read index on the clock edge, so the step select stays
  // out of the read path.
  logic [1:0]        step, read_step;
  logic [11:0][23:0] candidates_held;
  logic [11:0]       used_held;

  always_comb begin
    if (match_delay[1])      step = 2'd1;
    else if (match_delay[2]) step = 2'd2;
    else                     step = 2'd0;
  end

  always_ff @(posedge clk) begin
    read_step <= step;
    if (match_strobe) begin
      candidates_held <= candidates;
      used_held       <= used;
    end
  end

  // UNPAIRED PT TABLES
  // The kind field stays zero on the sort path and is restored from the tag at the output. The
  // table writes come from the clk_sys registers across the die and are held here first.
  logic       write_held = 1'b0;
  logic       endcap_held;
  logic [6:0] index_held;
  logic [8:0] data_held;

  always_ff @(posedge clk) begin
    write_held  <= table_write;
    endcap_held <= table_endcap;
    index_held  <= table_index;
    data_held   <= table_data;
  end

  logic [3:0][8:0] read_data, forward_data;
  logic [3:0]      forward;
  item_t [3:0]     group_items;

  for (genvar copy = 0; copy < 4; copy++) begin : table_copy
    localparam logic ENDCAP = copy >= 2;

    logic [6:0]  read_index;
    logic        clear;
    logic [23:0] candidate;

    // The clear of an invalid or used candidate is registered with the read index,
    // because it drives the reset of every flip-flop of the item. On the strobe tick
    // it comes from the inputs, which candidates_held captures on that tick.
    always_comb begin
      case (step)
        2'd1:    read_index = cand_pt(candidates[3 * copy + 1]);
        2'd2:    read_index = cand_pt(candidates[3 * copy + 2]);
        default: read_index = cand_pt(candidates[3 * copy]);
      endcase
    end

    always_ff @(posedge clk) begin
      case (step)
        2'd1:    clear <= !cand_valid(candidates_held[3 * copy + 1]) || used_held[3 * copy + 1];
        2'd2:    clear <= !cand_valid(candidates_held[3 * copy + 2]) || used_held[3 * copy + 2];
        default: clear <= !cand_valid(candidates[3 * copy]) || used[3 * copy];
      endcase
    end

    pt_table #(.TABLE_FILE(ENDCAP ? ENDCAP_TABLE_FILE : BARREL_TABLE_FILE)) lookup (
      .clk          (clk),
      .write        (write_held && (ENDCAP ? endcap_held : !endcap_held)),
      .write_index  (index_held),
      .write_data   (data_held),
      .read_index   (read_index),
      .read_data    (read_data[copy]),
      .forward      (forward[copy]),
      .forward_data (forward_data[copy])
    );

    always_comb begin
      case (read_step)
        2'd1:    candidate = candidates_held[3 * copy + 1];
        2'd2:    candidate = candidates_held[3 * copy + 2];
        default: candidate = candidates_held[3 * copy];
      endcase
    end

    // ITEM
    // The block RAM output goes straight into a flip-flop, and the fields of the
    // candidate wait one tick beside it. A write on the read edge is forwarded
    // into the item. An invalid or used candidate clears its item through the
    // flip-flop reset instead of a gate on the table read. The tag of slot
    // 4 + 3 * copy + step is 11 - 3 * copy - step.
    logic [8:0]  pt, pt_forward;
    logic        pt_forwarded, item_clear;
    logic [13:0] fields;
    logic [3:0]  tag;

    always_ff @(posedge clk) begin
      pt           <= read_data[copy];
      pt_forwarded <= forward[copy];
      pt_forward   <= forward_data[copy];
      item_clear   <= clear;
      fields       <= {cand_eta(candidate), cand_phi(candidate), cand_charge(candidate), cand_quality(candidate)};
      tag          <= 4'(11 - 3 * copy) - {2'd0, read_step};
    end

    always_ff @(posedge clk) begin
      if (item_clear)
        group_items[copy] <= {32'd0, tag};
      else
        group_items[copy] <= {1'b1, pt_forwarded ? pt_forward : pt, 6'd0, fields[13:1], 2'd0, fields[0], tag};
    end
  end

  // PRE-SORT
  // One sorter takes the three groups of a crossing on successive ticks, and one
  // merger runs twice per crossing, on ticks m+7 and m+11. Match strobes must
  // come a multiple of three ticks apart, or the operand loads of one crossing
  // meet those of the next.
  item_t [3:0] group_sorted;
  item_t [3:0] merge_first, merge_second, group_last;
  item_t [3:0] candidate_top;

  sorter4 #(.PIPELINE(3'b111)) sorter_candidates (
    .clk    (clk),
    .items  (group_items),
    .sorted (group_sorted)
  );

  always_ff @(posedge clk) begin
    if (match_delay[6])       merge_first <= group_sorted;
    else if (match_delay[10]) merge_first <= candidate_top;
    if (match_delay[8])       group_last  <= group_sorted;
  end

  // The second operand is selected by kept copies of match_delay[11], one for the key bits and one
  // for the rest of each item, so that each select starts at a flop beside the merger's first layer.
  logic [3:0] second_key_select;
  logic [3:0] second_record_select;

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      second_key_select    <= '0;
      second_record_select <= '0;
    end else begin
      second_key_select    <= {4{match_delay[10]}};
      second_record_select <= {4{match_delay[10]}};
    end
  end

  for (genvar k = 0; k < 4; k++) begin : second_operand
    assign merge_second[k] = {second_key_select[k]    ? group_last[k][35:26] : group_sorted[k][35:26],
                              second_record_select[k] ? group_last[k][25:4]  : group_sorted[k][25:4],
                              second_key_select[k]    ? group_last[k][3:0]   : group_sorted[k][3:0]};
  end

  merger #(.PIPELINE(3'b111)) merge_candidates (
    .clk    (clk),
    .first  (merge_first),
    .second (merge_second),
    .top    (candidate_top)
  );

  // CROSSING QUEUES
  // Each queue is written once per match strobe and read once per engine
  // strobe, in order. The pair queue is written in two halves on ticks m+1 and
  // m+2. Sixteen entries cost no more distributed RAM than four,
  // and they let the engine strobe come 12 to 48 ticks after the match strobe
  // without reading a stale or overwritten entry.
  typedef struct packed {
    logic       valid;
    logic [4:0] eta;                     // barrel candidate
    logic [6:0] phi;
    logic       charge;
    logic       quality;                 // AND of both qualities
  } pair_t;

  // A candidate item is stored without its displacement and kind, which are zero.
  typedef logic [27:0] entry_t;

  pair_t  [1:0] pair_queue_low [16];    // pairs 0 and 1
  pair_t  [1:0] pair_queue_high [16];   // pairs 2 and 3
  entry_t [3:0] top_queue [16];
  pair_t  [1:0] pair_attributes;
  pair_t  [3:0] pair_head;
  entry_t [3:0] top_entry, top_head;
  logic   [3:0] pair_write_pointer, pair_read_pointer, top_write_pointer, top_read_pointer;
  logic   [3:0] pair_entry;

  // PAIR ATTRIBUTES
  // Two selects serve the four pairs, pairs 0 and 1 on tick m+1 and pairs 2 and 3
  // on tick m+2, from the candidates held at the strobe. The pair indexes of each
  // tick are registered ahead of it.
  logic [1:0]      pair_valid_next, pair_valid_now;
  logic [1:0][2:0] pair_barrel_next, pair_barrel_now, pair_endcap_next, pair_endcap_now;

  always_ff @(posedge clk) begin
    if (match_strobe) begin
      {pair_valid_next, pair_valid_now}   <= pair_valid;
      {pair_barrel_next, pair_barrel_now} <= pair_barrel;
      {pair_endcap_next, pair_endcap_now} <= pair_endcap;
      pair_entry                          <= pair_write_pointer;
    end else begin
      pair_valid_now  <= pair_valid_next;
      pair_barrel_now <= pair_barrel_next;
      pair_endcap_now <= pair_endcap_next;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : pair
    logic [23:0] barrel, endcap;

    always_comb begin
      barrel = '0;
      endcap = '0;
      for (int i = 0; i < 6; i++) begin
        if (pair_barrel_now[h] == 3'(i)) barrel = candidates_held[i];
        if (pair_endcap_now[h] == 3'(i)) endcap = candidates_held[6 + i];
      end
    end

    assign pair_attributes[h] = {pair_valid_now[h], cand_eta(barrel), cand_phi(barrel), cand_charge(barrel),
                                 cand_quality(barrel) & cand_quality(endcap)};
  end

  always_ff @(posedge clk) begin
    if (match_delay[1])  pair_queue_low[pair_entry]   <= pair_attributes;
    if (match_delay[2])  pair_queue_high[pair_entry]  <= pair_attributes;
    if (match_delay[14]) top_queue[top_write_pointer] <= top_entry;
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

  item_t [3:0] top_item;

  for (genvar k = 0; k < 4; k++) begin : entry
    assign top_entry[k] = {candidate_top[k][35:26], candidate_top[k][19:7], candidate_top[k][4:0]};
    assign top_item[k]  = {top_head[k][27:18], 6'd0, top_head[k][17:5], 2'd0, top_head[k][4:0]};
  end

  assign pair_head = {pair_queue_high[pair_read_pointer], pair_queue_low[pair_read_pointer]};
  assign top_head  = top_queue[top_read_pointer];

  // FUSED ITEMS
  item_t [3:0] fused;
  item_t [3:0] top_held;

  always_ff @(posedge clk) begin
    if (engine_strobe) begin
      for (int k = 0; k < 4; k++)
        fused[k] <= (engine_valid[k] && pair_head[k].valid)
                  ? {1'b1, engine_pt[k], engine_displacement[k], pair_head[k].eta, pair_head[k].phi,
                     pair_head[k].charge, 2'd0, pair_head[k].quality, 4'(15 - k)}
                  : {32'd0, 4'(15 - k)};
    end
    if (engine_delay[3]) top_held <= top_item;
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

  // KIND FROM TAG
  // Slots 0 to 3 are fused, 4 to 9 barrel and 10 to 15 endcap, and an invalid record is zero.
  function automatic logic [1:0] slot_kind(input logic valid, input logic [3:0] tag);
    if (!valid)              return 2'd0;
    else if (tag >= 4'd12)   return TYPE_FUSED;
    else if (tag >= 4'd6)    return TYPE_BARREL;
    else                     return TYPE_ENDCAP;
  endfunction

  logic [3:0][31:0] final_muons;

  for (genvar k = 0; k < 4; k++) begin : muon
    assign final_muons[k] = {final_top[k][35:7], slot_kind(final_top[k][35], final_top[k][3:0]), final_top[k][4]};
  end

  always_ff @(posedge clk) begin
    if (rst) muons <= '0;
    else if (engine_delay[6]) muons <= final_muons;
  end

endmodule
