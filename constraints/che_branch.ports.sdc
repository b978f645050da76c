# ELECTRICAL
# The timing views are written without driving cells, because write_timing_model would count the
# clock port's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# INPUT BUS FROM THE STRIP
# The register that drives a partition input sits in the strip segment right above the pin, at most
# 180 um up and 100 um across. Slow corner with 5% late derate: clock-to-output 0.31 ns, one
# sg13g2_buf_4 on 280 um of Metal3/Metal4 (50 fF) 0.21 ns, skew between the strip register and the
# partition's mean arrival 0.30 ns, which gives 0.82 ns. The budget rounds that up to 1.5 ns for a
# second repeater and slow slews. The minimum is the mean arrival itself: the strip register's fast
# clock-to-output and repeater (0.16 ns) cover half the skew, and the top repairs the rest.
set input_bus [get_ports in_*]
set_input_delay {*}$outside -max 1.5 $input_bus
set_input_delay {*}$outside -min 0.0 $input_bus

# OUTPUT BUS TO THE STRIP
# The first register of the product stage sits in the strip above the partition and takes a
# half-width partial product of the bus. Slow corner, with the placed top held to the path: pin to
# register input 4.73 ns at worst, scan flip-flop setup 0.47 ns and skew 0.30 ns give 5.50 ns,
# rounded up to 6.0 ns for routing. The partition keeps 3.7 ns for its output registers, which sit
# at the pins.
set output_bus [get_ports out_*]
set_output_delay {*}$outside -max 6.0 $output_bus
set_output_delay {*}$outside -min 0.0 $output_bus

# RESET
# rst_n comes from the top's synchronizer, so it is timed here as recovery and removal. From the
# synchronizer beside the register port to the far partition: clock-to-output 0.31 ns, test-mode mux
# 0.25 ns, 2,200 um of repeated Metal5 0.90 ns and skew 0.30 ns give 1.76 ns, rounded up to 2.5 ns.
# That leaves over 6 ns for the reset tree inside the partition.
set_input_delay {*}$outside -max 2.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# SCAN
# scan_in and scan_out run unregistered between the top's north pins and this partition's pins, so
# each side keeps 4.0 ns, a tenth of the shift period. In the functional mode scan_en is held low
# and scan_out carries the last flip-flop of a chain.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 4.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
