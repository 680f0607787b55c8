//------------------------------------------------------------------------------
// tb_axi_master.sv  AXI4-Lite master timed by clk_axi_phase
//------------------------------------------------------------------------------
module tb_axi_master (
  input  logic        clk,
  input  logic        clk_axi_phase,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_irq
);

  import tb_scoreboard_pkg::*;

  // The divided clock is not a port. Every clk_axi rising edge is a clk rising
  // edge whose preceding cycle has clk_axi_phase high, so the master samples at
  // the clk falling edge before such an edge and drives at the falling edge
  // after it.

  bit              checks_enabled     = 0;
  int unsigned     response_ready_pct = 100;
  int unsigned     timeout_cycles     = 4000;
  longint unsigned axi_cycle          = 0;
  int unsigned     reset_count        = 0;
  longint unsigned read_accept_edge   = 0;

  //----------------------------------------------------------------------------
  // Timing points
  //----------------------------------------------------------------------------
  task automatic wait_sample_point();
    do begin
      @(negedge clk);
    end while (clk_axi_phase !== 1'b1);
  endtask

  // Drive point: the falling edge after the next clk_axi rising edge
  task automatic wait_drive_point();
    wait_sample_point();
    @(negedge clk);
  endtask

  task automatic wait_cycles(int unsigned count);
    repeat (count) begin
      wait_sample_point();
    end
  endtask

  //----------------------------------------------------------------------------
  // Write
  //----------------------------------------------------------------------------
  // completed is 0 when axi_rst_n cut the access short or it timed out.
  // accept_cycle is the clk_axi cycle in which address and data were both taken.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input int unsigned data_delay, output logic [1:0] response,
                       output bit completed, output longint unsigned accept_cycle);
    bit              address_done;
    bit              data_done;
    bit              response_done;
    int unsigned     resets_at_start;
    longint unsigned start_cycle;

    completed     = 0;
    response      = 2'b11;
    accept_cycle  = 0;
    address_done  = 0;
    data_done     = 0;
    response_done = 0;
    if (!axi_rst_n) begin
      return;
    end
    resets_at_start = reset_count;
    start_cycle     = axi_cycle;

    axi_awaddr  = address;
    axi_awvalid = 1;
    axi_wdata   = data;
    axi_wstrb   = strobe;
    axi_wvalid  = (data_delay == 0);
    axi_bready  = ($urandom_range(99) < response_ready_pct);

    while (!response_done) begin
      wait_sample_point();
      if (reset_count != resets_at_start) begin
        return;
      end
      if (axi_cycle - start_cycle > timeout_cycles) begin
        fail($sformatf("AXI write to %03h got no response in %0d cycles", address, timeout_cycles));
        axi_awvalid = 0;
        axi_wvalid  = 0;
        return;
      end
      if (address_done && data_done && axi_bvalid && axi_bready) begin
        response      = axi_bresp;
        response_done = 1;
      end
      if (axi_awvalid && axi_awready) begin
        address_done = 1;
      end
      if (axi_wvalid && axi_wready) begin
        data_done = 1;
      end
      if (address_done && data_done && accept_cycle == 0) begin
        accept_cycle = axi_cycle;
      end

      @(negedge clk);
      if (reset_count != resets_at_start) begin
        return;
      end
      if (address_done) begin
        axi_awvalid = 0;
      end
      if (data_done) begin
        axi_wvalid = 0;
      end else if (axi_cycle - start_cycle >= data_delay) begin
        axi_wvalid = 1;
      end
      axi_bready = response_done ? 0 : ($urandom_range(99) < response_ready_pct);
    end
    completed = 1;
  endtask

  //----------------------------------------------------------------------------
  // Read
  //----------------------------------------------------------------------------
  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit completed, output longint unsigned accept_cycle);
    bit              address_done;
    bit              response_done;
    int unsigned     resets_at_start;
    longint unsigned start_cycle;

    completed     = 0;
    data          = 0;
    response      = 2'b11;
    accept_cycle  = 0;
    address_done  = 0;
    response_done = 0;
    if (!axi_rst_n) begin
      return;
    end
    resets_at_start = reset_count;
    start_cycle     = axi_cycle;

    axi_araddr  = address;
    axi_arvalid = 1;
    axi_rready  = ($urandom_range(99) < response_ready_pct);

    while (!response_done) begin
      wait_sample_point();
      if (reset_count != resets_at_start) begin
        return;
      end
      if (axi_cycle - start_cycle > timeout_cycles) begin
        fail($sformatf("AXI read of %03h got no response in %0d cycles", address, timeout_cycles));
        axi_arvalid = 0;
        return;
      end
      if (address_done && axi_rvalid && axi_rready) begin
        data          = axi_rdata;
        response      = axi_rresp;
        response_done = 1;
      end
      if (checks_enabled && address_done && address <= 12'h020 && axi_cycle == accept_cycle + 1
          && !axi_rvalid) begin
        fail($sformatf("read of register %03h not answered in the cycle after it was taken", address));
      end
      if (axi_arvalid && axi_arready) begin
        address_done     = 1;
        accept_cycle     = axi_cycle;
        read_accept_edge = cycle + 1;
      end

      @(negedge clk);
      if (reset_count != resets_at_start) begin
        return;
      end
      if (address_done) begin
        axi_arvalid = 0;
      end
      axi_rready = response_done ? 0 : ($urandom_range(99) < response_ready_pct);
    end
    completed = 1;
  endtask

  //----------------------------------------------------------------------------
  // Checked accesses
  //----------------------------------------------------------------------------
  task automatic write_check(input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, input logic [1:0] expected_response);
    logic [1:0]      response;
    bit              completed;
    longint unsigned accept_cycle;
    write(address, data, strobe, 0, response, completed, accept_cycle);
    if (!completed) begin
      fail($sformatf("AXI write to %03h did not complete", address));
    end else if (response != expected_response) begin
      fail($sformatf("AXI write to %03h answered %0d, expected %0d", address, response, expected_response));
    end
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected_data,
                            input logic [31:0] mask, input logic [1:0] expected_response);
    logic [31:0]     data;
    logic [1:0]      response;
    bit              completed;
    longint unsigned accept_cycle;
    read(address, data, response, completed, accept_cycle);
    if (!completed) begin
      fail($sformatf("AXI read of %03h did not complete", address));
    end else if (response != expected_response) begin
      fail($sformatf("AXI read of %03h answered %0d, expected %0d", address, response, expected_response));
    end else if ((data & mask) !== (expected_data & mask)) begin
      fail($sformatf("AXI read of %03h returned %08h, expected %08h (mask %08h)",
                     address, data, expected_data, mask));
    end
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0]      response;
    bit              completed;
    longint unsigned accept_cycle;
    read(address, data, response, completed, accept_cycle);
    if (!completed || response != 2'b00) begin
      fail($sformatf("AXI read of %03h failed (completed %0d, response %0d)", address, completed, response));
    end
  endtask

  //----------------------------------------------------------------------------
  // Reset of the master
  //----------------------------------------------------------------------------
  always @(negedge axi_rst_n) begin
    reset_count++;
    axi_awvalid = 0;
    axi_wvalid  = 0;
    axi_arvalid = 0;
    axi_bready  = 0;
    axi_rready  = 0;
  end

  initial begin
    axi_awvalid = 0;
    axi_wvalid  = 0;
    axi_arvalid = 0;
    axi_bready  = 0;
    axi_rready  = 0;
    axi_awaddr  = 0;
    axi_araddr  = 0;
    axi_wdata   = 0;
    axi_wstrb   = 0;
  end

  //----------------------------------------------------------------------------
  // Port monitor
  //----------------------------------------------------------------------------
  logic [40:0] outputs_now;
  logic [40:0] outputs_before;
  logic        phase_before;
  int unsigned both_reset_age    = 0;
  int unsigned axi_reset_age     = 0;
  int unsigned writes_open       = 0;
  int unsigned reads_open        = 0;
  bit          response_stalled  = 0;
  bit          read_stalled      = 0;
  bit          sensor_read_open  = 0;
  bit          sensor_write_open = 0;
  logic [1:0]  bresp_before;
  logic [33:0] read_before;

  function automatic bit in_sensor_window(logic [11:0] address);
    return address[11:6] == 6'h04;
  endfunction

  assign outputs_now = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready,
                        axi_rvalid, axi_rresp, axi_rdata, axi_irq};

  always @(negedge clk) begin
    both_reset_age = (!rst_n && !axi_rst_n) ? 0 : both_reset_age + 1;
    axi_reset_age  = axi_rst_n ? 0 : axi_reset_age + 1;

    if (checks_enabled && both_reset_age > 8) begin
      if (clk_axi_phase === phase_before) begin
        fail("clk_axi_phase did not alternate while clk_axi must run");
      end
      if (phase_before === 1'b0 && outputs_now !== outputs_before) begin
        fail("AXI outputs changed at a clk edge that clk_axi_phase does not mark as a clk_axi edge");
      end
    end

    // Outputs quiet from four clk cycles after axi_rst_n falls
    if (checks_enabled && axi_reset_age > 5
        && (axi_awready || axi_wready || axi_bvalid || axi_arready || axi_rvalid)) begin
      fail("AXI ready or valid output high during axi_rst_n");
    end

    if (clk_axi_phase === 1'b1) begin
      axi_cycle++;
      if (!axi_rst_n) begin
        writes_open       = 0;
        reads_open        = 0;
        response_stalled  = 0;
        read_stalled      = 0;
        sensor_read_open  = 0;
        sensor_write_open = 0;
      end else if (checks_enabled) begin

        // One sensor access at a time, but for a read and a write taken together
        if (axi_rvalid) begin
          sensor_read_open = 0;
        end
        if (axi_bvalid) begin
          sensor_write_open = 0;
        end
        if (axi_arvalid && axi_arready && in_sensor_window(axi_araddr) && sensor_write_open) begin
          fail("sensor read taken while an earlier sensor write is unanswered");
        end
        if (axi_awvalid && axi_awready && in_sensor_window(axi_awaddr) && sensor_read_open) begin
          fail("sensor write taken while an earlier sensor read is unanswered");
        end
        if (axi_arvalid && axi_arready && in_sensor_window(axi_araddr)) begin
          sensor_read_open = 1;
        end
        if (axi_awvalid && axi_awready && in_sensor_window(axi_awaddr)) begin
          sensor_write_open = 1;
        end

        if (response_stalled && !(axi_bvalid && axi_bresp == bresp_before)) begin
          fail("axi_bvalid dropped or bresp changed before acceptance");
        end
        if (read_stalled && !(axi_rvalid && {axi_rresp, axi_rdata} == read_before)) begin
          fail("axi_rvalid dropped or read data changed before acceptance");
        end
        if (axi_awvalid && axi_wvalid && axi_awready != axi_wready) begin
          fail("axi_awready and axi_wready differ while address and data are both valid");
        end
        if (axi_bvalid && axi_bready) begin
          if (writes_open == 0) begin
            fail("write response without an accepted write");
          end else begin
            writes_open--;
          end
        end
        if (axi_rvalid && axi_rready) begin
          if (reads_open == 0) begin
            fail("read response without an accepted read");
          end else begin
            reads_open--;
          end
        end
        if (axi_awvalid && axi_awready) begin
          if (writes_open != 0) begin
            fail("a write was taken before the previous write response was accepted");
          end
          writes_open++;
        end
        if (axi_arvalid && axi_arready) begin
          if (reads_open != 0) begin
            fail("a read was taken before the previous read data was accepted");
          end
          reads_open++;
        end
        response_stalled = axi_bvalid && !axi_bready;
        read_stalled     = axi_rvalid && !axi_rready;
        bresp_before     = axi_bresp;
        read_before      = {axi_rresp, axi_rdata};
      end
    end

    phase_before   = clk_axi_phase;
    outputs_before = outputs_now;
  end

endmodule
