if {![info exists core_period]} {
  set core_period 1111
}
set here [file dirname [info script]]

# mission mode, with scan off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $here boundary.sdc]
source [file join $here partition.sdc]
