//------------------------------------------------------------------------------
// tb_fp_mul.sv  Unit testbench of fp_mul
//------------------------------------------------------------------------------
module tb_fp_mul #(
  parameter int EXP_BITS = 8,
  parameter int MAN_BITS = 23
);

  localparam int WIDTH = 1 + EXP_BITS + MAN_BITS;

  logic             clk;
  logic             rst_n;
  logic             valid_in;
  logic [1:0][35:0] operands;
  logic [WIDTH-1:0] result;

  fp_mul #(
    .EXP_BITS (EXP_BITS),
    .MAN_BITS (MAN_BITS)
  ) u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .valid_in (valid_in),
    .a        (operands[0][WIDTH-1:0]),
    .b        (operands[1][WIDTH-1:0]),
    .result   (result)
  );

  unit_checker #(
    .NAME         (WIDTH == 32 ? "tb_fp_mul FP32" : "tb_fp_mul FP16"),
    .OPERANDS     (2),
    .RESULT_WIDTH (WIDTH),
    .LATENCY      (fp_pkg::LATENCY_MUL)
  ) u_checker (.*);

endmodule
