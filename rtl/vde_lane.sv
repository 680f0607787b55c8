//------------------------------------------------------------------------------
// vde_lane.sv  Lane partition: record store and vertex pipe
//------------------------------------------------------------------------------
module vde_lane #(
  parameter int LANE_CYCLES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out,

  input  logic         hold,

  input  logic         feed_valid,
  input  logic         feed_kind,
  input  logic         feed_last,
  input  logic [63:0]  feed_data,
  output logic         credit_valid,
  output logic         record_done,

  output logic         vtx_valid,
  input  logic         vtx_ready,
  output logic [127:0] vtx_data
);

  import lane_pkg::*;

  //----------------------------------------------------------------------------
  // Pipe timing
  //----------------------------------------------------------------------------
  // Times count cycles from the issue register
  localparam int FRAME_TIME    = frame_latency(LANE_CYCLES);
  localparam int DECODE_TIME   = decode_latency(LANE_CYCLES);
  localparam int ROTATE_TIME   = FRAME_TIME + gram_schmidt_latency(LANE_CYCLES);
  localparam int POSITION_TIME = ROTATE_TIME + rotate_latency(LANE_CYCLES);
  localparam int RESULT_TIME   = POSITION_TIME + array_latency(OP_ADD, LANE_CYCLES);

  // Credits cover every micro-vertex from issue until the cycle after the
  // edge that sends it
  localparam int QUEUE_DEPTH   = (RESULT_TIME + 4 + LANE_CYCLES - 1) / LANE_CYCLES + 1;

  assign scan_out = 1'b0;

  //----------------------------------------------------------------------------
  // Reset register
  //----------------------------------------------------------------------------
  // The port reset is registered once before it fans out, so the lane enters
  // and leaves reset one cycle after rst_n does.
  logic lane_rst_n;

  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  //----------------------------------------------------------------------------
  // Input FIFO and record store
  //----------------------------------------------------------------------------
  logic                  frame_valid;
  logic                  frame_last;
  logic [63:0]           frame_data;
  logic                  offset_valid;
  logic [63:0]           offset_word;
  logic                  offset_pop;
  logic                  next_valid;
  logic [FRAME_BITS-1:0] next_frame;
  logic                  next_take;

  lane_input_fifo u_input_fifo (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .feed_valid   (feed_valid),
    .feed_kind    (feed_kind),
    .feed_last    (feed_last),
    .feed_data    (feed_data),
    .frame_valid  (frame_valid),
    .frame_last   (frame_last),
    .frame_data   (frame_data),
    .offset_valid (offset_valid),
    .offset_word  (offset_word),
    .offset_pop   (offset_pop),
    .credit_valid (credit_valid)
  );

  lane_record_store u_record_store (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .scan_en     (scan_en),
    .frame_valid (frame_valid),
    .frame_last  (frame_last),
    .frame_data  (frame_data),
    .next_valid  (next_valid),
    .next_frame  (next_frame),
    .next_take   (next_take)
  );

  //----------------------------------------------------------------------------
  // Issue
  //----------------------------------------------------------------------------
  logic                  vertex_sent;
  logic                  slot_valid;
  logic [6:0]            slot_row;
  logic [6:0]            slot_column;
  logic [11:0]           slot_index;
  logic [31:0]           slot_offset;
  logic [FRAME_BITS-1:0] frame;

  lane_issue #(
    .LANE_CYCLES (LANE_CYCLES),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_issue (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .hold         (hold),
    .next_valid   (next_valid),
    .next_frame   (next_frame),
    .next_take    (next_take),
    .offset_valid (offset_valid),
    .offset_word  (offset_word),
    .offset_pop   (offset_pop),
    .vertex_sent  (vertex_sent),
    .slot_valid   (slot_valid),
    .slot_row     (slot_row),
    .slot_column  (slot_column),
    .slot_index   (slot_index),
    .slot_offset  (slot_offset),
    .frame        (frame),
    .record_done  (record_done)
  );

  //----------------------------------------------------------------------------
  // Frame and offset
  //----------------------------------------------------------------------------
  logic        framed_valid;
  logic [95:0] position;
  logic [47:0] normal;
  logic [47:0] tangent;
  logic        displacement_valid;
  logic [47:0] displacement;

  lane_frame_eval #(
    .LANE_CYCLES (LANE_CYCLES)
  ) u_frame_eval (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .scan_en   (scan_en),
    .valid_in  (slot_valid),
    .row       (slot_row),
    .column    (slot_column),
    .frame     (frame[SCALE_LSB-1:0]),
    .valid_out (framed_valid),
    .position  (position),
    .normal    (normal),
    .tangent   (tangent)
  );

  lane_offset_decode #(
    .LANE_CYCLES (LANE_CYCLES)
  ) u_offset_decode (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .valid_in     (slot_valid),
    .offset       (slot_offset),
    .scale        (frame[SCALE_LSB +: 16]),
    .bias         (frame[BIAS_LSB +: 16]),
    .valid_out    (displacement_valid),
    .displacement (displacement)
  );

  //----------------------------------------------------------------------------
  // Gram-Schmidt
  //----------------------------------------------------------------------------
  logic        oriented_valid;
  logic [47:0] unit_normal;
  logic [47:0] unit_tangent;
  logic [47:0] bitangent;

  lane_gram_schmidt #(
    .LANE_CYCLES (LANE_CYCLES)
  ) u_gram_schmidt (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .valid_in     (framed_valid),
    .normal       (normal),
    .tangent      (tangent),
    .valid_out    (oriented_valid),
    .unit_normal  (unit_normal),
    .unit_tangent (unit_tangent),
    .bitangent    (bitangent)
  );

  //----------------------------------------------------------------------------
  // Rotation and position
  //----------------------------------------------------------------------------
  logic [47:0] displacement_late;
  logic        rotated_valid;
  logic [95:0] rotated;
  logic [95:0] position_late;
  logic        result_valid;
  logic [95:0] result;

  lane_delay #(
    .WIDTH   (48),
    .STAGES  (ROTATE_TIME - DECODE_TIME),
    .SPACING (LANE_CYCLES)
  ) u_displacement_late (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .scan_en   (scan_en),
    .valid_in  (displacement_valid),
    .data_in   (displacement),
    .valid_out (),
    .data_out  (displacement_late)
  );

  lane_rotate #(
    .LANE_CYCLES (LANE_CYCLES)
  ) u_rotate (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .valid_in     (oriented_valid),
    .displacement (displacement_late),
    .unit_tangent (unit_tangent),
    .bitangent    (bitangent),
    .unit_normal  (unit_normal),
    .valid_out    (rotated_valid),
    .rotated      (rotated)
  );

  lane_delay #(
    .WIDTH   (96),
    .STAGES  (POSITION_TIME - FRAME_TIME),
    .SPACING (LANE_CYCLES)
  ) u_position_late (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .scan_en   (scan_en),
    .valid_in  (framed_valid),
    .data_in   (position),
    .valid_out (),
    .data_out  (position_late)
  );

  lane_fp_array #(
    .OPERATION   (OP_ADD),
    .COUNT       (3),
    .EXP_BITS    (8),
    .MAN_BITS    (23),
    .LANE_CYCLES (LANE_CYCLES)
  ) u_position_add (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .scan_en   (scan_en),
    .valid_in  (rotated_valid),
    .a         (position_late),
    .b         (rotated),
    .subtract  (3'b0),
    .valid_out (result_valid),
    .result    (result)
  );

  //----------------------------------------------------------------------------
  // Tag and output queue
  //----------------------------------------------------------------------------
  logic [31:0] tag;

  lane_delay #(
    .WIDTH   (32),
    .STAGES  (RESULT_TIME),
    .SPACING (LANE_CYCLES)
  ) u_tag (
    .clk       (clk),
    .rst_n     (lane_rst_n),
    .scan_en   (scan_en),
    .valid_in  (slot_valid),
    .data_in   ({frame[IDENTIFIER_LSB +: 20], slot_index}),
    .valid_out (),
    .data_out  (tag)
  );

  lane_output_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_output_queue (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .scan_en     (scan_en),
    .write_valid (result_valid),
    .write_data  ({tag, result}),
    .vtx_valid   (vtx_valid),
    .vtx_ready   (vtx_ready),
    .vtx_data    (vtx_data),
    .vertex_sent (vertex_sent)
  );

endmodule
