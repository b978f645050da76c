# One leaf cell of the clock tree made 0.5 ns slower, so that its registers lie outside the
# spread limit. A bad input for checks/clock_spread.tcl, added after the level's own constraints.
set leaf [lindex [get_cells -hierarchical clkbuf_leaf_*] 0]
set_assigned_delay -cell -from [get_pins -of_objects $leaf -filter "direction == input"] \
  -to [get_pins -of_objects $leaf -filter "direction == output"] 0.5
