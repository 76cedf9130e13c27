# The stock cut of 0.25 on every layer counted overflow in single gcells at
# the M5 straps and the slot mouths, where detailed routing of the same
# placement left no fault. M4 carries no cell pins, and the pin slots hold no
# cells, so M3 and M5 lose little to pin access there.
set_global_routing_layer_adjustment M2 0.05
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.10
