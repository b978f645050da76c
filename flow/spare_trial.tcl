source flow/common.tcl
source flow/spare_cells.tcl
set ::clock_tree_built 1
read_libraries
read_db $::env(FLOW_START)
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing
foreach inst [$block getInsts] {
  set start([$inst getName]) 1
}

# ONE CLUSTER
# Halfway up the east column, on a row boundary and a site. Legalization then finds it free
# sites nearby among the routed cells, which stay where they are.
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set x [expr {[ord::dbu_to_microns [$core xMax]] - 95.0}]
set y [expr {($core_y + [ord::dbu_to_microns [$core yMax]]) / 2}]
set x [expr {$core_x + floor(($x - $core_x) / $site_width) * $site_width}]
set y [expr {$core_y + floor(($y - $core_y) / $row_height) * $row_height}]

global_route -start_incremental
lassign [spare_cluster 0 $x $y PLACED] insts nets
foreach inst [$block getInsts] {
  if {[info exists start([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
spare_keep
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $build/reports/trial_drc.rpt -verbose 1

# FILL
filler_placement $fill_cells
global_connect
check_placement
check_supplies

set report [open $build/reports/trial.rpt w]
foreach inst $insts {
  set box [$inst getBBox]
  puts $report [format "%s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $report

save_stage final

# The timer's view of the new cells: fanout of the tie nets and the unclocked flip-flops
report_stage final extracted
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose
