// Bank of 32-bit event counters that share one adder for their high bits, latched together at every snapshot.
module ofu_snapshot_counters #(
  parameter int COUNTERS = 28                                 // 3 to 128
) (
  input  logic                                clk,
  input  logic                                clear,          // power-on only
  input  logic [COUNTERS-1:0]                 count,          // one cycle per event
  input  logic                                snapshot,       // one cycle, the latch tick

  // READ
  input  logic [$clog2(COUNTERS)-1:0]         read_index,     // the tick before read_lookup
  input  logic                                read_lookup,    // a counter read is decoded next tick
  input  logic [COUNTERS-1:0]                 read_select,    // one-hot, the tick after read_lookup
  output logic [31:0]                         read_value      // the tick after read_select
);

  // Each counter keeps its low bits and a carry of its own. The high parts sit in a ring that
  // moves by one position every tick, and the head of the ring passes through the one adder,
  // which adds the carry of the counter that is there. A counter reaches the head once every
  // COUNTERS ticks, and two wraps of its low bits are at least 2**LOW_WIDTH ticks apart, so a
  // carry is always taken before the next one is raised.
  localparam int LOW_WIDTH   = $clog2(COUNTERS);
  localparam int LOW_STATES  = 2 ** LOW_WIDTH;
  localparam int HIGH_WIDTH  = 32 - LOW_WIDTH;
  localparam int INDEX_WIDTH = $clog2(COUNTERS);

  // LOW SEQUENCE
  // The low bits step through a de Bruijn sequence, a shift register whose feedback is a
  // maximal-length LFSR tap pair with the all-zero state spliced in. A step then costs one or
  // two lookup tables instead of an adder per counter, and the read turns the state back into
  // a count through one shared table. The sequence starts at zero and ends at 10...0.
  localparam logic [LOW_WIDTH-1:0] LOW_TAPS =
    LOW_WIDTH == 2 ? LOW_WIDTH'(2'b11) :
    LOW_WIDTH == 3 ? LOW_WIDTH'(3'b101) :
    LOW_WIDTH == 4 ? LOW_WIDTH'(4'b1001) :
    LOW_WIDTH == 5 ? LOW_WIDTH'(5'b10010) :
    LOW_WIDTH == 6 ? LOW_WIDTH'(6'b100001) : LOW_WIDTH'(7'b1000001);
  localparam logic [LOW_WIDTH-1:0] LOW_LAST = LOW_WIDTH'(1) << (LOW_WIDTH - 1);

  function automatic logic [LOW_WIDTH-1:0] low_step(input logic [LOW_WIDTH-1:0] state);
    return {state[LOW_WIDTH-2:0], ^(state & LOW_TAPS) ^ (state[LOW_WIDTH-2:0] == '0)};
  endfunction

  function automatic logic [LOW_STATES*LOW_WIDTH-1:0] low_table();
    logic [LOW_STATES*LOW_WIDTH-1:0] counts;
    logic [LOW_WIDTH-1:0]            state;
    counts = '0;
    state  = '0;
    for (int n = 0; n < LOW_STATES; n++) begin
      counts[state*LOW_WIDTH +: LOW_WIDTH] = LOW_WIDTH'(n);
      state = low_step(state);
    end
    return counts;
  endfunction

  localparam logic [LOW_STATES*LOW_WIDTH-1:0] LOW_COUNT = low_table();    // count of each state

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
  logic [INDEX_WIDTH-1:0] rotation_step;
  logic [COUNTERS-1:0]    at_head = COUNTERS'(1);    // one-hot, the counter at position 0

  assign rotation_step = rotation == INDEX_WIDTH'(COUNTERS - 1) ? '0 : rotation + 1'b1;

  always_ff @(posedge clk) begin
    rotation <= rotation_step;
    at_head  <= {at_head[COUNTERS-2:0], at_head[COUNTERS-1]};
  end

  // LOW BITS AND CARRIES
  logic [COUNTERS-1:0][LOW_WIDTH-1:0] low = '0;
  logic [COUNTERS-1:0]                carry = '0;
  logic [COUNTERS-1:0]                carry_next;

  always_comb
    for (int c = 0; c < COUNTERS; c++)
      carry_next[c] = !clear && ((carry[c] && !at_head[c]) || (count_registered[c] && low[c] == LOW_LAST));

  always_ff @(posedge clk) begin
    carry <= carry_next;
    for (int c = 0; c < COUNTERS; c++)
      if (clear)                    low[c] <= '0;
      else if (count_registered[c]) low[c] <= low_step(low[c]);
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
  // The high parts are latched in ring order. The rotation that goes with them is kept one
  // tick ahead, for the read position.
  logic [COUNTERS-1:0][HIGH_WIDTH-1:0] latched_high = '0;
  logic [COUNTERS-1:0][LOW_WIDTH-1:0]  latched_low = '0;
  logic [COUNTERS-1:0]                 latched_carry = '0;
  logic [INDEX_WIDTH-1:0]              latched_rotation_ahead = '0;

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

    if (snapshot) latched_rotation_ahead <= rotation_step;
  end

  // READ POSITION
  // The ring position is found two ticks before the multiplexer uses it, with the rotation of
  // whichever snapshot is latched by then.
  logic [INDEX_WIDTH-1:0] read_rotation;
  logic [INDEX_WIDTH:0]   difference;
  logic [INDEX_WIDTH-1:0] position = '0;
  logic [COUNTERS-1:0]    position_select = '0;

  assign read_rotation = snapshot ? rotation_step : latched_rotation_ahead;
  assign difference    = {1'b0, read_index} - {1'b0, read_rotation};

  always_ff @(posedge clk) begin
    position <= difference[INDEX_WIDTH] ? INDEX_WIDTH'(difference + (INDEX_WIDTH + 1)'(COUNTERS))
                                        : difference[INDEX_WIDTH-1:0];
    for (int p = 0; p < COUNTERS; p++)
      position_select[p] <= read_lookup && position == INDEX_WIDTH'(p);
  end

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

  assign read_value = {read_high + HIGH_WIDTH'(read_carry), LOW_COUNT[read_low*LOW_WIDTH +: LOW_WIDTH]};

endmodule
