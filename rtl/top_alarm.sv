//------------------------------------------------------------------------------
// top_alarm.sv  Droop alarm catch, synchronizer and lane hold
//------------------------------------------------------------------------------
module top_alarm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        alarm,
  input  logic [15:0] hold_off,
  output logic        hold
);

  //----------------------------------------------------------------------------
  // Catch flop
  //----------------------------------------------------------------------------
  // The alarm sets catch_q asynchronously so that a pulse shorter than a
  // cycle is kept. The set wins over the clear while alarm is high. It is
  // blocked in test mode, where the alarm is not controlled by the tester.
  logic alarm_set;
  logic catch_q;
  logic synced;

  assign alarm_set = alarm & ~test_mode;

  always_ff @(posedge clk or posedge alarm_set) begin
    if (alarm_set) begin
      catch_q <= 1'b1;
    end else if (synced || !rst_n) begin
      catch_q <= 1'b0;
    end
  end

  synchronizer #(
    .WIDTH (1)
  ) u_alarm_sync (
    .clk (clk),
    .d   (catch_q),
    .q   (synced)
  );

  //----------------------------------------------------------------------------
  // Hold-off counter
  //----------------------------------------------------------------------------
  logic [15:0] count_q;
  logic [15:0] count_d;
  logic        counting_q;

  always_comb begin
    if (synced) begin
      count_d = hold_off;
    end else if (count_q != 16'd0) begin
      count_d = count_q - 16'd1;
    end else begin
      count_d = 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q    <= 16'd0;
      counting_q <= 1'b0;
    end else begin
      count_q    <= count_d;
      counting_q <= count_d != 16'd0;
    end
  end

  // One gate after registers, since the lanes gate their issue with it.
  assign hold = synced | counting_q;

endmodule
