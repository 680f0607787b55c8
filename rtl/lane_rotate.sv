//------------------------------------------------------------------------------
// lane_rotate.sv  Offset rotated onto the tangent frame in FP32
//------------------------------------------------------------------------------
module lane_rotate #(
  parameter int LANE_CYCLES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid_in,
  input  logic [47:0] displacement,
  input  logic [47:0] unit_tangent,
  input  logic [47:0] bitangent,
  input  logic [47:0] unit_normal,
  output logic        valid_out,
  output logic [95:0] rotated
);

  import lane_pkg::*;

  //----------------------------------------------------------------------------
  // Products
  //----------------------------------------------------------------------------
  // Element 3j+i is displacement j times axis i of t, b or n
  logic         product_valid;
  logic [287:0] product;

  lane_fp_array #(
    .OPERATION   (OP_MUL_WIDE),
    .COUNT       (9),
    .LANE_CYCLES (LANE_CYCLES),
    .A_BITS      (16),
    .B_BITS      (16),
    .RESULT_BITS (32)
  ) u_product (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (valid_in),
    .a         ({{3{displacement[47:32]}}, {3{displacement[31:16]}}, {3{displacement[15:0]}}}),
    .b         ({unit_normal, bitangent, unit_tangent}),
    .subtract  (9'b0),
    .valid_out (product_valid),
    .result    (product)
  );

  //----------------------------------------------------------------------------
  // Sums
  //----------------------------------------------------------------------------
  lane_sum3 #(
    .EXP_BITS    (8),
    .MAN_BITS    (23),
    .COUNT       (3),
    .LANE_CYCLES (LANE_CYCLES)
  ) u_sum (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (product_valid),
    .a         (product[95:0]),
    .b         (product[191:96]),
    .c         (product[287:192]),
    .valid_out (valid_out),
    .result    (rotated)
  );

endmodule
