source flow/common.tcl
load_stage macros

# NORTH EDGE
# Every signal pin is on Metal4 along the north edge: the input bus in the west third, clock, reset
# and scan in the middle, the output bus in the east third. The buses keep their bit order.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_top [ord::dbu_to_microns [$die yMax]]
set track 0.48
set pin_pitch 4.8

proc place_group {ports start} {
  global pin_layer die_top track pin_pitch
  set x $start
  foreach port $ports {
    place_pin -pin_name $port -layer $pin_layer -location [list [expr {round($x / $track) * $track}] $die_top] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
}

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

set input_bus [concat [port_names in_valid] [port_names in_data*] [port_names in_symbol_start] \
  [port_names in_mode] [port_names in_restart] [port_names in_pilot_sign] [port_names in_pilot_phase*] \
  [port_names in_time_filter] [port_names in_echo_delay*] [port_names in_noise_shift*]]
set control [concat [port_names rst_n] [port_names scan_en] [port_names scan_in*] [port_names clk] [port_names scan_out*]]
set output_bus [concat [port_names out_valid] [port_names out_data*]]

place_group $input_bus [expr {$die_width / 6 - [llength $input_bus] * $pin_pitch / 2}]
place_group $control [expr {$die_width / 2 - [llength $control] * $pin_pitch / 2}]
place_group $output_bus [expr {5 * $die_width / 6 - [llength $output_bus] * $pin_pitch / 2}]

set unplaced [lmap term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE" && [$term getSigType] ni {POWER GROUND}} {$term getName} else continue
}]
if {[llength $unplaced]} {
  fail "ports without a pin: $unplaced"
}

save_stage pins
