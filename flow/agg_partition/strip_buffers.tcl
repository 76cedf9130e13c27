# The port buffers that the flow added before global placement join the pin
# strip, and the detailed placement moves them into it.
set block [ord::get_db_block]
set group [$block findGroup pin_strip]
if {$group eq "NULL"} {
  utl::error FLW 922 "no pin strip in the floorplan"
}

set joined 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isSequential]} continue
    $group addInst $inst
    incr joined
  }
}
utl::report "strip: $joined port buffers join the pin strip"
