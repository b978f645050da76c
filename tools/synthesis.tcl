# Synthesis of one level at the slow corner. Settings come from the environment (tools.mk).
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out $out/stages
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Macros' Liberty comes last, because the first file sets the time unit.
read_liberty $::env(SYNTH_CELL_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}

# Scan flip-flops come from the layout's scan swap, hold cells from its repair.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}

# DESIGN RULES
# Registers keep their names and their polarity, and equal or constant ones stay, so that the
# netlist pairs register by register with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# RTL
set rtl_options {}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $parameter
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl -top $top -arrays bits {*}$rtl_options {*}$::env(SYNTH_RTL)

# CONSTRAINTS
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc
}

# Clock gates are instantiated by their wrapper and must stay as they are.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/synth.v

# REPORTS
report_results > $out/synth_results.rpt
report_cell_usage > $out/synth_cells.rpt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_timing.rpt

# Cell counts as sign-off counts them: logic cells leave out buffers and ties.
set all_cells 0
set logic_cells 0
set macros 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr all_cells
  if {[string match RM_IHPSG13_* $master] || $master eq "che_branch"} {
    incr macros
  } elseif {![regexp {^sg13g2_(buf_|tiehi|tielo)} $master]} {
    incr logic_cells
  }
}
set counts [open $out/synth_counts.rpt w]
puts $counts "level $top"
puts $counts "all_cells $all_cells"
puts $counts "logic_cells $logic_cells"
puts $counts "macros $macros"
puts $counts "parameters $::env(SYNTH_PARAMETERS)"
close $counts
puts "cell counts: $all_cells in all, $logic_cells logic cells without buffers and ties, $macros macros"
