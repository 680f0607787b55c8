//------------------------------------------------------------------------------
// clock_divider.sv  Divide-by-two clock with phase output
//------------------------------------------------------------------------------
module clock_divider (
  input  logic clk,
  input  logic stop,
  output logic clk_div,
  output logic phase,
  output logic stopped
);

  logic stop_q;
  logic pass_q;
  logic divided_q;
  logic divided_d;
  logic phase_q;
  logic passed_clk;
  logic merged_clk;

  // Toggle flop
  assign divided_d = stop_q ? 1'b0 : ~divided_q;

  // The gate that passes clk opens one cycle after the toggle flop is loaded
  // low and closes as soon as stop_q falls, so its pulses never overlap a high
  // phase of the toggle flop.
  always_ff @(posedge clk) begin
    stop_q    <= stop;
    pass_q    <= stop & stop_q;
    divided_q <= divided_d;
  end

  // Phase of the next cycle
  // The cycle after this edge ends on a rising edge of clk_div when the toggle
  // flop is loaded low now and stop_q is loaded low now, or when the gate is
  // opened now.
  always_ff @(posedge clk) begin
    phase_q <= (~divided_d & ~stop) | (stop & stop_q);
  end

  assign phase   = phase_q;
  assign stopped = stop_q;

  // Clock while stopped
  // While the toggle flop is held, clk itself drives clk_div, so that the
  // registers on clk_div take their synchronous reset in a reset of both
  // domains, power-up included.
  clock_gate u_reset_gate (
    .clk         (clk),
    .enable      (pass_q),
    .test_enable (1'b0),
    .gated_clk   (passed_clk)
  );

  OR2x2_ASAP7_75t_R u_clock_merge (
    .A (divided_q),
    .B (passed_clk),
    .Y (merged_clk)
  );

  // Clock buffer
  // The divided clock is declared on this buffer's output pin.
  BUFx4_ASAP7_75t_R u_clock_buffer (
    .A (merged_clk),
    .Y (clk_div)
  );

endmodule
