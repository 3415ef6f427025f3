// Register target that answers each request with the result and data set up by the testbench.
module tb_register_target (
  input  logic        clk,
  input  logic        rst,                  // a request while in reset is an error
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [20:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_done = 1'b0,
  output logic [2:0]  reg_result = '0,
  output logic [31:0] reg_read_data = '0,
  input  logic [2:0]  answer_result,
  input  logic [31:0] answer_data,
  input  int          answer_delay          // cycles from the request to the done, 1 to 8
);

  int          requests = 0;
  int          errors = 0;
  logic        last_write = 1'b0;
  logic [20:0] last_address = '0;
  logic [31:0] last_write_data = '0;

  int          remaining = 0;
  logic [2:0]  result_held = '0;
  logic [31:0] data_held = '0;

  always @(posedge clk) begin
    reg_done      <= 1'b0;
    reg_result    <= '0;
    reg_read_data <= '0;

    if (remaining != 0) begin
      remaining--;
      if (remaining == 0) begin
        reg_done      <= 1'b1;
        reg_result    <= result_held;
        reg_read_data <= data_held;
      end
    end

    if (reg_request) begin
      if (remaining != 0 || rst) errors++;
      requests++;
      last_write      <= reg_write;
      last_address    <= reg_address;
      last_write_data <= reg_write_data;

      // Unaligned addresses get a decode error, as a real target would give.
      result_held = reg_address[1:0] != 2'b00 ? 3'd1 : answer_result;
      data_held   = (result_held == 3'd0 && !reg_write) ? answer_data : '0;
      remaining   = answer_delay < 1 ? 0 : answer_delay - 1;
      if (remaining == 0) begin
        reg_done      <= 1'b1;
        reg_result    <= result_held;
        reg_read_data <= data_held;
      end
    end
  end

endmodule
