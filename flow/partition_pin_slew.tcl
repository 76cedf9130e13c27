# Worst slew at the partitions' pins of a routed top, at SS in func mode with
# the router's extraction, for the run records.
foreach library $::env(SLEW_LIBS) {
  read_liberty $library
}
read_db $::env(SLEW_DB)
read_spef $::env(SLEW_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)

foreach direction {output input} {
  set worst 0
  set worst_pin ""
  foreach pin [get_pins -of_objects [get_cells u_part*] -filter "direction == $direction"] {
    if {[get_property $pin is_clock]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} continue
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "partition %s pins: worst slew %.4f ns at %s" $direction [expr {$worst / 1000.0}] $worst_pin]
}
