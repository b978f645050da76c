# CLOCK TREE
# -max_skew keeps the tree builder from spending skew on data paths.
proc build_clock_tree {max_skew cluster_size} {
  clock_tree_synthesis -max_skew $max_skew -sink_clustering_size $cluster_size
}

# CLOCK TREE ON GLOBAL ROUTES
# Rounds judged by skew alone, each kept only where the skew falls.
proc even_clock_tree {max_skew rounds} {
  repair_clock_tree -max_skew $max_skew -no_timing -rounds $rounds -more_rounds
}

# REPAIR ON EXTRACTED WIRES
# Each round repairs, routes and extracts anew, and a round that loses is taken back.
proc repair_routed {setup_margin hold_margin slew_margin cap_margin bottom_layer top_layer} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# EXPECTED WARNINGS OF THE TIMER
# STA-3793 tells that case analysis reaches the pins of a timing model. At the top it is the
# scan_en case on the partitions, which is meant, and it comes only when the constraints are read
# again after the tree.
proc expected_timer_warning {line} {
  regexp {\[WARNING STA-3793\]} $line
}
