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
