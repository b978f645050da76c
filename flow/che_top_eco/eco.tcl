source flow/common.tcl
source flow/che_top_eco/settings.tcl
set ::clock_tree_built 1
read_libraries
read_db $::env(FLOW_START)
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# START
foreach inst [$block getInsts] {
  set start_place([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# NAMES AND NETS
# Register names are the synthesized netlist's, with brackets escaped as the database keeps them.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc instance {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is on no net"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# A net whose wires stay on the layers that the change may draw can be routed anew without
# touching the held masks. A via counts by its upper layer.
proc stays_low {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 1
  }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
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
    if {$layer ni $::eco_route_layers} {
      return 0
    }
  }
  return 1
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc mean_place {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [center $inst] inst_x inst_y
    set x [expr {$x + $inst_x / [llength $insts]}]
    set y [expr {$y + $inst_y / [llength $insts]}]
  }
  list $x $y
}

# Every net whose pins change is rerouted, and listed for the record.
set touched {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[[$inst getMaster] getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# eco NAME: the new net eco_NAME, made at its first use
proc eco {name} {
  set net [$::block findNet eco_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block eco_$name]
  }
  return $net
}

# BUFFER TREES
# A signal that feeds more than eight pins reaches them through a tree of buffers. A new load is
# put on the net of that tree nearest to it that has a load to spare, so that no net passes the
# kit's fanout limit of 8.
proc tree_root {net} {
  while 1 {
    set iterm [driver $net]
    if {$iterm eq ""} {
      return $net
    }
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [pin_net $inst A]
  }
}

proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [pin_net $inst X]
        lappend nets $output
        lappend queue $output
      }
    }
  }
  return $nets
}

proc driver_place {net} {
  set iterm [driver $net]
  if {$iterm eq ""} {
    fail "[$net getName] has no driver in the core"
  }
  center [$iterm getInst]
}

# The net of the tree of NET that can take COUNT more loads, NET itself where it can, else the
# one whose driver is nearest to PLACE
proc tap {net count place} {
  if {[loads $net] + $count <= $::max_loads && [stays_low $net]} {
    return $net
  }
  set best ""
  foreach candidate [tree_nets [tree_root $net]] {
    if {[loads $candidate] + $count > $::max_loads || [driver $candidate] eq "" || ![stays_low $candidate]} continue
    set cost [distance [driver_place $candidate] $place]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    fail "no net of the tree of [$net getName] below Via4 takes $count more loads"
  }
  return $best
}

# SPARES
# Each used spare is the unused one of its master nearest to where its function sits.
set spare_masters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName]]} {
    dict lappend spare_masters [[$inst getMaster] getName] $inst
  }
}
set used {}
proc take_spare {master place use} {
  set best ""
  foreach inst [dict get $::spare_masters $master] {
    if {[dict exists $::used [$inst getName]]} continue
    set cost [distance [center $inst] $place]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    fail "no unused spare $master left"
  }
  dict set ::used [$best getName] [list $best $use]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} && ![$iterm isOutputSignal]} {
      touch $net
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      $iterm disconnect
      $net setDoNotTouch $held
    }
  }
  return $best
}

# REGISTER PORT
set phase [instance {u_register_port.symbol_phase[0]$_DFFE_PP0P_}]
set read_data(3) [instance {u_register_port.reg_rdata[3]$_DFFE_PP0P_}]
set read_data(4) [instance {u_register_port.reg_rdata[4]$_DFFE_PP0P_}]
set port_place [mean_place [list $phase $read_data(3) $read_data(4)]]

# The symbol start strobe is the west port's register, which also loads the phase and mode.
set strobe_register [instance {u_input_port.symbol_start$_DFF_PP0_}]
set strobe [pin_net $strobe_register Q]

# The read register's load strobe and the SYMBOL address select come from the register port's
# own decode. Synthesis gives them no names, so flow/che_top_eco/decode_nets.py finds each in the
# start netlist by its function of the port registers.
source $build/decode.tcl
proc decode_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [driver $net] eq ""} {
    fail "no driven net $name in the start"
  }
  return $net
}
set read_strobe_n [decode_net $read_strobe_n_net]
set symbol_select [decode_net $symbol_select_net]
puts "eco: read strobe (inverted) [$read_strobe_n getName], SYMBOL select [$symbol_select getName]"

# COUNT REGISTERS
set count(0) [take_spare $scan_flop $port_place "register symbol_count\[0\]"]
set count_place [center $count(0)]
set count(1) [take_spare $scan_flop $count_place "register symbol_count\[1\]"]
# Sign-off's comparison with the RTL pairs registers by name, so the two flip-flops take the names
# that synthesis of the patched RTL gives the count register. The list of used spares records
# each rename (finding MO-3).
set channel [open $::env(FLOW_ECO_NETLIST)]
set synthesized [read $channel]
close $channel
set cluster [lindex [regexp -inline {^spare_[0-9]+_} [$count(0) getName]] 0]
foreach bit {0 1} {
  set pattern [string map [list BIT $bit] {^\s*sg13g2_\w+\s+\\(u_register_port\.symbol_count\[BIT\]\$\S+)\s}]
  set names [regexp -all -inline -line $pattern $synthesized]
  if {[llength $names] != 2} {
    fail "synthesis of the patched RTL has [expr {[llength $names] / 2}] registers of symbol_count\[$bit\]"
  }
  $count($bit) rename [db_name [lindex $names 1]]
}
puts "eco: count registers [$count(0) getName] and [$count(1) getName]"

set count_q(0) [eco count0]
set count_q(1) [eco count1]
set count_qn(1) [eco count1_n]
connect $count(0) Q $count_q(0)
connect $count(1) Q $count_q(1)
connect $count(1) Q_N $count_qn(1)

# bit 0 toggles on the strobe
set strobe_net [tap $strobe 2 $count_place]
set toggle [take_spare sg13g2_xor2_1 $count_place "gate count0 next"]
connect $toggle A $count_q(0)
connect $toggle B $strobe_net
connect $toggle X [eco count0_d]
connect $count(0) D [eco count0_d]

# bit 1 toggles on the strobe and bit 0
set carry [take_spare sg13g2_nand2_1 $count_place "gate count1 carry"]
connect $carry A $strobe_net
connect $carry B $count_q(0)
connect $carry Y [eco carry_n]
set carry_inverter [take_spare sg13g2_inv_1 $count_place "gate count1 carry"]
connect $carry_inverter A [eco carry_n]
connect $carry_inverter Y [eco carry]
set count_mux [take_spare sg13g2_mux2_1 $count_place "gate count1 next"]
connect $count_mux A0 $count_q(1)
connect $count_mux A1 $count_qn(1)
connect $count_mux S [eco carry]
connect $count_mux X [eco count1_d]
connect $count(1) D [eco count1_d]

# READ DATA
# D of bits 3 and 4 is ORed with the count bit in the cycle in which a read of SYMBOL loads the
# register. An address select alone would OR later counts into a value held while reg_ack is
# high.
set read_place [mean_place [list $read_data(3) $read_data(4)]]
set select_inverter [take_spare sg13g2_inv_1 $read_place "gate SYMBOL select"]
connect $select_inverter A [tap $symbol_select 1 $read_place]
connect $select_inverter Y [eco symbol_select_n]
set select_gate [take_spare sg13g2_nor2_1 $read_place "gate SYMBOL read"]
connect $select_gate A [tap $read_strobe_n 1 $read_place]
connect $select_gate B [eco symbol_select_n]
connect $select_gate Y [eco symbol_read]
set moved_pins {}
foreach bit {3 4} count_bit {0 1} {
  set register $read_data($bit)
  set old [pin_net $register D]
  set term [take_spare sg13g2_a21oi_1 [center $register] "gate read data $bit"]
  connect $term A1 $count_q($count_bit)
  connect $term A2 [eco symbol_read]
  connect $term B1 $old
  connect $term Y [eco read_data${bit}_n]
  set inverter [take_spare sg13g2_inv_1 [center $register] "gate read data $bit"]
  connect $inverter A [eco read_data${bit}_n]
  connect $inverter Y [eco read_data$bit]
  connect $register D [eco read_data$bit]
  lappend moved_pins "[$register getName]/D [$old getName] eco_read_data$bit"
}

# CLOCK
# The count registers must see every symbol start, also while the clock gates are closed, so
# they take the register port's ungated clock. They get a leaf of their own through the spare
# buffer of their cluster, fed from the net above the nearest ungated leaf buffer. Joined to an
# existing leaf they would make it later and cut its hold slack.
# The root of a clock net, through the tree's buffers and inverters: the port or the clock gate
# that it comes from, and the number of inversions on the way.
proc clock_root {net} {
  set inversions 0
  while 1 {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inversions]
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      return [list none $inversions]
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      return [list [$inst getName] $inversions]
    }
    set net [pin_net $inst A]
  }
}

set phase_clock [pin_net $phase CLK]
lassign [clock_root $phase_clock] root inversions
if {$root ne "clk" || $inversions % 2} {
  fail "the SYMBOL phase register is clocked from $root, not from the ungated clock port"
}
set leaf_buffer [$block findInst ${cluster}buf4]
if {$leaf_buffer eq "NULL" || [dict exists $used [$leaf_buffer getName]]} {
  fail "no unused buf_4 in cluster ${cluster}"
}
set leaf_buffer [take_spare sg13g2_buf_4 [center $leaf_buffer] "clock leaf"]
set best ""
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm X] getNet]
  if {$leaf eq "NULL" || [clock_root $leaf] ne {clk 0}} continue
  set feed [pin_net $inst A]
  if {[loads $feed] >= $max_loads || ![stays_low $feed]} continue
  set cost [distance [center $inst] [center $leaf_buffer]]
  if {$best eq "" || $cost < $best_cost} {
    set best $feed
    set best_leaf $inst
    set best_cost $cost
  }
}
if {$best eq ""} {
  fail "no ungated clock net with a load to spare"
}
connect $leaf_buffer A $best
connect $leaf_buffer X [eco clock_leaf]
[eco clock_leaf] setSigType CLOCK
connect $count(0) CLK [eco clock_leaf]
connect $count(1) CLK [eco clock_leaf]
puts [format "eco: clock leaf from %s, beside %s, %.0f um away" [$best getName] [$best_leaf getName] [expr {$best_cost / $dbu}]]

# RESET AND SCAN ENABLE
# Both come from the trees of the SYMBOL phase register's own nets, whose reset ignores the same
# edges after reset. A tie net would hold the count out of reset, or in it, for good.
foreach pin {RESET_B SCE} {
  set net [pin_net $phase $pin]
  set root [tree_root $net]
  set root_driver [driver $root]
  if {$root_driver eq "" && ![llength [$root getBTerms]]} {
    fail "the $pin net of the SYMBOL phase register has no driver"
  }
  if {$root_driver ne "" && [string match sg13g2_tie* [[[$root_driver getInst] getMaster] getName]]} {
    fail "the $pin net of the SYMBOL phase register is a tie net"
  }
  set source [tap $net 2 $count_place]
  connect $count(0) $pin $source
  connect $count(1) $pin $source
  puts "eco: $pin from [$source getName], in the tree of [$root getName]"
}

# SCAN
# The count registers join the nearest of the top's chains after its last flip-flop, nearer one
# first, so that the repair buffers and the output buffer that carry the chain to its port keep
# their wires.
proc chain_end {port} {
  set net [[$::block findBTerm $port] getNet]
  set next [[driver $net] getInst]
  while 1 {
    set net [pin_net $next A]
    set iterm [driver $net]
    if {$iterm eq ""} {
      fail "$port is not driven by a scan flip-flop"
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
      return [list $inst $next]
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      fail "$port is driven through [$inst getName], not a buffer"
    }
    set next $inst
  }
}

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain] && $chain >= $scan_first_port} {
    lappend chains $chain
  }
}
set best ""
foreach chain [lsort -integer $chains] {
  lassign [chain_end "scan_out\[$chain\]"] last next
  set here [center $last]
  if {[distance [center $count(0)] $here] <= [distance [center $count(1)] $here]} {
    set order [list $count(0) $count(1)]
  } else {
    set order [list $count(1) $count(0)]
  }
  set length [expr {[distance $here [center [lindex $order 0]]] + [distance [center [lindex $order 0]] [center [lindex $order 1]]] \
    + [distance [center [lindex $order 1]] [center $next]] - [distance $here [center $next]]}]
  if {$best eq "" || $length < $best_length} {
    set best $chain
    set best_length $length
    set best_order $order
    set best_last $last
    set best_next $next
  }
}
set previous [pin_net $best_last Q]
foreach inst $best_order {
  connect $inst SCD $previous
  set previous [pin_net $inst Q]
}
connect $best_next A $previous
puts [format "eco: chain %d extended after %s, ahead of %s, %.0f um more scan path" $best [$best_last getName] \
  [$best_next getName] [expr {$best_length / $dbu}]]

set report [open $::env(FLOW_START_BUILD)/reports/scan_chains.rpt]
set chain_lines [split [string trim [read $report]] "\n"]
close $report
set report [open $build/reports/scan_chains.rpt w]
foreach line $chain_lines {
  if {[lindex $line 3] eq "scan_out\[$best\]"} {
    set line [lreplace $line 4 4 [expr {[lindex $line 4] + 2}]]
  }
  puts $report $line
}
close $report

# CHECKS OF THE CHANGE
# Every touched net has one driver and, for a net that the change made, a load; none passes the
# fanout limit, and no used spare keeps an input on a tie cell.
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers + [llength [$net getBTerms]] != 1} {
    fail "$name has $drivers drivers"
  }
  if {[loads $net] > $max_loads} {
    fail "$name has [loads $net] loads, over the limit of $max_loads"
  }
  if {[string match eco_* $name] && ![loads $net]} {
    fail "$name has no load"
  }
}
foreach name [dict keys $used] {
  set inst [lindex [dict get $used $name] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "$name/[[$iterm getMTerm] getName] is open"
    }
    set source [driver $net]
    if {$source ne "" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
      fail "$name/[[$iterm getMTerm] getName] is still on a tie"
    }
  }
}

foreach name [dict keys $touched] {
  if {![stays_low [dict get $touched $name]]} {
    fail "$name has wires at Via4 or above, which the change must not touch"
  }
}

# USED SPARES
set list [open $build/spares_used.tsv w]
puts $list "# Spare cells that release 1.3 uses, written by flow/che_top_eco/eco.tcl"
puts $list "# instance master name use"
foreach name [lsort -dictionary [dict keys $used]] {
  lassign [dict get $used $name] inst use
  puts $list [format "%-20s %-18s %-20s %s" $name [[$inst getMaster] getName] [$inst getName] $use]
}
close $list
puts "eco: [dict size $used] spares used, [dict size $touched] nets touched"

# WIRES
# The touched nets lose their wires, and are routed by flow/che_top_eco/route.tcl with every other
# wire held.
foreach name [dict keys $touched] {
  set wire [[dict get $touched $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set list [open $build/nets_touched.txt w]
puts $list [join [lsort [dict keys $touched]] "\n"]
close $list

# RECORD
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_place($name)]} continue
  lassign $start_place($name) location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set added [expr {[llength [$block getInsts]] - [array size start_place]}]
set report [open $build/reports/eco.rpt w]
puts $report "start_cells [array size start_place]"
puts $report "spares_used [dict size $used]"
puts $report "nets_touched [dict size $touched]"
puts $report "cells_added $added"
puts $report "cells_moved $moved"
puts $report "cells_resized $resized"
puts $report "scan_chain $best"
foreach pin $moved_pins {
  puts $report "pin_moved $pin"
}
foreach name [lsort [dict keys $touched]] {
  puts $report "net_touched $name"
}
close $report
if {$added || $moved || $resized} {
  fail "$added cells added, $moved moved, $resized resized"
}

write_db $build/eco.odb
write_def $build/eco.def
