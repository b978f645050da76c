source flow/common.tcl
set ::clock_tree_built 1
load_stage route

# REPAIR ON EXTRACTED WIRES
# The last violations of the routed database, of the flow or of a later change, are repaired
# here without placing or routing again. On extracted wires the routed partition had 23 pins at
# or over their slew and load limits and hold under its margin. Each round repairs, routes the
# changed nets and extracts anew.
set_routing
extracted_wires repair_before
set before [list [worst_slack -max] [worst_slack -min]]

# Sign-off reads 12% more capacitance at the slow corner than this extraction, and the repair
# below acts only on pins over their plain limits. Pins within the margins are therefore repaired
# first, in one round of their own.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $build/reports/repair_drc.rpt -verbose 1
repair_routed $setup_margin $hold_margin $slew_margin $cap_margin $min_signal_layer $max_signal_layer
check_antennas -report_file $build/reports/repair_antennas.rpt

# saved before the extraction, which drops the router's patches
save_stage repair

extracted_wires repair_after
puts [format "repair: setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
  [lindex $before 0] [worst_slack -max] [lindex $before 1] [worst_slack -min]]
report_check_types -max_slew -max_capacitance -max_fanout -violators
