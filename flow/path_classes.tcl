foreach library $::env(REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(REPORT_DB)

# A routed design is timed on its built tree and its extracted wires, a placed
# one with ideal clocks and wires estimated from the placement.
set routed [expr {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

# A class is the endpoint's instance path with the indices taken out, so that
# the sixteen leaves or four nodes count as one. Output ports form one class.
proc path_class {pin} {
  if {[get_property $pin is_port]} {
    return "output ports"
  }
  set name [get_full_name $pin]
  set instance [file rootname [string map {/ .} [get_full_name [get_cells -of_objects $pin]]]]
  regsub -all {\[[0-9]+\]} $instance {} instance
  regsub -all {\$_[A-Z0-9_]+$} $instance {} instance
  return $instance
}

proc threshold {master} {
  if {[string match *_ASAP7_75t_SL $master]} {
    return SLVT
  } elseif {[string match *_ASAP7_75t_L $master]} {
    return LVT
  } elseif {[string match *_ASAP7_75t_R $master]} {
    return RVT
  }
  return other
}

# worst setup path of each class, with the cells along it by threshold
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_property $path endpoint]
  set class [path_class $endpoint]
  if {[dict exists $worst $class]} {
    dict set worst $class count [expr {[dict get $worst $class count] + 1}]
    continue
  }
  set counts [dict create SLVT 0 LVT 0 RVT 0 other 0]
  set start ""
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {$start eq ""} {
      set start [get_full_name $pin]
    }
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {$cell_name eq $previous} {
      continue
    }
    set previous $cell_name
    dict incr counts [threshold [get_property $cell ref_name]]
  }
  dict set worst $class [dict create slack [get_property $path slack] count 1 \
    start $start end [get_full_name $endpoint] counts $counts]
}

puts "class | worst setup slack (ps) | endpoints | cells SLVT/LVT/RVT | from | to"
foreach class [dict keys $worst] {
  set entry [dict get $worst $class]
  set counts [dict get $entry counts]
  puts [format "%s | %.1f | %d | %d/%d/%d | %s | %s" $class [dict get $entry slack] [dict get $entry count] \
    [dict get $counts SLVT] [dict get $counts LVT] [dict get $counts RVT] [dict get $entry start] [dict get $entry end]]
}
