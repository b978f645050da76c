source flow/common.tcl
set stage $::env(CHECK_STAGE)
set ::clock_tree_built [expr {$stage in {cts global_route route final}}]
load_stage $stage

set block [ord::get_db_block]
set failures 0
proc check {name ok detail} {
  global failures level stage
  puts "$name $level $stage: $detail [expr {$ok ? "PASS" : "FAIL"}]"
  if {!$ok} {
    incr failures
  }
}
proc um {dbu} { ord::dbu_to_microns $dbu }

# UTILIZATION
# Standard-cell area over the core less the macros and their halos, without fill and decap
# cells. It is held to the plan's start figure once the macros are placed, where every flip-flop counts as
# its scan twin and the partition's bank inputs count their hold cells still to come. Later stages
# report it only.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set halo [expr {$level eq "che_branch" ? $macro_halo : $partition_halo}]
set keep_outs {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list \
      [expr {max([um [$box xMin]] - $halo, [um [$core xMin]])}] [expr {max([um [$box yMin]] - $halo, [um [$core yMin]])}] \
      [expr {min([um [$box xMax]] + $halo, [um [$core xMax]])}] [expr {min([um [$box yMax]] + $halo, [um [$core yMax]])}]]
  } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# Halos of neighbouring macros may overlap, so the keep-outs are joined on a grid of their edges.
set xs [lsort -real -unique [concat {*}[lmap box $keep_outs {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -real -unique [concat {*}[lmap box $keep_outs {list [lindex $box 1] [lindex $box 3]}]]]
set blocked 0.0
for {set i 1} {$i < [llength $xs]} {incr i} {
  for {set j 1} {$j < [llength $ys]} {incr j} {
    set x [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
    set y [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
    foreach box $keep_outs {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set blocked [expr {$blocked + ([lindex $xs $i] - [lindex $xs $i-1]) * ([lindex $ys $j] - [lindex $ys $j-1])}]
        break
      }
    }
  }
}
set free_area [expr {$core_area - $blocked}]
set now [expr {100.0 * $cell_area / $free_area}]
if {$stage eq "macros"} {
  set allowance 0.0
  if {$level eq "che_branch"} {
    set hold_master [[ord::get_db] findMaster $hold_cell]
    set allowance [expr {$hold_cells * [um [$hold_master getWidth]] * [um [$hold_master getHeight]]}]
  }
  set start [expr {100.0 * ([cell_area_with_scan] + $allowance) / $free_area}]
  set target [expr {100.0 * $utilization}]
  check utilization [expr {abs($start - $target) <= 2.0}] [format \
    "%.1f%% with scan twins and hold cells to come, of %.0f um2 free core, target %.0f%% +-2" $start $free_area $target]
} else {
  puts [format "utilization %s %s: %.1f%% of %.0f um2 free core" $level $stage $now $free_area]
}

if {$failures} {
  puts "targets $level $stage: $failures failed"
  exit 1
}
puts "targets $level $stage: all passed"
