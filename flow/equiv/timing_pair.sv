// Old and new timing unit side by side on the same random stimulus, every output compared.
module timing_pair;

  localparam int ORBIT = 60;

  logic clk_sys = 1'b0;

  always #4167 clk_sys = ~clk_sys;

  // STIMULUS
  logic       rst_sys = 1'b1;
  logic       bc_reset_pin = 1'b0;
  logic       ev_reset_pin = 1'b0;
  logic       l1_accept_pin = 1'b0;
  logic       crossing_mark = 1'b0;
  logic [1:0] sample_select = '0;

  // OUTPUTS
  typedef struct packed {
    logic [1:0]       phase;
    logic [1:0]       phase_out_link;
    logic [1:0]       phase_registers;
    logic [1:0]       phase_trace;
    logic [11:0]      bunch;
    logic             bunch_zero;
    logic             bunch_zero_spy;
    logic             bunch_zero_trace;
    logic             timing_valid;
    logic             timing_valid_host;
    logic             timing_valid_readout;
    logic             timing_valid_registers;
    logic             timing_valid_trace;
    logic             read_strobe;
    logic [3:0]       read_strobe_link;
    logic [11:0]      read_bunch;
    logic [3:0][11:0] read_bunch_link;
    logic             l1_accept;
    logic             l1_accept_registers;
    logic             l1_accept_trace;
    logic             ev_reset;
    logic             ev_reset_registers;
    logic             ev_reset_trace;
    logic             bc_reset;
    logic             orbit_error;
  } outputs_t;

  outputs_t out_old, out_new;

  ofu_timing_reference #(.ORBIT(ORBIT)) u_old (
    .clk_sys, .rst_sys, .rst_sys_link ({4{rst_sys}}), .bc_reset_pin, .ev_reset_pin, .l1_accept_pin,
    .crossing_mark, .sample_select,
    .phase (out_old.phase), .phase_out_link (out_old.phase_out_link),
    .phase_registers (out_old.phase_registers), .phase_trace (out_old.phase_trace),
    .bunch (out_old.bunch), .bunch_zero (out_old.bunch_zero), .bunch_zero_spy (out_old.bunch_zero_spy),
    .bunch_zero_trace (out_old.bunch_zero_trace), .timing_valid (out_old.timing_valid),
    .timing_valid_host (out_old.timing_valid_host), .timing_valid_readout (out_old.timing_valid_readout),
    .timing_valid_registers (out_old.timing_valid_registers), .timing_valid_trace (out_old.timing_valid_trace),
    .read_strobe (out_old.read_strobe), .read_strobe_link (out_old.read_strobe_link),
    .read_bunch (out_old.read_bunch), .read_bunch_link (out_old.read_bunch_link),
    .l1_accept (out_old.l1_accept), .l1_accept_registers (out_old.l1_accept_registers),
    .l1_accept_trace (out_old.l1_accept_trace), .ev_reset (out_old.ev_reset),
    .ev_reset_registers (out_old.ev_reset_registers), .ev_reset_trace (out_old.ev_reset_trace),
    .bc_reset (out_old.bc_reset), .orbit_error (out_old.orbit_error)
  );

  ofu_timing #(.ORBIT(ORBIT)) u_new (
    .clk_sys, .rst_sys, .rst_sys_link ({4{rst_sys}}), .bc_reset_pin, .ev_reset_pin, .l1_accept_pin,
    .crossing_mark, .sample_select,
    .phase (out_new.phase), .phase_out_link (out_new.phase_out_link),
    .phase_registers (out_new.phase_registers), .phase_trace (out_new.phase_trace),
    .bunch (out_new.bunch), .bunch_zero (out_new.bunch_zero), .bunch_zero_spy (out_new.bunch_zero_spy),
    .bunch_zero_trace (out_new.bunch_zero_trace), .timing_valid (out_new.timing_valid),
    .timing_valid_host (out_new.timing_valid_host), .timing_valid_readout (out_new.timing_valid_readout),
    .timing_valid_registers (out_new.timing_valid_registers), .timing_valid_trace (out_new.timing_valid_trace),
    .read_strobe (out_new.read_strobe), .read_strobe_link (out_new.read_strobe_link),
    .read_bunch (out_new.read_bunch), .read_bunch_link (out_new.read_bunch_link),
    .l1_accept (out_new.l1_accept), .l1_accept_registers (out_new.l1_accept_registers),
    .l1_accept_trace (out_new.l1_accept_trace), .ev_reset (out_new.ev_reset),
    .ev_reset_registers (out_new.ev_reset_registers), .ev_reset_trace (out_new.ev_reset_trace),
    .bc_reset (out_new.bc_reset), .orbit_error (out_new.orbit_error)
  );

  // COMPARISON
  int mismatches = 0;
  int loads = 0;
  int out_of_step_loads = 0;
  int link_strobes = 0;
  bit compare = 1'b0;

  always @(posedge clk_sys) if (compare) begin
    if (out_old !== out_new) begin
      mismatches++;
      if (mismatches <= 5) $display("MISMATCH at %0t ns: old %h new %h", $time / 1000, out_old, out_new);
    end
    if (out_new.bc_reset) loads++;
    if (out_new.orbit_error) out_of_step_loads++;
    if (out_new.read_strobe_link[3]) link_strobes++;
  end

  // DRIVERS
  // The crossing mark comes every third tick and sometimes moves, and the bunch-counter reset
  // comes mostly at the end of the orbit and sometimes anywhere, for one or several crossings.
  int seed = 1;
  int ticks;

  task automatic tick();
    @(posedge clk_sys);
    #1000;
  endtask

  initial begin
    int phase = 0;
    int crossing = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("ticks=%d", ticks)) ticks = 300000;

    repeat (10) tick();
    rst_sys <= 1'b0;
    compare <= 1'b1;

    for (int t = 0; t < ticks; t++) begin
      tick();
      if ($urandom_range(0, 19999) == 0) phase = $urandom_range(0, 2);
      phase = (phase + 1) % 3;
      crossing_mark <= phase == 0;

      if (phase == 0) begin
        crossing = (crossing + 1) % ORBIT;
        if ($urandom_range(0, 999) == 0) crossing = $urandom_range(0, ORBIT - 1);
        bc_reset_pin  <= crossing == 0 ? $urandom_range(0, 9) != 0 : $urandom_range(0, 299) == 0;
        ev_reset_pin  <= $urandom_range(0, 499) == 0;
        l1_accept_pin <= $urandom_range(0, 9) == 0;
      end else if ($urandom_range(0, 9) == 0) begin
        bc_reset_pin  <= $urandom_range(0, 1);
        l1_accept_pin <= $urandom_range(0, 1);
      end

      if ($urandom_range(0, 4999) == 0) sample_select <= 2'($urandom_range(0, 3));
      if ($urandom_range(0, 9999) == 0) begin
        rst_sys <= 1'b1;
        repeat ($urandom_range(1, 20)) tick();
        rst_sys <= 1'b0;
      end
    end

    if (mismatches == 0 && loads > 100 && out_of_step_loads > 10 && link_strobes > 1000)
      $display("PASS timing pair: %0d ticks, %0d loads, %0d out of step, %0d link strobes",
               ticks, loads, out_of_step_loads, link_strobes);
    else
      $display("FAIL timing pair: %0d mismatches, %0d loads, %0d out of step", mismatches, loads, out_of_step_loads);
    $finish;
  end

endmodule
