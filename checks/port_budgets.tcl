source checks/flat_design.tcl
set mode $::env(CHECK_MODE)
if {[llength $corners] != 1} {
  puts "FAIL port budgets: one corner a run, since an arrival is the worst over the loaded corners"
  exit 1
}
set corner $corners

# BUDGETS
# One line an entry, in the partition's sign-off order: name pattern, input or output, least and
# most delay in ns from the mean clock arrival at the partition's registers. The first entry that
# matches a pin binds, as in sign-off.
set budgets {}
set handle [open $::env(CHECK_BUDGETS)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 4 || [lindex $line 1] ni {input output} ||
      ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
    puts "FAIL port budgets: unparsed budget line '$line'"
    exit 1
  }
  lappend budgets $line
}
close $handle
if {![llength $budgets]} {
  puts "FAIL port budgets: no budget in $::env(CHECK_BUDGETS)"
  exit 1
}
# Ports judged in this mode, those of them that case analysis holds constant, and the
# partition's own clock uncertainty (hold, setup). A judged pin without a timed path fails unless
# it is listed as constant.
set judged $::env(CHECK_BUDGET_PORTS)
set constant $::env(CHECK_BUDGET_CONSTANT)
lassign $::env(CHECK_UNCERTAINTY) hold_uncertainty setup_uncertainty
set period [get_property [get_clocks clk] period]

# An untimed arrival or required time reads as plus or minus infinity.
proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e9}
}

# MEAN CLOCK ARRIVAL
# At the flip-flops of each instance, late for the arrival of its inputs and the required time of
# its outputs at hold, early for the rest, as sign-off's reference register takes them. Clock
# gates, SRAMs and spares with their clock tied low are left out, as in the clock spread check.
set late [dict create]
set early [dict create]
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
  set instance [lindex [split [get_full_name $pin] /] 0]
  if {$instance ni $instances} continue
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match sg13g2_*gcp* $master] || [string match RM_IHPSG13_* $master]} continue
  set max [get_property $pin arrival_max_rise]
  set min [get_property $pin arrival_min_rise]
  if {![timed $max] || ![timed $min]} {
    if {[regexp {(^|/)spare_[^/]*$} [get_full_name $cell]]} continue
    puts "FAIL port budgets $corner: [get_full_name $pin] has no clock arrival"
    exit 1
  }
  dict lappend late $instance $max
  dict lappend early $instance $min
}
set mean {}
foreach instance $instances {
  if {![dict exists $late $instance]} {
    puts "FAIL port budgets $corner: no flip-flop found in $instance"
    exit 1
  }
  set count [llength [dict get $late $instance]]
  if {[tcl::mathfunc::min {*}[dict get $early $instance]] <= 0.0} {
    puts "FAIL port budgets $corner: a register of $instance clocked at 0, so no clock tree is timed"
    exit 1
  }
  dict set mean $instance [list [expr {[tcl::mathop::+ {*}[dict get $late $instance]] / $count}] \
    [expr {[tcl::mathop::+ {*}[dict get $early $instance]] / $count}] $count]
}

# PINS
# What the top delivers, as a delay from the instance's mean clock arrival, the way the
# partition's constraints count it. An input's latest and earliest arrival; an output's latest
# required time at setup gives the largest output delay that it allows, and its earliest required
# time at hold the smallest.
set failures 0
set worst {}
foreach instance $instances {
  lassign [dict get $mean $instance] late early registers
  puts [format "%s %s: %d flip-flops, mean clock arrival %.3f ns late, %.3f ns early" \
    $corner $instance $registers $late $early]
  foreach pin [get_pins $instance/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {$port eq "clk"} continue
    set direction [get_property $pin direction]
    set judge 0
    foreach pattern $judged {
      if {[string match $pattern $port]} {
        set judge 1
      }
    }
    if {!$judge} continue
    set budget ""
    foreach entry $budgets {
      if {[string match [lindex $entry 0] $port] && [lindex $entry 1] eq $direction} {
        set budget $entry
        break
      }
    }
    if {$budget eq ""} {
      puts "FAIL $instance/$port: no $direction budget"
      incr failures
      continue
    }
    lassign $budget - - least most
    set max {}
    set min {}
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        set value [get_property $pin arrival_max_$edge]
        if {[timed $value]} {lappend max [expr {$value - $late}]}
        set value [get_property $pin arrival_min_$edge]
        if {[timed $value]} {lappend min [expr {$value - $early}]}
      } else {
        set value [get_property $pin required_max_$edge]
        if {[timed $value]} {lappend max [expr {$period + $early - $setup_uncertainty - $value}]}
        set value [get_property $pin required_min_$edge]
        if {[timed $value]} {lappend min [expr {$late + $hold_uncertainty - $value}]}
      }
    }
    if {![llength $max] || ![llength $min]} {
      set held 0
      foreach pattern $constant {
        if {[string match $pattern $port]} {
          set held 1
        }
      }
      if {$held} {
        dict lappend worst $budget [list constant "" "" $instance/$port]
      } else {
        puts "FAIL $instance/$port: untimed in mode $mode, so the budget cannot be judged"
        incr failures
      }
      continue
    }
    set max [tcl::mathfunc::max {*}$max]
    set min [tcl::mathfunc::min {*}$min]
    dict lappend worst $budget [list timed $max $min $instance/$port]
    if {$max > $most + 1e-6 || $min < $least - 1e-6} {
      puts [format "OVER %s %s %.3f to %.3f ns, budget %.1f to %.1f ns" $instance/$port $direction $min $max $least $most]
      incr failures
    }
  }
}

# SUMMARY
# The worst pin of each budget across the four instances.
if {![dict size $worst]} {
  puts "FAIL port budgets $mode $corner: no partition pin judged"
  exit 1
}
dict for {key rows} $worst {
  lassign $key name direction least most
  set timed_rows [lmap row $rows {if {[lindex $row 0] eq "timed"} {set row} else continue}]
  set constant [expr {[llength $rows] - [llength $timed_rows]}]
  if {![llength $timed_rows]} {
    puts [format "BUDGET %-15s %-6s %s %s: %d pins held constant by case analysis, not judged" \
      $name $direction $mode $corner $constant]
    continue
  }
  set latest [lindex [lsort -real -decreasing -index 1 $timed_rows] 0]
  set earliest [lindex [lsort -real -index 2 $timed_rows] 0]
  puts [format "BUDGET %-15s %-6s %s %s: %d pins, most %.3f ns (%s) against %.1f, least %.3f ns (%s) against %.1f%s" \
    $name $direction $mode $corner [llength $timed_rows] [lindex $latest 1] [lindex $latest 3] $most \
    [lindex $earliest 2] [lindex $earliest 3] $least [expr {$constant ? ", $constant held constant" : ""}]]
}
puts [format "PORT BUDGETS %s %s: %d pins over their budget %s" $mode $corner $failures \
  [expr {$failures ? "FAIL" : "PASS"}]]
exit [expr {$failures != 0}]
