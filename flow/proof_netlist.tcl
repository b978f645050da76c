source flow/common.tcl
read_libraries
read_db $build/$::env(FLOW_PROOF_STAGE).odb

# The RTL ties the scan outputs low and the layout drives them from the chains, so the proof
# compares the netlist without them, in functional mode.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}
write_verilog $::env(FLOW_PROOF_NETLIST)
