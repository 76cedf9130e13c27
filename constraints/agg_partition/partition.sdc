if {![info exists core_period]} {
  set core_period 1111
}

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file has only a typical view, so it takes twice the derate.
set macro [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -early 0.90 $macro
set_timing_derate -cell_delay -late 1.10 $macro

# port budgets
# Every port is registered at the pin on both sides of the boundary, and each
# side owns 300 ps of the period. Budgets count from the mean clock arrival at
# the partition's registers, so they follow the tree once it is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# reset
set_input_delay {*}$outside -max 300 [get_ports core_rst_n]
set_input_delay {*}$outside -min 20 [get_ports core_rst_n]

# ingress
set ingress [get_ports {ing_valid ing_sender[*] ing_data[*]}]
set_input_delay {*}$outside -max 300 $ingress
set_input_delay {*}$outside -min 20 $ingress

# credit return
set credit [get_ports {crd_valid crd_sender[*]}]
set_output_delay {*}$outside -max 300 $credit
set_output_delay {*}$outside -min 0 $credit

# output records
set records [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -max 300 $records
set_output_delay {*}$outside -min 0 $records
set_input_delay {*}$outside -max 300 [get_ports out_credit]
set_input_delay {*}$outside -min 20 [get_ports out_credit]

# configuration and status
set configuration [get_ports {cfg_active[*] cfg_start}]
set_input_delay {*}$outside -max 300 $configuration
set_input_delay {*}$outside -min 20 $configuration
set status [get_ports {stat_word[*] stat_done}]
set_output_delay {*}$outside -max 300 $status
set_output_delay {*}$outside -min 0 $status

# test
set test [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 300 $test
set_input_delay {*}$outside -min 20 $test
set_output_delay {*}$outside -max 300 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]
