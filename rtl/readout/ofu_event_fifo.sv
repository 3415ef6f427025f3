// Event FIFO of 512 words of 144 bits, written in whole records on clk_sys and read on clk_host.
module ofu_event_fifo (
  // WRITE SIDE, CLK_SYS
  input  logic         clk_sys,
  input  logic         write,
  input  logic [8:0]   write_address,
  input  logic [143:0] write_data,
  input  logic [9:0]   published_pointer,    // register, moves only after a whole record
  output logic [9:0]   read_pointer_sys,     // a few ticks behind the clk_host pointer

  // READ SIDE, CLK_HOST
  input  logic         clk_host,
  input  logic         rst_power,
  output logic [9:0]   event_words_waiting,
  output logic [8:0]   event_read_pointer,
  input  logic [8:0]   event_read_address,
  output logic [143:0] event_word,
  input  logic         event_release
);

  // MEMORY
  logic [143:0] words [512];

  always_ff @(posedge clk_sys) begin
    if (write) words[write_address] <= write_data;
  end

  always_ff @(posedge clk_host) event_word <= words[event_read_address];

  // WRITE POINTER INTO CLK_HOST
  // The published pointer jumps by 11 words, so it crosses held stable by a handshake.
  logic [9:0] published_host;

  held_crossing #(.WIDTH(10)) u_published_crossing (
    .clk_source        (clk_sys),
    .source_value      (published_pointer),
    .clk_destination   (clk_host),
    .destination_value (published_host)
  );

  // READ POINTER
  // The waiting count uses the pointer after this cycle's release, so a sender that
  // releases on consecutive cycles never sees a word that it has already released.
  logic [9:0] read_pointer;
  logic [9:0] read_pointer_next;

  assign read_pointer_next = read_pointer + 10'(event_release && event_words_waiting != '0);

  always_ff @(posedge clk_host) begin
    if (rst_power) begin
      read_pointer        <= '0;
      event_words_waiting <= '0;
    end else begin
      read_pointer        <= read_pointer_next;
      event_words_waiting <= published_host - read_pointer_next;
    end
  end

  assign event_read_pointer = read_pointer[8:0];

  // READ POINTER INTO CLK_SYS
  logic [9:0] read_pointer_crossed;

  gray_crossing #(.WIDTH(10)) u_read_crossing (
    .clk_source        (clk_host),
    .source_value      (read_pointer),
    .clk_destination   (clk_sys),
    .destination_value (read_pointer_crossed)
  );

  always_ff @(posedge clk_sys) read_pointer_sys <= read_pointer_crossed;

endmodule
