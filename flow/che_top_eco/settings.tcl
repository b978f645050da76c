# LIMITS
set max_loads 8                        ;# the kit's fanout limit
set scan_flop sg13g2_sdfrbp_1          ;# the spare clusters' flip-flop

# ROUTING
# The change is routed on Metal2 to Metal4 alone, so that Via4 and above keep release 1.2's masks.
set eco_max_layer Metal4
set pin_access_margin 480              ;# database units around a used spare, one site
set eco_route_layers {Metal1 Metal2 Metal3 Metal4}  ;# a via counts by its upper layer

# CONSTRAINT CHECK
# Only the unused spares' flip-flops may go without a clock. A spare that the used-spare list
# names is a register like any other, and an unclocked one fails.
proc read_used_spares {path} {
  set names {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[llength $line] < 4} {
      fail "$path: cannot read '$line'"
    }
    dict set names [lindex $line 2] [lindex $line 0]
  }
  close $channel
  return $names
}

# Write data bits 15:9 reach no register, which the interface specification allows, so in the
# routed top their ports end at nothing and are the only unconstrained endpoints allowed.
proc check_eco_constraints {used} {
  with_output_to_variable messages { check_setup -verbose }
  set kept {}
  set spares 0
  set unread 0
  set in_endpoints 0
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: There (are|is) ([0-9]+) unconstrained endpoints?\.} $line -> verb endpoints]} {
      set in_endpoints 1
      set endpoint_header $line
      continue
    }
    if {$in_endpoints && [regexp {^\s+reg_wdata\[(9|1[0-5])\]$} $line]} {
      incr unread
      continue
    }
    if {$in_endpoints && [string trim $line] ne ""} {
      lappend kept $endpoint_header
    }
    set in_endpoints 0
    if {[regexp {^\s+(spare_[^/ ]+)/CLK$} $line -> name] && ![dict exists $used $name]} {
      incr spares
    } else {
      lappend kept $line
    }
  }
  if {[info exists endpoints] && $endpoints != $unread} {
    lappend kept "$endpoints unconstrained endpoints, $unread of them unread write data bits"
  }
  set text [join $kept "\n"]
  if {[regexp {Warning: There (are|is) ([0-9]+) unclocked register/latch pins?\.} $text header verb count] && $count == $spares} {
    set text [string map [list $header ""] $text]
  }
  if {[string trim $text] ne ""} {
    puts $messages
    fail "check_setup is not clean"
  }
  puts "eco: constraints clean, $spares unused spare flip-flops unclocked, [dict size $used] used spares"
}
