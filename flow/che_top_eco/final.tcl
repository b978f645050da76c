source flow/common.tcl
source flow/che_top_eco/settings.tcl
set ::clock_tree_built 1
read_libraries
read_def $build/eco_routed.def
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
check_eco_constraints [read_used_spares $::env(FLOW_SPARES_USED)]
check_placement
check_supplies
check_antennas -report_file $build/reports/eco_antennas.rpt

save_stage final

report_stage final extracted

# TIMING OF THE CHANGE
# The used spares' input pins and the two read data registers' D pins, with the slack at each,
# and the new clock leaf's slew and insertion delay at both corners.
set channel [open $build/spares_used.tsv]
set ends {}
foreach line [split [read $channel] "\n"] {
  if {[string match #* $line] || [llength $line] < 3} continue
  set inst [$block findInst [lindex $line 2]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      lappend ends [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
close $channel
foreach name {{u_register_port.reg_rdata\[3\]$_DFFE_PP0P_/D} {u_register_port.reg_rdata\[4\]$_DFFE_PP0P_/D}} {
  lappend ends [get_pins $name]
}
set report [open $build/reports/eco_timing.rpt w]
puts $report [format "%-44s %10s %10s" pin setup_ns hold_ns]
foreach pin $ends {
  if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} continue
  puts $report [format "%-44s %10.3f %10.3f" [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $report
set leaf_ends {}
foreach pin [get_pins -of_objects [get_nets eco_clock_leaf]] {
  if {[get_property $pin direction] eq "input"} {
    lappend leaf_ends [get_pins [get_property [get_property $pin instance] full_name]/D]
  }
}
file delete $build/reports/eco_leaf.rpt
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min -to $leaf_ends -format full_clock_expanded -fields {slew cap} \
    -digits 3 >> $build/reports/eco_leaf.rpt
}
