//------------------------------------------------------------------------------
// fp_add.sv  Floating-point adder and subtractor, three stages
//------------------------------------------------------------------------------
module fp_add #(
  parameter int EXP_BITS = 8,
  parameter int MAN_BITS = 23
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          valid_in,
  input  logic [EXP_BITS+MAN_BITS:0]    a,
  input  logic [EXP_BITS+MAN_BITS:0]    b,
  input  logic                          subtract,
  output logic [EXP_BITS+MAN_BITS:0]    result
);

  localparam int WIDTH       = 1 + EXP_BITS + MAN_BITS;
  localparam int PRECISION   = MAN_BITS + 1;
  localparam int ALIGN_BITS  = PRECISION + 2;
  localparam int SUM_BITS    = PRECISION + 4;
  localparam int SHIFT_BITS  = $clog2(SUM_BITS + 1);
  localparam int EXP_WIDE    = EXP_BITS + 2;
  localparam int SHIFT_LIMIT = PRECISION + 2;
  localparam int AMOUNT_BITS = $clog2(SHIFT_LIMIT + 1);
  localparam logic [EXP_WIDE-1:0] EXP_INF = EXP_WIDE'((1 << EXP_BITS) - 1);
  localparam logic [WIDTH-1:0] CANONICAL_NAN = {1'b0, {EXP_BITS{1'b1}}, 1'b1, {(MAN_BITS - 1){1'b0}}};

  //----------------------------------------------------------------------------
  // Valid chain
  //----------------------------------------------------------------------------
  logic valid_align;
  logic valid_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_align <= 1'b0;
      valid_sum   <= 1'b0;
    end else begin
      valid_align <= valid_in;
      valid_sum   <= valid_align;
    end
  end

  //----------------------------------------------------------------------------
  // Stage 1: classify, order by magnitude and align
  //----------------------------------------------------------------------------
  logic                        sign_a;
  logic                        sign_b;
  logic [EXP_BITS-1:0]         exp_a;
  logic [EXP_BITS-1:0]         exp_b;
  logic [MAN_BITS-1:0]         man_a;
  logic [MAN_BITS-1:0]         man_b;
  logic                        zero_a;
  logic                        zero_b;
  logic                        inf_a;
  logic                        inf_b;
  logic                        nan_a;
  logic                        nan_b;

  assign sign_a = a[WIDTH-1];
  assign sign_b = b[WIDTH-1] ^ subtract;
  assign exp_a  = a[WIDTH-2:MAN_BITS];
  assign exp_b  = b[WIDTH-2:MAN_BITS];

  // Subnormal inputs count as zeros
  assign zero_a = (exp_a == '0);
  assign zero_b = (exp_b == '0);
  assign man_a  = zero_a ? '0 : a[MAN_BITS-1:0];
  assign man_b  = zero_b ? '0 : b[MAN_BITS-1:0];
  assign inf_a  = (exp_a == '1) && (man_a == '0);
  assign inf_b  = (exp_b == '1) && (man_b == '0);
  assign nan_a  = (exp_a == '1) && (man_a != '0);
  assign nan_b  = (exp_b == '1) && (man_b != '0);

  logic                        special_nan;
  logic                        special_inf;
  logic                        special_inf_sign;

  assign special_nan      = nan_a || nan_b || (inf_a && inf_b && (sign_a != sign_b));
  assign special_inf      = inf_a || inf_b;
  assign special_inf_sign = inf_a ? sign_a : sign_b;

  // Order operands by exponent first and let the significand compare only
  // swap an unshifted pair, to keep the full compare off the shifter's path
  logic                        exp_a_larger;
  logic                        exp_equal;
  logic                        man_a_smaller;
  logic                        a_larger;
  logic [EXP_BITS-1:0]         exp_difference_ab;
  logic [EXP_BITS-1:0]         exp_difference_ba;
  logic [AMOUNT_BITS-1:0]      shift_ab;
  logic [AMOUNT_BITS-1:0]      shift_ba;
  logic [AMOUNT_BITS-1:0]      shift_amount;
  logic [PRECISION-1:0]        significand_a;
  logic [PRECISION-1:0]        significand_b;
  logic [PRECISION-1:0]        significand_shifted;
  logic [PRECISION+ALIGN_BITS-1:0] shifted;
  logic                        sign_large;
  logic                        sign_small;
  logic [EXP_BITS-1:0]         exp_large;
  logic [PRECISION-1:0]        significand_large;
  logic [ALIGN_BITS:0]         aligned;

  assign exp_a_larger      = exp_a > exp_b;
  assign exp_equal         = exp_a == exp_b;
  assign man_a_smaller     = man_a < man_b;
  assign a_larger          = exp_a_larger || (exp_equal && !man_a_smaller);
  assign exp_difference_ab = exp_a - exp_b;
  assign exp_difference_ba = exp_b - exp_a;
  assign shift_ab          = (exp_difference_ab > EXP_BITS'(SHIFT_LIMIT)) ? AMOUNT_BITS'(SHIFT_LIMIT) : exp_difference_ab[AMOUNT_BITS-1:0];
  assign shift_ba          = (exp_difference_ba > EXP_BITS'(SHIFT_LIMIT)) ? AMOUNT_BITS'(SHIFT_LIMIT) : exp_difference_ba[AMOUNT_BITS-1:0];
  assign significand_a     = {!zero_a, man_a};
  assign significand_b     = {!zero_b, man_b};

  // Align the smaller operand, keeping guard, round and sticky bits
  assign shift_amount        = exp_a_larger ? shift_ab : shift_ba;
  assign significand_shifted = exp_a_larger ? significand_b : significand_a;
  assign shifted             = {significand_shifted, {ALIGN_BITS{1'b0}}} >> shift_amount;

  // Equal exponents need no shift, so the pair is swapped here if needed
  always_comb begin
    if (exp_equal) begin
      aligned = a_larger ? {significand_b, 3'b000} : {significand_a, 3'b000};
    end else begin
      aligned = {shifted[PRECISION+ALIGN_BITS-1 -: ALIGN_BITS], |shifted[PRECISION-1:0]};
    end
  end

  assign sign_large        = a_larger ? sign_a : sign_b;
  assign sign_small        = a_larger ? sign_b : sign_a;
  assign exp_large         = a_larger ? exp_a : exp_b;
  assign significand_large = a_larger ? significand_a : significand_b;

  logic                        gated_clk_align;
  logic                        align_sign;
  logic                        align_subtract;
  logic                        align_nan;
  logic                        align_inf;
  logic                        align_inf_sign;
  logic [EXP_BITS-1:0]         align_exp;
  logic [PRECISION-1:0]        align_large;
  logic [ALIGN_BITS:0]         align_small;

  clock_gate u_gate_align (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_align)
  );

  always_ff @(posedge gated_clk_align) begin
    align_sign     <= sign_large;
    align_subtract <= sign_large ^ sign_small;
    align_nan      <= special_nan;
    align_inf      <= special_inf;
    align_inf_sign <= special_inf_sign;
    align_exp      <= exp_large;
    align_large    <= significand_large;
    align_small    <= aligned;
  end

  //----------------------------------------------------------------------------
  // Stage 2: add and count leading zeros
  //----------------------------------------------------------------------------
  logic [SUM_BITS-1:0]         operand_large;
  logic [SUM_BITS-1:0]         operand_small;
  logic [SUM_BITS-1:0]         sum;
  logic [SHIFT_BITS-1:0]       leading_zeros;

  assign operand_large = {1'b0, align_large, 3'b000};
  assign operand_small = {1'b0, align_small};
  assign sum           = align_subtract ? operand_large - operand_small : operand_large + operand_small;

  always_comb begin
    leading_zeros = SHIFT_BITS'(SUM_BITS);
    for (int position = 0; position < SUM_BITS; position++) begin
      if (sum[position]) begin
        leading_zeros = SHIFT_BITS'(SUM_BITS - 1 - position);
      end
    end
  end

  logic                        gated_clk_sum;
  logic                        sum_sign;
  logic                        sum_subtract;
  logic                        sum_nan;
  logic                        sum_inf;
  logic                        sum_inf_sign;
  logic [EXP_BITS-1:0]         sum_exp;
  logic [SUM_BITS-1:0]         sum_value;
  logic [SHIFT_BITS-1:0]       sum_leading_zeros;

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (valid_align),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_sum)
  );

  always_ff @(posedge gated_clk_sum) begin
    sum_sign          <= align_sign;
    sum_subtract      <= align_subtract;
    sum_nan           <= align_nan;
    sum_inf           <= align_inf;
    sum_inf_sign      <= align_inf_sign;
    sum_exp           <= align_exp;
    sum_value         <= sum;
    sum_leading_zeros <= leading_zeros;
  end

  //----------------------------------------------------------------------------
  // Stage 3: normalize, round and pack
  //----------------------------------------------------------------------------
  logic [SUM_BITS-1:0]         normalized;
  logic [PRECISION-1:0]        significand;
  logic                        guard;
  logic                        sticky;
  logic                        round_up;
  logic [PRECISION:0]          rounded;
  logic [EXP_WIDE-1:0]         exp_normalized;
  logic [EXP_WIDE-1:0]         exp_rounded;
  logic [WIDTH-1:0]            packed_result;

  // The sum's top bit is the carry, so a zero shift means a carry out
  assign normalized     = sum_value << sum_leading_zeros;
  assign significand    = normalized[SUM_BITS-1 -: PRECISION];
  assign guard          = normalized[3];
  assign sticky         = |normalized[2:0];
  assign round_up       = guard && (sticky || significand[0]);
  assign rounded        = {1'b0, significand} + (PRECISION + 1)'(round_up);
  assign exp_normalized = EXP_WIDE'(sum_exp) + EXP_WIDE'(1) - EXP_WIDE'(sum_leading_zeros);
  assign exp_rounded    = exp_normalized + EXP_WIDE'(rounded[PRECISION]);

  // An exact zero is +0 unless both operands were -0
  always_comb begin
    if (sum_nan) begin
      packed_result = CANONICAL_NAN;
    end else if (sum_inf) begin
      packed_result = {sum_inf_sign, {EXP_BITS{1'b1}}, {MAN_BITS{1'b0}}};
    end else if (sum_value == '0) begin
      packed_result = {sum_sign && !sum_subtract, {(WIDTH - 1){1'b0}}};
    end else if ($signed(exp_rounded) <= 0) begin
      packed_result = {sum_sign, {(WIDTH - 1){1'b0}}};
    end else if ($signed(exp_rounded) >= $signed(EXP_INF)) begin
      packed_result = {sum_sign, {EXP_BITS{1'b1}}, {MAN_BITS{1'b0}}};
    end else if (rounded[PRECISION]) begin
      packed_result = {sum_sign, exp_rounded[EXP_BITS-1:0], {MAN_BITS{1'b0}}};
    end else begin
      packed_result = {sum_sign, exp_rounded[EXP_BITS-1:0], rounded[MAN_BITS-1:0]};
    end
  end

  logic gated_clk_result;

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (valid_sum),
    .test_enable (scan_en),
    .gated_clk   (gated_clk_result)
  );

  always_ff @(posedge gated_clk_result) begin
    result <= packed_result;
  end

endmodule
