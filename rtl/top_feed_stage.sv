//------------------------------------------------------------------------------
// top_feed_stage.sv  One register stage of a lane's feed and credit
//------------------------------------------------------------------------------
module top_feed_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        feed_in_valid,
  input  logic        feed_in_kind,
  input  logic        feed_in_last,
  input  logic [63:0] feed_in_data,
  output logic        feed_out_valid,
  output logic        feed_out_kind,
  output logic        feed_out_last,
  output logic [63:0] feed_out_data,
  input  logic        credit_in_valid,
  output logic        credit_out_valid
);

  //----------------------------------------------------------------------------
  // Feed towards the lane
  //----------------------------------------------------------------------------
  logic        data_clk;
  logic        valid_q;
  logic        kind_q;
  logic        last_q;
  logic [63:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= feed_in_valid;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (feed_in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    kind_q <= feed_in_kind;
    last_q <= feed_in_last;
    data_q <= feed_in_data;
  end

  assign feed_out_valid = valid_q;
  assign feed_out_kind  = kind_q;
  assign feed_out_last  = last_q;
  assign feed_out_data  = data_q;

  //----------------------------------------------------------------------------
  // Credit towards setup
  //----------------------------------------------------------------------------
  logic credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= credit_in_valid;
    end
  end

  assign credit_out_valid = credit_q;

endmodule
