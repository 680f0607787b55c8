//------------------------------------------------------------------------------
// fp_pow2.sv  Exact scaling by a negative power of two
//------------------------------------------------------------------------------
module fp_pow2 #(
  parameter int EXP_BITS = 8,
  parameter int MAN_BITS = 23
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          valid_in,
  input  logic [EXP_BITS+MAN_BITS:0]    a,
  input  logic [2:0]                    level,
  output logic [EXP_BITS+MAN_BITS:0]    result
);

  localparam int WIDTH = 1 + EXP_BITS + MAN_BITS;
  localparam logic [WIDTH-1:0] CANONICAL_NAN = {1'b0, {EXP_BITS{1'b1}}, 1'b1, {(MAN_BITS - 1){1'b0}}};

  logic                  sign_a;
  logic [EXP_BITS-1:0]   exp_a;
  logic [MAN_BITS-1:0]   man_a;
  logic [EXP_BITS:0]     exp_scaled;
  logic [WIDTH-1:0]      scaled;

  assign sign_a     = a[WIDTH-1];
  assign exp_a      = a[WIDTH-2:MAN_BITS];
  assign man_a      = a[MAN_BITS-1:0];
  assign exp_scaled = {1'b0, exp_a} - (EXP_BITS + 1)'(level);

  // Results below the normal range flush to a signed zero
  always_comb begin
    if (exp_a == '1) begin
      scaled = (man_a == '0) ? a : CANONICAL_NAN;
    end else if (exp_a == '0 || exp_scaled[EXP_BITS] || exp_scaled == '0) begin
      scaled = {sign_a, {(WIDTH - 1){1'b0}}};
    end else begin
      scaled = {sign_a, exp_scaled[EXP_BITS-1:0], man_a};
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
    result <= scaled;
  end

endmodule
