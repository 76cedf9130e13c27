source [file join [file dirname [info script]] timing_procs.tcl]

foreach name {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_LIBS FLAT_TOP FLAT_TOP_NETLIST FLAT_TOP_SPEF
              FLAT_PARTITION FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_INSTANCES FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set instances $::env(FLAT_INSTANCES)
set report $::env(FLAT_REPORT)

foreach file [list $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
                $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_PARTITION_SPEF) {*}$::env(FLAT_LIBS)] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# one corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# both levels, linked
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design $::env(FLAT_TOP)

set placed {}
foreach cell [get_cells -filter "ref_name == $::env(FLAT_PARTITION)" *] {
  lappend placed [get_full_name $cell]
}
if {[lsort $placed] ne [lsort $instances]} {
  fail "$::env(FLAT_TOP) holds $::env(FLAT_PARTITION) as {[lsort $placed]}, expected {[lsort $instances]}"
}

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

check_annotation

# The port budgets in the constraints count from the mean arrival of the
# built clock tree, which the constraints measure only once told it is built.
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# worst slack and paths
set failed 0
close [open $report w]
foreach {check delay} {setup max hold min} {
  set worst {}
  set by_clock [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
    set clock [get_full_name [get_property $path endpoint_clock]]
    if {![dict exists $by_clock $clock] || $slack < [dict get $by_clock $clock]} {
      dict set by_clock $clock $slack
    }
  }
  dict for {clock slack} $by_clock {
    puts [format "flat_timing: %s %s clock %s %s: worst slack %.1f ps" $mode $corner $clock $check $slack]
  }
  if {$worst eq ""} {
    puts "flat_timing: $mode $corner: no $check path"
    set failed 1
    continue
  }
  lassign $worst slack endpoint
  puts [format "flat_timing: %s %s %s: worst slack %.1f ps at %s" $mode $corner $check $slack $endpoint]
  if {$slack < 0} {
    set failed 1
  }
  report_checks -path_delay $delay -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 >> $report
}

# paths across the partition pins, whose budgets flat timing settles
set boundary [get_pins [lmap instance $instances {string cat $instance /*}]]
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} {
    puts "flat_timing: $mode $corner: no $check path across the partition pins"
    set failed 1
    continue
  }
  lassign $worst slack endpoint
  puts [format "flat_timing: %s %s boundary %s: worst slack %.1f ps at %s" $mode $corner $check $slack $endpoint]
}

# worst slack at each interface's ports, against its budget in the constraints
foreach {interface pattern} {ingress ing_* credit crd_* egress egr_* fabric ahb_*} {
  foreach {check delay} {setup max hold min} {
    set worst {}
    foreach {side direction} {-from input -to output} {
      set ports [get_ports -quiet $pattern -filter "direction == $direction"]
      if {[llength $ports] == 0} {
        continue
      }
      foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
      }
    }
    if {$worst eq ""} {
      puts "flat_timing: $mode $corner: no $check path at the $interface ports"
      set failed 1
      continue
    }
    lassign $worst slack startpoint endpoint
    puts [format "flat_timing: %s %s ports %s %s: worst slack %.1f ps from %s to %s" \
      $mode $corner $interface $check $slack $startpoint $endpoint]
  }
}

# clock arrival by group
# Partition groups are formed only for the clocks that the partition's own
# constraints define. A failure here gets a line of its own and leaves the
# timing verdict below as it is.
if {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) ne ""} {
  set status [catch {
    set sinks [clock_sinks $instances $::env(FLAT_MACRO)]
    foreach clock $::env(FLAT_CLOCKS) {
      set groups [list top/registers [dict get $sinks "" registers]]
      if {[llength [dict get $sinks "" macros]]} {
        lappend groups top/macros [dict get $sinks "" macros]
      }
      if {$clock in $::env(FLAT_PARTITION_CLOCKS)} {
        foreach instance $instances {
          set entry [get_pins -of_objects [get_cells $instance] -filter "direction == input"]
          lappend groups $instance/clock_pin $entry \
            $instance/registers [dict get $sinks $instance registers] \
            $instance/macros [dict get $sinks $instance macros]
        }
      }
      set all {}
      dict for {prefix sink} $sinks {
        lappend all {*}[dict get $sink registers] {*}[dict get $sink macros]
      }
      lappend groups all $all
      report_clock_groups $::env(FLAT_TOP) $corner $clock $groups
    }
  } message]
  if {$status} {
    puts "flat_timing: clocks $mode $corner: FAIL: $message"
  } else {
    puts "flat_timing: clocks $mode $corner: PASS"
  }
}

if {$failed} {
  fail "$mode $corner (paths in $report)"
}
puts "flat_timing: $mode $corner: PASS"
