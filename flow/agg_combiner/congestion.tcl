# The wires of this route are not kept. It only judges the placement before
# the clock tree is built.
read_db $::env(CONGESTION_DB)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $::env(CONGESTION_REPORT) -allow_congestion -verbose
