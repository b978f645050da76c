source flow/common.tcl
set stage $::env(FLOW_CHECK_STAGE)
set database [expr {[info exists ::env(FLOW_CHECK_DB)] ? $::env(FLOW_CHECK_DB) : "$build/$stage.odb"}]
read_libraries
read_db $database

set block [ord::get_db_block]
set failures 0
proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}
proc um {dbu} { ord::dbu_to_microns $dbu }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set macros [lsort -dictionary [lmap inst [$block getInsts] {if {[[$inst getMaster] isBlock]} {$inst getName} else continue}]]
set halo [expr {$level eq "che_branch" ? $macro_halo : $partition_halo}]

# ROUTING LAYERS
# The settings may not exceed the top layer that the locked limits give.
set limits [open signoff/$level.limits.toml]
regexp {\ntop_layer\s*=\s*"([^"]+)"} [read $limits] -> limit_layer
close $limits
set tech [[ord::get_db] getTech]
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
set setting_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
check routing_layers [expr {$setting_level <= $limit_level}] "signals up to $max_signal_layer, limit $limit_layer"
set highest 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set highest [expr {max($highest, [[$shape getTechLayer] getRoutingLevel])}]
    }
  }
}
check pin_layers [expr {$highest <= $limit_level}] "highest signal pin layer level $highest, limit $limit_level"

# MACROS
set legal 1
set detail {}
foreach name $macros {
  set box [[$block findInst $name] getBBox]
  lassign [box_um $box] x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    set legal 0
    lappend detail "$name outside the core"
  }
  foreach other $macros {
    if {$other eq $name} continue
    lassign [box_um [[$block findInst $other] getBBox]] ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      set legal 0
      lappend detail "$name overlaps $other"
    }
  }
  if {[[$block findInst $name] getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set legal 0
    lappend detail "$name is not fixed"
  }
}
check macros_legal $legal [expr {$legal ? "[llength $macros] macros inside the core, apart and fixed" : [join $detail ", "]}]

if {$level eq "che_branch"} {
  # A on top, mirrored; B below it, R0; C at the bottom, mirrored; all on the west edge
  lassign $macros bank_a bank_b bank_c
  set orients [lmap name $macros {[$block findInst $name] getOrient}]
  check macro_orientation [expr {$orients eq {MX R0 MX}}] "A B C oriented $orients, expected MX R0 MX"
  set ys [lmap name $macros {um [[[$block findInst $name] getBBox] yMin]}]
  set xs [lmap name $macros {um [[[$block findInst $name] getBBox] xMin]}]
  set west [expr {max([lindex $xs 0], [lindex $xs 1], [lindex $xs 2]) - $core_x0 < 1.0}]
  check macro_stack [expr {[lindex $ys 0] > [lindex $ys 1] && [lindex $ys 1] > [lindex $ys 2] && $west}] \
    "A B C at y $ys, x $xs"
  set aspect [expr {($die_y1 - $die_y0) / ($die_x1 - $die_x0)}]
  check aspect [expr {abs($aspect - $aspect_ratio) <= 0.1}] "height over width [format %.3f $aspect], target $aspect_ratio"
} else {
  # partitions west to east in name order along the south edge, R0, channels no wider than 30 um
  set xs [lmap name $macros {um [[[$block findInst $name] getBBox] xMin]}]
  set orients [lmap name $macros {[$block findInst $name] getOrient}]
  check macro_orientation [expr {[lsort -unique $orients] eq "R0"}] "partitions oriented $orients"
  set ordered [expr {$xs eq [lsort -real $xs]}]
  set south [expr {[lsort -unique [lmap name $macros {um [[[$block findInst $name] getBBox] yMin]}]] == $core_y0}]
  check macro_row [expr {$ordered && $south}] "partitions at x $xs along the south edge"
  set widest 0.0
  for {set i 1} {$i < [llength $macros]} {incr i} {
    set gap [expr {[um [[[$block findInst [lindex $macros $i]] getBBox] xMin]] - [um [[[$block findInst [lindex $macros [expr {$i - 1}]]] getBBox] xMax]]}]
    set widest [expr {max($widest, $gap)}]
  }
  check channels [expr {$widest <= 30.0}] "widest channel [format %.1f $widest] um, limit 30 um"
}

# KEEP-OUT
# No row comes within the halo of a macro; once cells are legal, no cell does either.
set intruders 0
set boxes [lmap row [$block getRows] {box_um [$row getBBox]}]
if {$stage eq "place"} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      lappend boxes [box_um [$inst getBBox]]
    }
  }
}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  foreach name $macros {
    lassign [box_um [[$block findInst $name] getBBox]] mx0 my0 mx1 my1
    if {$x0 < $mx1 + $halo - 0.01 && $mx0 - $halo + 0.01 < $x1 && $y0 < $my1 + $halo - 0.01 && $my0 - $halo + 0.01 < $y1} {
      incr intruders
      break
    }
  }
}
check keep_out [expr {$intruders == 0}] "$intruders rows or cells within $halo um of a macro"

# UTILIZATION
# Standard cells with the hold cells still to come, over the core less the macros and halos.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set free_area 0.0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  set free_area [expr {$free_area + ($x1 - $x0) * ($y1 - $y0)}]
}
set allowance 0.0
if {$level eq "che_branch"} {
  set hold_master [[ord::get_db] findMaster $hold_cell]
  set allowance [expr {$hold_cells * [um [$hold_master getWidth]] * [um [$hold_master getHeight]]}]
}
# The target is the starting utilization, so it binds only before placement's repairs.
set start [expr {($cell_area + $allowance) / $free_area}]
set figure "[format %.1f [expr {100 * $start}]]% of [format %.0f $free_area] um2 in rows, target [format %.0f [expr {100 * $utilization}]]% +-3"
if {$stage in {floorplan macros pins grid scan_swap global_place scan_stitch}} {
  check utilization [expr {abs($start - $utilization) <= 0.03}] $figure
} else {
  puts "NOTE utilization after repairs: $figure"
}

# PINS
set misplaced {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set pins [$term getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$shape getTechLayer] getName]
  lassign [box_um $shape] x0 y0 x1 y1
  set side [expr {$y1 >= $die_y1 - 0.01 ? "north" : $y0 <= $die_y0 + 0.01 ? "south" : $x0 <= $die_x0 + 0.01 ? "west" : "east"}]
  if {$level eq "che_branch"} {
    set want_side north
    set want_layers [list $pin_layer]
  } elseif {[string match fft* $name]} {
    set want_side west
    set want_layers {Metal3 Metal5}
  } elseif {[string match cmb* $name]} {
    set want_side east
    set want_layers {Metal3 Metal5}
  } else {
    set want_side north
    set want_layers {Metal4}
  }
  if {$side ne $want_side || $layer ni $want_layers} {
    lappend misplaced "$name on $side $layer"
  }
  if {$level eq "che_top" && $side in {west east}} {
    set strip_bottom [expr {$core_y0 + [um [[[$block findInst [lindex $macros 0]] getMaster] getHeight]] + $partition_halo}]
    if {$y0 < $strip_bottom} {
      lappend misplaced "$name below the strip"
    }
  }
}
check pins [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "every signal pin on its edge and layer"}]

# SCAN CHAINS
# Each chain is traced from its scan_in port through SCD and Q to its scan_out port, across the
# buffers, delay cells and inverter pairs that repairs put in. At the top, the wire from the east
# end to a scan output on the north edge takes a buffer every 200 um.
proc follow {net want {inverted 0} {depth 0}} {
  if {$depth > 40} {
    return ""
  }
  if {!$inverted} {
    if {$want eq $net} {
      return $net
    }
    if {$want eq "flop"} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return [$iterm getInst]
        }
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
      set found [follow [[$inst findITerm X] getNet] $want $inverted [expr {$depth + 1}]]
    } elseif {[string match sg13g2_inv_* $master]} {
      set found [follow [[$inst findITerm Y] getNet] $want [expr {!$inverted}] [expr {$depth + 1}]]
    } else {
      continue
    }
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}
proc sink_flop {net} { follow $net flop }
# A chain's last flip-flop may also drive an output port, so the scan output's own net is sought.
proc reaches {net target} { expr {[follow $net $target] ne ""} }

# A spare that a fix has taken into use is named in the list of FLOW_CHECK_SPARES_USED, by the
# database's name, and is a scan flip-flop like any other. The list is read by the spare check's
# reader.
set used_list [expr {[info exists ::env(FLOW_CHECK_SPARES_USED)] ? $::env(FLOW_CHECK_SPARES_USED) : ""}]
set used {}
set list_error ""
if {$used_list ne ""} {
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  if {[catch {exec $python checks/spare_cells.py --show-used $used_list} listed]} {
    set list_error [lindex [split $listed "\n"] 0]
    set listed ""
  }
  foreach line [split $listed "\n"] {
    lassign [regexp -all -inline {\S+} $line] instance master name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set list_error "$name, listed as used, is not in the design"
      break
    }
    if {[[$inst getMaster] getName] ne $master} {
      set list_error "$name is a [[$inst getMaster] getName], listed as $master"
      break
    }
    dict set used $name $instance
  }
}

set chained 0
set chained_spares 0
set chained_unlisted {}
set on_chain {}
set broken {}
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set index [expr {$scan_first_port + $chain}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set flop [expr {$net eq "NULL" ? "" : [sink_flop $net]}]
  while {$flop ne ""} {
    incr length
    if {[dict exists $used [$flop getName]]} {
      dict set on_chain [$flop getName] 1
    } elseif {[string match spare_* [$flop getName]]} {
      incr chained_spares
      lappend chained_unlisted [$flop getName]
    }
    set last $flop
    set net [[$flop findITerm Q] getNet]
    set flop [sink_flop $net]
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  if {$length == 0 || ![reaches $net [$out getNet]]} {
    lappend broken "chain $index"
  } else {
    lappend ends [$last getName]
  }
  incr chained $length
}
# Spare flip-flops have their scan inputs tied and stay off the chains until a fix uses them, so
# an unused spare is left out of the count by name. One that a fix has chained counts. With a list
# of used spares, a listed flip-flop must be on a chain and a chained spare must be listed.
set scan_flops $chained_spares
set spare_flops 0
set used_flops 0
set off_chain {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {[dict exists $used [$inst getName]]} {
    incr used_flops
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} {
      lappend off_chain [$inst getName]
    }
  } elseif {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
set unused_spares [expr {$spare_flops - $chained_spares}]
set detail "$scan_chains chains from port $scan_first_port hold $chained of $scan_flops scan flip-flops"
set ok [expr {![llength $broken] && $chained == $scan_flops}]
if {$used_list ne ""} {
  append detail ", $used_flops used spares counted"
  if {[llength $off_chain]} {
    append detail ", used spares off the chains: [join $off_chain " "]"
  }
  if {[llength $chained_unlisted]} {
    set ok 0
    append detail ", chained spares not listed as used: [join $chained_unlisted " "]"
  }
}
append detail ", $unused_spares unused spares left out"
if {[llength $broken]} {
  append detail ", broken: $broken"
}
if {$list_error ne ""} {
  set ok 0
  set detail "used spares not read, $list_error"
}
check scan_chains $ok $detail
set synchronizer_ends [lmap name $ends {if {[string match *sync* $name]} {set name} else continue}]
check chain_ends [expr {![llength $synchronizer_ends]}] "no chain ends on a synchronizer ($ends)"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
