//------------------------------------------------------------------------------
// top_reset.sv  Reset synchronizers and divider hold control
//------------------------------------------------------------------------------
module top_reset (
  input  logic       clk,
  input  logic       clk_ref,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  input  logic       ref_rst_n,
  input  logic       test_mode,
  input  logic       divider_phase,
  input  logic       divider_stopped,
  output logic       core_rst_n,
  output logic       setup_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       axi_logic_rst_n,
  output logic       ref_logic_rst_n,
  output logic       divider_stop
);

  //----------------------------------------------------------------------------
  // Core reset
  //----------------------------------------------------------------------------
  logic       core_sync_n;
  logic       core_stage_q;
  logic       core_q;
  logic       setup_q;
  logic [3:0] lane_q;

  reset_synchronizer u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_sync_n)
  );

  // One second-stage copy for the top and one for each partition, so that
  // each copy can be placed next to its partition's rst_n pin.
  always_ff @(posedge clk) begin
    core_stage_q <= core_sync_n;
    core_q       <= core_stage_q;
    setup_q      <= core_stage_q;
    lane_q       <= {4{core_stage_q}};
  end

  assign core_rst_n  = core_q;
  assign setup_rst_n = setup_q;
  assign lane_rst_n  = lane_q;

  //----------------------------------------------------------------------------
  // AXI reset
  //----------------------------------------------------------------------------
  logic       axi_sync_n;
  logic       axi_stage_q;
  logic       axi_q;
  logic [1:0] axi_edges_q;

  // The synchronizer and its pair run on clk, because they time the
  // divider's hold, which must follow the release whatever clk_axi is doing.
  reset_synchronizer u_axi_reset_sync (
    .clk        (clk),
    .rst_n      (axi_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (axi_sync_n)
  );

  // The AXI logic leaves reset only after it has taken the reset on two
  // rising edges of clk_axi, counted afresh whenever the divider is held.
  // This also covers power-up, when the divider may be held before clk_axi
  // has ever run.
  always_ff @(posedge clk) begin
    axi_stage_q <= axi_sync_n;
    axi_q       <= axi_stage_q && (axi_q || axi_edges_q == 2'd2);
    if (divider_stopped || axi_q) begin
      axi_edges_q <= 2'd0;
    end else if (divider_phase && axi_edges_q != 2'd2) begin
      axi_edges_q <= axi_edges_q + 2'd1;
    end
  end

  assign axi_logic_rst_n = axi_q;

  //----------------------------------------------------------------------------
  // Reference reset
  //----------------------------------------------------------------------------
  logic ref_sync_n;
  logic ref_stage_q;
  logic ref_q;

  reset_synchronizer u_ref_reset_sync (
    .clk        (clk_ref),
    .rst_n      (ref_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ref_sync_n)
  );

  always_ff @(posedge clk_ref) begin
    ref_stage_q <= ref_sync_n;
    ref_q       <= ref_stage_q;
  end

  assign ref_logic_rst_n = ref_q;

  //----------------------------------------------------------------------------
  // Divider hold
  //----------------------------------------------------------------------------
  // Five clk cycles with the AXI reset asserted give the AXI registers their
  // reset on at least four clk edges, two of them rising edges of clk_axi,
  // before the divider's gate is held open. It is never held in test mode.
  logic [4:0] axi_reset_age_q;

  always_ff @(posedge clk) begin
    axi_reset_age_q <= {axi_reset_age_q[3:0], ~axi_stage_q};
  end

  assign divider_stop = ~core_q & (&axi_reset_age_q) & ~test_mode;

endmodule
