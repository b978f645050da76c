source flow/common.tcl
set ::clock_tree_built 1
load_stage cts

# GLOBAL ROUTE
set_routing
global_route -verbose

# REPAIR
# Repairs on global routes change few nets, whose routes are updated at the end of the session.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ANTENNAS
# Diodes go in on global routes, where they are cheap; the detailed router cures what is left.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
global_connect
check_supplies

# OVERFLOW
# The repaired design is routed once more from scratch. The router writes its report only where
# tracks overflow, and detailed routing starts only without one.
set report $build/reports/global_route_overflow.rpt
file delete $report
global_route -verbose -congestion_report_file $report
if {[file exists $report]} {
  fail "the global route overflows, see $report"
}

report_stage global_route global_routing
save_stage global_route
