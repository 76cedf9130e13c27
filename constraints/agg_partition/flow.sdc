# Used by placement and routing. test_mode and scan_en are left free, so that
# the shift paths are timed and get hold repair with the functional ones.
set here [file dirname [info script]]
source [file join $here boundary.sdc]
source [file join $here partition.sdc]
