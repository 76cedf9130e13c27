set core_period 10000
set here [file dirname [info script]]

# scan load and unload at 100 MHz
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $here boundary.sdc]
source [file join $here partition.sdc]
