source flow/common.tcl
load_stage floorplan

# SRAM STACK
# The banks stack on the west edge. A is mirrored so that its pins face the logic band at the top,
# and B (R0) and C (MX) face each other across the channel that holds their pin registers.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_cell} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 3} {
  fail "expected three instances of $sram_cell, found [llength $banks]"
}
lassign $banks bank_a bank_b bank_c

set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set sram [[ord::get_db] findMaster $sram_cell]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

# Rows are 3.78 um high, so each bank starts on a row boundary.
proc on_row {y} {
  global row_height core_y
  expr {$core_y + ceil(($y - $core_y) / $row_height) * $row_height}
}
set c_y $core_y
set b_y [on_row [expr {$c_y + $sram_height + 2 * $macro_halo + $channel_height}]]
# A and B sit back to back one row apart. Abutted, their Metal2 shapes at the shared edge stand
# 0.05 um apart, below the kit's 0.21 um (M2.b), which sign-off cannot see inside the black boxes.
set a_y [expr {$b_y + $sram_height + $row_height}]

place_macro -macro_name $bank_c -location [list $core_x $c_y] -orientation MX
place_macro -macro_name $bank_b -location [list $core_x $b_y] -orientation R0
place_macro -macro_name $bank_a -location [list $core_x $a_y] -orientation MX

# KEEP-OUT
# Rows stop a halo short of every bank.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# CORNERS
# Wires from the east end of a bank's pin row turn into the strip at the bank's east corners,
# where the global route overflowed by a track or two once repairs had put cells there. Each
# east corner keeps a square of rows free of cells.
foreach name $banks {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set x0 [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo}]
  foreach y [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]] {
    odb::dbBlockage_create [ord::get_db_block] [ord::microns_to_dbu $x0] \
      [ord::microns_to_dbu [expr {$y - $corner_keepout}]] [ord::microns_to_dbu [expr {$x0 + $corner_keepout}]] \
      [ord::microns_to_dbu [expr {$y + $corner_keepout}]]
  }
}

# LEGALITY
set row_gap [expr {[ord::microns_to_dbu $row_height] - 1}]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set boxes {}
foreach name $banks {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1 oname
    if {[$box xMin] < $ox1 && $ox0 < [$box xMax] && [$box yMin] < $oy1 + $row_gap && $oy0 < [$box yMax] + $row_gap} {
      fail "$name lies within one row of $oname"
    }
  }
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
  $inst setPlacementStatus FIRM
  puts "bank $name at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]"
}

save_stage macros
