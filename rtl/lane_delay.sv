//------------------------------------------------------------------------------
// lane_delay.sv  Clock-gated delay line with its own valid chain
//------------------------------------------------------------------------------
module lane_delay #(
  parameter int WIDTH   = 32,
  parameter int STAGES  = 1,
  parameter int SPACING = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid_out,
  output logic [WIDTH-1:0] data_out
);

  // Items never come closer than SPACING cycles, so each data register
  // holds its item for SPACING cycles and the line needs one register per
  // SPACING stages. The valid chain keeps every stage.
  localparam int REGISTERS = (STAGES + SPACING - 1) / SPACING;

  if (STAGES == 0) begin : g_wire

    assign valid_out = valid_in;
    assign data_out  = data_in;

  end else begin : g_stages

    logic [STAGES-1:0] valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= '0;
      end else begin
        valid <= STAGES'({valid, valid_in});
      end
    end

    for (genvar stage = 0; stage < REGISTERS; stage++) begin : g_stage
      logic             gated_clk;
      logic             enable;
      logic [WIDTH-1:0] data;

      if (stage == 0) begin : g_first
        assign enable = valid_in;
      end else begin : g_next
        assign enable = valid[SPACING*stage-1];
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      if (stage == 0) begin : g_load
        always_ff @(posedge gated_clk) begin
          data <= data_in;
        end
      end else begin : g_shift
        always_ff @(posedge gated_clk) begin
          data <= g_stage[stage-1].data;
        end
      end
    end

    assign valid_out = valid[STAGES-1];
    assign data_out  = g_stage[REGISTERS-1].data;

  end

endmodule
