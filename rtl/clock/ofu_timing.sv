// Timing inputs, local bunch counter, tick phase and the alignment read point.
module ofu_timing #(
  parameter int ORBIT       = 3564,
  parameter int READ_OFFSET = 3          // crossings between the local bunch and read_bunch
) (
  input  logic        clk_sys,
  input  logic        rst_sys,
  input  logic [3:0]  rst_sys_link,      // equal to rst_sys, for the copies at each link receiver
  input  logic        bc_reset_pin,
  input  logic        ev_reset_pin,
  input  logic        l1_accept_pin,
  input  logic        crossing_mark,     // tick that holds the crossing-clock edge
  input  logic [1:0]  sample_select,     // sampling edge, 0 is the first after the crossing-clock edge
  output logic [1:0]  phase,
  output logic [1:0]  phase_out_link,    // copy of phase for the output link
  output logic [1:0]  phase_registers,   // copy of phase for the clk_sys registers
  output logic [1:0]  phase_trace,       // copy of phase for the trace capture
  output logic [11:0] bunch,
  output logic        bunch_zero,
  output logic        bunch_zero_spy,
  output logic        bunch_zero_trace,
  output logic        timing_valid,
  output logic        timing_valid_host,
  output logic        timing_valid_readout,
  output logic        timing_valid_registers,
  output logic        timing_valid_trace,
  output logic        read_strobe,
  output logic [3:0]  read_strobe_link,  // one copy of read_strobe per link receiver
  output logic [11:0] read_bunch,
  output logic [3:0][11:0] read_bunch_link,  // one copy of read_bunch per link receiver
  output logic        l1_accept,
  output logic        l1_accept_registers,
  output logic        l1_accept_trace,
  output logic        ev_reset,
  output logic        ev_reset_registers,
  output logic        ev_reset_trace,
  output logic        bc_reset,          // one tick per sampled bunch-counter reset
  output logic        orbit_error        // a bunch-counter reset away from bunch ORBIT-1
);

  // I/O FLOPS
  logic bc_reset_sampled;
  logic ev_reset_sampled;
  logic l1_accept_sampled;

  IFS1P3DX u_bc_reset_flop (
    .D (bc_reset_pin), .SP (1'b1), .SCLK (clk_sys), .CD (1'b0), .Q (bc_reset_sampled)
  );

  IFS1P3DX u_ev_reset_flop (
    .D (ev_reset_pin), .SP (1'b1), .SCLK (clk_sys), .CD (1'b0), .Q (ev_reset_sampled)
  );

  IFS1P3DX u_l1_accept_flop (
    .D (l1_accept_pin), .SP (1'b1), .SCLK (clk_sys), .CD (1'b0), .Q (l1_accept_sampled)
  );

  // SAMPLING TICK
  // The inputs change once per crossing, so one sample per crossing is used. The sample
  // of clk_sys edge 1 + sample_select after the marked tick is visible on sample_tick.
  // sample_tick is taken from the mark delay a tick ahead, so the setting does not reach the
  // bunch counter in the same tick. The setting comes from the clk_sys registers across the die
  // and is held here first. A new setting is therefore used two ticks later.
  logic [1:0] select_held;
  logic [1:0] mark_delay;
  logic       sample_tick;
  logic       sample_tick_next;

  always_ff @(posedge clk_sys) select_held <= sample_select;

  always_comb begin
    unique case (select_held)
      2'd0:    sample_tick_next = crossing_mark;
      2'd1:    sample_tick_next = mark_delay[0];
      default: sample_tick_next = mark_delay[1];
    endcase
  end

  // No reset, so a timing input sampled in the first tick after a reset is used. Each link
  // receiver has a copy of sample_tick (g_read_strobe), and all of them are kept apart.
  always_ff @(posedge clk_sys) mark_delay <= {mark_delay[0], crossing_mark};

  (* keep *) always_ff @(posedge clk_sys) sample_tick <= sample_tick_next;

  // The accept and the event-counter reset have a flop for each region that loads them, equal on
  // every edge. Every copy is a scalar in a kept process, because Yosys merges equal flops
  // otherwise (flow/replicas.py checks the netlist).
  logic accept_next;
  logic event_reset_next;

  assign accept_next      = !rst_sys && sample_tick && l1_accept_sampled;
  assign event_reset_next = !rst_sys && sample_tick && ev_reset_sampled;

  (* keep *) always_ff @(posedge clk_sys) begin
    l1_accept           <= accept_next;
    l1_accept_registers <= accept_next;
    l1_accept_trace     <= accept_next;
    ev_reset            <= event_reset_next;
    ev_reset_registers  <= event_reset_next;
    ev_reset_trace      <= event_reset_next;
  end

  // BUNCH COUNTER
  // Bunch 0 and phase 0 start on the tick after the sampling tick that shows bc_reset. The
  // sampled input comes from a pad flop on the left edge, so it only selects between the
  // counted values and the load values at the end.
  localparam logic [11:0] LOAD_READ_BUNCH = (READ_OFFSET > 0) ? 12'(ORBIT - READ_OFFSET) : 12'd0;

  logic        load_zero;
  logic [1:0]  counted_phase;
  logic [11:0] counted_bunch;
  logic [1:0]  next_phase;
  logic [11:0] next_bunch;

  assign load_zero = sample_tick && bc_reset_sampled;

  function automatic logic [1:0] step_phase(input logic [1:0] current, input logic load);
    if (load)                 return 2'd0;
    else if (current == 2'd2) return 2'd0;
    else                      return current + 1'b1;
  endfunction

  always_comb begin
    if (phase == 2'd2) begin
      counted_phase = 2'd0;
      counted_bunch = (bunch == 12'(ORBIT - 1)) ? '0 : bunch + 1'b1;
    end else begin
      counted_phase = phase + 1'b1;
      counted_bunch = bunch;
    end
    next_phase = step_phase(phase, load_zero);
    next_bunch = load_zero ? '0 : counted_bunch;
  end

  // READ BUNCH AHEAD
  // The read bunch of the next counted load is computed from bunch a tick early, so that
  // read_bunch loads from a flop through one LUT. A counted load comes only on a phase-2 tick, and
  // bunch has then held its value since the tick before.
  logic [11:0] stepped_bunch;
  logic [11:0] counted_read_bunch;
  logic [11:0] ahead_read_bunch;
  logic [11:0] next_read_bunch;

  always_comb begin
    stepped_bunch = (bunch == 12'(ORBIT - 1)) ? '0 : bunch + 1'b1;
    counted_read_bunch = (stepped_bunch >= 12'(READ_OFFSET)) ? stepped_bunch - 12'(READ_OFFSET)
                                                            : stepped_bunch + 12'(ORBIT - READ_OFFSET);
  end

  always_ff @(posedge clk_sys) ahead_read_bunch <= counted_read_bunch;

  assign next_read_bunch = load_zero ? LOAD_READ_BUNCH : ahead_read_bunch;

  // A load in step with the count comes on the last tick of bunch ORBIT-1. The first load
  // after a trigger reset has no count to be in step with, so it is never an error.
  logic out_of_step;

  assign out_of_step = !(phase == 2'd2 && bunch == 12'(ORBIT - 1));

  // The output link's serializer, the clk_sys registers and the trace capture each have a copy of
  // the phase, away from its other loads. All are in a kept process, so that Yosys keeps them apart
  // (flow/replicas.py checks the netlist).
  (* keep *) always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      phase           <= '0;
      phase_out_link  <= '0;
      phase_registers <= '0;
      phase_trace     <= '0;
    end else begin
      phase           <= next_phase;
      phase_out_link  <= next_phase;
      phase_registers <= next_phase;
      phase_trace     <= next_phase;
    end
  end

  // READ POINT
  logic read_strobe_next;

  assign read_strobe_next = (timing_valid || load_zero) && next_phase == 2'd0;

  // One flop per link receiver, equal to read_strobe on every edge, so that no strobe net spans
  // the die. Each is a scalar in a kept process, because Yosys merges equal flops otherwise
  // (flow/replicas.py checks the netlist). The read bunch has a copy per link in the same way.
  // Each link counts its own one-hot copy of the phase, and of the phase while timing_valid, and
  // forms its own load_zero from its copy of sample_tick and the pad flop. So the pad flop, the
  // only flop across the die, reaches the link's copies through that LUT and one more, both
  // placed with the link.
  for (genvar k = 0; k < 4; k++) begin : g_read_strobe
    logic       sample_copy;
    logic       load_here;          // load_zero
    logic [2:0] phase_hot;          // bit n while phase is n
    logic [2:0] valid_hot;          // phase_hot while timing_valid
    logic       read_load;          // next_phase is 0

    assign load_here = sample_copy && bc_reset_sampled;
    assign read_load = load_here || phase_hot[2];

    (* keep *) always_ff @(posedge clk_sys) sample_copy <= sample_tick_next;

    (* keep *) always_ff @(posedge clk_sys) begin
      if (rst_sys_link[k]) begin
        phase_hot <= 3'b001;
        valid_hot <= 3'b000;
      end else if (load_here) begin
        phase_hot <= 3'b001;
        valid_hot <= 3'b001;
      end else begin
        phase_hot <= {phase_hot[1:0], phase_hot[2]};
        valid_hot <= {valid_hot[1:0], valid_hot[2]};
      end
    end

    assign read_strobe_link[k] = valid_hot[0];
  end

  // read_bunch itself is kept too, or Yosys drives it from one of its copies
  (* keep *) always_ff @(posedge clk_sys) begin
    if (rst_sys)                 read_bunch <= '0;
    else if (next_phase == 2'd0) read_bunch <= next_read_bunch;
  end

  // Each link's copy loads from a kept copy of ahead_read_bunch at the link, so the hop across the
  // die is flop to flop. That copy lags ahead_read_bunch by a tick and is still in time, because
  // bunch takes a new value only with phase 0 and has held it for two ticks at a counted load.
  for (genvar k = 0; k < 4; k++) begin : g_read_bunch
    for (genvar b = 0; b < 12; b++) begin : g_bit
      logic ahead_copy;
      logic copy;

      (* keep *) always_ff @(posedge clk_sys) ahead_copy <= ahead_read_bunch[b];

      (* keep *) always_ff @(posedge clk_sys) begin
        if (rst_sys_link[k])                 copy <= 1'b0;
        else if (g_read_strobe[k].read_load) copy <= g_read_strobe[k].load_here ? LOAD_READ_BUNCH[b] : ahead_copy;
      end

      assign read_bunch_link[k][b] = copy;
    end
  end

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      bunch       <= '0;
      read_strobe <= 1'b0;
      orbit_error <= 1'b0;
    end else begin
      bunch       <= next_bunch;
      read_strobe <= read_strobe_next;
      orbit_error <= load_zero && timing_valid && out_of_step;
    end
  end

  // REGION COPIES
  // bunch_zero and bc_reset both serve the clk_sys registers (the weight bank and the counters).
  (* keep *) always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      bunch_zero             <= 1'b0;
      bunch_zero_spy         <= 1'b0;
      bunch_zero_trace       <= 1'b0;
      bc_reset               <= 1'b0;
      timing_valid           <= 1'b0;
      timing_valid_host      <= 1'b0;
      timing_valid_readout   <= 1'b0;
      timing_valid_registers <= 1'b0;
      timing_valid_trace     <= 1'b0;
    end else begin
      bunch_zero             <= load_zero;
      bunch_zero_spy         <= load_zero;
      bunch_zero_trace       <= load_zero;
      bc_reset               <= load_zero;
      timing_valid           <= timing_valid || load_zero;
      timing_valid_host      <= timing_valid || load_zero;
      timing_valid_readout   <= timing_valid || load_zero;
      timing_valid_registers <= timing_valid || load_zero;
      timing_valid_trace     <= timing_valid || load_zero;
    end
  end

endmodule
