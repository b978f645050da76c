# A copy of a stitched database with its unused spare flip-flops, as the flow leaves it, and with
# CHECK_OFF_CHAIN=1 one chained scan flip-flop that is not a spare taken off its chain. Its
# successor's scan input moves to the flip-flop's own scan input net, and its scan input is left
# on a net of its own. A bad input for scripts/check_floorplan.tcl.
source flow/common.tcl
read_libraries
read_db $::env(CHECK_SOURCE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# SPARE FLIP-FLOP
# The flow's database holds its clusters; one without spares gets a lone tied spare flip-flop.
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr spares
  }
}
if {!$spares} {
  set spare [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp_1] spare_0_sdfrbp_0]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_0_tielo]
  set tie_net [odb::dbNet_create $block spare_0_lo]
  [$tie findITerm L_LO] connect $tie_net
  foreach pin {CLK D SCD SCE RESET_B} {
    [$spare findITerm $pin] connect $tie_net
  }
}

# FLIP-FLOP OFF ITS CHAIN
if {$::env(CHECK_OFF_CHAIN)} {
  set removed ""
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set scan_in [$inst findITerm SCD]
    set scan_net [$scan_in getNet]
    set q_net [[$inst findITerm Q] getNet]
    if {$scan_net eq "NULL" || $q_net eq "NULL"} continue
    foreach iterm [$q_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        $iterm disconnect
        $iterm connect $scan_net
        $scan_in disconnect
        $scan_in connect [odb::dbNet_create $block off_chain_scan_in]
        set removed [$inst getName]
        break
      }
    }
    if {$removed ne ""} break
  }
  if {$removed eq ""} {
    puts "FAIL no chained scan flip-flop found to take off its chain"
    exit 1
  }
  puts "OFF CHAIN $removed"
}

write_db $::env(CHECK_BAD_DB)
