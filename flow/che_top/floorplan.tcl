source flow/common.tcl

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_constraints
check_constraints

# OUTLINE
# The four partitions stand in a row along the south edge with plain channels between them, and
# the top's logic fills a strip along the north edge at the target utilization.
set block [ord::get_db_block]
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {$inst getName} else continue
}]]
if {[llength $partitions] != 4} {
  fail "expected four partitions, found [llength $partitions]"
}
set partition [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set partition_height [ord::dbu_to_microns [$partition getHeight]]

set cell_area [cell_area_with_scan]
set core_width [expr {4 * $partition_width + 3 * $channel_width}]
set sites [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]
set strip_height [expr {$cell_area / $utilization / $core_width}]
set rows [expr {int(ceil(($partition_height + $partition_halo + $strip_height) / $row_height))}]

# The outline stays at the one that this derivation gave for the first release, since the locked
# die area holds it. The derived row count is reported beside it.
set derived_rows $rows
set rows $outline_core_rows
set core_height [expr {$rows * $row_height}]
set strip_height [expr {$core_height - $partition_height - $partition_halo}]

set core_x [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

set report [open $build/reports/floorplan.rpt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "partition_um [format %.2f $partition_width] [format %.2f $partition_height]"
puts $report "derived_rows $derived_rows"
puts $report "core_um [format %.2f $core_width] [format %.2f $core_height]"
puts $report "die_um [format %.2f $die_width] [format %.2f $die_height]"
puts $report "strip_height_um [format %.1f $strip_height]"
puts $report "utilization_pct [format %.1f [expr {100.0 * $cell_area / ($core_width * $strip_height)}]]"
close $report

# TRACKS
make_tracks
set_routing_layers -signal $min_signal_layer-$max_signal_layer

save_stage floorplan
