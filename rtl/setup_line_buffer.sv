//------------------------------------------------------------------------------
// setup_line_buffer.sv  Eight-bank offset line buffer
//------------------------------------------------------------------------------
module setup_line_buffer
  import setup_pkg::*;
(
  input  logic                   clk,

  input  logic                   write_cycle,
  input  logic                   write,
  input  logic [7:0]             write_row,
  input  logic [511:0]           write_data,

  input  logic [BANKS-1:0]       read_enable,
  input  logic [BANKS-1:0][7:0]  read_address,
  output logic [BANKS-1:0][63:0] read_data
);

  // Word w of a line goes to bank w at row = slot. The row is steered by the
  // captured return alone, since no read is granted in its cycle, while the
  // enables wait for the slot lookup.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (write || read_enable[bank]),
      .write      (write),
      .address    (write_cycle ? write_row : read_address[bank]),
      .write_data (write_data[64*bank +: 64]),
      .read_data  (read_data[bank])
    );
  end

endmodule
