# Settings of the router for nets over hardened blocks. The tool layer names
# the file, because the commands in it are the router's own.
source $::env(ROUTER_SETTINGS)

# Every north to south wire of the top runs in the spine, and with the
# platform's reserve of a quarter its vertical layers overflowed by a track
# where the partitions' pin groups end. M6 and M7 keep no reserve, because no
# cell or partition has a pin on them. M7 is the only layer over the
# partitions, and M6 loses its tracks under the M8 straps to the supply stacks.
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0
