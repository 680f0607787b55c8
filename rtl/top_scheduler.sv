//------------------------------------------------------------------------------
// top_scheduler.sv  Assigns set-up triangles to lanes
//------------------------------------------------------------------------------
module top_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sched_valid,
  input  logic [11:0] sched_uverts,
  output logic        sched_grant,
  output logic [1:0]  sched_lane,
  input  logic [3:0]  record_done,
  input  logic [3:0]  delivered
);

  // Up to 64 records of 2,145 micro-vertices each are outstanding on a lane.
  localparam int RECORD_SLOTS = 64;
  localparam int COUNT_BITS   = 18;

  logic [6:0]            records_q     [4];
  logic [COUNT_BITS-1:0] outstanding_q [4];
  logic                  grant_q;
  logic [1:0]            lane_q;

  //----------------------------------------------------------------------------
  // Lane choice
  //----------------------------------------------------------------------------
  logic [3:0] free;
  logic [3:0] wins;
  logic [1:0] pick;
  logic       grant_d;

  // A lane wins when it is free and every other free lane has more
  // outstanding micro-vertices, or as many and a higher number. Each test is
  // "higher lane has fewer than lower lane", so the six comparisons run side
  // by side and the choice stays one compare deep.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      free[lane] = records_q[lane] < 7'(RECORD_SLOTS);
    end
    for (int lane = 0; lane < 4; lane++) begin
      wins[lane] = free[lane];
      for (int other = 0; other < 4; other++) begin
        if (other < lane) begin
          wins[lane] = wins[lane] && (!free[other] || outstanding_q[lane] < outstanding_q[other]);
        end else if (other > lane) begin
          wins[lane] = wins[lane] && (!free[other] || !(outstanding_q[other] < outstanding_q[lane]));
        end
      end
    end
    pick = 2'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (wins[lane]) begin
        pick = 2'(lane);
      end
    end
  end

  // The grant is never raised in two consecutive cycles, because setup
  // still shows the granted triangle in the cycle after the grant.
  assign grant_d = sched_valid && (|free) && !grant_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
      lane_q  <= 2'd0;
    end else begin
      grant_q <= grant_d;
      if (grant_d) begin
        lane_q <= pick;
      end
    end
  end

  assign sched_grant = grant_q;
  assign sched_lane  = lane_q;

  //----------------------------------------------------------------------------
  // Lane accounts
  //----------------------------------------------------------------------------
  // The granted count is added one cycle after the grant, which no choice
  // can see, since no grant follows in that cycle. This keeps the sum off
  // the path from sched_uverts.
  logic [11:0] added_uverts_q;
  logic [3:0]  added_lane_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      added_lane_q <= 4'd0;
    end else begin
      added_lane_q <= grant_d ? 4'(1 << pick) : 4'd0;
    end
    if (grant_d) begin
      added_uverts_q <= sched_uverts;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!rst_n) begin
        records_q[lane]     <= 7'd0;
        outstanding_q[lane] <= '0;
      end else begin
        records_q[lane] <= records_q[lane]
                         + 7'((grant_d && pick == 2'(lane)) ? 1 : 0)
                         - 7'(record_done[lane] ? 1 : 0);
        outstanding_q[lane] <= outstanding_q[lane]
                             + (added_lane_q[lane] ? COUNT_BITS'(added_uverts_q) : '0)
                             - COUNT_BITS'(delivered[lane] ? 1 : 0);
      end
    end
  end

endmodule
