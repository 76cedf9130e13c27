# The platform estimates clock wires far more resistive than M5, on which the
# tree is routed.
set_wire_rc -clock -layer M5
