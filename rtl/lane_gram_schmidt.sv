//------------------------------------------------------------------------------
// lane_gram_schmidt.sv  Orthonormal frame from normal and tangent
//------------------------------------------------------------------------------
module lane_gram_schmidt #(
  parameter int LANE_CYCLES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid_in,
  input  logic [47:0] normal,
  input  logic [47:0] tangent,
  output logic        valid_out,
  output logic [47:0] unit_normal,
  output logic [47:0] unit_tangent,
  output logic [47:0] bitangent
);

  import lane_pkg::*;

  localparam int MUL_LATENCY   = array_latency(OP_MUL, LANE_CYCLES);
  localparam int ADD_LATENCY   = array_latency(OP_ADD, LANE_CYCLES);
  localparam int RSQRT_LATENCY = rsqrt_step_latency(LANE_CYCLES);
  localparam int DOT_LATENCY   = MUL_LATENCY + sum3_latency();

  //----------------------------------------------------------------------------
  // Normal length
  //----------------------------------------------------------------------------
  logic        normal_square_valid;
  logic [47:0] normal_square;
  logic        normal_length_valid;
  logic [15:0] normal_length;
  logic [15:0] normal_inverse;

  lane_fp_array #(
    .OPERATION   (OP_MUL),
    .COUNT       (3),
    .LANE_CYCLES (LANE_CYCLES)
  ) u_normal_square (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (valid_in),
    .a         (normal),
    .b         (normal),
    .subtract  (3'b0),
    .valid_out (normal_square_valid),
    .result    (normal_square)
  );

  lane_sum3 #(
    .LANE_CYCLES (LANE_CYCLES)
  ) u_normal_length (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (normal_square_valid),
    .a         (normal_square[15:0]),
    .b         (normal_square[31:16]),
    .c         (normal_square[47:32]),
    .valid_out (normal_length_valid),
    .result    (normal_length)
  );

  fp_rsqrt16 u_normal_rsqrt (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .valid_in (normal_length_valid),
    .a        (normal_length),
    .result   (normal_inverse)
  );

  //----------------------------------------------------------------------------
  // Unit normal
  //----------------------------------------------------------------------------
  logic        normal_held_valid;
  logic [47:0] normal_held;
  logic        n_valid;
  logic [47:0] n;

  lane_delay #(
    .WIDTH   (48),
    .STAGES  (RSQRT_LATENCY),
    .SPACING (LANE_CYCLES)
  ) u_normal_held (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (valid_in),
    .data_in   (normal),
    .valid_out (normal_held_valid),
    .data_out  (normal_held)
  );

  lane_fp_array #(
    .OPERATION   (OP_MUL),
    .COUNT       (3),
    .LANE_CYCLES (LANE_CYCLES)
  ) u_unit_normal (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (normal_held_valid),
    .a         (normal_held),
    .b         ({3{normal_inverse}}),
    .subtract  (3'b0),
    .valid_out (n_valid),
    .result    (n)
  );

  //----------------------------------------------------------------------------
  // Tangent projection onto n
  //----------------------------------------------------------------------------
  logic        tangent_held_valid;
  logic [47:0] tangent_held;
  logic        projection_terms_valid;
  logic [47:0] projection_terms;
  logic [15:0] projection;

  lane_delay #(
    .WIDTH   (48),
    .STAGES  (RSQRT_LATENCY + MUL_LATENCY),
    .SPACING (LANE_CYCLES)
  ) u_tangent_held (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (valid_in),
    .data_in   (tangent),
    .valid_out (tangent_held_valid),
    .data_out  (tangent_held)
  );

  lane_fp_array #(
    .OPERATION   (OP_MUL),
    .COUNT       (3),
    .LANE_CYCLES (LANE_CYCLES)
  ) u_projection_terms (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (tangent_held_valid),
    .a         (tangent_held),
    .b         (n),
    .subtract  (3'b0),
    .valid_out (projection_terms_valid),
    .result    (projection_terms)
  );

  lane_sum3 #(
    .LANE_CYCLES (LANE_CYCLES)
  ) u_projection (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (projection_terms_valid),
    .a         (projection_terms[15:0]),
    .b         (projection_terms[31:16]),
    .c         (projection_terms[47:32]),
    .valid_out (),
    .result    (projection)
  );

  //----------------------------------------------------------------------------
  // Tangent minus its projection
  //----------------------------------------------------------------------------
  logic        n_projected_valid;
  logic [47:0] n_projected;
  logic        along_valid;
  logic [47:0] along;
  logic [47:0] tangent_late;
  logic        u_valid;
  logic [47:0] u;

  lane_delay #(
    .WIDTH   (48),
    .STAGES  (DOT_LATENCY),
    .SPACING (LANE_CYCLES)
  ) u_n_projected (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (n_valid),
    .data_in   (n),
    .valid_out (n_projected_valid),
    .data_out  (n_projected)
  );

  lane_fp_array #(
    .OPERATION   (OP_MUL),
    .COUNT       (3),
    .LANE_CYCLES (LANE_CYCLES)
  ) u_along (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (n_projected_valid),
    .a         ({3{projection}}),
    .b         (n_projected),
    .subtract  (3'b0),
    .valid_out (along_valid),
    .result    (along)
  );

  lane_delay #(
    .WIDTH   (48),
    .STAGES  (DOT_LATENCY + MUL_LATENCY),
    .SPACING (LANE_CYCLES)
  ) u_tangent_late (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (tangent_held_valid),
    .data_in   (tangent_held),
    .valid_out (),
    .data_out  (tangent_late)
  );

  lane_fp_array #(
    .OPERATION   (OP_ADD),
    .COUNT       (3),
    .LANE_CYCLES (LANE_CYCLES)
  ) u_difference (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (along_valid),
    .a         (tangent_late),
    .b         (along),
    .subtract  (3'b111),
    .valid_out (u_valid),
    .result    (u)
  );

  //----------------------------------------------------------------------------
  // Unit tangent
  //----------------------------------------------------------------------------
  logic        u_square_valid;
  logic [47:0] u_square;
  logic        u_length_valid;
  logic [15:0] u_length;
  logic [15:0] u_inverse;
  logic        u_held_valid;
  logic [47:0] u_held;
  logic        t_valid;
  logic [47:0] t;

  lane_fp_array #(
    .OPERATION   (OP_MUL),
    .COUNT       (3),
    .LANE_CYCLES (LANE_CYCLES)
  ) u_u_square (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (u_valid),
    .a         (u),
    .b         (u),
    .subtract  (3'b0),
    .valid_out (u_square_valid),
    .result    (u_square)
  );

  lane_sum3 #(
    .LANE_CYCLES (LANE_CYCLES)
  ) u_u_length (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (u_square_valid),
    .a         (u_square[15:0]),
    .b         (u_square[31:16]),
    .c         (u_square[47:32]),
    .valid_out (u_length_valid),
    .result    (u_length)
  );

  fp_rsqrt16 u_u_rsqrt (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .valid_in (u_length_valid),
    .a        (u_length),
    .result   (u_inverse)
  );

  lane_delay #(
    .WIDTH   (48),
    .STAGES  (RSQRT_LATENCY),
    .SPACING (LANE_CYCLES)
  ) u_u_held (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (u_valid),
    .data_in   (u),
    .valid_out (u_held_valid),
    .data_out  (u_held)
  );

  lane_fp_array #(
    .OPERATION   (OP_MUL),
    .COUNT       (3),
    .LANE_CYCLES (LANE_CYCLES)
  ) u_unit_tangent (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (u_held_valid),
    .a         (u_held),
    .b         ({3{u_inverse}}),
    .subtract  (3'b0),
    .valid_out (t_valid),
    .result    (t)
  );

  //----------------------------------------------------------------------------
  // Bitangent n x t
  //----------------------------------------------------------------------------
  localparam int CROSS_DELAY = MUL_LATENCY + ADD_LATENCY + RSQRT_LATENCY + MUL_LATENCY;

  logic        n_cross_valid;
  logic [47:0] n_cross;
  logic        cross_terms_valid;
  logic [95:0] cross_terms;

  lane_delay #(
    .WIDTH   (48),
    .STAGES  (CROSS_DELAY),
    .SPACING (LANE_CYCLES)
  ) u_n_cross (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (n_projected_valid),
    .data_in   (n_projected),
    .valid_out (n_cross_valid),
    .data_out  (n_cross)
  );

  // Terms ny*tz, nz*tx, nx*ty, then nz*ty, nx*tz, ny*tx
  lane_fp_array #(
    .OPERATION   (OP_MUL),
    .COUNT       (6),
    .LANE_CYCLES (LANE_CYCLES)
  ) u_cross_terms (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (t_valid),
    .a         ({n_cross[31:16], n_cross[15:0], n_cross[47:32],
                 n_cross[15:0], n_cross[47:32], n_cross[31:16]}),
    .b         ({t[15:0], t[47:32], t[31:16],
                 t[31:16], t[15:0], t[47:32]}),
    .subtract  (6'b0),
    .valid_out (cross_terms_valid),
    .result    (cross_terms)
  );

  lane_fp_array #(
    .OPERATION   (OP_ADD),
    .COUNT       (3),
    .LANE_CYCLES (LANE_CYCLES)
  ) u_bitangent (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (cross_terms_valid),
    .a         (cross_terms[47:0]),
    .b         (cross_terms[95:48]),
    .subtract  (3'b111),
    .valid_out (valid_out),
    .result    (bitangent)
  );

  //----------------------------------------------------------------------------
  // Aligned outputs
  //----------------------------------------------------------------------------
  lane_delay #(
    .WIDTH   (48),
    .STAGES  (MUL_LATENCY + ADD_LATENCY),
    .SPACING (LANE_CYCLES)
  ) u_n_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (n_cross_valid),
    .data_in   (n_cross),
    .valid_out (),
    .data_out  (unit_normal)
  );

  lane_delay #(
    .WIDTH   (48),
    .STAGES  (MUL_LATENCY + ADD_LATENCY),
    .SPACING (LANE_CYCLES)
  ) u_t_out (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (t_valid),
    .data_in   (t),
    .valid_out (),
    .data_out  (unit_tangent)
  );

endmodule
