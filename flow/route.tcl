source flow/common.tcl
set ::clock_tree_built 1
load_stage global_route

# GATES
# Detailed routing starts only where the global route ended with no more overflow than the level
# allows, by the router's last table of congestion in its log, and where setup is nearly met on
# the global routes.
set log [open $build/logs/global_route.log]
set overflow ""
foreach line [split [read $log] "\n"] {
  regexp {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+ /\s*[0-9]+ /\s*([0-9]+)} $line -> overflow
}
close $log
if {$overflow eq ""} {
  fail "no table of congestion in $build/logs/global_route.log"
} elseif {$overflow > $route_overflow_limit} {
  fail "the global route overflows by $overflow tracks, over the limit of $route_overflow_limit"
}

set_routing
estimate_parasitics -global_routing
set setup_slack [worst_slack -max]
if {$setup_slack < -$route_slack_limit} {
  fail "setup misses by [format %.3f [expr {-$setup_slack}]] ns on the global routes"
}

# DETAILED ROUTE
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $build/reports/route_drc.rpt -verbose 1

check_antennas -report_file $build/reports/route_antennas.rpt

save_stage route
