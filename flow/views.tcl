source flow/common.tcl

# TIMING VIEW
# One corner in this session. The constraints are read without driving cells, because the model
# would count the clock port's driver into every arc. A view of a routed partition carries its
# clock tree and extracted wires.
set corner $::env(FLOW_VIEW_CORNER)
set stage $::env(FLOW_VIEW_STAGE)
set ::timing_view 1
set ::clock_tree_built [expr {$stage in {cts global_route route final}}]
read_libraries $corner
read_db $build/$stage.odb
read_constraints
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$stage in {route final}} {
  extract_parasitics -ext_model_file $extraction_rules
  corner_spef $corner $build/views/${level}_$corner.spef
  read_spef $build/views/${level}_$corner.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -corner $corner -library_name ${level}_$corner $build/views/${level}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
