//------------------------------------------------------------------------------
// tb_fp_mul_wide.sv  Unit testbench of fp_mul_wide
//------------------------------------------------------------------------------
module tb_fp_mul_wide;

  logic             clk;
  logic             rst_n;
  logic             valid_in;
  logic [1:0][35:0] operands;
  logic [31:0]      result;

  fp_mul_wide u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .valid_in (valid_in),
    .a        (operands[0][15:0]),
    .b        (operands[1][15:0]),
    .result   (result)
  );

  unit_checker #(
    .NAME         ("tb_fp_mul_wide"),
    .OPERANDS     (2),
    .RESULT_WIDTH (32),
    .LATENCY      (fp_pkg::LATENCY_MUL_WIDE)
  ) u_checker (.*);

endmodule
