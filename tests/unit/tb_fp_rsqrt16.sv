//------------------------------------------------------------------------------
// tb_fp_rsqrt16.sv  Unit testbench of fp_rsqrt16
//------------------------------------------------------------------------------
module tb_fp_rsqrt16;

  logic             clk;
  logic             rst_n;
  logic             valid_in;
  logic [0:0][35:0] operands;
  logic [15:0]      result;

  fp_rsqrt16 u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .valid_in (valid_in),
    .a        (operands[0][15:0]),
    .result   (result)
  );

  unit_checker #(
    .NAME         ("tb_fp_rsqrt16"),
    .OPERANDS     (1),
    .RESULT_WIDTH (16),
    .LATENCY      (fp_pkg::LATENCY_RSQRT)
  ) u_checker (.*);

endmodule
