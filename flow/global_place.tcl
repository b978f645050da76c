source flow/common.tcl
load_stage scan_swap

# FIRST GLOBAL PLACEMENT
# Buffers from synthesis were chosen without places; repair puts in its own later. This placement
# only orders the scan chains, so it is not timing driven.
remove_buffers
global_placement -density $place_density -skip_io
report_stage global_place

save_stage global_place
