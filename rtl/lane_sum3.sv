//------------------------------------------------------------------------------
// lane_sum3.sv  Three-term floating-point sums, left to right
//------------------------------------------------------------------------------
module lane_sum3 #(
  parameter int  EXP_BITS    = 5,
  parameter int  MAN_BITS    = 10,
  parameter int  COUNT       = 1,
  parameter int  LANE_CYCLES = 1,
  localparam int WIDTH       = 1 + EXP_BITS + MAN_BITS
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   valid_in,
  input  logic [COUNT*WIDTH-1:0] a,
  input  logic [COUNT*WIDTH-1:0] b,
  input  logic [COUNT*WIDTH-1:0] c,
  output logic                   valid_out,
  output logic [COUNT*WIDTH-1:0] result
);

  localparam int LATENCY = fp_pkg::LATENCY_ADD;

  //----------------------------------------------------------------------------
  // Third term
  //----------------------------------------------------------------------------
  logic                   second_valid;
  logic [COUNT*WIDTH-1:0] c_delayed;

  lane_delay #(
    .WIDTH   (COUNT * WIDTH),
    .STAGES  (LATENCY),
    .SPACING (LANE_CYCLES)
  ) u_third (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid_in  (valid_in),
    .data_in   (c),
    .valid_out (second_valid),
    .data_out  (c_delayed)
  );

  //----------------------------------------------------------------------------
  // Adders
  //----------------------------------------------------------------------------
  for (genvar element = 0; element < COUNT; element++) begin : g_element
    logic [WIDTH-1:0] partial;

    if (LANE_CYCLES == 1) begin : g_two_adders

      fp_add #(
        .EXP_BITS (EXP_BITS),
        .MAN_BITS (MAN_BITS)
      ) u_first (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .valid_in (valid_in),
        .a        (a[element*WIDTH +: WIDTH]),
        .b        (b[element*WIDTH +: WIDTH]),
        .subtract (1'b0),
        .result   (partial)
      );

      fp_add #(
        .EXP_BITS (EXP_BITS),
        .MAN_BITS (MAN_BITS)
      ) u_second (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .valid_in (second_valid),
        .a        (partial),
        .b        (c_delayed[element*WIDTH +: WIDTH]),
        .subtract (1'b0),
        .result   (result[element*WIDTH +: WIDTH])
      );

    end else begin : g_one_adder

      // One adder takes both sums. Inputs arrive on one phase of the
      // two-cycle issue and the adder latency is odd, so the second sum
      // always falls on the other phase.
      logic [WIDTH-1:0] operand_a;
      logic [WIDTH-1:0] operand_b;

      assign operand_a = second_valid ? partial : a[element*WIDTH +: WIDTH];
      assign operand_b = second_valid ? c_delayed[element*WIDTH +: WIDTH] : b[element*WIDTH +: WIDTH];

      fp_add #(
        .EXP_BITS (EXP_BITS),
        .MAN_BITS (MAN_BITS)
      ) u_adder (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .valid_in (valid_in | second_valid),
        .a        (operand_a),
        .b        (operand_b),
        .subtract (1'b0),
        .result   (partial)
      );

      assign result[element*WIDTH +: WIDTH] = partial;

    end
  end

  //----------------------------------------------------------------------------
  // Output valid
  //----------------------------------------------------------------------------
  logic [LATENCY-1:0] final_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_valid <= '0;
    end else begin
      final_valid <= LATENCY'({final_valid, second_valid});
    end
  end

  assign valid_out = final_valid[LATENCY-1];

endmodule
