# One register of the level that no clock reaches, its clock stopped at its clock pin. A bad input
# for checks/clock_spread.tcl, added after the level's own constraints.
set register [lindex [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq_*"] 0]
set_sense -type clock -stop_propagation [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
