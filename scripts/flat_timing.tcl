proc fail {message} {
  puts "flat_timing: FAIL: $message"
  exit 1
}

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

with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers\.(.*)Found \d+ partially unannotated drivers\.(.*)$} $text -> whole partly]} {
  fail "unparsed annotation report: $text"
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
set whole [loaded $whole]
set partly [loaded $partly]
if {[llength $whole] || [llength $partly]} {
  puts "without parasitics: [lrange $whole 0 19]"
  puts "partly annotated: [lrange $partly 0 19]"
  fail "[llength $whole] loaded nets without parasitics and [llength $partly] partly annotated"
}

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
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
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

if {$failed} {
  fail "$mode $corner (paths in $report)"
}
puts "flat_timing: $mode $corner: PASS"
