//------------------------------------------------------------------------------
// brent_vde_x_tb.sv  Four-state check of control outputs after reset
//------------------------------------------------------------------------------
module brent_vde_x_tb;

  localparam real PERIOD_NS = 0.714;

  logic         clk;
  logic         clk_ref;
  logic         rst_n;
  logic         axi_rst_n;
  logic         ref_rst_n;

  logic         desc_ready;
  logic         l1_req_valid;
  logic [33:0]  l1_req_addr;
  logic [7:0]   l1_req_tag;
  logic         l1_rsp_ready;
  logic         out0_valid;
  logic [3:0]   out0_keep;
  logic [511:0] out0_data;
  logic         out1_valid;
  logic [3:0]   out1_keep;
  logic [511:0] out1_data;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_irq;
  logic         clk_axi_phase;
  logic [7:0]   scan_out;

  // Every input is held at a known value, so an unknown output comes from
  // state that reset did not reach.
  brent_vde dut (
    .clk           (clk),
    .clk_ref       (clk_ref),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .ref_rst_n     (ref_rst_n),
    .desc_valid    (1'b0),
    .desc_ready    (desc_ready),
    .desc_last     (1'b0),
    .desc_data     (256'h0),
    .l1_req_valid  (l1_req_valid),
    .l1_req_ready  (1'b1),
    .l1_req_addr   (l1_req_addr),
    .l1_req_tag    (l1_req_tag),
    .l1_rsp_valid  (1'b0),
    .l1_rsp_ready  (l1_rsp_ready),
    .l1_rsp_tag    (8'h0),
    .l1_rsp_data   (512'h0),
    .out0_valid    (out0_valid),
    .out0_ready    (1'b1),
    .out0_keep     (out0_keep),
    .out0_data     (out0_data),
    .out1_valid    (out1_valid),
    .out1_ready    (1'b1),
    .out1_keep     (out1_keep),
    .out1_data     (out1_data),
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_awaddr    (12'h0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_wdata     (32'h0),
    .axi_wstrb     (4'h0),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b1),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_araddr    (12'h0),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b1),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_irq       (axi_irq),
    .clk_axi_phase (clk_axi_phase),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h0),
    .scan_out      (scan_out)
  );

  //----------------------------------------------------------------------------
  // Clocks and sensor inputs
  //----------------------------------------------------------------------------
  initial begin
    clk = 0;
    forever begin
      #(PERIOD_NS / 2.0) clk = ~clk;
    end
  end

  initial begin
    clk_ref = 0;
    #3.217;
    forever begin
      #5.0 clk_ref = ~clk_ref;
    end
  end

  initial begin
    sensor_stimulus_pkg::alarm       = 0;
    sensor_stimulus_pkg::temperature = 16'h0100;
    sensor_stimulus_pkg::droop       = 16'h0010;
  end

  //----------------------------------------------------------------------------
  // Control outputs
  //----------------------------------------------------------------------------
  logic [11:0] control;
  int unsigned unknown_cycles = 0;

  assign control = {desc_ready, l1_req_valid, l1_rsp_ready, out0_valid, out1_valid, axi_awready,
                    axi_wready, axi_bvalid, axi_arready, axi_rvalid, axi_irq, clk_axi_phase};

  task automatic check_known(string when);
    if ($isunknown(control)) begin
      unknown_cycles++;
      if (unknown_cycles <= 10) begin
        $display("%s: unknown control outputs desc_ready %b l1_req_valid %b l1_rsp_ready %b out0_valid %b out1_valid %b awready %b wready %b bvalid %b arready %b rvalid %b irq %b clk_axi_phase %b",
                 when, desc_ready, l1_req_valid, l1_rsp_ready, out0_valid, out1_valid, axi_awready,
                 axi_wready, axi_bvalid, axi_arready, axi_rvalid, axi_irq, clk_axi_phase);
      end
    end
  endtask

  //----------------------------------------------------------------------------
  // Sequence
  //----------------------------------------------------------------------------
  initial begin
    rst_n     = 0;
    axi_rst_n = 0;
    ref_rst_n = 0;
    repeat (80) @(posedge clk);
    #(PERIOD_NS * 0.31) ref_rst_n = 1;
    repeat (3) @(posedge clk);
    #(PERIOD_NS * 0.47) axi_rst_n = 1;
    repeat (2) @(posedge clk);
    #(PERIOD_NS * 0.23) rst_n = 1;

    // From release on, checked at every falling edge
    repeat (300) begin
      @(negedge clk);
      check_known("after reset");
    end

    if (unknown_cycles != 0) begin
      $error("control outputs unknown in %0d cycles after reset", unknown_cycles);
      $display("X CHECK FAIL");
    end else begin
      $display("X CHECK PASS");
    end
    $finish;
  end

endmodule
