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
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1

  set cells 1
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
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {![$cell isSequential]} {
        $inst setDoNotTouch 1
      }
      incr cells
    }
  }
  $low setDoNotTouch 1
  return $cells
}
