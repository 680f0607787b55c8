//------------------------------------------------------------------------------
// clock_divider.sv  Divide-by-two clock gate with phase output
//------------------------------------------------------------------------------
module clock_divider (
  input  logic clk,
  input  logic stop,
  output logic clk_div,
  output logic phase,
  output logic stopped
);

  logic stop_q;
  logic enable_q;
  logic gated_clk;

  // Gate enable
  // The enable alternates every cycle, so the gate passes every second rising
  // edge of clk. While both domains are in reset it is held open, so that the
  // registers on clk_div take their synchronous reset on every clk edge.
  always_ff @(posedge clk) begin
    stop_q   <= stop;
    enable_q <= stop_q | ~enable_q;
  end

  assign phase   = enable_q;
  assign stopped = stop_q;

  // clk_div rises on the same edge of clk as the registers on clk, so the
  // registers on both clocks see the same values at every common edge, in
  // zero-delay simulation as in the layout.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable_q),
    .test_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  // Clock buffer
  // The divided clock is declared on this buffer's output pin.
  BUFx4_ASAP7_75t_R u_clock_buffer (
    .A (gated_clk),
    .Y (clk_div)
  );

endmodule
