//------------------------------------------------------------------------------
// top_counters.sv  Core-clock event counters and interrupt events
//------------------------------------------------------------------------------
module top_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stale_drop,
  input  logic        hold,
  input  logic [2:0]  records_sent0,
  input  logic [2:0]  records_sent1,
  input  logic [3:0]  record_done,
  output logic [31:0] drop_count,
  output logic [31:0] alarm_count,
  output logic [31:0] uvert_count,
  output logic [31:0] tri_count,
  output logic        alarm_event,
  output logic        drop_event
);

  //----------------------------------------------------------------------------
  // Events
  //----------------------------------------------------------------------------
  logic hold_q;
  logic hold_rise;

  assign hold_rise = hold & ~hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= hold;
    end
  end

  //----------------------------------------------------------------------------
  // Counters
  //----------------------------------------------------------------------------
  logic [31:0] drop_q;
  logic [31:0] alarm_q;
  logic [31:0] uvert_q;
  logic [31:0] tri_q;
  logic [2:0]  done_total;

  assign done_total = 3'(record_done[0]) + 3'(record_done[1]) + 3'(record_done[2]) + 3'(record_done[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q  <= '0;
      alarm_q <= '0;
      uvert_q <= '0;
      tri_q   <= '0;
    end else begin
      if (stale_drop && drop_q != '1) begin
        drop_q <= drop_q + 32'd1;
      end
      if (hold_rise && alarm_q != '1) begin
        alarm_q <= alarm_q + 32'd1;
      end
      uvert_q <= uvert_q + 32'(records_sent0) + 32'(records_sent1);
      tri_q   <= tri_q + 32'(done_total);
    end
  end

  assign drop_count  = drop_q;
  assign alarm_count = alarm_q;
  assign uvert_count = uvert_q;
  assign tri_count   = tri_q;

  //----------------------------------------------------------------------------
  // Stretched events for clk_axi
  //----------------------------------------------------------------------------
  // Each event is held for two clk cycles, which always include one rising
  // edge of clk_axi.
  logic alarm_event_q;
  logic alarm_stretch_q;
  logic drop_event_q;
  logic drop_stretch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm_event_q   <= 1'b0;
      alarm_stretch_q <= 1'b0;
      drop_event_q    <= 1'b0;
      drop_stretch_q  <= 1'b0;
    end else begin
      alarm_event_q   <= hold_rise;
      alarm_stretch_q <= hold_rise | alarm_event_q;
      drop_event_q    <= stale_drop;
      drop_stretch_q  <= stale_drop | drop_event_q;
    end
  end

  assign alarm_event = alarm_stretch_q;
  assign drop_event  = drop_stretch_q;

endmodule
