# Spare cells stand in groups of one mix, each with a tie cell of its own that
# holds every spare input low. Outputs are left open. The gates and the tie are
# kept from repair. The flop is left free, because the tree builder stops on a
# kept flop, and joins the register tree of core_clk like any other sink, so
# that every mode times it. It joins no scan chain.
set ::spare_mix {
  inv INVx2_ASAP7_75t_L 2
  buf BUFx2_ASAP7_75t_L 2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  nand4 NAND4xp75_ASAP7_75t_L 2
  nor4 NOR4xp75_ASAP7_75t_L 2
  ao21 AO21x1_ASAP7_75t_L 1
  oa21 OA21x2_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  flop SDFHx1_ASAP7_75t_L 1
}

proc add_spare_group {index x y clock} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [format "spare_%02d" $index]

  set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${prefix}_tie_low]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $low
  $tie setDoNotTouch 1
  set members [list $tie]

  foreach {role master count} $::spare_mix {
    for {set k 0} {$k < $count} {incr k} {
      set cell [$db findMaster $master]
      set inst [odb::dbInst_create $block $cell ${prefix}_${role}_$k]
      foreach pin [$inst getITerms] {
        if {![$pin isInputSignal]} continue
        if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
          $pin connect $clock
        } else {
          $pin connect $low
        }
      }
      if {![$cell isSequential]} {
        $inst setDoNotTouch 1
      }
      lappend members $inst
    }
  }
  $low setDoNotTouch 1

  pack_spare_group $members $x $y
  return [llength $members]
}

# A group is packed on legal sites in rows about 3 um wide from the given
# point, and fixed there. The detailed placement then moves the logic that
# global placement put under it, which keeps the group together.
proc pack_spare_group {members x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round(3.0 * $dbu)}]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x && [$box xMax] >= $x + $limit} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set index 0
  while {$index < [llength $rows] - 1 && [lindex $rows [expr {$index + 1}] 0] <= $y} {
    incr index
  }
  if {[llength $rows] < 8 || $index > [llength $rows] - 8} {
    utl::error FLW 926 "no room in the rows for a spare group at [expr {$x / $dbu}] [expr {$y / $dbu}]"
  }

  set row [lindex $rows $index 1]
  set site [[$row getSite] getWidth]
  set start [expr {[[$row getBBox] xMin] + ($x - [[$row getBBox] xMin]) / $site * $site}]
  set cursor $start
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    while {1} {
      if {$cursor + $width - $start > $limit} {
        incr index
        set row [lindex $rows $index 1]
        set cursor $start
      }
      set box [$row getBBox]
      set blocked [blocking_instance $block $cursor [$box yMin] [expr {$cursor + $width}] [$box yMax] $members]
      if {$blocked eq ""} break
      set cursor [expr {$start + (($blocked - $start + $site - 1) / $site) * $site}]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    set cursor [expr {$cursor + $width}]
  }
}

# right edge of a fixed cell, macro or region that a box would overlap
proc blocking_instance {block x_low y_low x_high y_high members} {
  set found ""
  foreach inst [$block getInsts] {
    set kind [[$inst getMaster] getType]
    if {([$inst getPlacementStatus] ni {FIRM LOCKED COVER} && ![string match *WELLTAP* $kind] &&
         ![string match *ENDCAP* $kind]) || $inst in $members} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
      set found [expr {$found eq "" ? [$box xMax] : max($found, [$box xMax])}]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[$box xMin] < $x_high && [$box xMax] > $x_low && [$box yMin] < $y_high && [$box yMax] > $y_low} {
        set found [expr {$found eq "" ? [$box xMax] : max($found, [$box xMax])}]
      }
    }
  }
  return $found
}
