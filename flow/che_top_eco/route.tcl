source flow/common.tcl
source flow/che_top_eco/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $build/eco.def
set block [ord::get_db_block]

set channel [open $build/nets_touched.txt]
set touched {}
foreach name [split [string trim [read $channel]] "\n"] {
  dict set touched $name 1
}
close $channel

# FREED WIRES
# Wires of other nets on Metal1 and Metal2 over a used spare can shut in its pins, which were
# open in 1.2 and so had no access kept. Such nets are routed anew with the touched ones, as long
# as they stay below Via4, whose mask is held.
set used_boxes {}
set channel [open $build/spares_used.tsv]
foreach line [split [read $channel] "\n"] {
  if {[string match #* $line] || [llength $line] < 3} continue
  set box [[$block findInst [lindex $line 2]] getBBox]
  lappend used_boxes [list [expr {[$box xMin] - $pin_access_margin}] [expr {[$box yMin] - $pin_access_margin}] \
    [expr {[$box xMax] + $pin_access_margin}] [expr {[$box yMax] + $pin_access_margin}]]
}
close $channel
set shape [odb::dbShape]
set freed {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  set over 0
  set high 0
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni $eco_route_layers} {
      set high 1
    }
    if {$layer ni {Metal1 Metal2}} continue
    foreach box $used_boxes {
      lassign $box x1 y1 x2 y2
      if {[$shape xMax] > $x1 && [$shape xMin] < $x2 && [$shape yMax] > $y1 && [$shape yMin] < $y2} {
        set over 1
      }
    }
  }
  if {$over && !$high} {
    dict set freed [$net getName] 1
    dict set touched [$net getName] 1
    odb::dbWire_destroy [$net getWire]
  } elseif {$over} {
    puts "eco: [$net getName] passes over a used spare, but reaches Via4 or above, and is held"
  }
}
puts "eco: [dict size $freed] nets over the used spares routed anew: [dict keys $freed]"
set channel [open $build/nets_routed.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel

# HELD WIRES
# Every wire but those of the touched nets is held: each such net becomes special, with its
# shapes as special wires, which the router keeps clear of and never moves.
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held, $shapes shapes"

# ROUTE
set_routing_layers -signal $min_signal_layer-$eco_max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $eco_max_layer \
  -output_drc $build/reports/eco_drc.rpt -verbose 1
# Only the routed nets are taken from this session, so the held ones go back to plain nets
# without wires before the DEF is written. Some of their shapes are patches that a DEF path of
# special wiring cannot hold.
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  $net destroySWires
  $net clearSpecial
}
write_def $build/eco_routes.def
