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
  logic divided_q;
  logic divided_d;
  logic phase_q;

  // Toggle flop
  assign divided_d = stop_q ? 1'b0 : ~divided_q;

  always_ff @(posedge clk) begin
    stop_q    <= stop;
    divided_q <= divided_d;
  end

  // Phase of the next cycle
  // The cycle after this edge ends on a rising edge of clk_div when the toggle
  // flop is loaded low now and stop_q is loaded low now.
  always_ff @(posedge clk) begin
    phase_q <= ~divided_d & ~stop;
  end

  assign phase   = phase_q;
  assign stopped = stop_q;

  // Clock buffer
  // The divided clock is declared on this buffer's output pin.
  BUFx4_ASAP7_75t_R u_clock_buffer (
    .A (divided_q),
    .Y (clk_div)
  );

endmodule
