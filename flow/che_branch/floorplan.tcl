source flow/common.tcl

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_constraints
check_constraints

# OUTLINE
# Standard-cell area from synthesis, with scan flip-flops and the hold cells still to come, at the
# target utilization, beside the three SRAMs with their halos.
set block [ord::get_db_block]
set cell_area [cell_area_with_scan]
set macro_count [llength [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}]]
set hold_master [[ord::get_db] findMaster $hold_cell]
set hold_area [expr {$hold_cells * [ord::dbu_to_microns [$hold_master getWidth]] * [ord::dbu_to_microns [$hold_master getHeight]]}]
set sram [[ord::get_db] findMaster $sram_cell]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
if {$macro_count != 3} {
  fail "expected three SRAM banks, found $macro_count macros"
}

set free_area [expr {($cell_area + $hold_area) / $utilization}]
set blocked_area [expr {3 * ($sram_width + $macro_halo) * ($sram_height + $macro_halo)}]
set core_total [expr {$free_area + $blocked_area}]

# Core width w and height h = aspect * (w + 2m) - 2m give w * h = core_total.
set m $core_margin
set a $aspect_ratio
set qa $a
set qb [expr {2 * $m * $a - 2 * $m}]
set qc [expr {-$core_total}]
set core_width [expr {(-$qb + sqrt($qb * $qb - 4 * $qa * $qc)) / (2 * $qa)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(ceil(($a * ($core_width + 2 * $m) - 2 * $m) / $row_height))}]

# The outline stays at the one that this derivation gave for the first release, since the locked
# die area holds it. The derived figures are reported beside it.
set derived_width $core_width
set derived_rows $rows
set core_width $outline_core_width
set rows $outline_core_rows
set core_height [expr {$rows * $row_height}]

set strip_width [expr {$core_width - $sram_width - $macro_halo}]
if {$strip_width < $min_strip_width} {
  fail "east logic strip of [format %.1f $strip_width] um is narrower than $min_strip_width um"
}
set stack_height [expr {3 * $sram_height + 2 * $macro_halo + $channel_height + $macro_halo}]
set band_height [expr {$core_height - $stack_height}]

set core_x [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

set report [open $build/reports/floorplan.rpt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "hold_cells $hold_cells"
puts $report "hold_area_um2 [format %.1f $hold_area]"
puts $report "free_area_um2 [format %.1f $free_area]"
puts $report "blocked_area_um2 [format %.1f $blocked_area]"
puts $report "derived_core_um [format %.2f $derived_width] [format %.2f [expr {$derived_rows * $row_height}]]"
puts $report "core_um [format %.2f $core_width] [format %.2f $core_height]"
puts $report "die_um [format %.2f $die_width] [format %.2f $die_height]"
puts $report "aspect [format %.3f [expr {$die_height / $die_width}]]"
puts $report "strip_width_um [format %.1f $strip_width]"
puts $report "band_height_um [format %.1f $band_height]"
puts $report "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $hold_area) / ($core_width * $core_height - $blocked_area)}]]"
close $report

# TRACKS
make_tracks
set_routing_layers -signal $min_signal_layer-$max_signal_layer

save_stage floorplan
