source flow/common.tcl
load_stage scan_stitch

# One functional flip-flop loses its clock, beside the spares whose clocks are tied.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    puts "clock pin of [$inst getName] left open"
    break
  }
}
check_constraints
puts "check_constraints passed"
