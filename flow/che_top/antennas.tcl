source flow/common.tcl
set ::clock_tree_built 1
load_stage cts

# PARTITION BOUNDARY
# The partition's abstract has no antenna areas, so the top's antenna check cannot see the gates
# behind its inputs or the drivers behind its outputs. A diode goes into the strip above each
# partition input pin, and one beside every top cell input that a partition output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_diode]
set strip_bottom 0
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$strip_bottom == 0 || $y < $strip_bottom} {
    set strip_bottom $y
  }
}

proc add_diode {net x y} {
  global block diode
  set inst [odb::dbInst_create $block $diode "boundary_diode_[$net getId]_[llength [$net getITerms]]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return $inst
}

set beside_inputs 0
set beside_loads 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] $strip_bottom
      incr beside_inputs
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {$cell eq $inst || ![$load isInputSignal] || [[$cell getMaster] isBlock]} continue
        lassign [$cell getLocation] x y
        add_diode $net $x $y
        incr beside_loads
      }
    }
  }
}
puts "antenna diodes: $beside_inputs at partition inputs, $beside_loads at cells that partitions drive"

detailed_placement
check_placement
global_connect
check_supplies

save_stage antennas
