if {![info exists core_period]} {
  set core_period 1111
}
if {![info exists fab_period]} {
  set fab_period 2222
}

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 35 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# mission mode
# test_mode is tied low in the system. Holding it here keeps the reset pins
# off the synchronizers' bypass, so each reset reaches only its synchronizer.
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file inside the partitions has a typical view only, so its
# arcs carry twice the common derate. It matters in flat timing of both levels.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# port drive and load
# The timing views leave them out (port_environment 0), since the timing
# model would count the driving cell into every arc.
if {![info exists port_environment] || $port_environment} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 10 [all_outputs]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# ingress
set ingress_ports [get_ports {ing_valid ing_sender[*] ing_data[*]}]
set_input_delay {*}$core_outside -max 500 $ingress_ports
set_input_delay {*}$core_outside -min 0 $ingress_ports

# credit return
set credit_ports [get_ports {crd_valid crd_sender[*] crd_count[*]}]
set_output_delay {*}$core_outside -max 445 $credit_ports
set_output_delay {*}$core_outside -min 0 $credit_ports

# egress
set_input_delay {*}$core_outside -max 500 [get_ports egr_ready]
set_input_delay {*}$core_outside -min 0 [get_ports egr_ready]
set egress_ports [get_ports {egr_valid egr_data[*]}]
set_output_delay {*}$core_outside -max 445 $egress_ports
set_output_delay {*}$core_outside -min 0 $egress_ports

# ahb-lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fab_outside -max 1000 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fab_outside -max 1000 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fab_outside 0 [get_ports fab_rst_n]

# Both resets assert asynchronously and are released through a synchronizer
# in their own domain. Bound each to one period of its clock and drop hold.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $fab_period -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# clock crossings
# Every crossing passes a two-flop synchronizer or is held stable behind a
# handshake. Bound each direction to one core period and drop hold.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# test ports
# Scan ports carry data only in shift mode. Here they are timed from the
# mean clock arrival with a nominal 100 ps outside, which keeps their hold
# checks and lets the flow repair the shift paths while scan_en is left free.
# The sign-off check takes a zero maximum as no budget at all.
# The fabric flops form the scan chain on bit 39, so its ports are timed on
# fab_clk and every other scan bit on core_clk.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 104} {incr bit} {
  if {$bit != 39} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
  }
}
set test_inputs [get_ports [concat {test_mode scan_en} $core_scan_in]]
set_input_delay {*}$core_outside -max 100 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set test_outputs [get_ports $core_scan_out]
set_output_delay {*}$core_outside -max 100 $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs
set_input_delay {*}$fab_outside -max 100 [get_ports {scan_in[39]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$fab_outside -max 100 [get_ports {scan_out[39]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[39]}]
