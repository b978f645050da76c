source flow/common.tcl
load_stage scan_stitch

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven {*}$place_options -density $place_density

# PORT BUFFERS
# Every port that switches gets a buffer of its own, which later repairs keep. A region is closed
# to cells outside it, so a port buffer whose other cells all stand in one region joins it; left
# out, the east port's buffers stood 300 um west of the region that holds the port's registers.
buffer_ports
foreach term [[ord::get_db_block] getBTerms] {
  set port_net [$term getNet]
  if {$port_net eq "NULL"} continue
  foreach iterm [$port_net getITerms] {
    set buffer [$iterm getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
    set groups {}
    foreach other [$buffer getITerms] {
      set net [$other getNet]
      if {$net eq "NULL" || $net eq $port_net || [$net getSigType] in {POWER GROUND}} continue
      foreach neighbour [$net getITerms] {
        if {[$neighbour getInst] ne $buffer} {
          lappend groups [[$neighbour getInst] getGroup]
        }
      }
    }
    set groups [lsort -unique $groups]
    if {[llength $groups] == 1 && $groups ne "NULL"} {
      $groups addInst $buffer
    }
  }
}

# REPAIR
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement
global_connect
check_supplies

report_stage place
save_stage place
