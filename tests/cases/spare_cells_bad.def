VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN che_branch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 22680 ) ;
ROW ROW_0 CoreSite 9600 3780 FS DO 1200 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 7560 N DO 1200 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 9600 11340 FS DO 1200 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 9600 15120 N DO 1200 BY 1 STEP 480 0 ;
COMPONENTS 38 ;
    - u_and sg13g2_and2_1 + PLACED ( 200160 3780 ) FS ;
    - u_flop sg13g2_sdfrbpq_1 + PLACED ( 210240 3780 ) FS ;
    - spare_0_nand2_0 sg13g2_nand2_1 + FIXED ( 10080 3780 ) FS ;
    - spare_0_nand2_1 sg13g2_nand2_1 + FIXED ( 15120 3780 ) FS ;
    - spare_0_nor2_0 sg13g2_nor2_1 + FIXED ( 20160 3780 ) FS ;
    - spare_0_nor2_1 sg13g2_nor2_1 + FIXED ( 25200 3780 ) FS ;
    - spare_0_inv_0 sg13g2_inv_1 + FIXED ( 30240 3780 ) FS ;
    - spare_0_inv_1 sg13g2_inv_1 + FIXED ( 35280 3780 ) FS ;
    - spare_0_a21oi sg13g2_a21oi_1 + FIXED ( 40320 3780 ) FS ;
    - spare_0_o21ai sg13g2_o21ai_1 + FIXED ( 45360 3780 ) FS ;
    - spare_0_xor2 sg13g2_xor2_1 + FIXED ( 50400 3780 ) FS ;
    - spare_0_buf4 sg13g2_buf_4 + FIXED ( 60480 3780 ) FS ;
    - spare_0_sdfrbp_0 sg13g2_sdfrbp_1 + FIXED ( 10080 7560 ) N ;
    - spare_0_sdfrbp_1 sg13g2_sdfrbp_1 + FIXED ( 30240 7560 ) N ;
    - spare_0_tielo sg13g2_tielo + FIXED ( 50400 7560 ) N ;
    - spare_0_tielo_1 sg13g2_tielo + FIXED ( 52800 7560 ) N ;
    - spare_0_tiehi sg13g2_tiehi + FIXED ( 55200 7560 ) N ;
    - spare_0_tiehi_1 sg13g2_tiehi + FIXED ( 57600 7560 ) N ;
    - spare_1_nand2_0 sg13g2_nand2_1 + FIXED ( 70080 11340 ) FS ;
    - spare_1_nand2_1 sg13g2_nand2_1 + FIXED ( 75120 11340 ) FS ;
    - spare_1_nor2_0 sg13g2_nor2_1 + FIXED ( 80160 11340 ) FS ;
    - spare_1_nor2_1 sg13g2_nor2_1 + FIXED ( 85200 11340 ) FS ;
    - spare_1_inv_0 sg13g2_inv_2 + FIXED ( 90240 11340 ) FS ;
    - spare_1_inv_1 sg13g2_inv_1 + FIXED ( 95280 11340 ) FS ;
    - spare_1_a21oi sg13g2_a21oi_1 + FIXED ( 100320 11340 ) FS ;
    - spare_1_o21ai sg13g2_o21ai_1 + FIXED ( 105360 11340 ) FS ;
    - spare_1_xor2 sg13g2_xor2_1 + FIXED ( 110400 11340 ) FS ;
    - spare_1_mux2 sg13g2_mux2_1 + FIXED ( 115440 11340 ) FS ;
    - spare_1_buf4 sg13g2_buf_4 + FIXED ( 120480 11340 ) FS ;
    - spare_1_nand3 sg13g2_nand3_1 + FIXED ( 125280 11340 ) FS ;
    - spare_1_sdfrbp_0 sg13g2_sdfrbp_1 + FIXED ( 70080 15120 ) N ;
    - spare_1_sdfrbp_1 sg13g2_sdfrbp_1 + FIXED ( 90240 15120 ) N ;
    - spare_1_tielo sg13g2_tielo + FIXED ( 110400 15120 ) N ;
    - spare_1_tielo_1 sg13g2_tielo + FIXED ( 112800 15120 ) N ;
    - spare_1_tiehi sg13g2_tiehi + FIXED ( 115200 15120 ) N ;
    - spare_1_tiehi_1 sg13g2_tiehi + FIXED ( 117600 15120 ) N ;
    - spare_1_tiehi_2 sg13g2_tiehi + FIXED ( 120000 15120 ) N ;
    - spare_1_tiehi_3 sg13g2_tiehi + FIXED ( 122400 15120 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 16 ;
    - clk ( PIN clk ) ( u_flop CLK ) ( spare_1_sdfrbp_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_flop SCE ) ( spare_1_sdfrbp_1 SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop Q ) + USE SIGNAL ;
    - n_and ( u_and X ) ( spare_0_nand2_0 A ) + USE SIGNAL ;
    - n_buf ( spare_0_buf4 X ) ( u_and A ) + USE SIGNAL ;
    - spare_0_lo ( spare_0_tielo L_LO ) ( spare_0_xor2 A ) ( spare_0_xor2 B ) ( spare_0_buf4 A )
      ( spare_0_sdfrbp_0 CLK ) ( spare_0_sdfrbp_0 D ) ( spare_0_sdfrbp_0 SCD ) ( spare_0_sdfrbp_0 SCE ) ( spare_0_sdfrbp_0 RESET_B ) + USE SIGNAL ;
    - spare_0_lo_1 ( spare_0_tielo_1 L_LO ) ( spare_0_sdfrbp_1 CLK ) ( spare_0_sdfrbp_1 D ) ( spare_0_sdfrbp_1 SCD )
      ( spare_0_sdfrbp_1 SCE ) ( spare_0_sdfrbp_1 RESET_B ) + USE SIGNAL ;
    - spare_0_hi ( spare_0_tiehi L_HI ) ( spare_0_nand2_0 B ) ( spare_0_nand2_1 A ) ( spare_0_nand2_1 B ) ( spare_0_nor2_0 A )
      ( spare_0_nor2_0 B ) ( spare_0_nor2_1 A ) ( spare_0_nor2_1 B ) ( spare_0_inv_0 A ) + USE SIGNAL ;
    - spare_0_hi_1 ( spare_0_tiehi_1 L_HI ) ( spare_0_inv_1 A ) ( spare_0_a21oi A1 ) ( spare_0_a21oi A2 ) ( spare_0_a21oi B1 )
      ( spare_0_o21ai A1 ) ( spare_0_o21ai A2 ) ( spare_0_o21ai B1 ) + USE SIGNAL ;
    - spare_1_lo ( spare_1_tielo L_LO ) ( spare_1_xor2 A ) ( spare_1_xor2 B ) ( spare_1_mux2 A0 ) ( spare_1_mux2 A1 )
      ( spare_1_mux2 S ) ( spare_1_buf4 A ) ( spare_1_sdfrbp_0 D ) ( spare_1_sdfrbp_0 SCD ) + USE SIGNAL ;
    - spare_1_lo_1 ( spare_1_tielo_1 L_LO ) ( spare_1_sdfrbp_0 SCE ) ( spare_1_sdfrbp_0 RESET_B ) ( spare_1_sdfrbp_1 CLK )
      ( spare_1_sdfrbp_1 D ) ( spare_1_sdfrbp_1 SCD ) + USE SIGNAL ;
    - spare_1_hi ( spare_1_tiehi L_HI ) ( spare_1_nand2_0 A ) ( spare_1_nand2_0 B ) ( spare_1_nand2_1 A ) ( spare_1_nand2_1 B ) + USE SIGNAL ;
    - spare_1_hi_1 ( spare_1_tiehi_1 L_HI ) ( spare_1_nor2_0 A ) ( spare_1_nor2_0 B ) ( spare_1_nor2_1 A ) ( spare_1_nor2_1 B )
      ( spare_1_inv_0 A ) ( spare_1_inv_1 A ) + USE SIGNAL ;
    - spare_1_hi_2 ( spare_1_tiehi_2 L_HI ) ( spare_1_a21oi A1 ) ( spare_1_a21oi A2 ) ( spare_1_a21oi B1 ) ( spare_1_o21ai A1 )
      ( spare_1_o21ai A2 ) ( spare_1_o21ai B1 ) + USE SIGNAL ;
    - spare_1_hi_3 ( spare_1_tiehi_3 L_HI ) ( spare_1_sdfrbp_1 RESET_B ) + USE SIGNAL ;
END NETS
END DESIGN
