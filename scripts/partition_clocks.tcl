source [file join [file dirname [info script]] timing_procs.tcl]

foreach name {FLAT_CORNER FLAT_SDC FLAT_LIBS FLAT_PARTITION FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_MACRO} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set partition $::env(FLAT_PARTITION)

foreach file [list $::env(FLAT_SDC) $::env(FLAT_PARTITION_NETLIST) $::env(FLAT_PARTITION_SPEF) {*}$::env(FLAT_LIBS)] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# the partition alone, at one corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design $partition
read_spef $::env(FLAT_PARTITION_SPEF)
check_annotation

set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# clock arrival from the partition's own clock pin
set clocks [lmap clock [all_clocks] {get_property $clock name}]
puts "flat_timing: $partition clocks: $clocks"
set status [catch {
  set sinks [dict get [clock_sinks {} $::env(FLAT_MACRO)] ""]
  set registers [dict get $sinks registers]
  set macros [dict get $sinks macros]
  foreach clock $clocks {
    report_clock_groups $partition $corner $clock \
      [list registers $registers macros $macros all [concat $registers $macros]]
  }
} message]
if {$status} {
  fail "clocks $partition $corner: $message"
}
puts "flat_timing: clocks $partition $corner: PASS"
