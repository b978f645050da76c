source checks/flat_design.tcl

# ACTIVITY
# The simulator writes the toggles of nets, not of cell pins, so each net's figures are given to
# every pin on it. The file must cover exactly the window, or the run that wrote it stopped early.
lassign $::env(CHECK_WINDOW) from_ns to_ns
set saif [open [need $::env(CHECK_SAIF)]]
set text [read $saif]
close $saif
if {![regexp {\(TIMESCALE\s+([0-9]+)\s*(ps|ns)\)} $text -> scale unit] || ![regexp {\(DURATION\s+([0-9]+)\)} $text -> duration]} {
  puts "FAIL no time scale or duration in $::env(CHECK_SAIF)"
  exit 1
}
set span_ns [expr {$duration * $scale / ($unit eq "ps" ? 1000.0 : 1.0)}]
if {abs($span_ns - ($to_ns - $from_ns)) > 1.0} {
  puts "FAIL $::env(CHECK_SAIF) covers $span_ns ns, the window [expr {$to_ns - $from_ns}] ns"
  exit 1
}

# Scopes below che_tb/dut are partition instances. Dots and brackets in the file's names are
# escaped, and a net of a bus bit is found only without the escapes.
set scope {}
set annotated 0
set unknown {}
foreach line [split $text "\n"] {
  if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
    lappend scope $name
  } elseif {$line eq "(NET"} {
    lappend scope NET
  } elseif {$line eq ")"} {
    set scope [lrange $scope 0 end-1]
  } elseif {[regexp {^\((\S+) \(T0 [0-9]+\) \(T1 ([0-9]+)\) \(TX [0-9]+\) \(TC ([0-9]+)\)\)} $line -> name high toggles]} {
    set path [join [concat [lrange $scope 2 end-1] [list [string map {\\. . \\/ /} $name]]] /]
    set net [get_nets -quiet $path]
    if {![llength $net]} {
      set net [get_nets -quiet [string map {\\[ [ \\] ]} $path]]
    }
    if {![llength $net]} {
      lappend unknown $path
      continue
    }
    set pins [get_pins -quiet -of_objects $net -filter "is_hierarchical == false"]
    if {[llength $pins]} {
      set_power_activity -pins $pins -density [expr {$toggles / $span_ns}] -duty [expr {double($high) / $duration}]
      incr annotated
    }
  }
}
if {[llength $unknown]} {
  puts "FAIL [llength $unknown] nets of the activity file are not in the design: [lrange $unknown 0 9]"
  exit 1
}
puts "activity of $annotated nets over [format %.0f $span_ns] ns"

# POWER
# Standard cells are every group but the macros (the SRAMs) and pads.
with_output_to_variable report { report_power -corner typ -digits 4 }
puts $report
set cells 0.0
set groups 0
foreach group {Sequential Combinational Clock} {
  if {[regexp "\\n$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> total]} {
    set cells [expr {$cells + $total}]
    incr groups
  }
}
if {$groups != 3 || ![regexp {\nMacro\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> macros]} {
  puts "FAIL power report not read"
  exit 1
}
puts [format "POWER %.4f mW standard cells, %.4f mW macros" [expr {1000 * $cells}] [expr {1000 * $macros}]]
