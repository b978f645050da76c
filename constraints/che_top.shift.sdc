# CLOCK
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Scan shift: every flip-flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: rst_n bypasses the synchronizer, so that shifting never resets a flip-flop.
set_case_analysis 1 [get_ports test_mode]

# RESET BOUND
# In scan shift rst_n goes around the synchronizer to every reset pin of both levels, and it
# changes only between scan loads, so it gets 16.0 ns, 40% of the shift period. Flat timing across
# both levels needed 8.65 ns for the partitions' reset trees, over the functional 8.0 ns.
set reset_bound 16.0

# RESET HOLD
# rst_n bypasses the synchronizer here, but it is static while shifting, held high, so its paths
# to the reset pins have no hold requirement. The scan shift check holds rst_n high through every
# load.
set_false_path -hold -from [get_ports rst_n]
