//------------------------------------------------------------------------------
// top_sensor_if.sv  Reference-clock side of the sensor register access
//------------------------------------------------------------------------------
module top_sensor_if (
  input  logic        clk_ref,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        request_write,
  input  logic [3:0]  request_addr,
  input  logic [15:0] request_wdata,
  input  logic        recover,
  output logic        acknowledge,
  output logic [15:0] acknowledge_data,
  output logic        recover_echo,
  output logic        ref_active,
  output logic        reg_req,
  output logic        reg_write,
  output logic [3:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  //----------------------------------------------------------------------------
  // Synchronizers from clk_axi
  //----------------------------------------------------------------------------
  logic request_seen;
  logic recover_seen;

  synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk_ref),
    .d   (request),
    .q   (request_seen)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_recover_sync (
    .clk (clk_ref),
    .d   (recover),
    .q   (recover_seen)
  );

  //----------------------------------------------------------------------------
  // Access sequence
  //----------------------------------------------------------------------------
  // Every signal that leaves for the sensor or for clk_axi comes straight
  // from its own flop, so the synchronizers never see a decoding glitch.
  logic idle;
  logic start;
  logic issue_q;
  logic capture_q;
  logic acknowledge_q;
  logic request_low_q;
  logic echo_q;
  logic active_q;

  assign idle = !issue_q && !capture_q && !acknowledge_q;

  // After a reset of either side a request is taken only once it has been
  // seen low, so a request left over from before the reset is never served.
  assign start = idle && request_seen && request_low_q && !recover_seen;

  always_ff @(posedge clk_ref) begin
    if (!rst_n) begin
      issue_q       <= 1'b0;
      capture_q     <= 1'b0;
      acknowledge_q <= 1'b0;
      request_low_q <= 1'b0;
      echo_q        <= 1'b0;
      active_q      <= 1'b0;
    end else begin
      issue_q       <= start;
      capture_q     <= issue_q;
      acknowledge_q <= capture_q || (acknowledge_q && request_seen);
      request_low_q <= !request_seen || (request_low_q && !start);
      echo_q        <= recover_seen && !request_seen && idle;
      active_q      <= 1'b1;
    end
  end

  //----------------------------------------------------------------------------
  // Sensor port
  //----------------------------------------------------------------------------
  logic        request_clk;
  logic        write_q;
  logic [3:0]  addr_q;
  logic [15:0] wdata_q;

  // The request fields are held by the AXI side from before request rose,
  // so they are stable when request_seen is high.
  clock_gate u_request_gate (
    .clk         (clk_ref),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_q <= request_write;
    addr_q  <= request_addr;
    wdata_q <= request_wdata;
  end

  assign reg_req   = issue_q;
  assign reg_write = write_q;
  assign reg_addr  = addr_q;
  assign reg_wdata = wdata_q;

  //----------------------------------------------------------------------------
  // Answer
  //----------------------------------------------------------------------------
  logic        answer_clk;
  logic [15:0] answer_q;

  // No reset on the answer, so that it stays stable while a reset of this
  // side drops the acknowledge that the AXI side may still be sampling.
  clock_gate u_answer_gate (
    .clk         (clk_ref),
    .enable      (capture_q),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_q <= reg_rdata;
  end

  assign acknowledge      = acknowledge_q;
  assign acknowledge_data = answer_q;
  assign recover_echo     = echo_q;
  assign ref_active       = active_q;

endmodule
