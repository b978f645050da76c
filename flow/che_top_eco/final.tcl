source flow/common.tcl
set ::clock_tree_built 1
load_stage eco

# FILL
# As for release 1.0: plain fill cells only, since the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement
check_supplies

save_stage final

report_stage final extracted
