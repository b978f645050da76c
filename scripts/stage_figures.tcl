source flow/common.tcl
set stage $::env(FLOW_CHECK_STAGE)
set ::clock_tree_built [expr {$stage in {cts global_route route final}}]
load_stage $stage

# PARASITICS
# Placed stages are timed on estimated wires, routed ones on extracted wires. Before the clock
# tree the clock is ideal.
if {$stage in {route final}} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build/reports/figures_$stage.spef
  read_spef $build/reports/figures_$stage.spef
  set wires extracted
} elseif {$stage eq "global_route"} {
  estimate_parasitics -global_routing
  set wires global_route
} else {
  estimate_parasitics -placement
  set wires placement
}
if {[llength [get_clocks clk]] && [get_property [get_clocks clk] is_propagated]} {
  set clock propagated
} else {
  set clock ideal
}

# FIGURES
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
set hold_slow [worst_slack -min -corner slow]
set tns [total_negative_slack -max -corner slow]
puts [format "FIGURES level=%s stage=%s clock=%s wires=%s wns_ns=%.3f tns_ns=%.3f hold_fast_ns=%.3f hold_slow_ns=%.3f cells=%d cell_area_um2=%.0f utilization_pct=%.1f" \
  $level $stage $clock $wires $setup $tns $hold $hold_slow $cells $cell_area [expr {100.0 * $cell_area / $row_area}]]
