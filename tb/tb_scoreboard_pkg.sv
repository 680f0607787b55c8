//------------------------------------------------------------------------------
// tb_scoreboard_pkg.sv  Expected records, checks and run figures
//------------------------------------------------------------------------------
package tb_scoreboard_pkg;

  //----------------------------------------------------------------------------
  // Run state
  //----------------------------------------------------------------------------
  longint unsigned cycle       = 0;
  int unsigned     error_count = 0;
  int unsigned     error_print_limit = 30;
  string           first_error       = "";

  function automatic void fail(string message);
    if (error_count == 0) begin
      first_error = message;
    end
    error_count++;
    if (error_count <= error_print_limit) begin
      $display("[%0t] cycle %0d ERROR %s", $time, cycle, message);
    end
  endfunction

  //----------------------------------------------------------------------------
  // Expected results
  //----------------------------------------------------------------------------
  bit [95:0]   expected_position [bit [31:0]];
  int unsigned triangle_uverts   [bit [19:0]];
  bit [33:0]   triangle_base     [bit [19:0]];
  int unsigned triangle_received [bit [19:0]];
  int          triangle_stream   [bit [19:0]];
  bit          triangle_queued   [bit [19:0]];
  bit          triangle_waived   [bit [19:0]];
  bit          triangle_closed   [bit [19:0]];

  // Fetch order: line owners, each triangle's ring and next line, each ring's next slot
  bit [19:0]   line_owner         [bit [27:0]];
  int          triangle_ring      [bit [19:0]];
  bit [27:0]   triangle_next_line [bit [19:0]];
  int          ring_next_slot     [4] = '{-1, -1, -1, -1};

  int unsigned records_expected        = 0;
  int unsigned records_received        = 0;
  int unsigned records_since_release   = 0;
  int unsigned triangles_completed     = 0;
  int unsigned triangles_since_release = 0;
  int unsigned lane_records [4]        = '{0, 0, 0, 0};

  // Delivery cycle and lane (-1 when not known) of every record, in arrival order
  longint unsigned delivery_cycle [$];
  int              delivery_lane  [$];

  // Cycle at which each L1 line (by line address) was last returned
  longint unsigned line_return_cycle [bit [27:0]];
  longint unsigned latency_min = 64'hFFFF_FFFF;

  // Micro-vertex count of a level (levels above 6 are taken as 6)
  function automatic int unsigned uverts_of_level(int unsigned level);
    int unsigned segments;
    if (level > 6) begin
      level = 6;
    end
    segments = 1 << level;
    return (segments + 1) * (segments + 2) / 2;
  endfunction

  function automatic void add_triangle(bit [767:0] descriptor);
    bit [19:0]   id;
    bit [27:0]   first_line;
    int unsigned lines;
    id = descriptor[512 + 211 : 512 + 192];
    if (triangle_uverts.exists(id)) begin
      fail($sformatf("case holds triangle %0h twice", id));
    end
    triangle_uverts[id]   = uverts_of_level(descriptor[512 + 98 : 512 + 96]);
    triangle_base[id]     = {descriptor[512 + 161 : 512 + 134], 6'b0};
    triangle_received[id] = 0;
    triangle_stream[id]   = -1;
    triangle_queued[id]   = 0;
    triangle_waived[id]   = 0;
    triangle_closed[id]   = 0;
    triangle_ring[id]     = -1;

    first_line = descriptor[512 + 161 : 512 + 134];
    lines      = (triangle_uverts[id] + 15) / 16;
    triangle_next_line[id] = first_line;
    for (int unsigned line = 0; line < lines; line++) begin
      if (line_owner.exists(first_line + line)) begin
        fail($sformatf("case puts triangles %05h and %05h on one line", line_owner[first_line + line], id));
      end
      line_owner[first_line + 28'(line)] = id;
    end
  endfunction

  //----------------------------------------------------------------------------
  // L1 request check
  //----------------------------------------------------------------------------
  // Lane K fetches into slots 64K to 64K+63 in order, and its triangle's lines in
  // address order, so the ring names the lane and therefore the output stream.
  function automatic void check_request(bit [27:0] line, bit [7:0] tag);
    bit [19:0] id;
    int        ring;
    if (!line_owner.exists(line)) begin
      return;
    end
    id   = line_owner[line];
    ring = tag[7:6];
    if (triangle_ring[id] < 0) begin
      triangle_ring[id] = ring;
    end else if (triangle_ring[id] != ring) begin
      fail($sformatf("triangle %05h fetched into the rings of lanes %0d and %0d", id, triangle_ring[id], ring));
    end
    if (line != triangle_next_line[id]) begin
      fail($sformatf("triangle %05h: line %07h requested, next in order is %07h", id, line,
                     triangle_next_line[id]));
    end
    triangle_next_line[id] = line + 1;
    if (ring_next_slot[ring] >= 0 && tag[5:0] != ring_next_slot[ring]) begin
      fail($sformatf("lane %0d: slot %0d requested, next in order is %0d", ring, tag[5:0], ring_next_slot[ring]));
    end
    ring_next_slot[ring] = (tag[5:0] + 1) % 64;
  endfunction

  function automatic void add_expected(bit [127:0] record);
    if (expected_position.exists(record[127:96])) begin
      fail($sformatf("case expects tag %08h twice", record[127:96]));
    end
    expected_position[record[127:96]] = record[95:0];
    records_expected++;
  endfunction

  //----------------------------------------------------------------------------
  // Record check
  //----------------------------------------------------------------------------
  function automatic void check_record(int stream, bit [127:0] record);
    bit [31:0]   tag;
    bit [19:0]   id;
    int unsigned index;
    bit [27:0]   line;

    tag   = record[127:96];
    id    = tag[31:12];
    index = tag[11:0];

    if (!triangle_uverts.exists(id)) begin
      fail($sformatf("out%0d: record of unknown triangle %05h (tag %08h)", stream, id, tag));
      return;
    end
    if (triangle_closed[id]) begin
      fail($sformatf("out%0d: record %08h of a triangle cut by core reset arrived after release",
                     stream, tag));
      return;
    end
    if (index >= triangle_uverts[id]) begin
      fail($sformatf("out%0d: index %0d beyond triangle %05h (%0d micro-vertices)",
                     stream, index, id, triangle_uverts[id]));
      return;
    end

    if (index != triangle_received[id]) begin
      if (index < triangle_received[id]) begin
        fail($sformatf("out%0d: record %08h repeated or out of order (next expected index %0d)",
                       stream, tag, triangle_received[id]));
      end else begin
        fail($sformatf("out%0d: record %08h skips indices %0d to %0d",
                       stream, tag, triangle_received[id], index - 1));
      end
    end

    if (triangle_ring[id] >= 0 && triangle_ring[id] / 2 != stream) begin
      fail($sformatf("out%0d: record %08h of a triangle fetched for lane %0d", stream, tag, triangle_ring[id]));
    end
    if (triangle_stream[id] < 0) begin
      triangle_stream[id] = stream;
    end else if (triangle_stream[id] != stream) begin
      fail($sformatf("out%0d: triangle %05h started on out%0d", stream, id, triangle_stream[id]));
    end

    if (!expected_position.exists(tag)) begin
      fail($sformatf("out%0d: no expected result for tag %08h", stream, tag));
    end else if (expected_position[tag] !== record[95:0]) begin
      fail($sformatf("out%0d: tag %08h got x %08h y %08h z %08h, expected x %08h y %08h z %08h",
                     stream, tag, record[31:0], record[63:32], record[95:64],
                     expected_position[tag][31:0], expected_position[tag][63:32],
                     expected_position[tag][95:64]));
    end

    triangle_received[id] = index + 1;
    records_received++;
    if (triangle_ring[id] >= 0) begin
      lane_records[triangle_ring[id]]++;
    end
    records_since_release++;
    delivery_cycle.push_back(cycle);
    delivery_lane.push_back(triangle_ring[id]);
    if (index + 1 == triangle_uverts[id]) begin
      triangles_completed++;
      triangles_since_release++;
    end

    // Input-to-output latency from the return of the record's offset line
    line = 28'((triangle_base[id] + 34'(4 * index)) >> 6);
    if (line_return_cycle.exists(line) && cycle - line_return_cycle[line] < latency_min) begin
      latency_min = cycle - line_return_cycle[line];
    end
  endfunction

  //----------------------------------------------------------------------------
  // Core reset bookkeeping
  //----------------------------------------------------------------------------
  // Queued triangles not finished when rst_n falls may lose records, so they are
  // waived, and closed at release because nothing of them may appear afterwards.
  function automatic void core_reset_asserted();
    foreach (triangle_uverts[id]) begin
      if (triangle_queued[id] && triangle_received[id] != triangle_uverts[id]) begin
        triangle_waived[id] = 1;
      end
    end
  endfunction

  function automatic void core_reset_released();
    foreach (ring_next_slot[ring]) begin
      ring_next_slot[ring] = -1;
    end
    foreach (triangle_waived[id]) begin
      if (triangle_waived[id]) begin
        triangle_closed[id] = 1;
      end
    end
    records_since_release   = 0;
    triangles_since_release = 0;
  endfunction

  //----------------------------------------------------------------------------
  // Completion
  //----------------------------------------------------------------------------
  function automatic int unsigned records_outstanding();
    int unsigned count;
    count = 0;
    foreach (triangle_uverts[id]) begin
      if (!triangle_waived[id]) begin
        count += triangle_uverts[id] - triangle_received[id];
      end
    end
    return count;
  endfunction

  function automatic void check_complete();
    int unsigned missing;
    missing = 0;
    foreach (triangle_uverts[id]) begin
      if (!triangle_waived[id] && triangle_received[id] != triangle_uverts[id]) begin
        missing++;
        if (missing <= 8) begin
          fail($sformatf("triangle %05h delivered %0d of %0d micro-vertices",
                         id, triangle_received[id], triangle_uverts[id]));
        end
      end
    end
    if (missing > 8) begin
      fail($sformatf("%0d triangles incomplete in all", missing));
    end
  endfunction

  // Every lane must have taken part, since the lanes are tested in place
  function automatic void check_lanes_used();
    int unsigned count [4] = '{0, 0, 0, 0};
    foreach (triangle_ring[id]) begin
      if (triangle_ring[id] >= 0) begin
        count[triangle_ring[id]]++;
      end
    end
    $display("triangles fetched for lanes 0 to 3: %0d %0d %0d %0d", count[0], count[1], count[2], count[3]);
    foreach (count[lane]) begin
      if (count[lane] == 0) begin
        fail($sformatf("lane %0d received no triangle", lane));
      end
    end
  endfunction

  // Records per 1000 cycles between the deliveries at the two fractions of the total
  function automatic int unsigned window_rate(real first_fraction, real last_fraction);
    int unsigned first;
    int unsigned last;
    first = int'(first_fraction * delivery_cycle.size());
    last  = int'(last_fraction * delivery_cycle.size());
    if (last >= delivery_cycle.size()) begin
      last = delivery_cycle.size() - 1;
    end
    if (last <= first || delivery_cycle[last] <= delivery_cycle[first]) begin
      return 0;
    end
    return int'(1000.0 * real'(last - first) / real'(delivery_cycle[last] - delivery_cycle[first]));
  endfunction

  // Window in which every lane delivers, from the last lane's first record to
  // the first lane's last record
  function automatic void all_lanes_window(output longint unsigned first, output longint unsigned last);
    longint unsigned lane_first [4];
    longint unsigned lane_last  [4];
    bit              seen       [4];
    foreach (delivery_cycle[n]) begin
      if (delivery_lane[n] >= 0) begin
        if (!seen[delivery_lane[n]]) begin
          lane_first[delivery_lane[n]] = delivery_cycle[n];
        end
        seen[delivery_lane[n]]      = 1;
        lane_last[delivery_lane[n]] = delivery_cycle[n];
      end
    end
    first = 0;
    last  = 64'hFFFF_FFFF_FFFF_FFFF;
    foreach (seen[lane]) begin
      if (!seen[lane]) begin
        last = 0;
      end else begin
        first = lane_first[lane] > first ? lane_first[lane] : first;
        last  = lane_last[lane] < last ? lane_last[lane] : last;
      end
    end
  endfunction

  // Records of one lane in the cycle range (first, last], and the longest gap
  // between two of them with the cycle that ends it
  function automatic void lane_in_window(int lane, longint unsigned first, longint unsigned last,
                                         output int unsigned records, output longint unsigned longest_gap,
                                         output longint unsigned gap_end);
    longint unsigned previous;
    records     = 0;
    longest_gap = 0;
    gap_end     = 0;
    previous    = first;
    foreach (delivery_cycle[n]) begin
      if (delivery_lane[n] == lane && delivery_cycle[n] > first && delivery_cycle[n] <= last) begin
        records++;
        if (delivery_cycle[n] - previous > longest_gap) begin
          longest_gap = delivery_cycle[n] - previous;
          gap_end     = delivery_cycle[n];
        end
        previous = delivery_cycle[n];
      end
    end
  endfunction

  // Records delivered in the cycle range [first, last]
  function automatic int unsigned delivered_between(longint unsigned first, longint unsigned last);
    int unsigned count;
    count = 0;
    foreach (delivery_cycle[n]) begin
      if (delivery_cycle[n] >= first && delivery_cycle[n] <= last) begin
        count++;
      end
    end
    return count;
  endfunction

  // First delivery at or after a cycle, or 0 when none
  function automatic longint unsigned first_delivery_from(longint unsigned first);
    foreach (delivery_cycle[n]) begin
      if (delivery_cycle[n] >= first) begin
        return delivery_cycle[n];
      end
    end
    return 0;
  endfunction

endpackage
