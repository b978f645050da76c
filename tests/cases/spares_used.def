VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN che_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 211200 30240 ) ;
ROW ROW_0 CoreSite 9600 3780 FS DO 400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 7560 N DO 400 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 9600 11340 FS DO 400 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 9600 15120 N DO 400 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 9600 18900 FS DO 400 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 9600 22680 N DO 400 BY 1 STEP 480 0 ;
COMPONENTS 40 ;
    - spare_0_tielo sg13g2_tielo + FIXED ( 10080 3780 ) FS ;
    - spare_0_tielo_1 sg13g2_tielo + FIXED ( 12000 3780 ) FS ;
    - spare_0_tiehi sg13g2_tiehi + FIXED ( 13920 3780 ) FS ;
    - spare_0_tiehi_1 sg13g2_tiehi + FIXED ( 15840 3780 ) FS ;
    - spare_0_nand2_0 sg13g2_nand2_1 + FIXED ( 17760 3780 ) FS ;
    - spare_0_nand2_1 sg13g2_nand2_1 + FIXED ( 19680 3780 ) FS ;
    - spare_0_nor2_0 sg13g2_nor2_1 + FIXED ( 21600 3780 ) FS ;
    - spare_0_nor2_1 sg13g2_nor2_1 + FIXED ( 23520 3780 ) FS ;
    - spare_0_inv_0 sg13g2_inv_1 + FIXED ( 25440 3780 ) FS ;
    - spare_0_inv_1 sg13g2_inv_1 + FIXED ( 26880 3780 ) FS ;
    - spare_0_a21oi sg13g2_a21oi_1 + FIXED ( 28320 3780 ) FS ;
    - spare_0_o21ai sg13g2_o21ai_1 + FIXED ( 30720 3780 ) FS ;
    - spare_0_xor2 sg13g2_xor2_1 + FIXED ( 10080 7560 ) N ;
    - spare_0_mux2 sg13g2_mux2_1 + FIXED ( 13920 7560 ) N ;
    - spare_0_buf4 sg13g2_buf_4 + FIXED ( 18720 7560 ) N ;
    - spare_0_sdfrbp_1 sg13g2_sdfrbp_1 + FIXED ( 22560 7560 ) N ;
    - u_register_port.symbol_count\[0\]$_DFF_PN0_ sg13g2_sdfrbp_1 + FIXED ( 10080 11340 ) FS ;
    - spare_1_tielo sg13g2_tielo + FIXED ( 120480 3780 ) FS ;
    - spare_1_tielo_1 sg13g2_tielo + FIXED ( 122400 3780 ) FS ;
    - spare_1_tiehi sg13g2_tiehi + FIXED ( 124320 3780 ) FS ;
    - spare_1_tiehi_1 sg13g2_tiehi + FIXED ( 126240 3780 ) FS ;
    - spare_1_nand2_0 sg13g2_nand2_1 + FIXED ( 128160 3780 ) FS ;
    - spare_1_nand2_1 sg13g2_nand2_1 + FIXED ( 130080 3780 ) FS ;
    - spare_1_nor2_0 sg13g2_nor2_1 + FIXED ( 132000 3780 ) FS ;
    - spare_1_nor2_1 sg13g2_nor2_1 + FIXED ( 133920 3780 ) FS ;
    - spare_1_inv_0 sg13g2_inv_1 + FIXED ( 135840 3780 ) FS ;
    - spare_1_inv_1 sg13g2_inv_1 + FIXED ( 137280 3780 ) FS ;
    - spare_1_a21oi sg13g2_a21oi_1 + FIXED ( 138720 3780 ) FS ;
    - spare_1_o21ai sg13g2_o21ai_1 + FIXED ( 141120 3780 ) FS ;
    - spare_1_xor2 sg13g2_xor2_1 + FIXED ( 120480 7560 ) N ;
    - spare_1_mux2 sg13g2_mux2_1 + FIXED ( 124320 7560 ) N ;
    - spare_1_buf4 sg13g2_buf_4 + FIXED ( 129120 7560 ) N ;
    - spare_1_sdfrbp_1 sg13g2_sdfrbp_1 + FIXED ( 132960 7560 ) N ;
    - spare_1_sdfrbp_0 sg13g2_sdfrbp_1 + FIXED ( 120480 11340 ) FS ;
    - clkbuf_root sg13g2_buf_8 + PLACED ( 60000 15120 ) N ;
    - clkbuf_leaf_0 sg13g2_buf_8 + PLACED ( 70080 15120 ) N ;
    - u_rstbuf sg13g2_buf_1 + PLACED ( 80160 15120 ) N ;
    - u_outbuf sg13g2_buf_1 + PLACED ( 85440 15120 ) N ;
    - u_flop sg13g2_sdfrbpq_1 + PLACED ( 60000 18900 ) FS ;
    - u_and sg13g2_and2_1 + PLACED ( 60000 22680 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 23 ;
    - clk ( PIN clk ) ( clkbuf_root A ) + USE CLOCK ;
    - clk_root ( clkbuf_root X ) ( clkbuf_leaf_0 A ) ( spare_0_buf4 A ) + USE CLOCK ;
    - clk_leaf_0 ( clkbuf_leaf_0 X ) ( u_flop CLK ) + USE CLOCK ;
    - eco_clock_leaf ( spare_0_buf4 X ) ( u_register_port.symbol_count\[0\]$_DFF_PN0_ CLK ) ( spare_0_sdfrbp_1 CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( u_rstbuf A ) + USE SIGNAL ;
    - rst_buf ( u_rstbuf X ) ( u_flop RESET_B ) ( u_register_port.symbol_count\[0\]$_DFF_PN0_ RESET_B )
      ( spare_0_sdfrbp_1 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_flop SCE ) ( u_register_port.symbol_count\[0\]$_DFF_PN0_ SCE )
      ( spare_0_sdfrbp_1 SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop SCD ) + USE SIGNAL ;
    - din ( PIN din ) ( u_flop D ) ( u_and B ) + USE SIGNAL ;
    - strobe ( u_flop Q ) ( u_and A ) ( spare_0_xor2 B ) ( u_register_port.symbol_count\[0\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - eco_count0_d ( spare_0_xor2 X ) ( u_register_port.symbol_count\[0\]$_DFF_PN0_ D ) + USE SIGNAL ;
    - eco_count0 ( u_register_port.symbol_count\[0\]$_DFF_PN0_ Q ) ( spare_0_xor2 A ) ( spare_0_sdfrbp_1 D )
      ( spare_0_sdfrbp_1 SCD ) + USE SIGNAL ;
    - eco_count1 ( spare_0_sdfrbp_1 Q ) ( u_outbuf A ) + USE SIGNAL ;
    - scan_out[0] ( u_outbuf X ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - dout ( u_and X ) ( PIN dout ) + USE SIGNAL ;
    - spare_0_hi ( spare_0_tiehi L_HI ) ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B ) ( spare_0_nand2_1 A )
      ( spare_0_nand2_1 B ) ( spare_0_nor2_0 A ) ( spare_0_nor2_0 B ) ( spare_0_nor2_1 A ) ( spare_0_nor2_1 B ) + USE SIGNAL ;
    - spare_0_hi_1 ( spare_0_tiehi_1 L_HI ) ( spare_0_inv_0 A ) ( spare_0_inv_1 A ) ( spare_0_a21oi A1 )
      ( spare_0_a21oi A2 ) ( spare_0_a21oi B1 ) ( spare_0_o21ai A1 ) ( spare_0_o21ai A2 ) ( spare_0_o21ai B1 ) + USE SIGNAL ;
    - spare_0_lo ( spare_0_tielo L_LO ) ( spare_0_mux2 A0 ) ( spare_0_mux2 A1 ) ( spare_0_mux2 S ) + USE SIGNAL ;
    - spare_0_lo_1 ( spare_0_tielo_1 L_LO ) + USE SIGNAL ;
    - spare_1_hi ( spare_1_tiehi L_HI ) ( spare_1_nand2_0 A ) ( spare_1_nand2_0 B ) ( spare_1_nand2_1 A )
      ( spare_1_nand2_1 B ) ( spare_1_nor2_0 A ) ( spare_1_nor2_0 B ) ( spare_1_nor2_1 A ) ( spare_1_nor2_1 B ) + USE SIGNAL ;
    - spare_1_hi_1 ( spare_1_tiehi_1 L_HI ) ( spare_1_inv_0 A ) ( spare_1_inv_1 A ) ( spare_1_a21oi A1 )
      ( spare_1_a21oi A2 ) ( spare_1_a21oi B1 ) ( spare_1_o21ai A1 ) ( spare_1_o21ai A2 ) ( spare_1_o21ai B1 ) + USE SIGNAL ;
    - spare_1_lo ( spare_1_tielo L_LO ) ( spare_1_xor2 A ) ( spare_1_xor2 B ) ( spare_1_mux2 A0 ) ( spare_1_mux2 A1 )
      ( spare_1_mux2 S ) ( spare_1_buf4 A ) ( spare_1_sdfrbp_0 RESET_B ) ( spare_1_sdfrbp_0 SCD ) + USE SIGNAL ;
    - spare_1_lo_1 ( spare_1_tielo_1 L_LO ) ( spare_1_sdfrbp_0 CLK ) ( spare_1_sdfrbp_0 D ) ( spare_1_sdfrbp_0 SCE )
      ( spare_1_sdfrbp_1 CLK ) ( spare_1_sdfrbp_1 D ) ( spare_1_sdfrbp_1 SCD ) ( spare_1_sdfrbp_1 SCE )
      ( spare_1_sdfrbp_1 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
