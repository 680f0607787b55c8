//------------------------------------------------------------------------------
// tb_stream_receiver.sv  Output stream receiver and record check
//------------------------------------------------------------------------------
module tb_stream_receiver #(
  parameter int STREAM = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         out_valid,
  output logic         out_ready,
  input  logic [3:0]   out_keep,
  input  logic [511:0] out_data
);

  import tb_scoreboard_pkg::*;

  //----------------------------------------------------------------------------
  // Backpressure settings
  //----------------------------------------------------------------------------
  // Ready is high in ready_pct percent of the cycles, and about once every
  // stall_interval cycles a stall of up to stall_length cycles holds it low.
  bit          enabled        = 0;
  int unsigned ready_pct      = 100;
  int unsigned stall_interval = 0;
  int unsigned stall_length   = 0;

  int unsigned  beats_received = 0;
  int unsigned  stall_left     = 0;
  logic         stalled_before;
  logic [3:0]   keep_before;
  logic [511:0] data_before;

  function automatic bit kept_records_equal(logic [511:0] first, logic [511:0] second, logic [3:0] keep);
    for (int slot = 0; slot < 4; slot++) begin
      if (keep[slot] && first[128 * slot +: 128] !== second[128 * slot +: 128]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stalled_before <= 0;
    end else begin

      // Stream rules: valid held with stable keep and records until accepted
      if (stalled_before && !(out_valid && out_keep == keep_before
                              && kept_records_equal(out_data, data_before, keep_before))) begin
        fail($sformatf("out%0d: beat dropped or changed before acceptance", STREAM));
      end
      stalled_before <= out_valid && !out_ready;
      keep_before    <= out_keep;
      data_before    <= out_data;
    end
  end

  //----------------------------------------------------------------------------
  // Accepted beats
  //----------------------------------------------------------------------------
  // Ready stays low until the bench enables the receiver after power-on reset.
  // Later transfers in the few cycles before the design's own reset takes hold
  // are still checked, so this block ignores rst_n.
  always @(posedge clk) begin
    if (enabled && out_valid === 1'b1 && out_ready === 1'b1) begin
      beats_received++;
      if (out_keep != 4'b0001 && out_keep != 4'b0011 && out_keep != 4'b0111 && out_keep != 4'b1111) begin
        fail($sformatf("out%0d: keep %04b is not filled from slot 0", STREAM, out_keep));
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (out_keep[slot]) begin
          check_record(STREAM, out_data[128 * slot +: 128]);
        end
      end
    end

    if (!enabled) begin
      out_ready <= 0;
    end else if (stall_left > 0) begin
      stall_left--;
      out_ready <= 0;
    end else if (stall_interval > 0 && $urandom_range(stall_interval - 1) == 0) begin
      stall_left = $urandom_range(stall_length);
      out_ready <= 0;
    end else begin
      out_ready <= ($urandom_range(99) < ready_pct);
    end
  end

endmodule
