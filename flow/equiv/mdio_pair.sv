// Old and new MDIO master side by side on the same random stimulus, every output compared.
module mdio_pair;

  localparam int PHY_RESET_CYCLES = 40;

  logic clk_host = 1'b0;

  always #4000 clk_host = ~clk_host;

  // STIMULUS
  logic        rst_host = 1'b1;
  logic        rst_power = 1'b1;
  logic        mdio_start = 1'b0;
  logic        mdio_read = 1'b0;
  logic [4:0]  mdio_phy = '0;
  logic [4:0]  mdio_register = '0;
  logic [15:0] mdio_write_data = '0;
  logic [7:0]  mdio_divider = 8'd2;
  logic        phy_reset_command = 1'b0;
  logic        mdio_in = 1'b1;

  // OUTPUTS
  typedef struct packed {
    logic        mdio_busy;
    logic [15:0] mdio_read_data;
    logic        phy_reset_n;
    logic        mdc;
    logic        mdio_out;
    logic        mdio_enable;
  } outputs_t;

  outputs_t outputs_old, outputs_new;

  ofu_mdio_reference #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) u_old (
    .clk_host, .rst_host, .rst_power, .mdio_start, .mdio_read, .mdio_phy, .mdio_register,
    .mdio_write_data, .mdio_divider, .mdio_busy (outputs_old.mdio_busy),
    .mdio_read_data (outputs_old.mdio_read_data), .phy_reset_command,
    .phy_reset_n (outputs_old.phy_reset_n), .mdc (outputs_old.mdc), .mdio_out (outputs_old.mdio_out),
    .mdio_enable (outputs_old.mdio_enable), .mdio_in
  );

  ofu_mdio #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) u_new (
    .clk_host, .rst_host, .rst_power, .mdio_start, .mdio_read, .mdio_phy, .mdio_register,
    .mdio_write_data, .mdio_divider, .mdio_busy (outputs_new.mdio_busy),
    .mdio_read_data (outputs_new.mdio_read_data), .phy_reset_command,
    .phy_reset_n (outputs_new.phy_reset_n), .mdc (outputs_new.mdc), .mdio_out (outputs_new.mdio_out),
    .mdio_enable (outputs_new.mdio_enable), .mdio_in
  );

  // COMPARISON
  int mismatches = 0;
  int frames = 0;
  int reads_returned = 0;
  int refused_starts = 0;
  int starts_after_frame = 0;
  int host_resets_in_frame = 0;
  int power_resets_in_frame = 0;
  int smallest_divider = 256;
  int largest_divider = 0;
  logic busy_before = 1'b0;
  logic read_accepted = 1'b0;

  always @(posedge clk_host) begin
    if (outputs_old !== outputs_new) begin
      mismatches++;
      if (mismatches <= 5) $display("MISMATCH at %0t ns: old %h new %h", $time / 1000, outputs_old, outputs_new);
    end

    if (!rst_power && !outputs_old.mdio_busy && !rst_host && mdio_start) begin
      frames++;
      if (busy_before) starts_after_frame++;
      read_accepted = mdio_read;
      if (int'(mdio_divider) < smallest_divider) smallest_divider = int'(mdio_divider);
      if (int'(mdio_divider) > largest_divider)  largest_divider  = int'(mdio_divider);
    end
    if (!outputs_new.mdio_busy && busy_before && read_accepted && outputs_new.mdio_read_data != '0) reads_returned++;
    if (outputs_new.mdio_busy && mdio_start) refused_starts++;
    if (outputs_new.mdio_busy && rst_host) host_resets_in_frame++;
    if (outputs_new.mdio_busy && rst_power) power_resets_in_frame++;
    busy_before = outputs_new.mdio_busy;
  end

  // DRIVER
  // Command fields change on every cycle, so a load from anything but the start cycle shows.
  // Most dividers are small to fit many frames into the run, a few reach 255.
  int seed = 1;
  int ticks;

  function automatic logic [7:0] random_divider();
    int pick = $urandom_range(0, 99);
    if (pick < 80) return 8'($urandom_range(2, 5));
    if (pick < 97) return 8'($urandom_range(6, 40));
    return 8'($urandom_range(200, 255));
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("ticks=%d", ticks)) ticks = 20000000;

    repeat (10) @(posedge clk_host);
    #1000;
    rst_power <= 1'b0;
    rst_host  <= 1'b0;

    for (int t = 0; t < ticks; t++) begin
      @(posedge clk_host);
      #1000;
      mdio_start        <= $urandom_range(0, 39) == 0;
      mdio_read         <= 1'($urandom);
      mdio_phy          <= 5'($urandom);
      mdio_register     <= 5'($urandom);
      mdio_write_data   <= 16'($urandom);
      mdio_divider      <= random_divider();
      phy_reset_command <= $urandom_range(0, 9999) == 0;
      if ($urandom_range(0, 3) == 0) mdio_in <= 1'($urandom);
      if (rst_host) rst_host <= $urandom_range(0, 3) != 0;
      else          rst_host <= $urandom_range(0, 2999) == 0;
      if (rst_power) rst_power <= $urandom_range(0, 3) != 0;
      else           rst_power <= $urandom_range(0, 99999) == 0;
    end

    if (mismatches == 0 && frames > 1000 && reads_returned > 100 && refused_starts > 0 && starts_after_frame > 0 &&
        host_resets_in_frame > 0 && power_resets_in_frame > 0 && smallest_divider == 2 && largest_divider >= 200)
      $display("PASS mdio pair: %0d cycles, %0d frames, %0d reads returned, %0d starts refused, %0d right after a frame, %0d host and %0d power reset cycles in a frame, dividers %0d to %0d",
               ticks, frames, reads_returned, refused_starts, starts_after_frame, host_resets_in_frame, power_resets_in_frame,
               smallest_divider, largest_divider);
    else
      $display("FAIL mdio pair: %0d mismatches, %0d frames, %0d reads returned, %0d starts refused, %0d right after a frame, %0d host and %0d power reset cycles in a frame, dividers %0d to %0d",
               mismatches, frames, reads_returned, refused_starts, starts_after_frame, host_resets_in_frame, power_resets_in_frame,
               smallest_divider, largest_divider);
    $finish;
  end

endmodule
