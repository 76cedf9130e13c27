proc fail {message} {
  puts "flat_timing: FAIL: $message"
  exit 1
}

# Drivers of nets without loads (unused inputs) need no parasitics. A port's
# net is found by its name, because sta takes no port in get_nets -of_objects.
proc loaded {names} {
  set found {}
  foreach name [split [string trim $names] "\n"] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    # an output pin left open drives nothing
    if {$pin ne "" && $net eq ""} {
      continue
    }
    if {$net eq ""
        || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend found $name
    }
  }
  return $found
}

proc check_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found \d+ unannotated drivers\.(.*)Found \d+ partially unannotated drivers\.(.*)$} $text -> whole partly]} {
    fail "unparsed annotation report: $text"
  }
  set whole [loaded $whole]
  set partly [loaded $partly]
  if {[llength $whole] || [llength $partly]} {
    puts "without parasitics: [lrange $whole 0 19]"
    puts "partly annotated: [lrange $partly 0 19]"
    fail "[llength $whole] loaded nets without parasitics and [llength $partly] partly annotated"
  }
}

# Clock pins of registers and of the macro's instances, by group: the top
# (an empty prefix) and each placement. The macro's clock pins are those that
# its library marks as clocks. Errors here are raised, not failed, so that the
# caller keeps its own verdict.
proc clock_sinks {instances macro} {
  set groups [dict create]
  foreach prefix [concat {""} $instances] {
    dict set groups $prefix [dict create registers {} macros {}]
  }

  set clock_pins {}
  foreach lib_pin [get_lib_pins -quiet */$macro/*] {
    if {[get_property $lib_pin is_clock]} {
      lappend clock_pins [get_property $lib_pin name]
    }
  }
  set clock_pins [lsort -unique $clock_pins]
  if {![llength $clock_pins]} {
    error "no clock pin on $macro in the libraries"
  }

  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
    set name [get_full_name $cell]
    foreach pin_name $clock_pins {
      set pin [get_pins -quiet $name/$pin_name]
      if {$pin eq ""} {
        error "$name has no pin $pin_name"
      }
      dict with groups [sink_group $name $instances] {
        lappend macros $pin
      }
    }
  }

  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $macro} {
      continue
    }
    dict with groups [sink_group [get_full_name $cell] $instances] {
      lappend registers $pin
    }
  }

  # every sink on some clock, or its group would lose it unseen
  dict for {prefix sinks} $groups {
    foreach pin [concat {*}[dict values $sinks]] {
      if {![llength [get_property $pin clocks]]} {
        error "no clock reaches [get_full_name $pin]"
      }
    }
  }
  return $groups
}

proc sink_group {name instances} {
  set first [lindex [split $name /] 0]
  if {[string first / $name] > 0 && $first in $instances} {
    return $first
  }
  return ""
}

# Every register and macro here takes the rising edge, so a pin that the
# clock reaches inverted, or that two clocks reach, is an error.
proc clock_arrival {clock pins} {
  set least {}
  set greatest {}
  set count 0
  foreach pin $pins {
    set clocks [lmap object [get_property $pin clocks] {get_property $object name}]
    if {$clock ni $clocks} {
      continue
    }
    set name [get_full_name $pin]
    if {[llength $clocks] > 1} {
      error "$name is clocked by [join $clocks {, }]"
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set late_fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "no arrival of $clock at $name"
    }
    if {[string is double -strict $late_fall] && $late_fall < $late} {
      error "$clock reaches $name inverted"
    }
    if {$least eq "" || $early < $least} {
      set least $early
    }
    if {$greatest eq "" || $late > $greatest} {
      set greatest $late
    }
    incr count
  }
  return [list $count $least $greatest]
}

# one line for each group, as: clock_arrival LEVEL CORNER CLOCK GROUP PINS
# LEAST GREATEST SKEW, in ps
proc report_clock_groups {level corner clock groups} {
  foreach {group pins} $groups {
    lassign [clock_arrival $clock $pins] count least greatest
    if {!$count} {
      error "$level $corner $clock: no clock pin in group $group"
    }
    puts [format "clock_arrival %s %s %s %s %d %.1f %.1f %.1f" $level $corner $clock $group \
            $count $least $greatest [expr {$greatest - $least}]]
  }
}
