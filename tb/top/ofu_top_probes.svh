int phase_mismatches = 0;                       // divided phase between banks, checked below

// LINK ERROR COUNTS
// Every masked read of a link that is locked and running must raise one of the
// error events that the counters count.
int crc_events [4];
int bunch_events [4];
int missing_events [4];
int uncounted_masks [4];
bit link_good_last [4];

for (genvar k = 0; k < 4; k++) begin : link_probe
  always @(posedge dut.clk_sys) begin
    if (dut.crc_error[k]) crc_events[k]++;
    if (dut.bunch_error[k]) bunch_events[k]++;
    if (dut.missing_frame[k]) missing_events[k]++;
`ifndef GATE_NETLIST
    link_good_last[k] <= dut.g_link[k].u_link_rx.link_good;
    if (dut.frame_strobe[k] && !dut.frame_ok[k] && link_good_last[k] && dut.g_link[k].u_link_rx.link_good
        && !dut.link_mask[k] && !(dut.crc_error[k] || dut.bunch_error[k] || dut.missing_frame[k])) begin
      uncounted_masks[k]++;
      if (uncounted_masks[k] <= 3)
        $display("ERROR [%0t] link %0d masked at a read without an error event", $time, k);
    end
`endif
  end
end

// FRAME REGISTERS OF MATCHING
// The spy and readout copies take the XOR of the link and played frame registers as their OR,
// so at most one of the two may hold a bit on the tick the copies load.
int frame_overlaps = 0;
int frame_loads = 0;

`ifndef GATE_NETLIST
always @(posedge dut.clk_sys) begin
  if (dut.match_in_strobe) begin
    frame_loads++;
    if ((dut.match_frame_link & dut.match_frame_play) != '0) begin
      frame_overlaps++;
      if (frame_overlaps <= 3)
        $display("ERROR [%0t] link and played frame registers both hold bits at the copy load", $time);
    end
  end
end
`endif

// LOCK AND CONTROLLER LOG
always @(dut.link_locked) $display("[%0t] crossing %0d: links locked %b", $time, crossing_index, dut.link_locked);
always @(dut.controller_state) $display("[%0t] crossing %0d: controller state %0d", $time, crossing_index, dut.controller_state);

int lane_log_lines = 0;

// A netlist has the lane flags as one flat vector.
always @(dut.lane_locked) begin
  lane_log_lines++;
  if (lane_log_lines <= 40)
`ifdef GATE_NETLIST
    $display("[%0t] crossing %0d: lanes locked %b %b %b %b", $time, crossing_index, dut.lane_locked[27:21],
             dut.lane_locked[20:14], dut.lane_locked[13:7], dut.lane_locked[6:0]);
`else
    $display("[%0t] crossing %0d: lanes locked %b %b %b %b", $time, crossing_index, dut.lane_locked[3],
             dut.lane_locked[2], dut.lane_locked[1], dut.lane_locked[0]);
`endif
end

// READ TRACE
int trace_first = -1, trace_last = -1;

initial begin
  void'($value$plusargs("trace_first=%d", trace_first));
  void'($value$plusargs("trace_last=%d", trace_last));
end

always @(posedge dut.clk_sys) begin
  if (crossing_index >= trace_first && crossing_index <= trace_last && dut.frame_strobe[0])
    $display("[%0t] crossing %0d: read bunch %0d ok %b crc %b bunch %b missing %b locked %b path %b frame0 %021h sort %032h",
             $time, crossing_index, dut.read_bunch, dut.frame_ok, dut.crc_error, dut.bunch_error,
`ifdef GATE_NETLIST
             dut.missing_frame, dut.link_locked, dut.path_valid, dut.frame[83:0], dut.sort_muons);
`else
             dut.missing_frame, dut.link_locked, dut.path_valid, dut.frame[0], dut.sort_muons);
`endif
  if (crossing_index >= trace_first && crossing_index <= trace_last
      && (dut.read_strobe || dut.frame_strobe[0] || dut.match_strobe || dut.engine_strobe[0] || dut.sort_strobe
          || dut.sort_strobe))
    $display("[%0t] tick phase %0d: read %b frame %b match %b engine %b sort %b output %b", $time, dut.phase,
             dut.read_strobe, dut.frame_strobe[0], dut.match_strobe, dut.engine_strobe[0], dut.sort_strobe,
             dut.sort_strobe);
`ifndef GATE_NETLIST
  if (crossing_index >= trace_first && crossing_index <= trace_last && dut.g_link[0].u_link_rx.write_now)
    $display("[%0t] crossing %0d: link 0 writes tag %0d sync %b lane 0 word %03h pads %03h", $time,
             crossing_index, dut.g_link[0].u_link_rx.tag_next, dut.g_link[0].u_link_rx.is_sync,
             dut.g_link[0].u_link_rx.words[0], lane_word[0]);
`endif
end

`ifndef GATE_NETLIST
// LANE DELAYS AT LOCK
for (genvar k = 0; k < 4; k++) begin : lane_tap_probe
  for (genvar l = 0; l < 7; l++) begin : lane
    always @(posedge dut.lane_locked[k][l])
      if ($test$plusargs("trace_taps"))
        $display("[%0t] lane %0d locked at tap %0d (delay cell %0d), skew %0d ps", $time, 7 * k + l,
                 dut.g_link[k].u_link_rx.lanes[l].lane.tap, dut.g_link[k].u_link_rx.lanes[l].lane.delay_cell.tap, longint'(lanes[4 * (7 * k + l)]));
  end
end

// CLKDIVF START PHASE
int divider_start = 0;

always @(negedge dut.clkdiv_reset) begin
  int group;
  group = (crossing_index >= 0) ? int'(expect_index[crossing_index][47:36]) : 0;
  divider_start = dut.u_clocking.u_clkdiv_left.start_edge;
  group_starts[group][divider_start]++;
  group_restarts[group]++;
end

// DIVIDED PHASE BY BANK
// The trigger PLL's output edges start at the crossing-clock edge, and six ECLK periods make a
// crossing, so the ECLK edge that a gearing cell's SCLK rises on, counted from the crossing edge
// and taken modulo 2, is the divided phase of that cell's bank. Cell 0 is the output link, cells
// 1 to 4 are lane 0 of links 0 to 3.
localparam real ECLK_PS = 25000.0 / 6.0;
localparam int  CELLS   = 5;

int     cell_phase [CELLS];
longint cell_rise_ps [CELLS];
int     start_phase [2][CELLS];                 // last phase seen after a start on each edge
int     phase_checks [2];
string  cell_names [CELLS] = '{"output link (bank 6)", "link 0 (bank 6)", "link 1 (bank 7)", "link 2 (bank 2)",
                                "link 3 (bank 3)"};

initial
  for (int i = 0; i < CELLS; i++) begin
    cell_rise_ps[i] = -1;
    start_phase[0][i] = -1;
    start_phase[1][i] = -1;
  end

function automatic void note_rise(input int index);
  if (crossing_index < 0) return;
  cell_phase[index] = $rtoi(real'($time - edge_time[crossing_index]) / ECLK_PS + 0.5) % 2;
  cell_rise_ps[index] = $time;
endfunction

always @(posedge dut.g_link[0].u_link_rx.lanes[0].lane.gear_cell.SCLK) note_rise(1);
always @(posedge dut.g_link[1].u_link_rx.lanes[0].lane.gear_cell.SCLK) note_rise(2);
always @(posedge dut.g_link[2].u_link_rx.lanes[0].lane.gear_cell.SCLK) note_rise(3);
always @(posedge dut.g_link[3].u_link_rx.lanes[0].lane.gear_cell.SCLK) note_rise(4);

// Every cell that rose within the last SCLK period must show the output link's phase.
always @(posedge dut.u_out_link.gearing[0].output_gearing.SCLK) begin
  bit all_seen;
  note_rise(0);
  if (crossing_index >= 0 && dut.clkdiv_reset === 1'b0) begin
    all_seen = 1'b1;
    for (int i = 1; i < CELLS; i++) begin
      if ($time - cell_rise_ps[i] > 8400) begin
        all_seen = 1'b0;
      end else if (cell_phase[i] != cell_phase[0]) begin
        phase_mismatches++;
        if (phase_mismatches <= 5)
          $display("ERROR [%0t] crossing %0d: divided phase %0d in %s, %0d in %s, after a start on CLKDIVF edge %0d",
                   $time, crossing_index, cell_phase[i], cell_names[i], cell_phase[0], cell_names[0],
                   divider_start + 1);
      end
    end
    if (all_seen && dut.rst_sys === 1'b0) begin
      phase_checks[divider_start]++;
      for (int i = 0; i < CELLS; i++) start_phase[divider_start][i] = cell_phase[i];
    end
  end
end

// A second divider on the right edge clock, started on the other edge, drives the gearing of
// link 3 (bank 3) under +divided_phase_fault, so that the check above can be seen to fail.
logic fault_sclk;

CLKDIVF #(.DIV ("2.0")) fault_divider (
  .CLKI    (dut.clk_edge_right),
  .RST     (dut.clkdiv_reset),
  .ALIGNWD (dut.clkdiv_align),
  .CDIVX   (fault_sclk)
);

always @(dut.clkdiv_reset) fault_divider.start_edge = 1 - dut.u_clocking.u_clkdiv_left.start_edge;

// The force is applied again on every change, because Verilator does not follow a forced
// value that a module output drives.
bit divided_phase_fault = 1'b0;

initial divided_phase_fault = $test$plusargs("divided_phase_fault");

always @(fault_sclk)
  if (divided_phase_fault) begin
    force dut.g_link[3].u_link_rx.lanes[0].lane.gear_cell.SCLK = fault_sclk;
    force dut.g_link[3].u_link_rx.lanes[1].lane.gear_cell.SCLK = fault_sclk;
    force dut.g_link[3].u_link_rx.lanes[2].lane.gear_cell.SCLK = fault_sclk;
    force dut.g_link[3].u_link_rx.lanes[3].lane.gear_cell.SCLK = fault_sclk;
    force dut.g_link[3].u_link_rx.lanes[4].lane.gear_cell.SCLK = fault_sclk;
    force dut.g_link[3].u_link_rx.lanes[5].lane.gear_cell.SCLK = fault_sclk;
    force dut.g_link[3].u_link_rx.lanes[6].lane.gear_cell.SCLK = fault_sclk;
  end
`endif

function automatic int probe_failures();
  int failures;
  failures = phase_mismatches;
`ifdef GATE_NETLIST
  if (divided_phase_starts != 0) begin
    failures++;
    $display("ERROR the divided phase by bank is not checked on a netlist");
  end
`else
  for (int edge_index = 0; edge_index < 2; edge_index++)
    if (divided_phase_starts != 0 && phase_checks[edge_index] == 0) begin
      failures++;
      $display("ERROR the divided phase was not checked after a start on CLKDIVF edge %0d", edge_index + 1);
    end
`endif
  for (int g = 1; g < MAX_GROUPS; g++)
    if (group_restarts[g] != 0 && (group_starts[g][0] == 0 || group_starts[g][1] == 0)) begin
      failures++;
      $display("ERROR timing group %0d: restarts did not cover both CLKDIVF start edges", g);
    end
  failures += frame_overlaps;
  for (int k = 0; k < 4; k++) begin
    failures += uncounted_masks[k];
    if (count_check != 0 && (crc_events[k] != int'(counts[2 * k]) || bunch_events[k] != int'(counts[2 * k + 1]))) begin
      failures++;
      $display("ERROR link %0d: %0d CRC and %0d bunch error events, the plan caused %0d and %0d",
               k, crc_events[k], bunch_events[k], int'(counts[2 * k]), int'(counts[2 * k + 1]));
    end
  end
  return failures;
endfunction

task automatic probe_report();
  for (int k = 0; k < 4; k++)
    $display("link %0d: crc %0d bunch %0d missing %0d uncounted masks %0d", k, crc_events[k],
             bunch_events[k], missing_events[k], uncounted_masks[k]);
  for (int g = 0; g < MAX_GROUPS; g++)
    if (group_restarts[g] != 0)
      $display("timing group %0d: CLKDIVF started on edge 1 %0d times, on edge 2 %0d times", g,
               group_starts[g][0], group_starts[g][1]);
`ifndef GATE_NETLIST
  for (int edge_index = 0; edge_index < 2; edge_index++)
    if (phase_checks[edge_index] != 0)
      $display("divided phase after starts on CLKDIVF edge %0d: %0d checks, %s %0d, %s %0d, %s %0d, %s %0d, %s %0d",
               edge_index + 1, phase_checks[edge_index], cell_names[0], start_phase[edge_index][0], cell_names[1],
               start_phase[edge_index][1], cell_names[2], start_phase[edge_index][2], cell_names[3],
               start_phase[edge_index][3], cell_names[4], start_phase[edge_index][4]);
  $display("divided phase mismatches between banks %0d", phase_mismatches);
  $display("frame register loads %0d, with link and played bits together %0d", frame_loads, frame_overlaps);
`endif
endtask
