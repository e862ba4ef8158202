VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 27 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
    - se_buf BUFx2_ASAP7_75t_R + PLACED ( 2000 5000 ) N ;
    - g_and AND2x2_ASAP7_75t_R + PLACED ( 3000 3000 ) N ;
    - u_core.r0$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4000 3000 ) N ;
    - g_d1 NOR2x1_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;
    - u_core.r1$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 31000 31000 ) N ;
    - g_y INVx1_ASAP7_75t_R + PLACED ( 32000 31000 ) N ;
    - out_y BUFx2_ASAP7_75t_R + PLACED ( 36000 36000 ) N ;
    - u_blk blk + FIXED ( 10000 20000 ) N ;
    - g_x XOR2x1_ASAP7_75t_R + PLACED ( 9000 22000 ) N ;
    - u_core.r2$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 8000 22000 ) N ;
    - out_scan BUFx2_ASAP7_75t_R + PLACED ( 1000 38000 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - spare_tie_c1 TIELOx1_ASAP7_75t_R + PLACED ( 5000 5000 ) N ;
    - spare_c1_inv_0 INVx2_ASAP7_75t_R + PLACED ( 5200 5000 ) N ;
    - spare_c1_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 5400 5000 ) N ;
    - spare_c1_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 5600 5000 ) N ;
    - spare_c1_and2_0 AND2x2_ASAP7_75t_R + PLACED ( 5800 5000 ) N ;
    - spare_c1_or2_0 OR2x2_ASAP7_75t_R + PLACED ( 6000 5000 ) N ;
    - spare_c1_xor2_0 XOR2x1_ASAP7_75t_R + PLACED ( 6200 5000 ) N ;
    - spare_c1_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 6400 5000 ) N ;
    - spare_tie_c2 TIELOx1_ASAP7_75t_R + PLACED ( 30000 34000 ) N ;
    - spare_c2_inv_0 INVx2_ASAP7_75t_R + PLACED ( 30200 34000 ) N ;
    - spare_c2_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 30400 34000 ) N ;
    - spare_c2_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 30600 34000 ) N ;
    - spare_c2_and2_0 AND2x2_ASAP7_75t_R + PLACED ( 30800 34000 ) N ;
    - spare_c2_or2_0 OR2x2_ASAP7_75t_R + PLACED ( 31000 34000 ) N ;
    - spare_c2_xor2_0 XOR2x1_ASAP7_75t_R + PLACED ( 31200 34000 ) N ;
    - spare_c2_flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 31400 34000 ) N ;
END COMPONENTS
PINS 9 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PLACED ( 20000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 36000 40000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 5000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 3000 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 4000 ) N ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 40000 30000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 1000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 0 39000 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 40000 36000 ) N ;
END PINS
END DESIGN
