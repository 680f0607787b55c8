//------------------------------------------------------------------------------
// brent_vde_tb.sv  Self-checking testbench of the Brent-VDE block
//------------------------------------------------------------------------------
module brent_vde_tb;

  import tb_scoreboard_pkg::*;

  localparam int MAX_TRIANGLES = 1024;
  localparam int MAX_LINES     = 16384;
  localparam int MAX_RECORDS   = 65536;

  //----------------------------------------------------------------------------
  // Register map
  //----------------------------------------------------------------------------
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h00C;
  localparam logic [11:0] REG_HOLD_OFF    = 12'h010;
  localparam logic [11:0] REG_DROP_COUNT  = 12'h014;
  localparam logic [11:0] REG_ALARM_COUNT = 12'h018;
  localparam logic [11:0] REG_UVERT_COUNT = 12'h01C;
  localparam logic [11:0] REG_TRI_COUNT   = 12'h020;
  localparam logic [11:0] REG_SENSOR      = 12'h100;

  localparam logic [31:0] ID_VALUE        = 32'h4256_4445;
  localparam logic [1:0]  OKAY            = 2'b00;
  localparam logic [1:0]  SLVERR          = 2'b10;

  // Sensor registers
  localparam int SENSOR_TEMP        = 0;
  localparam int SENSOR_DROOP       = 1;
  localparam int SENSOR_TEMP_LIMIT  = 2;
  localparam int SENSOR_DROOP_LIMIT = 3;
  localparam int SENSOR_CONFIG      = 4;
  localparam int SENSOR_STATUS      = 5;

  //----------------------------------------------------------------------------
  // Design ports
  //----------------------------------------------------------------------------
  logic         clk;
  logic         clk_ref;
  logic         rst_n;
  logic         axi_rst_n;
  logic         ref_rst_n;

  logic         desc_valid;
  logic         desc_ready;
  logic         desc_last;
  logic [255:0] desc_data;

  logic         l1_req_valid;
  logic         l1_req_ready;
  logic [33:0]  l1_req_addr;
  logic [7:0]   l1_req_tag;
  logic         l1_rsp_valid;
  logic         l1_rsp_ready;
  logic [7:0]   l1_rsp_tag;
  logic [511:0] l1_rsp_data;

  logic         out0_valid;
  logic         out0_ready;
  logic [3:0]   out0_keep;
  logic [511:0] out0_data;
  logic         out1_valid;
  logic         out1_ready;
  logic [3:0]   out1_keep;
  logic [511:0] out1_data;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_irq;
  logic         clk_axi_phase;

  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  //----------------------------------------------------------------------------
  // Design
  //----------------------------------------------------------------------------
  brent_vde dut (
    .clk           (clk),
    .clk_ref       (clk_ref),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .ref_rst_n     (ref_rst_n),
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
    .out0_valid    (out0_valid),
    .out0_ready    (out0_ready),
    .out0_keep     (out0_keep),
    .out0_data     (out0_data),
    .out1_valid    (out1_valid),
    .out1_ready    (out1_ready),
    .out1_keep     (out1_keep),
    .out1_data     (out1_data),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_irq       (axi_irq),
    .clk_axi_phase (clk_axi_phase),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  //----------------------------------------------------------------------------
  // Bench components
  //----------------------------------------------------------------------------
  tb_descriptor_driver #(
    .MAX_TRIANGLES (MAX_TRIANGLES)
  ) u_descriptors (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_last  (desc_last),
    .desc_data  (desc_data)
  );

  tb_l1_memory u_l1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .l1_req_valid (l1_req_valid),
    .l1_req_ready (l1_req_ready),
    .l1_req_addr  (l1_req_addr),
    .l1_req_tag   (l1_req_tag),
    .l1_rsp_valid (l1_rsp_valid),
    .l1_rsp_ready (l1_rsp_ready),
    .l1_rsp_tag   (l1_rsp_tag),
    .l1_rsp_data  (l1_rsp_data)
  );

  tb_stream_receiver #(
    .STREAM (0)
  ) u_out0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .out_valid (out0_valid),
    .out_ready (out0_ready),
    .out_keep  (out0_keep),
    .out_data  (out0_data)
  );

  tb_stream_receiver #(
    .STREAM (1)
  ) u_out1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .out_valid (out1_valid),
    .out_ready (out1_ready),
    .out_keep  (out1_keep),
    .out_data  (out1_data)
  );

  tb_axi_master u_axi (
    .clk           (clk),
    .clk_axi_phase (clk_axi_phase),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_irq       (axi_irq)
  );

  //----------------------------------------------------------------------------
  // Run settings
  //----------------------------------------------------------------------------
  string           test_name   = "workload";
  string           case_name;
  real             period_ns   = 0.714;
  int unsigned     lane_cycles = 2;
  int unsigned     seed        = 1;
  longint unsigned max_cycles  = 60000;
  int unsigned     hold_off    = 256;
  int unsigned     expected_drops  = 0;
  int unsigned     expected_alarms = 0;
  bit              checks_enabled  = 0;
  string           part            = "all";
  string           variant         = "";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("part=%s", part));
    void'($value$plusargs("variant=%s", variant));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("lane_cycles=%d", lane_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($urandom(seed));
  end

  //----------------------------------------------------------------------------
  // Clocks
  //----------------------------------------------------------------------------
  // cycle counts clk rising edges and steps just before each one, so every
  // process woken by an edge sees that edge's number.
  initial begin
    clk = 0;
    #1;
    forever begin
      #(period_ns / 2.0);
      cycle++;
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // Reference clock at 100 MHz, started at an odd offset to clk
  initial begin
    clk_ref = 0;
    #3.217;
    forever begin
      #5.0 clk_ref = ~clk_ref;
    end
  end

  //----------------------------------------------------------------------------
  // Static inputs and sensor stimulus
  //----------------------------------------------------------------------------
  initial begin
    rst_n     = 0;
    axi_rst_n = 0;
    ref_rst_n = 0;
    test_mode = 0;
    scan_en   = 0;
    scan_in   = 0;
    sensor_stimulus_pkg::alarm       = 0;
    sensor_stimulus_pkg::temperature = 16'h2A5C;
    sensor_stimulus_pkg::droop       = 16'h0137;
  end

  //----------------------------------------------------------------------------
  // Port rules around core reset
  //----------------------------------------------------------------------------
  // The synchronized reset reaches the port registers by the third edge after
  // rst_n falls, so ports are held to be quiet from the fourth edge on.
  int unsigned core_reset_age = 0;
  int unsigned core_run_age   = 0;

  always @(posedge clk) begin
    core_reset_age = rst_n ? 0 : core_reset_age + 1;
    core_run_age   = rst_n ? core_run_age + 1 : 0;
    if (checks_enabled && core_reset_age > 3
        && (desc_ready || l1_req_valid || l1_rsp_ready || out0_valid || out1_valid)) begin
      fail("a core port is active while rst_n is asserted");
    end
    if (checks_enabled && core_run_age > 32 && l1_rsp_ready !== 1'b1) begin
      fail("l1_rsp_ready low while setup is out of reset");
    end
  end

  //----------------------------------------------------------------------------
  // Case files
  //----------------------------------------------------------------------------
  logic [31:0]  case_count  [3];
  logic [255:0] case_beats  [3 * MAX_TRIANGLES];
  logic [33:0]  case_addr   [MAX_LINES];
  logic [511:0] case_lines  [MAX_LINES];
  logic [127:0] case_expect [MAX_RECORDS];
  int unsigned  triangle_count = 0;

  task automatic load_case(string name);
    string prefix;
    prefix = {"tests/cases/", name};
    $readmemh({prefix, "_count.hex"}, case_count);
    triangle_count = case_count[0];
    if (case_count[0] == 0 || case_count[0] > MAX_TRIANGLES || case_count[1] > MAX_LINES
        || case_count[2] > MAX_RECORDS) begin
      fail($sformatf("case %s has sizes %0d %0d %0d outside the bench's arrays",
                     name, case_count[0], case_count[1], case_count[2]));
      return;
    end
    $readmemh({prefix, "_desc.hex"}, case_beats, 0, 3 * case_count[0] - 1);
    $readmemh({prefix, "_mem_addr.hex"}, case_addr, 0, case_count[1] - 1);
    $readmemh({prefix, "_mem_data.hex"}, case_lines, 0, case_count[1] - 1);
    $readmemh({prefix, "_expect.hex"}, case_expect, 0, case_count[2] - 1);

    for (int n = 0; n < 3 * triangle_count; n++) begin
      u_descriptors.beats[n] = case_beats[n];
    end
    for (int n = 0; n < triangle_count; n++) begin
      add_triangle({case_beats[3 * n + 2], case_beats[3 * n + 1], case_beats[3 * n]});
    end
    for (int n = 0; n < case_count[1]; n++) begin
      u_l1.load_line(case_addr[n], case_lines[n]);
    end
    for (int n = 0; n < case_count[2]; n++) begin
      add_expected(case_expect[n]);
    end
    $display("case %s: %0d triangles, %0d lines, %0d records", name, triangle_count,
             case_count[1], case_count[2]);
  endtask

  //----------------------------------------------------------------------------
  // Resets
  //----------------------------------------------------------------------------
  task automatic wait_cycles(int unsigned count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  // Release at odd points in the clk cycle, reference side first
  task automatic power_on_reset();
    rst_n     = 0;
    axi_rst_n = 0;
    ref_rst_n = 0;
    wait_cycles(80);
    #(period_ns * 0.31);
    ref_rst_n = 1;
    wait_cycles(3);
    #(period_ns * 0.47);
    axi_rst_n = 1;
    wait_cycles(2);
    #(period_ns * 0.23);
    rst_n = 1;
    core_reset_released();
    wait_cycles(16);

    // The reference side's reset state reaches STATUS only after about seven
    // clk_ref cycles, so the test starts 100 clk cycles after release.
    checks_enabled       = 1;
    u_axi.checks_enabled = 1;
    u_out0.enabled       = 1;
    u_out1.enabled       = 1;
    wait_cycles(84);
  endtask

  task automatic core_reset(int unsigned length);
    #(period_ns * 0.41);
    rst_n = 0;
    core_reset_asserted();
    expected_drops = 0;
    wait_cycles(length);
    #(period_ns * 0.13);
    rst_n = 1;
    core_reset_released();
  endtask

  //----------------------------------------------------------------------------
  // Traffic helpers
  //----------------------------------------------------------------------------
  // Wait until every expected record is in, failing when deliveries stop
  task automatic wait_traffic_done(int unsigned stall_limit);
    int unsigned     last_count;
    longint unsigned last_change;
    last_count  = records_received;
    last_change = cycle;
    while (records_outstanding() > 0 || !u_descriptors.idle()) begin
      @(posedge clk);
      if (records_received != last_count) begin
        last_count  = records_received;
        last_change = cycle;
      end else if (cycle - last_change > stall_limit) begin
        fail($sformatf("no record for %0d cycles with %0d records outstanding (L1 reads open %0d)",
                       stall_limit, records_outstanding(), u_l1.outstanding()));
        return;
      end
    end
  endtask

  task automatic wait_records(int unsigned count, int unsigned limit);
    longint unsigned start;
    start = cycle;
    while (records_received < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("only %0d of %0d records after %0d cycles", records_received, count, limit));
        return;
      end
    end
  endtask

  // Counters since the last core reset, read once traffic has settled
  task automatic check_counters();
    u_axi.read_check(REG_UVERT_COUNT, records_since_release, '1, OKAY);
    u_axi.read_check(REG_TRI_COUNT, triangles_since_release, '1, OKAY);
    u_axi.read_check(REG_DROP_COUNT, expected_drops, '1, OKAY);
    u_axi.read_check(REG_ALARM_COUNT, expected_alarms, '1, OKAY);
  endtask

  task automatic sensor_read_check(int index, logic [15:0] expected);
    u_axi.read_check(REG_SENSOR + 12'(4 * index), {16'h0, expected}, '1, OKAY);
  endtask

  task automatic sensor_write_check(int index, logic [15:0] value);
    u_axi.write_check(REG_SENSOR + 12'(4 * index), {16'hFFFF, value}, 4'b1111, OKAY);
  endtask

  // axi_irq four clk_axi cycles after the event
  task automatic check_irq(logic expected, string when);
    u_axi.wait_cycles(4);
    if (axi_irq !== expected) begin
      fail($sformatf("axi_irq is %b %s, expected %b", axi_irq, when, expected));
    end
  endtask

  // Send one return for a tag that awaits no line, once the fetch side is idle
  task automatic stray_return(logic [7:0] tag);
    int unsigned returns_before;
    returns_before     = u_l1.stray_returns;
    u_l1.stray_tag     = tag;
    u_l1.stray_request = 1;
    while (u_l1.stray_returns == returns_before) begin
      @(posedge clk);
    end
    expected_drops++;
    wait_cycles(16);
  endtask

  //----------------------------------------------------------------------------
  // Throughput
  //----------------------------------------------------------------------------
  // The steady window runs from the delivery of the tenth to that of the ninetieth
  // percentile record, which leaves out the pipe filling and the uneven drain.
  task automatic report_rate(bit assert_bound);
    int unsigned rate;
    int unsigned bound;
    rate  = window_rate(0.10, 0.90);
    bound = (4000 * 97) / (100 * lane_cycles);
    $display("FIGURE uverts_per_kcycle %0d", rate);
    if (assert_bound && rate < bound) begin
      fail($sformatf("steady rate %0d micro-vertices per 1000 cycles is below %0d", rate, bound));
    end
  endtask

  //----------------------------------------------------------------------------
  // Runs
  //----------------------------------------------------------------------------
  task automatic run_stream(bit assert_rate);
    u_descriptors.send(0, triangle_count);
    wait_traffic_done(4000);
    wait_cycles(200);
    check_complete();
    check_counters();
    report_rate(assert_rate);
  endtask

  task automatic test_workload();
    u_l1.latency_min  = 24;
    u_l1.latency_span = 24;
    run_stream(1);
  endtask

  task automatic test_level6();
    u_l1.latency_min  = 24;
    u_l1.latency_span = 24;
    run_stream(1);
  endtask

  // The first half meets backpressure. The second half streams freely, so
  // that setup binds. Two setup entries held about 17 cycles each give about
  // 1000 U / 9 micro-vertices per 1000 cycles, and the run asserts two thirds
  // of that, which one entry alone cannot reach.
  function automatic int unsigned uverts_sent(int unsigned first, int unsigned count);
    int unsigned total;
    total = 0;
    for (int unsigned n = first; n < first + count; n++) begin
      total += uverts_of_level(u_descriptors.beats[3 * n + 2][98:96]);
    end
    return total;
  endfunction

  task automatic test_small();
    int unsigned half;
    int unsigned records_before;
    int unsigned uverts;
    int unsigned rate;
    int unsigned bound;

    half = triangle_count / 2;
    u_l1.latency_min        = 8;
    u_l1.latency_span       = 40;
    u_out0.ready_pct        = 80;
    u_out1.ready_pct        = 90;
    u_descriptors.valid_pct = 70;
    u_descriptors.send(0, half);
    wait_records(uverts_sent(0, half), 8000);

    u_out0.ready_pct        = 100;
    u_out1.ready_pct        = 100;
    u_descriptors.valid_pct = 100;
    records_before = records_received;
    u_descriptors.send(half, triangle_count - half);
    wait_traffic_done(4000);
    wait_cycles(200);
    check_complete();
    check_counters();

    uverts = uverts_sent(half, triangle_count - half);
    rate   = window_rate((records_before + 0.1 * uverts) / records_received,
                         (records_before + 0.9 * uverts) / records_received);
    bound  = (2 * 1000 * uverts) / (3 * 9 * (triangle_count - half));
    $display("FIGURE setup_bound_rate %0d", rate);
    if (rate < bound) begin
      fail($sformatf("free-running small triangles at %0d micro-vertices per 1000 cycles, below %0d", rate, bound));
    end
  endtask

  // The case's first triangles are lane probes, in groups of four alike. Each
  // group is sent to idle lanes, so that the scheduler gives one to every lane.
  task automatic test_special();
    logic [31:0] probe_count [1];
    int unsigned lanes_reached;
    bit [19:0]   id;

    $readmemh({"tests/cases/", case_name, "_probes.hex"}, probe_count);
    u_l1.latency_min  = 8;
    u_l1.latency_span = 24;
    for (int unsigned first = 0; first < probe_count[0]; first += 4) begin
      u_descriptors.send(first, 4);
      wait_records(records_received + uverts_sent(first, 4), 2000);
      lanes_reached = 0;
      for (int unsigned n = first; n < first + 4; n++) begin
        id = u_descriptors.beats[3 * n + 2][211:192];
        if (triangle_ring[id] >= 0) begin
          lanes_reached |= 1 << triangle_ring[id];
        end
      end
      if (lanes_reached != 4'b1111) begin
        fail($sformatf("probes %0d to %0d reached lanes %04b, not all four", first, first + 3, lanes_reached));
      end
    end
    u_descriptors.send(probe_count[0], triangle_count - probe_count[0]);
    wait_traffic_done(4000);
    wait_cycles(200);
    check_complete();
    check_counters();
    report_rate(0);
  endtask

  task automatic test_latency();
    u_l1.latency_min        = 40;
    u_l1.latency_span       = 360;
    u_l1.request_ready_pct  = 60;
    u_l1.return_valid_pct   = 70;
    u_out0.ready_pct        = 50;
    u_out0.stall_interval   = 900;
    u_out0.stall_length     = 400;
    u_out1.ready_pct        = 85;
    u_out1.stall_interval   = 300;
    u_out1.stall_length     = 300;
    u_descriptors.valid_pct = 80;
    run_stream(0);
  endtask

  //----------------------------------------------------------------------------
  // Core reset alone
  //----------------------------------------------------------------------------
  // The reset lasts 40 cycles against an L1 latency of at least 300, so reads
  // issued before it are still open at release and must never come back.
  task automatic test_reset_core();
    int unsigned     third;
    int unsigned     cancelled_before;
    logic [31:0]     status;
    longint unsigned start;

    third = triangle_count / 3;
    u_l1.latency_min  = 300;
    u_l1.latency_span = 200;
    u_out0.ready_pct  = 90;
    u_descriptors.send(0, third);

    // Registers of the other domains, which rst_n must leave alone
    u_axi.write_check(REG_HOLD_OFF, 32'd300, 4'b1111, OKAY);
    u_axi.write_check(REG_IRQ_ENABLE, 32'h1, 4'b1111, OKAY);
    sensor_write_check(SENSOR_DROOP_LIMIT, 16'h6B6B);

    // Mid-traffic, with the outputs then held off so that the lanes' output
    // queues are full, and with L1 reads open
    wait_records(100, 20000);
    u_out0.ready_pct = 0;
    u_out1.ready_pct = 0;
    wait_cycles(150);
    start = cycle;
    while (u_l1.outstanding() == 0) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        fail("no L1 read open before the core reset");
        break;
      end
    end
    cancelled_before = u_l1.reads_cancelled;
    $display("core reset at cycle %0d with %0d L1 reads open, %0d records in", cycle,
             u_l1.outstanding(), records_received);

    fork
      core_reset(40);
      begin
        wait_cycles(20);
        u_axi.read_value(REG_STATUS, status);
        if (status[1] !== 1'b1) begin
          fail($sformatf("STATUS %08h does not show CORE_RESET during rst_n", status));
        end
      end
    join
    if (u_l1.reads_cancelled == cancelled_before) begin
      fail("the core reset cancelled no L1 read, so the stale-return case was not reached");
    end

    // Traffic again from the first cycle after release
    u_out0.ready_pct = 100;
    u_out1.ready_pct = 100;
    u_descriptors.send(third, third);
    u_axi.read_check(REG_HOLD_OFF, 32'd300, 32'hFFFF, OKAY);
    u_axi.read_check(REG_IRQ_ENABLE, 32'h1, 32'h3, OKAY);
    sensor_read_check(SENSOR_DROOP_LIMIT, 16'h6B6B);
    u_axi.write_check(REG_HOLD_OFF, 32'd256, 4'b1111, OKAY);

    // Second reset while the output queues of all four lanes drain at one
    // record per cycle, so that every lane is loading its output register at
    // the reset edge. The outputs are held off first for longer than the L1
    // latency, so that every lane has filled its queue.
    wait_records(records_received - records_since_release + 20, 20000);
    u_out0.ready_pct = 0;
    u_out1.ready_pct = 0;
    wait_cycles(600);
    u_out0.ready_pct = 100;
    u_out1.ready_pct = 100;
    begin
      int unsigned lane_before [4][4];
      bit          draining;
      for (int step = 0; step < 40; step++) begin
        @(posedge clk);
        draining = 1;
        foreach (lane_records[lane]) begin
          lane_before[step % 4][lane] = lane_records[lane];
          if (step < 3 || lane_records[lane] - lane_before[(step + 1) % 4][lane] < 3) begin
            draining = 0;
          end
        end
        if (draining) begin
          break;
        end
      end
      if (!draining) begin
        fail("the four lanes never drained together before the second core reset");
      end
    end
    $display("second core reset at cycle %0d, %0d records since the first, %0d in the last 8 cycles", cycle,
             records_since_release, delivered_between(cycle - 7, cycle));
    core_reset(40);
    u_out0.ready_pct = 90;
    u_descriptors.send(2 * third, triangle_count - 2 * third);
    wait_traffic_done(4000);
    wait_cycles(200);
    check_complete();
    u_axi.read_check(REG_STATUS, 32'h0, 32'h7, OKAY);
    check_counters();

    // Stray return on an idle slot is dropped and counted
    u_axi.write_check(REG_IRQ_ENABLE, 32'h2, 4'b1111, OKAY);
    stray_return(8'h47);
    u_axi.read_check(REG_DROP_COUNT, expected_drops, '1, OKAY);
    u_axi.read_check(REG_IRQ_STATUS, 32'h2, 32'h3, OKAY);
    check_irq(1, "after a dropped L1 return");
    u_axi.write_check(REG_IRQ_STATUS, 32'h2, 4'b1111, OKAY);
    check_irq(0, "after clearing DROP");
    u_axi.read_check(REG_IRQ_STATUS, 32'h0, 32'h3, OKAY);
    check_counters();
    report_rate(0);
  endtask

  //----------------------------------------------------------------------------
  // AXI reset alone
  //----------------------------------------------------------------------------
  int unsigned phase_changes = 0;
  logic        phase_seen    = 0;

  always @(posedge clk) begin
    if (clk_axi_phase !== phase_seen) begin
      phase_changes++;
    end
    phase_seen <= clk_axi_phase;
  end

  // The AXI logic leaves reset at the fourth clk edge that sees axi_rst_n high
  // (C4). A waiting request is taken at the second rising clk_axi edge after
  // that, which is C8 when C4 is a clk_axi edge and C7 otherwise.
  task automatic check_first_accept(longint unsigned release_edge);
    longint unsigned edges;
    edges = u_axi.read_accept_edge - release_edge;
    $display("first read after axi_rst_n release taken at C%0d", edges + 1);
    if (edges < 6 || edges > 7) begin
      fail($sformatf("first read after axi_rst_n release taken at C%0d, not C7 or C8", edges + 1));
    end
  endtask

  // One sensor read cut by a short AXI reset, then a read of another sensor
  // register in the first clk_axi cycle after release. SLVERR is allowed while
  // the AXI side recovers, and the old answer never.
  task automatic sensor_read_across_reset(int delay, int old_index, int new_index,
                                          logic [15:0] old_value, logic [15:0] new_value);
    logic [31:0]     data;
    logic [1:0]      response;
    bit              completed;
    longint unsigned accept_cycle;
    int              tries;
    longint unsigned release_edge;

    // Odd delays release the reset one clk cycle later, at the other clk_axi phase
    fork
      u_axi.read(REG_SENSOR + 12'(4 * old_index), data, response, completed, accept_cycle);
      begin
        u_axi.wait_cycles(delay);
        #(period_ns * 0.29);
        axi_rst_n = 0;
        u_axi.wait_cycles(3);
        #(period_ns * (0.61 + delay % 2));
        axi_rst_n    = 1;
        release_edge = cycle + 1;
      end
    join
    if (completed) begin
      fail($sformatf("sensor read of register %0d ended before the AXI reset %0d cycles in, so the reset missed it",
                     old_index, delay));
    end

    u_axi.wait_drive_point();
    tries = 0;
    do begin
      u_axi.read(REG_SENSOR + 12'(4 * new_index), data, response, completed, accept_cycle);
      tries++;
      if (!completed) begin
        fail("sensor read after the AXI reset did not complete");
        return;
      end
      if (tries == 1) begin
        check_first_accept(release_edge);
      end
      if (response == OKAY && data !== {16'h0, new_value}) begin
        fail($sformatf("sensor register %0d read %08h after a short AXI reset, expected %04h%s",
                       new_index, data, new_value,
                       data[15:0] == old_value ? " (the answer of the cut access)" : ""));
      end

      // The reference side needs at least two clk_ref edges to echo the reset
      if (tries == 1 && response != SLVERR) begin
        fail("the first sensor read after a short AXI reset was not refused while the AXI side recovers");
      end
    end while (response == SLVERR && tries < 40);
    if (response != OKAY) begin
      fail($sformatf("sensor register %0d still answers %0d after %0d tries", new_index, response, tries));
    end
    $display("AXI reset %0d cycles into a sensor read: the next read took %0d tries", delay, tries);
  endtask

  task automatic test_reset_axi();
    logic [31:0]     data;
    logic [1:0]      response;
    bit              completed;
    longint unsigned accept_cycle;
    int unsigned     changes_before;
    longint unsigned release_edge;

    u_l1.latency_min  = 8;
    u_l1.latency_span = 40;
    u_descriptors.send(0, triangle_count);
    wait_records(50, 20000);

    // Registers of the AXI side return to their reset values
    u_axi.write_check(REG_HOLD_OFF, 32'h0000_0123, 4'b1111, OKAY);
    u_axi.write_check(REG_IRQ_ENABLE, 32'h3, 4'b1111, OKAY);

    // Reset in the middle of a register read
    fork
      u_axi.read(REG_UVERT_COUNT, data, response, completed, accept_cycle);
      begin
        u_axi.wait_cycles(1);
        #(period_ns * 0.37);
        axi_rst_n      = 0;
        changes_before = phase_changes;
        u_axi.wait_cycles(12);
        if (phase_changes - changes_before < 20) begin
          fail($sformatf("clk_axi_phase changed %0d times in 12 clk_axi cycles of axi_rst_n",
                         phase_changes - changes_before));
        end
        #(period_ns * 0.83);
        axi_rst_n = 1;
        release_edge = cycle + 1;
      end
    join
    if (completed) begin
      fail("a read spanning axi_rst_n completed");
    end

    // Access in the first clk_axi cycle after release
    u_axi.wait_drive_point();
    u_axi.read_check(REG_ID, ID_VALUE, '1, OKAY);
    check_first_accept(release_edge);
    u_axi.read_check(REG_HOLD_OFF, 32'd256, 32'hFFFF, OKAY);
    u_axi.read_check(REG_IRQ_ENABLE, 32'h0, 32'h3, OKAY);

    // Short resets inside sensor accesses
    sensor_stimulus_pkg::temperature = 16'h1357;
    sensor_stimulus_pkg::droop       = 16'h2468;
    u_axi.wait_cycles(20);
    sensor_read_across_reset(1, SENSOR_TEMP, SENSOR_DROOP, 16'h1357, 16'h2468);
    sensor_read_across_reset(4, SENSOR_DROOP, SENSOR_TEMP, 16'h2468, 16'h1357);
    sensor_read_across_reset(9, SENSOR_TEMP, SENSOR_DROOP, 16'h1357, 16'h2468);
    sensor_read_across_reset(15, SENSOR_DROOP, SENSOR_TEMP, 16'h2468, 16'h1357);
    sensor_read_across_reset(22, SENSOR_TEMP, SENSOR_DROOP, 16'h1357, 16'h2468);

    // A write cut by a reset leaves the old or the new value
    sensor_write_check(SENSOR_TEMP_LIMIT, 16'h0F0F);
    fork
      u_axi.write(REG_SENSOR + 12'(4 * SENSOR_TEMP_LIMIT), 32'h0000_7070, 4'b1111, 0,
                  response, completed, accept_cycle);
      begin
        u_axi.wait_cycles(3);
        #(period_ns * 0.52);
        axi_rst_n = 0;
        u_axi.wait_cycles(2);
        #(period_ns * 0.19);
        axi_rst_n = 1;
      end
    join
    u_axi.wait_drive_point();
    begin
      int tries;
      tries = 0;
      do begin
        u_axi.read(REG_SENSOR + 12'(4 * SENSOR_TEMP_LIMIT), data, response, completed, accept_cycle);
        tries++;
      end while (completed && response == SLVERR && tries < 40);
      if (!completed || response != OKAY || (data !== 32'h0F0F && data !== 32'h7070)) begin
        fail($sformatf("TEMP_LIMIT after a write cut by axi_rst_n: completed %0d response %0d data %08h",
                       completed, response, data));
      end
    end
    sensor_write_check(SENSOR_TEMP_LIMIT, 16'h3C3C);
    sensor_read_check(SENSOR_TEMP_LIMIT, 16'h3C3C);

    // Core traffic never noticed
    wait_traffic_done(4000);
    wait_cycles(200);
    check_complete();
    check_counters();
    report_rate(0);
  endtask

  //----------------------------------------------------------------------------
  // Reference reset alone
  //----------------------------------------------------------------------------
  task automatic test_reset_ref();
    logic [31:0]     data;
    logic [1:0]      response;
    bit              completed;
    longint unsigned accept_cycle;
    int              tries;

    u_l1.latency_min  = 8;
    u_l1.latency_span = 40;
    u_descriptors.send(0, triangle_count);
    sensor_stimulus_pkg::temperature = 16'h0BCD;
    sensor_stimulus_pkg::droop       = 16'h0456;

    sensor_read_check(SENSOR_TEMP, 16'h0BCD);
    sensor_write_check(SENSOR_TEMP_LIMIT, 16'h0A0B);
    sensor_read_check(SENSOR_TEMP_LIMIT, 16'h0A0B);
    u_axi.write_check(REG_HOLD_OFF, 32'd320, 4'b1111, OKAY);

    // Reset during an access: it must end, with the right data or SLVERR
    fork
      u_axi.read(REG_SENSOR + 12'(4 * SENSOR_DROOP), data, response, completed, accept_cycle);
      begin
        u_axi.wait_cycles(2);
        #(period_ns * 0.71);
        ref_rst_n = 0;
      end
    join
    if (!completed) begin
      fail("sensor read under ref_rst_n did not complete");
    end else if (response == OKAY && data !== 32'h0456) begin
      fail($sformatf("sensor read under ref_rst_n returned %08h", data));
    end else begin
      $display("sensor read cut by ref_rst_n answered %s", response == OKAY ? "OKAY" : "SLVERR");
    end

    // While the reference side is in reset
    u_axi.wait_cycles(30);
    u_axi.read_check(REG_SENSOR + 12'(4 * SENSOR_TEMP), 32'h0, 32'h0, SLVERR);
    u_axi.write_check(REG_SENSOR + 12'(4 * SENSOR_CONFIG), 32'h0000_0011, 4'b1111, SLVERR);
    u_axi.read_check(REG_STATUS, 32'h4, 32'h6, OKAY);
    u_axi.read_check(REG_ID, ID_VALUE, '1, OKAY);
    u_axi.wait_cycles(150);
    u_axi.read_check(REG_SENSOR + 12'(4 * SENSOR_DROOP), 32'h0, 32'h0, SLVERR);

    // Release, then access at once
    #(period_ns * 0.44);
    ref_rst_n = 1;
    u_axi.wait_drive_point();
    tries = 0;
    do begin
      u_axi.read(REG_SENSOR + 12'(4 * SENSOR_DROOP), data, response, completed, accept_cycle);
      tries++;
      if (completed && response == OKAY && data !== 32'h0456) begin
        fail($sformatf("DROOP read %08h right after ref_rst_n release, expected 0456", data));
      end
      if (tries == 1 && response != SLVERR) begin
        fail("the first sensor read after ref_rst_n release was not refused, though the reference side is still in reset");
      end
    end while (completed && response == SLVERR && tries < 40);
    if (!completed || response != OKAY) begin
      fail($sformatf("sensor window still fails %0d accesses after ref_rst_n release", tries));
    end
    $display("reference reset released: the first sensor read took %0d tries", tries);
    sensor_write_check(SENSOR_CONFIG, 16'h0033);
    sensor_read_check(SENSOR_CONFIG, 16'h0033);
    sensor_read_check(SENSOR_TEMP, 16'h0BCD);
    sensor_read_check(SENSOR_TEMP_LIMIT, 16'h0A0B);
    u_axi.read_check(REG_STATUS, 32'h0, 32'h6, OKAY);
    u_axi.read_check(REG_HOLD_OFF, 32'd320, 32'hFFFF, OKAY);

    // Write cut by the reset, two clk_axi cycles in and long before the
    // sensor could answer: SLVERR, and the old or the new value remains
    fork
      u_axi.write(REG_SENSOR + 12'(4 * SENSOR_TEMP_LIMIT), 32'h0000_0C0D, 4'b1111, 0,
                  response, completed, accept_cycle);
      begin
        u_axi.wait_cycles(2);
        #(period_ns * 0.36);
        ref_rst_n = 0;
      end
    join
    if (!completed || response != SLVERR) begin
      fail($sformatf("sensor write cut by ref_rst_n: completed %0d response %0d, expected SLVERR",
                     completed, response));
    end
    u_axi.wait_cycles(40);
    #(period_ns * 0.58);
    ref_rst_n = 1;
    u_axi.wait_drive_point();
    tries = 0;
    do begin
      u_axi.read(REG_SENSOR + 12'(4 * SENSOR_TEMP_LIMIT), data, response, completed, accept_cycle);
      tries++;
    end while (completed && response == SLVERR && tries < 40);
    if (!completed || response != OKAY || (data !== 32'h0A0B && data !== 32'h0C0D)) begin
      fail($sformatf("TEMP_LIMIT after a write cut by ref_rst_n: completed %0d response %0d data %08h",
                     completed, response, data));
    end

    wait_traffic_done(4000);
    wait_cycles(200);
    check_complete();
    check_counters();
    report_rate(0);
  endtask

  //----------------------------------------------------------------------------
  // Droop alarm
  //----------------------------------------------------------------------------
  // Issue is not a port, so it is judged at the outputs, where the pipe adds a
  // fixed latency. Let E be the first clk edge after an alarm rises and F the
  // first after it falls. A micro-vertex issued at edge E+3 or later breaks the
  // four-cycle rule. Two checks follow.
  //
  // Bound: issue follows the L1 return of the record's offset line, so the pipe
  // latency is below the smallest return-to-output latency seen (latency_min).
  // No record may be delivered from edge E+3+latency_min until F+HOLD_OFF,
  // before which the hold-off cannot end.
  //
  // Gap: by the specification's edge chain, issue stops at E+2 and restarts at
  // max(F, E+2)+HOLD_OFF+3, and the output gap spans exactly those edges. A gap
  // one short means issue stopped an edge late. A design late by the same number
  // of edges at both ends keeps the gap, and only the bound sees it.
  longint unsigned pulse_edge      [$];
  longint unsigned pulse_fall_edge [$];
  int unsigned     pulse_hold_off  [$];

  task automatic alarm_pulse(real offset_ns, real width_ns);
    @(posedge clk);
    pulse_edge.push_back(cycle + 1);
    pulse_hold_off.push_back(hold_off);
    #(offset_ns);
    sensor_stimulus_pkg::alarm = 1;
    #(width_ns);
    sensor_stimulus_pkg::alarm = 0;
    pulse_fall_edge.push_back(cycle + 1);
    expected_alarms++;
  endtask

  task automatic test_alarm();
    real         offsets [7] = '{0.001, 0.100, 0.250, 0.357, 0.500, 0.650, 0.712};
    logic [31:0] status;

    u_l1.latency_min  = 16;
    u_l1.latency_span = 16;
    u_descriptors.send(0, triangle_count);
    wait_records(1500, 20000);

    // Short pulses at several phases, each after the last hold-off ended
    foreach (offsets[n]) begin
      alarm_pulse(offsets[n] * period_ns / 0.714, 0.1);
      if (n == 0) begin
        u_axi.read_value(REG_STATUS, status);
        if (status[0] !== 1'b1) begin
          fail($sformatf("STATUS %08h does not show HOLD during the hold-off", status));
        end
      end
      wait_cycles(hold_off + 160);
    end

    // A new HOLD_OFF applies from the next alarm
    u_axi.write_check(REG_HOLD_OFF, 32'd150, 4'b1111, OKAY);
    hold_off = 150;
    alarm_pulse(0.3 * period_ns, 0.1);
    wait_cycles(hold_off + 160);

    // Long alarm
    @(posedge clk);
    pulse_edge.push_back(cycle + 1);
    pulse_hold_off.push_back(hold_off);
    #(period_ns * 0.3);
    sensor_stimulus_pkg::alarm = 1;
    expected_alarms++;
    u_axi.read_check(REG_SENSOR + 12'(4 * SENSOR_STATUS), 32'h1, 32'h1, OKAY);
    wait_cycles(300);
    #(period_ns * 0.55);
    sensor_stimulus_pkg::alarm = 0;
    pulse_fall_edge.push_back(cycle + 1);
    wait_cycles(hold_off + 160);

    wait_traffic_done(4000);
    wait_cycles(200);
    check_complete();
    check_counters();
    u_axi.read_check(REG_IRQ_STATUS, 32'h1, 32'h1, OKAY);
    check_alarm_pulses();
    report_rate(0);

    // Test mode blocks the catch flop's asynchronous set
    test_mode = 1;
    wait_cycles(8);
    #(period_ns * 0.4);
    sensor_stimulus_pkg::alarm = 1;
    #0.1;
    sensor_stimulus_pkg::alarm = 0;
    wait_cycles(8);
    u_axi.read_check(REG_STATUS, 32'h0, 32'h1, OKAY);
    test_mode = 0;
    wait_cycles(8);
    check_counters();
  endtask

  task automatic check_alarm_pulses();
    longint unsigned first_forbidden;
    longint unsigned hold_end;
    longint unsigned last_before;
    longint unsigned resumed;
    longint unsigned gap_edges;
    longint unsigned expected_edges;
    $display("FIGURE alarm_latency_bound %0d", latency_min);
    if (latency_min > 1000) begin
      fail("no input-to-output latency was measured");
      return;
    end
    foreach (pulse_edge[n]) begin
      first_forbidden = pulse_edge[n] + 3 + latency_min;
      hold_end        = pulse_fall_edge[n] + pulse_hold_off[n];
      if (delivered_between(pulse_edge[n] > 16 ? pulse_edge[n] - 16 : 0, pulse_edge[n]) == 0) begin
        fail($sformatf("alarm %0d at edge %0d met an idle output, so it proves nothing", n, pulse_edge[n]));
      end
      if (delivered_between(first_forbidden, hold_end) != 0) begin
        fail($sformatf("alarm %0d at edge %0d: %0d records delivered in edges %0d to %0d, issued after the fourth cycle",
                       n, pulse_edge[n], delivered_between(first_forbidden, hold_end), first_forbidden, hold_end));
      end
      last_before = last_delivery_before(first_forbidden);
      resumed     = first_delivery_from(first_forbidden);
      if (resumed == 0 || resumed > hold_end + latency_min + 32) begin
        fail($sformatf("alarm %0d at edge %0d: output resumed at edge %0d, hold-off ends near %0d",
                       n, pulse_edge[n], resumed, hold_end));
        continue;
      end

      // With LANE_CYCLES = 2 issue slots come every other edge, so the gap may be
      // one edge short. A lane without an offset word at either end of the hold
      // widens the gap, so only a wide excess counts as a late release.
      gap_edges      = resumed - last_before - 1;
      expected_edges = (pulse_fall_edge[n] > pulse_edge[n] + 2 ? pulse_fall_edge[n] : pulse_edge[n] + 2)
                       + pulse_hold_off[n] + 3 - pulse_edge[n] - 2;
      $display("alarm %0d: edge %0d, last record before the hold at edge %0d, resumed at edge %0d, gap %0d edges, %0d expected",
               n, pulse_edge[n], last_before, resumed, gap_edges, expected_edges);
      if (gap_edges + lane_cycles - 1 < expected_edges) begin
        fail($sformatf("alarm %0d at edge %0d: output gap of %0d edges, %0d expected, so issue stopped late or resumed early",
                       n, pulse_edge[n], gap_edges, expected_edges));
      end else if (gap_edges > expected_edges + 2 + 2 * lane_cycles) begin
        fail($sformatf("alarm %0d at edge %0d: output gap of %0d edges, %0d expected, so the hold-off ended late",
                       n, pulse_edge[n], gap_edges, expected_edges));
      end
    end
  endtask

  function automatic longint unsigned last_delivery_before(longint unsigned limit);
    longint unsigned last;
    last = 0;
    foreach (delivery_cycle[n]) begin
      if (delivery_cycle[n] < limit) begin
        last = delivery_cycle[n];
      end
    end
    return last;
  endfunction

  //----------------------------------------------------------------------------
  // Register map
  //----------------------------------------------------------------------------
  task automatic same_cycle_access(logic [11:0] address, logic [31:0] old_value, logic [31:0] new_value,
                                   logic [31:0] mask);
    logic [31:0]     data;
    logic [1:0]      read_response;
    logic [1:0]      write_response;
    bit              read_done;
    bit              write_done;
    longint unsigned read_cycle;
    longint unsigned write_cycle;

    u_axi.wait_drive_point();
    fork
      u_axi.write(address, new_value, 4'b1111, 0, write_response, write_done, write_cycle);
      u_axi.read(address, data, read_response, read_done, read_cycle);
    join
    if (!read_done || !write_done || read_response != OKAY || write_response != OKAY) begin
      fail($sformatf("read and write of %03h together failed", address));
    end else if (read_cycle == write_cycle && (data & mask) !== (old_value & mask)) begin
      fail($sformatf("read of %03h taken with a write returned %08h, expected the old %08h",
                     address, data, old_value));
    end else if (read_cycle < write_cycle && (data & mask) !== (old_value & mask)) begin
      fail($sformatf("read of %03h taken before a write returned %08h, expected %08h", address, data, old_value));
    end else if (read_cycle > write_cycle && (data & mask) !== (new_value & mask)) begin
      fail($sformatf("read of %03h taken after a write returned %08h, expected %08h", address, data, new_value));
    end
    if (read_cycle != write_cycle) begin
      $display("note: read of %03h taken in clk_axi cycle %0d, write in %0d", address, read_cycle, write_cycle);
    end
    u_axi.read_check(address, new_value, mask, OKAY);
  endtask

  // The later of a sensor read and write of TEMP_LIMIT starts delay cycles after
  // the earlier, and the read sees the value from before the write only if it
  // came first.
  task automatic staggered_access(bit read_first, int unsigned delay, logic [15:0] old_value,
                                  logic [15:0] new_value);
    logic [31:0]     data;
    logic [1:0]      read_response;
    logic [1:0]      write_response;
    bit              read_done;
    bit              write_done;
    longint unsigned read_cycle;
    longint unsigned write_cycle;
    logic [11:0]     address;

    address = REG_SENSOR + 12'(4 * SENSOR_TEMP_LIMIT);
    u_axi.wait_drive_point();
    fork
      begin
        if (!read_first) begin
          repeat (delay) begin
            u_axi.wait_drive_point();
          end
        end
        u_axi.read(address, data, read_response, read_done, read_cycle);
      end
      begin
        if (read_first) begin
          repeat (delay) begin
            u_axi.wait_drive_point();
          end
        end
        u_axi.write(address, {16'h0, new_value}, 4'b1111, 0, write_response, write_done, write_cycle);
      end
    join
    if (!read_done || !write_done || read_response != OKAY || write_response != OKAY) begin
      fail($sformatf("staggered sensor read and write (read first %0d, delay %0d) failed", read_first, delay));
    end else if (data !== {16'h0, read_first ? old_value : new_value}) begin
      fail($sformatf("sensor read %s a write %0d cycles %s returned %08h (read taken in clk_axi cycle %0d, write in %0d)",
                     read_first ? "ahead of" : "behind", delay, read_first ? "later" : "earlier", data,
                     read_cycle, write_cycle));
    end
    sensor_read_check(SENSOR_TEMP_LIMIT, new_value);
  endtask

  task automatic test_registers();
    logic [1:0]      response;
    bit              completed;
    longint unsigned accept_cycle;
    logic [11:0]     unmapped [6] = '{12'h024, 12'h02C, 12'h0FC, 12'h140, 12'h800, 12'hFFC};

    // Responses are held off at random, so their valid must wait
    u_axi.response_ready_pct = 60;

    // Reset values, reserved bits included
    u_axi.read_check(REG_ID, ID_VALUE, '1, OKAY);
    u_axi.read_check(REG_STATUS, 32'h0, '1, OKAY);
    u_axi.read_check(REG_IRQ_STATUS, 32'h0, '1, OKAY);
    u_axi.read_check(REG_IRQ_ENABLE, 32'h0, '1, OKAY);
    u_axi.read_check(REG_HOLD_OFF, 32'd256, '1, OKAY);
    u_axi.read_check(REG_DROP_COUNT, 32'h0, '1, OKAY);
    u_axi.read_check(REG_ALARM_COUNT, 32'h0, '1, OKAY);
    u_axi.read_check(REG_UVERT_COUNT, 32'h0, '1, OKAY);
    u_axi.read_check(REG_TRI_COUNT, 32'h0, '1, OKAY);
    check_irq(0, "after reset");

    // Byte strobes on HOLD_OFF
    u_axi.write_check(REG_HOLD_OFF, 32'hFFFF_ABCD, 4'b1111, OKAY);
    u_axi.read_check(REG_HOLD_OFF, 32'h0000_ABCD, '1, OKAY);
    u_axi.write_check(REG_HOLD_OFF, 32'h0000_0012, 4'b0001, OKAY);
    u_axi.read_check(REG_HOLD_OFF, 32'h0000_AB12, 32'hFFFF, OKAY);
    u_axi.write_check(REG_HOLD_OFF, 32'h0000_3400, 4'b0010, OKAY);
    u_axi.read_check(REG_HOLD_OFF, 32'h0000_3412, 32'hFFFF, OKAY);
    u_axi.write_check(REG_HOLD_OFF, 32'h5656_5656, 4'b0000, OKAY);
    u_axi.read_check(REG_HOLD_OFF, 32'h0000_3412, 32'hFFFF, OKAY);
    u_axi.write_check(REG_HOLD_OFF, 32'h7777_0000, 4'b1100, OKAY);
    u_axi.read_check(REG_HOLD_OFF, 32'h0000_3412, 32'hFFFF, OKAY);

    // Address and data on separate cycles
    u_axi.write(REG_HOLD_OFF, 32'h0000_0100, 4'b1111, 3, response, completed, accept_cycle);
    if (!completed || response != OKAY) begin
      fail("write with data three cycles after the address failed");
    end
    u_axi.read_check(REG_HOLD_OFF, 32'd256, 32'hFFFF, OKAY);

    // IRQ_ENABLE
    u_axi.write_check(REG_IRQ_ENABLE, 32'hFFFF_FFFE, 4'b1111, OKAY);
    u_axi.read_check(REG_IRQ_ENABLE, 32'h2, '1, OKAY);
    u_axi.write_check(REG_IRQ_ENABLE, 32'h0000_0001, 4'b0000, OKAY);
    u_axi.read_check(REG_IRQ_ENABLE, 32'h2, 32'h3, OKAY);
    u_axi.write_check(REG_IRQ_ENABLE, 32'h0, 4'b1111, OKAY);

    // Read-only registers answer OKAY and ignore writes
    u_axi.write_check(REG_ID, 32'h0, 4'b1111, OKAY);
    u_axi.read_check(REG_ID, ID_VALUE, '1, OKAY);
    u_axi.write_check(REG_UVERT_COUNT, 32'h1234_5678, 4'b1111, OKAY);
    u_axi.read_check(REG_UVERT_COUNT, 32'h0, '1, OKAY);
    u_axi.write_check(REG_DROP_COUNT, 32'h0000_0077, 4'b1111, OKAY);
    u_axi.read_check(REG_DROP_COUNT, 32'h0, '1, OKAY);
    u_axi.write_check(REG_IRQ_STATUS, 32'h3, 4'b1111, OKAY);
    u_axi.read_check(REG_IRQ_STATUS, 32'h0, '1, OKAY);

    // Address bits 1:0 are ignored
    u_axi.read_check(REG_ID + 12'h3, ID_VALUE, '1, OKAY);
    u_axi.write_check(REG_HOLD_OFF + 12'h2, 32'h0000_0155, 4'b1111, OKAY);
    u_axi.read_check(REG_HOLD_OFF + 12'h1, 32'h0000_0155, '1, OKAY);
    u_axi.write_check(REG_HOLD_OFF, 32'd256, 4'b1111, OKAY);

    // Unmapped addresses
    foreach (unmapped[n]) begin
      u_axi.read_check(unmapped[n], 32'h0, '1, SLVERR);
    end
    u_axi.write_check(12'h024, 32'h1, 4'b1111, SLVERR);
    u_axi.write_check(12'h140, 32'h1, 4'b1111, SLVERR);

    // Read and write of one register in one cycle
    same_cycle_access(REG_HOLD_OFF, 32'd256, 32'h0000_0200, 32'hFFFF);
    same_cycle_access(REG_IRQ_ENABLE, 32'h0, 32'h1, 32'h3);
    u_axi.write_check(REG_HOLD_OFF, 32'd256, 4'b1111, OKAY);

    // Sensor window
    sensor_read_check(SENSOR_TEMP, sensor_stimulus_pkg::temperature);
    sensor_read_check(SENSOR_DROOP, sensor_stimulus_pkg::droop);
    sensor_write_check(SENSOR_TEMP_LIMIT, 16'h5A5A);
    sensor_write_check(SENSOR_DROOP_LIMIT, 16'hA5A5);
    sensor_write_check(SENSOR_CONFIG, 16'h00F1);
    sensor_read_check(SENSOR_TEMP_LIMIT, 16'h5A5A);
    sensor_read_check(SENSOR_DROOP_LIMIT, 16'hA5A5);
    sensor_read_check(SENSOR_CONFIG, 16'h00F1);
    sensor_read_check(SENSOR_STATUS, 16'h0000);
    u_axi.write(REG_SENSOR + 12'(4 * SENSOR_TEMP), 32'h0000_FFFF, 4'b1111, 0, response, completed, accept_cycle);
    sensor_read_check(SENSOR_TEMP, sensor_stimulus_pkg::temperature);

    // Sensor writes need both low strobes: none is ignored, one is refused
    u_axi.write_check(REG_SENSOR + 12'(4 * SENSOR_CONFIG), 32'h0000_0E0E, 4'b1100, OKAY);
    u_axi.write_check(REG_SENSOR + 12'(4 * SENSOR_CONFIG), 32'h0000_0E0E, 4'b0001, SLVERR);
    u_axi.write_check(REG_SENSOR + 12'(4 * SENSOR_CONFIG), 32'h0000_0E0E, 4'b0010, SLVERR);
    sensor_read_check(SENSOR_CONFIG, 16'h00F1);
    u_axi.write_check(REG_SENSOR + 12'(4 * SENSOR_CONFIG), 32'h0000_0E0E, 4'b0011, OKAY);
    sensor_read_check(SENSOR_CONFIG, 16'h0E0E);
    sensor_write_check(6, 16'hBEEF);
    sensor_read_check(6, 16'h0000);
    sensor_read_check(15, 16'h0000);
    same_cycle_access(REG_SENSOR + 12'(4 * SENSOR_TEMP_LIMIT), 32'h5A5A, 32'h0000_1E1E, 32'hFFFF_FFFF);

    // A second sensor access waits until the first is answered
    staggered_access(1, 1, 16'h1E1E, 16'h2D2D);
    staggered_access(1, 2, 16'h2D2D, 16'h3C3C);
    staggered_access(0, 1, 16'h3C3C, 16'h4B4B);
    staggered_access(0, 2, 16'h4B4B, 16'h5A5A);

    // Counters after traffic
    u_l1.latency_min  = 8;
    u_l1.latency_span = 40;
    u_descriptors.send(0, triangle_count);
    wait_traffic_done(4000);
    wait_cycles(200);
    check_complete();
    check_counters();

    // DROP interrupt, enabled
    u_axi.write_check(REG_IRQ_ENABLE, 32'h2, 4'b1111, OKAY);
    stray_return(8'h05);
    u_axi.read_check(REG_IRQ_STATUS, 32'h2, 32'h3, OKAY);
    check_irq(1, "with DROP pending and enabled");
    u_axi.write_check(REG_IRQ_STATUS, 32'h1, 4'b1111, OKAY);
    u_axi.read_check(REG_IRQ_STATUS, 32'h2, 32'h3, OKAY);
    u_axi.write_check(REG_IRQ_STATUS, 32'h2, 4'b1111, OKAY);
    u_axi.read_check(REG_IRQ_STATUS, 32'h0, 32'h3, OKAY);
    check_irq(0, "after clearing DROP");

    // ALARM interrupt, masked then enabled
    u_axi.write_check(REG_IRQ_ENABLE, 32'h2, 4'b1111, OKAY);
    alarm_pulse(0.2 * period_ns, 0.1);
    u_axi.read_check(REG_STATUS, 32'h1, 32'h1, OKAY);
    u_axi.read_check(REG_IRQ_STATUS, 32'h1, 32'h3, OKAY);
    check_irq(0, "with ALARM pending but masked");
    u_axi.write_check(REG_IRQ_ENABLE, 32'h1, 4'b1111, OKAY);
    check_irq(1, "with ALARM pending and enabled");
    wait_cycles(hold_off + 16);
    u_axi.read_check(REG_STATUS, 32'h0, 32'h1, OKAY);
    u_axi.write_check(REG_IRQ_STATUS, 32'h1, 4'b1111, OKAY);
    check_irq(0, "after clearing ALARM");
    check_counters();
  endtask

  //----------------------------------------------------------------------------
  // L1 returns
  //----------------------------------------------------------------------------
  // The case ends with LATE_TRIANGLES level-3 triangles, which are sent one at
  // a time once the rate traffic has drained. +part=rate or +part=stale judges
  // one part alone (the request spacing goes with the rate), and
  // +variant=mixed takes levels 3 to 6 and a random, reordered L1 latency of
  // 20 to 80 cycles.
  localparam int LATE_TRIANGLES = 2;

  task automatic burst_rate(bit assert_bound);
    longint unsigned first;
    longint unsigned last;
    int unsigned     records;
    real             rate;

    all_lanes_window(first, last);
    if (last <= first) begin
      fail("no window in which all four lanes deliver");
      return;
    end
    records = delivered_between(first + 1, last);
    rate    = 1000.0 * records / (last - first);
    $display("all four lanes deliver from cycle %0d to %0d: %0d records in %0d cycles, %0.1f per 1000 cycles",
             first, last, records, last - first, rate);
    for (int lane = 0; lane < 4; lane++) begin
      int unsigned     lane_records_in;
      longint unsigned longest_gap;
      longint unsigned gap_end;
      lane_in_window(lane, first, last, lane_records_in, longest_gap, gap_end);
      $display("lane %0d: %0d records, longest gap %0d cycles, to cycle %0d", lane, lane_records_in, longest_gap,
               gap_end);
    end
    $display("FIGURE burst_uverts_per_kcycle %0d", int'(rate));
    if (assert_bound && int'(rate) < 2000) begin
      fail($sformatf("rate %0.1f micro-vertices per 1000 cycles with all four lanes busy is below 2000", rate));
    end
  endtask

  // Every lane is idle, so the triangle goes to lane 0, and its first line to
  // that lane's next ring slot. The stray returns on that slot come in every
  // cycle until its request shows and at the edge that takes it (ahead), or
  // while the request waits with l1_req_ready low. Each must be dropped and
  // counted, and the records must come from the line returned later.
  task automatic stray_on_next_slot(int unsigned triangle, bit ahead);
    string           name;
    bit [7:0]        tag;
    int unsigned     errors_before;
    int unsigned     strays_before;
    int unsigned     beats_before;
    longint unsigned start;

    name          = ahead ? "ahead of the request" : "while the request waits";
    errors_before = error_count;
    strays_before = u_l1.stray_returns;
    if (ring_next_slot[0] < 0) begin
      fail("lane 0 has fetched nothing, so its next slot is unknown");
      return;
    end
    tag = {2'd0, 6'(ring_next_slot[0])};
    u_l1.stray_tag = tag;

    if (ahead) begin
      beats_before     = u_out0.beats_received + u_out1.beats_received;
      u_l1.stray_ahead = 1;
      wait_cycles(16);
      if (u_out0.beats_received + u_out1.beats_received != beats_before) begin
        fail("an output beat left during stray returns with every lane idle");
      end
    end else begin
      u_l1.stray_held = 3;
    end

    u_descriptors.send(triangle, 1);
    start = cycle;
    while (u_l1.stray_ahead || u_l1.stray_held > 0) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("no request for slot %02h in 2000 cycles", tag));
        u_l1.stray_ahead = 0;
        u_l1.stray_held  = 0;
      end
    end
    wait_records(records_received + uverts_sent(triangle, 1), 4000);
    wait_cycles(50);

    expected_drops += u_l1.stray_returns - strays_before;
    check_counters();
    u_axi.read_check(REG_IRQ_STATUS, 32'h2, 32'h2, OKAY);
    u_axi.write_check(REG_IRQ_STATUS, 32'h2, 4'b1111, OKAY);
    u_axi.read_check(REG_IRQ_STATUS, 32'h0, 32'h2, OKAY);
    $display("stray returns %s on slot %02h: %0d sent, %0d errors", name, tag, u_l1.stray_returns - strays_before,
             error_count - errors_before);
    if (error_count != errors_before) begin
      fail($sformatf("stray returns %s on slot %02h: %0d errors", name, tag, error_count - errors_before));
    end
  endtask

  task automatic test_l1_returns();
    int unsigned traffic;

    // The model presents a read at the edge after it falls due, so a setting
    // of 299 gives 300 cycles from the request's transfer to the return's.
    if (variant == "mixed") begin
      u_l1.latency_min  = 19;
      u_l1.latency_span = 60;
    end else begin
      u_l1.latency_min  = 299;
      u_l1.latency_span = 0;
      u_l1.reorder      = 0;
    end
    u_l1.check_spacing = part != "stale";
    traffic = triangle_count - LATE_TRIANGLES;
    u_descriptors.send(0, traffic);
    wait_records(uverts_sent(0, traffic), 40000);
    wait_cycles(200);
    check_counters();
    burst_rate(part != "stale");

    u_l1.latency_min  = 20;
    u_l1.latency_span = 20;
    u_l1.reorder      = 1;
    if (part != "rate") begin
      stray_on_next_slot(traffic, 1);
      stray_on_next_slot(traffic + 1, 0);
    end else begin
      u_descriptors.send(traffic, LATE_TRIANGLES);
    end
    wait_traffic_done(4000);
    wait_cycles(200);
    check_complete();
    check_counters();
  endtask

  //----------------------------------------------------------------------------
  // Watchdog
  //----------------------------------------------------------------------------
  initial begin
    #1;
    wait (cycle >= max_cycles);
    fail($sformatf("watchdog: the run passed %0d cycles", max_cycles));
    finish_run();
  end

  task automatic finish_run();
    if (triangle_count >= 4) begin
      check_lanes_used();
    end
    $display("FIGURE cycles %0d", cycle);
    $display("records %0d of %0d expected, L1 reads %0d, returns %0d, cancelled %0d",
             records_received, records_expected, u_l1.requests_accepted, u_l1.returns_done,
             u_l1.reads_cancelled);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s, first: %s", error_count, test_name, first_error);
    end
    $finish;
  endtask

  //----------------------------------------------------------------------------
  // Sequence
  //----------------------------------------------------------------------------
  initial begin
    #0.5;
    case (test_name)
      "workload":   case_name = "workload";
      "level6":     case_name = "level6";
      "small":      case_name = "small";
      "special":    case_name = "special";
      "latency":    case_name = "latency";
      "reset_core": case_name = "reset";
      "reset_axi":  case_name = "small";
      "reset_ref":  case_name = "small";
      "alarm":      case_name = "level6";
      "registers":  case_name = "small";
      "l1_returns": case_name = variant == "mixed" ? "burst_mixed" : "burst";
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("test %s, case %s, clk period %0.3f ns, LANE_CYCLES %0d, seed %0d", test_name, case_name,
             period_ns, lane_cycles, seed);
    load_case(case_name);

    power_on_reset();
    if (error_count == 0) begin
      case (test_name)
        "workload":   test_workload();
        "level6":     test_level6();
        "small":      test_small();
        "special":    test_special();
        "latency":    test_latency();
        "reset_core": test_reset_core();
        "reset_axi":  test_reset_axi();
        "reset_ref":  test_reset_ref();
        "alarm":      test_alarm();
        "registers":  test_registers();
        "l1_returns": test_l1_returns();
        default: ;
      endcase
    end
    finish_run();
  end

endmodule
