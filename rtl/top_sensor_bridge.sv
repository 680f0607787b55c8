//------------------------------------------------------------------------------
// top_sensor_bridge.sv  AXI-clock side of the sensor register access
//------------------------------------------------------------------------------
module top_sensor_bridge (
  input  logic        clk_axi,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        start_write,
  input  logic [3:0]  start_addr,
  input  logic [15:0] start_wdata,
  output logic        ready,
  output logic        done,
  output logic        done_error,
  output logic [15:0] done_data,
  output logic        ref_in_reset,
  output logic        recovering,
  output logic        request,
  output logic        request_write,
  output logic [3:0]  request_addr,
  output logic [15:0] request_wdata,
  output logic        recover,
  input  logic        acknowledge,
  input  logic [15:0] acknowledge_data,
  input  logic        recover_echo,
  input  logic        ref_active
);

  //----------------------------------------------------------------------------
  // Synchronizers from clk_ref
  //----------------------------------------------------------------------------
  logic acknowledge_seen;
  logic echo_seen;
  logic active_seen;

  synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (clk_axi),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_echo_sync (
    .clk (clk_axi),
    .d   (recover_echo),
    .q   (echo_seen)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_active_sync (
    .clk (clk_axi),
    .d   (ref_active),
    .q   (active_seen)
  );

  //----------------------------------------------------------------------------
  // Recovery after an AXI reset
  //----------------------------------------------------------------------------
  // recover is raised by the reset and dropped once the reference side has
  // echoed it, which it does only when idle with the request seen low. The
  // bridge then waits for the echo to fall, so a stale echo from an earlier
  // reset can never end a later recovery early.
  logic recover_q;
  logic release_q;

  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      recover_q <= 1'b1;
      release_q <= 1'b0;
    end else begin
      if (recover_q && echo_seen) begin
        recover_q <= 1'b0;
        release_q <= 1'b1;
      end else if (release_q && !echo_seen) begin
        release_q <= 1'b0;
      end
    end
  end

  assign recover      = recover_q;
  assign recovering   = recover_q || release_q;
  assign ref_in_reset = !active_seen;

  //----------------------------------------------------------------------------
  // Request and acknowledge
  //----------------------------------------------------------------------------
  logic request_q;
  logic drain_q;
  logic finish;

  // A request ends on the acknowledge, or with an error when the reference
  // side is seen in reset. Either way the acknowledge must be seen low before
  // the next request.
  assign finish = request_q && (acknowledge_seen || !active_seen);

  always_ff @(posedge clk_axi) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      drain_q   <= 1'b1;
    end else begin
      if (start) begin
        request_q <= 1'b1;
      end else if (finish) begin
        request_q <= 1'b0;
      end
      if (finish) begin
        drain_q <= 1'b1;
      end else if (!acknowledge_seen) begin
        drain_q <= 1'b0;
      end
    end
  end

  assign ready      = !request_q && !drain_q && !recovering && active_seen;
  assign done       = finish;
  assign done_error = !active_seen;
  assign done_data  = acknowledge_data;
  assign request    = request_q;

  //----------------------------------------------------------------------------
  // Request fields
  //----------------------------------------------------------------------------
  logic        fields_clk;
  logic        write_q;
  logic [3:0]  addr_q;
  logic [15:0] wdata_q;

  clock_gate u_fields_gate (
    .clk         (clk_axi),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    write_q <= start_write;
    addr_q  <= start_addr;
    wdata_q <= start_wdata;
  end

  assign request_write = write_q;
  assign request_addr  = addr_q;
  assign request_wdata = wdata_q;

endmodule
