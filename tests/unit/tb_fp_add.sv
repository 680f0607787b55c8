//------------------------------------------------------------------------------
// tb_fp_add.sv  Unit testbench of fp_add
//------------------------------------------------------------------------------
module tb_fp_add #(
  parameter int EXP_BITS = 8,
  parameter int MAN_BITS = 23
);

  localparam int WIDTH = 1 + EXP_BITS + MAN_BITS;

  logic             clk;
  logic             rst_n;
  logic             valid_in;
  logic [2:0][35:0] operands;
  logic [WIDTH-1:0] result;

  fp_add #(
    .EXP_BITS (EXP_BITS),
    .MAN_BITS (MAN_BITS)
  ) u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .valid_in (valid_in),
    .a        (operands[0][WIDTH-1:0]),
    .b        (operands[1][WIDTH-1:0]),
    .subtract (operands[2][0]),
    .result   (result)
  );

  unit_checker #(
    .NAME         (WIDTH == 32 ? "tb_fp_add FP32" : "tb_fp_add FP16"),
    .OPERANDS     (3),
    .RESULT_WIDTH (WIDTH),
    .LATENCY      (fp_pkg::LATENCY_ADD)
  ) u_checker (.*);

endmodule
