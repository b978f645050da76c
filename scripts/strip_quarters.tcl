source flow/common.tcl
set database [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "$build/place.odb"}]
read_libraries
read_db $database

proc um {dbu} { ord::dbu_to_microns $dbu }

# STRIP
# The strip runs from a halo above the partitions to the top of the core, and its quarters are
# equal slices of the core width.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set partitions [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {set inst} else continue}]
if {[llength $partitions] != 4} {
  puts "strip_quarters: expected four partitions, found [llength $partitions]"
  exit 1
}
set strip_y0 [expr {$core_y0 + [um [[[lindex $partitions 0] getMaster] getHeight]] + $partition_halo}]
set quarter_width [expr {($core_x1 - $core_x0) / 4}]

proc quarter_of {x} {
  global core_x0 quarter_width
  expr {min(3, max(0, int(($x - $core_x0) / $quarter_width)))}
}

# UTILIZATION
foreach quarter {0 1 2 3} {
  set cells($quarter) 0
  set flops($quarter) 0
  set cell_area($quarter) 0.0
  set row_area($quarter) 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] < $strip_y0} continue
  set y_span [expr {[um [$box yMax]] - [um [$box yMin]]}]
  foreach quarter {0 1 2 3} {
    set x0 [expr {max([um [$box xMin]], $core_x0 + $quarter * $quarter_width)}]
    set x1 [expr {min([um [$box xMax]], $core_x0 + ($quarter + 1) * $quarter_width)}]
    if {$x1 > $x0} {
      set row_area($quarter) [expr {$row_area($quarter) + ($x1 - $x0) * $y_span}]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  if {$y < $strip_y0} continue
  set quarter [quarter_of $x]
  incr cells($quarter)
  if {[$master isSequential]} {
    incr flops($quarter)
  }
  set cell_area($quarter) [expr {$cell_area($quarter) + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# CONGESTION
# Global route of the placed strip with the flow's layer adjustments. Each overflowing gcell edge
# is read back from the report, so that overflow can be counted by quarter and drawn as a map.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set report $build/reports/congestion_[file rootname [file tail $database]].rpt
file delete $report
global_route -allow_congestion -verbose -congestion_report_file $report

# The router writes no report where nothing overflows; the Makefile holds the counts to its own.

set map_columns 40
set map_rows 6
set map_y0 [expr {$strip_y0 - 2 * $partition_halo}]
set column_width [expr {($core_x1 - $core_x0) / $map_columns}]
set row_span [expr {($core_y1 - $map_y0) / $map_rows}]
foreach quarter {0 1 2 3} {
  set edges($quarter) 0
  set overflow($quarter) 0
  set worst($quarter) 0.0
}
set total_edges 0
set total_overflow 0
set worst_usage 0.0
set worst_place ""
set file [open [expr {[file exists $report] ? $report : "/dev/null"}]]
set capacity ""
while {[gets $file line] >= 0} {
  if {[regexp {capacity:(-?[0-9]+) usage:(-?[0-9]+)} $line -> capacity usage]} continue
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
  if {$capacity eq ""} {
    puts "strip_quarters: an overflow box without its capacity in $report"
    exit 1
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set quarter [quarter_of $x]
  set extra [expr {$usage - $capacity}]
  set usage_pct [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 1000.0}]
  incr edges($quarter)
  incr overflow($quarter) $extra
  set worst($quarter) [expr {max($worst($quarter), $usage_pct)}]
  incr total_edges
  incr total_overflow $extra
  if {$usage_pct > $worst_usage} {
    set worst_usage $usage_pct
    set worst_place [format "(%.1f, %.1f) um, usage %d of %d tracks" $x $y $usage $capacity]
  }
  set column [expr {min($map_columns - 1, max(0, int(($x - $core_x0) / $column_width)))}]
  set band [expr {min($map_rows - 1, max(0, int(($y - $map_y0) / $row_span)))}]
  set key $column,$band
  set bin($key) [expr {([info exists bin($key)] ? $bin($key) : 0) + $extra}]
  set capacity ""
}
close $file

# TABLE
puts ""
puts "quarter  x range (um)         cells  flip-flops  cell area (um2)  row area (um2)  util (%)  overflow edges  overflow tracks  worst usage (%)"
foreach quarter {0 1 2 3} {
  set x0 [expr {$core_x0 + $quarter * $quarter_width}]
  set utilization [expr {$row_area($quarter) > 0 ? 100.0 * $cell_area($quarter) / $row_area($quarter) : 0.0}]
  puts [format "%-7d  %7.1f to %7.1f  %6d  %10d  %15.0f  %14.0f  %8.1f  %14d  %15d  %15.0f" $quarter $x0 \
    [expr {$x0 + $quarter_width}] $cells($quarter) $flops($quarter) $cell_area($quarter) $row_area($quarter) \
    $utilization $edges($quarter) $overflow($quarter) $worst($quarter)]
}
puts [format "overflow: %d tracks on %d gcell edges; worst %.0f%% at %s" $total_overflow $total_edges $worst_usage \
  [expr {$worst_place eq "" ? "none" : $worst_place}]]

# MAP
# Overflow tracks by bin, west to east and north to south: . none, 1 to 9 in steps of a ninth of the
# fullest bin. The bottom row lies over the partitions' north edge.
set fullest 0
foreach key [array names bin] {
  set fullest [expr {max($fullest, $bin($key))}]
}
puts [format "congestion map, %d x %d bins of %.0f x %.0f um from y %.1f um, fullest bin %d tracks" \
  $map_columns $map_rows $column_width $row_span $map_y0 $fullest]
for {set band [expr {$map_rows - 1}]} {$band >= 0} {incr band -1} {
  set line ""
  for {set column 0} {$column < $map_columns} {incr column} {
    set value [expr {[info exists bin($column,$band)] ? $bin($column,$band) : 0}]
    append line [expr {$value <= 0 ? "." : min(9, 1 + int(9.0 * ($value - 1) / max(1, $fullest)))}]
  }
  puts "  |$line|"
}
