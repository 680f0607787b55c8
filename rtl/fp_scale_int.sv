//------------------------------------------------------------------------------
// fp_scale_int.sv  Multiply by a small non-negative integer
//------------------------------------------------------------------------------
module fp_scale_int #(
  parameter int EXP_BITS = 8,
  parameter int MAN_BITS = 23
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          valid_in,
  input  logic [6:0]                    count,
  input  logic [EXP_BITS+MAN_BITS:0]    a,
  output logic [EXP_BITS+MAN_BITS:0]    result
);

  localparam int WIDTH         = 1 + EXP_BITS + MAN_BITS;
  localparam int PRECISION     = MAN_BITS + 1;
  localparam int PRODUCT_BITS  = PRECISION + 7;
  localparam int EXP_WIDE      = EXP_BITS + 2;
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
  // Stage 1: classify, multiply and find the count's leading one
  //----------------------------------------------------------------------------
  logic                        sign_a;
  logic [EXP_BITS-1:0]         exp_a;
  logic [MAN_BITS-1:0]         man_a;
  logic                        zero_a;
  logic                        inf_a;
  logic                        nan_a;
  logic                        zero_count;
  logic [PRODUCT_BITS-1:0]     product;
  logic [2:0]                  count_top;

  assign sign_a     = a[WIDTH-1];
  assign exp_a      = a[WIDTH-2:MAN_BITS];
  assign man_a      = a[MAN_BITS-1:0];
  assign zero_a     = (exp_a == '0);
  assign inf_a      = (exp_a == '1) && (man_a == '0);
  assign nan_a      = (exp_a == '1) && (man_a != '0);
  assign zero_count = (count == '0);
  assign product    = count * {1'b1, man_a};

  always_comb begin
    count_top = '0;
    for (int position = 0; position < 7; position++) begin
      if (count[position]) begin
        count_top = 3'(position);
      end
    end
  end

  logic                        gated_clk_product;
  logic                        product_sign;
  logic                        product_nan;
  logic                        product_inf;
  logic                        product_zero;
  logic [EXP_BITS-1:0]         product_exp;
  logic [PRODUCT_BITS-1:0]     product_value;
  logic [2:0]                  product_count_top;

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_product)
  );

  always_ff @(posedge gated_clk_product) begin
    product_sign          <= sign_a;
    product_nan           <= nan_a || (inf_a && zero_count);
    product_inf           <= inf_a;
    product_zero          <= zero_a || zero_count;
    product_exp           <= exp_a;
    product_value         <= product;
    product_count_top     <= count_top;
  end

  //----------------------------------------------------------------------------
  // Stage 2: normalize, round and pack
  //----------------------------------------------------------------------------
  logic [PRODUCT_BITS-1:0]     aligned;
  logic                        carry_out;
  logic [PRECISION-1:0]        significand;
  logic                        guard;
  logic                        sticky;
  logic                        round_up;
  logic [PRECISION:0]          rounded;
  logic [EXP_WIDE-1:0]         exp_rounded;
  logic [WIDTH-1:0]            packed_result;

  // Shifting by the count's leading zeros leaves the product's top bit at
  // one of the two highest places, as in a full multiplier
  assign aligned   = product_value << (3'd6 - product_count_top);
  assign carry_out = aligned[PRODUCT_BITS-1];

  always_comb begin
    if (carry_out) begin
      significand = aligned[PRODUCT_BITS-1 -: PRECISION];
      guard       = aligned[PRODUCT_BITS-PRECISION-1];
      sticky      = |aligned[PRODUCT_BITS-PRECISION-2:0];
    end else begin
      significand = aligned[PRODUCT_BITS-2 -: PRECISION];
      guard       = aligned[PRODUCT_BITS-PRECISION-2];
      sticky      = |aligned[PRODUCT_BITS-PRECISION-3:0];
    end
  end

  assign round_up    = guard && (sticky || significand[0]);
  assign rounded     = {1'b0, significand} + (PRECISION + 1)'(round_up);
  assign exp_rounded = EXP_WIDE'(product_exp) + EXP_WIDE'(product_count_top) + EXP_WIDE'(carry_out) + EXP_WIDE'(rounded[PRECISION]);

  always_comb begin
    if (product_nan) begin
      packed_result = CANONICAL_NAN;
    end else if (product_inf) begin
      packed_result = {product_sign, {EXP_BITS{1'b1}}, {MAN_BITS{1'b0}}};
    end else if (product_zero) begin
      packed_result = {product_sign, {(WIDTH - 1){1'b0}}};
    end else if (exp_rounded >= EXP_INF) begin
      packed_result = {product_sign, {EXP_BITS{1'b1}}, {MAN_BITS{1'b0}}};
    end else if (rounded[PRECISION]) begin
      packed_result = {product_sign, exp_rounded[EXP_BITS-1:0], {MAN_BITS{1'b0}}};
    end else begin
      packed_result = {product_sign, exp_rounded[EXP_BITS-1:0], rounded[MAN_BITS-1:0]};
    end
  end

  logic gated_clk_result;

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
