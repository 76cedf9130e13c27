# The 1 GHz grade keeps release 1.1's outline, so that it drops into the same
# top floorplan and shares its abstract's size. These are the figures that
# outline.tcl gave the released partition. The floorplan check reports the
# utilization that follows.
set ::env(DIE_AREA) "0.000 0.000 102.762 74.250"
set ::env(CORE_AREA) "1.080 1.080 101.682 73.170"
utl::report "outline: release 1.1's core $::env(CORE_AREA), die $::env(DIE_AREA)"

# The floorplan check reads the outline from here.
set record [open [file join $::env(RESULTS_DIR) outline.mk] w]
puts $record "export DIE_AREA = $::env(DIE_AREA)"
puts $record "export CORE_AREA = $::env(CORE_AREA)"
close $record
