//------------------------------------------------------------------------------
// setup_fetch.sv  L1 line requests, returns and ring slot tracking
//------------------------------------------------------------------------------
module setup_fetch
  import setup_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pin_rst_n,
  input  logic                     scan_en,

  input  logic                     fetch_push,
  input  logic [1:0]               fetch_lane,
  input  logic [27:0]              fetch_base_line,
  input  logic [7:0]               fetch_line_count,

  output logic                     l1_req_valid,
  input  logic                     l1_req_ready,
  output logic [33:0]              l1_req_addr,
  output logic [7:0]               l1_req_tag,

  input  logic                     l1_rsp_valid,
  output logic                     l1_rsp_ready,
  input  logic [7:0]               l1_rsp_tag,
  input  logic [511:0]             l1_rsp_data,
  output logic                     stale_drop,

  output logic                     line_write,
  output logic [7:0]               line_write_row,
  output logic [511:0]             line_write_data,
  output logic                     banks_busy,

  output logic [LANES-1:0][5:0]    head_index,
  output logic [LANES-1:0]         head_filled,
  input  logic [LANES-1:0]         line_done
);

  localparam int QUEUE_DEPTH = 4;

  //----------------------------------------------------------------------------
  // Slot states
  //----------------------------------------------------------------------------
  // A slot awaits its line from the edge after the L1 takes its request, so
  // that a return taken at or before that edge is dropped as stale.
  logic [255:0] awaiting;
  logic [255:0] filled;
  logic [255:0] fill;
  logic [255:0] filled_or_fill;
  logic [7:0]   response_tag;
  logic         response_valid;

  //----------------------------------------------------------------------------
  // Request arbitration
  //----------------------------------------------------------------------------
  logic [LANES-1:0]        candidate;
  logic [LANES-1:0][27:0]  next_line;
  logic [LANES-1:0][5:0]   request_index;
  logic [1:0]              round_robin;
  logic [1:0]              winner;
  logic                    any_candidate;
  logic                    request_issue;
  logic                    issued_last;

  always_comb begin
    winner = round_robin;
    for (int offset = LANES - 1; offset >= 0; offset--) begin
      if (candidate[2'(round_robin + 2'(offset))]) begin
        winner = 2'(round_robin + 2'(offset));
      end
    end
  end

  // A skid register takes a request while the port holds the previous one,
  // so that l1_req_ready steers only the port registers, not the arbitration.
  logic        skid_valid;
  logic [33:0] skid_addr;
  logic [7:0]  skid_tag;
  logic [33:0] issue_addr;
  logic [7:0]  issue_tag;
  logic        port_free;

  // Requests are issued at most every other cycle. An L1 of fixed latency then
  // returns them no closer, and each return closes every bank for its cycle,
  // so bank reads keep at least every other cycle.
  assign any_candidate = candidate != '0;
  assign request_issue = any_candidate && !skid_valid && !issued_last;
  assign issue_addr    = {next_line[winner], 6'b0};
  assign issue_tag     = {winner, request_index[winner]};
  assign port_free     = !l1_req_valid || l1_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= 2'd0;
      issued_last <= 1'b0;
    end else begin
      issued_last <= request_issue;
      if (request_issue) begin
        round_robin <= winner + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !pin_rst_n) begin
      l1_req_valid <= 1'b0;
    end else if (port_free) begin
      l1_req_valid <= skid_valid || request_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid ? !port_free : (request_issue && !port_free);
    end
  end

  // Request registers
  logic gated_clk_skid;
  logic gated_clk_request;

  clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (request_issue && !port_free),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_skid)
  );

  always_ff @(posedge gated_clk_skid) begin
    skid_addr <= issue_addr;
    skid_tag  <= issue_tag;
  end

  clock_gate u_gate_request (
    .clk         (clk),
    .enable      (port_free && (skid_valid || request_issue)),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_request)
  );

  always_ff @(posedge gated_clk_request) begin
    l1_req_addr <= skid_valid ? skid_addr : issue_addr;
    l1_req_tag  <= skid_valid ? skid_tag : issue_tag;
  end

  // Port transfers, for the slot states
  logic       request_taken;
  logic [7:0] request_taken_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_taken     <= 1'b0;
      request_taken_tag <= 8'd0;
    end else begin
      request_taken     <= l1_req_valid && l1_req_ready;
      request_taken_tag <= l1_req_tag;
    end
  end

  //----------------------------------------------------------------------------
  // Lane contexts
  //----------------------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : g_context
    logic [QUEUE_DEPTH-1:0][27:0] queue_base_line;
    logic [QUEUE_DEPTH-1:0][7:0]  queue_line_count;
    logic [1:0]                   queue_write;
    logic [1:0]                   queue_read;
    logic [2:0]                   queue_count;
    logic                         push;
    logic                         pop;
    logic                         active;
    logic [27:0]                  line_address;
    logic [7:0]                   lines_left;
    logic [5:0]                   request_slot;
    logic [5:0]                   head;
    logic [5:0]                   head_next;
    logic [6:0]                   used;
    logic [6:0]                   used_kept;
    logic [6:0]                   used_freed;
    logic                         issued;

    assign push   = fetch_push && (fetch_lane == 2'(lane));
    assign pop    = !active && (queue_count != 3'd0);
    assign issued = request_issue && (winner == 2'(lane));

    // Triangle queue
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
      logic        gated_clk_entry;
      logic [27:0] base_line;
      logic [7:0]  lines;

      clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (push && queue_write == 2'(i)),
        .test_enable (scan_en),
        .gated_clk   (gated_clk_entry)
      );

      always_ff @(posedge gated_clk_entry) begin
        base_line  <= fetch_base_line;
        lines      <= fetch_line_count;
      end

      assign queue_base_line[i]  = base_line;
      assign queue_line_count[i] = lines;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_write <= 2'd0;
        queue_read  <= 2'd0;
        queue_count <= 3'd0;
      end else begin
        queue_count <= queue_count + 3'(push) - 3'(pop);
        if (push) begin
          queue_write <= queue_write + 2'd1;
        end
        if (pop) begin
          queue_read <= queue_read + 2'd1;
        end
      end
    end

    // rst_n comes from registers of the top, which hold any value for the first
    // cycles after power-up, so the check starts on the fifth edge.
    triangle_queue_never_overflows : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(1'b1, 4) && push |-> (queue_count != 3'(QUEUE_DEPTH)));

    // Line walk of the active triangle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active     <= 1'b0;
        lines_left <= 8'd0;
      end else if (pop) begin
        active     <= 1'b1;
        lines_left <= queue_line_count[queue_read];
      end else if (issued) begin
        active     <= (lines_left != 8'd1);
        lines_left <= lines_left - 8'd1;
      end
    end

    logic gated_clk_line;

    clock_gate u_gate_line (
      .clk         (clk),
      .enable      (pop || issued),
      .test_enable (scan_en),
      .gated_clk   (gated_clk_line)
    );

    always_ff @(posedge gated_clk_line) begin
      line_address <= pop ? queue_base_line[queue_read] : line_address + 28'd1;
    end

    // Ring of 64 line slots
    // line_done comes late from the bank arbitration, so it only selects
    // between two sums.
    assign used_kept  = used + 7'(issued);
    assign used_freed = used_kept - 7'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_slot <= 6'd0;
        head         <= 6'd0;
        head_next    <= 6'd1;
        used         <= 7'd0;
      end else begin
        used <= line_done[lane] ? used_freed : used_kept;
        if (issued) begin
          request_slot <= request_slot + 6'd1;
        end
        if (line_done[lane]) begin
          head      <= head_next;
          head_next <= head_next + 6'd1;
        end
      end
    end

    assign candidate[lane]     = active && (used != 7'(RING_LINES));
    assign next_line[lane]     = line_address;
    assign request_index[lane] = request_slot;
    assign head_index[lane]    = head;

    // Readiness of the head line is registered to keep the slot lookup out of
    // the bank arbitration that follows it.
    logic head_ready;
    logic ready_now;
    logic ready_next;

    assign ready_now  = filled_or_fill[{2'(lane), head}];
    assign ready_next = filled_or_fill[{2'(lane), head_next}];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_ready <= 1'b0;
      end else begin
        head_ready <= line_done[lane] ? ready_next : ready_now;
      end
    end

    assign head_filled[lane] = head_ready;
  end

  //----------------------------------------------------------------------------
  // Return capture
  //----------------------------------------------------------------------------
  logic         response_take;
  logic [511:0] response_data;

  assign response_take = l1_rsp_valid && l1_rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || !pin_rst_n) begin
      l1_rsp_ready <= 1'b0;
    end else begin
      l1_rsp_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      response_tag   <= 8'd0;
    end else begin
      response_valid <= response_take;
      response_tag   <= l1_rsp_tag;
    end
  end

  logic gated_clk_response;

  clock_gate u_gate_response (
    .clk         (clk),
    .enable      (response_take),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_response)
  );

  always_ff @(posedge gated_clk_response) begin
    response_data <= l1_rsp_data;
  end

  //----------------------------------------------------------------------------
  // Line write or drop
  //----------------------------------------------------------------------------
  // Every captured return reserves all banks for its cycle, even one that is
  // dropped, so that the feed arbitration does not wait for the slot lookup.
  assign line_write      = fill != '0;
  assign line_write_row  = response_tag;
  assign line_write_data = response_data;
  assign banks_busy      = response_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || !pin_rst_n) begin
      stale_drop <= 1'b0;
    end else begin
      stale_drop <= response_valid && (fill == '0);
    end
  end

  // Fills are decoded slot by slot, and the bank write and the drop are taken
  // from them, so that no 256-way slot lookup sits in any of these paths.
  for (genvar slot = 0; slot < 256; slot++) begin : g_fill
    assign fill[slot] = response_valid && (response_tag == 8'(slot)) && awaiting[slot];
  end

  assign filled_or_fill = filled | fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awaiting <= '0;
      filled   <= '0;
    end else begin
      awaiting <= awaiting & ~fill;
      filled   <= filled_or_fill;
      if (request_taken) begin
        awaiting[request_taken_tag] <= 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (line_done[lane]) begin
          filled[{2'(lane), head_index[lane]}] <= 1'b0;
        end
      end
    end
  end

endmodule
