// Weight bank swap: the requested bank becomes active at a bunch-counter reset.
module ofu_weight_bank
  import ofu_pkg::*;
(
  input  logic clk_host,
  input  logic rst_host,
  input  logic requested_bank,
  output logic active_bank_host,
  output logic armed,
  input  logic clk_sys,
  input  logic rst_sys,
  input  logic bunch_zero,
  output logic active_bank,
  output logic [3:0] active_bank_engine   // one copy of active_bank per engine
);

  localparam int DRAIN_TICKS = ENGINE_LATENCY - 1;

  // REQUEST DELAY
  // The engines register the weight write port twice in clk_host, so the request takes two
  // registers as well before its synchronizer. Like the requested bank, they have no reset.
  logic [1:0] requested_delay = '0;
  logic       requested_sys;

  always_ff @(posedge clk_host) requested_delay <= {requested_delay[0], requested_bank};

  sync_level sync_requested (.clk(clk_sys), .d(requested_delay[1]), .q(requested_sys));

  // Only power-on clears the active bank, so a reset on either side can neither start nor lose a swap.
  // Each engine reads a copy of its own, equal to active_bank on every edge, so the drain line
  // below also follows the last engine to swap. Every copy is a scalar in a kept process, because
  // Yosys merges equal flops otherwise (flow/replicas.py checks the netlist).
  initial active_bank = 1'b0;

  (* keep *) always_ff @(posedge clk_sys) begin
    if (bunch_zero && !rst_sys) active_bank <= requested_sys;
  end

  for (genvar k = 0; k < 4; k++) begin : g_engine_bank
    logic copy = 1'b0;

    (* keep *) always_ff @(posedge clk_sys) begin
      if (bunch_zero && !rst_sys) copy <= requested_sys;
    end

    assign active_bank_engine[k] = copy;
  end

  // DRAIN LINE
  // The host may write the old bank once it sees the new one, so the bank is returned only after
  // the last pair that read the old bank has left the engines. The line has no reset, so it keeps
  // shifting through a trigger reset.
  logic [DRAIN_TICKS-1:0] drain_line = '0;

  always_ff @(posedge clk_sys) drain_line <= {drain_line[DRAIN_TICKS-2:0], active_bank};

  sync_level sync_active (.clk(clk_host), .d(drain_line[DRAIN_TICKS-1]), .q(active_bank_host));

  assign armed = requested_bank != active_bank_host;

endmodule
