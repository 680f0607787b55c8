//------------------------------------------------------------------------------
// setup_record_buffer.sv  Scheduler handshake and per-lane record slots
//------------------------------------------------------------------------------
module setup_record_buffer
  import setup_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pin_rst_n,
  input  logic                  scan_en,

  input  record_t [1:0]         entry_record,
  input  logic [1:0][27:0]      entry_base_line,
  input  logic [1:0]            entry_complete,
  input  logic                  older_entry,
  output logic [1:0]            entry_release,

  output logic                  sched_valid,
  output logic [11:0]           sched_uverts,
  input  logic                  sched_grant,
  input  logic [1:0]            sched_lane,

  output logic                  fetch_push,
  output logic [1:0]            fetch_lane,
  output logic [27:0]           fetch_base_line,
  output logic [7:0]            fetch_line_count,

  output record_t [LANES-1:0]   slot_record,
  output logic [LANES-1:0]      slot_valid,
  input  logic [LANES-1:0]      slot_taken
);

  //----------------------------------------------------------------------------
  // Grant capture
  //----------------------------------------------------------------------------
  // sched_grant clears sched_valid at the edge that samples it. The scheduler
  // never grants twice in a row, so it cannot see the old triangle again.
  logic       sched_entry;
  logic       grant;
  logic [1:0] grant_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant      <= 1'b0;
      grant_lane <= 2'd0;
    end else begin
      grant      <= sched_valid && sched_grant;
      grant_lane <= sched_lane;
    end
  end

  //----------------------------------------------------------------------------
  // Entry grants
  //----------------------------------------------------------------------------
  logic [1:0]      granted;
  logic [1:0][1:0] granted_lane;
  logic [1:0]      granted_now;

  for (genvar e = 0; e < 2; e++) begin : g_grant
    assign granted_now[e] = granted[e] || (grant && sched_entry == 1'(e));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        granted[e]      <= 1'b0;
        granted_lane[e] <= 2'd0;
      end else if (entry_release[e]) begin
        granted[e]      <= 1'b0;
      end else if (grant && sched_entry == 1'(e)) begin
        granted[e]      <= 1'b1;
        granted_lane[e] <= grant_lane;
      end
    end
  end

  assign fetch_push       = grant;
  assign fetch_lane       = grant_lane;
  assign fetch_base_line  = entry_base_line[sched_entry];
  assign fetch_line_count = line_count(entry_record[sched_entry].level);

  //----------------------------------------------------------------------------
  // Presentation, oldest complete entry first
  //----------------------------------------------------------------------------
  logic [1:0] presentable;
  logic       candidate;

  for (genvar e = 0; e < 2; e++) begin : g_present
    assign presentable[e] = entry_complete[e] && !granted_now[e] && !(sched_valid && sched_entry == 1'(e));
  end

  assign candidate = (presentable == 2'b11) ? older_entry : presentable[1];

  always_ff @(posedge clk) begin
    if (!rst_n || !pin_rst_n) begin
      sched_valid <= 1'b0;
    end else if (sched_valid) begin
      sched_valid <= !sched_grant;
    end else begin
      sched_valid <= presentable != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sched_entry  <= 1'b0;
      sched_uverts <= '0;
    end else if (!sched_valid && presentable != 2'b00) begin
      sched_entry  <= candidate;
      sched_uverts <= uvert_count(entry_record[candidate].level);
    end
  end

  //----------------------------------------------------------------------------
  // Moves into lane slots
  //----------------------------------------------------------------------------
  // Two entries granted to one lane move in grant order, which is age order.
  // An entry moves once it has been first for its lane for two cycles, so that
  // the wide slot multiplexers are steered from a register.
  logic [1:0]            move;
  logic [1:0][LANES-1:0] first_for_lane;
  logic [1:0][LANES-1:0] first_before;
  logic [1:0][LANES-1:0] move_to_lane;
  logic [LANES-1:0]      slot_room;

  for (genvar e = 0; e < 2; e++) begin : g_move
    logic other_first;

    assign other_first       = granted[1-e] && (granted_lane[1-e] == granted_lane[e]) && (older_entry == 1'(1-e));
    assign first_for_lane[e] = (granted[e] && !other_first) ? (LANES'(1) << granted_lane[e]) : '0;
    assign move_to_lane[e]   = first_for_lane[e] & first_before[e] & slot_room;
    assign move[e]           = move_to_lane[e] != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_before <= '0;
    end else begin
      first_before <= first_for_lane;
    end
  end

  assign entry_release = move;

  //----------------------------------------------------------------------------
  // Lane slots, two records deep
  //----------------------------------------------------------------------------
  // The second record lets a lane's next grant leave its setup entry while the
  // lane still sends the offsets of an earlier triangle, so that one busy lane
  // does not hold both entries.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_slot
    logic          load;
    logic [1:0]    count;
    logic          write_index;
    logic          read_index;
    record_t [1:0] records;

    assign load = move_to_lane[0][lane] || move_to_lane[1][lane];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count       <= 2'd0;
        write_index <= 1'b0;
        read_index  <= 1'b0;
      end else begin
        count <= count + 2'(load) - 2'(slot_taken[lane]);
        if (load) begin
          write_index <= !write_index;
        end
        if (slot_taken[lane]) begin
          read_index <= !read_index;
        end
      end
    end

    for (genvar i = 0; i < 2; i++) begin : g_record
      logic    gated_clk_record;
      record_t record;

      clock_gate u_gate_record (
        .clk         (clk),
        .enable      (load && write_index == 1'(i)),
        .test_enable (scan_en),
        .gated_clk   (gated_clk_record)
      );

      always_ff @(posedge gated_clk_record) begin
        record <= first_before[1][lane] ? entry_record[1] : entry_record[0];
      end

      assign records[i] = record;
    end

    assign slot_room[lane]   = count != 2'd2;
    assign slot_valid[lane]  = count != 2'd0;
    assign slot_record[lane] = records[read_index];
  end

endmodule
