//------------------------------------------------------------------------------
// setup_tb.sv  Partition testbench of vde_setup
//------------------------------------------------------------------------------
`timescale 1ns / 1ps

module setup_tb;

  localparam int LANES       = 4;
  localparam int FIFO_DEPTH  = 16;
  localparam int MAX_TRIANGLES = 256;

  //----------------------------------------------------------------------------
  // Settings
  //----------------------------------------------------------------------------
  string case_name;
  string case_dir;
  string record_dir;
  int    latency_min;
  int    latency_max;
  int    request_ready_pct;
  int    stray_pct;
  int    desc_gap_pct;
  int    lane_stall_pct;
  int    check_rate;
  int    reset_after;
  int    reset_length;
  int    seed;

  //----------------------------------------------------------------------------
  // Clock and reset
  //----------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint cycle = 0;

  always #0.357 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  //----------------------------------------------------------------------------
  // Device under test
  //----------------------------------------------------------------------------
  logic         desc_valid;
  logic         desc_last;
  logic [255:0] desc_data;
  logic         desc_ready;
  logic         l1_req_valid;
  logic         l1_req_ready;
  logic [33:0]  l1_req_addr;
  logic [7:0]   l1_req_tag;
  logic         l1_rsp_valid;
  logic         l1_rsp_ready;
  logic [7:0]   l1_rsp_tag;
  logic [511:0] l1_rsp_data;
  logic [LANES-1:0]       feed_valid;
  logic [LANES-1:0]       feed_kind;
  logic [LANES-1:0]       feed_last;
  logic [LANES-1:0][63:0] feed_data;
  logic [LANES-1:0]       credit_valid;
  logic         sched_valid;
  logic [11:0]  sched_uverts;
  logic         sched_grant;
  logic [1:0]   sched_lane;
  logic         stale_drop;
  logic         scan_out;

  vde_setup dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (1'b0),
    .scan_out      (scan_out),
    .desc_valid    (desc_valid),
    .desc_last     (desc_last),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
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
    .feed1_valid   (feed_valid[1]),
    .feed1_kind    (feed_kind[1]),
    .feed1_last    (feed_last[1]),
    .feed1_data    (feed_data[1]),
    .feed2_valid   (feed_valid[2]),
    .feed2_kind    (feed_kind[2]),
    .feed2_last    (feed_last[2]),
    .feed2_data    (feed_data[2]),
    .feed3_valid   (feed_valid[3]),
    .feed3_kind    (feed_kind[3]),
    .feed3_last    (feed_last[3]),
    .feed3_data    (feed_data[3]),
    .credit0_valid (credit_valid[0]),
    .credit1_valid (credit_valid[1]),
    .credit2_valid (credit_valid[2]),
    .credit3_valid (credit_valid[3]),
    .sched_valid   (sched_valid),
    .sched_uverts  (sched_uverts),
    .sched_grant   (sched_grant),
    .sched_lane    (sched_lane),
    .stale_drop    (stale_drop)
  );

  //----------------------------------------------------------------------------
  // Case data
  //----------------------------------------------------------------------------
  logic [31:0]  counts [0:2];
  logic [255:0] desc_beats [0:3*MAX_TRIANGLES-1];
  logic [767:0] expect_records [0:MAX_TRIANGLES-1];
  logic [33:0]  memory_address [0:4095];
  logic [511:0] memory_data [0:4095];
  logic [511:0] memory [logic [27:0]];
  int           triangle_of_id [int];
  int           triangles;
  int           lines;
  int           errors = 0;
  int           triangles_done = 0;
  int           expected_done = 0;
  int           first_after_reset = 0;

  function automatic int uverts_of(int level);
    int segments;
    segments = 1 << level;
    return (segments + 1) * (segments + 2) / 2;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  //----------------------------------------------------------------------------
  // Descriptor driver
  //----------------------------------------------------------------------------
  int sent_beats = 0;
  int send_limit;

  always @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_last  <= 1'b0;
      desc_data  <= '0;
    end else begin
      if (desc_valid && desc_ready) begin
        sent_beats = sent_beats + 1;
      end
      if (!desc_valid || desc_ready) begin
        if (sent_beats < 3 * send_limit && $urandom_range(99) >= desc_gap_pct) begin
          desc_valid <= 1'b1;
          desc_data  <= desc_beats[sent_beats];
          desc_last  <= (sent_beats % 3) == 2;
        end else begin
          desc_valid <= 1'b0;
        end
      end
    end
  end

  //----------------------------------------------------------------------------
  // L1 model
  //----------------------------------------------------------------------------
  // Returns come back in random order after a random latency. Stray returns
  // use tags that await nothing: not outstanding, and none of the next four
  // slots of their ring, which may already be requested behind the port.
  typedef struct {
    logic [7:0]  tag;
    logic [27:0] line;
    longint      due;
  } read_t;

  read_t    outstanding [$];
  logic [5:0] last_slot [LANES];
  bit       lane_started [LANES];
  int       strays_sent = 0;
  int       drops_seen = 0;
  int       returns_sent = 0;
  int       requests_seen = 0;

  function automatic bit tag_is_busy(logic [7:0] tag);
    foreach (outstanding[i]) begin
      if (outstanding[i].tag == tag) begin
        return 1'b1;
      end
    end
    if (l1_req_valid && l1_req_tag == tag) begin
      return 1'b1;
    end
    if (!lane_started[tag[7:6]] && tag[5:0] < 6'd4) begin
      return 1'b1;
    end
    if (lane_started[tag[7:6]] && 6'(tag[5:0] - last_slot[tag[7:6]] - 6'd1) < 6'd4) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      l1_req_ready <= 1'b0;
      l1_rsp_valid <= 1'b0;
      l1_rsp_tag   <= '0;
      l1_rsp_data  <= '0;
      outstanding.delete();
      foreach (lane_started[lane]) begin
        lane_started[lane] = 1'b0;
      end
    end else begin
      // Requests
      if (l1_req_valid && l1_req_ready) begin
        read_t read;
        logic [1:0] lane;
        read.tag  = l1_req_tag;
        read.line = l1_req_addr[33:6];
        read.due  = cycle + longint'($urandom_range(latency_max, latency_min));
        lane      = l1_req_tag[7:6];
        if (l1_req_addr[5:0] != 6'd0) begin
          fail($sformatf("request address %h not line aligned", l1_req_addr));
        end
        if (!memory.exists(read.line)) begin
          fail($sformatf("request for line %h outside the image", l1_req_addr));
        end
        if (lane_started[lane] && l1_req_tag[5:0] != 6'(last_slot[lane] + 6'd1)) begin
          fail($sformatf("lane %0d requested slot %0d out of ring order", lane, l1_req_tag[5:0]));
        end
        foreach (outstanding[i]) begin
          if (outstanding[i].tag == l1_req_tag) begin
            fail($sformatf("slot %h requested twice", l1_req_tag));
          end
        end
        lane_started[lane] = 1'b1;
        last_slot[lane]    = l1_req_tag[5:0];
        outstanding.push_back(read);
        requests_seen++;
      end
      l1_req_ready <= $urandom_range(99) < request_ready_pct;

      // Returns
      if (!l1_rsp_valid || l1_rsp_ready) begin
        int due [$];
        due = outstanding.find_index() with (item.due <= cycle);
        l1_rsp_valid <= 1'b0;
        if (due.size() > 0) begin
          int pick;
          pick = due[$urandom_range(due.size() - 1)];
          l1_rsp_valid <= 1'b1;
          l1_rsp_tag   <= outstanding[pick].tag;
          l1_rsp_data  <= memory[outstanding[pick].line];
          outstanding.delete(pick);
          returns_sent++;
        end else if (triangles_done < expected_done && $urandom_range(99) < stray_pct) begin
          logic [7:0] tag;
          tag = 8'($urandom_range(255));
          if (!tag_is_busy(tag)) begin
            l1_rsp_valid <= 1'b1;
            l1_rsp_tag   <= tag;
            l1_rsp_data  <= {16{$urandom()}};
            strays_sent++;
          end
        end
      end
      if (stale_drop) begin
        drops_seen++;
      end
    end
  end

  //----------------------------------------------------------------------------
  // Scheduler stand-in
  //----------------------------------------------------------------------------
  int records_held [LANES];
  int uverts_outstanding [LANES];
  int granted_uverts [LANES][$];
  logic [LANES-1:0] record_done;
  logic [LANES-1:0] record_done_top;
  int uverts_issued [LANES];
  logic [LANES-1:0] issued_pulse;

  always @(posedge clk) begin
    if (!rst_n) begin
      sched_grant <= 1'b0;
      sched_lane  <= 2'd0;
      record_done_top <= '0;
      foreach (records_held[lane]) begin
        records_held[lane]       = 0;
        uverts_outstanding[lane] = 0;
        granted_uverts[lane].delete();
      end
    end else begin
      record_done_top <= record_done;
      foreach (records_held[lane]) begin
        if (record_done_top[lane]) begin
          records_held[lane]--;
        end
        uverts_outstanding[lane] -= int'(issued_pulse[lane]);
      end
      sched_grant <= 1'b0;
      if (sched_valid && !sched_grant) begin
        int best;
        best = -1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (records_held[lane] < 64 && (best < 0 || uverts_outstanding[lane] < uverts_outstanding[best])) begin
            best = lane;
          end
        end
        if (best >= 0) begin
          sched_grant <= 1'b1;
          sched_lane  <= 2'(best);
          records_held[best]++;
          uverts_outstanding[best] += int'(sched_uverts);
          granted_uverts[best].push_back(int'(sched_uverts));
        end
      end
    end
  end

  //----------------------------------------------------------------------------
  // Lane stand-ins
  //----------------------------------------------------------------------------
  // Two top stages each way. As in the lane, a frame beat is written on from
  // the input register at once, and only offset words wait in the FIFO. The
  // lane uses an offset word for one cycle per micro-vertex in it.
  logic [LANES-1:0]       stage1_valid, stage2_valid;
  logic [LANES-1:0]       stage1_kind, stage2_kind;
  logic [LANES-1:0]       stage1_last, stage2_last;
  logic [LANES-1:0][63:0] stage1_data, stage2_data;
  logic [LANES-1:0]       lane_credit, credit_stage1;

  typedef struct {
    int index;
    int uverts;
    int words;
  } triangle_t;

  logic [63:0]  fifo [LANES][$];
  logic [767:0] frame [LANES];
  int  frame_beats [LANES];
  int  arriving_words_left [LANES];
  int  arriving_words_sent [LANES];
  triangle_t loaded [LANES][$];
  int  words_used [LANES];
  int  uverts_left [LANES];
  int  half_used [LANES];
  int  credits_owed [LANES];
  bit  triangle_seen [MAX_TRIANGLES];
  longint total_issued = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid  <= '0;
      stage2_valid  <= '0;
      lane_credit   <= '0;
      credit_stage1 <= '0;
      credit_valid  <= '0;
      record_done   <= '0;
      issued_pulse  <= '0;
      foreach (fifo[lane]) begin
        fifo[lane].delete();
        loaded[lane].delete();
        frame_beats[lane]         = 0;
        arriving_words_left[lane] = 0;
        credits_owed[lane]        = 0;
        uverts_issued[lane]       = 0;
        words_used[lane]          = 0;
        uverts_left[lane]         = 0;
        half_used[lane]           = 0;
      end
    end else begin
      stage1_valid  <= feed_valid;
      stage1_kind   <= feed_kind;
      stage1_last   <= feed_last;
      stage1_data   <= feed_data;
      stage2_valid  <= stage1_valid;
      stage2_kind   <= stage1_kind;
      stage2_last   <= stage1_last;
      stage2_data   <= stage1_data;
      credit_stage1 <= lane_credit;
      credit_valid  <= credit_stage1;

      for (int lane = 0; lane < LANES; lane++) begin
        logic done;
        done = 1'b0;
        uverts_issued[lane] = 0;

        // Lane input register
        if (stage2_valid[lane] && stage2_kind[lane] == 1'b0) begin
          if (arriving_words_left[lane] != 0) begin
            fail($sformatf("lane %0d frame beat inside a triangle's offsets", lane));
          end
          frame[lane][64*frame_beats[lane] +: 64] = stage2_data[lane];
          if (stage2_last[lane] != (frame_beats[lane] == 11)) begin
            fail($sformatf("lane %0d frame last flag on beat %0d", lane, frame_beats[lane]));
          end
          frame_beats[lane]++;
          credits_owed[lane]++;
          if (frame_beats[lane] == 12) begin
            int id;
            int level;
            triangle_t triangle;
            frame_beats[lane] = 0;
            id    = int'(frame[lane][659:640]);
            level = int'(frame[lane][610:608]);
            if (!triangle_of_id.exists(id)) begin
              fail($sformatf("lane %0d frame with unknown triangle %h", lane, id));
            end else begin
              triangle.index  = triangle_of_id[id];
              triangle.uverts = uverts_of(level);
              triangle.words  = (uverts_of(level) + 1) / 2;
              if (frame[lane] !== expect_records[triangle.index]) begin
                fail($sformatf("lane %0d triangle %h frame record\n  got    %h\n  expect %h", lane, id, frame[lane], expect_records[triangle.index]));
              end
              if (triangle_seen[triangle.index]) begin
                fail($sformatf("triangle %h sent twice", id));
              end
              if (triangle.index < first_after_reset) begin
                fail($sformatf("triangle %h from before the reset sent after it", id));
              end
              if (granted_uverts[lane].size() == 0) begin
                fail($sformatf("lane %0d got triangle %h without a grant", lane, id));
              end else if (granted_uverts[lane].pop_front() != triangle.uverts) begin
                fail($sformatf("lane %0d triangle %h out of grant order", lane, id));
              end
              triangle_seen[triangle.index] = 1'b1;
              arriving_words_left[lane]     = triangle.words;
              arriving_words_sent[lane]     = 0;
              loaded[lane].push_back(triangle);
            end
          end
        end else if (stage2_valid[lane]) begin
          if (arriving_words_left[lane] == 0) begin
            fail($sformatf("lane %0d offset word before its frame", lane));
          end else begin
            if (stage2_last[lane] != (arriving_words_left[lane] == 1)) begin
              fail($sformatf("lane %0d offset last flag on word %0d", lane, arriving_words_sent[lane]));
            end
            arriving_words_left[lane]--;
            arriving_words_sent[lane]++;
            fifo[lane].push_back(stage2_data[lane]);
            if (fifo[lane].size() > FIFO_DEPTH) begin
              fail($sformatf("lane %0d input FIFO overflow", lane));
            end
          end
        end

        // One micro-vertex from the offset word at the FIFO head
        if (fifo[lane].size() > 0 && loaded[lane].size() > 0 && $urandom_range(99) >= lane_stall_pct) begin
          triangle_t    triangle;
          logic [255:0] base_beat;
          logic [27:0]  line;
          logic [63:0]  expected;
          int           word;
          triangle = loaded[lane][0];
          if (half_used[lane] == 0 && words_used[lane] == 0 && uverts_left[lane] == 0) begin
            uverts_left[lane] = triangle.uverts;
          end
          uverts_issued[lane] = 1;
          uverts_left[lane]--;
          half_used[lane]++;
          if (half_used[lane] == 2 || uverts_left[lane] == 0) begin
            word      = words_used[lane];
            base_beat = desc_beats[3 * triangle.index + 2];
            line      = base_beat[161:134] + 28'(word / 8);
            expected  = memory[line][64*(word % 8) +: 64];
            if (fifo[lane][0] !== expected) begin
              fail($sformatf("lane %0d triangle %0d word %0d: got %h expect %h", lane, triangle.index, word, fifo[lane][0], expected));
            end
            void'(fifo[lane].pop_front());
            credits_owed[lane]++;
            words_used[lane]++;
            half_used[lane] = 0;
          end
          if (uverts_left[lane] == 0) begin
            void'(loaded[lane].pop_front());
            words_used[lane] = 0;
            done = 1'b1;
            triangles_done++;
          end
        end

        // One credit pulse a cycle
        lane_credit[lane] <= credits_owed[lane] > 0;
        if (credits_owed[lane] > 0) begin
          credits_owed[lane]--;
        end
        record_done[lane]  <= done;
        issued_pulse[lane] <= uverts_issued[lane] != 0;
        total_issued += uverts_issued[lane];
      end
    end
  end

  //----------------------------------------------------------------------------
  // Reset and port checks
  //----------------------------------------------------------------------------
  int reset_cycles = 0;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 0 : reset_cycles + 1;
  end

  logic [8:0] control_outputs;

  assign control_outputs = {desc_ready, l1_req_valid, l1_rsp_ready, feed_valid, sched_valid, stale_drop};

  // Outputs settle on the first edge of reset and are never unknown after it
  always @(posedge clk) begin
    if (reset_cycles >= 1 && control_outputs !== '0) begin
      fail($sformatf("control outputs %b during reset", control_outputs));
    end
    if (rst_n && $isunknown(control_outputs)) begin
      fail($sformatf("control outputs %b unknown after reset", control_outputs));
    end
    if (scan_out !== 1'b0) begin
      fail("scan_out not tied low");
    end
  end

  //----------------------------------------------------------------------------
  // Rate window
  //----------------------------------------------------------------------------
  int     total_uverts;
  longint window_start = -1;
  longint window_end = -1;
  longint issued_at_start;
  longint issued_at_end;

  always @(posedge clk) begin
    if (window_start < 0 && total_issued * 10 >= longint'(total_uverts)) begin
      window_start    <= cycle;
      issued_at_start <= total_issued;
    end
    if (window_end < 0 && total_issued * 10 >= 8 * longint'(total_uverts)) begin
      window_end    <= cycle;
      issued_at_end <= total_issued;
    end
  end

  //----------------------------------------------------------------------------
  // Run
  //----------------------------------------------------------------------------
  longint release_cycle;
  bit     reset_done = 1'b0;

  initial begin
    longint first_feed;
    if (!$value$plusargs("case=%s", case_name))           case_name = "small";
    if (!$value$plusargs("cases=%s", case_dir))           case_dir = "tests/cases";
    if (!$value$plusargs("records=%s", record_dir))       record_dir = ".";
    if (!$value$plusargs("latency_min=%d", latency_min))  latency_min = 8;
    if (!$value$plusargs("latency_max=%d", latency_max))  latency_max = 40;
    if (!$value$plusargs("request_ready=%d", request_ready_pct)) request_ready_pct = 100;
    if (!$value$plusargs("stray=%d", stray_pct))          stray_pct = 0;
    if (!$value$plusargs("desc_gap=%d", desc_gap_pct))    desc_gap_pct = 0;
    if (!$value$plusargs("lane_stall=%d", lane_stall_pct)) lane_stall_pct = 0;
    if (!$value$plusargs("check_rate=%d", check_rate))    check_rate = 0;
    if (!$value$plusargs("seed=%d", seed))                seed = 1;
    if (!$value$plusargs("reset_after=%d", reset_after))  reset_after = 0;
    if (!$value$plusargs("reset_length=%d", reset_length)) reset_length = 3;
    void'($urandom(seed));

    $readmemh({case_dir, "/", case_name, "_count.hex"}, counts);
    triangles = int'(counts[0]);
    lines     = int'(counts[1]);
    $readmemh({case_dir, "/", case_name, "_desc.hex"}, desc_beats, 0, 3 * triangles - 1);
    $readmemh({case_dir, "/", case_name, "_mem_addr.hex"}, memory_address, 0, lines - 1);
    $readmemh({case_dir, "/", case_name, "_mem_data.hex"}, memory_data, 0, lines - 1);
    $readmemh({record_dir, "/", case_name, "_records.hex"}, expect_records, 0, triangles - 1);
    for (int i = 0; i < lines; i++) begin
      memory[memory_address[i][33:6]] = memory_data[i];
    end
    total_uverts = 0;
    for (int i = 0; i < triangles; i++) begin
      triangle_of_id[int'(expect_records[i][659:640])] = i;
      total_uverts += uverts_of(int'(expect_records[i][610:608]));
    end
    $display("case %s: %0d triangles, %0d lines, %0d micro-vertices", case_name, triangles, lines, total_uverts);

    send_limit = (reset_after > 0) ? triangles / 2 : triangles;
    expected_done = send_limit;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    release_cycle = cycle;

    // First feed beat
    first_feed = -1;
    while (triangles_done < expected_done && cycle < 400000) begin
      @(posedge clk);
      if (first_feed < 0 && feed_valid != '0) begin
        first_feed = cycle;
        $display("first feed beat in cycle %0d after reset release", cycle - release_cycle);
      end

      // Core reset in mid-traffic, shorter than the L1 latency
      if (reset_after > 0 && triangles_done >= reset_after && !reset_done) begin
        $display("reset in cycle %0d with %0d L1 reads outstanding, %0d of %0d triangles done",
                 cycle, outstanding.size(), triangles_done, send_limit);
        if (outstanding.size() == 0) begin
          fail("no L1 read outstanding at the reset");
        end
        reset_done = 1'b1;
        rst_n <= 1'b0;
        repeat (reset_length) @(posedge clk);
        first_after_reset = send_limit;
        sent_beats     = 3 * send_limit;
        send_limit     = triangles;
        triangles_done = 0;
        expected_done  = triangles - first_after_reset;
        rst_n <= 1'b1;
      end
    end
    repeat (50) @(posedge clk);

    // End checks
    if (triangles_done != expected_done) begin
      fail($sformatf("only %0d of %0d triangles finished", triangles_done, expected_done));
    end
    if (outstanding.size() != 0) begin
      fail($sformatf("%0d L1 reads still outstanding", outstanding.size()));
    end
    if (drops_seen != strays_sent) begin
      fail($sformatf("%0d stray returns sent, %0d drops seen", strays_sent, drops_seen));
    end
    $display("requests %0d, returns %0d, strays %0d, drops %0d", requests_seen, returns_sent, strays_sent, drops_seen);
    if (window_end > window_start && window_start >= 0) begin
      real rate;
      rate = 1000.0 * real'(issued_at_end - issued_at_start) / real'(window_end - window_start);
      $display("FIGURE uverts_per_kcycle %0.0f", rate);
      if (check_rate != 0 && rate < 0.97 * 4000.0) begin
        fail($sformatf("rate %0.0f below 97%% of 4000", rate));
      end
    end
    if (errors == 0) begin
      $display("PASS %s", case_name);
    end else begin
      $display("FAIL %s: %0d errors", case_name, errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
