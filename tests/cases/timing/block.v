//------------------------------------------------------------------------------
// block.v  Small partition for the flat check cases
//------------------------------------------------------------------------------
module case_block (clk, d, q);
 input clk;
 input d;
 output q;
 wire clk_leaf;
 wire n1;
 wire n2;
 BUFx4_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(clk_leaf));
 DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk_leaf), .D(d), .QN(n1));
 INVx1_ASAP7_75t_R u_inverter (.A(n1), .Y(n2));
 DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk_leaf), .D(n2), .QN(q));
endmodule
