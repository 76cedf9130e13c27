# clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test mode
# The tester holds test_mode at 1, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# core ports
# The tester takes 4000 ps of the 10000 ps cycle outside, on every port.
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
set core_inputs [get_ports [concat {ing_valid ing_sender[*] ing_data[*] egr_ready core_rst_n} $core_scan_in]]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [get_ports [concat {crd_valid crd_sender[*] crd_count[*] egr_valid egr_data[*]} $core_scan_out]]
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# fabric ports
set fab_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready fab_rst_n scan_in[39]}]
set_input_delay {*}$fab_outside -max 4000 $fab_inputs
set_input_delay {*}$fab_outside -min 0 $fab_inputs
set fab_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[39]}]
set_output_delay {*}$fab_outside -max 4000 $fab_outputs
set_output_delay {*}$fab_outside -min 0 $fab_outputs

# reset synchronizers
# The tester drives each reset straight through the synchronizer's bypass, so
# the synchronizer's own flops are unused in test and their removal against
# the pin is not checked.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}] \
  -to [get_cells {u_core_reset_sync.stage* u_fab_reset_sync.stage*}]

# clock crossings
# The clocks stay asynchronous in test. Bound each direction to one cycle
# and drop hold, as in mission mode.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
