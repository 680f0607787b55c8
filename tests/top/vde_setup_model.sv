//------------------------------------------------------------------------------
// vde_setup_model.sv  Behavioural setup and fetch for the top's own checks
//------------------------------------------------------------------------------
// verilator lint_off UNUSEDSIGNAL
module vde_setup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic         desc_last,
  input  logic [255:0] desc_data,
  output logic         l1_req_valid,
  input  logic         l1_req_ready,
  output logic [33:0]  l1_req_addr,
  output logic [7:0]   l1_req_tag,
  input  logic         l1_rsp_valid,
  output logic         l1_rsp_ready,
  input  logic [7:0]   l1_rsp_tag,
  input  logic [511:0] l1_rsp_data,
  output logic         feed0_valid,
  output logic         feed0_kind,
  output logic         feed0_last,
  output logic [63:0]  feed0_data,
  input  logic         credit0_valid,
  output logic         feed1_valid,
  output logic         feed1_kind,
  output logic         feed1_last,
  output logic [63:0]  feed1_data,
  input  logic         credit1_valid,
  output logic         feed2_valid,
  output logic         feed2_kind,
  output logic         feed2_last,
  output logic [63:0]  feed2_data,
  input  logic         credit2_valid,
  output logic         feed3_valid,
  output logic         feed3_kind,
  output logic         feed3_last,
  output logic [63:0]  feed3_data,
  input  logic         credit3_valid,
  output logic         sched_valid,
  output logic [11:0]  sched_uverts,
  input  logic         sched_grant,
  input  logic [1:0]   sched_lane,
  output logic         stale_drop
);
  logic       ready_q;
  logic       sched_valid_q;
  logic       drop_q;
  logic [3:0] feed_valid_q;
  logic [31:0] feed_count_q [4];
  logic [4:0] credits_q [4];
  logic [3:0] credit_in;

  assign credit_in = {credit3_valid, credit2_valid, credit1_valid, credit0_valid};

  always_ff @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      ready_q       <= 1'b0;
      sched_valid_q <= 1'b0;
      drop_q        <= 1'b0;
      feed_valid_q  <= '0;
      for (int k = 0; k < 4; k++) begin
        credits_q[k]    <= 5'd16;
        feed_count_q[k] <= '0;
      end
    end else begin
      ready_q <= 1'b1;
      drop_q  <= l1_rsp_valid && l1_rsp_ready;
      if (sched_valid_q && sched_grant) begin
        sched_valid_q <= 1'b0;
      end else if (top_check_pkg::setup_enable) begin
        sched_valid_q <= 1'b1;
      end
      for (int k = 0; k < 4; k++) begin
        logic send;
        send = top_check_pkg::setup_enable && credits_q[k] != 5'd0;
        feed_valid_q[k] <= send;
        if (send) begin
          feed_count_q[k] <= feed_count_q[k] + 32'd1;
        end
        credits_q[k] <= credits_q[k] - 5'(send) + 5'(credit_in[k]);
        assert (credits_q[k] <= 5'd16) else $error("lane %0d credits %0d over 16", k, credits_q[k]);
      end
    end
  end

  assign desc_ready   = ready_q;
  assign l1_rsp_ready = ready_q;
  assign l1_req_valid = 1'b0;
  assign l1_req_addr  = '0;
  assign l1_req_tag   = '0;
  assign sched_valid  = sched_valid_q;
  assign sched_uverts = 12'd15;
  assign stale_drop   = drop_q;
  assign scan_out     = 1'b0;
  assign feed0_valid = feed_valid_q[0];
  assign feed0_kind  = 1'b1;
  assign feed0_last  = 1'b0;
  assign feed0_data  = {32'd0, feed_count_q[0]};
  assign feed1_valid = feed_valid_q[1];
  assign feed1_kind  = 1'b1;
  assign feed1_last  = 1'b0;
  assign feed1_data  = {32'd1, feed_count_q[1]};
  assign feed2_valid = feed_valid_q[2];
  assign feed2_kind  = 1'b1;
  assign feed2_last  = 1'b0;
  assign feed2_data  = {32'd2, feed_count_q[2]};
  assign feed3_valid = feed_valid_q[3];
  assign feed3_kind  = 1'b1;
  assign feed3_last  = 1'b0;
  assign feed3_data  = {32'd3, feed_count_q[3]};
endmodule
