# LIMITS
set max_loads 8                        ;# the kit's fanout limit
set scan_flop sg13g2_sdfrbp_1          ;# the spare clusters' flip-flop

# ROUTING
# The change is routed on Metal2 to Metal4 alone, so that Via4 and above keep release 1.2's masks.
set eco_max_layer Metal4
set pin_access_margin 480              ;# database units around a used spare, one site
set eco_route_layers {Metal1 Metal2 Metal3 Metal4}  ;# a via counts by its upper layer
