// Synthesis of the changed RTL: the first register now takes a | b.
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

  wire n_or;
  wire q0_n;
  wire n_d1;
  wire q1_n;
  wire m_out;
  wire n_x;
  wire q2_n;
  wire n_low;

  OR2x2_ASAP7_75t_R g_or (.A(a), .B(b), .Y(n_or));
  DFFHQNx1_ASAP7_75t_L \u_core.r0$_DFF_P_  (.CLK(clk), .D(n_or), .QN(q0_n));
  NOR2x1_ASAP7_75t_R g_d1 (.A(q0_n), .B(c), .Y(n_d1));
  DFFHQNx1_ASAP7_75t_L \u_core.r1$_DFF_P_  (.CLK(clk), .D(n_d1), .QN(q1_n));
  INVx1_ASAP7_75t_R g_y (.A(q1_n), .Y(y));
  blk u_blk (.din(y), .dout(m_out));
  XOR2x1_ASAP7_75t_R g_x (.A(m_out), .B(c), .Y(n_x));
  DFFHQNx1_ASAP7_75t_L \u_core.r2$_DFF_P_  (.CLK(clk), .D(n_x), .QN(q2_n));
  TIELOx1_ASAP7_75t_R tie_scan (.L(n_low));
  BUFx2_ASAP7_75t_R out_scan (.A(n_low), .Y(scan_out));
endmodule
