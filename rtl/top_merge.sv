//------------------------------------------------------------------------------
// top_merge.sv  Packs two lanes' records onto one output stream
//------------------------------------------------------------------------------
module top_merge (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [1:0]        vtx_valid,
  output logic [1:0]        vtx_ready,
  input  logic [1:0][127:0] vtx_data,
  output logic [1:0]        delivered,
  output logic              out_valid,
  input  logic              out_ready,
  output logic [3:0]        out_keep,
  output logic [511:0]      out_data,
  output logic [2:0]        records_sent
);

  //----------------------------------------------------------------------------
  // Lane input buffers
  //----------------------------------------------------------------------------
  // Two entries per lane. vtx_ready is loaded with room left after this edge,
  // so a record offered while it was high always finds an entry.
  logic         head_q    [2];
  logic         tail_q    [2];
  logic [1:0]   count_q   [2];
  logic [1:0]   count_d   [2];
  logic [1:0]   push;
  logic [1:0]   pop;
  logic [1:0]   ready_q;
  logic [1:0]   buffered;
  logic [127:0] head_data [2];

  assign push = vtx_valid & ready_q;

  for (genvar lane = 0; lane < 2; lane++) begin : g_input
    assign buffered[lane] = count_q[lane] != 2'd0;
    assign count_d[lane]  = count_q[lane] + 2'(push[lane]) - 2'(pop[lane]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_q[lane]  <= 1'b0;
        tail_q[lane]  <= 1'b0;
        count_q[lane] <= 2'd0;
        ready_q[lane] <= 1'b0;
      end else begin
        head_q[lane]  <= head_q[lane] ^ pop[lane];
        tail_q[lane]  <= tail_q[lane] ^ push[lane];
        count_q[lane] <= count_d[lane];
        ready_q[lane] <= count_d[lane] < 2'd2;
      end
    end

    logic [127:0] entry_data [2];

    for (genvar entry = 0; entry < 2; entry++) begin : g_entry
      logic         entry_clk;
      logic [127:0] entry_q;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push[lane] && tail_q[lane] == 1'(entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= vtx_data[lane];
      end

      assign entry_data[entry] = entry_q;
    end

    assign head_data[lane] = entry_data[head_q[lane]];
  end

  assign vtx_ready = ready_q;

  // Delivered records for the scheduler's accounts
  logic [1:0] delivered_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered_q <= 2'd0;
    end else begin
      delivered_q <= push;
    end
  end

  assign delivered = delivered_q;

  //----------------------------------------------------------------------------
  // Beat assembly
  //----------------------------------------------------------------------------
  // Lane 0's head goes in first, then lane 1's, into the lowest free slots.
  logic [2:0]   fill_q;
  logic [2:0]   base;
  logic         idle_q;
  logic         added;
  logic         flush;
  logic         move;
  logic [3:0]   slot_write;
  logic [3:0]   slot_from_upper;
  logic [127:0] slot_data [4];
  logic         out_valid_q;
  logic         transfer;
  logic         out_free;

  assign transfer = out_valid && out_ready;
  assign out_free = !out_valid_q || transfer;

  // A beat leaves with four records, or with fewer once no record has been
  // added for two cycles in a row. Below four records an empty input buffer
  // is the only reason for adding none, which keeps flush off the pop logic.
  assign flush = fill_q != 3'd0 && buffered == 2'b00 && idle_q;
  assign move  = (fill_q == 3'd4 || flush) && out_free;
  assign base  = move ? 3'd0 : fill_q;

  logic take_lower;
  logic take_upper;

  assign take_lower = buffered[0] && base < 3'd4;
  assign take_upper = buffered[1] && (base + 3'(take_lower)) < 3'd4;
  assign pop        = {take_upper, take_lower};

  assign added = |pop;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      slot_write[slot]      = 1'b0;
      slot_from_upper[slot] = 1'b0;
      if (take_lower && base == 3'(slot)) begin
        slot_write[slot] = 1'b1;
      end
      if (take_upper && base + 3'(take_lower) == 3'(slot)) begin
        slot_write[slot]      = 1'b1;
        slot_from_upper[slot] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= 3'd0;
      idle_q <= 1'b0;
    end else begin
      fill_q <= base + 3'(take_lower) + 3'(take_upper);
      idle_q <= !added;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic         slot_clk;
    logic [127:0] slot_q;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= slot_from_upper[slot] ? head_data[1] : head_data[0];
    end

    assign slot_data[slot] = slot_q;
  end

  //----------------------------------------------------------------------------
  // Output beat
  //----------------------------------------------------------------------------
  logic [511:0] beat_q;
  logic [3:0]   keep_q;
  logic         beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_q <= {slot_data[3], slot_data[2], slot_data[1], slot_data[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      keep_q      <= 4'd0;
    end else begin
      if (move) begin
        out_valid_q <= 1'b1;
        keep_q      <= 4'((5'd1 << fill_q) - 5'd1);
      end else if (transfer) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  assign out_valid = out_valid_q;
  assign out_keep  = keep_q;
  assign out_data  = beat_q;

  // Records delivered, one cycle late
  logic [2:0] records_sent_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      records_sent_q <= 3'd0;
    end else begin
      records_sent_q <= transfer ? 3'(keep_q[0]) + 3'(keep_q[1]) + 3'(keep_q[2]) + 3'(keep_q[3]) : 3'd0;
    end
  end

  assign records_sent = records_sent_q;

endmodule
