source flow/common.tcl
load_stage global_place

# CHAINS
# The scan flip-flops are split by x into chains of equal length, and each chain runs in columns
# that go down and up in turn, with an even count so that it starts and ends at the north edge
# where the scan pins are.
set block [ord::get_db_block]
# Spare flip-flops stay off the chains until a fix in metal uses one.
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
  fail "$count scan flip-flops for $scan_chains chains"
}
set column_width [ord::microns_to_dbu $scan_column_width]

proc scan_port_net {name} {
  set term [[ord::get_db_block] findBTerm $name]
  if {$term eq "NULL"} {
    fail "no port $name"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

set report [open $build/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set members [lrange $flops $first $last]

  # columns of the chain's own x range, an even number of them
  set x0 [lindex $members 0 1]
  set x1 [lindex $members end 1]
  set columns [expr {max(2, int(ceil(double($x1 - $x0 + 1) / $column_width)))}]
  if {$columns % 2} {
    incr columns
  }
  set step [expr {double($x1 - $x0 + 1) / $columns}]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set column [expr {min($columns - 1, int(($x - $x0) / $step))}]
    set key [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $inst $column $key]
  }
  set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

  # scan_in[chain] -> SCD ... Q -> SCD ... Q -> scan_out[chain]
  set index [expr {$scan_first_port + $chain}]
  set previous [scan_port_net "scan_in\[$index\]"]
  foreach item $ordered {
    set inst [lindex $item 0]
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      $q connect $previous
    }
  }

  # The port leaves the constant that synthesis gave it for the chain's last flip-flop.
  set out_term [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_term getNet]
  if {$old_net ne "NULL"} {
    $out_term disconnect
    if {[llength [$old_net getITerms]]} {
      $old_net rename "scan_tie_$index"
    }
  }
  $out_term connect $previous
  puts $report "chain $chain scan_in\[$index\] scan_out\[$index\] [llength $ordered] flip-flops"
}
close $report

# Tie cells and buffers left without a load go too, the spares aside.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(tiehi|tielo|buf_)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}

global_connect
check_supplies 1
check_constraints
save_stage scan_stitch
