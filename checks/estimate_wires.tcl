source flow/common.tcl
set stage $::env(CHECK_STAGE)
read_libraries {slow fast typ}
read_db $build/$stage.odb

# Wires estimated from the placement stand in for extracted ones until a level is routed.
file mkdir [file dirname $::env(CHECK_SPEF)]
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
