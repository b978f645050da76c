source flow/common.tcl
load_stage macros

# EDGES
# The FFT streams enter on the west edge and the combined carrier leaves on the east edge, both
# within the strip, on Metal3 and Metal5 in turn. The register port, clock, reset, test and scan
# pins are on Metal4 along the north edge, the clock in the middle.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_top [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_top [ord::dbu_to_microns [$core yMax]]
set master [[lindex [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}] 0] getMaster]
set strip_bottom [expr {[ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [$master getHeight]] + $partition_halo}]

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

# ports along a side edge, from the top of the strip down, alternating two horizontal layers
proc place_side {ports x} {
  global core_top side_pitch
  set y [expr {$core_top - $side_pitch}]
  set layer 0
  foreach port $ports {
    place_pin -pin_name $port -layer [lindex {Metal3 Metal5} $layer] -location [list $x $y] -force_to_die_boundary
    set layer [expr {1 - $layer}]
    set y [expr {$y - $side_pitch / 2}]
  }
  return $y
}

# ports along the north edge from x, eastwards
proc place_north {ports x} {
  global die_top north_pitch
  foreach port $ports {
    place_pin -pin_name $port -layer Metal4 -location [list [expr {round($x / 0.48) * 0.48}] $die_top] -force_to_die_boundary
    set x [expr {$x + $north_pitch}]
  }
}

set west [concat [port_names fft_symbol_start] [port_names fft_mode]]
foreach branch {0 1 2 3} {
  set west [concat $west [port_names fft${branch}_valid] [port_names fft${branch}_data*]]
}
set lowest [place_side $west 0]
set east [concat [port_names cmb_valid] [port_names cmb_data*]]
set lowest [expr {min($lowest, [place_side $east $die_width])}]
if {$lowest < $strip_bottom} {
  fail "side pins reach [format %.1f $lowest] um, below the strip at [format %.1f $strip_bottom] um"
}

# clock and reset in the middle, register port east of them
set middle [expr {$die_width / 2}]
set control [concat [port_names test_mode] [port_names scan_en] [port_names rst_n] [port_names clk]]
place_north $control [expr {$middle - 3 * $north_pitch}]
set registers [concat [port_names reg_req] [port_names reg_write] [port_names reg_addr*] \
  [port_names reg_wdata*] [port_names reg_ack] [port_names reg_rdata*]]
place_north $registers [expr {$middle + 2 * $north_pitch}]

# the scan ports of each partition's chains above that partition, the top's own west of the clock
foreach branch {0 1 2 3} {
  set inst [$block findInst u_branch$branch]
  set centre [expr {[ord::dbu_to_microns [[$inst getBBox] xMin]] + [ord::dbu_to_microns [$master getWidth]] / 2}]
  set first [expr {2 * $branch}]
  set last [expr {2 * $branch + 1}]
  set ports [list "scan_in\[$first\]" "scan_in\[$last\]" "scan_out\[$first\]" "scan_out\[$last\]"]
  if {$branch == 1 || $branch == 2} {
    set centre [expr {$centre + ($branch == 1 ? -200 : 200)}]
  }
  place_north $ports [expr {$centre - 2 * $north_pitch}]
}
set own {}
for {set chain 8} {$chain < 12} {incr chain} {
  lappend own "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_north $own [expr {$middle - (4 + [llength $own]) * $north_pitch}]

set unplaced [lmap term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE" && [$term getSigType] ni {POWER GROUND}} {$term getName} else continue
}]
if {[llength $unplaced]} {
  fail "ports without a pin: $unplaced"
}

save_stage pins
