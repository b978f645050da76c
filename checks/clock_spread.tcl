# The top is read flat, with the partition's netlist under its four instances. The partition alone
# is read from its own netlist, parasitics and constraints.
if {$::env(CHECK_LEVEL) eq "che_top"} {
  source checks/flat_design.tcl
} else {
  set kit $::env(PDK_ROOT)/ihp-sg13g2
  set corners $::env(CHECK_CORNERS)
  set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib} $corners]
  set sram_lib [dict get {slow RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
    fast RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib} $corners]
  foreach path [list $::env(CHECK_BRANCH_NETLIST) $::env(CHECK_BRANCH_SPEF_[string toupper $corners]) {*}$::env(CHECK_SDC)] {
    if {![file exists $path]} {
      puts "FAIL missing $path"
      exit 1
    }
  }
  read_liberty $kit/libs.ref/sg13g2_stdcell/lib/$cell_lib
  read_liberty $kit/libs.ref/sg13g2_sram/lib/$sram_lib
  read_verilog $::env(CHECK_BRANCH_NETLIST)
  link_design che_branch
  set ::clock_tree_built 1
  foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_BRANCH_SPEF_[string toupper $corners])
}

# CLOCK SPREAD ACROSS BOTH LEVELS
# The arrival of the clock at every flip-flop, in the flat design the partitions' registers at the
# top's arrival on their clock pin plus their own tree. The port budgets assume that the registers
# at both ends of a crossing see the clock within 0.30 ns of each other. OCV is left out here,
# since sign-off and flat timing derate every path by it, so the figure is the tree's own spread.
# The SRAMs' clock pins are reported beside it and not held to the limit, because no port of
# either level reaches an SRAM through one cycle.
unset_timing_derate
if {[llength $corners] != 1} {
  puts "FAIL clock spread: one corner a run, since an arrival is the worst over the loaded corners"
  exit 1
}
set corner $corners
set spread_limit 0.30
set registers {}
set srams {}
set unclocked {}
set spares 0

# USED SPARES
# A spare that a fix has taken into use is named in the list of CHECK_SPARES_USED and counts as
# the register that it now is. The list is read by the spare check's reader, and its names are
# the database's, with the brackets escaped.
set used_list [expr {[info exists ::env(CHECK_SPARES_USED)] ? $::env(CHECK_SPARES_USED) : ""}]
set used {}
set used_counted 0
set used_unclocked 0
if {$used_list ne ""} {
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  if {[catch {exec $python checks/spare_cells.py --show-used $used_list} listed]} {
    puts "FAIL clock spread: [lindex [split $listed "\n"] 0]"
    exit 1
  }
  set masters {}
  foreach cell [get_cells *] {
    dict set masters [get_full_name $cell] [get_property $cell ref_name]
  }
  foreach line [split $listed "\n"] {
    lassign [regexp -all -inline {\S+} $line] instance master name
    regsub -all {\\(.)} $name {\1} name
    if {![dict exists $masters $name]} {
      puts "FAIL clock spread: $name, listed as used, is not in the design"
      exit 1
    }
    if {[dict get $masters $name] ne $master} {
      puts "FAIL clock spread: $name is a [dict get $masters $name], listed as $master"
      exit 1
    }
    dict set used $name $instance
  }
}

foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set arrival [get_property $pin arrival_max_rise]
  set timed [expr {[string is double -strict $arrival] && $arrival > -1e9}]
  if {[string match sg13g2_*gcp* $master]} continue
  if {[string match RM_IHPSG13_* $master]} {
    if {$timed} {
      lappend srams [list $arrival [get_full_name $pin]]
    }
    continue
  }
  # A spare flip-flop has its clock pin tied low until a fix uses it, so it has no arrival and is
  # left out by name. A spare that a fix has clocked counts like any register, and a listed one is
  # never left out.
  set listed [dict exists $used [get_full_name $cell]]
  if {!$timed && !$listed && [regexp {(^|/)spare_[^/]*$} [get_full_name $cell]]} {
    incr spares
    continue
  }
  if {$timed} {
    lappend registers [list $arrival [get_full_name $pin]]
    incr used_counted $listed
  } else {
    lappend unclocked [get_full_name $pin]
    incr used_unclocked $listed
  }
}
if {[llength $unclocked]} {
  set count [llength $unclocked]
  puts "FAIL clock spread $corner: $count unclocked [expr {$count == 1 ? "register" : "registers"}]\
    ([join [lrange $unclocked 0 4] ", "])[expr {$used_unclocked ? ", of which $used_unclocked listed as used" : ""}]"
  exit 1
}
if {![llength $registers]} {
  puts "FAIL clock spread $corner: no register clock pin found"
  exit 1
}

set registers [lsort -real -index 0 $registers]

# An ideal clock arrives everywhere at once and would pass.
if {[lindex $registers 0 0] <= 0.0} {
  puts "FAIL clock spread $corner: a register clocked at [lindex $registers 0 0] ns, so no clock tree is timed"
  exit 1
}
lassign [lindex $registers 0] early early_pin
lassign [lindex $registers end] late late_pin
set spread [expr {$late - $early}]
set counted [expr {$used_list ne "" ? ", $used_counted used spares counted" : ""}]
puts [format "corner %s: %d registers from %.3f ns (%s) to %.3f ns (%s)%s, %d unclocked spares left out" \
  $corner [llength $registers] $early $early_pin $late $late_pin $counted $spares]

# each level's and each instance's own range
set groups [expr {$::env(CHECK_LEVEL) eq "che_top" ? {top u_branch0 u_branch1 u_branch2 u_branch3} : {che_branch}}]
foreach group $groups {
  set values [lmap row $registers {
    set name [lindex $row 1]
    if {($group in {top che_branch} && ![string match u_branch* $name]) || [string match $group/* $name]} {
      lindex $row 0
    } else continue
  }]
  if {[llength $values]} {
    puts [format "  %-10s %6d registers %.3f to %.3f ns" $group [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
if {[llength $srams]} {
  set values [lmap row $srams {lindex $row 0}]
  puts [format "  %-10s %6d clock pins %.3f to %.3f ns (not held to the limit)" srams [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set ok [expr {$spread <= $spread_limit}]
puts [format "SPREAD %s %s %.3f ns across the registers, limit %.2f ns %s" \
  $::env(CHECK_LEVEL) $corner $spread $spread_limit [expr {$ok ? "PASS" : "FAIL"}]]
exit [expr {!$ok}]
