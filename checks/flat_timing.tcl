source checks/flat_design.tcl
set mode $::env(CHECK_MODE)

# ANNOTATION
# A driver without parasitics is timed as an ideal wire. Tie cells and drivers of nets without a
# load are left out of the count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name] || [regexp {/L_(LO|HI)$} $name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} continue
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts "drivers without parasitics: [lrange $missing 0 9]"
}

# SLACK
# Setup at the slow corner, hold at both.
set setup [worst_slack -max -corner slow]
set tns [total_negative_slack -max -corner slow]
set hold_fast [worst_slack -min -corner fast]
set hold_slow [worst_slack -min -corner slow]
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_check_types -violators

# Setup in mode func keeps a floor for a later speed grade.
set floor 0.0
if {[info exists ::env(CHECK_SETUP_FLOOR)]} {
  set floor $::env(CHECK_SETUP_FLOOR)
}
set ok [expr {$setup >= $floor && $hold_fast >= 0.0 && $hold_slow >= 0.0 && [llength $missing] == 0}]
puts [format "FLAT %s setup %.3f ns (floor %.3f, TNS %.3f), hold fast %.3f ns, hold slow %.3f ns, %d drivers without parasitics %s" \
  $mode $setup $floor $tns $hold_fast $hold_slow [llength $missing] [expr {$ok ? "PASS" : "FAIL"}]]
