//------------------------------------------------------------------------------
// fp_rsqrt16.sv  FP16 reciprocal square root, correctly rounded
//------------------------------------------------------------------------------
module fp_rsqrt16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid_in,
  input  logic [15:0] a,
  output logic [15:0] result
);

  // A normal input is X * 2^(2k) with X = scaled / 1024 in [1, 4), and the
  // result's significand is 2 / sqrt(X). Its fraction depends only on the
  // exponent's parity and the input fraction, 2048 cases, so the rounded
  // fractions are computed exactly with integers when the design is
  // elaborated and looked up. A midpoint is never the exact root, because
  // scaled is not a power of two there, so no tie arises.

  //----------------------------------------------------------------------------
  // Fraction table
  //----------------------------------------------------------------------------
  function automatic longint unsigned integer_sqrt(input longint unsigned value);
    longint unsigned root;
    longint unsigned remainder;
    longint unsigned trial;
    root      = 0;
    remainder = value;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      trial = ((root << 1) + (64'd1 << bit_index)) << bit_index;
      if (remainder >= trial) begin
        remainder = remainder - trial;
        root      = root + (64'd1 << bit_index);
      end
    end
    return root;
  endfunction

  // Index is {odd exponent, fraction}; the value is round(2^16 / sqrt(scaled)) - 1024
  function automatic logic [9:0] rounded_fraction(input int index);
    int              fraction;
    longint unsigned scaled;
    longint unsigned truncated;
    longint unsigned midpoint;
    fraction  = index % 1024;
    scaled    = 64'(1024 + fraction);
    scaled    = (index >= 1024) ? 2 * scaled : scaled;
    truncated = integer_sqrt((64'd1 << 32) / scaled);
    midpoint  = 2 * truncated + 1;
    if (midpoint * midpoint * scaled < (64'd1 << 34)) begin
      truncated = truncated + 1;
    end
    return 10'(truncated - 1024);
  endfunction

  logic [9:0] fraction_table [2048];

  for (genvar index = 0; index < 2048; index++) begin : g_table
    assign fraction_table[index] = rounded_fraction(index);
  end

  //----------------------------------------------------------------------------
  // Valid chain
  //----------------------------------------------------------------------------
  logic valid_decode;
  logic valid_lookup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_decode <= 1'b0;
      valid_lookup <= 1'b0;
    end else begin
      valid_decode <= valid_in;
      valid_lookup <= valid_decode;
    end
  end

  //----------------------------------------------------------------------------
  // Stage 1: classify and form the table index
  //----------------------------------------------------------------------------
  logic        sign;
  logic [4:0]  exponent;
  logic [9:0]  fraction;
  logic        odd;
  logic        special;
  logic        special_nan;
  logic        exact;
  logic [4:0]  result_exp;

  assign sign     = a[15];
  assign exponent = a[14:10];
  assign fraction = a[9:0];

  // An even biased exponent is an odd power of two
  assign odd = !exponent[0];

  // Zeros, subnormals and +inf give +0, negatives and NaN give NaN
  assign special     = (exponent == '0) || (exponent == '1) || sign;
  assign special_nan = ((exponent == '1) && (fraction != '0)) || (sign && (exponent != '0));

  // Powers of four have an exact root one binade up
  assign exact      = !odd && (fraction == '0);
  assign result_exp = 5'd22 - 5'((6'(exponent) + 6'd1) >> 1);

  logic        gated_clk_decode;
  logic        decode_special;
  logic        decode_nan;
  logic        decode_exact;
  logic [4:0]  decode_exp;
  logic [10:0] decode_index;

  clock_gate u_gate_decode (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_decode)
  );

  always_ff @(posedge gated_clk_decode) begin
    decode_special <= special;
    decode_nan     <= special_nan;
    decode_exact   <= exact;
    decode_exp     <= result_exp;
    decode_index   <= {odd, fraction};
  end

  //----------------------------------------------------------------------------
  // Stage 2: table lookup
  //----------------------------------------------------------------------------
  logic        gated_clk_lookup;
  logic        lookup_special;
  logic        lookup_nan;
  logic        lookup_exact;
  logic [4:0]  lookup_exp;
  logic [9:0]  lookup_fraction;

  clock_gate u_gate_lookup (
    .clk         (clk),
    .enable      (valid_decode),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_lookup)
  );

  always_ff @(posedge gated_clk_lookup) begin
    lookup_special  <= decode_special;
    lookup_nan      <= decode_nan;
    lookup_exact    <= decode_exact;
    lookup_exp      <= decode_exp;
    lookup_fraction <= fraction_table[decode_index];
  end

  //----------------------------------------------------------------------------
  // Stage 3: pack
  //----------------------------------------------------------------------------
  logic [14:0] packed_result;

  always_comb begin
    if (lookup_nan) begin
      packed_result = fp_pkg::NAN16[14:0];
    end else if (lookup_special) begin
      packed_result = '0;
    end else if (lookup_exact) begin
      packed_result = {lookup_exp + 5'd1, 10'd0};
    end else begin
      packed_result = {lookup_exp, lookup_fraction};
    end
  end

  logic        gated_clk_result;
  logic [14:0] result_magnitude;

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (valid_lookup),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_result)
  );

  always_ff @(posedge gated_clk_result) begin
    result_magnitude <= packed_result;
  end

  // Every result is positive or the canonical NaN, so the sign bit is tied low
  assign result = {1'b0, result_magnitude};

endmodule
