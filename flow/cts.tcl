source flow/common.tcl
load_stage place

# CLOCK TREE
# The kit's Liberty limits fanout to 8, clock nets included, so leaf clusters hold 8 sinks at most.
build_clock_tree $cts_max_skew $cts_cluster_size

# A clock of ten registers or fewer can be left without a tree. Every clock port then gets at
# least one buffer, so that no register hangs on the port's net.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[ord::get_db_block] findNet [get_full_name $source]]
    set sinks [lmap iterm [$net getITerms] {if {[$iterm isClocked]} {set iterm} else continue}]
    if {[llength $sinks]} {
      puts "clock [get_name $clock]: [llength $sinks] sinks on the port's net, buffered"
      insert_buffer -net [$net getName] -buffer_cell $clock_buffer -buffer_name clock_root_buf \
        -net_name clock_root
    }
  }
}

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# REPAIR
# Both corners are loaded, so hold is repaired at the fast corner and, for the SRAM inputs, at the
# slow one too.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect
check_supplies

report_stage cts
save_stage cts
