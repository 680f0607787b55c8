//------------------------------------------------------------------------------
// lane_fp_array.sv  Row of floating-point units, shared at half rate
//------------------------------------------------------------------------------
module lane_fp_array #(
  parameter int OPERATION   = lane_pkg::OP_ADD,
  parameter int COUNT       = 3,
  parameter int EXP_BITS    = 5,
  parameter int MAN_BITS    = 10,
  parameter int LANE_CYCLES = 1,
  parameter int A_BITS      = 1 + EXP_BITS + MAN_BITS,
  parameter int B_BITS      = 1 + EXP_BITS + MAN_BITS,
  parameter int RESULT_BITS = 1 + EXP_BITS + MAN_BITS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         valid_in,
  input  logic [COUNT*A_BITS-1:0]      a,
  input  logic [COUNT*B_BITS-1:0]      b,
  input  logic [COUNT-1:0]             subtract,
  output logic                         valid_out,
  output logic [COUNT*RESULT_BITS-1:0] result
);

  localparam int UNITS   = (LANE_CYCLES == 1) ? COUNT : (COUNT + 1) / 2;
  localparam int LATENCY = lane_pkg::unit_latency(OPERATION);

  logic                   unit_valid    [UNITS];
  logic [A_BITS-1:0]      unit_a        [UNITS];
  logic [B_BITS-1:0]      unit_b        [UNITS];
  logic                   unit_subtract [UNITS];
  logic [RESULT_BITS-1:0] unit_result   [UNITS];

  //----------------------------------------------------------------------------
  // Operand routing
  //----------------------------------------------------------------------------
  if (LANE_CYCLES == 1) begin : g_full

    logic [LATENCY-1:0] valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid <= LATENCY'({valid, valid_in});
      end
    end

    assign valid_out = valid[LATENCY-1];

    for (genvar unit = 0; unit < UNITS; unit++) begin : g_route
      assign unit_valid[unit]    = valid_in;
      assign unit_a[unit]        = a[unit*A_BITS +: A_BITS];
      assign unit_b[unit]        = b[unit*B_BITS +: B_BITS];
      assign unit_subtract[unit] = subtract[unit];
      assign result[unit*RESULT_BITS +: RESULT_BITS] = unit_result[unit];
    end

  end else begin : g_shared

    // Operands come at least two cycles apart, so each unit takes element
    // i in the first cycle and element UNITS + i in the second. The first
    // half of the results waits one cycle to line up with the second.
    localparam int LATE = COUNT - UNITS;

    logic [LATENCY:0]             valid;
    logic [LATE*A_BITS-1:0]       late_a;
    logic [LATE*B_BITS-1:0]       late_b;
    logic [LATE-1:0]              late_subtract;
    logic [UNITS*RESULT_BITS-1:0] unit_result_packed;
    logic [UNITS*RESULT_BITS-1:0] early_result;
    logic                         gated_clk_late;
    logic                         gated_clk_early;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid <= (LATENCY + 1)'({valid, valid_in});
      end
    end

    assign valid_out = valid[LATENCY];

    // Second half held for one cycle
    clock_gate u_gate_late (
      .clk         (clk),
      .enable      (valid_in),
      .test_enable (scan_en),
      .gated_clk   (gated_clk_late)
    );

    always_ff @(posedge gated_clk_late) begin
      late_a        <= a[UNITS*A_BITS +: LATE*A_BITS];
      late_b        <= b[UNITS*B_BITS +: LATE*B_BITS];
      late_subtract <= subtract[UNITS +: LATE];
    end

    for (genvar unit = 0; unit < UNITS; unit++) begin : g_route
      if (unit < LATE) begin : g_pair
        assign unit_valid[unit]    = valid_in | valid[0];
        assign unit_a[unit]        = valid[0] ? late_a[unit*A_BITS +: A_BITS] : a[unit*A_BITS +: A_BITS];
        assign unit_b[unit]        = valid[0] ? late_b[unit*B_BITS +: B_BITS] : b[unit*B_BITS +: B_BITS];
        assign unit_subtract[unit] = valid[0] ? late_subtract[unit] : subtract[unit];
        assign result[(UNITS+unit)*RESULT_BITS +: RESULT_BITS] = unit_result[unit];
      end else begin : g_single
        assign unit_valid[unit]    = valid_in;
        assign unit_a[unit]        = a[unit*A_BITS +: A_BITS];
        assign unit_b[unit]        = b[unit*B_BITS +: B_BITS];
        assign unit_subtract[unit] = subtract[unit];
      end
      assign unit_result_packed[unit*RESULT_BITS +: RESULT_BITS] = unit_result[unit];
    end

    // First half of the results
    clock_gate u_gate_early (
      .clk         (clk),
      .enable      (valid[LATENCY-1]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk_early)
    );

    always_ff @(posedge gated_clk_early) begin
      early_result <= unit_result_packed;
    end

    assign result[UNITS*RESULT_BITS-1:0] = early_result;

  end

  //----------------------------------------------------------------------------
  // Units
  //----------------------------------------------------------------------------
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    if (OPERATION == lane_pkg::OP_ADD) begin : g_add
      fp_add #(
        .EXP_BITS (EXP_BITS),
        .MAN_BITS (MAN_BITS)
      ) u_add (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .valid_in (unit_valid[unit]),
        .a        (unit_a[unit]),
        .b        (unit_b[unit]),
        .subtract (unit_subtract[unit]),
        .result   (unit_result[unit])
      );
    end else if (OPERATION == lane_pkg::OP_MUL) begin : g_mul
      fp_mul #(
        .EXP_BITS (EXP_BITS),
        .MAN_BITS (MAN_BITS)
      ) u_mul (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .valid_in (unit_valid[unit]),
        .a        (unit_a[unit]),
        .b        (unit_b[unit]),
        .result   (unit_result[unit])
      );
    end else if (OPERATION == lane_pkg::OP_SCALE_INT) begin : g_scale
      fp_scale_int #(
        .EXP_BITS (EXP_BITS),
        .MAN_BITS (MAN_BITS)
      ) u_scale (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .valid_in (unit_valid[unit]),
        .count    (unit_a[unit]),
        .a        (unit_b[unit]),
        .result   (unit_result[unit])
      );
    end else begin : g_wide
      fp_mul_wide u_wide (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .valid_in (unit_valid[unit]),
        .a        (unit_a[unit]),
        .b        (unit_b[unit]),
        .result   (unit_result[unit])
      );
    end
  end

endmodule
