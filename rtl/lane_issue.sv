//------------------------------------------------------------------------------
// lane_issue.sv  Micro-vertex walk and issue register
//------------------------------------------------------------------------------
module lane_issue #(
  parameter int LANE_CYCLES = 1,
  parameter int QUEUE_DEPTH = 68
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            hold,

  input  logic                            next_valid,
  input  logic [lane_pkg::FRAME_BITS-1:0] next_frame,
  output logic                            next_take,

  input  logic                            offset_valid,
  input  logic [63:0]                     offset_word,
  output logic                            offset_pop,

  input  logic                            vertex_sent,

  output logic                            slot_valid,
  output logic [6:0]                      slot_row,
  output logic [6:0]                      slot_column,
  output logic [11:0]                     slot_index,
  output logic [31:0]                     slot_offset,
  output logic [lane_pkg::FRAME_BITS-1:0] frame,
  output logic                            record_done
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  //----------------------------------------------------------------------------
  // Walk state
  //----------------------------------------------------------------------------
  // Each cycle the candidate is registered whether it issued or not, and
  // slot_valid then tells whether it moved on. Hold thus reaches only
  // slot_valid, record_done and the record take.
  logic        previous_active;
  logic [6:0]  previous_row;
  logic [6:0]  previous_column;
  logic [11:0] previous_index;
  logic [6:0]  previous_edge;
  logic        previous_last;
  logic        previous_row_end;
  logic        previous_pop;

  logic        walk_active;
  logic [6:0]  walk_row;
  logic [6:0]  walk_column;

  always_comb begin
    if (!slot_valid) begin
      walk_active = previous_active;
      walk_row    = previous_row;
      walk_column = previous_column;
    end else if (previous_row_end) begin
      walk_active = ~previous_last;
      walk_row    = previous_row + 7'd1;
      walk_column = 7'd0;
    end else begin
      walk_active = 1'b1;
      walk_row    = previous_row;
      walk_column = previous_column + 7'd1;
    end
  end

  //----------------------------------------------------------------------------
  // Candidate micro-vertex
  //----------------------------------------------------------------------------
  logic [2:0]  start_level;
  logic [6:0]  candidate_row;
  logic [6:0]  candidate_column;
  logic [11:0] candidate_index;
  logic [6:0]  candidate_edge;
  logic        candidate_last;
  logic        candidate_row_end;
  logic        candidate_pop;

  assign start_level = next_frame[lane_pkg::LEVEL_LSB +: 3];

  assign candidate_row     = walk_active ? walk_row : 7'd0;
  assign candidate_column  = walk_active ? walk_column : 7'd0;
  assign candidate_index   = walk_active ? previous_index + 12'(slot_valid) : 12'd0;
  assign candidate_edge    = walk_active ? previous_edge : (7'd1 << start_level);
  assign candidate_last    = (candidate_row == candidate_edge);
  assign candidate_row_end = (candidate_column == candidate_edge - candidate_row);
  assign candidate_pop     = candidate_index[0] | candidate_last;

  //----------------------------------------------------------------------------
  // Issue decision
  //----------------------------------------------------------------------------
  logic [CREDIT_BITS-1:0] reserved;
  logic                   credit_ready;
  logic                   phase_ready;
  logic                   issue_ready;
  logic                   issue;

  if (LANE_CYCLES == 1) begin : g_every_cycle
    assign phase_ready = 1'b1;
  end else begin : g_every_other_cycle
    logic phase;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase <= 1'b0;
      end else begin
        phase <= ~phase;
      end
    end

    assign phase_ready = ~phase;
  end

  // The micro-vertex issued last cycle is not yet in reserved
  assign credit_ready = slot_valid ? (reserved < CREDIT_BITS'(QUEUE_DEPTH - 1))
                                   : (reserved < CREDIT_BITS'(QUEUE_DEPTH));

  assign issue_ready = (walk_active | next_valid) & offset_valid & credit_ready & phase_ready;

  // Hold is the last gate in front of the issue register
  assign issue = issue_ready & ~hold;

  assign next_take  = issue & ~walk_active;
  assign offset_pop = slot_valid & previous_pop;

  //----------------------------------------------------------------------------
  // Registers
  //----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid      <= 1'b0;
      record_done     <= 1'b0;
      previous_active <= 1'b0;
      reserved        <= '0;
    end else begin
      slot_valid      <= issue;
      record_done     <= issue & candidate_last;
      previous_active <= walk_active;
      reserved        <= reserved + CREDIT_BITS'(slot_valid) - CREDIT_BITS'(vertex_sent);
    end
  end

  always_ff @(posedge clk) begin
    previous_row     <= candidate_row;
    previous_column  <= candidate_column;
    previous_index   <= candidate_index;
    previous_edge    <= candidate_edge;
    previous_last    <= candidate_last;
    previous_row_end <= candidate_row_end;
    previous_pop     <= candidate_pop;
  end

  //----------------------------------------------------------------------------
  // Issue register and frame
  //----------------------------------------------------------------------------
  // The data registers load whenever issue is ready, held or not, so that
  // hold reaches no clock gate enable.
  logic gated_clk_slot;
  logic gated_clk_frame;

  clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (issue_ready),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_slot)
  );

  always_ff @(posedge gated_clk_slot) begin
    slot_offset <= candidate_index[0] ? offset_word[63:32] : offset_word[31:0];
  end

  assign slot_row    = previous_row;
  assign slot_column = previous_column;
  assign slot_index  = previous_index;

  clock_gate u_gate_frame (
    .clk         (clk),
    .enable      (issue_ready & ~walk_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_frame)
  );

  always_ff @(posedge gated_clk_frame) begin
    frame <= next_frame;
  end

endmodule
