//------------------------------------------------------------------------------
// tb_l1_memory.sv  L1 model with random, reordered read latency
//------------------------------------------------------------------------------
module tb_l1_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         l1_req_valid,
  output logic         l1_req_ready,
  input  logic [33:0]  l1_req_addr,
  input  logic [7:0]   l1_req_tag,
  output logic         l1_rsp_valid,
  input  logic         l1_rsp_ready,
  output logic [7:0]   l1_rsp_tag,
  output logic [511:0] l1_rsp_data
);

  import tb_scoreboard_pkg::*;

  //----------------------------------------------------------------------------
  // Settings, written by the test before traffic starts
  //----------------------------------------------------------------------------
  int unsigned latency_min       = 20;
  int unsigned latency_span      = 20;
  int unsigned request_ready_pct = 100;
  int unsigned return_valid_pct  = 100;
  bit          reorder           = 1;
  bit          check_spacing     = 1;

  //----------------------------------------------------------------------------
  // Memory image and outstanding reads
  //----------------------------------------------------------------------------
  bit [511:0] image [bit [27:0]];

  typedef struct {
    bit [27:0]       line;
    bit [7:0]        tag;
    longint unsigned due;
  } read_t;

  read_t       pending [$];
  bit          tag_outstanding [256];
  int unsigned requests_accepted = 0;
  int unsigned returns_done      = 0;
  int unsigned reads_cancelled   = 0;
  int unsigned stray_returns     = 0;

  // A stray return is sent on a tag that awaits no line, to exercise the drop path
  bit          stray_request = 0;
  bit [7:0]    stray_tag     = 0;

  // Stray returns on stray_tag in every cycle until its request shows on the
  // port (stray_ahead), or while that request waits with l1_req_ready held
  // low (stray_held, the number still to send)
  bit          stray_ahead   = 0;
  int unsigned stray_held    = 0;

  function automatic void load_line(bit [33:0] address, bit [511:0] data);
    image[address[33:6]] = data;
  endfunction

  function automatic int unsigned outstanding();
    return pending.size() + (l1_rsp_valid ? 1 : 0);
  endfunction

  function automatic bit chance(int unsigned percent);
    return ($urandom_range(99) < percent);
  endfunction

  //----------------------------------------------------------------------------
  // Request, return and cancel
  //----------------------------------------------------------------------------
  read_t       presented;
  bit          presenting_stray = 0;
  bit          presenting_held  = 0;
  logic [33:0] request_addr_seen;
  logic [7:0]  request_tag_seen;
  logic        request_stalled;
  bit          ready_was_low    = 0;
  bit          run_after_wait   = 0;
  int unsigned taken_run        = 0;
  int unsigned spacing_breaches = 0;

  // Every read open when rst_n falls is dropped at once. Requests keep being
  // taken while rst_n is low, as the interface allows, and are never served.
  always @(negedge rst_n) begin
    reads_cancelled  += pending.size() + ((l1_rsp_valid && !presenting_stray) ? 1 : 0);
    pending.delete();
    foreach (tag_outstanding[tag]) begin
      tag_outstanding[tag] = 0;
    end
    l1_rsp_valid     <= 0;
    presenting_stray <= 0;
    request_stalled  <= 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (l1_req_valid && l1_req_ready) begin
        reads_cancelled++;
      end
      foreach (tag_outstanding[tag]) begin
        tag_outstanding[tag] = 0;
      end
      l1_req_ready     <= chance(request_ready_pct);
      l1_rsp_valid     <= 0;
      l1_rsp_tag       <= 0;
      l1_rsp_data      <= 0;
      presenting_stray <= 0;
      request_stalled  <= 0;
    end else begin

      // Request port rules: valid held with a stable payload until accepted
      if (request_stalled && !(l1_req_valid && l1_req_addr == request_addr_seen
                               && l1_req_tag == request_tag_seen)) begin
        fail($sformatf("l1_req dropped or changed before acceptance (addr %09h tag %02h)",
                       request_addr_seen, request_tag_seen));
      end
      request_stalled   <= l1_req_valid && !l1_req_ready;
      request_addr_seen <= l1_req_addr;
      request_tag_seen  <= l1_req_tag;

      // Request spacing: two cycles apart while l1_req_ready stays high, and
      // at most three in consecutive cycles after it was low. Only the first
      // breach is reported, since a design that breaks the rule breaks it often.
      if (l1_req_valid && l1_req_ready) begin
        taken_run++;
        if (taken_run == 1) begin
          run_after_wait = ready_was_low;
        end else if (check_spacing && (!run_after_wait || taken_run > 3)) begin
          spacing_breaches++;
          if (spacing_breaches == 1 && run_after_wait) begin
            fail($sformatf("l1_req taken in %0d consecutive cycles after l1_req_ready was low (tag %02h)",
                           taken_run, l1_req_tag));
          end else if (spacing_breaches == 1) begin
            fail($sformatf("l1_req taken in consecutive cycles while l1_req_ready stayed high (tag %02h)",
                           l1_req_tag));
          end
        end
      end else begin
        taken_run = 0;
      end
      ready_was_low = !l1_req_ready;

      // Accept a request
      if (l1_req_valid && l1_req_ready) begin
        read_t entry;
        requests_accepted++;
        if (l1_req_addr[5:0] != 0) begin
          fail($sformatf("l1_req_addr %09h is not 64-byte aligned", l1_req_addr));
        end
        if (!image.exists(l1_req_addr[33:6])) begin
          fail($sformatf("l1_req_addr %09h lies outside every offset array", l1_req_addr));
        end
        if (tag_outstanding[l1_req_tag]) begin
          fail($sformatf("l1_req_tag %02h requested again while its read is outstanding",
                         l1_req_tag));
        end
        tag_outstanding[l1_req_tag] = 1;
        check_request(l1_req_addr[33:6], l1_req_tag);
        entry.line = l1_req_addr[33:6];
        entry.tag  = l1_req_tag;
        entry.due  = cycle + latency_min + $urandom_range(latency_span);
        pending.push_back(entry);
      end

      // Complete a return
      if (l1_rsp_valid && l1_rsp_ready) begin
        if (presenting_stray) begin
          stray_returns++;
        end else begin
          returns_done++;
          tag_outstanding[presented.tag] = 0;
          line_return_cycle[presented.line] = cycle;
        end
      end

      // Present the next return
      if (!l1_rsp_valid || l1_rsp_ready) begin
        int chosen;
        int due_count;
        chosen    = -1;
        due_count = 0;
        foreach (pending[n]) begin
          if (pending[n].due <= cycle) begin
            due_count++;
            if (chosen < 0 || (reorder && $urandom_range(due_count - 1) == 0)) begin
              chosen = n;
            end
          end
        end
        if (stray_ahead && l1_req_valid && l1_req_tag == stray_tag) begin
          stray_ahead = 0;
        end
        presenting_held = 0;
        if (stray_ahead || (stray_held > 0 && l1_req_valid && !l1_req_ready && l1_req_tag == stray_tag)) begin
          if (!stray_ahead) begin
            stray_held--;
            presenting_held = 1;
          end
          presenting_stray <= 1;
          l1_rsp_valid     <= 1;
          l1_rsp_tag       <= stray_tag;
          l1_rsp_data      <= {16{$urandom()}};
        end else if (stray_request && !(l1_req_valid && l1_req_tag == stray_tag)
                     && !tag_outstanding[stray_tag]) begin
          stray_request    = 0;
          presenting_stray <= 1;
          l1_rsp_valid     <= 1;
          l1_rsp_tag       <= stray_tag;
          l1_rsp_data      <= {16{32'hA5A5_5A5A}};
        end else if (chosen >= 0 && chance(return_valid_pct)) begin
          presented         = pending[chosen];
          pending.delete(chosen);
          presenting_stray <= 0;
          l1_rsp_valid     <= 1;
          l1_rsp_tag       <= presented.tag;
          l1_rsp_data      <= image.exists(presented.line) ? image[presented.line] : '0;
        end else begin
          presenting_stray <= 0;
          l1_rsp_valid     <= 0;
        end
      end

      // A request that stray returns are aimed at waits until they are taken
      l1_req_ready <= (stray_held > 0 || presenting_held) ? 1'b0 : chance(request_ready_pct);
    end
  end

endmodule
