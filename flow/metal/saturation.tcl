# Both halves of the status word stop at all ones, made from spare cells and
# new wires alone on the routed, filled and landed base. Each counter's
# increment enters its own logic through a few nets that depend on the
# payload stage's valid register. Each such net is gated with the counter's
# all-ones detect (four NOR4 on the flops' QN, one NAND4), so that a full
# counter sees no increment. The cell list, places and sizes stay as they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design base.odb base.sdc
source [file join $::env(PARTITION_FLOW_DIR) port_registers.tcl]

source $::env(ROUTER_SETTINGS)
source [file join $::env(PARTITION_FLOW_DIR) route.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_route -start_incremental

proc output_net {inst} {
  set pin [output_of $inst]
  if {$pin eq "NULL"} {
    return NULL
  }
  return [$pin getNet]
}

# free spares, as the base left them: every input on a tie net, output open
proc tied {net} {
  set pin [driver_of $net]
  expr {$pin ne "NULL" && [string match TIE* [[[$pin getInst] getMaster] getName]]}
}

set ::free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> role]} continue
  if {[output_net $inst] ne "NULL"} continue
  set all_tied 1
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] ne "CLOCK" &&
        ([$pin getNet] eq "NULL" || ![tied [$pin getNet]])} {
      set all_tied 0
    }
  }
  if {$all_tied} {
    dict lappend ::free $role $inst
  }
}

set ::touched {}
set ::used {}

# nearest free spare of a role, with its inputs taken off the tie net
proc take_spare {role x y} {
  if {![dict exists $::free $role] || ![llength [dict get $::free $role]]} {
    utl::error FLW 931 "no free spare $role left"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $::free $role] {
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  dict set ::free $role [lsearch -all -inline -not -exact [dict get $::free $role] $best]
  # the base keeps spares and tie nets from repair, not from this change
  $best setDoNotTouch 0
  foreach pin [$best getITerms] {
    if {[$pin isInputSignal]} {
      set tie [$pin getNet]
      lappend ::touched $tie
      $tie setDoNotTouch 0
      $pin disconnect
      $tie setDoNotTouch 1
    }
  }
  lappend ::used $best
  return $best
}

proc join_pins {inst nets} {
  foreach name {A B C D} net $nets {
    if {$net eq ""} break
    [$inst findITerm $name] connect $net
    lappend ::touched $net
  }
}

proc new_output {inst name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [output_of $inst] connect $net
  lappend ::touched $net
  return $net
}

# How a net follows the valid register when that register is low: zero
# (zero), one (one), or neither. Buffers and AND, OR, AO, OA keep the
# value, inverters and the inverting gates flip it. A net that the valid
# register reaches through anything else stops the change.
proc when_invalid {net valid_net} {
  if {$net eq $valid_net} {
    return one
  }
  if {[dict exists $::invalid_values $net]} {
    return [dict get $::invalid_values $net]
  }
  set value [invalid_value $net $valid_net]
  dict set ::invalid_values $net $value
  return $value
}
set ::invalid_values {}

proc invalid_value {net valid_net} {
  set pin [driver_of $net]
  if {$pin eq "NULL"} {
    return none
  }
  set inst [$pin getInst]
  if {[[$inst getMaster] isSequential]} {
    return none
  }
  set master [[$inst getMaster] getName]
  set values {}
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set value [when_invalid [$input getNet] $valid_net]
    if {$value ne "none"} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return none
  }
  if {[regexp {^(INV|BUF|HB)} $master] && [llength $values] == 1} {
    set kept [lindex $values 0]
  } elseif {[regexp {^AND|^AO\d} $master] && "zero" in $values} {
    set kept zero
  } elseif {[regexp {^OR|^OA\d} $master] && "one" in $values} {
    set kept one
  } elseif {[regexp {^NAND|^AOI} $master] && "zero" in $values} {
    set kept one
  } elseif {[regexp {^NOR|^OAI} $master] && "one" in $values} {
    set kept zero
  } else {
    utl::error FLW 932 "[$inst getName] ($master) passes the valid register in a way the change cannot gate"
  }
  if {[regexp {^(INV|NAND|NOR|AOI|OAI)} $master]} {
    return [expr {$kept eq "zero" ? "one" : "zero"}]
  }
  return $kept
}

# increment source
set valid ""
foreach inst [$block getInsts] {
  if {[string match {u_payload.stage_valid*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    set valid $inst
  }
}
if {$valid eq ""} {
  utl::error FLW 933 "no valid register in the payload stage"
}
set valid_net [output_net $valid]

foreach {counter first last} {count 0 15 drop 16 31} {
  set registers {}
  set x 0
  set y 0
  for {set bit $first} {$bit <= $last} {incr bit} {
    set register [register_before [[$block findBTerm "stat_word\[$bit\]"] getNet] 0]
    if {$register eq "NULL"} {
      utl::error FLW 934 "no register drives stat_word\[$bit\]"
    }
    lappend registers $register
    lassign [$register getLocation] register_x register_y
    incr x $register_x
    incr y $register_y
  }
  set x [expr {$x / 16}]
  set y [expr {$y / 16}]

  # the counter's own logic, back from its flops to other registers
  set cone {}
  set queue {}
  foreach register $registers {
    lappend queue [[$register findITerm D] getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set pin [driver_of $net]
    if {$pin eq "NULL"} continue
    set inst [$pin getInst]
    if {[[$inst getMaster] isSequential] || [dict exists $cone [$inst getName]]} continue
    dict set cone [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }

  # cells that serve this counter alone
  set own $cone
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $own {
      foreach load [[output_net $inst] getITerms] {
        set load_inst [$load getInst]
        if {[$load isOutputSignal] || $load_inst in $registers} continue
        if {![dict exists $own [$load_inst getName]]} {
          dict unset own $name
          set changed 1
          break
        }
      }
    }
  }

  foreach register $registers {
    set pin [driver_of [[$register findITerm D] getNet]]
    if {$pin eq "NULL" || ![dict exists $own [[$pin getInst] getName]]} {
      utl::error FLW 936 "[$register getName] takes its next state from logic that other registers share"
    }
  }

  # nets that carry the increment into those cells
  set entries {}
  dict for {name inst} $own {
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
      set net [$pin getNet]
      set source [driver_of $net]
      if {$source ne "NULL" && [dict exists $own [[$source getInst] getName]]} continue
      set value [when_invalid $net $valid_net]
      if {$value ne "none"} {
        dict lappend entries [$net getName] $pin
        dict set entry_values [$net getName] $value
      }
    }
  }
  if {![dict size $entries]} {
    utl::error FLW 935 "the $counter counter has no increment from the valid register"
  }

  # all-ones detect, from the flops' QN in fours
  set groups {}
  for {set quarter 0} {$quarter < 4} {incr quarter} {
    set nets {}
    foreach register [lrange $registers [expr {4 * $quarter}] [expr {4 * $quarter + 3}]] {
      lappend nets [[$register findITerm QN] getNet]
    }
    set gate [take_spare nor4 $x $y]
    join_pins $gate $nets
    lappend groups [new_output $gate ${counter}_ones_$quarter]
  }
  set gate [take_spare nand4 $x $y]
  join_pins $gate $groups
  set not_full [new_output $gate ${counter}_not_full]

  # gated increment: a net that is low while the valid register is low is
  # ANDed with not_full, one that is high then is ORed with full
  dict for {name pins} $entries {
    set net [$block findNet $name]
    set load_x 0
    set load_y 0
    foreach pin $pins {
      lassign [[$pin getInst] getLocation] pin_x pin_y
      incr load_x $pin_x
      incr load_y $pin_y
    }
    set load_x [expr {$load_x / [llength $pins]}]
    set load_y [expr {$load_y / [llength $pins]}]
    set nand [take_spare nand2 $load_x $load_y]
    set inverter [take_spare inv $load_x $load_y]
    if {[dict get $entry_values $name] eq "zero"} {
      join_pins $nand [list $net $not_full]
      set middle [new_output $nand ${counter}_${name}_blocked]
      join_pins $inverter [list $middle]
      set gated [new_output $inverter ${counter}_${name}_gated]
    } else {
      join_pins $inverter [list $net]
      set middle [new_output $inverter ${counter}_${name}_inverted]
      join_pins $nand [list $middle $not_full]
      set gated [new_output $nand ${counter}_${name}_gated]
    }
    foreach pin $pins {
      $pin disconnect
      $pin connect $gated
    }
    lappend ::touched $net
    utl::report "metal: $counter counter takes [llength $pins] pins of $name ([dict get $entry_values $name] while invalid) through [$nand getName] and [$inverter getName]"
  }
}

# new wires for every net whose pins changed
set rerouted 0
foreach net [lsort -unique $::touched] {
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
global_route -end_incremental

foreach inst $::used {
  lassign [$inst getLocation] inst_x inst_y
  utl::report [format "metal: %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($inst_x) / $dbu}] [expr {double($inst_y) / $dbu}]]
}
utl::report "metal: [llength $::used] spare cells used, $rerouted nets to route again"

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
