//------------------------------------------------------------------------------
// top_check_tb.sv  Checks of the top's own logic
//------------------------------------------------------------------------------
`timescale 1ns/1ps

module top_check_tb;

  localparam realtime CLK_HALF = 0.357;
  localparam realtime REF_HALF = 5.0;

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

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  //----------------------------------------------------------------------------
  // Design under test
  //----------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         clk_ref = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         ref_rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic         desc_last = 1'b0;
  logic [255:0] desc_data = '0;
  logic         l1_req_valid;
  logic         l1_req_ready = 1'b1;
  logic [33:0]  l1_req_addr;
  logic [7:0]   l1_req_tag;
  logic         l1_rsp_valid = 1'b0;
  logic         l1_rsp_ready;
  logic [7:0]   l1_rsp_tag = '0;
  logic [511:0] l1_rsp_data = '0;
  logic         out0_valid;
  logic         out0_ready = 1'b1;
  logic [3:0]   out0_keep;
  logic [511:0] out0_data;
  logic         out1_valid;
  logic         out1_ready = 1'b1;
  logic [3:0]   out1_keep;
  logic [511:0] out1_data;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [1:0]   axi_rresp;
  logic [31:0]  axi_rdata;
  logic         axi_irq;
  logic         clk_axi_phase;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  brent_vde dut (.*);

  logic clk_axi;

  assign clk_axi = dut.clk_axi;

  //----------------------------------------------------------------------------
  // Clocks
  //----------------------------------------------------------------------------
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(1.234);
    forever #(REF_HALF) clk_ref = ~clk_ref;
  end

  longint unsigned cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  //----------------------------------------------------------------------------
  // Reporting
  //----------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 50) begin
      $display("FAIL at %0t: %s", $realtime, message);
    end
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      fail($sformatf("%s: %08h, expected %08h", what, seen, expected));
    end
  endtask

  //----------------------------------------------------------------------------
  // AXI4-Lite master
  //----------------------------------------------------------------------------
  // Inputs change 50 ps after a clk_axi edge. Ready and valid are looked at
  // in the middle of the cycle and count at the next rising edge.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, output bit completed);
    int waited;

    completed = 0;
    response  = 2'bxx;
    axi_awaddr  = address;
    axi_wdata   = data;
    axi_wstrb   = strobes;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_axi);
      waited++;
    end while (!(axi_awready && axi_wready) && waited < 400);
    @(posedge clk_axi);
    #0.05;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    if (waited >= 400) begin
      return;
    end
    waited = 0;
    do begin
      @(negedge clk_axi);
      waited++;
    end while (!axi_bvalid && waited < 400);
    if (axi_bvalid) begin
      response  = axi_bresp;
      completed = 1;
    end
    @(posedge clk_axi);
    #0.05;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed);
    int waited;

    completed = 0;
    response  = 2'bxx;
    data      = 'x;
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge clk_axi);
      waited++;
    end while (!axi_arready && waited < 400);
    @(posedge clk_axi);
    #0.05;
    axi_arvalid = 1'b0;
    if (waited >= 400) begin
      return;
    end
    waited = 0;
    do begin
      @(negedge clk_axi);
      waited++;
    end while (!axi_rvalid && waited < 400);
    if (axi_rvalid) begin
      response  = axi_rresp;
      data      = axi_rdata;
      completed = 1;
    end
    @(posedge clk_axi);
    #0.05;
  endtask

  task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                             input logic [1:0] expected);
    logic [1:0] response;
    bit         completed;

    axi_write(address, data, strobes, response, completed);
    if (!completed) begin
      fail($sformatf("write of %03h did not complete", address));
    end else if (response !== expected) begin
      fail($sformatf("write of %03h answered %b, expected %b", address, response, expected));
    end
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;

    axi_read(address, data, response, completed);
    if (!completed) begin
      fail($sformatf("read of %03h did not complete", address));
    end else begin
      if (response !== expected_response) begin
        fail($sformatf("read of %03h answered %b, expected %b", address, response, expected_response));
      end
      if ((data & mask) !== (expected & mask)) begin
        fail($sformatf("read of %03h gave %08h, expected %08h under %08h", address, data, expected, mask));
      end
    end
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         completed;

    axi_read(address, data, response, completed);
    if (!completed || response !== OKAY) begin
      fail($sformatf("read of %03h failed", address));
    end
  endtask

  // Sensor reads may answer SLVERR while the bridge recovers or the
  // reference side is in reset.
  task automatic sensor_read_retry(input logic [3:0] index, output logic [31:0] data, output int tries);
    logic [1:0] response;
    bit         completed;

    tries = 0;
    do begin
      axi_read(REG_SENSOR + 12'(4 * index), data, response, completed);
      tries++;
    end while (completed && response == SLVERR && tries < 100);
    if (!completed || response !== OKAY) begin
      fail($sformatf("sensor read of %0d did not succeed after %0d tries", index, tries));
    end
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic wait_axi(input int count);
    repeat (count) @(posedge clk_axi);
    #0.05;
  endtask

  //----------------------------------------------------------------------------
  // Monitors
  //----------------------------------------------------------------------------
  // clk_axi_phase before each clk edge must tell whether clk_axi rises there.
  realtime last_axi_rise = -1.0;
  int      axi_rises     = 0;
  int      phase_errors  = 0;
  bit      watch_phase   = 0;

  always @(posedge clk_axi) begin
    last_axi_rise = $realtime;
    axi_rises++;
  end

  always @(posedge clk) begin
    logic    phase_before;
    realtime edge_time;

    phase_before = clk_axi_phase;
    edge_time    = $realtime;
    #0.1;
    if (watch_phase && phase_before !== (last_axi_rise == edge_time)) begin
      phase_errors++;
      if (phase_errors < 5) begin
        fail($sformatf("clk_axi_phase %b before the edge at %0t", phase_before, edge_time));
      end
    end
  end

  // No AXI handshake while the AXI logic is in reset, and no output change
  // at a clk edge that is not a clk_axi edge
  logic [41:0] axi_outputs_before;
  logic        phase_before      = 1'b0;
  logic        core_reset_before = 1'b0;

  always @(posedge clk) core_reset_before <= dut.core_rst_n;

  always @(posedge clk) begin
    logic [41:0] axi_outputs;

    // A change seen now happened at the previous edge
    axi_outputs = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp, axi_rdata,
                   axi_irq};
    if (watch_phase && !phase_before && axi_outputs !== axi_outputs_before) begin
      fail("AXI output changed at a clk edge that clk_axi_phase does not mark");
    end
    axi_outputs_before = axi_outputs;
    phase_before       = clk_axi_phase;
    if (!dut.axi_logic_rst_n && !test_mode && watch_phase) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
        fail("AXI ready or valid high during AXI reset");
      end
    end
    if (!dut.core_rst_n && !core_reset_before && !test_mode && watch_phase) begin
      if (out0_valid || out1_valid) begin
        fail("output valid high during core reset");
      end
    end
  end

  // Output streams: keep patterns, lane order and tags
  int unsigned expected_sequence [4];
  int unsigned records_seen = 0;
  int unsigned beats_seen   = 0;
  int unsigned full_beats   = 0;

  task automatic check_beat(input int stream, input logic [3:0] keep, input logic [511:0] data);
    if (!(keep inside {4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
      fail($sformatf("out%0d keep %b", stream, keep));
    end
    beats_seen++;
    if (keep == 4'b1111) begin
      full_beats++;
    end
    for (int slot = 0; slot < 4; slot++) begin
      if (keep[slot]) begin
        logic [127:0] record;
        int unsigned  lane;
        int unsigned  sequence_number;

        record          = data[128*slot +: 128];
        lane            = record[65:64];
        sequence_number = record[63:32];
        if (lane / 2 != stream) begin
          fail($sformatf("out%0d carries a record of lane %0d", stream, lane));
        end
        if (sequence_number != expected_sequence[lane]) begin
          fail($sformatf("lane %0d record %0d, expected %0d", lane, sequence_number, expected_sequence[lane]));
        end
        if (record[127:96] !== {20'(sequence_number / 15), 12'(sequence_number % 15)}) begin
          fail($sformatf("lane %0d record %0d has tag %08h", lane, sequence_number, record[127:96]));
        end
        expected_sequence[lane] = sequence_number + 1;
        records_seen++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (dut.core_rst_n !== 1'b1) begin
      for (int lane = 0; lane < 4; lane++) begin
        expected_sequence[lane] = 0;
      end
      records_seen = 0;
    end else begin
      if (out0_valid && out0_ready) begin
        check_beat(0, out0_keep, out0_data);
      end
      if (out1_valid && out1_ready) begin
        check_beat(1, out1_keep, out1_data);
      end
    end
  end

  // Output backpressure
  int random_ready = 0;

  always @(negedge clk) begin
    if (random_ready == 2) begin
      out0_ready <= ($urandom % 4) == 0;
      out1_ready <= ($urandom % 5) == 0;
    end else if (random_ready == 1) begin
      out0_ready <= ($urandom % 4) != 0;
      out1_ready <= ($urandom % 3) != 0;
    end else begin
      out0_ready <= 1'b1;
      out1_ready <= 1'b1;
    end
  end

  // Scheduler model: accounts kept as the scheduler keeps them
  int model_records     [4];
  int model_outstanding [4];
  bit model_grant       = 0;
  int model_lane        = 0;
  int grants_checked    = 0;

  always @(posedge clk) begin
    bit grant_now;
    int pick;

    if (dut.core_rst_n !== 1'b1) begin
      for (int lane = 0; lane < 4; lane++) begin
        model_records[lane]     = 0;
        model_outstanding[lane] = 0;
      end
      model_grant = 0;
    end else begin
      if (dut.sched_grant !== model_grant || (model_grant && dut.sched_lane !== 2'(model_lane))) begin
        fail($sformatf("grant %b lane %0d, model grant %b lane %0d", dut.sched_grant, dut.sched_lane,
                       model_grant, model_lane));
      end
      if (model_grant) begin
        grants_checked++;
      end
      pick = -1;
      for (int lane = 0; lane < 4; lane++) begin
        if (model_records[lane] < 64 && (pick < 0 || model_outstanding[lane] < model_outstanding[pick])) begin
          pick = lane;
        end
      end
      grant_now = dut.sched_valid && pick >= 0 && !model_grant;
      for (int lane = 0; lane < 4; lane++) begin
        if (grant_now && pick == lane) begin
          model_records[lane]++;
          model_outstanding[lane] += int'(dut.sched_uverts);
        end
        if (dut.record_done[lane]) begin
          model_records[lane]--;
        end
        if (dut.delivered[lane]) begin
          model_outstanding[lane]--;
        end
      end
      model_grant = grant_now;
      if (grant_now) begin
        model_lane = pick;
      end
    end
  end

  //----------------------------------------------------------------------------
  // Resets
  //----------------------------------------------------------------------------
  task automatic reset_all;
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    #(100.0);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    ref_rst_n = 1'b1;

    // The reference side leaves reset about six clk_ref cycles later.
    wait_clk(100);
    watch_phase = 1;
    if ($isunknown({desc_ready, l1_req_valid, l1_rsp_ready, out0_valid, out1_valid, out0_keep, out1_keep,
                    axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, axi_irq, clk_axi_phase,
                    scan_out, dut.hold, dut.sched_grant})) begin
      fail("control output unknown after reset");
    end
  endtask

  //----------------------------------------------------------------------------
  // Register tests
  //----------------------------------------------------------------------------
  task automatic test_registers;
    $display("test registers");
    read_check(REG_ID, 32'h4256_4445, '1, OKAY);
    read_check(REG_STATUS, 32'h0, '1, OKAY);
    read_check(REG_IRQ_STATUS, 32'h0, '1, OKAY);
    read_check(REG_IRQ_ENABLE, 32'h0, '1, OKAY);
    read_check(REG_HOLD_OFF, 32'd256, '1, OKAY);
    read_check(REG_DROP_COUNT, 32'h0, '1, OKAY);
    read_check(REG_ALARM_COUNT, 32'h0, '1, OKAY);

    // Byte strobes
    write_check(REG_HOLD_OFF, 32'hFFFF_ABCD, 4'b1111, OKAY);
    read_check(REG_HOLD_OFF, 32'h0000_ABCD, '1, OKAY);
    write_check(REG_HOLD_OFF, 32'h0000_0012, 4'b0001, OKAY);
    read_check(REG_HOLD_OFF, 32'h0000_AB12, '1, OKAY);
    write_check(REG_HOLD_OFF, 32'h0000_3400, 4'b0010, OKAY);
    read_check(REG_HOLD_OFF, 32'h0000_3412, '1, OKAY);
    write_check(REG_IRQ_ENABLE, 32'hFFFF_FFFE, 4'b1111, OKAY);
    read_check(REG_IRQ_ENABLE, 32'h2, '1, OKAY);
    write_check(REG_IRQ_ENABLE, 32'h0, 4'b1111, OKAY);

    // Read-only registers and unmapped addresses
    write_check(REG_ID, 32'h0, 4'b1111, OKAY);
    read_check(REG_ID, 32'h4256_4445, '1, OKAY);
    write_check(REG_TRI_COUNT, 32'h1234_5678, 4'b1111, OKAY);
    read_check(REG_TRI_COUNT, 32'h0, '1, OKAY);
    read_check(12'h024, 32'h0, '1, SLVERR);
    read_check(12'h0FC, 32'h0, '1, SLVERR);
    read_check(12'h140, 32'h0, '1, SLVERR);
    read_check(12'hFFC, 32'h0, '1, SLVERR);
    write_check(12'h024, 32'h1, 4'b1111, SLVERR);
    write_check(12'h140, 32'h1, 4'b1111, SLVERR);
  endtask

  // A read and a write of one register presented together are accepted in
  // one cycle, and the read returns the value from before the write.
  task automatic same_cycle_access(input logic [11:0] address, input logic [31:0] old_value, input logic [31:0] new_value,
                                   input logic [31:0] mask);
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    bit          read_done;
    bit          write_done;
    longint      read_accept;
    longint      write_accept;

    @(posedge clk_axi);
    #0.05;
    fork
      axi_write(address, new_value, 4'b1111, write_response, write_done);
      axi_read(address, data, read_response, read_done);
      begin
        @(posedge clk_axi iff (axi_awvalid && axi_awready));
        write_accept = cycle;
      end
      begin
        @(posedge clk_axi iff (axi_arvalid && axi_arready));
        read_accept = cycle;
      end
    join
    if (read_accept != write_accept) begin
      fail($sformatf("%03h: read accepted at %0d, write at %0d", address, read_accept, write_accept));
    end
    if (!read_done || !write_done || read_response !== OKAY || write_response !== OKAY) begin
      fail($sformatf("%03h: same-cycle access did not complete", address));
    end
    expect_equal($sformatf("same-cycle read of %03h", address), data & mask, old_value & mask);
    read_check(address, new_value, mask, OKAY);
  endtask

  task automatic test_same_cycle;
    $display("test same-cycle read and write");
    write_check(REG_HOLD_OFF, 32'd256, 4'b1111, OKAY);
    same_cycle_access(REG_HOLD_OFF, 32'd256, 32'h0000_0200, 32'hFFFF);
    same_cycle_access(REG_IRQ_ENABLE, 32'h0, 32'h1, 32'h3);
    write_check(REG_IRQ_ENABLE, 32'h0, 4'b1111, OKAY);
    sensor_stimulus_pkg::temperature = 16'h0101;
    write_check(REG_SENSOR + 12'h008, 32'h0000_1111, 4'b1111, OKAY);
    same_cycle_access(REG_SENSOR + 12'h008, 32'h1111, 32'h0000_2222, 32'hFFFF_FFFF);
    write_check(REG_HOLD_OFF, 32'd256, 4'b1111, OKAY);
  endtask

  //----------------------------------------------------------------------------
  // Sensor tests
  //----------------------------------------------------------------------------
  task automatic test_sensor;
    logic [31:0] data;
    int          tries;

    $display("test sensor window");
    sensor_stimulus_pkg::temperature = 16'h1357;
    sensor_stimulus_pkg::droop       = 16'h2468;
    read_check(REG_SENSOR + 12'h000, 32'h1357, '1, OKAY);
    read_check(REG_SENSOR + 12'h004, 32'h2468, '1, OKAY);
    write_check(REG_SENSOR + 12'h008, 32'hFFFF_5A5A, 4'b1111, OKAY);
    write_check(REG_SENSOR + 12'h00C, 32'h0000_A5A5, 4'b0011, OKAY);
    write_check(REG_SENSOR + 12'h010, 32'h0000_00F1, 4'b1111, OKAY);
    read_check(REG_SENSOR + 12'h008, 32'h5A5A, '1, OKAY);
    read_check(REG_SENSOR + 12'h00C, 32'hA5A5, '1, OKAY);
    read_check(REG_SENSOR + 12'h010, 32'h00F1, '1, OKAY);
    read_check(REG_SENSOR + 12'h014, 32'h0000, '1, OKAY);
    read_check(REG_SENSOR + 12'h018, 32'h0000, '1, OKAY);
    write_check(REG_SENSOR + 12'h03C, 32'h0000_FFFF, 4'b1111, OKAY);
    read_check(REG_SENSOR + 12'h03C, 32'h0000, '1, OKAY);

    // Partial strobes
    write_check(REG_SENSOR + 12'h008, 32'h0000_1234, 4'b0001, SLVERR);
    write_check(REG_SENSOR + 12'h008, 32'h0000_1234, 4'b1100, OKAY);
    read_check(REG_SENSOR + 12'h008, 32'h5A5A, '1, OKAY);

    // Register writes go on while a sensor read runs
    fork
      read_check(REG_SENSOR + 12'h000, 32'h1357, '1, OKAY);
      begin
        wait_axi(2);
        write_check(REG_IRQ_ENABLE, 32'h0, 4'b1111, OKAY);
      end
    join
    sensor_read_retry(4'd1, data, tries);
    expect_equal("droop", data, 32'h2468);
  endtask

  // A sensor access after a short AXI reset must never get the answer of
  // the access that the reset cut off.
  task automatic test_short_axi_reset;
    logic [31:0] data;
    int          tries;
    realtime     delays [6] = '{0.0, 12.0, 21.0, 33.0, 44.0, 61.0};
    realtime     lengths [3] = '{0.5, 1.3, 4.0};

    $display("test short AXI resets during a sensor read");
    foreach (lengths[l]) begin
      foreach (delays[d]) begin
        sensor_stimulus_pkg::temperature = 16'h1111 + 16'(d);
        sensor_stimulus_pkg::droop       = 16'h2222 + 16'(l);
        fork
          begin : cut_read
            logic [31:0] ignored_data;
            logic [1:0]  ignored_response;
            bit          ignored_completed;

            axi_read(REG_SENSOR + 12'h000, ignored_data, ignored_response, ignored_completed);
          end
          begin
            wait (dut.request === 1'b1);
            #(delays[d]);
            axi_rst_n = 1'b0;
            #(lengths[l]);
            axi_rst_n = 1'b1;
          end
        join_any
        wait (axi_rst_n === 1'b1);
        disable fork;
        axi_arvalid = 1'b0;
        @(posedge clk_axi);
        #0.05;
        sensor_read_retry(4'd1, data, tries);
        expect_equal($sformatf("droop after a %0.1f ns AXI reset %0.1f ns into a read", lengths[l], delays[d]),
                     data, 32'(16'h2222 + 16'(l)));
        wait_axi(30);
      end
    end
  endtask

  //----------------------------------------------------------------------------
  // Reset tests
  //----------------------------------------------------------------------------
  task automatic start_traffic;
    top_check_pkg::setup_enable = 1'b1;
    top_check_pkg::lane_enable  = 1'b1;
  endtask

  task automatic stop_traffic;
    top_check_pkg::setup_enable = 1'b0;
    top_check_pkg::lane_enable  = 1'b0;
  endtask

  task automatic test_core_reset;
    logic [31:0] status;
    int          rises_before;

    $display("test core reset alone");
    random_ready = 1;
    start_traffic();
    wait_clk(300);
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    wait_clk(3);
    if (out0_valid || out1_valid) begin
      fail("output valid high from the third clk edge after rst_n is asserted");
    end
    rises_before = axi_rises;
    wait_clk(6);
    read_check(REG_STATUS, 32'h2, 32'h2, OKAY);
    read_check(REG_ID, 32'h4256_4445, '1, OKAY);
    wait_clk(20);
    if (axi_rises - rises_before < 10) begin
      fail("clk_axi stopped during core reset alone");
    end
    if (desc_ready || l1_rsp_ready) begin
      fail("setup port ready during core reset");
    end
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;

    // Access in the first cycle after release
    fork
      read_check(REG_UVERT_COUNT, 32'h0, '1, OKAY);
    join
    wait_clk(400);
    read_check(REG_STATUS, 32'h0, 32'h2, OKAY);
    stop_traffic();
    wait_clk(200);
  endtask

  task automatic test_axi_reset;
    logic [31:0] data;
    int          rises_before;
    int          count_before;

    $display("test AXI reset alone");
    start_traffic();
    write_check(REG_HOLD_OFF, 32'h0000_0033, 4'b1111, OKAY);
    write_check(REG_IRQ_ENABLE, 32'h3, 4'b1111, OKAY);
    count_before = records_seen;
    fork
      begin
        logic [1:0] response;
        bit         completed;

        axi_write(REG_HOLD_OFF, 32'h0000_0044, 4'b1111, response, completed);
      end
      begin
        wait_axi(1);
        #0.2;
        axi_rst_n = 1'b0;
      end
    join_any
    wait_clk(4);
    if (axi_awready || axi_arready || axi_bvalid || axi_rvalid) begin
      fail("AXI outputs not low four clk cycles after axi_rst_n");
    end
    wait fork;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    rises_before = axi_rises;
    wait_clk(30);
    if (axi_rises - rises_before < 12) begin
      fail("clk_axi stopped during AXI reset alone");
    end
    if (records_seen == count_before) begin
      fail("core traffic stopped during AXI reset");
    end
    @(posedge clk_axi);
    #0.3;
    axi_rst_n = 1'b1;

    // Access in the first clk_axi cycle after release
    @(posedge clk_axi);
    #0.05;
    read_check(REG_HOLD_OFF, 32'd256, '1, OKAY);
    read_check(REG_IRQ_ENABLE, 32'h0, '1, OKAY);
    read_check(REG_STATUS, 32'h0, 32'h6, OKAY);
    if (axi_irq) begin
      fail("axi_irq high after AXI reset");
    end
    stop_traffic();
    wait_clk(200);
  endtask

  task automatic test_ref_reset;
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    int          tries;

    $display("test reference reset alone");
    sensor_stimulus_pkg::temperature = 16'h0A0A;
    write_check(REG_SENSOR + 12'h008, 32'h0000_7777, 4'b1111, OKAY);

    // Reset in mid-access: the access ends, with its data or SLVERR
    fork
      begin
        axi_read(REG_SENSOR + 12'h000, data, response, completed);
        if (!completed) begin
          fail("sensor read hangs across a reference reset");
        end else if (response == OKAY && data !== 32'h0A0A) begin
          fail($sformatf("sensor read across a reference reset gave %08h", data));
        end
      end
      begin
        wait (dut.request === 1'b1);
        #(14.0);
        ref_rst_n = 1'b0;
      end
    join
    wait_axi(10);
    read_check(REG_STATUS, 32'h4, 32'h4, OKAY);
    read_check(REG_SENSOR + 12'h000, 32'h0, '1, SLVERR);
    write_check(REG_SENSOR + 12'h008, 32'h0000_AAAA, 4'b1111, SLVERR);
    read_check(REG_ID, 32'h4256_4445, '1, OKAY);
    #(45.0);
    @(posedge clk_ref);
    #0.5;
    ref_rst_n = 1'b1;

    // Access at once after release
    sensor_read_retry(4'd2, data, tries);
    expect_equal("TEMP_LIMIT after a reference reset", data, 32'h7777);
    read_check(REG_STATUS, 32'h0, 32'h4, OKAY);
    $display("  first sensor read after the reference reset took %0d tries", tries);
  endtask

  // A second AXI reset just after the first access of a recovery has
  // started on the reference side must not hand that access's answer on.
  task automatic test_reset_after_recovery;
    logic [31:0] data;
    int          tries;
    realtime     delays [4] = '{0.2, 0.8, 1.6, 2.6};

    $display("test AXI reset just after the first access of a recovery");
    foreach (delays[d]) begin
      sensor_stimulus_pkg::temperature = 16'h5500 + 16'(d);
      sensor_stimulus_pkg::droop       = 16'h6600 + 16'(d);
      @(posedge clk_axi);
      #0.3;
      axi_rst_n = 1'b0;
      #1.0;
      axi_rst_n = 1'b1;
      fork
        begin
          logic [31:0] ignored_data;
          int          ignored_tries;

          sensor_read_retry(4'd0, ignored_data, ignored_tries);
        end
        begin
          @(posedge dut.u_sensor_if.issue_q);
          #(delays[d]);
          axi_rst_n = 1'b0;
          #1.0;
          axi_rst_n = 1'b1;
        end
      join_any
      wait (axi_rst_n === 1'b1);
      disable fork;
      axi_arvalid = 1'b0;
      @(posedge clk_axi);
      #0.05;
      sensor_read_retry(4'd1, data, tries);
      expect_equal($sformatf("droop after a reset %0.1f ns into the first access of a recovery", delays[d]),
                   data, 32'(16'h6600 + 16'(d)));
      wait_axi(40);
    end
  endtask

  // The shortest reference reset leaves the reference side out of reset
  // while it still sees the cut-off request, which it must not serve.
  task automatic test_short_ref_reset;
    logic [31:0] data;
    int          tries;
    realtime     delays [7] = '{0.0, 5.0, 10.0, 15.0, 20.0, 25.0, 30.0};

    $display("test short reference resets during a sensor read");
    foreach (delays[d]) begin
      sensor_stimulus_pkg::temperature = 16'h3300 + 16'(d);
      sensor_stimulus_pkg::droop       = 16'h4400 + 16'(d);
      fork
        begin
          logic [31:0] ignored_data;
          logic [1:0]  ignored_response;
          bit          completed;

          axi_read(REG_SENSOR + 12'h000, ignored_data, ignored_response, completed);
          if (!completed) begin
            fail("sensor read hangs across a short reference reset");
          end
        end
        begin
          wait (dut.request === 1'b1);
          #(delays[d]);
          @(posedge clk_ref);
          #(2 * REF_HALF - 0.004);
          ref_rst_n = 1'b0;
          #0.002;
          ref_rst_n = 1'b1;
        end
      join
      sensor_read_retry(4'd1, data, tries);
      expect_equal($sformatf("droop after a short reference reset %0.1f ns into a read", delays[d]),
                   data, 32'(16'h4400 + 16'(d)));
      wait_axi(40);
    end
  endtask

  //----------------------------------------------------------------------------
  // Divider
  //----------------------------------------------------------------------------
  // With both resets asserted the divider stops, but only after the AXI
  // logic has seen its reset on two rising edges of clk_axi.
  int axi_reset_edges = 0;
  int edges_since_stop = 0;

  always @(posedge clk_axi) begin
    if (!dut.axi_logic_rst_n) begin
      axi_reset_edges++;
      edges_since_stop++;
    end
  end

  always @(posedge clk) begin
    if (dut.divider_stopped) begin
      edges_since_stop = 0;
    end
  end

  // The AXI logic leaves reset only after two reset edges of a running clk_axi
  always @(posedge dut.axi_logic_rst_n) begin
    if (watch_phase && edges_since_stop < 2) begin
      fail($sformatf("AXI logic released after %0d reset edges of clk_axi", edges_since_stop));
    end
  end

  task automatic test_divider_stop;
    int rises_before;

    $display("test divider stop and restart");
    @(posedge clk);
    #0.2;
    watch_phase     = 0;
    axi_reset_edges = 0;
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    wait_clk(30);
    rises_before = axi_rises;
    wait_clk(20);
    if (axi_rises != rises_before) begin
      fail("clk_axi runs with both resets asserted");
    end
    if (axi_reset_edges < 2) begin
      fail($sformatf("AXI logic saw its reset on %0d clk_axi edges before the stop", axi_reset_edges));
    end
    if (clk_axi_phase !== 1'b0) begin
      fail("clk_axi_phase high while the divider is stopped");
    end
    watch_phase = 1;
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    wait_clk(20);
    read_check(REG_ID, 32'h4256_4445, '1, OKAY);

    // AXI released first: clk_axi restarts while the core stays in reset
    @(posedge clk);
    #0.2;
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    wait_clk(40);
    axi_rst_n = 1'b1;
    rises_before = axi_rises;
    wait_clk(20);
    if (axi_rises == rises_before) begin
      fail("clk_axi stays stopped after axi_rst_n ends");
    end
    read_check(REG_STATUS, 32'h2, 32'h2, OKAY);
    write_check(REG_HOLD_OFF, 32'h0000_0077, 4'b1111, OKAY);
    rst_n = 1'b1;
    wait_clk(20);
    read_check(REG_STATUS, 32'h0, 32'h2, OKAY);
    read_check(REG_HOLD_OFF, 32'h0000_0077, '1, OKAY);

    // Core released first
    @(posedge clk);
    #0.2;
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    wait_clk(40);
    rst_n = 1'b1;
    wait_clk(40);
    if (axi_awready || axi_arready || axi_bvalid || axi_rvalid) begin
      fail("AXI outputs high during AXI reset after the core is released");
    end
    axi_rst_n = 1'b1;
    @(posedge clk_axi);
    #0.05;
    read_check(REG_HOLD_OFF, 32'd256, '1, OKAY);
  endtask

  //----------------------------------------------------------------------------
  // Alarm
  //----------------------------------------------------------------------------
  bit          watch_issue = 0;
  longint      alarm_edge  = -1;
  int          issue_after [4];

  // Issue seen at each edge, as the lanes' issue registers take it
  always @(posedge clk) begin
    logic [3:0] issuing;

    issuing = {dut.u_lane3.issue, dut.u_lane2.issue, dut.u_lane1.issue, dut.u_lane0.issue};
    if (watch_issue && alarm_edge >= 0 && dut.hold) begin
      if (cycle - alarm_edge >= 4 && issuing != 4'b0000) begin
        fail($sformatf("lane issue %b at edge %0d after the alarm", issuing, cycle - alarm_edge));
      end
    end
  end

  // Edges are counted from the one before the pulse. Edge n is held when
  // hold was high in the cycle that ends there.
  task automatic pulse_alarm(input realtime phase, input realtime width, input bit parity, output int hold_cycles,
                             output int first_held_edge);
    int edge_count;

    // The parity picks the clk_axi phase of the starting edge.
    @(posedge clk iff (clk_axi_phase == parity));
    alarm_edge      = cycle;
    first_held_edge = -1;
    hold_cycles     = 0;
    edge_count      = 0;
    fork
      begin
        #(phase);
        sensor_stimulus_pkg::alarm = 1'b1;
        #(width);
        sensor_stimulus_pkg::alarm = 1'b0;
      end
      begin
        while (edge_count < 200000) begin
          @(posedge clk);
          edge_count++;
          if (dut.hold) begin
            hold_cycles++;
            if (first_held_edge < 0) begin
              first_held_edge = edge_count;
            end
          end else if (first_held_edge >= 0) begin
            break;
          end
        end
      end
    join
    alarm_edge = -1;
  endtask

  task automatic test_alarm;
    realtime     phases [9] = '{0.001, 0.05, 0.1, 0.2, 0.3, 0.356, 0.45, 0.6, 0.71};
    int          hold_cycles;
    int          first_held;
    logic [31:0] count;
    logic [31:0] issued_before;
    int          hold_off;

    $display("test alarm");
    hold_off = 40;
    write_check(REG_HOLD_OFF, 32'(hold_off), 4'b1111, OKAY);
    write_check(REG_IRQ_STATUS, 32'h3, 4'b0001, OKAY);
    write_check(REG_IRQ_ENABLE, 32'h1, 4'b1111, OKAY);
    random_ready = 0;
    start_traffic();
    wait_clk(200);
    watch_issue = 1;
    foreach (phases[p]) begin
      issued_before = dut.u_lane0.issued_q;
      pulse_alarm(phases[p], 0.1, 1'(p % 2), hold_cycles, first_held);
      $display("  100 ps pulse %0.3f ns after an edge: hold from edge %0d for %0d cycles", phases[p],
               first_held, hold_cycles);
      if (first_held < 1 || first_held > 4) begin
        fail($sformatf("hold first seen at edge %0d after the alarm", first_held));
      end
      if (hold_cycles < hold_off + 2) begin
        fail($sformatf("hold lasted %0d cycles with HOLD_OFF %0d", hold_cycles, hold_off));
      end
      wait_clk(20);
      if (dut.u_lane0.issued_q == issued_before) begin
        fail("lane 0 did not issue after the hold-off");
      end

      // Every alarm reaches IRQ_STATUS and axi_irq, whatever its phase
      read_check(REG_IRQ_STATUS, 32'h1, 32'h1, OKAY);
      if (!axi_irq) begin
        fail("axi_irq low with ALARM pending and enabled");
      end
      write_check(REG_IRQ_STATUS, 32'h1, 4'b0001, OKAY);
      wait_axi(2);
      read_check(REG_IRQ_STATUS, 32'h0, 32'h1, OKAY);
      if (axi_irq) begin
        fail("axi_irq high after the clear");
      end
    end
    read_check(REG_ALARM_COUNT, 32'd9, '1, OKAY);

    // Long alarm, with HOLD_OFF 0
    write_check(REG_HOLD_OFF, 32'h0, 4'b1111, OKAY);
    pulse_alarm(0.2, 80.0, 1'b0, hold_cycles, first_held);
    $display("  80 ns alarm: hold from edge %0d for %0d cycles", first_held, hold_cycles);
    if (hold_cycles < 112) begin
      fail($sformatf("hold lasted %0d cycles under an 80 ns alarm", hold_cycles));
    end
    read_check(REG_STATUS, 32'h0, 32'h1, OKAY);
    watch_issue = 0;

    // Test mode blocks the catch flop
    test_mode = 1'b1;
    wait_clk(4);
    sensor_stimulus_pkg::alarm = 1'b1;
    #(0.5);
    sensor_stimulus_pkg::alarm = 1'b0;
    wait_clk(8);
    if (dut.hold) begin
      fail("alarm reached hold in test mode");
    end
    test_mode = 1'b0;
    stop_traffic();
    wait_clk(100);
    write_check(REG_HOLD_OFF, 32'd256, 4'b1111, OKAY);
    write_check(REG_IRQ_ENABLE, 32'h0, 4'b1111, OKAY);
  endtask

  //----------------------------------------------------------------------------
  // Streams, counters and scheduler
  //----------------------------------------------------------------------------
  task automatic test_streams;
    logic [31:0] count;
    logic [31:0] triangles;
    int          drops;

    $display("test output streams and counters");
    random_ready = 1;
    start_traffic();
    wait_clk(1500);
    random_ready = 2;
    wait_clk(1500);
    random_ready = 1;
    top_check_pkg::setup_enable = 1'b0;
    wait_clk(2000);
    stop_traffic();
    wait_clk(50);
    read_value(REG_UVERT_COUNT, count);
    expect_equal("UVERT_COUNT", count, 32'(records_seen));
    read_value(REG_TRI_COUNT, triangles);
    $display("  %0d records in %0d triangles, %0d grants checked", count, triangles, grants_checked);
    if (count == 0 || grants_checked == 0) begin
      fail("no traffic");
    end

    // Lanes at one record per two cycles still fill whole beats
    random_ready = 0;
    top_check_pkg::issue_interval = 2;
    start_traffic();
    wait_clk(200);
    beats_seen = 0;
    full_beats = 0;
    wait_clk(1000);
    $display("  %0d of %0d beats full at one record per two cycles", full_beats, beats_seen);
    if (full_beats * 10 < beats_seen * 9) begin
      fail("beats are flushed before they fill");
    end
    stop_traffic();
    top_check_pkg::issue_interval = 1;
    wait_clk(100);

    // Stale L1 returns, one clk cycle apart in phase each time
    drops = 4;
    for (int n = 0; n < drops; n++) begin
      wait_clk(n);
      @(negedge clk);
      l1_rsp_valid = 1'b1;
      @(negedge clk);
      l1_rsp_valid = 1'b0;
      wait_clk(3);
      read_check(REG_IRQ_STATUS, 32'h2, 32'h2, OKAY);
      write_check(REG_IRQ_STATUS, 32'h2, 4'b0001, OKAY);
      read_check(REG_IRQ_STATUS, 32'h0, 32'h2, OKAY);
    end
    read_check(REG_DROP_COUNT, 32'(drops), '1, OKAY);
  endtask

  //----------------------------------------------------------------------------
  // Sequence
  //----------------------------------------------------------------------------
  initial begin
    sensor_stimulus_pkg::alarm       = 1'b0;
    sensor_stimulus_pkg::temperature = 16'h0123;
    sensor_stimulus_pkg::droop       = 16'h0045;
    reset_all();
    test_registers();
    test_same_cycle();
    test_sensor();
    test_streams();
    test_core_reset();
    test_axi_reset();
    test_ref_reset();
    test_short_axi_reset();
    test_short_ref_reset();
    test_reset_after_recovery();
    test_divider_stop();
    test_alarm();
    if (phase_errors != 0) begin
      fail($sformatf("%0d clk_axi_phase errors", phase_errors));
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(5_000_000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
