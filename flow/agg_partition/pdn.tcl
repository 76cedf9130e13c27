# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# The M6 straps are the partition's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Every M5 strap is a wall in the logic band, since its via stack to each rail
# takes M4 tracks, so the straps stand single, VDD and VSS half a macro pitch
# apart. They repeat with the macro row and run up under the macros, so that
# none climbs a pin slot, where the macros' wires need every track.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set first {}
set width 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend first [[$inst getBBox] xMin]
    set width [[$inst getMaster] getWidth]
  }
}
set first [tcl::mathfunc::min {*}$first]
set pitch [expr {double($width) / $dbu + $::env(PARTITION_SLOT)}]
set offset [expr {double($first - [[$block getCoreArea] xMin]) / $dbu + 0.9}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {$pitch / 2 - 0.12}] -pitch $pitch \
  -offset $offset -snap_to_grid

# One pair climbs the first slot beside the die edge. It feeds the west end of
# the band, which has no strap under a macro, and it is the only join between
# the M6 straps of the logic band and those over the macro row.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3 \
  -number_of_straps 1
# The highest M6 pair over the logic band lies 1.8 um below its upper edge,
# where the slot mouths, the macro clock buffers and the tie cells draw most.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.713 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# Straps on M5 cross the macros' M4 supply bars at a finer pitch than the core
# grid, and join the M6 straps above.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient $::env(PARTITION_MACRO_ORIENT) -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
