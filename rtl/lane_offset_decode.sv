//------------------------------------------------------------------------------
// lane_offset_decode.sv  Packed offset to scaled, biased FP16 vector
//------------------------------------------------------------------------------
module lane_offset_decode #(
  parameter int LANE_CYCLES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid_in,
  input  logic [31:0] offset,
  input  logic [15:0] scale,
  input  logic [15:0] bias,
  output logic        valid_out,
  output logic [47:0] displacement
);

  import lane_pkg::*;

  localparam int MUL_LATENCY = array_latency(OP_MUL, LANE_CYCLES);

  //----------------------------------------------------------------------------
  // Signed fields to FP16
  //----------------------------------------------------------------------------
  logic [10:0] field [3];
  logic [47:0] integer_value;

  assign field[0] = offset[10:0];
  assign field[1] = offset[21:11];
  assign field[2] = {offset[31], offset[31:22]};

  for (genvar axis = 0; axis < 3; axis++) begin : g_convert
    fp16_from_int u_convert (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .valid_in (valid_in),
      .value    (field[axis]),
      .result   (integer_value[16*axis +: 16])
    );
  end

  //----------------------------------------------------------------------------
  // Scale
  //----------------------------------------------------------------------------
  logic        converted_valid;
  logic [31:0] converted_factors;
  logic        scaled_valid;
  logic [47:0] scaled;

  lane_delay #(
    .WIDTH   (32),
    .STAGES  (fp_pkg::LATENCY_FROM_INT),
    .SPACING (LANE_CYCLES)
  ) u_factors (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (valid_in),
    .data_in   ({bias, scale}),
    .valid_out (converted_valid),
    .data_out  (converted_factors)
  );

  lane_fp_array #(
    .OPERATION   (OP_MUL),
    .COUNT       (3),
    .LANE_CYCLES (LANE_CYCLES)
  ) u_scale (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (converted_valid),
    .a         (integer_value),
    .b         ({3{converted_factors[15:0]}}),
    .subtract  (3'b0),
    .valid_out (scaled_valid),
    .result    (scaled)
  );

  //----------------------------------------------------------------------------
  // Bias
  //----------------------------------------------------------------------------
  logic [15:0] scaled_bias;

  lane_delay #(
    .WIDTH   (16),
    .STAGES  (MUL_LATENCY),
    .SPACING (LANE_CYCLES)
  ) u_bias (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (converted_valid),
    .data_in   (converted_factors[31:16]),
    .valid_out (),
    .data_out  (scaled_bias)
  );

  lane_fp_array #(
    .OPERATION   (OP_ADD),
    .COUNT       (3),
    .LANE_CYCLES (LANE_CYCLES)
  ) u_bias_add (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (scaled_valid),
    .a         (scaled),
    .b         ({3{scaled_bias}}),
    .subtract  (3'b0),
    .valid_out (valid_out),
    .result    (displacement)
  );

endmodule
