source flow/common.tcl
load_stage spares

# SCAN FLIP-FLOPS
# Every flip-flop is replaced by its scan twin under the same name, before placement. The twin has
# the same pins plus SCD and SCE (swapMaster refuses masters with more pins). The enable is joined
# now and the scan data in the stitch after the first global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  fail "no net on the port scan_en"
}

set swapped 0
set excluded 0
set others {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $name]} {
    if {[string match sg13g2_df* $name]} {
      lappend others "[$inst getName] ($name)"
    }
    continue
  }
  if {[matches_any $scan_exclude [$inst getName]]} {
    incr excluded
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $name]]
  set inst_name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  # The twin is a new instance, so it joins the placement region of the flip-flop it replaces.
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr swapped
}
foreach pattern $scan_exclude {
  puts "left out of scan: $pattern"
}
if {[llength $others]} {
  fail "flip-flops without a scan twin: [lrange $others 0 9]"
}
puts "scan swap: $swapped flip-flops, $excluded left out"
global_connect

save_stage scan_swap
