// clk_sys side of the register bridge, which executes each new request level once.
module ofu_bridge_sys (
  input  logic        clk_sys,
  input  logic        rst_sys,

  // CROSSING
  input  logic        bridge_request,       // clk_host level
  input  logic        bridge_write,         // clk_host, held with the request
  input  logic [15:0] bridge_address,
  input  logic [31:0] bridge_write_data,
  output logic        bridge_acknowledge = 1'b0,
  output logic [1:0]  bridge_result = '0,
  output logic [31:0] bridge_read_data = '0,

  // MASTER PORT
  output logic        reg_request = 1'b0,
  output logic        reg_write = 1'b0,
  output logic [15:0] reg_address = '0,
  output logic [31:0] reg_write_data = '0,
  input  logic        reg_done,
  input  logic [2:0]  reg_result,
  input  logic [31:0] reg_read_data
);

  logic request_seen;
  logic request_last = 1'b0;
  logic busy = 1'b0;

  sync_level u_request_sync (.clk (clk_sys), .d (bridge_request), .q (request_seen));

  // The last value follows the request during the reset as well, so a request level that was
  // already high then is never taken for a new one.
  always_ff @(posedge clk_sys) begin
    request_last <= request_seen;
    reg_request  <= 1'b0;

    if (rst_sys) begin
      busy               <= 1'b0;
      bridge_acknowledge <= 1'b0;
    end else begin
      if (request_seen && !request_last) begin
        reg_request    <= 1'b1;
        reg_write      <= bridge_write;
        reg_address    <= bridge_address;
        reg_write_data <= bridge_write_data;
        busy           <= 1'b1;
      end

      if (busy && reg_done) begin
        busy               <= 1'b0;
        bridge_acknowledge <= 1'b1;
        bridge_result      <= reg_result[1:0];
        bridge_read_data   <= reg_read_data;
      end else if (!request_seen) begin
        bridge_acknowledge <= 1'b0;
      end
    end
  end

endmodule
