# The RTL ties every write mask bit high, and the floorplan gives each of the
# 512 mask pins a tie cell of its own. Their wires would all climb the pin
# slots from the logic band, so each macro gets four tie cells at the mouth of
# its slot instead, and its mask pins share their nets in turn. On a single
# net the router joins neighbouring pins along the macro edge, against the
# macro's own supply bars.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(TIEHI_CELL_AND_PORT) tie_name tie_port
set tie_master [[ord::get_db] findMaster $tie_name]
set share 4

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set ties 0
set pins 0
set removed 0
foreach macro $macros {
  set box [$macro getBBox]
  set nets {}
  foreach pin [$macro getITerms] {
    if {![regexp {^wmask_in\[(\d+)\]$} [[$pin getMTerm] getName] -> bit]} continue
    set old [$pin getNet]
    set driver NULL
    if {$old ne "NULL"} {
      foreach other [$old getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] getName] ne $tie_name} {
      utl::error FLW 911 "[$macro getName]/[[$pin getMTerm] getName] is not tied high"
    }

    set slot [expr {$bit % $share}]
    if {![dict exists $nets $slot]} {
      set tie [odb::dbInst_create $block $tie_master wmask_tie_$ties]
      set net [odb::dbNet_create $block wmask_high_$ties]
      [$tie findITerm $tie_port] connect $net
      $tie setLocation [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}]
      $tie setPlacementStatus PLACED
      dict set nets $slot [list $tie $net]
      incr ties
    }
    lassign [dict get $nets $slot] tie net
    $pin disconnect
    $pin connect $net
    incr pins
    if {[llength [$old getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      incr removed
    }
  }

  # Repair would split each shared tie again, one cell for each pin.
  dict for {slot entry} $nets {
    lassign $entry tie net
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
  }
}
utl::report "ties: $ties write mask ties for $pins pins, $removed single ties removed"
