source flow/common.tcl
set ::clock_tree_built 1
# The top's boundary diodes come between the clock tree and this stage.
load_stage $::env(FLOW_PREVIOUS)

# GLOBAL ROUTE
set_routing
global_route -verbose

# CLOCK TREE ON GLOBAL ROUTES
# The tree is balanced on placement estimates. The top's long clock wires in the strip came out up
# to 0.2 ns later on global routes, unevenly, so its tree is evened out again on these wires before
# timing repair.
if {$clock_balance_skew ne ""} {
  estimate_parasitics -global_routing
  even_clock_tree $clock_balance_skew $clock_balance_rounds
}

# REPAIR
# Repairs on global routes change few nets, whose routes are updated at the end of the session.
# The router's last table of congestion in this log decides whether detailed routing may start.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $build/reports/global_route_congestion.rpt

# ANTENNAS
# Diodes go in on global routes, where they are cheap; the detailed router cures what is left.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement
global_connect
check_supplies

report_stage global_route global_routing
save_stage global_route
