//------------------------------------------------------------------------------
// lane_frame_eval.sv  Frame position, normal and tangent by index
//------------------------------------------------------------------------------
module lane_frame_eval #(
  parameter int LANE_CYCLES = 1
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            valid_in,
  input  logic [6:0]                      row,
  input  logic [6:0]                      column,
  input  logic [lane_pkg::SCALE_LSB-1:0]  frame,
  output logic                            valid_out,
  output logic [95:0]                     position,
  output logic [47:0]                     normal,
  output logic [47:0]                     tangent
);

  import lane_pkg::*;

  localparam int SCALE_LATENCY = array_latency(OP_SCALE_INT, LANE_CYCLES);

  //----------------------------------------------------------------------------
  // Steps along both edges
  //----------------------------------------------------------------------------
  logic         wide_valid;
  logic [191:0] wide_step;
  logic         narrow_valid;
  logic [191:0] narrow_step;

  // Column steps of P, then row steps
  lane_fp_array #(
    .OPERATION   (OP_SCALE_INT),
    .COUNT       (6),
    .EXP_BITS    (8),
    .MAN_BITS    (23),
    .LANE_CYCLES (LANE_CYCLES),
    .A_BITS      (7)
  ) u_wide_step (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (valid_in),
    .a         ({{3{row}}, {3{column}}}),
    .b         ({frame[DPV_LSB +: 96], frame[DPU_LSB +: 96]}),
    .subtract  (6'b0),
    .valid_out (wide_valid),
    .result    (wide_step)
  );

  // Column steps of N and T, then row steps of N and T
  lane_fp_array #(
    .OPERATION   (OP_SCALE_INT),
    .COUNT       (12),
    .EXP_BITS    (5),
    .MAN_BITS    (10),
    .LANE_CYCLES (LANE_CYCLES),
    .A_BITS      (7)
  ) u_narrow_step (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (valid_in),
    .a         ({{6{row}}, {6{column}}}),
    .b         ({frame[DTV_LSB +: 48], frame[DNV_LSB +: 48], frame[DTU_LSB +: 48], frame[DNU_LSB +: 48]}),
    .subtract  (12'b0),
    .valid_out (narrow_valid),
    .result    (narrow_step)
  );

  //----------------------------------------------------------------------------
  // Base values
  //----------------------------------------------------------------------------
  logic [191:0] base;

  lane_delay #(
    .WIDTH   (192),
    .STAGES  (SCALE_LATENCY),
    .SPACING (LANE_CYCLES)
  ) u_base (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (valid_in),
    .data_in   ({frame[TANGENT_LSB +: 48], frame[NORMAL_LSB +: 48], frame[POSITION_LSB +: 96]}),
    .valid_out (),
    .data_out  (base)
  );

  //----------------------------------------------------------------------------
  // Sums
  //----------------------------------------------------------------------------
  lane_sum3 #(
    .EXP_BITS    (8),
    .MAN_BITS    (23),
    .COUNT       (3),
    .LANE_CYCLES (LANE_CYCLES)
  ) u_position (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (wide_valid),
    .a         (base[95:0]),
    .b         (wide_step[95:0]),
    .c         (wide_step[191:96]),
    .valid_out (valid_out),
    .result    (position)
  );

  lane_sum3 #(
    .EXP_BITS    (5),
    .MAN_BITS    (10),
    .COUNT       (6),
    .LANE_CYCLES (LANE_CYCLES)
  ) u_vector (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (narrow_valid),
    .a         (base[191:96]),
    .b         (narrow_step[95:0]),
    .c         (narrow_step[191:96]),
    .valid_out (),
    .result    ({tangent, normal})
  );

endmodule
