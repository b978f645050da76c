# CLOCK
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODE
# Functional mode: scan muxes select functional data, and the reset passes the synchronizer.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizer drives every reset pin.
set_case_analysis 0 [get_ports test_mode]

# RESET BOUND
# The raw reset reaches only the synchronizer in function, so 8.0 ns is ample.
set reset_bound 8.0

# RESET HOLD
# Release passes the two-stage synchronizer, so the raw reset has no hold requirement against clk.
set_false_path -hold -from [get_ports rst_n]
