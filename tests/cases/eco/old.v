// Released netlist of the small test design, with two clusters of spares.
module tiny (clk, rst_n, scan_en, a, b, c, scan_in, scan_out, y);
  input clk;
  input rst_n;
  input scan_en;
  input a;
  input b;
  input c;
  input scan_in;
  output scan_out;
  output y;

  wire clknet_0_clk;
  wire n_se;
  wire n_and;
  wire q0_n;
  wire n_d1;
  wire q1_n;
  wire n_y;
  wire m_out;
  wire n_x;
  wire q2_n;
  wire spare_tie_c1_lo;
  wire spare_tie_c2_lo;

  BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clknet_0_clk));
  BUFx2_ASAP7_75t_R se_buf (.A(scan_en), .Y(n_se));
  AND2x2_ASAP7_75t_R g_and (.A(a), .B(b), .Y(n_and));
  SDFHx1_ASAP7_75t_L \u_core.r0$_DFF_P_  (.CLK(clknet_0_clk), .D(n_and), .SE(n_se), .SI(scan_in), .QN(q0_n));
  NOR2x1_ASAP7_75t_R g_d1 (.A(q0_n), .B(c), .Y(n_d1));
  SDFHx1_ASAP7_75t_L \u_core.r1$_DFF_P_  (.CLK(clknet_0_clk), .D(n_d1), .SE(n_se), .SI(q0_n), .QN(q1_n));
  INVx1_ASAP7_75t_R g_y (.A(q1_n), .Y(n_y));
  BUFx2_ASAP7_75t_R out_y (.A(n_y), .Y(y));
  blk u_blk (.din(n_y), .dout(m_out));
  XOR2x1_ASAP7_75t_R g_x (.A(m_out), .B(c), .Y(n_x));
  SDFHx1_ASAP7_75t_L \u_core.r2$_DFF_P_  (.CLK(clknet_0_clk), .D(n_x), .SE(n_se), .SI(q1_n), .QN(q2_n));
  BUFx2_ASAP7_75t_R out_scan (.A(q2_n), .Y(scan_out));
  TAPCELL_ASAP7_75t_R TAP_1 ();

  TIELOx1_ASAP7_75t_R spare_tie_c1 (.L(spare_tie_c1_lo));
  INVx2_ASAP7_75t_R spare_c1_inv_0 (.A(spare_tie_c1_lo), .Y());
  NAND2x1_ASAP7_75t_R spare_c1_nand2_0 (.A(spare_tie_c1_lo), .B(spare_tie_c1_lo), .Y());
  NOR2x1_ASAP7_75t_R spare_c1_nor2_0 (.A(spare_tie_c1_lo), .B(spare_tie_c1_lo), .Y());
  AND2x2_ASAP7_75t_R spare_c1_and2_0 (.A(spare_tie_c1_lo), .B(spare_tie_c1_lo), .Y());
  OR2x2_ASAP7_75t_R spare_c1_or2_0 (.A(spare_tie_c1_lo), .B(spare_tie_c1_lo), .Y());
  XOR2x1_ASAP7_75t_R spare_c1_xor2_0 (.A(spare_tie_c1_lo), .B(spare_tie_c1_lo), .Y());
  SDFHx1_ASAP7_75t_L spare_c1_flop_0 (.CLK(spare_tie_c1_lo), .D(spare_tie_c1_lo), .SE(spare_tie_c1_lo), .SI(spare_tie_c1_lo), .QN());

  TIELOx1_ASAP7_75t_R spare_tie_c2 (.L(spare_tie_c2_lo));
  INVx2_ASAP7_75t_R spare_c2_inv_0 (.A(spare_tie_c2_lo), .Y());
  NAND2x1_ASAP7_75t_R spare_c2_nand2_0 (.A(spare_tie_c2_lo), .B(spare_tie_c2_lo), .Y());
  NOR2x1_ASAP7_75t_R spare_c2_nor2_0 (.A(spare_tie_c2_lo), .B(spare_tie_c2_lo), .Y());
  AND2x2_ASAP7_75t_R spare_c2_and2_0 (.A(spare_tie_c2_lo), .B(spare_tie_c2_lo), .Y());
  OR2x2_ASAP7_75t_R spare_c2_or2_0 (.A(spare_tie_c2_lo), .B(spare_tie_c2_lo), .Y());
  XOR2x1_ASAP7_75t_R spare_c2_xor2_0 (.A(spare_tie_c2_lo), .B(spare_tie_c2_lo), .Y());
  SDFHx1_ASAP7_75t_L spare_c2_flop_0 (.CLK(spare_tie_c2_lo), .D(spare_tie_c2_lo), .SE(spare_tie_c2_lo), .SI(spare_tie_c2_lo), .QN());
endmodule
