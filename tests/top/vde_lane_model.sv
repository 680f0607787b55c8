//------------------------------------------------------------------------------
// vde_lane_model.sv  Behavioural lane for the top's own checks
//------------------------------------------------------------------------------
// verilator lint_off UNUSEDSIGNAL
module vde_lane #(
  parameter int LANE_CYCLES = 1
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
  logic        feed_seen_q;
  logic [31:0] issued_q;
  logic [31:0] sent_q;
  logic [31:0] pending;
  logic        issue;
  logic        transfer;
  logic [31:0] sent_next;
  logic [31:0] issued_next;
  logic [7:0]  tri_q;
  logic [3:0]  in_tri_q;
  logic        done_q;
  logic        vtx_valid_q;
  logic [127:0] vtx_data_q;
  logic [1:0]  lane_id;

  // The lane number is the last digit of the instance name u_laneN.
  initial begin
    string path;
    path = $sformatf("%m");
    lane_id = 2'b00;
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_lane") begin
        lane_id = 2'(path[i + 6] - "0");
      end
    end
  end

  logic [31:0] assigned_q;

  // Issue only what the scheduler has given to this lane
  always_ff @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      assigned_q <= '0;
    end else if (top_check_tb.dut.sched_grant && top_check_tb.dut.sched_lane == lane_id
                 && top_check_tb.dut.sched_valid) begin
      assigned_q <= assigned_q + 32'd15;
    end
  end

  // Issue slots every issue_interval cycles, in step on all lanes
  logic [31:0] cycle_q;

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      cycle_q <= '0;
    end else begin
      cycle_q <= cycle_q + 32'd1;
    end
  end

  assign pending  = issued_q - sent_q;
  assign issue    = rst_n && !hold && top_check_pkg::lane_enable && pending < 32'd8 && issued_q < assigned_q
                    && cycle_q % 32'(top_check_pkg::issue_interval) == 0;
  assign transfer = vtx_valid_q && vtx_ready;
  assign sent_next   = sent_q + 32'(transfer);
  assign issued_next = issued_q + 32'(issue);

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      feed_seen_q <= 1'b0;
      issued_q    <= '0;
      sent_q      <= '0;
      tri_q       <= '0;
      in_tri_q    <= '0;
      done_q      <= 1'b0;
      vtx_valid_q <= 1'b0;
      vtx_data_q  <= '0;
    end else begin
      feed_seen_q <= feed_valid;
      issued_q    <= issued_next;
      sent_q      <= sent_next;
      done_q      <= 1'b0;
      if (issue) begin
        if (in_tri_q == 4'd14) begin
          in_tri_q <= 4'd0;
          tri_q    <= tri_q + 8'd1;
          done_q   <= 1'b1;
        end else begin
          in_tri_q <= in_tri_q + 4'd1;
        end
      end
      vtx_valid_q <= issued_next != sent_next;
      vtx_data_q  <= {20'(sent_next / 15), 12'(sent_next % 15), 30'd0, lane_id, sent_next, 32'hC0DE_0000};
    end
  end

  assign credit_valid = feed_seen_q;
  assign record_done  = done_q;
  assign vtx_valid    = vtx_valid_q;
  assign vtx_data     = vtx_data_q;
  assign scan_out     = 1'b0;
endmodule
