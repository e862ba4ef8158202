// Synthesis of the changed RTL: the sticky bit, while a is low, stands in for the first register at the second.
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

  wire n_and;
  wire q0_n;
  wire n_seen;
  wire n_term;
  wire n_b;
  wire n_d1;
  wire q1_n;
  wire m_out;
  wire n_x;
  wire q2_n;
  wire n_low;
  wire n_cn;
  wire n_hold;
  wire n_seen_d;
  wire seen_n;

  AND2x2_ASAP7_75t_R g_and (.A(a), .B(b), .Y(n_and));
  DFFHQNx1_ASAP7_75t_L \u_core.r0$_DFF_P_  (.CLK(clk), .D(n_and), .QN(q0_n));
  NOR2x1_ASAP7_75t_R g_seen_q (.A(seen_n), .B(a), .Y(n_seen));
  OR2x2_ASAP7_75t_R g_term (.A(q0_n), .B(n_seen), .Y(n_term));
  BUFx2_ASAP7_75t_R g_b (.A(b), .Y(n_b));
  AO21x1_ASAP7_75t_R g_d1 (.A1(n_b), .A2(n_term), .B(c), .Y(n_d1));
  DFFHQNx1_ASAP7_75t_L \u_core.r1$_DFF_P_  (.CLK(clk), .D(n_d1), .QN(q1_n));
  INVx1_ASAP7_75t_R g_y (.A(q1_n), .Y(y));
  blk u_blk (.din(y), .dout(m_out));
  XOR2x1_ASAP7_75t_R g_x (.A(m_out), .B(c), .Y(n_x));
  DFFHQNx1_ASAP7_75t_L \u_core.r2$_DFF_P_  (.CLK(clk), .D(n_x), .QN(q2_n));
  INVx1_ASAP7_75t_R g_cn (.A(c), .Y(n_cn));
  NAND2x1_ASAP7_75t_R g_hold (.A(seen_n), .B(n_cn), .Y(n_hold));
  AND2x2_ASAP7_75t_R g_seen (.A(rst_n), .B(n_hold), .Y(n_seen_d));
  DFFHQNx1_ASAP7_75t_L \u_core.seen$_DFF_P_  (.CLK(clk), .D(n_seen_d), .QN(seen_n));
  TIELOx1_ASAP7_75t_R tie_scan (.L(n_low));
  BUFx2_ASAP7_75t_R out_scan (.A(n_low), .Y(scan_out));
endmodule
