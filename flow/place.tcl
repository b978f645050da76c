source flow/common.tcl
load_stage scan_stitch

# PARTITION RESET
# The synchronized reset drives two buffers and nothing else: one for the partitions' rst_n pins
# and one for the top's own flip-flops, under which repair builds the top's reset tree. On one
# shared net, repair put the partitions' pins at the leaves of that tree, and rst_n reached them
# about 1 ns later than the budget that the partition is closed to. Both buffers are dont_touch,
# or the placement's repair removes them and merges the pins back.
set reset_pins {}
set reset_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master findMTerm rst_n] eq "NULL"} continue
  set iterm [$inst findITerm rst_n]
  if {[$iterm getNet] eq "NULL"} {
    fail "[$inst getName] has its rst_n unconnected"
  }
  lappend reset_pins [$inst getName]/rst_n
  lappend reset_nets [[$iterm getNet] getName]
}
if {[llength $reset_pins]} {
  set reset_nets [lsort -unique $reset_nets]
  if {[llength $reset_nets] != 1} {
    fail "the partitions' rst_n pins are on [llength $reset_nets] nets"
  }
  set reset_net [[ord::get_db_block] findNet $reset_nets]
  set driver [lmap iterm [$reset_net getITerms] {if {[$iterm getIoType] eq "OUTPUT"} {set iterm} else continue}]
  if {[llength $driver] != 1} {
    fail "the partitions' reset net $reset_nets has no single driving cell"
  }
  set driver [[lindex $driver 0] getInst]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set location [lmap coordinate [$driver getLocation] {expr {$coordinate / $micron}}]
  set partition_split [insert_buffer -net $reset_nets -load_pins $reset_pins -buffer_cell $reset_split_buffer \
    -buffer_name partition_reset_buf -net_name partition_reset -location $location]
  set split_name [get_full_name $partition_split]
  set top_loads {}
  foreach iterm [$reset_net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" && [[$iterm getInst] getName] ne $split_name} {
      lappend top_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  set top_split [insert_buffer -net $reset_nets -load_pins $top_loads -buffer_cell $reset_split_buffer \
    -buffer_name top_reset_buf -net_name top_reset -location $location]
  set_dont_touch [list $partition_split $top_split]
  puts "partition reset: [llength $reset_pins] partition pins below $split_name and [llength $top_loads] top pins below\
    [get_full_name $top_split], both driven by [$driver getName]"
}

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
