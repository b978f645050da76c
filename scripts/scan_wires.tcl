source flow/common.tcl
set stage $::env(FLOW_CHECK_STAGE)
read_libraries
read_db $build/$stage.odb
set block [ord::get_db_block]

# CHAIN TRACE
# From each scan_in port through SCD and Q to its scan_out port, across the buffers, delay cells
# and inverters that repairs put in
proc follow {net want {depth 0}} {
  if {$depth > 40} {
    return ""
  }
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
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
      set output X
    } elseif {[string match sg13g2_inv_* $master]} {
      set output Y
    } else {
      continue
    }
    set found [follow [[$inst findITerm $output] getNet] $want [expr {$depth + 1}]]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}
proc port_point {term} {
  set box [$term getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc hop {a b} {
  ord::dbu_to_microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# PATH LENGTHS
# The scan path of a chain is the sum of Manhattan hops from port to flip-flop, flip-flop to
# flip-flop and on to the output port. The output port's driver is reported with its wire.
set failed 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set index [expr {$scan_first_port + $chain}]
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set point [port_point $in_term]
  set flop [follow [$in_term getNet] flop]
  set flops 0
  set path 0.0
  set longest 0.0
  while {$flop ne ""} {
    incr flops
    set next [pin_point [$flop findITerm SCD]]
    set length [hop $point $next]
    set path [expr {$path + $length}]
    set longest [expr {max($longest, $length)}]
    set point [pin_point [$flop findITerm Q]]
    set net [[$flop findITerm Q] getNet]
    set flop [follow $net flop]
  }
  if {!$flops || [follow $net [$out_term getNet]] eq ""} {
    puts "FAIL chain $index does not reach scan_out\[$index\]"
    set failed 1
    continue
  }
  set length [hop $point [port_point $out_term]]
  set path [expr {$path + $length}]
  set longest [expr {max($longest, $length)}]

  set out_net [$out_term getNet]
  set driver "none"
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  set wire [expr {[$out_net getWire] eq "NULL" ? 0.0 : [ord::dbu_to_microns [[$out_net getWire] getLength]]}]
  puts [format "SCAN chain %d: %d flip-flops, scan path %.0f um, longest hop %.0f um, scan_out\[%d\] driven by %s over %.0f um" \
    $index $flops $path $longest $index $driver $wire]
}
if {$failed} {
  exit 1
}
