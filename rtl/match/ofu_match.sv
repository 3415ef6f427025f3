// Pair matching of barrel and endcap candidates with features and region.
module ofu_match (
  input  logic              clk,
  input  logic              rst,
  input  logic              in_strobe,
  input  logic [11:0][23:0] candidates,
  input  logic [11:0][23:0] candidates_played,   // ORed with candidates, one of the two zero
  input  logic [6:0]        phi_window,
  input  logic [4:0]        eta_window,
  output logic              out_strobe,
  output logic [4:0]        out_strobe_copy,   // out_strobe once per engine and once for the sort
  output logic [3:0]        pair_valid,
  output logic [3:0][79:0]  pair_features,
  output logic [3:0][3:0]   pair_region,
  output logic [3:0][2:0]   pair_barrel,
  output logic [3:0][2:0]   pair_endcap,
  output logic [11:0]       used,
  output logic [11:0][23:0] candidates_out
);

  import ofu_pkg::*;

  // Tick s is the input strobe. The stages run every tick on data that is held
  // for three ticks, so each stage holds one crossing for three ticks. Only the
  // candidate copies and the outputs are loaded on strobe taps.
  //   s     distances of barrels 0 to 2
  //   s+1   distances of barrels 3 to 5, window and preference order of
  //         barrels 0 to 2, pick of barrel 0
  //   s+2   picks of barrels 1 and 2, window and preference order of barrels
  //         3 to 5
  //   s+3   picks of barrels 3 and 4
  //   s+4   pick of barrel 5, slot assignment and slot candidates
  //   s+5   features and region into the outputs

  // STROBE TAPS
  logic [6:1] strobe_delay;

  always_ff @(posedge clk) begin
    if (rst) strobe_delay <= '0;
    else     strobe_delay <= {strobe_delay[5:1], in_strobe};
  end

  assign out_strobe = strobe_delay[6];

  // One flop per consumer, equal to strobe_delay[6] on every edge, so that no strobe net spans the
  // die. Each is a scalar in a kept process, because Yosys merges equal flops otherwise
  // (flow/replicas.py checks the netlist).
  for (genvar k = 0; k < 5; k++) begin : g_strobe_copy
    logic copy;

    (* keep *) always_ff @(posedge clk) begin
      if (rst) copy <= 1'b0;
      else     copy <= strobe_delay[5];
    end

    assign out_strobe_copy[k] = copy;
  end

  // CANDIDATE INPUTS
  // The link and playback candidates come from two register sets of the top level, one of them
  // zero for each link on the strobe tick. Their OR is formed inside the operand selects below, so
  // each select bit stays one LUT4 behind the input registers. The inputs are read on the strobe
  // tick only. The scorers also read them live on the other ticks, but those results reach no
  // output.
  logic [11:0][23:0] candidates_in;

  assign candidates_in = candidates | candidates_played;

  // CANDIDATE COPIES
  // The first copy takes the XOR of the inputs, which equals their OR because one of them is zero.
  // With the OR, Yosys shares one LUT between the copy and the operand selects below and puts a
  // second LUT in each select.
  logic [11:0][23:0] candidates_first;   // ticks 1 to 3
  logic [11:0][23:0] candidates_second;  // ticks 4 to 6

  always_ff @(posedge clk) begin
    if (in_strobe)       candidates_first  <= candidates ^ candidates_played;
    if (strobe_delay[3]) candidates_second <= candidates_first;
  end

  // DISTANCE AND SCORE
  // Three scorers take barrels 0 to 2 from the input on the strobe tick and
  // barrels 3 to 5 from the copy on the next tick. Scorer u holds barrel u at
  // s+1 and barrel u + 3 at s+2. The distances are registered and compared
  // with the latched windows in the tick that uses them, because the operand
  // select, the subtractor and a second carry chain do not fit in one tick.
  logic [2:0][1:0]      barrel_pass;     // second pass, per scorer and half
  logic [5:0]           endcap_pass;     // second pass, per endcap
  logic [5:0][6:0]      phi_window_first;
  logic [5:0][4:0]      eta_window_first;
  logic [5:0][23:0]     score_endcap;
  logic [2:0][5:0]      both_valid;      // [scorer][endcap]
  logic [2:0][5:0][6:0] phi_distance;
  logic [2:0][5:0][4:0] eta_distance;
  logic [2:0][5:0]      in_window;
  logic [5:0][7:0]      first_score;     // scorer 0
  logic [2:0][5:0][7:0] score;

  // The pass flag and the windows have a register for each operand select and
  // each endcap, kept from merging, so that none of them fans out across the
  // whole array of scorers. The barrel select of a scorer is built twice, once
  // for each half of the endcaps, for the same reason.
  for (genvar e = 0; e < 6; e++) begin : endcap_operand
    (* keep *) always_ff @(posedge clk) begin
      endcap_pass[e] <= !rst && in_strobe;
      if (in_strobe) begin
        phi_window_first[e] <= phi_window;
        eta_window_first[e] <= eta_window;
      end
    end

    assign score_endcap[e] = endcap_pass[e] ? candidates_first[6 + e] : candidates_in[6 + e];
  end

  for (genvar u = 0; u < 3; u++) begin : scorer
    logic [1:0][23:0] barrel_operand;

    for (genvar h = 0; h < 2; h++) begin : half
      (* keep *) always_ff @(posedge clk) barrel_pass[u][h] <= !rst && in_strobe;

      assign barrel_operand[h] = barrel_pass[u][h] ? candidates_first[u + 3] : candidates_in[u];
    end

    for (genvar e = 0; e < 6; e++) begin : endcap_window
      logic [23:0] bc, ec;
      logic [7:0]  phi_up, phi_down;
      logic [5:0]  eta_up, eta_down;
      logic [6:0]  phi_gap;
      logic [4:0]  eta_gap;
      logic [7:0]  phi_margin;
      logic [5:0]  eta_margin;

      // Both differences are formed and the sign of one picks, which keeps the
      // two subtractors side by side instead of behind a compare.
      assign bc       = barrel_operand[e / 3];
      assign ec       = score_endcap[e];
      assign phi_up   = {1'b0, cand_phi(ec)} - {1'b0, cand_phi(bc)};
      assign phi_down = {1'b0, cand_phi(bc)} - {1'b0, cand_phi(ec)};
      assign eta_up   = {1'b0, cand_eta(ec)} - {1'b0, cand_eta(bc)};
      assign eta_down = {1'b0, cand_eta(bc)} - {1'b0, cand_eta(ec)};
      assign phi_gap  = phi_up[7] ? phi_down[6:0] : phi_up[6:0];
      assign eta_gap  = eta_up[5] ? eta_down[4:0] : eta_up[4:0];

      always_ff @(posedge clk) begin
        both_valid[u][e]   <= cand_valid(bc) && cand_valid(ec);
        phi_distance[u][e] <= phi_gap;
        eta_distance[u][e] <= eta_gap;
      end

      // Scorer 0 adds its score in the scorer tick, because the pick of barrel
      // 0 follows its order compares in the next tick. The other scorers add
      // theirs from the registered distances ahead of the order compares.
      if (u == 0) begin : early_score
        always_ff @(posedge clk) first_score[e] <= {1'b0, phi_gap} + {3'b000, eta_gap};

        assign score[u][e] = first_score[e];
      end else begin : late_score
        assign score[u][e] = {1'b0, phi_distance[u][e]} + {3'b000, eta_distance[u][e]};
      end

      // The window compares take the sign of a difference one bit wider, so
      // that they end in the carry chain and not in tables after it.
      assign phi_margin = {1'b0, phi_window_first[e]} - {1'b0, phi_distance[u][e]};
      assign eta_margin = {1'b0, eta_window_first[e]} - {1'b0, eta_distance[u][e]};
      assign in_window[u][e] = both_valid[u][e] && !phi_margin[7] && !eta_margin[5];
    end
  end

  // PREFERENCE ORDER
  // order[u][e][f], for e < f, is set when endcap e wins against endcap f
  // (lower or equal score). Endcap f blocks endcap e when f wins against it. A
  // barrel takes e exactly when e is free and every free blocker of e is
  // taken, which is a priority pick over the free mask. Every window used with
  // a blocker lies inside the barrel's own window, so the blockers need no
  // window term of their own.
  logic [2:0][5:0][5:0] order_next;      // [scorer][endcap][rival], combinational
  logic [2:0][5:0][5:0] order;           // barrels 0 to 2 at s+2, 3 to 5 at s+3
  logic [5:0][5:0]      order_late;      // barrel 5 at s+4
  logic [5:0]           pick0;
  logic [5:0]           chosen_first;    // barrel 0, one-hot endcap
  logic [5:0][5:0]      window_ranked;   // barrels 1 and 2 used
  logic [2:1][5:0]      window_kept;

  // The compares are written with >= because Yosys builds a <= from the
  // difference and a zero test of all its sum bits, which adds lookup tables
  // behind the carry chain.
  for (genvar u = 0; u < 3; u++) begin : scorer_order
    for (genvar e = 0; e < 6; e++) begin : endcap_order
      for (genvar f = 0; f < 6; f++) begin : rival
        if (e < f) begin : lower
          assign order_next[u][e][f] = score[u][f] >= score[u][e];
        end else begin : unused
          assign order_next[u][e][f] = 1'b0;
        end
      end
    end
  end

  function automatic logic [5:0][5:0] blockers(input logic [5:0][5:0] wins);
    logic [35:0] flat;
    logic [35:0] block;
    flat = wins;
    for (int e = 0; e < 6; e++)
      for (int f = 0; f < 6; f++)
        block[6*e + f] = f == e ? 1'b0 : f < e ? flat[6*f + e] : !flat[6*e + f];
    return block;
  endfunction

  // The endcap of barrel 0 is removed from the windows of the later barrels as
  // they are registered, so the picks of the next tick do not wait on it.
  assign pick0 = priority_pick(in_window[0], blockers(order_next[0]), 6'b000000);

  always_ff @(posedge clk) begin
    chosen_first <= pick0;
    order        <= order_next;
    for (int b = 1; b < 3; b++) window_kept[b] <= in_window[b] & ~pick0;
  end

  assign window_ranked = {18'b0, window_kept, 6'b0};

  // GREEDY SELECTION
  // Barrels 0 to 3 always find a free slot, so only barrels 4 and 5 are gated
  // by the pair count.
  function automatic logic [5:0] priority_pick(input logic [5:0] window,
                                                input logic [5:0][5:0] block, input logic [5:0] taken);
    logic [5:0] free, pick;
    free = window & ~taken;
    for (int e = 0; e < 6; e++) pick[e] = free[e] && (block[e] & free) == 6'b000000;
    return pick;
  endfunction

  // The second pick of a tick is formed for each of the seven outcomes of the
  // first (endcap 0 to 5, or 6 for no pair) and then selected, so the two picks
  // run side by side. The options are kept as nets because the mapper otherwise
  // folds them back into one serial chain.
  function automatic logic [6:0][5:0] pick_options(input logic [5:0] window, input logic [5:0][5:0] block,
                                                    input logic [5:0] taken);
    logic [6:0][5:0] options;
    for (int x = 0; x < 6; x++) options[x] = priority_pick(window, block, taken | 6'(1 << x));
    options[6] = priority_pick(window, block, taken);
    return options;
  endfunction

  function automatic logic [5:0] select_option(input logic [6:0][5:0] options, input logic [5:0] first,
                                                input logic first_paired);
    logic [5:0] pick;
    pick = first_paired ? 6'b000000 : options[6];
    for (int x = 0; x < 6; x++) pick = pick | ({6{first[x]}} & options[x]);
    return pick;
  endfunction

  logic [5:3][5:0]      window_second;
  logic [5:0][5:0]      chosen_second, chosen_third;   // [barrel] one-hot endcap
  logic [5:0]           taken_second;
  logic [5:0]           window_late;     // free endcaps in window of barrel 5
  logic [5:0]           pick1, pick2, pick3, pick4, pick5;
  (* keep *) logic [6:0][5:0] options2, options4;
  (* keep *) logic [6:0][5:0] taken_options2, taken_options4;   // taken mask after the tick
  logic                 open4, open5;

  // barrels 1 and 2
  logic paired1;

  assign paired1 = |window_ranked[1];
  assign pick1 = priority_pick(window_ranked[1], blockers(order[1]), 6'b000000);
  assign options2 = pick_options(window_ranked[2], blockers(order[2]), 6'b000000);
  assign pick2    = select_option(options2, pick1, paired1);

  for (genvar x = 0; x < 7; x++) begin : taken_option2
    assign taken_options2[x] = chosen_first | (x < 6 ? 6'(1 << x) : 6'b000000) | options2[x];
  end

  always_ff @(posedge clk) begin
    for (int b = 3; b < 6; b++) window_second[b] <= in_window[b - 3] & ~chosen_first;
    chosen_second  <= {18'd0, pick2, pick1, chosen_first};
    taken_second   <= select_option(taken_options2, pick1, paired1);
  end

  // barrels 3 and 4
  // A barrel with a free endcap in window always pairs, so the pair count after
  // barrel 3 and the slot of each barrel 0 to 3 are known without waiting for
  // pick3. Barrel 4 is closed when barrels 0 to 3 all have a pair, and that
  // gate is applied in the next tick from the registered count. Barrel 5 is
  // then closed as well, so its window can be formed from the ungated options.
  logic [4:0][2:0] pairs_ahead;          // pairs of the barrels ahead of b
  logic [3:0][3:0] slot_select_third;    // [barrel] one-hot slot
  logic [2:0]      pairs_third;          // pairs of barrels 0 to 3
  logic            paired3;
  logic            free4_third;          // barrel 4 has a free endcap in window
  (* keep *) logic [6:0] free_options4;

  assign paired3        = |(window_second[3] & ~taken_second);
  assign pairs_ahead[0] = '0;

  for (genvar b = 0; b < 4; b++) begin : count_ahead
    assign pairs_ahead[b + 1] = pairs_ahead[b] + 3'(b == 3 ? paired3 : |chosen_second[b]);
  end

  assign pick3    = priority_pick(window_second[3], blockers(order[0]), taken_second);
  assign options4 = pick_options(window_second[4], blockers(order[1]), taken_second);
  assign pick4    = select_option(options4, pick3, paired3);

  for (genvar x = 0; x < 7; x++) begin : taken_option4
    assign taken_options4[x] = taken_second | (x < 6 ? 6'(1 << x) : 6'b000000) | options4[x];
    assign free_options4[x]  = |(window_second[4] & ~taken_second & ~(x < 6 ? 6'(1 << x) : 6'b000000));
  end

  always_ff @(posedge clk) begin
    window_late   <= window_second[5] & ~select_option(taken_options4, pick3, paired3);
    order_late    <= order[2];
    chosen_third  <= {6'd0, pick4, pick3, chosen_second[2:0]};
    free4_third   <= paired3 ? |(pick3 & free_options4[5:0]) : free_options4[6];
    pairs_third   <= pairs_ahead[4];
  end

  // The barrel loops here and in the slot selection are generate loops, because Icarus
  // accepts a variable index into a packed array only as its last index.
  for (genvar b = 0; b < 4; b++) begin : slot_third
    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++)
        slot_select_third[b][k] <= (b == 3 ? paired3 : |chosen_second[b]) && pairs_ahead[b] == 3'(k);
    end
  end

  // barrel 5
  logic       paired4;
  logic [2:0] pairs_fourth;              // pairs of barrels 0 to 4
  logic       paired5;

  assign open4        = pairs_third != 3'd4;
  assign paired4      = open4 && free4_third;
  assign pairs_fourth = pairs_third + 3'(paired4);
  assign open5        = pairs_fourth != 3'd4;
  assign paired5      = open5 && |window_late;
  assign pick5        = {6{open5}} & priority_pick(window_late, blockers(order_late), 6'b000000);

  // SLOT ASSIGNMENT
  // Barrel b fills the slot given by the number of pairs ahead of it. The
  // candidates of each slot are selected here, so the feature stage starts
  // from registers. The pair of barrel 5 is selected apart from the others and
  // joins its slot in the feature stage, to keep pick5 off the slot select.
  logic [4:0][5:0]  chosen;              // [barrel] one-hot endcap
  logic [4:0][3:0]  slot_select;         // [barrel] one-hot slot
  logic [3:0]       late_select;         // slot of barrel 5
  logic [3:0][5:0]  slot_barrel;         // one-hot
  logic [3:0][5:0]  slot_endcap;         // one-hot
  logic [3:0][23:0] slot_barrel_candidate, slot_endcap_candidate;
  logic [23:0]      late_endcap, late_endcap_candidate;
  logic [3:0]       late_slot;
  logic [3:0]       slot_used;           // slot_barrel not zero
  logic [11:0]      used_next;

  assign chosen = {{6{open4}} & chosen_third[4], chosen_third[3:0]};

  always_comb begin
    slot_select[3:0] = slot_select_third;
    for (int k = 0; k < 4; k++) begin
      slot_select[4][k] = paired4 && pairs_third == 3'(k);
      late_select[k]    = paired5 && pairs_fourth == 3'(k);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : slot
    logic [4:0]  barrel;
    logic [5:0]  endcap;
    logic [23:0] barrel_candidate, endcap_candidate;

    for (genvar b = 0; b < 5; b++) begin : barrel_select
      assign barrel[b] = slot_select[b][k];
    end

    always_comb begin
      endcap = '0;
      for (int b = 0; b < 5; b++) endcap = endcap | ({6{barrel[b]}} & chosen[b]);
      barrel_candidate = '0;
      endcap_candidate = '0;
      for (int i = 0; i < 6; i++) begin
        if (i < 5) barrel_candidate = barrel_candidate | ({24{barrel[i]}} & candidates_second[i]);
        endcap_candidate = endcap_candidate | ({24{endcap[i]}} & candidates_second[6 + i]);
      end
    end

    always_ff @(posedge clk) begin
      slot_barrel[k]           <= {late_select[k], barrel};
      slot_used[k]             <= late_select[k] || |barrel;
      slot_endcap[k]           <= endcap | ({6{late_select[k]}} & pick5);
      slot_barrel_candidate[k] <= barrel_candidate;
      slot_endcap_candidate[k] <= endcap_candidate;
      late_slot[k]             <= late_select[k];
    end
  end

  always_comb begin
    late_endcap = '0;
    for (int i = 0; i < 6; i++) late_endcap = late_endcap | ({24{pick5[i]}} & candidates_second[6 + i]);
  end

  always_ff @(posedge clk) late_endcap_candidate <= late_endcap;

  always_ff @(posedge clk) used_next[5:0] <= {paired5, |chosen[4], |chosen[3], |chosen[2], |chosen[1], |chosen[0]};

  for (genvar i = 0; i < 6; i++) begin : usage
    always_ff @(posedge clk) begin
      used_next[6 + i] <= chosen[0][i] | chosen[1][i] | chosen[2][i] | chosen[3][i] | chosen[4][i] | pick5[i];
    end
  end

  // FEATURES AND REGION
  // The features of the late pair are formed once, beside those of every slot, and late_slot
  // only picks between the results. It no longer selects the operands ahead of the subtracts.
  function automatic logic [79:0] features(input logic [23:0] bc, input logic [23:0] ec);
    logic [7:0] dphi, x5, x6;
    logic [6:0] dpt;
    logic [5:0] deta;

    dphi = {1'b0, cand_phi(ec)} - {1'b0, cand_phi(bc)};
    deta = {1'b0, cand_eta(ec)} - {1'b0, cand_eta(bc)};
    dpt  = (cand_pt(bc) >= cand_pt(ec)) ? cand_pt(bc) - cand_pt(ec) : cand_pt(ec) - cand_pt(bc);

    // 128 + 8*dphi and 128 + 16*deta saturate outside -16..15 and -8..7
    x5 = (dphi[7:4] == 4'b0000 || dphi[7:4] == 4'b1111) ? {~dphi[4], dphi[3:0], 3'b000}
                                                        : (dphi[7] ? 8'd0 : 8'd255);
    x6 = (deta[5:3] == 3'b000 || deta[5:3] == 3'b111) ? {~deta[3], deta[2:0], 4'b0000}
                                                      : (deta[5] ? 8'd0 : 8'd255);

    return {8'(cand_pt(bc)) + 8'(cand_pt(ec)), {dpt, 1'b0},
            cand_charge(bc), cand_charge(ec), cand_quality(bc), cand_quality(ec), 4'b0000,
            x6, x5, {cand_phi(bc), 1'b0}, {cand_eta(ec), 3'b000},
            {cand_eta(bc), 3'b000}, {cand_pt(ec), 1'b0}, {cand_pt(bc), 1'b0}};
  endfunction

  logic [79:0] late_features;

  assign late_features = features(candidates_second[5], late_endcap_candidate);

  for (genvar k = 0; k < 4; k++) begin : pair
    logic [79:0] slot_features;

    assign slot_features = features(slot_barrel_candidate[k], slot_endcap_candidate[k]);

    always_ff @(posedge clk) begin
      if (rst) begin
        pair_valid[k]    <= 1'b0;
        pair_features[k] <= '0;
        pair_region[k]   <= '0;
        pair_barrel[k]   <= '0;
        pair_endcap[k]   <= '0;
      end else if (strobe_delay[5]) begin
        pair_valid[k]    <= slot_used[k];
        pair_features[k] <= {80{slot_used[k]}} & (late_slot[k] ? late_features : slot_features);
        // eta and phi quarters
        pair_region[k]   <= late_slot[k] ? {candidates_second[5][15:14], candidates_second[5][10:9]}
                                         : {slot_barrel_candidate[k][15:14], slot_barrel_candidate[k][10:9]};
        pair_barrel[k]   <= encode(slot_barrel[k]);
        pair_endcap[k]   <= encode(slot_endcap[k]);
      end
    end
  end

  function automatic logic [2:0] encode(input logic [5:0] select);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 6; i++) index = index | ({3{select[i]}} & 3'(i));
    return index;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      used           <= '0;
      candidates_out <= '0;
    end else if (strobe_delay[5]) begin
      used           <= used_next;
      candidates_out <= candidates_second;
    end
  end

endmodule
