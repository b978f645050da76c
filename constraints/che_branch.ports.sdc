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
set input_bus [get_ports {in_valid in_data* in_symbol_start}]
set_input_delay {*}$outside -max 1.5 $input_bus
set_input_delay {*}$outside -min 0.0 $input_bus

# SYMBOL FIELDS
# u_branch0 has no station on its in bus, so the fields that the top forms from the symbol start
# come straight from that logic: the settings from the register port above u_branch1, the pilot
# sign from the sequence generator. The symbol start leaves the west port register, crosses about
# 1,000 um of strip to the register port and comes back as the restart and phase: 4.48 ns after
# the partition's mean arrival in release 1.4's routed top, rounded up to 5.5 ns. The partition
# registers these fields at its pins, so it needs little of the rest.
set symbol_fields [get_ports {in_mode in_restart in_pilot_sign in_pilot_phase* in_time_filter in_echo_delay* in_noise_shift*}]
set_input_delay {*}$outside -max 5.5 $symbol_fields
set_input_delay {*}$outside -min 0.0 $symbol_fields

# OUTPUT BUS TO THE STRIP
# Each bit of the bus fans out across the product stage above the partition, whose first register
# takes a half-width partial product of it. In release 1.4's routed top that took 7.18 ns from the
# partition's mean arrival, with the register's setup and clock, rounded up to 8.0 ns. The partition
# keeps 1.7 ns for its output registers, which sit at the pins.
set output_bus [get_ports out_*]
set_output_delay {*}$outside -max 8.0 $output_bus
set_output_delay {*}$outside -min 0.0 $output_bus

# RESET
# rst_n comes from the top's synchronizer, so it is timed here as recovery and removal. The top
# drives the four partitions' pins from a buffer of their own beside the synchronizer, apart from
# its own reset tree. To the far partition: clock-to-output 0.31 ns, test-mode mux 0.25 ns,
# 2,200 um of repeated Metal5 0.90 ns and skew 0.30 ns give 1.76 ns, rounded up to 2.5 ns.
set_input_delay {*}$outside -max 2.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# SCAN
# scan_in and scan_out run unregistered between the top's north pins and this partition's pins.
# The tester takes 4.0 ns at the top's pins, a tenth of the shift period, and the top's pin buffer
# and route across the strip took up to 0.53 ns more in release 1.4, so each side gets 5.5 ns. In
# the functional mode scan_en is held low and scan_out carries the last flip-flop of a chain.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 5.5 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 5.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
