//------------------------------------------------------------------------------
// tb_fp_scale_int.sv  Unit testbench of fp_scale_int
//------------------------------------------------------------------------------
module tb_fp_scale_int #(
  parameter int EXP_BITS = 8,
  parameter int MAN_BITS = 23
);

  localparam int WIDTH = 1 + EXP_BITS + MAN_BITS;

  logic             clk;
  logic             rst_n;
  logic             valid_in;
  logic [1:0][35:0] operands;
  logic [WIDTH-1:0] result;

  fp_scale_int #(
    .EXP_BITS (EXP_BITS),
    .MAN_BITS (MAN_BITS)
  ) u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .valid_in (valid_in),
    .count    (operands[0][6:0]),
    .a        (operands[1][WIDTH-1:0]),
    .result   (result)
  );

  unit_checker #(
    .NAME         (WIDTH == 32 ? "tb_fp_scale_int FP32" : "tb_fp_scale_int FP16"),
    .OPERANDS     (2),
    .RESULT_WIDTH (WIDTH),
    .LATENCY      (fp_pkg::LATENCY_SCALE_INT)
  ) u_checker (.*);

endmodule
