//------------------------------------------------------------------------------
// top_broken_clock.v  Case top whose second partition gets no clock
//------------------------------------------------------------------------------
module case_top (clk, d, q);
 input clk;
 input d;
 output q;
 wire clk_trunk;
 wire clk_cut;
 wire link;
 wire n_out;
 BUFx4_ASAP7_75t_R u_trunk (.A(clk), .Y(clk_trunk));
 case_block u_block0 (.clk(clk_trunk), .d(d), .q(link));
 case_block u_block1 (.clk(clk_cut), .d(link), .q(n_out));
 TAPCELL_ASAP7_75t_R u_tap ();
 DFFHQNx1_ASAP7_75t_R u_out (.CLK(clk_trunk), .D(n_out), .QN(q));
endmodule
