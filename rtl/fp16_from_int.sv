//------------------------------------------------------------------------------
// fp16_from_int.sv  Signed 11-bit integer to FP16, exact
//------------------------------------------------------------------------------
module fp16_from_int (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid_in,
  input  logic [10:0] value,
  output logic [15:0] result
);

  logic        sign;
  logic [10:0] magnitude;
  logic [3:0]  top_bit;
  logic [10:0] normalized;
  logic [14:0] converted;
  logic [14:0] result_upper;

  assign sign      = value[10];
  assign magnitude = sign ? 11'(-value) : value;

  always_comb begin
    top_bit = '0;
    for (int position = 0; position < 11; position++) begin
      if (magnitude[position]) begin
        top_bit = 4'(position);
      end
    end
  end

  // The leading one moves to bit 10 and drops out of the fraction. An 11-bit
  // integer needs at most nine fraction bits, so the last one is always zero
  // and is not registered.
  assign normalized = magnitude << (4'd10 - top_bit);

  always_comb begin
    if (magnitude == '0) begin
      converted = '0;
    end else begin
      converted = {sign, 5'(top_bit) + 5'd15, normalized[9:1]};
    end
  end

  // No valid chain: the only register rank is enabled by valid_in
  logic gated_clk_result;

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_result)
  );

  always_ff @(posedge gated_clk_result) begin
    result_upper <= converted;
  end

  assign result = {result_upper, 1'b0};

endmodule
