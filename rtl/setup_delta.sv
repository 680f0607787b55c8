//------------------------------------------------------------------------------
// setup_delta.sv  Per-step delta setup on two record entries
//------------------------------------------------------------------------------
module setup_delta
  import setup_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  output logic                  read_request,
  input  logic                  read_valid,
  // Reserved descriptor bits
  // verilator lint_off UNUSEDSIGNAL
  input  logic [767:0]          read_data,
  // verilator lint_on UNUSEDSIGNAL

  output record_t [1:0]         entry_record,
  output logic [1:0][27:0]      entry_base_line,
  output logic [1:0]            entry_complete,
  output logic                  older_entry,
  input  logic [1:0]            entry_release
);

  localparam int SCALE_STAGE  = 1 + fp_pkg::LATENCY_ADD;
  localparam int RESULT_DELAY = SCALE_STAGE + fp_pkg::LATENCY_POW2;

  typedef enum logic [1:0] {
    EMPTY     = 2'd0,
    LOADED    = 2'd1,
    COMPUTING = 2'd2,
    COMPLETE  = 2'd3
  } entry_state_t;

  entry_state_t [1:0] state;

  //----------------------------------------------------------------------------
  // Descriptor fields
  //----------------------------------------------------------------------------
  // Descriptor bits [610:0] already sit where the record wants them
  record_t     loaded_record;
  logic [27:0] loaded_base_line;
  logic [2:0]  loaded_level;

  assign loaded_level              = (read_data[610:608] == 3'd7) ? 3'd6 : read_data[610:608];
  assign loaded_record.position    = read_data[287:0];
  assign loaded_record.normal      = read_data[431:288];
  assign loaded_record.tangent     = read_data[575:432];
  assign loaded_record.scale       = read_data[591:576];
  assign loaded_record.bias        = read_data[607:592];
  assign loaded_record.level       = loaded_level;
  assign loaded_record.triangle_id = read_data[723:704];
  assign loaded_base_line          = read_data[673:646];

  //----------------------------------------------------------------------------
  // Entry loading
  //----------------------------------------------------------------------------
  logic       capture_entry;
  logic [1:0] capture;

  assign read_request  = (state[0] == EMPTY) || (state[1] == EMPTY);
  assign capture_entry = (state[0] == EMPTY) ? 1'b0 : 1'b1;
  assign capture[0]    = read_valid && (capture_entry == 1'b0);
  assign capture[1]    = read_valid && (capture_entry == 1'b1);

  //----------------------------------------------------------------------------
  // Step sequencer
  //----------------------------------------------------------------------------
  // Step s issues component s mod 3 of the u delta (s < 3) or the v delta
  logic       issue_active;
  logic       issue_entry;
  logic [2:0] issue_step;
  logic       start;
  logic       start_entry;
  logic [1:0] ready_to_start;

  assign ready_to_start[0] = (state[0] == LOADED);
  assign ready_to_start[1] = (state[1] == LOADED);
  assign start             = (ready_to_start != 2'b00) && (!issue_active || issue_step == 3'd5);
  assign start_entry       = (ready_to_start == 2'b11) ? older_entry : ready_to_start[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_entry  <= 1'b0;
      issue_step   <= 3'd0;
    end else if (start) begin
      issue_active <= 1'b1;
      issue_entry  <= start_entry;
      issue_step   <= 3'd0;
    end else if (issue_active) begin
      issue_active <= (issue_step != 3'd5);
      issue_step   <= issue_step + 3'd1;
    end
  end

  //----------------------------------------------------------------------------
  // Operand select
  //----------------------------------------------------------------------------
  logic [2:0][95:0] source_position;
  logic [2:0][47:0] source_normal;
  logic [2:0][47:0] source_tangent;
  logic [1:0]       issue_corner;
  logic [31:0]      position_a;
  logic [31:0]      position_b;
  logic [15:0]      normal_a;
  logic [15:0]      normal_b;
  logic [15:0]      tangent_a;
  logic [15:0]      tangent_b;

  assign source_position = entry_record[issue_entry].position;
  assign source_normal   = entry_record[issue_entry].normal;
  assign source_tangent  = entry_record[issue_entry].tangent;
  assign issue_corner    = (issue_step < 3'd3) ? 2'd1 : 2'd2;

  always_comb begin
    case (issue_step)
      3'd0, 3'd3: begin
        position_a = source_position[issue_corner][31:0];
        position_b = source_position[0][31:0];
        normal_a   = source_normal[issue_corner][15:0];
        normal_b   = source_normal[0][15:0];
        tangent_a  = source_tangent[issue_corner][15:0];
        tangent_b  = source_tangent[0][15:0];
      end
      3'd1, 3'd4: begin
        position_a = source_position[issue_corner][63:32];
        position_b = source_position[0][63:32];
        normal_a   = source_normal[issue_corner][31:16];
        normal_b   = source_normal[0][31:16];
        tangent_a  = source_tangent[issue_corner][31:16];
        tangent_b  = source_tangent[0][31:16];
      end
      default: begin
        position_a = source_position[issue_corner][95:64];
        position_b = source_position[0][95:64];
        normal_a   = source_normal[issue_corner][47:32];
        normal_b   = source_normal[0][47:32];
        tangent_a  = source_tangent[issue_corner][47:32];
        tangent_b  = source_tangent[0][47:32];
      end
    endcase
  end

  // Operand registers
  logic [31:0] operand_position_a;
  logic [31:0] operand_position_b;
  logic [15:0] operand_normal_a;
  logic [15:0] operand_normal_b;
  logic [15:0] operand_tangent_a;
  logic [15:0] operand_tangent_b;
  logic        gated_clk_operand;

  clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (issue_active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_operand)
  );

  always_ff @(posedge gated_clk_operand) begin
    operand_position_a <= position_a;
    operand_position_b <= position_b;
    operand_normal_a   <= normal_a;
    operand_normal_b   <= normal_b;
    operand_tangent_a  <= tangent_a;
    operand_tangent_b  <= tangent_b;
  end

  //----------------------------------------------------------------------------
  // Step tags
  //----------------------------------------------------------------------------
  logic [RESULT_DELAY:1]      tag_valid;
  logic [RESULT_DELAY:1]      tag_entry;
  logic [RESULT_DELAY:1][2:0] tag_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_entry <= '0;
      tag_step  <= '0;
    end else begin
      tag_valid[1] <= issue_active;
      tag_entry[1] <= issue_entry;
      tag_step[1]  <= issue_step;
      for (int stage = 2; stage <= RESULT_DELAY; stage++) begin
        tag_valid[stage] <= tag_valid[stage-1];
        tag_entry[stage] <= tag_entry[stage-1];
        tag_step[stage]  <= tag_step[stage-1];
      end
    end
  end

  //----------------------------------------------------------------------------
  // Subtract and scale by 2^-L
  //----------------------------------------------------------------------------
  logic        operand_valid;
  logic        scale_valid;
  logic [2:0]  scale_level;
  logic [31:0] difference_position;
  logic [15:0] difference_normal;
  logic [15:0] difference_tangent;
  logic [31:0] delta_position;
  logic [15:0] delta_normal;
  logic [15:0] delta_tangent;

  assign operand_valid = tag_valid[1];
  assign scale_valid   = tag_valid[SCALE_STAGE];
  assign scale_level   = entry_record[tag_entry[SCALE_STAGE]].level;

  fp_add #(.EXP_BITS(8), .MAN_BITS(23)) u_sub_position (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .valid_in (operand_valid),
    .a        (operand_position_a),
    .b        (operand_position_b),
    .subtract (1'b1),
    .result   (difference_position)
  );

  fp_add #(.EXP_BITS(5), .MAN_BITS(10)) u_sub_normal (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .valid_in (operand_valid),
    .a        (operand_normal_a),
    .b        (operand_normal_b),
    .subtract (1'b1),
    .result   (difference_normal)
  );

  fp_add #(.EXP_BITS(5), .MAN_BITS(10)) u_sub_tangent (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .valid_in (operand_valid),
    .a        (operand_tangent_a),
    .b        (operand_tangent_b),
    .subtract (1'b1),
    .result   (difference_tangent)
  );

  fp_pow2 #(.EXP_BITS(8), .MAN_BITS(23)) u_scale_position (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .valid_in (scale_valid),
    .a        (difference_position),
    .level    (scale_level),
    .result   (delta_position)
  );

  fp_pow2 #(.EXP_BITS(5), .MAN_BITS(10)) u_scale_normal (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .valid_in (scale_valid),
    .a        (difference_normal),
    .level    (scale_level),
    .result   (delta_normal)
  );

  fp_pow2 #(.EXP_BITS(5), .MAN_BITS(10)) u_scale_tangent (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .valid_in (scale_valid),
    .a        (difference_tangent),
    .level    (scale_level),
    .result   (delta_tangent)
  );

  //----------------------------------------------------------------------------
  // Entry registers
  //----------------------------------------------------------------------------
  // Each result overwrites the corner field that its own step read, in place.
  logic       result_valid;
  logic       result_entry;
  logic [2:0] result_step;

  assign result_valid = tag_valid[RESULT_DELAY];
  assign result_entry = tag_entry[RESULT_DELAY];
  assign result_step  = tag_step[RESULT_DELAY];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [95:0] corner_position;
    logic [47:0] corner_normal;
    logic [47:0] corner_tangent;
    logic [15:0] scale;
    logic [15:0] bias;
    logic [2:0]  level;
    logic [19:0] triangle_id;
    logic [27:0] base_line;
    logic        gated_clk_static;

    clock_gate u_gate_static (
      .clk         (clk),
      .enable      (capture[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk_static)
    );

    always_ff @(posedge gated_clk_static) begin
      corner_position <= loaded_record.position[0];
      corner_normal   <= loaded_record.normal[0];
      corner_tangent  <= loaded_record.tangent[0];
      scale           <= loaded_record.scale;
      bias            <= loaded_record.bias;
      level           <= loaded_record.level;
      triangle_id     <= loaded_record.triangle_id;
      base_line       <= loaded_base_line;
    end

    for (genvar s = 0; s < 6; s++) begin : g_step
      localparam int CORNER    = (s < 3) ? 1 : 2;
      localparam int COMPONENT = s % 3;

      logic [31:0] position;
      logic [15:0] normal;
      logic [15:0] tangent;
      logic        write_result;
      logic        gated_clk_step;

      assign write_result = result_valid && (result_entry == 1'(e)) && (result_step == 3'(s));

      clock_gate u_gate_step (
        .clk         (clk),
        .enable      (capture[e] || write_result),
        .test_enable (scan_en),
        .gated_clk   (gated_clk_step)
      );

      always_ff @(posedge gated_clk_step) begin
        if (capture[e]) begin
          position <= loaded_record.position[CORNER][32*COMPONENT +: 32];
          normal   <= loaded_record.normal[CORNER][16*COMPONENT +: 16];
          tangent  <= loaded_record.tangent[CORNER][16*COMPONENT +: 16];
        end else begin
          position <= delta_position;
          normal   <= delta_normal;
          tangent  <= delta_tangent;
        end
      end
    end

    assign entry_record[e].position    = {g_step[5].position, g_step[4].position, g_step[3].position,
                                          g_step[2].position, g_step[1].position, g_step[0].position,
                                          corner_position};
    assign entry_record[e].normal      = {g_step[5].normal, g_step[4].normal, g_step[3].normal,
                                          g_step[2].normal, g_step[1].normal, g_step[0].normal,
                                          corner_normal};
    assign entry_record[e].tangent     = {g_step[5].tangent, g_step[4].tangent, g_step[3].tangent,
                                          g_step[2].tangent, g_step[1].tangent, g_step[0].tangent,
                                          corner_tangent};
    assign entry_record[e].scale       = scale;
    assign entry_record[e].bias        = bias;
    assign entry_record[e].level       = level;
    assign entry_record[e].triangle_id = triangle_id;
    assign entry_base_line[e]          = base_line;
  end

  //----------------------------------------------------------------------------
  // Entry states
  //----------------------------------------------------------------------------
  for (genvar e = 0; e < 2; e++) begin : g_state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[e] <= EMPTY;
      end else if (capture[e]) begin
        state[e] <= LOADED;
      end else if (start && start_entry == 1'(e)) begin
        state[e] <= COMPUTING;
      end else if (result_valid && result_entry == 1'(e) && result_step == 3'd5) begin
        state[e] <= COMPLETE;
      end else if (entry_release[e]) begin
        state[e] <= EMPTY;
      end
    end

    assign entry_complete[e] = (state[e] == COMPLETE);
  end

  // The entry loaded last is the younger one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_entry <= 1'b0;
    end else if (read_valid) begin
      older_entry <= (state[!capture_entry] == EMPTY) ? capture_entry : !capture_entry;
    end
  end

endmodule
