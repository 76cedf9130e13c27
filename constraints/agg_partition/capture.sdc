set core_period 10000
set here [file dirname [info script]]

# scan capture at 100 MHz through the functional paths
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $here boundary.sdc]
source [file join $here partition.sdc]
