# The top's netlist with the partition's netlist under each of its four instances, linked flat,
# with each level's parasitics and the top's constraints of one mode.
set kit $::env(PDK_ROOT)/ihp-sg13g2
set corners $::env(CHECK_CORNERS)
set cell_libs {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
  typ sg13g2_stdcell_typ_1p20V_25C.lib
}
set sram_libs {
  slow RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
  fast RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib
  typ RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib
}
set instances {u_branch0 u_branch1 u_branch2 u_branch3}

proc need {path} {
  if {![file exists $path]} {
    puts "FAIL missing $path"
    exit 1
  }
  return $path
}

# LIBRARIES AND NETLISTS
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $kit/libs.ref/sg13g2_stdcell/lib/[dict get $cell_libs $corner]
  read_liberty -corner $corner $kit/libs.ref/sg13g2_sram/lib/[dict get $sram_libs $corner]
}
read_verilog [need $::env(CHECK_TOP_NETLIST)]
read_verilog [need $::env(CHECK_BRANCH_NETLIST)]
link_design che_top

# PARASITICS
# Each partition instance takes the partition's own file under its path. The files are read again
# after the constraints, because a load that the constraints set is timed wrongly until then.
proc read_wires {} {
  global corners instances
  foreach corner $corners {
    set suffix [string toupper $corner]
    read_spef -corner $corner [need $::env(CHECK_TOP_SPEF_$suffix)]
    foreach instance $instances {
      read_spef -corner $corner -path $instance [need $::env(CHECK_BRANCH_SPEF_$suffix)]
    }
  }
}
read_wires

# CONSTRAINTS
set ::clock_tree_built $::env(CHECK_CLOCK_TREE)
foreach sdc $::env(CHECK_SDC) {
  with_output_to_variable messages { read_sdc [need $sdc] }
  puts -nonewline $messages
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages found]} {
    puts "FAIL $sdc: $found"
    exit 1
  }
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_wires
