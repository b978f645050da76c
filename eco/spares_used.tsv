# Spare cells that release 1.3 uses, written by flow/che_top_eco/eco.tcl
# instance master name use
spare_3_a21oi        sg13g2_a21oi_1     spare_3_a21oi        gate read data 4
spare_3_inv_0        sg13g2_inv_1       spare_3_inv_0        gate read data 4
spare_3_inv_1        sg13g2_inv_1       spare_3_inv_1        gate read data 3
spare_4_a21oi        sg13g2_a21oi_1     spare_4_a21oi        gate read data 3
spare_4_buf4         sg13g2_buf_4       spare_4_buf4         clock leaf
spare_4_inv_0        sg13g2_inv_1       spare_4_inv_0        gate count1 carry
spare_4_inv_1        sg13g2_inv_1       spare_4_inv_1        gate SYMBOL select
spare_4_mux2         sg13g2_mux2_1      spare_4_mux2         gate count1 next
spare_4_nand2_0      sg13g2_nand2_1     spare_4_nand2_0      gate count1 carry
spare_4_nor2_0       sg13g2_nor2_1      spare_4_nor2_0       gate SYMBOL read
spare_4_sdfrbp_0     sg13g2_sdfrbp_1    u_register_port.symbol_count\[0\]$_DFFE_PP0P_ register symbol_count[0]
spare_4_sdfrbp_1     sg13g2_sdfrbp_1    u_register_port.symbol_count\[1\]$_DFFE_PP0P_ register symbol_count[1]
spare_4_xor2         sg13g2_xor2_1      spare_4_xor2         gate count0 next
