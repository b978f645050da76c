source flow/common.tcl
set ::clock_tree_built 1
load_stage global_route

# Detailed routing starts only where the global route ended without overflow.
set log [open $build/logs/global_route.log]
set overflow ""
foreach line [split [read $log] "\n"] {
  regexp {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+ /\s*[0-9]+ /\s*([0-9]+)} $line -> overflow
}
close $log
if {$overflow eq ""} {
  fail "no table of congestion in $build/logs/global_route.log"
} elseif {$overflow > 0} {
  fail "the global route overflows by $overflow tracks"
}

# DETAILED ROUTE
set_routing
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $build/reports/route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED WIRES
# On extracted wires the routed partition had 23 pins at or over their slew and load limits and
# hold under its margin, so it is repaired once more; each round routes and extracts anew.
repair_routed $setup_margin $hold_margin $slew_margin $cap_margin $min_signal_layer $max_signal_layer
check_antennas -report_file $build/reports/route_antennas.rpt

save_stage route
