# A copy of a database in which a fix has taken the spare flip-flop CHECK_SPARE into use, wired
# from the nearest chained flip-flop. With CHECK_ON_CHAIN=1 it joins the chain right after that
# flip-flop. Otherwise its scan input stays tied and its outputs open, and it is off the chains.
source flow/common.tcl
read_libraries
read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]

set spare [$block findInst $::env(CHECK_SPARE)]
if {$spare eq "NULL"} {
  puts "FAIL no $::env(CHECK_SPARE) in $::env(CHECK_SOURCE_DB)"
  exit 1
}
lassign [$spare getLocation] spare_x spare_y

# NEAREST CHAINED FLIP-FLOP
# one whose output reaches the next scan input without a buffer between
set best ""
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} continue
  set next ""
  foreach iterm [$q_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set next $iterm
      break
    }
  }
  if {$next eq ""} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $inst
    set best_distance $distance
    set best_next $next
  }
}
if {$best eq ""} {
  puts "FAIL no chained flip-flop found"
  exit 1
}

# WIRING
# Spares and their tie nets are kept from every change in the flow, so the keep is lifted first.
$spare setDoNotTouch 0
foreach iterm [$spare getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
foreach pin {CLK RESET_B SCE D} {
  set net [[$best findITerm $pin] getNet]
  if {$net eq "NULL"} {
    puts "FAIL [$best getName]/$pin is on no net"
    exit 1
  }
  set iterm [$spare findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}
if {$::env(CHECK_ON_CHAIN)} {
  set scan_in [$spare findITerm SCD]
  $scan_in disconnect
  $scan_in connect [[$best findITerm Q] getNet]
  set scan_out [odb::dbNet_create $block used_spare_scan]
  [$spare findITerm Q] connect $scan_out
  $best_next disconnect
  $best_next connect $scan_out
}
puts "USED SPARE [$spare getName] beside [$best getName], [expr {$::env(CHECK_ON_CHAIN) ? "on" : "off"}] the chain"

write_db $::env(CHECK_BAD_DB)
if {[info exists ::env(CHECK_BAD_NETLIST)]} {
  write_verilog $::env(CHECK_BAD_NETLIST)
}
