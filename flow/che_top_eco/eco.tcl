source flow/common.tcl
set ::clock_tree_built 1
read_libraries
read_db $::env(FLOW_START)
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  set start_place([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
set_routing

global_route -start_incremental

# NAMES AND NETS
# Register names are the synthesized netlist's, with brackets escaped as the database keeps them.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc register {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    fail "no register $name"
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

proc output_of {name} {
  pin_net [register $name] Q
}

# eco NAME: the new net eco_NAME, made at its first use
proc eco {name} {
  set net [$::block findNet eco_$name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block eco_$name]
  }
  return $net
}

# Every new cell is an eco_ gate or buffer or a register of the synthesized netlist. Its
# connections are pin and net pairs.
set new_insts {}
proc new_cell {name master connections} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    fail "no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell [db_name $name]]
  if {$inst eq "NULL"} {
    fail "instance $name exists"
  }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$master has no pin $pin"
    }
    $iterm connect $net
  }
  lappend ::new_insts $inst
  return $inst
}

# A gate's instance is eco_gate_NAME, beside its output net eco_NAME, since a netlist cannot
# give a cell and a net one name.
proc gate {name master connections} {
  new_cell eco_gate_$name $master $connections
}

# A start register's pin that moves to a new net, such as a D pin behind a new gate
set moved_pins {}
proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  lappend ::moved_pins [list [$inst getName] $pin [[$iterm getNet] getName] [$net getName]]
  $iterm disconnect
  $iterm connect $net
}

# The new flip-flops are scan flip-flops. Clock, reset and scan enable are joined after
# placement, from the nearest trees, and the scan input when the chain is extended.
set scan_flop sg13g2_sdfrbpq_1
set new_registers {}
proc flop {name domain d} {
  set inst [new_cell $name $::scan_flop [list D $d]]
  lappend ::new_registers [list $inst $domain]
  return $inst
}

# REGISTER PORT DECODE
# A write or read of 0x06 in the first cycle of a request
set request [output_of {u_register_port.request$_DFF_PP0_}]
set ack [output_of {u_register_port.reg_ack$_DFF_PP0_}]
set write [output_of {u_register_port.write$_DFF_PP0_}]
for {set bit 0} {$bit < 8} {incr bit} {
  set address($bit) [output_of "u_register_port.address\[$bit\]\$_DFF_PP0_"]
}

gate address_high sg13g2_nor4_1 [list A $address(4) B $address(5) C $address(6) D $address(7) Y [eco address_high]]
gate address_low sg13g2_nor2_1 [list A $address(0) B $address(3) Y [eco address_low]]
gate request_address sg13g2_and3_1 [list A $address(1) B $address(2) C $request X [eco request_address]]
gate ack_n sg13g2_inv_1 [list A $ack Y [eco ack_n]]
gate enable_access sg13g2_and4_1 [list A [eco address_high] B [eco address_low] C [eco request_address] \
  D [eco ack_n] X [eco enable_access]]
gate enable_write sg13g2_and2_1 [list A [eco enable_access] B $write X [eco enable_write]]
gate enable_read sg13g2_nor2b_1 [list A $write B_N [eco enable_access] Y [eco enable_read]]

# BRANCH_ENABLE
# The flip-flops reset to 0 and hold the complement of the register, since it resets to 0xF.
for {set bit 0} {$bit < 4} {incr bit} {
  set data [output_of "u_register_port.write_data\[$bit\]\$_DFF_PP0_"]
  gate write_data_n$bit sg13g2_inv_1 [list A $data Y [eco write_data_n$bit]]
  set inst [flop "u_register_port.branch_enable\[$bit\]\$_DFFE_PP1P_" clk [eco branch_enable_d$bit]]
  [$inst findITerm Q] connect [eco branch_enable_n$bit]
  gate branch_enable_mux$bit sg13g2_mux2_1 [list A0 [eco branch_enable_n$bit] A1 [eco write_data_n$bit] \
    S [eco enable_write] X [eco branch_enable_d$bit]]
  gate branch_enable$bit sg13g2_inv_1 [list A [eco branch_enable_n$bit] Y [eco branch_enable$bit]]
}

# READ DATA
# A read of 0x06 finds every other term of the read data at 0, so the enable is ORed in.
for {set bit 0} {$bit < 4} {incr bit} {
  set inst [register "u_register_port.reg_rdata\[$bit\]\$_DFFE_PP0P_"]
  set old [pin_net $inst D]
  move_pin $inst D [eco read_data$bit]
  gate read_data$bit sg13g2_a21o_1 [list A1 [eco enable_read] A2 [eco branch_enable$bit] B1 $old X [eco read_data$bit]]
}

# ENABLE OF THE SYMBOL
set symbol_start [output_of {u_input_port.symbol_start$_DFF_PP0_}]
for {set bit 0} {$bit < 4} {incr bit} {
  set inst [flop "u_enable_line.symbol_enable\[$bit\]\$_DFFE_PP0P_" top_clk [eco symbol_enable_d$bit]]
  [$inst findITerm Q] connect [eco line_0_$bit]
  gate symbol_enable_mux$bit sg13g2_mux2_1 [list A0 [eco line_0_$bit] A1 [eco branch_enable$bit] \
    S $symbol_start X [eco symbol_enable_d$bit]]
}

# DELAY LINE
# Stage k of bit b is bit 4k + b of the line. The stages that feed the product stages and the
# combiner keep the names of the module's outputs, as synthesis gives them.
set product_stage 15
set combine_stage 20
for {set stage 0} {$stage <= $combine_stage} {incr stage} {
  for {set bit 0} {$bit < 4} {incr bit} {
    if {$stage == $product_stage + $bit} {
      set name "u_enable_line.product_enable\[$bit\]\$_DFF_PP0_"
    } elseif {$stage == $combine_stage} {
      set name "u_enable_line.combine_enable\[$bit\]\$_DFF_PP0_"
    } else {
      set name "u_enable_line.line\[[expr {4 * $stage + $bit}]\]\$_DFF_PP0_"
    }
    set inst [flop $name top_clk [eco line_${stage}_$bit]]
    [$inst findITerm Q] connect [eco line_[expr {$stage + 1}]_$bit]
  }
}

# PRODUCT STAGES
# first_shift resets to 15 and holds its complement, so a disabled branch loads 0 there.
for {set branch 0} {$branch < 4} {incr branch} {
  set product_enable [eco line_[expr {$product_stage + $branch + 1}]_$branch]
  for {set bit 0} {$bit < 4} {incr bit} {
    set inst [register "u_product$branch.first_shift\[$bit\]\$_DFF_PP1_"]
    set old [pin_net $inst D]
    move_pin $inst D [eco first_shift${branch}_$bit]
    gate first_shift${branch}_$bit sg13g2_and2_1 [list A $old B $product_enable X [eco first_shift${branch}_$bit]]
  }
}

# COMBINER
# DISAGREE needs an enabled branch with a carrier and an enabled branch without one. The first
# term already ANDed in, some branch with a carrier, stays true whenever the new ones are.
set valid_registers {
  {u_out_station0_3.out_bus[70]$_DFF_PP0_}
  {u_out_station1_3.out_bus[70]$_DFF_PP0_}
  {u_out_station2_3.out_bus[70]$_DFF_PP0_}
  {u_product3.product_valid$_DFF_PP0_}
}
for {set branch 0} {$branch < 4} {incr branch} {
  set valid($branch) [output_of [lindex $valid_registers $branch]]
  set combine_enable($branch) [eco line_[expr {$combine_stage + 1}]_$branch]
  gate carrier_or_disabled$branch sg13g2_nand2b_1 [list A_N $valid($branch) B $combine_enable($branch) \
    Y [eco carrier_or_disabled$branch]]
}
gate enabled_carrier01 sg13g2_a22oi_1 [list A1 $valid(0) A2 $combine_enable(0) B1 $valid(1) B2 $combine_enable(1) Y [eco enabled_carrier01_n]]
gate enabled_carrier23 sg13g2_a22oi_1 [list A1 $valid(2) A2 $combine_enable(2) B1 $valid(3) B2 $combine_enable(3) Y [eco enabled_carrier23_n]]
gate enabled_carrier sg13g2_nand2_1 [list A [eco enabled_carrier01_n] B [eco enabled_carrier23_n] Y [eco enabled_carrier]]
gate enabled_missing sg13g2_nand4_1 [list A [eco carrier_or_disabled0] B [eco carrier_or_disabled1] \
  C [eco carrier_or_disabled2] D [eco carrier_or_disabled3] Y [eco enabled_missing]]
set inst [register {u_combiner.disagree$_DFF_PP0_}]
set old [pin_net $inst D]
move_pin $inst D [eco disagree]
gate disagree sg13g2_and3_1 [list A $old B [eco enabled_carrier] C [eco enabled_missing] X [eco disagree]]

# REGISTERS AGAINST SYNTHESIS
# The new registers must be exactly those that synthesis of the patched RTL added.
set synthesized {}
set channel [open $::env(FLOW_ECO_NETLIST)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*sg13g2_\w+\s+\\(\S+)\s} $line -> name] && [string match {*$_DFF*} $name]} {
    dict set synthesized [db_name $name] 1
  }
}
close $channel
set added {}
foreach name [dict keys $synthesized] {
  if {![info exists start_place($name)]} {
    lappend added $name
  }
}
set created {}
foreach item $new_registers {
  lappend created [[lindex $item 0] getName]
}
if {[lsort $added] ne [lsort $created]} {
  fail "new registers differ from synthesis: synthesis [llength $added], ECO [llength $created]"
}
puts "eco: [llength $created] registers, as synthesis added them"

# Every new net has one driver and at least one load.
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]]} continue
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  if {$drivers != 1 || $loads == 0} {
    fail "[$net getName] has $drivers drivers and $loads loads"
  }
}

# Start cells are locked while new ones find legal sites near where they stand.
proc legalize_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[info exists ::start_place([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# PLACEMENT
# Each new cell starts at the mean of its neighbours: the driver of a start net that it reads,
# and every other cell on a new net. Repeated, this spreads each chain of new cells evenly
# between the start cells that it joins.
proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

foreach inst $new_insts {
  set neighbours($inst) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[string match eco_* [$net getName]] || [$other isOutputSignal]} {
        lappend neighbours($inst) $other_inst
      }
    }
  }
}
set is_new {}
foreach inst $new_insts {
  dict set is_new $inst 1
}
set core [$block getCoreArea]
foreach inst $new_insts {
  set position($inst) [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
}
foreach inst [$block getInsts] {
  if {![dict exists $is_new $inst]} {
    set position($inst) [center $inst]
  }
}
for {set round 0} {$round < 400} {incr round} {
  foreach inst $new_insts {
    set x 0.0
    set y 0.0
    foreach other $neighbours($inst) {
      lassign $position($other) other_x other_y
      set x [expr {$x + $other_x}]
      set y [expr {$y + $other_y}]
    }
    set count [llength $neighbours($inst)]
    set position($inst) [list [expr {$x / $count}] [expr {$y / $count}]]
  }
}

foreach inst $new_insts {
  lassign $position($inst) x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {max([$core xMin], min([$core xMax] - $width, int($x - $width / 2)))}]
  set y [expr {max([$core yMin], min([$core yMax] - $height, int($y - $height / 2)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
legalize_new_cells
set displacement 0.0
set worst_displacement 0.0
foreach inst $new_insts {
  lassign $position($inst) x y
  lassign [center $inst] legal_x legal_y
  set distance [expr {(abs($legal_x - $x) + abs($legal_y - $y)) / [$block getDbUnitsPerMicron]}]
  set displacement [expr {$displacement + $distance}]
  set worst_displacement [expr {max($worst_displacement, $distance)}]
}
puts [format "eco: %d new cells legalized, %.1f um moved on average, %.1f um at most" \
  [llength $new_insts] [expr {$displacement / [llength $new_insts]}] $worst_displacement]

# CLOCK, RESET AND SCAN ENABLE
# The new flip-flops get leaves of their own, in groups of up to 8 within 150 um. Each copies the
# cells between the nearest start leaf of its clock and the first net above it with the same edge
# (an inverter pair on the gated clock, a buffer on the free one) and is fed from that net, where
# it has a load to spare, so that its delay matches the start leaves'. Joined to the start leaves
# instead, the new flip-flops made some of them 67 ps later, which cut the hold slack of the scan
# paths into the register port, and left 30 clock pins over the slew limit at the typical corner.
# The clock is told by the root of the tree: the top's clock gate for the gated clock, the clk
# port for the free one. Reset and scan enable come from the nets of the nearest start
# flip-flop whose net has a load to spare, so that no net passes the kit's fanout limit of 8.
set max_loads 8
set leaf_size 8
set leaf_reach [expr {150 * [$block getDbUnitsPerMicron]}]
proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      incr count
    }
  }
  return $count
}

# The net above a leaf with the leaf's edge, and the cells from it down to the leaf
proc same_edge_feed {leaf} {
  set net $leaf
  set cells {}
  set inversions 0
  while {[llength $cells] < 4} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    } elseif {![string match sg13g2_buf_* $master]} {
      return {}
    }
    set cells [linsert $cells 0 $master]
    set net [pin_net $driver A]
    if {$inversions % 2 == 0} {
      return [list $net $cells [center $driver]]
    }
  }
  return {}
}

proc tree_root {net} {
  if {[info exists ::root_of($net)]} {
    return $::root_of($net)
  }
  set root none
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      set root [$inst getName]
    } elseif {[$inst findITerm A] ne "NULL"} {
      set root [tree_root [pin_net $inst A]]
    }
  }
  set ::root_of($net) $root
  return $root
}

set domain_roots {top_clk u_gate_top.u_cell clk clk}
foreach {domain root} $domain_roots {
  set references($domain) {}
  set leaf_drivers($domain) {}
}
foreach inst [$block getInsts] {
  if {[dict exists $is_new $inst] || [[$inst getMaster] getName] ne $scan_flop} continue
  set leaf [pin_net $inst CLK]
  set root [tree_root $leaf]
  foreach {domain domain_root} $domain_roots {
    if {$root ne $domain_root} continue
    lappend references($domain) $inst
    dict set leaf_drivers($domain) $leaf 1
  }
}

foreach item $new_registers {
  lassign $item inst domain
  lassign [center $inst] x y
  foreach pin {RESET_B SCE} {
    set best ""
    foreach reference $references($domain) {
      set net [pin_net $reference $pin]
      if {[loads $net] >= $max_loads} continue
      lassign [center $reference] reference_x reference_y
      set cost [expr {abs($reference_x - $x) + abs($reference_y - $y)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      fail "no $pin net with a load to spare for [$inst getName]"
    }
    [$inst findITerm $pin] connect $best
  }
  lappend unclocked($domain) $inst
}

set leaves 0
foreach domain [array names unclocked] {
  puts "eco: [llength $references($domain)] start flip-flops on $domain"
  set left [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] < [lindex [center $b] 0] ? -1 : 1}}}} $unclocked($domain)]
  while {[llength $left]} {
    set seed [lindex $left 0]
    set group {}
    foreach inst $left {
      if {[llength $group] < $leaf_size && [distance [center $inst] [center $seed]] <= $leaf_reach} {
        lappend group $inst
      }
    }
    foreach inst $group {
      set left [lsearch -all -inline -not -exact $left $inst]
    }
    set x 0.0
    set y 0.0
    foreach inst $group {
      lassign [center $inst] inst_x inst_y
      set x [expr {$x + $inst_x / [llength $group]}]
      set y [expr {$y + $inst_y / [llength $group]}]
    }
    set best ""
    foreach leaf [dict keys $leaf_drivers($domain)] {
      if {![info exists feed_of($leaf)]} {
        set feed_of($leaf) [same_edge_feed $leaf]
      }
      if {![llength $feed_of($leaf)]} continue
      lassign $feed_of($leaf) feed cells place
      if {[loads $feed] >= $max_loads} continue
      set cost [distance $place [list $x $y]]
      if {$best eq "" || $cost < $best_cost} {
        set best $feed
        set best_cells $cells
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      fail "no clock net with a load to spare for a leaf of $domain"
    }
    incr leaves
    set net $best
    set stage 0
    foreach master $best_cells {
      incr stage
      set name clock${leaves}_$stage
      set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
      set cell [new_cell eco_driver_$name $master [list A $net $output [eco $name]]]
      $cell setLocation [expr {int($x)}] [expr {int($y)}]
      $cell setPlacementStatus PLACED
      set net [eco $name]
      $net setSigType CLOCK
    }
    foreach inst $group {
      [$inst findITerm CLK] connect $net
    }
  }
}
legalize_new_cells
puts "eco: $leaves clock leaves for [llength $new_registers] flip-flops"

# SCAN
# The new flip-flops extend the top chain whose last flip-flop lies nearest to them, in order of
# nearest neighbour from there, and the chain's output buffer then reads the last new one.
# The chain's last flip-flop, and the buffer after it on the way to the output port
proc chain_end {buffer} {
  set net [pin_net $buffer A]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::scan_flop} {
        return [list $inst $buffer]
      }
      return [chain_end $inst]
    }
  }
  fail "[$net getName] has no driver"
}

set chain_flops {}
foreach item $new_registers {
  lappend chain_flops [lindex $item 0]
}
set scan_report [open $env(FLOW_START_BUILD)/reports/scan_chains.rpt]
set chains [split [string trim [read $scan_report]] "\n"]
close $scan_report
set best_chain ""
foreach line $chains {
  set out_port [lindex $line 3]
  set buffer [[lindex [[[$block findBTerm $out_port] getNet] getITerms] 0] getInst]
  lassign [chain_end $buffer] last first_buffer
  set here [center $last]
  set path_length 0
  set order {}
  set left $chain_flops
  while {[llength $left]} {
    set nearest [lindex $left 0]
    foreach inst $left {
      if {[distance [center $inst] $here] < [distance [center $nearest] $here]} {
        set nearest $inst
      }
    }
    set path_length [expr {$path_length + [distance [center $nearest] $here]}]
    set here [center $nearest]
    lappend order $nearest
    set left [lsearch -all -inline -not -exact $left $nearest]
  }
  set path_length [expr {$path_length + [distance $here [center $buffer]]}]
  if {$best_chain eq "" || $path_length < $best_length} {
    set best_chain $line
    set best_length $path_length
    set best_order $order
    set best_last $last
    set best_buffer $first_buffer
  }
}
set previous [pin_net $best_last Q]
foreach inst $best_order {
  [$inst findITerm SCD] connect $previous
  set previous [pin_net $inst Q]
}
move_pin $best_buffer A $previous
puts [format "eco: chain %s extended by %d flip-flops after %s, %.0f um of scan path" [lindex $best_chain 1] \
  [llength $best_order] [$best_last getName] [expr {$best_length / [$block getDbUnitsPerMicron]}]]

file mkdir $build/reports
set scan_report [open $build/reports/scan_chains.rpt w]
foreach line $chains {
  if {$line eq $best_chain} {
    set line [lreplace $line 4 4 [expr {[lindex $line 4] + [llength $best_order]}]]
  }
  puts $scan_report $line
}
close $scan_report

# LONG HOPS
# Past the product stage of branch 0 its enable bit still crosses the strip to the combiner in
# five stages, about 700 um each, which put 333 fF on a flip-flop's output against the limit of
# 300. A new net that spans over 400 um gets a buffer at its middle.
set long_hop 400
set hop_buffer sg13g2_buf_2
set hops 0
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
  set x_min 1e12
  set x_max -1e12
  set y_min 1e12
  set y_max -1e12
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set span [expr {($x_max - $x_min + $y_max - $y_min) / [$block getDbUnitsPerMicron]}]
  if {$span <= $long_hop} continue
  set middle [list [expr {($x_min + $x_max) / 2.0 / [$block getDbUnitsPerMicron]}] \
    [expr {($y_min + $y_max) / 2.0 / [$block getDbUnitsPerMicron]}]]
  set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell $hop_buffer -location $middle \
    -buffer_name eco_buffer_hop -net_name eco_hop]
  lappend new_insts [sta::sta_to_db_inst $buffer]
  incr hops
}
legalize_new_cells
puts "eco: $hops buffers on new nets over $long_hop um"

# SUPPLIES
global_connect
check_supplies

# TIMING OF THE CHANGE
# The change's own ends: both inputs of every new flip-flop, and the D pins that moved behind a
# new gate. Those under the hold margin get a delay cell in front, on the global routes and again
# on the extracted wires after detailed routing.
set eco_pins {}
foreach item $new_registers {
  set name [[lindex $item 0] getName]
  lappend eco_pins "$name/D" "$name/SCD"
}
foreach item $moved_pins {
  lassign $item name pin
  if {$pin eq "D"} {
    lappend eco_pins "$name/$pin"
  }
}

proc eco_slack {kind} {
  set worst 1e9
  foreach name $::eco_pins {
    set worst [expr {min($worst, [get_property [get_pins $name] slack_$kind])}]
  }
  return $worst
}

proc hold_round {} {
  set late {}
  foreach name $::eco_pins {
    if {[get_property [get_pins $name] slack_min] < $::hold_margin} {
      lappend late $name
    }
  }
  if {![llength $late]} {
    return 0
  }
  global_route -start_incremental
  foreach name $late {
    set buffer [insert_buffer -buffer_cell $::hold_cell -load_pins [get_pins $name] -buffer_name eco_buffer_hold -net_name eco_hold]
    lappend ::new_insts [sta::sta_to_db_inst $buffer]
  }
  legalize_new_cells
  global_route -end_incremental
  return [llength $late]
}


set hold_cell sg13g2_dlygate4sd3_1
global_route -end_incremental
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  puts [format "eco: global routes, round %d: change's setup %.3f ns, hold %.3f ns; design's %.3f and %.3f ns" \
    $round [eco_slack max] [eco_slack min] [worst_slack -max] [worst_slack -min]]
  set added [hold_round]
  puts "eco: $added delay cells for hold"
  if {!$added} break
}

# DETAILED ROUTE
detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
  -output_drc $build/reports/eco_drc.rpt -verbose 1
extracted_wires eco_routed
puts [format "eco: extracted, change's setup %.3f ns, hold %.3f ns; design's %.3f and %.3f ns" \
  [eco_slack max] [eco_slack min] [worst_slack -max] [worst_slack -min]]
if {[eco_slack min] < $hold_margin} {
  set added [hold_round]
  puts "eco: $added delay cells for hold on extracted wires"
  detailed_route -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $build/reports/eco_drc.rpt -verbose 1
  extracted_wires eco_routed
}
check_antennas -report_file $build/reports/eco_antennas.rpt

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
set removed [expr {[array size start_place] + [llength $new_insts] - [llength [$block getInsts]]}]
set report [open $build/reports/eco.rpt w]
puts $report "start_cells [array size start_place]"
puts $report "cells_added [llength $new_insts]"
puts $report "registers_added [llength $new_registers]"
puts $report "start_cells_moved $moved"
puts $report "start_cells_removed $removed"
puts $report "start_cells_resized $resized"
puts $report "pins_moved [llength $moved_pins]"
puts $report "scan_chain [lindex $best_chain 1] [lindex $best_chain 4] [expr {[lindex $best_chain 4] + [llength $best_order]}]"
puts $report [format "setup_ns %.3f" [worst_slack -max]]
puts $report [format "hold_ns %.3f" [worst_slack -min]]
puts $report [format "change_setup_ns %.3f" [eco_slack max]]
puts $report [format "change_hold_ns %.3f" [eco_slack min]]
close $report
report_checks -path_delay min -group_path_count 5 -digits 3 > $build/reports/eco_hold.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $build/reports/eco_setup.rpt
puts "eco: [llength $new_insts] cells added, $moved start cells moved, $removed removed, $resized resized"
if {$moved || $removed} {
  fail "start cells moved or removed"
}

save_stage eco
