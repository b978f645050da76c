source flow/common.tcl
load_stage scan_stitch

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $place_density

# PORT BUFFERS
# Every port that switches gets a buffer of its own, which later repairs keep.
buffer_ports

# REPAIR
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement
global_connect
check_supplies

report_stage place
save_stage place
