// Bank of 32-bit event counters that share one adder for their high bits, latched together at every snapshot.
module ofu_snapshot_counters #(
  parameter int COUNTERS = 28
) (
  input  logic                                clk,
  input  logic                                clear,          // power-on only
  input  logic [COUNTERS-1:0]                 count,          // one cycle per event
  input  logic                                snapshot,       // one cycle, the latch tick

  // READ
  input  logic                                read_lookup,    // a counter read is decoded next tick
  input  logic [$clog2(COUNTERS)-1:0]         read_index,     // with read_lookup
  input  logic [COUNTERS-1:0]                 read_select,    // one-hot, the tick after read_lookup
  output logic [31:0]                         read_value      // the tick after read_select
);

  // Each counter keeps its low bits and a carry of its own. The high parts sit in a ring that
  // moves by one position every tick, and the head of the ring passes through the one adder,
  // which adds the carry of the counter that is there. A counter reaches the head once every
  // COUNTERS ticks, and its low bits need at least 2**LOW_WIDTH ticks to wrap twice, so a
  // carry is always taken before the next one is raised.
  localparam int LOW_WIDTH   = $clog2(COUNTERS);
  localparam int HIGH_WIDTH  = 32 - LOW_WIDTH;
  localparam int INDEX_WIDTH = $clog2(COUNTERS);

  // INPUT REGISTERS
  // The event and the snapshot are registered alike, so an event on the snapshot tick itself
  // is counted after the latch and shows in the next snapshot.
  logic [COUNTERS-1:0] count_registered = '0;
  logic                snapshot_registered = 1'b0;

  always_ff @(posedge clk) begin
    count_registered    <= count;
    snapshot_registered <= snapshot;
  end

  // RING POSITION
  // Position p of the ring holds the high part of counter (p + rotation) mod COUNTERS.
  logic [INDEX_WIDTH-1:0] rotation = '0;
  logic [COUNTERS-1:0]    at_head = COUNTERS'(1);    // one-hot, the counter at position 0

  always_ff @(posedge clk) begin
    rotation <= rotation == INDEX_WIDTH'(COUNTERS - 1) ? '0 : rotation + 1'b1;
    at_head  <= {at_head[COUNTERS-2:0], at_head[COUNTERS-1]};
  end

  // LOW BITS AND CARRIES
  logic [COUNTERS-1:0][LOW_WIDTH-1:0] low = '0;
  logic [COUNTERS-1:0]                carry = '0;
  logic [COUNTERS-1:0]                carry_next;

  always_comb
    for (int c = 0; c < COUNTERS; c++)
      carry_next[c] = !clear && ((carry[c] && !at_head[c]) || (count_registered[c] && &low[c]));

  always_ff @(posedge clk) begin
    carry <= carry_next;
    for (int c = 0; c < COUNTERS; c++)
      if (clear)                    low[c] <= '0;
      else if (count_registered[c]) low[c] <= low[c] + 1'b1;
  end

  // HIGH BITS
  // The carry of the next counter at the head is picked a tick early, to keep the selection
  // out of the path through the adder.
  logic [COUNTERS-1:0][HIGH_WIDTH-1:0] high = '0;
  logic                                head_carry = 1'b0;

  always_ff @(posedge clk) begin
    head_carry <= |(carry_next & {at_head[COUNTERS-2:0], at_head[COUNTERS-1]});
    if (clear) high <= '0;
    else       high <= {high[0] + HIGH_WIDTH'(head_carry), high[COUNTERS-1:1]};
  end

  // SNAPSHOT
  // The high parts are latched in ring order, with the rotation that goes with them.
  logic [COUNTERS-1:0][HIGH_WIDTH-1:0] latched_high = '0;
  logic [COUNTERS-1:0][LOW_WIDTH-1:0]  latched_low = '0;
  logic [COUNTERS-1:0]                 latched_carry = '0;
  logic [INDEX_WIDTH-1:0]              latched_rotation = '0;

  always_ff @(posedge clk) begin
    if (clear) begin
      latched_high  <= '0;
      latched_low   <= '0;
      latched_carry <= '0;
    end else if (snapshot_registered) begin
      latched_high  <= high;
      latched_low   <= low;
      latched_carry <= carry;
    end

    if (snapshot_registered) latched_rotation <= rotation;
  end

  // READ POSITION
  // Found one tick ahead, with the rotation of the snapshot that will then be latched.
  logic [INDEX_WIDTH-1:0] rotation_next;
  logic [INDEX_WIDTH:0]   difference;
  logic [INDEX_WIDTH-1:0] position;
  logic [COUNTERS-1:0]    position_select = '0;

  assign rotation_next = snapshot_registered ? rotation : latched_rotation;
  assign difference    = {1'b0, read_index} - {1'b0, rotation_next};
  assign position      = difference[INDEX_WIDTH] ? INDEX_WIDTH'(difference + (INDEX_WIDTH + 1)'(COUNTERS))
                                                 : difference[INDEX_WIDTH-1:0];

  always_ff @(posedge clk)
    for (int p = 0; p < COUNTERS; p++)
      position_select[p] <= read_lookup && position == INDEX_WIDTH'(p);

  // READ MULTIPLEXER
  logic [HIGH_WIDTH-1:0] high_merged;
  logic [LOW_WIDTH-1:0]  low_merged;
  logic [HIGH_WIDTH-1:0] read_high = '0;
  logic [LOW_WIDTH-1:0]  read_low = '0;
  logic                  read_carry = 1'b0;

  always_comb begin
    high_merged = '0;
    low_merged  = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      high_merged = high_merged | (latched_high[i] & {HIGH_WIDTH{position_select[i]}});
      low_merged  = low_merged | (latched_low[i] & {LOW_WIDTH{read_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    read_high  <= high_merged;
    read_low   <= low_merged;
    read_carry <= |(latched_carry & read_select);
  end

  assign read_value = {read_high + HIGH_WIDTH'(read_carry), read_low};

endmodule
