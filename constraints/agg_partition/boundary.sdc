# drivers and loads
# The top drives each input from a register beside the pins through a buffer,
# and loads each output with a short wire and one register input.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
