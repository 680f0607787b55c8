//------------------------------------------------------------------------------
// ports.sv  Port list of the integration-table case
//------------------------------------------------------------------------------
module brent_vde (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clk_ref,
  input  logic       desc_valid,
  output logic       desc_ready,
  input  logic [1:0] desc_data,
  output logic       l1_req_valid,
  input  logic       l1_rsp_valid,
  output logic       out0_valid,
  output logic       out1_valid,
  input  logic       axi_awvalid,
  input  logic       scan_in
);
endmodule
