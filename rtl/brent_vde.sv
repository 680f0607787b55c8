//------------------------------------------------------------------------------
// brent_vde.sv  Brent-VDE top level
//------------------------------------------------------------------------------
module brent_vde (
  // Clocks and resets
  input  logic         clk,
  input  logic         clk_ref,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         ref_rst_n,

  // Descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic         desc_last,
  input  logic [255:0] desc_data,

  // L1 request and return
  output logic         l1_req_valid,
  input  logic         l1_req_ready,
  output logic [33:0]  l1_req_addr,
  output logic [7:0]   l1_req_tag,
  input  logic         l1_rsp_valid,
  output logic         l1_rsp_ready,
  input  logic [7:0]   l1_rsp_tag,
  input  logic [511:0] l1_rsp_data,

  // Output streams
  output logic         out0_valid,
  input  logic         out0_ready,
  output logic [3:0]   out0_keep,
  output logic [511:0] out0_data,
  output logic         out1_valid,
  input  logic         out1_ready,
  output logic [3:0]   out1_keep,
  output logic [511:0] out1_data,

  // AXI4-Lite
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [1:0]   axi_rresp,
  output logic [31:0]  axi_rdata,
  output logic         axi_irq,
  output logic         clk_axi_phase,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  // Inputs of chains 0 to 2 stay open until stitching
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  //----------------------------------------------------------------------------
  // Resets and divided clock
  //----------------------------------------------------------------------------
  logic       clk_axi;
  logic       core_rst_n;
  logic       setup_rst_n;
  logic [3:0] lane_rst_n;
  logic       axi_logic_rst_n;
  logic       ref_logic_rst_n;
  logic       divider_stop;
  logic       divider_stopped;

  top_reset u_reset (
    .clk             (clk),
    .clk_ref         (clk_ref),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .ref_rst_n       (ref_rst_n),
    .test_mode       (test_mode),
    .divider_phase   (clk_axi_phase),
    .divider_stopped (divider_stopped),
    .core_rst_n      (core_rst_n),
    .setup_rst_n     (setup_rst_n),
    .lane_rst_n      (lane_rst_n),
    .axi_logic_rst_n (axi_logic_rst_n),
    .ref_logic_rst_n (ref_logic_rst_n),
    .divider_stop    (divider_stop)
  );

  clock_divider u_clock_divider (
    .clk     (clk),
    .stop    (divider_stop),
    .clk_div (clk_axi),
    .phase   (clk_axi_phase),
    .stopped (divider_stopped)
  );

  //----------------------------------------------------------------------------
  // Setup and fetch
  //----------------------------------------------------------------------------
  logic              feed_valid   [4];
  logic              feed_kind    [4];
  logic              feed_last    [4];
  logic [63:0]       feed_data    [4];
  logic              credit_valid [4];
  logic              sched_valid;
  logic [11:0]       sched_uverts;
  logic              sched_grant;
  logic [1:0]        sched_lane;
  logic              stale_drop;

  vde_setup u_setup (
    .clk           (clk),
    .rst_n         (setup_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3]),
    .scan_out      (scan_out[3]),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_last     (desc_last),
    .desc_data     (desc_data),
    .l1_req_valid  (l1_req_valid),
    .l1_req_ready  (l1_req_ready),
    .l1_req_addr   (l1_req_addr),
    .l1_req_tag    (l1_req_tag),
    .l1_rsp_valid  (l1_rsp_valid),
    .l1_rsp_ready  (l1_rsp_ready),
    .l1_rsp_tag    (l1_rsp_tag),
    .l1_rsp_data   (l1_rsp_data),
    .feed0_valid   (feed_valid[0]),
    .feed0_kind    (feed_kind[0]),
    .feed0_last    (feed_last[0]),
    .feed0_data    (feed_data[0]),
    .credit0_valid (credit_valid[0]),
    .feed1_valid   (feed_valid[1]),
    .feed1_kind    (feed_kind[1]),
    .feed1_last    (feed_last[1]),
    .feed1_data    (feed_data[1]),
    .credit1_valid (credit_valid[1]),
    .feed2_valid   (feed_valid[2]),
    .feed2_kind    (feed_kind[2]),
    .feed2_last    (feed_last[2]),
    .feed2_data    (feed_data[2]),
    .credit2_valid (credit_valid[2]),
    .feed3_valid   (feed_valid[3]),
    .feed3_kind    (feed_kind[3]),
    .feed3_last    (feed_last[3]),
    .feed3_data    (feed_data[3]),
    .credit3_valid (credit_valid[3]),
    .sched_valid   (sched_valid),
    .sched_uverts  (sched_uverts),
    .sched_grant   (sched_grant),
    .sched_lane    (sched_lane),
    .stale_drop    (stale_drop)
  );

  //----------------------------------------------------------------------------
  // Feed and credit stages
  //----------------------------------------------------------------------------
  // Stage 1 stands in channel C west of the sensor, stage 2 beside the
  // sensor keep-out next to its lane.
  logic              middle_valid        [4];
  logic              middle_kind         [4];
  logic              middle_last         [4];
  logic [63:0]       middle_data         [4];
  logic              middle_credit_valid [4];
  logic              lane_feed_valid     [4];
  logic              lane_feed_kind      [4];
  logic              lane_feed_last      [4];
  logic [63:0]       lane_feed_data      [4];
  logic              lane_credit_valid   [4];

  top_feed_stage u_feed0_stage1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .feed_in_valid    (feed_valid[0]),
    .feed_in_kind     (feed_kind[0]),
    .feed_in_last     (feed_last[0]),
    .feed_in_data     (feed_data[0]),
    .feed_out_valid   (middle_valid[0]),
    .feed_out_kind    (middle_kind[0]),
    .feed_out_last    (middle_last[0]),
    .feed_out_data    (middle_data[0]),
    .credit_in_valid  (middle_credit_valid[0]),
    .credit_out_valid (credit_valid[0])
  );

  top_feed_stage u_feed0_stage2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .feed_in_valid    (middle_valid[0]),
    .feed_in_kind     (middle_kind[0]),
    .feed_in_last     (middle_last[0]),
    .feed_in_data     (middle_data[0]),
    .feed_out_valid   (lane_feed_valid[0]),
    .feed_out_kind    (lane_feed_kind[0]),
    .feed_out_last    (lane_feed_last[0]),
    .feed_out_data    (lane_feed_data[0]),
    .credit_in_valid  (lane_credit_valid[0]),
    .credit_out_valid (middle_credit_valid[0])
  );

  top_feed_stage u_feed1_stage1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .feed_in_valid    (feed_valid[1]),
    .feed_in_kind     (feed_kind[1]),
    .feed_in_last     (feed_last[1]),
    .feed_in_data     (feed_data[1]),
    .feed_out_valid   (middle_valid[1]),
    .feed_out_kind    (middle_kind[1]),
    .feed_out_last    (middle_last[1]),
    .feed_out_data    (middle_data[1]),
    .credit_in_valid  (middle_credit_valid[1]),
    .credit_out_valid (credit_valid[1])
  );

  top_feed_stage u_feed1_stage2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .feed_in_valid    (middle_valid[1]),
    .feed_in_kind     (middle_kind[1]),
    .feed_in_last     (middle_last[1]),
    .feed_in_data     (middle_data[1]),
    .feed_out_valid   (lane_feed_valid[1]),
    .feed_out_kind    (lane_feed_kind[1]),
    .feed_out_last    (lane_feed_last[1]),
    .feed_out_data    (lane_feed_data[1]),
    .credit_in_valid  (lane_credit_valid[1]),
    .credit_out_valid (middle_credit_valid[1])
  );

  top_feed_stage u_feed2_stage1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .feed_in_valid    (feed_valid[2]),
    .feed_in_kind     (feed_kind[2]),
    .feed_in_last     (feed_last[2]),
    .feed_in_data     (feed_data[2]),
    .feed_out_valid   (middle_valid[2]),
    .feed_out_kind    (middle_kind[2]),
    .feed_out_last    (middle_last[2]),
    .feed_out_data    (middle_data[2]),
    .credit_in_valid  (middle_credit_valid[2]),
    .credit_out_valid (credit_valid[2])
  );

  top_feed_stage u_feed2_stage2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .feed_in_valid    (middle_valid[2]),
    .feed_in_kind     (middle_kind[2]),
    .feed_in_last     (middle_last[2]),
    .feed_in_data     (middle_data[2]),
    .feed_out_valid   (lane_feed_valid[2]),
    .feed_out_kind    (lane_feed_kind[2]),
    .feed_out_last    (lane_feed_last[2]),
    .feed_out_data    (lane_feed_data[2]),
    .credit_in_valid  (lane_credit_valid[2]),
    .credit_out_valid (middle_credit_valid[2])
  );

  top_feed_stage u_feed3_stage1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .feed_in_valid    (feed_valid[3]),
    .feed_in_kind     (feed_kind[3]),
    .feed_in_last     (feed_last[3]),
    .feed_in_data     (feed_data[3]),
    .feed_out_valid   (middle_valid[3]),
    .feed_out_kind    (middle_kind[3]),
    .feed_out_last    (middle_last[3]),
    .feed_out_data    (middle_data[3]),
    .credit_in_valid  (middle_credit_valid[3]),
    .credit_out_valid (credit_valid[3])
  );

  top_feed_stage u_feed3_stage2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .feed_in_valid    (middle_valid[3]),
    .feed_in_kind     (middle_kind[3]),
    .feed_in_last     (middle_last[3]),
    .feed_in_data     (middle_data[3]),
    .feed_out_valid   (lane_feed_valid[3]),
    .feed_out_kind    (lane_feed_kind[3]),
    .feed_out_last    (lane_feed_last[3]),
    .feed_out_data    (lane_feed_data[3]),
    .credit_in_valid  (lane_credit_valid[3]),
    .credit_out_valid (middle_credit_valid[3])
  );

  //----------------------------------------------------------------------------
  // Lanes
  //----------------------------------------------------------------------------
  logic              hold;
  logic [3:0]        record_done;
  logic [3:0]        vtx_valid;
  logic [3:0]        vtx_ready;
  logic [3:0][127:0] vtx_data;

  vde_lane u_lane0 (
    .clk          (clk),
    .rst_n        (lane_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4]),
    .scan_out     (scan_out[4]),
    .hold         (hold),
    .feed_valid   (lane_feed_valid[0]),
    .feed_kind    (lane_feed_kind[0]),
    .feed_last    (lane_feed_last[0]),
    .feed_data    (lane_feed_data[0]),
    .credit_valid (lane_credit_valid[0]),
    .record_done  (record_done[0]),
    .vtx_valid    (vtx_valid[0]),
    .vtx_ready    (vtx_ready[0]),
    .vtx_data     (vtx_data[0])
  );

  vde_lane u_lane1 (
    .clk          (clk),
    .rst_n        (lane_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5]),
    .scan_out     (scan_out[5]),
    .hold         (hold),
    .feed_valid   (lane_feed_valid[1]),
    .feed_kind    (lane_feed_kind[1]),
    .feed_last    (lane_feed_last[1]),
    .feed_data    (lane_feed_data[1]),
    .credit_valid (lane_credit_valid[1]),
    .record_done  (record_done[1]),
    .vtx_valid    (vtx_valid[1]),
    .vtx_ready    (vtx_ready[1]),
    .vtx_data     (vtx_data[1])
  );

  vde_lane u_lane2 (
    .clk          (clk),
    .rst_n        (lane_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6]),
    .scan_out     (scan_out[6]),
    .hold         (hold),
    .feed_valid   (lane_feed_valid[2]),
    .feed_kind    (lane_feed_kind[2]),
    .feed_last    (lane_feed_last[2]),
    .feed_data    (lane_feed_data[2]),
    .credit_valid (lane_credit_valid[2]),
    .record_done  (record_done[2]),
    .vtx_valid    (vtx_valid[2]),
    .vtx_ready    (vtx_ready[2]),
    .vtx_data     (vtx_data[2])
  );

  vde_lane u_lane3 (
    .clk          (clk),
    .rst_n        (lane_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7]),
    .scan_out     (scan_out[7]),
    .hold         (hold),
    .feed_valid   (lane_feed_valid[3]),
    .feed_kind    (lane_feed_kind[3]),
    .feed_last    (lane_feed_last[3]),
    .feed_data    (lane_feed_data[3]),
    .credit_valid (lane_credit_valid[3]),
    .record_done  (record_done[3]),
    .vtx_valid    (vtx_valid[3]),
    .vtx_ready    (vtx_ready[3]),
    .vtx_data     (vtx_data[3])
  );

  // The top's own chains (clk, clk_axi and clk_ref) are stitched in the layout.
  assign scan_out[2:0] = 3'b000;

  //----------------------------------------------------------------------------
  // Scheduler
  //----------------------------------------------------------------------------
  logic [3:0] delivered;

  top_scheduler u_scheduler (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sched_valid  (sched_valid),
    .sched_uverts (sched_uverts),
    .sched_grant  (sched_grant),
    .sched_lane   (sched_lane),
    .record_done  (record_done),
    .delivered    (delivered)
  );

  //----------------------------------------------------------------------------
  // Output merges
  //----------------------------------------------------------------------------
  logic [2:0] records_sent0;
  logic [2:0] records_sent1;

  top_merge u_merge0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .vtx_valid    (vtx_valid[1:0]),
    .vtx_ready    (vtx_ready[1:0]),
    .vtx_data     (vtx_data[1:0]),
    .delivered    (delivered[1:0]),
    .out_valid    (out0_valid),
    .out_ready    (out0_ready),
    .out_keep     (out0_keep),
    .out_data     (out0_data),
    .records_sent (records_sent0)
  );

  top_merge u_merge1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .vtx_valid    (vtx_valid[3:2]),
    .vtx_ready    (vtx_ready[3:2]),
    .vtx_data     (vtx_data[3:2]),
    .delivered    (delivered[3:2]),
    .out_valid    (out1_valid),
    .out_ready    (out1_ready),
    .out_keep     (out1_keep),
    .out_data     (out1_data),
    .records_sent (records_sent1)
  );

  //----------------------------------------------------------------------------
  // Sensor and alarm
  //----------------------------------------------------------------------------
  logic        alarm;
  logic [15:0] hold_off;
  logic        reg_req;
  logic        reg_write;
  logic [3:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  thermal_droop_sensor u_sensor (
    .clk       (clk_ref),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .alarm     (alarm)
  );

  top_alarm u_alarm (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .alarm     (alarm),
    .hold_off  (hold_off),
    .hold      (hold)
  );

  //----------------------------------------------------------------------------
  // Event counters
  //----------------------------------------------------------------------------
  logic [31:0] drop_count;
  logic [31:0] alarm_count;
  logic [31:0] uvert_count;
  logic [31:0] tri_count;
  logic        alarm_event;
  logic        drop_event;

  top_counters u_counters (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .stale_drop    (stale_drop),
    .hold          (hold),
    .records_sent0 (records_sent0),
    .records_sent1 (records_sent1),
    .record_done   (record_done),
    .drop_count    (drop_count),
    .alarm_count   (alarm_count),
    .uvert_count   (uvert_count),
    .tri_count     (tri_count),
    .alarm_event   (alarm_event),
    .drop_event    (drop_event)
  );

  //----------------------------------------------------------------------------
  // Register file and sensor access
  //----------------------------------------------------------------------------
  logic        sensor_start;
  logic        sensor_write;
  logic [3:0]  sensor_addr;
  logic [15:0] sensor_wdata;
  logic        sensor_ready;
  logic        sensor_done;
  logic        sensor_error;
  logic [15:0] sensor_data;
  logic        ref_in_reset;
  logic        sensor_recovering;
  logic        request;
  logic        request_write;
  logic [3:0]  request_addr;
  logic [15:0] request_wdata;
  logic        recover;
  logic        acknowledge;
  logic [15:0] acknowledge_data;
  logic        recover_echo;
  logic        ref_active;

  top_axi_regs u_axi_regs (
    .clk_axi           (clk_axi),
    .rst_n             (axi_logic_rst_n),
    .scan_en           (scan_en),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rresp         (axi_rresp),
    .axi_rdata         (axi_rdata),
    .axi_irq           (axi_irq),
    .hold              (hold),
    .core_in_reset     (~core_rst_n),
    .drop_count        (drop_count),
    .alarm_count       (alarm_count),
    .uvert_count       (uvert_count),
    .tri_count         (tri_count),
    .alarm_event       (alarm_event),
    .drop_event        (drop_event),
    .hold_off          (hold_off),
    .sensor_start      (sensor_start),
    .sensor_write      (sensor_write),
    .sensor_addr       (sensor_addr),
    .sensor_wdata      (sensor_wdata),
    .sensor_ready      (sensor_ready),
    .sensor_done       (sensor_done),
    .sensor_error      (sensor_error),
    .sensor_data       (sensor_data),
    .ref_in_reset      (ref_in_reset),
    .sensor_recovering (sensor_recovering)
  );

  top_sensor_bridge u_sensor_bridge (
    .clk_axi          (clk_axi),
    .rst_n            (axi_logic_rst_n),
    .scan_en          (scan_en),
    .start            (sensor_start),
    .start_write      (sensor_write),
    .start_addr       (sensor_addr),
    .start_wdata      (sensor_wdata),
    .ready            (sensor_ready),
    .done             (sensor_done),
    .done_error       (sensor_error),
    .done_data        (sensor_data),
    .ref_in_reset     (ref_in_reset),
    .recovering       (sensor_recovering),
    .request          (request),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .recover          (recover),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data),
    .recover_echo     (recover_echo),
    .ref_active       (ref_active)
  );

  top_sensor_if u_sensor_if (
    .clk_ref          (clk_ref),
    .rst_n            (ref_logic_rst_n),
    .scan_en          (scan_en),
    .request          (request),
    .request_write    (request_write),
    .request_addr     (request_addr),
    .request_wdata    (request_wdata),
    .recover          (recover),
    .acknowledge      (acknowledge),
    .acknowledge_data (acknowledge_data),
    .recover_echo     (recover_echo),
    .ref_active       (ref_active),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata)
  );

endmodule
