set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2
set cell_lib_dir $kit/libs.ref/sg13g2_stdcell/lib
set tech_lef $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set extraction_rules $kit/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set row_height 3.78
set site_width 0.48
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

source flow/$level/settings.tcl
source $::env(FLOW_HOOKS)
file mkdir $build/reports

proc fail {message} {
  puts "FLOW FAIL: $message"
  exit 1
}

# Slow and fast corners are loaded together, so that repairs see hold as well as setup. A
# session that writes timing views loads one corner alone.
proc read_libraries {{corners {slow fast}}} {
  global cell_lib_dir tech_lef cell_lef extraction_rules
  set cell_libs {
    slow sg13g2_stdcell_slow_1p08V_125C.lib
    fast sg13g2_stdcell_fast_1p32V_m40C.lib
    typ sg13g2_stdcell_typ_1p20V_25C.lib
  }
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib_dir/[dict get $cell_libs $corner]
    foreach lib $::env(FLOW_MACRO_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
  }
  set_extraction_rules_file $extraction_rules
}

# A constraint that names nothing only warns in the timer, so its warnings are caught and fail
# the stage, all but those that the hooks list as expected.
proc read_constraints {} {
  foreach sdc $::env(FLOW_SDC) {
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    foreach line [split $messages "\n"] {
      if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line] && ![expected_timer_warning $line]} {
        fail "$sdc: $line"
      }
    }
  }

  # Scan enable is left free in the flow, so that shift paths get repairs too; the sign-off modes
  # hold it by case analysis. Test mode keeps its functional value, since its reset bypass only
  # matters in shift, where the reset is held inactive.
  unset_case_analysis [get_ports scan_en]
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
}

# Spare flip-flops have their clock pin tied low, and they are the only registers that may go
# without a clock. Any other line, or any other unclocked pin, fails.
proc check_constraints {} {
  with_output_to_variable messages { check_setup -verbose }
  set kept {}
  set spares 0
  foreach line [split $messages "\n"] {
    if {[regexp {^\s+spare_[^/ ]+/CLK$} $line]} {
      incr spares
    } else {
      lappend kept $line
    }
  }
  set text [join $kept "\n"]
  if {[regexp {Warning: There (are|is) ([0-9]+) unclocked register/latch pins?\.} $text header verb count] && $count == $spares} {
    set text [string map [list $header ""] $text]
  }
  if {[string trim $text] ne ""} {
    puts $messages
    fail "check_setup is not clean"
  }
}

# Every supply pin of every instance is on a supply net, and the grid is connected.
proc check_supplies {{floorplanning 0}} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    fail "supply pins on no net: [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

# Stages after the clock tree set ::clock_tree_built first, so that the port budgets count from
# the registers' mean clock arrival.
proc load_stage {stage} {
  global build
  read_libraries
  read_db $build/$stage.odb
  read_constraints
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc set_routing {} {
  global min_signal_layer max_signal_layer layer_adjustments
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  write_def $build/$stage.def
  write_verilog $build/$stage.v
}

proc matches_any {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Standard-cell area of the netlist with every flip-flop counted as its scan twin.
proc cell_area_with_scan {} {
  global scan_twins scan_exclude
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[dict exists $scan_twins [$master getName]] && ![matches_any $scan_exclude [$inst getName]]} {
      set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Extracted wires reach the timer through a SPEF file of the stage.
proc extracted_wires {stage} {
  global build extraction_rules
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $build/$stage.spef
  read_spef $build/$stage.spef
}

# The kit gives the extractor nominal rules only. A corner's SPEF scales their capacitance by the
# spread of the kit's minimum and maximum rule sets, about 12% either way.
proc corner_spef {corner file} {
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  write_spef $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    fail "no capacitance unit of 1 PF in $file"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

proc report_stage {stage {wires placement}} {
  global build
  if {$wires eq "extracted"} {
    extracted_wires $stage
  } else {
    estimate_parasitics -$wires
  }
  set report $build/reports/$stage.rpt
  file mkdir [file dirname $report]
  report_design_area > $report
  report_worst_slack -max -digits 3 >> $report
  report_tns -max -digits 3 >> $report
  report_worst_slack -min -digits 3 >> $report
  report_tns -min -digits 3 >> $report
  report_checks -path_delay max -group_path_count 5 -digits 3 -fields {slew cap fanout} >> $report
}
