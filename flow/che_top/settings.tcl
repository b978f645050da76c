# FLOORPLAN
set outline_core_rows 423
set utilization 0.56                  ;# top logic over the free area of the strip
set core_margin 3.78                  ;# one row, die edge to core
set channel_width 20.0                ;# plain channel between partitions
set partition_halo 10.0               ;# rows stop short of each partition

# ROUTING
set min_signal_layer Metal2
set max_signal_layer TopMetal1
# Metal3 and Metal5 are the only horizontal signal layers along the strip, so they keep most of
# their tracks for the buses. At 0.15 on both, the global route overflowed by 12 tracks beside the
# product stage of u_branch3; at 0.10 by one, next to the clock gates.
set layer_adjustments {Metal2 0.65 Metal3 0.10 Metal4 0.15 Metal5 0.10 TopMetal1 0.15}
# The detailed router cleared an overflow of 12 tracks in the strip without a violation, so a
# small one may go on to detailed routing here.
set route_overflow_limit 20

# SCAN
set scan_chains 4
set scan_first_port 8
set scan_column_width 40.0
# The reset synchronizer stays out of the chains.
set scan_exclude {*u_reset_sync*}

# PLACEMENT
set place_density 0.65
set place_options {}
# No length limit. At 200 um, set once for the reset's fan-out, it added 5,300 repeaters by the
# global route, most on the buses between stations, where timing needs none. The reset meets
# recovery without it, since its port and synchronizer outputs are buffered.
set max_wire_length 0
set slew_margin 15
set cap_margin 15
set reset_split_buffer sg13g2_buf_8

# CLOCK GATES
set gate_pitch 9.6

# CLOCK TREE
# The partitions' views carry their clock latency as insertion delay, so the tree builder clocks
# each partition pin earlier than the strip's registers by that much.
set cts_max_skew 0.15
set cts_cluster_size 8                ;# the kit's fanout limit
set clock_buffer sg13g2_buf_8
# Second balance on global routes. Its skew counts OCV and the partitions' own trees, so the bound
# is never reached, and the balance stops at the first round that changes nothing (the third in
# release 1.4).
set clock_balance_skew 0.08
set clock_balance_rounds 6

# REPAIR
set setup_margin 0.0
set hold_margin 0.05
set route_slack_limit 0.2              ;# ns of setup that detailed routing may still close

# ANTENNAS
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# FILL
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# PINS
set side_pitch 1.68                   ;# four Metal3 tracks between pins of one layer
set north_pitch 4.8

# POWER
set rail_width 0.44
set top1_width 2.2
set top1_pitch 75.6
set top1_spacing 4.0
set top2_width 4.0
set top2_pitch 60.0

# SPARES
set spare_clusters_min 16
set spare_cluster_rows 3                ;# narrow enough to stand between two strap columns
set spare_tie_fanout 8                 ;# the kit's fanout limit, tie nets included
set spare_pitch 250.0                  ;# lattice of cluster centres, one a strip segment of 250 um
set spare_reach 250.0                  ;# farthest site from a cluster centre, Manhattan
set spare_sample_step 4.0
set spare_search_step 20.0              ;# candidate spots for an added cluster
set spare_pin_clearance 20.0
set spare_cell_clearance 5.0
set spare_row_end_clearance 10.0
set spare_blockage_clearance 40.0
set spare_strap_clearance 1.0
