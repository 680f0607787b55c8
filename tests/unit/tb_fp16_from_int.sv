//------------------------------------------------------------------------------
// tb_fp16_from_int.sv  Unit testbench of fp16_from_int
//------------------------------------------------------------------------------
module tb_fp16_from_int;

  logic             clk;
  logic             rst_n;
  logic             valid_in;
  logic [0:0][35:0] operands;
  logic [15:0]      result;

  fp16_from_int u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .valid_in (valid_in),
    .value    (operands[0][10:0]),
    .result   (result)
  );

  unit_checker #(
    .NAME         ("tb_fp16_from_int"),
    .OPERANDS     (1),
    .RESULT_WIDTH (16),
    .LATENCY      (fp_pkg::LATENCY_FROM_INT)
  ) u_checker (.*);

endmodule
