//------------------------------------------------------------------------------
// tb_descriptor_driver.sv  Descriptor port driver
//------------------------------------------------------------------------------
module tb_descriptor_driver #(
  parameter int MAX_TRIANGLES = 1024
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic         desc_last,
  output logic [255:0] desc_data
);

  import tb_scoreboard_pkg::*;

  int unsigned valid_pct = 100;

  bit [255:0]  beats [3 * MAX_TRIANGLES];
  int unsigned next_triangle  = 0;
  int unsigned end_triangle   = 0;
  int unsigned next_beat      = 0;
  int unsigned triangles_sent = 0;

  // Send triangles [first, first + count), once the previous range is done or cut by reset
  function automatic void send(int unsigned first, int unsigned count);
    if (next_triangle < end_triangle) begin
      fail("descriptor range queued while another is being sent");
    end
    for (int unsigned n = first; n < first + count; n++) begin
      triangle_queued[beats[3 * n + 2][211:192]] = 1;
    end
    next_triangle = first;
    end_triangle  = first + count;
    next_beat     = 0;
  endfunction

  function automatic bit idle();
    return next_triangle >= end_triangle && !desc_valid;
  endfunction

  //----------------------------------------------------------------------------
  // Beat sequencing
  //----------------------------------------------------------------------------
  // A core reset drops the triangle in progress, because the design forgets its
  // partial descriptor, and the test then queues a new range.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid    <= 0;
      desc_last     <= 0;
      end_triangle  = next_triangle;
      next_beat     = 0;
    end else begin
      if (desc_valid && desc_ready) begin
        if (next_beat == 2) begin
          next_beat = 0;
          next_triangle++;
          triangles_sent++;
        end else begin
          next_beat++;
        end
      end
      if ((!desc_valid || desc_ready) && next_triangle < end_triangle && $urandom_range(99) < valid_pct) begin
        desc_valid <= 1;
        desc_last  <= (next_beat == 2);
        desc_data  <= beats[3 * next_triangle + next_beat];
      end else if (!desc_valid || desc_ready) begin
        desc_valid <= 0;
        desc_last  <= 0;
        desc_data  <= {8{$urandom()}};
      end
    end
  end

endmodule
