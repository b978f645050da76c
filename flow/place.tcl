source flow/common.tcl
load_stage scan_stitch

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $place_density

# REPAIR
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement
global_connect
check_supplies

report_stage place
save_stage place
