//------------------------------------------------------------------------------
// tb_vde_lane.sv  Self-checking testbench of one lane
//------------------------------------------------------------------------------
module tb_vde_lane;

  parameter int LANE_CYCLES = 1;

  localparam int MAX_FEED    = 1 << 20;
  localparam int MAX_RECORDS = 1 << 20;
  localparam int CREDITS     = 16;
  localparam int RECORDS     = 64;

  //----------------------------------------------------------------------------
  // Clock and reset
  //----------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #357 clk = ~clk;

  //----------------------------------------------------------------------------
  // Lane
  //----------------------------------------------------------------------------
  logic         hold = 1'b0;
  logic         feed_valid;
  logic         feed_kind;
  logic         feed_last;
  logic [63:0]  feed_data;
  logic         credit_valid;
  logic         record_done;
  logic         vtx_valid;
  logic         vtx_ready = 1'b0;
  logic [127:0] vtx_data;
  logic         scan_out;

  vde_lane #(
    .LANE_CYCLES (LANE_CYCLES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      (1'b0),
    .scan_out     (scan_out),
    .hold         (hold),
    .feed_valid   (feed_valid),
    .feed_kind    (feed_kind),
    .feed_last    (feed_last),
    .feed_data    (feed_data),
    .credit_valid (credit_valid),
    .record_done  (record_done),
    .vtx_valid    (vtx_valid),
    .vtx_ready    (vtx_ready),
    .vtx_data     (vtx_data)
  );

  //----------------------------------------------------------------------------
  // Vectors and settings
  //----------------------------------------------------------------------------
  logic [67:0]  feed_memory   [MAX_FEED];
  logic [127:0] expect_memory [MAX_RECORDS];
  logic [31:0]  counts        [3];
  int           feed_count;
  int           record_count;
  int           triangle_count;

  string vectors;
  int    gap_percent;
  int    hold_percent;
  int    stall_percent;
  int    stall_burst;
  int    reset_after;
  int    measure_rate;
  int    seed;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) vectors = ".";
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("hold=%d", hold_percent)) hold_percent = 0;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("burst=%d", stall_burst)) stall_burst = 0;
    if (!$value$plusargs("reset_after=%d", reset_after)) reset_after = 0;
    if (!$value$plusargs("rate=%d", measure_rate)) measure_rate = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $readmemh({vectors, "/count.hex"}, counts);
    feed_count     = int'(counts[0]);
    record_count   = int'(counts[1]);
    triangle_count = int'(counts[2]);
    $readmemh({vectors, "/feed.hex"}, feed_memory, 0, feed_count - 1);
    $readmemh({vectors, "/expect.hex"}, expect_memory, 0, record_count - 1);
    $display("lane bench: LANE_CYCLES %0d, %0d feed items, %0d records, %0d triangles",
             LANE_CYCLES, feed_count, record_count, triangle_count);
  end

  //----------------------------------------------------------------------------
  // Feed side: setup output register, two top stages, credits
  //----------------------------------------------------------------------------
  logic [2:0]  stage_valid;
  logic [65:0] stage_item [3];
  logic [1:0]  credit_stage;
  int          credits;
  int          feed_index;
  int          frame_beat;
  int          records_started;
  int          records_done;

  assign feed_valid = stage_valid[2];
  assign feed_kind  = stage_item[2][65];
  assign feed_last  = stage_item[2][64];
  assign feed_data  = stage_item[2][63:0];

  always_ff @(posedge clk) begin
    logic        send;
    logic [65:0] item;

    if (!rst_n) begin
      stage_valid     <= '0;
      credit_stage    <= '0;
      credits         <= CREDITS;
      feed_index      <= 0;
      frame_beat      <= 0;
      records_started <= 0;
      records_done    <= 0;
    end else begin
      item = feed_memory[feed_index][65:0];
      send = (feed_index < feed_count) && (credits > 0) && ($urandom_range(99) >= gap_percent);

      // The scheduler gives a lane at most 64 records that are not done
      if (send && !item[65] && frame_beat == 0 && (records_started - records_done) >= RECORDS) begin
        send = 1'b0;
      end

      stage_valid   <= {stage_valid[1:0], send};
      stage_item[0] <= item;
      stage_item[1] <= stage_item[0];
      stage_item[2] <= stage_item[1];

      credit_stage <= {credit_stage[0], credit_valid};
      credits      <= credits - int'(send) + int'(credit_stage[1]);

      if (send) begin
        feed_index <= feed_index + 1;
        if (!item[65]) begin
          frame_beat <= (frame_beat == 11) ? 0 : frame_beat + 1;
          if (frame_beat == 0) begin
            records_started <= records_started + 1;
          end
        end
      end

      if (record_done) begin
        records_done <= records_done + 1;
      end
    end
  end

  //----------------------------------------------------------------------------
  // Hold and output backpressure
  //----------------------------------------------------------------------------
  int hold_left;
  int stall_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold       <= 1'b0;
      hold_left  <= 0;
      vtx_ready  <= 1'b0;
      stall_left <= 0;
    end else begin
      if (hold_left > 0) begin
        hold_left <= hold_left - 1;
        hold      <= 1'b1;
      end else if ($urandom_range(99) < hold_percent) begin
        hold_left <= int'($urandom_range(30));
        hold      <= 1'b1;
      end else begin
        hold <= 1'b0;
      end

      if (stall_left > 0) begin
        stall_left <= stall_left - 1;
        vtx_ready  <= 1'b0;
      end else if (stall_burst > 0 && $urandom_range(999) == 0) begin
        stall_left <= stall_burst;
        vtx_ready  <= 1'b0;
      end else begin
        vtx_ready <= ($urandom_range(99) >= stall_percent);
      end
    end
  end

  //----------------------------------------------------------------------------
  // Checks
  //----------------------------------------------------------------------------
  int  record_index;
  int  errors;
  int  cycle;
  int  window_start_cycle;
  int  window_start_record;
  int  hold_cycles;
  logic hold_sampled;
  logic reset_sampled;
  logic reset_settled;
  logic reset_done;

  initial begin
    errors      = 0;
    cycle       = 0;
    hold_cycles = 0;
    reset_done  = 1'b0;
  end

  // Pipe latency from the first issue to the first record offered
  int first_issue_cycle = -1;
  int first_record_cycle = -1;

  always @(posedge clk) begin
    if (first_issue_cycle < 0 && rst_n && dut.u_issue.slot_valid) begin
      first_issue_cycle = cycle;
    end
    if (first_record_cycle < 0 && rst_n && vtx_valid) begin
      first_record_cycle = cycle;
      $display("lane bench: first record offered %0d cycles after its issue",
               first_record_cycle - first_issue_cycle);
    end
  end

  always @(posedge clk) begin
    cycle         <= cycle + 1;
    hold_sampled  <= hold & rst_n;
    reset_sampled <= ~rst_n;
    reset_settled <= reset_sampled & ~rst_n;
    if (hold & rst_n) begin
      hold_cycles <= hold_cycles + 1;
    end

    if (!rst_n) begin
      record_index <= 0;
    end else if (vtx_valid && vtx_ready) begin
      if (record_index >= record_count) begin
        $error("extra record %h", vtx_data);
        errors = errors + 1;
      end else if (vtx_data !== expect_memory[record_index]) begin
        $error("record %0d: got %h expected %h", record_index, vtx_data, expect_memory[record_index]);
        errors = errors + 1;
      end
      record_index <= record_index + 1;
    end
  end

  // No issue in a cycle in which hold was high
  always @(negedge clk) begin
    if (rst_n && hold_sampled && dut.u_issue.slot_valid) begin
      $error("micro-vertex issued while hold was high");
      errors = errors + 1;
    end
  end

  // The lane registers rst_n once, so its control outputs are low from the
  // second edge of reset on and never unknown after it
  always @(negedge clk) begin
    if (!rst_n && reset_settled && (vtx_valid !== 1'b0 || credit_valid !== 1'b0 || record_done !== 1'b0)) begin
      $error("control output high or unknown in reset");
      errors = errors + 1;
    end
    if (rst_n && ($isunknown(vtx_valid) || $isunknown(credit_valid) || $isunknown(record_done))) begin
      $error("control output unknown after reset");
      errors = errors + 1;
    end
  end

  //----------------------------------------------------------------------------
  // Sequence
  //----------------------------------------------------------------------------
  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // Reset in mid-traffic, then the whole stream again
    if (reset_after > 0) begin
      wait (record_index >= reset_after);
      @(posedge clk);
      rst_n <= 1'b0;
      repeat (5) @(posedge clk);
      rst_n <= 1'b1;
      reset_done = 1'b1;
      $display("lane bench: core reset after %0d records, stream restarted", reset_after);
    end

    if (measure_rate != 0) begin
      wait (record_index >= record_count / 4);
      window_start_cycle  = cycle;
      window_start_record = record_index;
      wait (record_index >= 3 * record_count / 4);
      begin
        real rate;
        rate = 1000.0 * (record_index - window_start_record) / (cycle - window_start_cycle);
        $display("FIGURE uverts_per_kcycle %0d", int'(rate));
        if (rate < 0.97 * 1000.0 / LANE_CYCLES) begin
          $error("rate %0.1f per kcycle is below 97%% of %0d", rate, 1000 / LANE_CYCLES);
          errors = errors + 1;
        end
      end
    end

    wait (record_index >= record_count);
    repeat (200) @(posedge clk);

    if (records_done != triangle_count) begin
      $error("record_done pulses %0d, triangles %0d", records_done, triangle_count);
      errors = errors + 1;
    end
    if (credits != CREDITS) begin
      $error("credits %0d after drain, expected %0d", credits, CREDITS);
      errors = errors + 1;
    end
    if (record_index != record_count) begin
      $error("records %0d, expected %0d", record_index, record_count);
      errors = errors + 1;
    end
    $display("lane bench: %0d records checked, %0d errors, %0d hold cycles, %0d cycles",
             record_index, errors, hold_cycles, cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $fatal(1, "FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd714 * 64'd4000000);
    $fatal(1, "timeout at record %0d of %0d", record_index, record_count);
  end

endmodule
