source flow/common.tcl
load_stage floorplan

# PARTITIONS
# u_branch0 to u_branch3 stand west to east along the south edge, pins up, with plain channels
# between them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {$inst getName} else continue
}]]
set master [[$block findInst [lindex $partitions 0]] getMaster]
set partition_width [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]

set segments {}
set x $core_x
foreach name $partitions {
  place_macro -macro_name $name -location [list $x $core_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  lappend segments [list $x [expr {$x + $partition_width}]]
  set x [expr {$x + $partition_width + $channel_width}]
}
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
set strip_bottom [expr {$core_y + $partition_height + $partition_halo}]

# STRIP SEGMENTS
# The last input station of a branch sits above its partition's input pins (the west third of its
# north edge), and station k of a branch's input bus is in segment k + 1. The output stations of a
# segment sit in its middle, west of its product stage: at the east third, the output buses of the
# east segment met the four-way sum in one column and overflowed the global route by 570 tracks. The input port stays at the west end and the
# four-way sum and east port at the east end. Each region is as wide as its registers need at the
# strip's utilization.
# A region is closed to every cell outside it, repair buffers included. The product stages are
# therefore left out: their logic has no module names after synthesis, and fenced registers pushed
# it 1,100 um away and overflowed the strip by 35,000 tracks. The partition's output pins and the
# segment's output stations hold each product stage over its own partition.
set strip_height [expr {$core_top - $strip_bottom}]

proc members {patterns} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![matches_any $patterns [$inst getName]]} continue
    set inst
  }
}

# Flip-flops count as their scan twins, which replace them before placement.
proc members_area {insts} {
  global scan_twins scan_exclude
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]] && ![matches_any $scan_exclude [$inst getName]]} {
      set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# a region of the strip between x0 and x1, centred on centre and as wide as the cells need
proc make_region {name patterns centre x0 x1} {
  global strip_bottom core_top strip_height utilization site_width
  set insts [members $patterns]
  if {![llength $insts]} {
    fail "region $name holds no instance of $patterns"
  }
  set width [expr {[members_area $insts] / ($utilization * $strip_height)}]
  set left [expr {max($x0, min($x1 - $width, $centre - $width / 2))}]
  set right [expr {min($x1, $left + $width)}]
  set left [expr {floor($left / $site_width + 1e-6) * $site_width}]
  set right [expr {ceil($right / $site_width - 1e-6) * $site_width}]
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $strip_bottom] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu $core_top]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "region $name: [llength $insts] instances, x [format %.1f $left] to [format %.1f $right] um"
  return [list $left $right]
}

set west_right [lindex [make_region west_end {u_input_port.*} $core_x $core_x [lindex $segments 0 1]] 1]
set east_left [lindex [make_region east_end {u_combiner.* u_output_port.*} $core_right [lindex $segments end 0] $core_right] 0]
set last [expr {[llength $partitions] - 1}]
for {set segment 0} {$segment <= $last} {incr segment} {
  lassign [lindex $segments $segment] x0 x1
  if {$segment > 0} {
    make_region inputs_$segment [list "u_in_station*_[expr {$segment - 1}].*"] \
      [expr {$x0 + ($x1 - $x0) / 6}] $x0 $x1
    make_region outputs_$segment [list "u_out_station*_$segment.*"] \
      [expr {$x0 + ($x1 - $x0) / 2}] [expr {max($x0, $west_right)}] [expr {min($x1, $east_left)}]
  }
}

# CLOCK GATES
# The five gates sit in the top row next to the clock pin in the middle of the north edge.
set gates [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {$inst getName} else continue
}]]
if {[llength $gates] != 5} {
  fail "expected five clock gates, found [llength $gates]"
}

# Fixed cells take their row's own orientation, which alternates with the row count: gates in R0
# on a flipped top row had their supply pins on the wrong rails, and the grid check failed.
proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {abs([ord::dbu_to_microns [[$row getBBox] yMin]] - $y) < 0.01} {
      return [$row getOrient]
    }
  }
  fail "no row at y [format %.2f $y] um"
}

set gate_row [expr {$core_top - $row_height}]
set gate_x [expr {($core_x + $core_right) / 2 - 2.5 * $gate_pitch}]
foreach name $gates {
  set x [expr {round($gate_x / $site_width) * $site_width}]
  place_inst -name $name -location [list $x $gate_row] -orientation [row_orient $gate_row] -status FIRM
  set gate_x [expr {$gate_x + $gate_pitch}]
}

# RESET SYNCHRONIZER
# The synchronizer and its test-mode bypass mux sit in the row below the gates, under the rst_n
# pin. Left to the placer they stood 1,000 um west of it, and in shift mode the bypass path from
# the pin to the partitions' reset pins missed its 8 ns bound by 2 ns.
set stages [lsort -dictionary [lmap inst [$block getInsts] {
  if {[string match u_reset_sync.* [$inst getName]]} {$inst getName} else continue
}]]
if {[llength $stages] != 2} {
  fail "expected two reset synchronizer flip-flops, found [llength $stages]"
}
set second_stage [[[$block findInst [lindex $stages end]] findITerm Q] getNet]
set bypass ""
foreach iterm [$second_stage getITerms] {
  if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
    set bypass [[$iterm getInst] getName]
  }
}
if {$bypass eq ""} {
  fail "no bypass mux after [lindex $stages end]"
}
set reset_row [expr {$gate_row - $row_height}]
set reset_x [expr {round((($core_x + $core_right) / 2 - 2 * $gate_pitch) / $site_width) * $site_width}]
foreach name [concat $stages [list $bypass]] {
  place_inst -name $name -location [list $reset_x $reset_row] -orientation [row_orient $reset_row] -status FIRM
  set width [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]]
  set reset_x [expr {$reset_x + $width + 2 * $site_width}]
}

save_stage macros
