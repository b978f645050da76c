source flow/common.tcl
set ::clock_tree_built 1
load_stage repair

# FILL
# Plain fill cells only: the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect
check_placement
check_supplies

# The final database and DEF are written before extraction, which drops the router's patches.
save_stage final

report_stage final extracted
