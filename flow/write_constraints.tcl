source flow/common.tcl

# CONSTRAINTS AS TIMED
# The mode's constraints as the timer holds them after the tree, with each port delay resolved
# against its reference pin at the slow corner, so that the hand-off needs no helper script. They
# are read as they stand, with the mode's case analysis kept.
set ::clock_tree_built 1
read_libraries slow
read_db $build/final.odb
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
write_sdc $build/views/${level}_$::env(FLOW_SDC_MODE).sdc
