source flow/common.tcl
read_libraries
read_db $::env(FLOW_START)
set block [ord::get_db_block]

# The SYMBOL phase register's reset moves to the tie-high net of the nearest spare cluster.
set phase [$block findInst {u_register_port.symbol_phase\[0\]$_DFFE_PP0P_}]
set tie [$block findNet spare_4_hi]
$tie setDoNotTouch 0
set reset [$phase findITerm RESET_B]
$reset disconnect
$reset connect $tie
puts "TIED RESET [$phase getName] on [$tie getName]"
write_db $::env(FLOW_BAD_START)
