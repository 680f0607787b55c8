//------------------------------------------------------------------------------
// fp_mul.sv  Floating-point multiplier, round to nearest even
//------------------------------------------------------------------------------
module fp_mul #(
  parameter int EXP_BITS = 8,
  parameter int MAN_BITS = 23
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          valid_in,
  input  logic [EXP_BITS+MAN_BITS:0]    a,
  input  logic [EXP_BITS+MAN_BITS:0]    b,
  output logic [EXP_BITS+MAN_BITS:0]    result
);

  localparam int WIDTH      = 1 + EXP_BITS + MAN_BITS;
  localparam int PRECISION  = MAN_BITS + 1;
  localparam int EXP_WIDE   = EXP_BITS + 2;
  localparam int SLICES     = (PRECISION > 16) ? 4 : 2;
  localparam int SLICE_BITS = PRECISION / SLICES;
  localparam int TOP_BITS   = PRECISION - (SLICES - 1) * SLICE_BITS;
  localparam logic [EXP_WIDE-1:0] BIAS    = EXP_WIDE'((1 << (EXP_BITS - 1)) - 1);
  localparam logic [EXP_WIDE-1:0] EXP_INF = EXP_WIDE'((1 << EXP_BITS) - 1);
  localparam logic [WIDTH-1:0] CANONICAL_NAN = {1'b0, {EXP_BITS{1'b1}}, 1'b1, {(MAN_BITS - 1){1'b0}}};

  //----------------------------------------------------------------------------
  // Valid chain
  //----------------------------------------------------------------------------
  logic valid_product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_product <= 1'b0;
    end else begin
      valid_product <= valid_in;
    end
  end

  //----------------------------------------------------------------------------
  // Stage 1: classify and form partial products
  //----------------------------------------------------------------------------
  logic                                   sign_a;
  logic                                   sign_b;
  logic [EXP_BITS-1:0]                    exp_a;
  logic [EXP_BITS-1:0]                    exp_b;
  logic [MAN_BITS-1:0]                    man_a;
  logic [MAN_BITS-1:0]                    man_b;
  logic                                   zero_a;
  logic                                   zero_b;
  logic                                   inf_a;
  logic                                   inf_b;
  logic                                   nan_a;
  logic                                   nan_b;
  logic                                   special_nan;
  logic                                   special_inf;
  logic                                   special_zero;
  logic [PRECISION-1:0]                   significand_a;
  logic [PRECISION-1:0]                   significand_b;
  logic [PRECISION+SLICE_BITS-1:0]        partial [SLICES-1];
  logic [PRECISION+TOP_BITS-1:0]          partial_top;
  logic [EXP_WIDE-1:0]                    exp_sum;

  assign sign_a = a[WIDTH-1];
  assign sign_b = b[WIDTH-1];
  assign exp_a  = a[WIDTH-2:MAN_BITS];
  assign exp_b  = b[WIDTH-2:MAN_BITS];
  assign man_a  = a[MAN_BITS-1:0];
  assign man_b  = b[MAN_BITS-1:0];

  // Subnormal inputs count as zeros
  assign zero_a = (exp_a == '0);
  assign zero_b = (exp_b == '0);
  assign inf_a  = (exp_a == '1) && (man_a == '0);
  assign inf_b  = (exp_b == '1) && (man_b == '0);
  assign nan_a  = (exp_a == '1) && (man_a != '0);
  assign nan_b  = (exp_b == '1) && (man_b != '0);

  assign special_nan  = nan_a || nan_b || (inf_a && zero_b) || (zero_a && inf_b);
  assign special_inf  = inf_a || inf_b;
  assign special_zero = zero_a || zero_b;

  // The multiplier is split at a register, one partial product for each
  // slice of b, so that the final sum lands in stage 2, which has time to spare
  assign significand_a = {1'b1, man_a};
  assign significand_b = {1'b1, man_b};
  assign partial_top   = significand_a * significand_b[PRECISION-1 -: TOP_BITS];

  for (genvar slice = 0; slice < SLICES - 1; slice++) begin : g_partial
    assign partial[slice] = significand_a * significand_b[slice*SLICE_BITS +: SLICE_BITS];
  end

  assign exp_sum = EXP_WIDE'(exp_a) + EXP_WIDE'(exp_b) - BIAS;

  logic                                   gated_clk_product;
  logic                                   product_sign;
  logic                                   product_nan;
  logic                                   product_inf;
  logic                                   product_zero;
  logic [PRECISION+SLICE_BITS-1:0]        product_partial [SLICES-1];
  logic [PRECISION+TOP_BITS-1:0]          product_top;
  logic [EXP_WIDE-1:0]                    product_exp;

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_product)
  );

  always_ff @(posedge gated_clk_product) begin
    product_sign    <= sign_a ^ sign_b;
    product_nan     <= special_nan;
    product_inf     <= special_inf;
    product_zero    <= special_zero;
    product_partial <= partial;
    product_top     <= partial_top;
    product_exp     <= exp_sum;
  end

  //----------------------------------------------------------------------------
  // Stage 2: sum, normalize, round and pack
  //----------------------------------------------------------------------------
  logic [2*PRECISION-1:0]                 product_value;
  logic                                   carry_out;
  logic [PRECISION-1:0]                   significand;
  logic                                   guard;
  logic                                   sticky;
  logic                                   round_up;
  logic [PRECISION:0]                     rounded;
  logic [EXP_WIDE-1:0]                    exp_rounded;
  logic [WIDTH-1:0]                       packed_result;

  always_comb begin
    product_value = (2 * PRECISION)'(product_top) << ((SLICES - 1) * SLICE_BITS);
    for (int slice = 0; slice < SLICES - 1; slice++) begin
      product_value = product_value + ((2 * PRECISION)'(product_partial[slice]) << (slice * SLICE_BITS));
    end
  end

  // Product of two significands lies in [1, 4)
  assign carry_out = product_value[2*PRECISION-1];

  always_comb begin
    if (carry_out) begin
      significand = product_value[2*PRECISION-1 -: PRECISION];
      guard       = product_value[PRECISION-1];
      sticky      = |product_value[PRECISION-2:0];
    end else begin
      significand = product_value[2*PRECISION-2 -: PRECISION];
      guard       = product_value[PRECISION-2];
      sticky      = |product_value[PRECISION-3:0];
    end
  end

  assign round_up    = guard && (sticky || significand[0]);
  assign rounded     = {1'b0, significand} + (PRECISION + 1)'(round_up);
  assign exp_rounded = product_exp + EXP_WIDE'(carry_out) + EXP_WIDE'(rounded[PRECISION]);

  // Flush below the normal range after rounding
  always_comb begin
    if (product_nan) begin
      packed_result = CANONICAL_NAN;
    end else if (product_inf) begin
      packed_result = {product_sign, {EXP_BITS{1'b1}}, {MAN_BITS{1'b0}}};
    end else if (product_zero) begin
      packed_result = {product_sign, {(WIDTH - 1){1'b0}}};
    end else if ($signed(exp_rounded) <= 0) begin
      packed_result = {product_sign, {(WIDTH - 1){1'b0}}};
    end else if ($signed(exp_rounded) >= $signed(EXP_INF)) begin
      packed_result = {product_sign, {EXP_BITS{1'b1}}, {MAN_BITS{1'b0}}};
    end else if (rounded[PRECISION]) begin
      packed_result = {product_sign, exp_rounded[EXP_BITS-1:0], {MAN_BITS{1'b0}}};
    end else begin
      packed_result = {product_sign, exp_rounded[EXP_BITS-1:0], rounded[MAN_BITS-1:0]};
    end
  end

  logic                                   gated_clk_result;

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (valid_product),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_result)
  );

  always_ff @(posedge gated_clk_result) begin
    result <= packed_result;
  end

endmodule
