source flow/common.tcl
load_stage pins

# SUPPLY NETS
# The SRAM's supply pins are VDD!, VDDARRAY! and VSS!; the array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Metal1 rails join the TopMetal1 straps directly, and the straps are the partition's supply pins
# for the top's TopMetal2. Metal5 carries signals over the rows, so it has straps over the banks
# only (pdngen could not close the row channels beside the banks with Metal5 straps there too).
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset [expr {$top1_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Metal5 straps cross each bank's vertical Metal4 supply pins and climb to TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_cell -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supplies 1

save_stage grid
