# FLOORPLAN
set outline_core_width 969.60           ;# 2,020 sites
set outline_core_rows 386
set utilization 0.52
set aspect_ratio 1.5                  ;# height over width
set core_margin 3.78                  ;# one row, die edge to core
# The SRAM inputs need about two delay cells each for hold (138 inputs on each of three banks),
# and these are counted in the outline ahead of their insertion.
set hold_cells 830
set hold_cell sg13g2_dlygate4sd3_1

# MACROS
set sram_cell RM_IHPSG13_1P_1024x64_c2_bm_bist
set macro_halo 10.0
# The channel between banks B and C holds the pin registers and hold cells of both banks. At 70 um
# the global route overflowed by 3,058 tracks there, mostly on Metal2 into the pin rows; 120 um
# routed clean.
set channel_height 120.0
set min_strip_width 100.0
set corner_keepout 40.0                ;# 20 and 30 um left the east corners of banks A and B short of tracks in release 1.4

# PINS
set pin_layer Metal4

# POWER
set rail_width 0.44
set strap5_width 1.6
set strap5_pitch 50.4
set top1_width 2.2
set top1_pitch 75.6

# ROUTING
set min_signal_layer Metal2
set max_signal_layer Metal5
# Crowding Metal2 slows detailed routing most, so it and Metal3 keep fewer tracks for the global
# route. Metal2 at 0.65 and Metal3 at 0.5 overflowed into the SRAM pin rows and round the banks'
# corners.
set layer_adjustments {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set route_slack_limit 0.2              ;# ns of setup that detailed routing may still close
# Single tracks over the adjusted capacity in the east column, 16 of them once the out bus kept
# 1.7 ns for the output registers, were cleared by the detailed router without a violation.
set route_overflow_limit 20

# SCAN
set scan_chains 2

# PLACEMENT
set place_density 0.55
# Routability-driven as well, since the gated registers of release 1.4 left the global route three
# tracks short at the banks' east corners.
set place_options -routability_driven
set max_wire_length 0                 ;# no limit
set scan_exclude {}
set scan_first_port 0
set scan_column_width 40.0

# CLOCK TREE
set cts_max_skew 0.15
set cts_cluster_size 8                ;# the kit's fanout limit
set clock_buffer sg13g2_buf_8
# no second balance on global routes, since the partition's spread stays near 0.12 ns
set clock_balance_skew {}
set clock_balance_rounds 0

# REPAIR
set setup_margin 0.0
# Sign-off's extraction read one routed net 4% over its load limit, so repairs keep 15% in hand.
set slew_margin 15
set cap_margin 15
# The SRAM inputs need about 1.0 ns of hold at the slow corner, and hold into the kit's SRAMs
# wants a margin of 0.1 ns.
set hold_margin 0.1

# FILL
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# SPARES
set spare_clusters_min 16
set spare_cluster_rows 3                ;# narrow enough to stand between two strap columns
set spare_tie_fanout 8                 ;# the kit's fanout limit, tie nets included
set spare_pitch 240.0                  ;# lattice of cluster centres
set spare_reach 250.0                  ;# farthest site from a cluster centre, Manhattan
set spare_sample_step 4.0
set spare_search_step 20.0              ;# candidate spots for an added cluster
set spare_pin_clearance 20.0
set spare_cell_clearance 5.0
set spare_row_end_clearance 10.0
set spare_blockage_clearance 40.0
set spare_strap_clearance 1.0
