//------------------------------------------------------------------------------
// fp_mul_wide.sv  Exact FP16 product widened to FP32
//------------------------------------------------------------------------------
module fp_mul_wide (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid_in,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] result
);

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
  logic        zero_a;
  logic        zero_b;
  logic        inf_a;
  logic        inf_b;
  logic        nan_a;
  logic        nan_b;
  logic [16:0] partial_low;
  logic [15:0] partial_high;
  logic [7:0]  exp_sum;

  assign zero_a  = (a[14:10] == '0);
  assign zero_b  = (b[14:10] == '0);
  assign inf_a   = (a[14:10] == '1) && (a[9:0] == '0);
  assign inf_b   = (b[14:10] == '1) && (b[9:0] == '0);
  assign nan_a   = (a[14:10] == '1) && (a[9:0] != '0);
  assign nan_b   = (b[14:10] == '1) && (b[9:0] != '0);
  // The multiplier is split at a register so that the final sum lands in
  // stage 2, which has time to spare
  assign partial_low  = {1'b1, a[9:0]} * b[5:0];
  assign partial_high = {1'b1, a[9:0]} * {1'b1, b[9:6]};

  // Both FP16 biases come off and the FP32 bias goes on
  assign exp_sum = 8'(a[14:10]) + 8'(b[14:10]) + 8'd97;

  logic        gated_clk_product;
  logic        product_sign;
  logic        product_nan;
  logic        product_inf;
  logic        product_zero;
  logic [16:0] product_low;
  logic [15:0] product_high;
  logic [7:0]  product_exp;

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_product)
  );

  always_ff @(posedge gated_clk_product) begin
    product_sign  <= a[15] ^ b[15];
    product_nan   <= nan_a || nan_b || (inf_a && zero_b) || (zero_a && inf_b);
    product_inf   <= inf_a || inf_b;
    product_zero  <= zero_a || zero_b;
    product_low   <= partial_low;
    product_high  <= partial_high;
    product_exp   <= exp_sum;
  end

  //----------------------------------------------------------------------------
  // Stage 2: sum, normalize and pack
  //----------------------------------------------------------------------------
  logic [21:0] product_value;
  logic [20:0] fraction;
  logic [29:0] packed_result;

  // A 22-bit product fills at most 21 fraction bits, so the two lowest FP32
  // fraction bits are always zero and are not registered
  assign product_value = {5'b00000, product_low} + {product_high, 6'b000000};
  assign fraction      = product_value[21] ? product_value[20:0] : {product_value[19:0], 1'b0};

  always_comb begin
    if (product_nan) begin
      packed_result = fp_pkg::NAN32[31:2];
    end else if (product_inf) begin
      packed_result = {product_sign, 8'hFF, 21'd0};
    end else if (product_zero) begin
      packed_result = {product_sign, 29'd0};
    end else begin
      packed_result = {product_sign, product_exp + 8'(product_value[21]), fraction};
    end
  end

  logic        gated_clk_result;
  logic [29:0] result_upper;

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (valid_product),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_result)
  );

  always_ff @(posedge gated_clk_result) begin
    result_upper <= packed_result;
  end

  assign result = {result_upper, 2'b00};

endmodule
