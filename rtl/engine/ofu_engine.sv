// Network engine: one pair per crossing through the 10-16-8-2 network, 20 ticks from in_strobe to out_strobe.
module ofu_engine #(
  parameter INIT_DIR = ""   // weight images, empty for none
) (
  input  logic        clk_sys,
  input  logic        rst_sys,
  input  logic        in_strobe,
  input  logic        in_valid,
  input  logic [79:0] features,
  input  logic [3:0]  region,
  input  logic        bank,
  output logic        out_strobe,
  output logic        out_valid,
  output logic [8:0]  pt,
  output logic [5:0]  displacement,
  input  logic        clk_host,
  input  logic        weight_write,
  input  logic [4:0]  weight_ebr,
  input  logic [6:0]  weight_address,
  input  logic [35:0] weight_data
);

  localparam int EBRS = 28;

  // STROBE CHAIN
  logic [20:0] tick;   // tick[k] is in_strobe delayed by k

  assign tick[0] = in_strobe;

  always_ff @(posedge clk_sys) begin
    if (rst_sys) tick[20:1] <= '0;
    else         tick[20:1] <= tick[19:0];
  end

  // PAIR ATTRIBUTES
  // The bank and region are taken at the strobe and move with the pair, so that all phases of the
  // three layers read one weight set even when the active bank changes in the middle of a crossing.
  logic [19:1]      valid_line;
  logic [4:0]       select_hold;
  logic [4:0]       select;        // {bank, region}
  logic [9:1][4:0]  select_line;
  logic [9:0][7:0]  feature_hold;

  assign select = tick[1] || tick[2] ? select_hold : {bank, region};

  always_ff @(posedge clk_sys) begin
    valid_line  <= {valid_line[18:1], in_valid};
    select_hold <= select;
    select_line <= {select_line[8:1], select};
    if (in_strobe) feature_hold <= features;
  end

  // WEIGHT MEMORY ADDRESSES
  logic [6:0] address1, address2, address3;

  assign address1 = {select, tick[2], tick[1]};

  always_ff @(posedge clk_sys) begin
    address2 <= {select_line[3], tick[5], tick[4]};
    address3 <= {select_line[9], tick[11], tick[10]};
  end

  // WEIGHT MEMORIES
  // Every engine keeps its own copy of the host write port, and the memories of each layer take a
  // second copy, because one register set would drive all 112 memories across the die. The weight
  // bank delays the requested bank by the same two stages, so that a swap never overtakes the last
  // weight write before it.
  localparam int GROUPS = 3;   // layer 1, layer 2, layer 3

  logic                    write_q;
  logic [4:0]              ebr_q;
  logic [6:0]              address_q;
  logic [35:0]             data_q;
  logic [EBRS-1:0]         write_enable;
  logic [GROUPS-1:0][6:0]  group_address;
  logic [GROUPS-1:0][35:0] group_data;

  (* keep *) always_ff @(posedge clk_host) begin
    write_q   <= weight_write;
    ebr_q     <= weight_ebr;
    address_q <= weight_address;
    data_q    <= weight_data;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_write_group
    (* keep *) always_ff @(posedge clk_host) begin
      group_address[g] <= address_q;
      group_data[g]    <= data_q;
    end
  end

  always_ff @(posedge clk_host) begin
    for (int e = 0; e < EBRS; e++) write_enable[e] <= write_q && ebr_q == 5'(e);
  end

  logic [EBRS-1:0][35:0] memory_data;

  for (genvar e = 0; e < EBRS; e++) begin : g_memory
    localparam int GROUP = e < 15 ? 0 : e < 26 ? 1 : 2;

    logic [6:0] read_address;

    assign read_address = GROUP == 0 ? address1 : GROUP == 1 ? address2 : address3;

    ofu_weight_ram #(.INIT_DIR(INIT_DIR), .INDEX(e)) memory (
      .clk_write     (clk_host),
      .write         (write_enable[e]),
      .write_address (group_address[GROUP]),
      .write_data    (group_data[GROUP]),
      .clk_read      (clk_sys),
      .read_address  (read_address),
      .read_data     (memory_data[e])
    );
  end

  // LAYERS
  logic [15:0][7:0] hidden1;
  logic [7:0]       hidden1_fresh;
  logic [5:0][7:0]  lane1_fresh;
  logic [7:0][7:0]  hidden2;
  logic [7:0][7:0]  hidden2_fresh;
  logic [8:0]       network_pt;
  logic [5:0]       network_displacement;

  ofu_engine_layer1 layer1 (
    .clk         (clk_sys),
    .tick        (tick),
    .features    (feature_hold),
    .memory_word  (memory_data[14:0]),
    .hidden       (hidden1),
    .hidden_fresh (hidden1_fresh),
    .lane_fresh   (lane1_fresh)
  );

  ofu_engine_layer2 layer2 (
    .clk         (clk_sys),
    .tick        (tick),
    .hidden_in        (hidden1),
    .hidden_fresh     (hidden1_fresh),
    .lane_fresh       (lane1_fresh),
    .memory_word      (memory_data[25:15]),
    .hidden           (hidden2),
    .hidden_fresh_out (hidden2_fresh)
  );

  ofu_engine_layer3 layer3 (
    .clk          (clk_sys),
    .tick         (tick),
    .hidden_in    (hidden2),
    .hidden_fresh (hidden2_fresh),
    .memory_word  (memory_data[27:26]),
    .pt           (network_pt),
    .displacement (network_displacement)
  );

  // OUTPUT
  always_ff @(posedge clk_sys) begin
    out_strobe <= rst_sys ? 1'b0 : tick[19];
    if (rst_sys) begin
      out_valid <= 1'b0;
    end else if (tick[19]) begin
      out_valid    <= valid_line[19];
      pt           <= valid_line[19] ? network_pt : 9'd0;
      displacement <= valid_line[19] ? network_displacement : 6'd0;
    end
  end

endmodule
