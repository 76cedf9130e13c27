read_db $::env(LANDING_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set track_half [expr {[$m4 getWidth] / 2}]

# register file supply pins on M4, in die coordinates
set pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m4} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        dict lappend pins [$net getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
}

# M4 tracks
set track_ys [[$block findTrackGrid $m4] getGridY]

# the grid's V4 vias on those pins
# The grid generator gives such a via an M4 landing as tall as the pin,
# 0.096 um, an even multiple of the minimum width. M4.W.3 bars that wherever
# the register file's own metal is not drawn with it, as in the top's check.
# The landing is cut to the M4 track nearest the pin's centre, which lies off
# the track grid, and keeps the via's cuts and M5.
set landings [dict create]
set moved 0
set cuts_before 0
set cuts_after 0
foreach net_name [dict keys $pins] {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4" || [[$via getTopLayer] getName] ne "M5"} {
        continue
      }
      lassign [$sbox getViaXY] x y
      set pin {}
      foreach rect [dict get $pins $net_name] {
        lassign $rect pin_x0 pin_y0 pin_x1 pin_y1
        if {$x > $pin_x0 && $x < $pin_x1 && $y > $pin_y0 && $y < $pin_y1} {
          set pin $rect
          break
        }
      }
      if {$pin eq {}} {
        continue
      }
      lassign $pin pin_x0 pin_y0 pin_x1 pin_y1

      set track {}
      foreach track_y $track_ys {
        if {$track_y - $track_half >= $pin_y0 && $track_y + $track_half <= $pin_y1} {
          if {$track eq {} || abs($track_y - $y) < abs($track - $y)} {
            set track $track_y
          }
        }
      }
      if {$track eq {}} {
        error "landings: no M4 track inside the pin at $x $y"
      }

      set name [$via getName]_landing
      if {![dict exists $landings $name]} {
        set landing [odb::dbVia_create $block $name]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq $m4} {
            odb::dbBox_create $landing $layer [$box xMin] [expr {-$track_half}] [$box xMax] $track_half
          } else {
            odb::dbBox_create $landing $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }
        }
        dict set landings $name $landing
      }
      set landing [dict get $landings $name]

      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $v4} {
          incr cuts_before
          if {[$box yMin] < -$track_half || [$box yMax] > $track_half} {
            error "landings: cut of [$via getName] outside the landing"
          }
        }
      }
      foreach box [$landing getBoxes] {
        if {[$box getTechLayer] eq $v4} {
          incr cuts_after
        }
      }
      set shape [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $landing $x $track $shape
      incr moved
    }
  }
}

utl::report "landings: $moved vias on register file pins, V4 cuts $cuts_before before and $cuts_after after"
if {$moved == 0 || $cuts_after < $cuts_before} {
  error "landings: the register file pins lost their joins"
}
write_db $::env(LANDING_OUT)
