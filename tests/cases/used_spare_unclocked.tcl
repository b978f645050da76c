source flow/common.tcl
source flow/che_top_eco/settings.tcl
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]
set used [read_used_spares $::env(FLOW_SPARES_USED)]

# the first used spare flip-flop of the list loses its clock
foreach name [dict keys $used] {
  set inst [[ord::get_db_block] findInst $name]
  if {[[$inst getMaster] getName] eq $scan_flop} break
}
$inst setDoNotTouch 0
[$inst findITerm CLK] disconnect
puts "OPEN CLOCK $name"
check_eco_constraints $used
