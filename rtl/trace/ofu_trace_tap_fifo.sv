// Tap word qualifier of one clock domain and its 16-entry sample FIFO into clk_sys.
module ofu_trace_tap_fifo #(
  parameter int LOST_WIDTH = 32,
  parameter logic [127:0] WIRED = '1   // tap bits that carry a signal
) (
  // SOURCE DOMAIN
  input  logic             clk_source,
  input  logic             rst_source,
  input  logic             clear_lost,       // power-on clear of the lost-sample count
  input  logic             run_seen,         // run request as seen in the source domain
  input  logic [15:0][7:0] tap_words,
  input  logic [3:0]       word_select,
  input  logic             on_match,         // 0 sample on change, 1 on match
  input  logic [7:0]       match_value,
  input  logic [7:0]       match_mask,
  output logic [LOST_WIDTH-1:0] lost_count = '0,

  // CLK_SYS
  input  logic             clk_sys,
  output logic [8:0]       sample_group = '0,  // valid, value
  output logic [8:0]       stamp_group = '0    // lost, stamp
);

  // INPUT REGISTER
  // The tap words, the run level and the reset are registered together, so the qualifier sees
  // them in the same relation as at the ports. The word flops start at one, so that Yosys does
  // not merge them with flops of the host registers that hold the same signals from zero. A bit
  // tied to zero starts at zero, so that its flop is removed as a constant.
  logic [15:0][7:0] words_held = WIRED;
  logic             run_held = 1'b0;
  logic             reset_held = 1'b1;

  always_ff @(posedge clk_source) begin
    words_held <= tap_words;
    run_held   <= run_seen;
    reset_held <= rst_source;
  end

  // QUALIFIER
  // The previous word is loaded on every cycle, also in reset, so a sample is never taken for a
  // change that happened before the run or during a reset. The cycle count starts at 255 to
  // make up for the input register, so a stamp still names the edge that took the word at the
  // port.
  logic [7:0] word = '0;
  logic [7:0] previous = '0;
  logic [7:0] cycle = 8'hFF;

  always_ff @(posedge clk_source) begin
    cycle    <= cycle + 8'd1;
    word     <= words_held[word_select];
    previous <= word;
  end

  logic       sample = 1'b0;
  logic [7:0] sample_value = '0;
  logic [7:0] sample_stamp = '0;

  always_ff @(posedge clk_source) begin
    sample       <= run_held && !reset_held
                    && (on_match ? ((word ^ match_value) & match_mask) == 8'd0 : word != previous);
    sample_value <= word;
    sample_stamp <= cycle;
  end

  // WRITE SIDE
  (* ram_style = "distributed" *) logic [16:0] entries [16];

  logic [4:0] write_pointer = '0;
  logic [4:0] read_pointer_seen;
  logic [4:0] read_pointer_held = '0;
  logic       full;
  logic       lost_pending = 1'b0;

  // The held read pointer makes full late to clear but never late to set.
  always_ff @(posedge clk_source) read_pointer_held <= read_pointer_seen;

  assign full = write_pointer == {~read_pointer_held[4], read_pointer_held[3:0]};

  always_ff @(posedge clk_source) begin
    if (sample && !full) entries[write_pointer[3:0]] <= {lost_pending, sample_stamp, sample_value};
  end

  always_ff @(posedge clk_source) begin
    if (sample && !full) write_pointer <= write_pointer + 5'd1;

    if (!run_held)           lost_pending <= 1'b0;
    else if (sample && full) lost_pending <= 1'b1;
    else if (sample)         lost_pending <= 1'b0;

    if (clear_lost)          lost_count <= '0;
    else if (sample && full) lost_count <= lost_count + 1'b1;
  end

  // POINTER CROSSINGS
  // The Gray copy of the write pointer moves a cycle after the entry is written.
  logic [4:0] read_pointer = '0;
  logic [4:0] write_pointer_seen;

  gray_crossing #(.WIDTH(5)) u_write_pointer (
    .clk_source        (clk_source),
    .source_value      (write_pointer),
    .clk_destination   (clk_sys),
    .destination_value (write_pointer_seen)
  );

  gray_crossing #(.WIDTH(5)) u_read_pointer (
    .clk_source        (clk_sys),
    .source_value      (read_pointer),
    .clk_destination   (clk_source),
    .destination_value (read_pointer_seen)
  );

  // READ SIDE, one entry per tick
  always_ff @(posedge clk_sys) begin
    if (read_pointer != write_pointer_seen) begin
      {stamp_group, sample_group[7:0]} <= entries[read_pointer[3:0]];
      sample_group[8]                  <= 1'b1;
      read_pointer                     <= read_pointer + 5'd1;
    end else begin
      sample_group <= '0;
      stamp_group  <= '0;
    end
  end

endmodule
