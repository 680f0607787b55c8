//------------------------------------------------------------------------------
// edges_tb.sv  Clock-domain edges and alarm stop at lane issue
//------------------------------------------------------------------------------
`timescale 1ns/1ps

module edges_tb;

  import tb_scoreboard_pkg::*;

  localparam real     PERIOD_NS    = 0.714;
  localparam int      MAX_EDGES    = 12000;
  localparam int      ACCESS_LIMIT = 3000;
  localparam int      TRIANGLES    = 4;
  localparam int      BEFORE_EDGES = 16;
  localparam int      AFTER_EDGES  = 64;
  localparam int      ALARM_START  = 1500;
  localparam int      ALARM_STRIDE = 440;
  localparam string   CASE_NAME    = "level6";

  //============================================================================
  // Register map
  //============================================================================
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_HOLD_OFF   = 12'h010;
  localparam logic [11:0] REG_TEMP       = 12'h100;
  localparam logic [11:0] REG_CONFIG     = 12'h110;

  localparam logic [1:0]  OKAY           = 2'b00;
  localparam logic [1:0]  SLVERR         = 2'b10;

  //============================================================================
  // Design
  //============================================================================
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

  //============================================================================
  // Traffic
  //============================================================================
  tb_descriptor_driver #(
    .MAX_TRIANGLES (16)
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

  //============================================================================
  // Probes
  //============================================================================
  // The run script writes the assignments, with RTL names or with the
  // netlists' flops of the same names.
  wire       probe_axi_logic;
  wire       probe_core_logic;
  wire       probe_ref_logic;
  wire       probe_alarm_synced;
  wire       probe_irq_alarm;
  wire [3:0] probe_issue;

  `include "edges_probes.svh"

  //============================================================================
  // Clocks and static inputs
  //============================================================================
  // cycle counts rising clk edges from the first one and steps just before
  // each, so a process woken by edge n, or at the falling edge after it,
  // sees n.
  realtime edge_time [MAX_EDGES];

  initial begin
    clk = 1'b0;
    #1;
    forever begin
      #(PERIOD_NS / 2.0);
      cycle++;
      if (cycle < MAX_EDGES) begin
        edge_time[cycle] = $realtime;
      end
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // clk rises on odd picoseconds and clk_ref on even ones, so no register of
  // one clock ever samples the other's at the same instant, which zero-delay
  // runs would order differently.
  realtime ref_edges [$];

  initial begin
    clk_ref = 1'b0;
    #3.218;
    forever begin
      clk_ref = ~clk_ref;
      if (clk_ref) begin
        ref_edges.push_back($realtime);
      end
      #5.0;
    end
  end

  initial begin
    rst_n       = 1'b0;
    axi_rst_n   = 1'b0;
    ref_rst_n   = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b1;
    sensor_stimulus_pkg::alarm       = 1'b0;
    sensor_stimulus_pkg::temperature = 16'h2A5C;
    sensor_stimulus_pkg::droop       = 16'h0137;
  end

  //============================================================================
  // Edge records
  //============================================================================
  // A register loaded at edge n shows its new value at the falling edge after
  // it, where every record is taken. axi_edge[n] marks a rising edge of
  // clk_axi, read from clk_axi_phase in the cycle before it.
  bit              axi_edge    [MAX_EDGES];
  bit              issued      [4][MAX_EDGES];
  int unsigned     issue_count [4];
  longint unsigned axi_logic_rises  [$];
  longint unsigned core_logic_rises [$];
  longint unsigned synced_rises     [$];
  longint unsigned irq_status_rises [$];
  longint unsigned irq_rises        [$];
  longint unsigned irq_falls        [$];
  realtime         ref_logic_rises  [$];

  logic axi_logic_before;
  logic core_logic_before;
  logic synced_before;
  logic irq_status_before;
  logic irq_before;

  always @(negedge clk) begin
    if (cycle + 1 < MAX_EDGES) begin
      axi_edge[cycle + 1] = (clk_axi_phase === 1'b1);
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (probe_issue[lane] === 1'b1 && cycle < MAX_EDGES) begin
        issued[lane][cycle] = 1'b1;
        issue_count[lane]++;
      end
    end
    if (probe_axi_logic === 1'b1 && axi_logic_before !== 1'b1) begin
      axi_logic_rises.push_back(cycle);
    end
    if (probe_core_logic === 1'b1 && core_logic_before !== 1'b1) begin
      core_logic_rises.push_back(cycle);
    end
    if (probe_alarm_synced === 1'b1 && synced_before !== 1'b1) begin
      synced_rises.push_back(cycle);
    end
    if (probe_irq_alarm === 1'b1 && irq_status_before !== 1'b1) begin
      irq_status_rises.push_back(cycle);
    end
    if (axi_irq === 1'b1 && irq_before !== 1'b1) begin
      irq_rises.push_back(cycle);
    end
    if (axi_irq === 1'b0 && irq_before === 1'b1) begin
      irq_falls.push_back(cycle);
    end
    axi_logic_before  = probe_axi_logic;
    core_logic_before = probe_core_logic;
    synced_before     = probe_alarm_synced;
    irq_status_before = probe_irq_alarm;
    irq_before        = axi_irq;
  end

  // The reference side leaves reset on a clk_ref edge, between clk edges
  always @(posedge probe_ref_logic) begin
    ref_logic_rises.push_back($realtime);
  end

  function automatic longint unsigned first_from(longint unsigned edges [$], longint unsigned from);
    foreach (edges[n]) begin
      if (edges[n] >= from) begin
        return edges[n];
      end
    end
    return 0;
  endfunction

  function automatic realtime first_time_after(realtime times [$], realtime after);
    foreach (times[n]) begin
      if (times[n] > after) begin
        return times[n];
      end
    end
    return 0;
  endfunction

  // The count-th rising edge of clk_axi after edge
  function automatic longint unsigned axi_edge_after(longint unsigned edge_number, int unsigned count);
    for (longint unsigned n = edge_number + 1; n < MAX_EDGES; n++) begin
      if (axi_edge[n]) begin
        count--;
        if (count == 0) begin
          return n;
        end
      end
    end
    return 0;
  endfunction

  //============================================================================
  // Reports and checks
  //============================================================================
  // EVENT lines are compared between the RTL and netlist runs. SPEC lines
  // hold each event to the edge that the specification gives.
  int unsigned misses = 0;

  function automatic string padded(string name);
    string text;
    text = name;
    while (text.len() < 34) begin
      text = {text, " "};
    end
    return text;
  endfunction

  function automatic void report(string name, string text);
    $display("EVENT %s %s", padded(name), text);
  endfunction

  function automatic void expect_edge(string name, string what, longint unsigned got,
                                      longint unsigned wanted, string rule);
    $display("SPEC %s %s %s at edge %0d, expected %0d (%s)", got == wanted ? "MET " : "MISS",
             padded(name), what, got, wanted, rule);
    if (got != wanted) begin
      misses++;
    end
  endfunction

  function automatic void expect_true(string name, string what, bit holds, string rule);
    $display("SPEC %s %s %s (%s)", holds ? "MET " : "MISS", padded(name), what, rule);
    if (!holds) begin
      misses++;
    end
  endfunction

  task automatic edges(int unsigned count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  // Each phase starts at a fixed edge, so that a difference between the runs
  // stays with the phase that made it.
  task automatic start_at(string phase, longint unsigned edge_number);
    if (cycle >= edge_number) begin
      fail($sformatf("%s should start at edge %0d, and the run is at %0d", phase, edge_number, cycle));
    end
    while (cycle < edge_number) begin
      @(posedge clk);
    end
  endtask

  //============================================================================
  // AXI4-Lite master
  //============================================================================
  // The master samples at the falling clk edge before a rising edge of
  // clk_axi (sample point) and drives at the falling edge after one (drive
  // point), as a master on clk does with clk_axi_phase. Each access records
  // the clk edges of its two handshakes.
  typedef struct {
    longint unsigned present;
    longint unsigned accept;
    longint unsigned answer;
    logic [31:0]     data;
    logic [1:0]      response;
  } access_t;

  task automatic to_sample_point();
    do begin
      @(negedge clk);
    end while (clk_axi_phase !== 1'b1);
  endtask

  task automatic to_drive_point();
    to_sample_point();
    @(negedge clk);
  endtask

  function automatic string access_text(access_t access);
    return $sformatf("presented after %0d, taken %0d, answered %0d, data %08h, response %0d",
                     access.present, access.accept, access.answer, access.data, access.response);
  endfunction

  // Call at a drive point
  task automatic axi_read(input logic [11:0] address, output access_t access);
    access = '{cycle, 0, 0, 'x, 'x};
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    while (access.answer == 0) begin
      to_sample_point();
      if (cycle - access.present > ACCESS_LIMIT) begin
        fail($sformatf("read of %03h got no answer in %0d cycles", address, ACCESS_LIMIT));
        axi_arvalid = 1'b0;
        return;
      end
      if (access.accept == 0) begin
        if (axi_arready === 1'b1) begin
          access.accept = cycle + 1;
        end
      end else if (axi_rvalid === 1'b1) begin
        access.answer   = cycle + 1;
        access.data     = axi_rdata;
        access.response = axi_rresp;
      end
      @(negedge clk);
      if (access.accept != 0) begin
        axi_arvalid = 1'b0;
      end
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output access_t access);
    access = '{cycle, 0, 0, data, 'x};
    axi_awaddr  = address;
    axi_wdata   = data;
    axi_wstrb   = strobe;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    while (access.answer == 0) begin
      to_sample_point();
      if (cycle - access.present > ACCESS_LIMIT) begin
        fail($sformatf("write to %03h got no answer in %0d cycles", address, ACCESS_LIMIT));
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        return;
      end
      if (access.accept == 0) begin
        if (axi_awready === 1'b1 && axi_wready === 1'b1) begin
          access.accept = cycle + 1;
        end
      end else if (axi_bvalid === 1'b1) begin
        access.answer   = cycle + 1;
        access.response = axi_bresp;
      end
      @(negedge clk);
      if (access.accept != 0) begin
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
      end
    end
  endtask

  //============================================================================
  // Power-up
  //============================================================================
  // The control outputs of the AXI4-Lite port are watched from the start
  // until the first access. The resets are held for 80 cycles, as in the
  // main testbench, so that the reference side's reset has reached STATUS
  // through its synchronizers before that access.
  bit          watch_outputs      = 1'b1;
  int unsigned outputs_known_from = 0;

  always @(negedge clk) begin
    if (watch_outputs) begin
      if ({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, axi_irq} === 6'b0) begin
        if (outputs_known_from == 0) begin
          outputs_known_from = cycle;
        end
      end else begin
        outputs_known_from = 0;
      end
    end
  end

  // A register read taken at edge n returns the state before n, so the
  // reference side still shows in reset up to the edge of its release.
  function automatic bit ref_in_reset_at(longint unsigned edge_number, realtime release_time);
    realtime rise;
    rise = first_time_after(ref_logic_rises, release_time);
    return rise == 0 || edge_time[edge_number] <= rise;
  endfunction

  task automatic power_up();
    access_t         status;
    longint unsigned axi_release;
    longint unsigned core_release;
    longint unsigned axi_leave;
    longint unsigned core_leave;

    edges(80);
    #(PERIOD_NS * 0.31);
    ref_rst_n = 1'b1;
    edges(3);
    #(PERIOD_NS * 0.47);
    axi_rst_n   = 1'b1;
    axi_release = cycle + 1;

    fork
      begin
        edges(2);
        #(PERIOD_NS * 0.23);
        rst_n        = 1'b1;
        core_release = cycle + 1;
        core_reset_released();
      end
      begin
        to_drive_point();
        watch_outputs = 1'b0;
        axi_read(REG_STATUS, status);
      end
    join

    report("power_up.axi_outputs_low", $sformatf("from edge %0d", outputs_known_from));
    expect_true("power_up.axi_outputs_low", $sformatf("low from edge %0d", outputs_known_from),
                outputs_known_from != 0 && outputs_known_from <= 9, "low from the ninth clk edge of reset");

    axi_leave  = first_from(axi_logic_rises, axi_release);
    core_leave = first_from(core_logic_rises, core_release);
    report("power_up.axi_logic_out_of_reset", $sformatf("edge %0d, release before %0d", axi_leave, axi_release));
    report("power_up.core_logic_out_of_reset", $sformatf("edge %0d, release before %0d", core_leave, core_release));
    expect_true("power_up.axi_logic_out_of_reset", $sformatf("at edge %0d", axi_leave),
                axi_leave > axi_release + 3, "later than the fourth edge, since the divider was held");
    expect_edge("power_up.core_logic_out_of_reset", "out of reset", core_leave, core_release + 3,
                "fourth clk edge after the release");

    report("power_up.first_read_status", access_text(status));
    expect_edge("power_up.first_read_status", "taken", status.accept, axi_edge_after(axi_leave, 2),
                "second clk_axi edge after the AXI logic leaves reset");
    expect_edge("power_up.first_read_status", "answered", status.answer, axi_edge_after(status.accept, 1),
                "register read answered in the next clk_axi cycle");
    expect_true("power_up.first_read_status", $sformatf("STATUS %03b", status.data[2:0]),
                status.data[1:0] === {status.accept <= core_release + 3, 1'b0},
                "CORE_RESET up to the fourth edge after the release, HOLD 0");
  endtask

  //============================================================================
  // AXI reset alone
  //============================================================================
  // Kinds: 0 releases so that the fourth edge is a clk_axi edge, 1 so that it
  // is not, and 2 is a reset shorter than two clk_axi cycles.
  task automatic axi_reset(string name, int kind);
    access_t         status;
    access_t         enable;
    longint unsigned release_edge;
    longint unsigned leave;
    longint unsigned taken;

    to_drive_point();
    #(PERIOD_NS * 0.3);
    axi_rst_n = 1'b0;
    if (kind == 2) begin
      #(PERIOD_NS * 1.3);
    end else begin
      edges(24);
      if (kind == 0) begin
        to_drive_point();
      end else begin
        to_sample_point();
      end
      #(PERIOD_NS * 0.2);
    end
    axi_rst_n    = 1'b1;
    release_edge = cycle + 1;

    to_drive_point();
    fork
      axi_read(REG_STATUS, status);
      axi_write(REG_IRQ_ENABLE, 32'h1, 4'b0001, enable);
    join

    leave = first_from(axi_logic_rises, release_edge);
    taken = axi_edge_after(leave, 2);
    report({name, ".axi_logic_out_of_reset"}, $sformatf("edge %0d, release before %0d", leave, release_edge));
    report({name, ".first_read_status"}, access_text(status));
    report({name, ".first_write_irq_enable"}, access_text(enable));
    if (kind == 2) begin
      expect_true({name, ".axi_logic_out_of_reset"}, $sformatf("at edge %0d", leave),
                  leave > release_edge + 3, "later than the fourth edge after a short reset");
    end else begin
      expect_edge({name, ".axi_logic_out_of_reset"}, "out of reset", leave, release_edge + 3,
                  "fourth clk edge that samples axi_rst_n high");
      expect_true({name, ".first_read_status"}, $sformatf("taken at C%0d", status.accept - release_edge + 1),
                  status.accept - release_edge + 1 inside {7, 8}, "seventh or eighth clk edge after the release");
    end
    expect_edge({name, ".first_read_status"}, "taken", status.accept, taken,
                "second clk_axi edge after the AXI logic leaves reset");
    expect_edge({name, ".first_read_status"}, "answered", status.answer, axi_edge_after(status.accept, 1),
                "register read answered in the next clk_axi cycle");
    expect_edge({name, ".first_write_irq_enable"}, "taken", enable.accept, taken,
                "second clk_axi edge after the AXI logic leaves reset");
  endtask

  //============================================================================
  // Core reset alone
  //============================================================================
  // A STATUS read is put up before the release so that it is taken at the
  // fourth edge after it, when the core leaves reset. The first access after
  // the release is a write.
  task automatic core_reset();
    access_t         status;
    access_t         enable;
    longint unsigned release_edge;
    longint unsigned leave;

    to_drive_point();
    #(PERIOD_NS * 0.3);
    rst_n = 1'b0;
    core_reset_asserted();
    edges(40);

    to_drive_point();
    fork
      axi_read(REG_STATUS, status);
      begin
        #(PERIOD_NS * 0.2);
        rst_n        = 1'b1;
        release_edge = cycle + 1;
        core_reset_released();
        to_drive_point();
        axi_write(REG_IRQ_ENABLE, 32'h1, 4'b0001, enable);
      end
    join

    leave = first_from(core_logic_rises, release_edge);
    report("core_reset.core_logic_out_of_reset", $sformatf("edge %0d, release before %0d", leave, release_edge));
    report("core_reset.read_status", access_text(status));
    report("core_reset.first_write_irq_enable", access_text(enable));
    expect_edge("core_reset.core_logic_out_of_reset", "out of reset", leave, release_edge + 3,
                "fourth clk edge after the release");
    expect_edge("core_reset.read_status", "taken", status.accept, axi_edge_after(status.present, 2),
                "ready rises in the clk_axi cycle after the request is seen");
    expect_edge("core_reset.read_status", "answered", status.answer, axi_edge_after(status.accept, 1),
                "register read answered in the next clk_axi cycle");
    expect_true("core_reset.read_status", $sformatf("STATUS %03b taken at edge %0d", status.data[2:0], status.accept),
                status.data[1:0] === {status.accept <= release_edge + 3, 1'b0},
                "CORE_RESET up to the fourth edge after the release, HOLD 0");
    expect_edge("core_reset.first_write_irq_enable", "taken", enable.accept, axi_edge_after(enable.present, 2),
                "ready rises in the clk_axi cycle after the request is seen");
  endtask

  //============================================================================
  // Reference reset alone
  //============================================================================
  task automatic ref_reset();
    access_t access;
    access_t config_write;
    realtime release_time;
    realtime leave;
    realtime fourth;
    int      polls;

    to_drive_point();
    #(PERIOD_NS * 0.4);
    ref_rst_n = 1'b0;
    edges(300);
    @(posedge clk_ref);
    #3.1;
    ref_rst_n    = 1'b1;
    release_time = $realtime;

    to_drive_point();
    fork
      axi_read(REG_STATUS, access);
      axi_write(REG_CONFIG, 32'h0000_0011, 4'b0011, config_write);
    join
    report("ref_reset.first_read_status", access_text(access));
    report("ref_reset.first_write_config", access_text(config_write));
    expect_edge("ref_reset.first_read_status", "taken", access.accept, axi_edge_after(access.present, 2),
                "ready rises in the clk_axi cycle after the request is seen");
    expect_edge("ref_reset.first_read_status", "answered", access.answer, axi_edge_after(access.accept, 1),
                "register read answered in the next clk_axi cycle");
    expect_true("ref_reset.first_read_status", $sformatf("STATUS %03b", access.data[2:0]),
                access.data[2:0] === 3'b100, "REF_RESET while the reference side is in reset");
    expect_true("ref_reset.first_write_config", $sformatf("response %0d", config_write.response),
                config_write.response === SLVERR, "sensor access refused while the reference side is in reset");

    // STATUS until REF_RESET clears
    polls = 0;
    do begin
      axi_read(REG_STATUS, access);
      polls++;
      report($sformatf("ref_reset.status_poll_%0d", polls), access_text(access));
      if (ref_in_reset_at(access.accept, release_time)) begin
        expect_true($sformatf("ref_reset.status_poll_%0d", polls), $sformatf("STATUS %03b", access.data[2:0]),
                    access.data[2] === 1'b1, "REF_RESET until the reference side leaves reset");
      end
    end while (access.data[2] !== 1'b0 && polls < 40);

    leave  = first_time_after(ref_logic_rises, release_time);
    fourth = 0;
    foreach (ref_edges[n]) begin
      if (ref_edges[n] > release_time && fourth == 0 && n + 3 < ref_edges.size()) begin
        fourth = ref_edges[n + 3];
      end
    end
    report("ref_reset.ref_logic_out_of_reset", $sformatf("%0.3f ns after the release", leave - release_time));
    expect_true("ref_reset.ref_logic_out_of_reset", $sformatf("%0.3f ns after the release", leave - release_time),
                leave != 0 && leave == fourth, "fourth clk_ref edge after the release");

    axi_read(REG_TEMP, access);
    report("ref_reset.read_temp", access_text(access));
    expect_true("ref_reset.read_temp", $sformatf("data %08h response %0d", access.data, access.response),
                access.response === OKAY && access.data === {16'h0, sensor_stimulus_pkg::temperature},
                "sensor answers once the reference side is out of reset");
  endtask

  //============================================================================
  // Traffic
  //============================================================================
  logic [31:0]  case_count  [3];
  logic [255:0] case_beats  [48];
  logic [33:0]  case_addr   [2048];
  logic [511:0] case_lines  [2048];
  logic [127:0] case_expect [32768];

  // Only the first triangles are sent, one to each lane, and the
  // latencies and readiness are fixed, so that both runs see the same
  // stimulus whatever their random streams.
  task automatic start_traffic();
    string prefix;
    prefix = {"tests/cases/", CASE_NAME};
    $readmemh({prefix, "_count.hex"}, case_count);
    if (case_count[0] < TRIANGLES || case_count[0] > 16 || case_count[1] > 2048 || case_count[2] > 32768) begin
      fail($sformatf("case %s has sizes %0d %0d %0d outside the bench's arrays", CASE_NAME,
                     case_count[0], case_count[1], case_count[2]));
      return;
    end
    $readmemh({prefix, "_desc.hex"}, case_beats, 0, 3 * case_count[0] - 1);
    $readmemh({prefix, "_mem_addr.hex"}, case_addr, 0, case_count[1] - 1);
    $readmemh({prefix, "_mem_data.hex"}, case_lines, 0, case_count[1] - 1);
    $readmemh({prefix, "_expect.hex"}, case_expect, 0, case_count[2] - 1);
    for (int n = 0; n < 3 * case_count[0]; n++) begin
      u_descriptors.beats[n] = case_beats[n];
    end
    for (int n = 0; n < case_count[0]; n++) begin
      add_triangle({case_beats[3 * n + 2], case_beats[3 * n + 1], case_beats[3 * n]});
    end
    for (int n = 0; n < case_count[1]; n++) begin
      u_l1.load_line(case_addr[n], case_lines[n]);
    end
    for (int n = 0; n < case_count[2]; n++) begin
      add_expected(case_expect[n]);
    end

    u_l1.latency_min  = 16;
    u_l1.latency_span = 0;
    u_l1.reorder      = 0;
    u_out0.enabled    = 1;
    u_out1.enabled    = 1;
    u_descriptors.send(0, TRIANGLES);

    // Every lane in its stride before the first alarm
    while ((issue_count[0] < 64 || issue_count[1] < 64 || issue_count[2] < 64 || issue_count[3] < 64)
           && cycle < MAX_EDGES - 100) begin
      @(posedge clk);
    end
    report("traffic.lanes_issuing", $sformatf("edge %0d", cycle));
  endtask

  //============================================================================
  // Droop alarm
  //============================================================================
  // Each alarm rises after edge E0 and before E1. A STATUS read is put up so
  // that it is taken at the first clk_axi edge from E2 on: E2 itself when E0
  // is a clk_axi edge (even alarms), where hold rises, and E3 otherwise (odd
  // alarms), which also moves the lanes' issue slots against E1.
  typedef struct {
    int unsigned     offset_ps;
    int unsigned     width_ps;
    int unsigned     hold_off;
    longint unsigned first;
    longint unsigned fall;
  } pulse_t;

  pulse_t      pulses [$];
  int unsigned hold_off = 256;

  task automatic alarm(int unsigned number, real offset_ns, real width_ns, int unsigned long_edges);
    access_t         status;
    access_t         clear;
    pulse_t          pulse;
    longint unsigned present;
    longint unsigned second;
    longint unsigned synced;
    longint unsigned status_set;
    longint unsigned irq_rise;
    longint unsigned irq_fall;
    longint unsigned resume;
    string           name;

    name = $sformatf("alarm_%0d", number);
    to_drive_point();
    present     = cycle;
    pulse.first = present + ((number % 2 == 0) ? 3 : 2);
    second      = pulse.first + 1;
    fork
      axi_read(REG_STATUS, status);
      begin
        do begin
          @(posedge clk);
        end while (cycle != pulse.first - 1);
        #(offset_ns);
        sensor_stimulus_pkg::alarm = 1'b1;
        if (long_edges > 0) begin
          edges(long_edges);
          #(PERIOD_NS * 0.55);
        end else begin
          #(width_ns);
        end
        sensor_stimulus_pkg::alarm = 1'b0;
        pulse.fall = cycle + 1;
      end
    join
    pulse.offset_ps = int'(offset_ns * 1000.0);
    pulse.width_ps  = long_edges > 0 ? 0 : int'(width_ns * 1000.0);
    pulse.hold_off  = hold_off;
    pulses.push_back(pulse);

    // Clear IRQ_STATUS once issue has resumed
    resume = (pulse.fall > pulse.first + 2 ? pulse.fall : pulse.first + 2) + hold_off + 3;
    while (cycle < resume + 8) begin
      @(posedge clk);
    end
    to_drive_point();
    axi_write(REG_IRQ_STATUS, 32'h1, 4'b0001, clear);
    while (cycle < resume + 160) begin
      @(posedge clk);
    end

    synced     = first_from(synced_rises, pulse.first);
    status_set = first_from(irq_status_rises, pulse.first);
    irq_rise   = first_from(irq_rises, pulse.first);
    irq_fall   = first_from(irq_falls, irq_rise);
    report({name, ".pulse"}, $sformatf("offset %0d ps, width %0d ps, HOLD_OFF %0d, E1 %0d, F %0d",
                                       pulse.offset_ps, pulse.width_ps, hold_off, pulse.first, pulse.fall));
    report({name, ".hold_rise"}, $sformatf("edge %0d", synced));
    report({name, ".read_status"}, access_text(status));
    report({name, ".irq"}, $sformatf("IRQ_STATUS.ALARM set at %0d, axi_irq rises at %0d, clear taken at %0d, axi_irq falls at %0d",
                                     status_set, irq_rise, clear.accept, irq_fall));
    expect_edge({name, ".hold_rise"}, "second stage high", synced, second, "E2");
    expect_edge({name, ".read_status"}, "taken", status.accept, axi_edge_after(present, 2),
                "ready rises in the clk_axi cycle after the request is seen");
    expect_true({name, ".read_status"}, $sformatf("HOLD %b taken at edge %0d", status.data[0], status.accept),
                status.data[0] === (status.accept > second), "hold is high after E2");
    expect_true({name, ".irq"}, $sformatf("IRQ_STATUS.ALARM set at edge %0d", status_set),
                status_set > second, "set from the rise of hold, after E2");
    expect_edge({name, ".irq"}, "axi_irq rises", irq_rise, axi_edge_after(status_set, 1),
                "one clk_axi cycle after IRQ_STATUS");
  endtask

  task automatic alarms();
    real     offsets [7] = '{0.001, 0.100, 0.250, 0.357, 0.500, 0.650, 0.712};
    access_t access;

    to_drive_point();
    axi_write(REG_IRQ_ENABLE, 32'h1, 4'b0001, access);
    foreach (offsets[n]) begin
      start_at($sformatf("alarm %0d", n), ALARM_START + n * ALARM_STRIDE);
      alarm(n, offsets[n] * PERIOD_NS / 0.714, 0.1, 0);
    end
    to_drive_point();
    axi_write(REG_HOLD_OFF, 32'd150, 4'b0011, access);
    hold_off = 150;
    start_at("alarm 7", ALARM_START + 7 * ALARM_STRIDE);
    alarm(7, 0.3 * PERIOD_NS, 0.1, 0);
    start_at("alarm 8", ALARM_START + 8 * ALARM_STRIDE);
    alarm(8, 0.3 * PERIOD_NS, 0.0, 300);
  endtask

  // Edges from E1 to each lane's last issue, E1 counting as one, and the
  // issues in the window before the alarm
  task automatic issue_table();
    int unsigned     earlier;
    longint unsigned last;
    int unsigned     span;

    foreach (pulses[p]) begin
      for (int lane = 0; lane < 4; lane++) begin
        earlier = 0;
        last   = 0;
        for (longint unsigned n = pulses[p].first - BEFORE_EDGES; n < pulses[p].first; n++) begin
          earlier += issued[lane][n];
        end
        for (longint unsigned n = pulses[p].first; n < pulses[p].first + AFTER_EDGES; n++) begin
          if (issued[lane][n]) begin
            last = n;
          end
        end
        span = last == 0 ? 0 : last - pulses[p].first + 1;
        $display("ISSUE alarm %0d lane %0d offset %0d width %0d hold_off %0d e1 %0d before %0d last %0d edges %0d",
                 p, lane, pulses[p].offset_ps, pulses[p].width_ps, pulses[p].hold_off, pulses[p].first,
                 earlier, last, span);
        expect_true($sformatf("alarm_%0d.lane_%0d_issue", p, lane), $sformatf("last issue %0d edges from E1", span),
                    span <= 2, "no issue from E3 on");
      end
    end
  endtask

  //============================================================================
  // Sequence
  //============================================================================
  initial begin
    #0.5;
    power_up();
    start_at("axi_reset_even", 150);
    axi_reset("axi_reset_even", 0);
    start_at("axi_reset_odd", 200);
    axi_reset("axi_reset_odd", 1);
    start_at("axi_reset_short", 250);
    axi_reset("axi_reset_short", 2);
    start_at("core_reset", 300);
    core_reset();
    start_at("ref_reset", 400);
    ref_reset();
    start_at("traffic", 900);
    start_traffic();
    alarms();
    issue_table();
    report("traffic.records", $sformatf("%0d delivered", records_received));
    $display("EDGES END edges %0d misses %0d errors %0d", cycle, misses, error_count);
    if (error_count != 0) begin
      $display("first error: %s", first_error);
    end
    $finish;
  end

  initial begin
    wait (cycle >= MAX_EDGES - 1);
    $display("EDGES WATCHDOG at edge %0d", cycle);
    $finish;
  end

endmodule
