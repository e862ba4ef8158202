// Synthesis of the changed RTL: a sticky bit set by c, cleared by reset, read on y.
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
  wire n_d1;
  wire q1_n;
  wire m_out;
  wire n_x;
  wire q2_n;
  wire n_low;
  wire n_c;
  wire n_hold;
  wire n_seen_d;
  wire seen_n;
  wire n_y;

  AND2x2_ASAP7_75t_R g_and (.A(b), .B(a), .Y(n_and));
  DFFHQNx1_ASAP7_75t_L \u_core.r0$_DFF_P_  (.CLK(clk), .D(n_and), .QN(q0_n));
  NOR2x1_ASAP7_75t_R g_d1 (.A(q0_n), .B(c), .Y(n_d1));
  DFFHQNx1_ASAP7_75t_L \u_core.r1$_DFF_P_  (.CLK(clk), .D(n_d1), .QN(q1_n));
  INVx1_ASAP7_75t_R g_c (.A(c), .Y(n_c));
  NAND2x1_ASAP7_75t_R g_hold (.A(seen_n), .B(n_c), .Y(n_hold));
  AND2x2_ASAP7_75t_R g_seen (.A(rst_n), .B(n_hold), .Y(n_seen_d));
  DFFHQNx1_ASAP7_75t_L \u_core.seen$_DFF_P_  (.CLK(clk), .D(n_seen_d), .QN(seen_n));
  NAND2x1_ASAP7_75t_R g_y (.A(q1_n), .B(seen_n), .Y(n_y));
  BUFx2_ASAP7_75t_R out_y (.A(n_y), .Y(y));
  INVx1_ASAP7_75t_R g_blk (.A(q1_n), .Y(n_blk));
  blk u_blk (.din(n_blk), .dout(m_out));
  XOR2x1_ASAP7_75t_R g_x (.A(m_out), .B(c), .Y(n_x));
  DFFHQNx1_ASAP7_75t_L \u_core.r2$_DFF_P_  (.CLK(clk), .D(n_x), .QN(q2_n));
  TIELOx1_ASAP7_75t_R tie_scan (.L(n_low));
  BUFx2_ASAP7_75t_R out_scan (.A(n_low), .Y(scan_out));
endmodule
