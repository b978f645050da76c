source flow/common.tcl
load_stage pins

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Metal1 rails and TopMetal1 straps in the strip, and TopMetal2 straps over the whole die, which
# are the supply pins that the chip's grid meets at the west and east edges.
define_pdn_grid -name core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset [expr {$top1_pitch / 4}]
# A VDD and VSS pair of TopMetal1 straps runs down each channel between partitions, so that the
# TopMetal2 straps over the partitions join the strip's grid.
set master [[lindex [lmap inst [[ord::get_db_block] getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}] 0] getMaster]
set partition_width [ord::dbu_to_microns [$master getWidth]]
set pair_width [expr {2 * $top1_width + $top1_spacing}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -spacing $top1_spacing \
  -pitch [expr {$partition_width + $channel_width}] \
  -offset [expr {$partition_width + ($channel_width - $pair_width) / 2}] -number_of_straps 6
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch -offset [expr {$top2_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# The TopMetal2 straps drop onto each partition's TopMetal1 supply pins.
define_pdn_grid -name partitions -macro -cells che_branch -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

check_supplies 1

save_stage grid
