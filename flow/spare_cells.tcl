# SPARE CLUSTER
# Name, master and tie level of each cell. The flip-flops have clock, scan enable and both data
# inputs low and reset asserted, so they read 0 and draw no clock power.
set spare_cells {
  nand2_0 sg13g2_nand2_1 hi
  nand2_1 sg13g2_nand2_1 hi
  nor2_0 sg13g2_nor2_1 hi
  nor2_1 sg13g2_nor2_1 hi
  inv_0 sg13g2_inv_1 hi
  inv_1 sg13g2_inv_1 hi
  a21oi sg13g2_a21oi_1 hi
  o21ai sg13g2_o21ai_1 hi
  xor2 sg13g2_xor2_1 lo
  mux2 sg13g2_mux2_1 lo
  buf4 sg13g2_buf_4 lo
  sdfrbp_0 sg13g2_sdfrbp_1 lo
  sdfrbp_1 sg13g2_sdfrbp_1 lo
}
set spare_ties {lo {sg13g2_tielo L_LO} hi {sg13g2_tiehi L_HI}}

proc spare_row_orient {x y} {
  set point_x [ord::microns_to_dbu $x]
  set point_y [ord::microns_to_dbu $y]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $point_y && [$box xMin] <= $point_x && $point_x < [$box xMax]} {
      return [$row getOrient]
    }
  }
  fail "no row at $x $y"
}

proc master_width {name} {
  ord::dbu_to_microns [[[ord::get_db] findMaster $name] getWidth]
}

proc spare_cluster_width {} {
  global spare_cells spare_ties spare_cluster_rows spare_tie_fanout
  set length 0.0
  foreach {name master level} $spare_cells {
    set length [expr {$length + [master_width $master]}]
  }
  foreach {level tie} $spare_ties {
    set pins [spare_tie_loads $level]
    set ties [expr {max(1, int(ceil(double($pins) / $spare_tie_fanout)))}]
    set length [expr {$length + $ties * [master_width [lindex $tie 0]]}]
  }
  expr {ceil($length / $spare_cluster_rows / $::site_width) * $::site_width + 2 * $::site_width}
}

proc spare_tie_loads {level} {
  global spare_cells
  set pins 0
  foreach {name master tie} $spare_cells {
    if {$tie ne $level} continue
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        incr pins
      }
    }
  }
  return $pins
}

# spare_cluster K X Y: cluster K in spare_cluster_rows rows from the row boundary at (X, Y), X on
# a site. Each tie cell drives at most spare_tie_fanout inputs, the kit's fanout limit.
proc spare_cluster {k x y status} {
  global spare_cells spare_ties spare_cluster_rows spare_tie_fanout row_height site_width
  set block [ord::get_db_block]
  set db [ord::get_db]
  set width [spare_cluster_width]

  set insts {}
  set nets {}
  set ties {}
  foreach {level tie} $spare_ties {
    lassign $tie master pin
    set count [expr {max(1, int(ceil(double([spare_tie_loads $level]) / $spare_tie_fanout)))}]
    for {set index 0} {$index < $count} {incr index} {
      set suffix [expr {$index ? "_$index" : ""}]
      set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${k}_tie$level$suffix"]
      set net [odb::dbNet_create $block "spare_${k}_$level$suffix"]
      [$inst findITerm $pin] connect $net
      lappend insts $inst
      lappend nets $net
      dict lappend ties $level [list $net 0]
    }
  }

  foreach {name master level} $spare_cells {
    set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${k}_$name"]
    lappend insts $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
      set list [dict get $ties $level]
      set slot [lsearch -index 1 -integer -not -exact $list $spare_tie_fanout]
      lassign [lindex $list $slot] net loads
      $iterm connect $net
      lset list $slot [list $net [expr {$loads + 1}]]
      dict set ties $level $list
    }
  }

  # cells in rows from the west, a row at a time
  set row 0
  set cursor $x
  foreach inst $insts {
    set cell_width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    if {$cursor + $cell_width > $x + $width} {
      incr row
      set cursor $x
    }
    set cell_y [expr {$y + $row * $row_height}]
    $inst setOrient [spare_row_orient $cursor $cell_y]
    $inst setLocation [ord::microns_to_dbu $cursor] [ord::microns_to_dbu $cell_y]
    $inst setPlacementStatus $status
    set cursor [expr {$cursor + $cell_width}]
  }
  return [list $insts $nets]
}

# Spares are kept from every later repair, resize and buffer removal. Their supply pins are
# joined first, since a kept cell's pins can no longer be connected.
proc spare_keep {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}
