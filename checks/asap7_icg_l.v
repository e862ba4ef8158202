// The kit ships Verilog for its RVT cells only. The LVT clock gate has the same function.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;

  ICGx1_ASAP7_75t_R u_cell (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
