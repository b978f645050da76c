source flow/common.tcl
source flow/spare_cells.tcl
load_stage grid

set block [ord::get_db_block]
set core [$block getCoreArea]
set width [spare_cluster_width]
set height [expr {$spare_cluster_rows * $row_height}]

# ROWS
# Row segments by their lower edge, as cut around the macros and their halos
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_step [ord::microns_to_dbu $row_height]

# KEEP-OUTS
# Boxes that no cluster may touch, each grown by its clearance: pins with the wires that leave
# them, placed cells and blockages, placement regions, and the via stacks of the straps, which
# leave the cells under them no pin access on the lower metals.
set keepouts {}
proc keep_out {box clearance} {
  set grow [ord::microns_to_dbu $clearance]
  lappend ::keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      keep_out $box $spare_pin_clearance
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    keep_out [$inst getBBox] $spare_cell_clearance
  }
}
# The blockages at the banks' corners are where the pin rows' wires turn into the strip, so a
# cluster keeps well clear of them. One 30 um from a corner of bank A overflowed the global route.
foreach blockage [$block getBlockages] {
  keep_out [$blockage getBBox] $spare_blockage_clearance
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    keep_out $box $spare_cell_clearance
  }
}
# The via stacks from the rails stand in columns under the straps, so each column is kept out as
# one box.
set via_columns {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[[$via getBottomLayer] getName] ne "Metal1"} continue
      set key [list [$sbox xMin] [$sbox xMax]]
      if {[dict exists $via_columns $key]} {
        lassign [dict get $via_columns $key] y0 y1
        dict set via_columns $key [list [expr {min($y0, [$sbox yMin])}] [expr {max($y1, [$sbox yMax])}]]
      } else {
        dict set via_columns $key [list [$sbox yMin] [$sbox yMax]]
      }
    }
  }
}
set grow [ord::microns_to_dbu $spare_strap_clearance]
dict for {key span} $via_columns {
  lassign $key x0 x1
  lassign $span y0 y1
  lappend keepouts [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
}

proc touches_keepout {x0 y0 x1 y1} {
  foreach box $::keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# A cluster stands on spare_cluster_rows rows with a free row above and below it, away from the
# channel edges, and each of its rows reaches past it by the row-end clearance.
proc rows_cover {y x0 x1} {
  set reach [ord::microns_to_dbu $::spare_row_end_clearance]
  if {![dict exists $::rows $y]} {
    return 0
  }
  foreach segment [dict get $::rows $y] {
    lassign $segment sx0 sx1
    if {$sx0 <= $x0 - $reach && $x1 + $reach <= $sx1} {
      return 1
    }
  }
  return 0
}
proc spot_fits {x y} {
  set x1 [expr {$x + [ord::microns_to_dbu $::width]}]
  for {set row -1} {$row <= $::spare_cluster_rows} {incr row} {
    if {![rows_cover [expr {$y + $row * $::row_step}] $x $x1]} {
      return 0
    }
  }
  expr {![touches_keepout $x $y $x1 [expr {$y + [ord::microns_to_dbu $::height]}]]}
}

# nearest legal spot to a point: its lower left corner and its distance from the point to the
# cluster's centre, or nothing
proc nearest_spot {px py} {
  set site [ord::microns_to_dbu $::site_width]
  set half_width [expr {[ord::microns_to_dbu $::width] / 2}]
  set half_height [expr {[ord::microns_to_dbu $::height] / 2}]
  set best {}
  set by_distance [lsort -real -index 1 [lmap y $::row_ys {list $y [expr {abs($y + $half_height - $py)}]}]]
  foreach entry $by_distance {
    lassign $entry y dy
    if {[llength $best] && $dy >= [lindex $best 2]} break
    foreach segment [dict get $::rows $y] {
      lassign $segment sx0 sx1
      set x [expr {$sx0 + round(double($px - $half_width - $sx0) / $site) * $site}]
      set x [expr {max($sx0, min($x, $sx1 - 2 * $half_width))}]
      # step outwards a site at a time, both ways, to the first spot that fits
      for {set step 0} {$step * $site < $sx1 - $sx0} {incr step} {
        set found 0
        foreach candidate [list [expr {$x - $step * $site}] [expr {$x + $step * $site}]] {
          if {$candidate < $sx0 || $candidate + 2 * $half_width > $sx1} continue
          set distance [expr {abs($candidate + $half_width - $px) + $dy}]
          if {[llength $best] && $distance >= [lindex $best 2]} continue
          if {[spot_fits $candidate $y]} {
            set best [list $candidate $y $distance]
            set found 1
          }
        }
        if {$found || ([llength $best] && $step * $site + $dy >= [lindex $best 2])} break
      }
    }
  }
  return $best
}

proc add_cluster {spot} {
  lassign $spot x y
  lappend ::spots [list $x $y]
  lappend ::keepouts [list [expr {$x - [ord::microns_to_dbu $::spare_cell_clearance]}] $y \
    [expr {$x + [ord::microns_to_dbu $::width] + [ord::microns_to_dbu $::spare_cell_clearance]}] \
    [expr {$y + [ord::microns_to_dbu $::height]}]]
}

# GRID
# A lattice of at most spare_pitch over the rows' extent. Its columns reach both ends of the rows,
# so that the partition's east column has its clusters at the die edge, clear of the wires that
# run north beside the banks: centred in the column they overflowed the global route by 13
# tracks. A point that falls on a row takes the nearest spot where a cluster fits, and points over
# macros and their halos drop out.
set area_x0 [$core xMax]
set area_x1 [$core xMin]
foreach y $row_ys {
  foreach segment [dict get $rows $y] {
    set area_x0 [expr {min($area_x0, [lindex $segment 0])}]
    set area_x1 [expr {max($area_x1, [lindex $segment 1])}]
  }
}
set area_y0 [lindex $row_ys 0]
set area_y1 [expr {[lindex $row_ys end] + $row_step}]
set pitch [ord::microns_to_dbu $spare_pitch]
set margin [ord::microns_to_dbu [expr {$width / 2 + $spare_row_end_clearance}]]
set columns [expr {int(ceil(double($area_x1 - $area_x0 - 2 * $margin) / $pitch)) + 1}]
set lines [expr {int(ceil(double($area_y1 - $area_y0) / $pitch))}]
set spots {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set px [expr {$area_x0 + $margin + $column * double($area_x1 - $area_x0 - 2 * $margin) / ($columns - 1)}]
    set py [expr {$area_y0 + ($line + 0.5) * ($area_y1 - $area_y0) / $lines}]
    set row_y [expr {$area_y0 + int(($py - $area_y0) / $row_step) * $row_step}]
    if {![rows_cover $row_y [expr {int($px)}] [expr {int($px)}]]} continue
    set spot [nearest_spot $px $py]
    if {[llength $spot]} {
      add_cluster $spot
    }
  }
}
set lattice_clusters [llength $spots]

# REACH
# Every site lies within spare_reach of a cluster's centre, by row samples every sample step and
# at the row ends, and the level holds at least spare_clusters_min clusters. While either fails,
# a cluster is added within reach of the farthest sample, at the spot that brings the most
# samples still out of reach within it.
proc samples {row_every step_um} {
  set step [ord::microns_to_dbu $step_um]
  set points {}
  set index 0
  foreach y $::row_ys {
    if {[incr index] % $row_every} continue
    set sy [expr {$y + $::row_step / 2}]
    foreach segment [dict get $::rows $y] {
      lassign $segment sx0 sx1
      for {set x $sx0} {$x < $sx1} {incr x $step} {
        lappend points [list $x $sy]
      }
      lappend points [list $sx1 $sy]
    }
  }
  return $points
}
proc centres {} {
  set half_width [expr {[ord::microns_to_dbu $::width] / 2}]
  set half_height [expr {[ord::microns_to_dbu $::height] / 2}]
  lmap spot $::spots {list [expr {[lindex $spot 0] + $half_width}] [expr {[lindex $spot 1] + $half_height}]}
}
proc nearest_centre {point centres} {
  lassign $point x y
  set nearest inf
  foreach centre $centres {
    set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
  }
  return $nearest
}
proc farthest_site {} {
  set centres [centres]
  set worst {0 0 -1}
  foreach point $::fine_samples {
    set nearest [nearest_centre $point $centres]
    if {$nearest > [lindex $worst 2]} {
      set worst [list {*}$point $nearest]
    }
  }
  return $worst
}
proc best_spot_near {fx fy} {
  set centres [centres]
  set window [expr {2 * $::reach_limit}]
  set uncovered [lmap point $::fine_samples {
    if {abs([lindex $point 0] - $fx) + abs([lindex $point 1] - $fy) > $window} continue
    if {[nearest_centre $point $centres] <= $::reach_limit} continue
    set point
  }]
  set half_width [expr {[ord::microns_to_dbu $::width] / 2}]
  set half_height [expr {[ord::microns_to_dbu $::height] / 2}]
  set site [ord::microns_to_dbu $::site_width]
  set step [ord::microns_to_dbu $::spare_search_step]
  set best {}
  foreach y $::row_ys {
    set cy [expr {$y + $half_height}]
    if {abs($cy - $fy) > $::reach_limit || ($y - [lindex $::row_ys 0]) / $::row_step % 3} continue
    for {set cx [expr {$fx - $::reach_limit}]} {$cx <= $fx + $::reach_limit} {incr cx $step} {
      if {abs($cx - $fx) + abs($cy - $fy) > $::reach_limit} continue
      set x [expr {int(round(double($cx - $half_width) / $site)) * $site}]
      if {![spot_fits $x $y]} continue
      set score 0
      foreach point $uncovered {
        if {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy) <= $::reach_limit} {
          incr score
        }
      }
      set distance [expr {abs($cx - $fx) + abs($cy - $fy)}]
      if {![llength $best] || $score > [lindex $best 2] || ($score == [lindex $best 2] && $distance < [lindex $best 3])} {
        set best [list $x $y $score $distance]
      }
    }
  }
  return $best
}
set fine_samples [samples 1 $spare_sample_step]
set reach_limit [ord::microns_to_dbu [expr {$spare_reach - $spare_sample_step}]]
while 1 {
  lassign [farthest_site] fx fy distance
  if {$distance <= $reach_limit && [llength $spots] >= $spare_clusters_min} break
  set spot [best_spot_near $fx $fy]
  if {![llength $spot]} {
    fail "no room for a spare cluster near [ord::dbu_to_microns $fx] [ord::dbu_to_microns $fy] um"
  }
  add_cluster $spot
}

# CLUSTERS
# Placed and fixed before global placement, so that the placer works round them and every run
# puts them in the same places.
set report [open $build/reports/spares.rpt w]
set cluster 0
set spare_area 0.0
foreach spot [lsort -integer -index 0 [lsort -integer -index 1 $spots]] {
  lassign $spot x y
  lassign [spare_cluster $cluster [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] FIRM] insts nets
  foreach inst $insts {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  puts $report [format "cluster %d %.2f %.2f %d cells" $cluster [expr {[ord::dbu_to_microns $x] + $width / 2}] \
    [expr {[ord::dbu_to_microns $y] + $height / 2}] [llength $insts]]
  incr cluster
}
lassign [farthest_site] fx fy distance
puts $report "clusters $cluster"
puts $report "lattice_clusters $lattice_clusters"
puts $report [format "cluster_um %.2f %.2f" $width $height]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
puts $report [format "spare_area_um2 %.1f" $spare_area]
puts $report [format "row_area_um2 %.1f" $row_area]
puts $report [format "spare_utilization_points %.2f" [expr {100 * $spare_area / $row_area}]]
puts $report [format "farthest_site_um %.1f at %.1f %.1f" [ord::dbu_to_microns $distance] [ord::dbu_to_microns $fx] [ord::dbu_to_microns $fy]]
close $report
puts "spares: $cluster clusters ($lattice_clusters on the lattice), [format %.1f $spare_area] um2, farthest site [format %.1f [ord::dbu_to_microns $distance]] um"

global_connect
spare_keep
check_supplies 1
save_stage spares
