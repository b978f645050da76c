source flow/common.tcl

# TIMING VIEW
# One corner in this session. The constraints are read without driving cells, because the model
# would count the clock port's driver into every arc.
set corner $::env(FLOW_VIEW_CORNER)
read_libraries $corner
read_db $build/place.odb
set ::timing_view 1
read_constraints
estimate_parasitics -placement
write_timing_model -corner $corner -library_name che_branch_$corner $build/views/che_branch_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/che_branch.lef
}
