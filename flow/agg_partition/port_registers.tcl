# ports and their registers, through at most two buffers or inverters
# The buffers and inverters on the way are gathered in ::port_path_cells.
set ::port_path_cells {}
proc single_input {inst} {
  set inputs 0
  set output NULL
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      incr inputs
    } elseif {[$pin isOutputSignal]} {
      set output $pin
    }
  }
  expr {$inputs == 1 && $output ne "NULL" && ![[$inst getMaster] isSequential]}
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc input_of {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc output_of {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# registers behind a net
proc registers_after {net depth} {
  set found {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[[$inst getMaster] isSequential]} {
      if {[[$pin getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth < 2 && [single_input $inst]} {
      set next [[output_of $inst] getNet]
      if {$next ne "NULL"} {
        set behind [registers_after $next [expr {$depth + 1}]]
        if {[llength $behind]} {
          lappend ::port_path_cells $inst
        }
        lappend found {*}$behind
      }
    }
  }
  return $found
}

# the register that drives a net
proc register_before {net depth} {
  set pin [driver_of $net]
  if {$pin eq "NULL"} {
    return NULL
  }
  set inst [$pin getInst]
  if {[[$inst getMaster] isSequential]} {
    return $inst
  }
  if {$depth < 2 && [single_input $inst]} {
    set next [[input_of $inst] getNet]
    if {$next ne "NULL"} {
      set register [register_before $next [expr {$depth + 1}]]
      if {$register ne "NULL"} {
        lappend ::port_path_cells $inst
      }
      return $register
    }
  }
  return NULL
}
