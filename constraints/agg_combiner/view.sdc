# Used for the top's timing views: the mission-mode constraints without the
# driving cells and loads at the ports, which the chip's own wiring sets.
set port_environment 0
set here [file dirname [info script]]
source [file join $here func.sdc]
