# FLOORPLAN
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
# The channel between banks B and C holds the pin registers and hold cells of both, about
# 29,000 um2 at 52% over the bank width.
set channel_height 70.0
set min_strip_width 100.0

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
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# SCAN
set scan_chains 2

# PLACEMENT
set place_density 0.60
set max_wire_length 0                 ;# no limit
set scan_exclude {}
set scan_first_port 0
set scan_column_width 40.0
