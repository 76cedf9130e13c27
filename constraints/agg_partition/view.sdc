# Used for the timing views of the placed partition. It leaves out the driving
# cells, which the timing model would count into every arc, and the loads,
# which the top's own wiring sets.
set here [file dirname [info script]]
source [file join $here partition.sdc]
