# ELECTRICAL
# The hand-off timing views are written without driving cells, because write_timing_model would
# count the clock port's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# WEST EDGE, FFT STREAMS
set fft_inputs [get_ports fft*]
set_input_delay {*}$outside -max 4.0 $fft_inputs
set_input_delay {*}$outside -min 0.0 $fft_inputs

# EAST EDGE, DEMAPPER
set demapper_outputs [get_ports cmb*]
set_output_delay {*}$outside -max 4.5 $demapper_outputs
set_output_delay {*}$outside -min 0.0 $demapper_outputs

# NORTH EDGE, REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$outside -max 5.5 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$outside -max 5.5 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# NORTH EDGE, SCAN AND TEST
# The tester's scan ports get a tenth of the shift period on each side. test_mode and scan_en are
# static in each mode.
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max 4.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# RESET
# The input delay only marks rst_n as constrained; its paths are bounded below. It is given
# against the clock itself, not the registers' mean arrival, so that the bound counts from the pin
# and not from 1.9 ns of clock latency.
set_input_delay -clock clk 0.0 [get_ports rst_n]
# rst_n is asserted asynchronously and released through the two-stage synchronizer, so its paths
# are bounded rather than timed to the clock. The bound is the mode's (reset_bound): in function it
# covers the route to the synchronizer, and in scan shift the bypass to every reset pin, the
# partitions' reset trees included.
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
