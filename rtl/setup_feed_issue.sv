//------------------------------------------------------------------------------
// setup_feed_issue.sv  Feed issue, bank arbitration and crossbar
//------------------------------------------------------------------------------
module setup_feed_issue
  import setup_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     pin_rst_n,
  input  logic                     scan_en,

  input  record_t [LANES-1:0]      slot_record,
  input  logic [LANES-1:0]         slot_valid,
  output logic [LANES-1:0]         slot_taken,

  input  logic [LANES-1:0][5:0]    head_index,
  input  logic [LANES-1:0]         head_filled,
  output logic [LANES-1:0]         line_done,
  input  logic                     banks_busy,

  output logic [BANKS-1:0]         bank_read_enable,
  output logic [BANKS-1:0][7:0]    bank_read_address,
  input  logic [BANKS-1:0][63:0]   bank_read_data,

  input  logic [LANES-1:0]         credit_valid,
  output logic [LANES-1:0]         feed_valid,
  output logic [LANES-1:0]         feed_kind,
  output logic [LANES-1:0]         feed_last,
  output logic [LANES-1:0][63:0]   feed_data
);

  //----------------------------------------------------------------------------
  // Lane requests
  //----------------------------------------------------------------------------
  logic [LANES-1:0]       credit_return;
  logic [LANES-1:0][4:0]  credits;
  logic [LANES-1:0]       offset_active;
  logic [LANES-1:0][3:0]  frame_beat;
  logic [LANES-1:0][10:0] words_left;
  logic [LANES-1:0][2:0]  word_index;
  logic [LANES-1:0]       want_frame;
  logic [LANES-1:0]       want_word;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_request
    logic has_credit;

    assign has_credit       = credits[lane] != 5'd0;
    assign want_frame[lane] = has_credit && !offset_active[lane] && slot_valid[lane];
    assign want_word[lane]  = has_credit && offset_active[lane] && head_filled[lane] && !banks_busy;
  end

  //----------------------------------------------------------------------------
  // Bank arbitration, round robin among lanes on one bank
  //----------------------------------------------------------------------------
  logic [BANKS-1:0][1:0]       priority_lane;
  logic [BANKS-1:0][LANES-1:0] bank_grant;
  logic [BANKS-1:0][1:0]       bank_winner;
  logic [LANES-1:0]            word_grant;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_arbiter
    logic [LANES-1:0] request;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign request[lane] = want_word[lane] && (word_index[lane] == 3'(bank));
    end

    always_comb begin
      bank_winner[bank] = priority_lane[bank];
      for (int offset = LANES - 1; offset >= 0; offset--) begin
        if (request[2'(priority_lane[bank] + 2'(offset))]) begin
          bank_winner[bank] = 2'(priority_lane[bank] + 2'(offset));
        end
      end
    end

    always_comb begin
      bank_grant[bank] = '0;
      if (request != '0) begin
        bank_grant[bank][bank_winner[bank]] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_lane[bank] <= 2'd0;
      end else if (request != '0) begin
        priority_lane[bank] <= bank_winner[bank] + 2'd1;
      end
    end

    assign bank_read_enable[bank]  = request != '0;
    assign bank_read_address[bank] = {bank_winner[bank], head_index[bank_winner[bank]]};
  end

  always_comb begin
    word_grant = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      word_grant = word_grant | bank_grant[bank];
    end
  end

  //----------------------------------------------------------------------------
  // Lane sequencing and credits
  //----------------------------------------------------------------------------
  logic [LANES-1:0]       send;
  logic [LANES-1:0]       send_last;
  logic [LANES-1:0][63:0] frame_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic              frame_send;
    logic              word_send;
    logic              last_beat;
    logic              last_word;
    logic [15:0][63:0] beats;
    logic [4:0]        credits_kept;
    logic [4:0]        credits_spent;

    assign frame_send = want_frame[lane];
    assign word_send  = word_grant[lane];
    assign last_beat  = frame_beat[lane] == 4'(RECORD_BEATS - 1);
    assign last_word  = words_left[lane] == 11'd1;
    assign beats      = {256'b0, record_bits(slot_record[lane])};

    assign send[lane]       = frame_send || word_send;
    assign send_last[lane]  = frame_send ? last_beat : last_word;
    assign slot_taken[lane] = frame_send && last_beat;
    assign line_done[lane]  = word_send && (word_index[lane] == 3'd7 || last_word);
    assign frame_data[lane] = beats[frame_beat[lane]];

    // The late grant only selects between two sums
    assign credits_kept  = credits[lane] + 5'(credit_return[lane]);
    assign credits_spent = credits_kept - 5'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_return[lane] <= 1'b0;
        credits[lane]       <= 5'(FEED_CREDITS);
        offset_active[lane] <= 1'b0;
        frame_beat[lane]    <= 4'd0;
        words_left[lane]    <= 11'd0;
        word_index[lane]    <= 3'd0;
      end else begin
        credit_return[lane] <= credit_valid[lane];
        credits[lane]       <= send[lane] ? credits_spent : credits_kept;
        if (frame_send) begin
          frame_beat[lane] <= last_beat ? 4'd0 : frame_beat[lane] + 4'd1;
        end
        if (slot_taken[lane]) begin
          offset_active[lane] <= 1'b1;
          words_left[lane]    <= word_count(slot_record[lane].level);
          word_index[lane]    <= 3'd0;
        end else if (word_send) begin
          offset_active[lane] <= !last_word;
          words_left[lane]    <= words_left[lane] - 11'd1;
          word_index[lane]    <= last_word ? 3'd0 : word_index[lane] + 3'd1;
        end
      end
    end

    // rst_n comes from registers of the top, which hold any value for the first
    // cycles after power-up, so the check starts on the fifth edge.
    feed_credit_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $past(1'b1, 4) |-> credits[lane] <= 5'(FEED_CREDITS));
  end

  //----------------------------------------------------------------------------
  // Cycle 0 to 1: bank address and aligned frame beat
  //----------------------------------------------------------------------------
  // The crossbar select is kept one-hot (eight banks, then the frame beat), so
  // that no decode sits between the wide select nets and the bank data.
  logic [LANES-1:0]       read_valid;
  logic [LANES-1:0]       read_kind;
  logic [LANES-1:0]       read_last;
  logic [LANES-1:0][8:0]  read_select;
  logic [LANES-1:0][63:0] read_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= '0;
      read_kind   <= '0;
      read_last   <= '0;
      read_select <= '0;
    end else begin
      read_valid <= send;
      read_kind  <= word_grant;
      read_last  <= send_last;
      for (int lane = 0; lane < LANES; lane++) begin
        read_select[lane] <= {want_frame[lane], word_grant[lane] ? (BANKS'(1) << word_index[lane]) : BANKS'(0)};
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_frame
    logic        gated_clk_frame;
    logic [63:0] frame;

    clock_gate u_gate_frame (
      .clk         (clk),
      .enable      (want_frame[lane]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk_frame)
    );

    always_ff @(posedge gated_clk_frame) begin
      frame <= frame_data[lane];
    end

    assign read_frame[lane] = frame;
  end

  //----------------------------------------------------------------------------
  // Cycle 1: crossbar into the feed output registers
  //----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || !pin_rst_n) begin
      feed_valid <= '0;
    end else begin
      feed_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_kind <= '0;
      feed_last <= '0;
    end else begin
      feed_kind <= read_kind;
      feed_last <= read_last;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_output
    logic        gated_clk_output;
    logic [63:0] data;
    logic [63:0] selected;

    always_comb begin
      selected = read_select[lane][BANKS] ? read_frame[lane] : 64'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        selected = selected | (read_select[lane][bank] ? bank_read_data[bank] : 64'b0);
      end
    end

    clock_gate u_gate_output (
      .clk         (clk),
      .enable      (read_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk_output)
    );

    always_ff @(posedge gated_clk_output) begin
      data <= selected;
    end

    assign feed_data[lane] = data;
  end

endmodule
