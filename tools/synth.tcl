lassign $argv top file_list sdc_file out_dir
if {$out_dir eq ""} {
  error "usage: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR"
}
file mkdir $out_dir
set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 6}]
set_thread_count $threads

# libraries
# The macro and block views go last, because the first library sets the time
# unit (ps).
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# hardened blocks, by their timing views and abstracts
if {[info exists env(SYNTH_BLOCK_LIBS)]} {
  foreach library $env(SYNTH_BLOCK_LIBS) {
    read_liberty $library
  }
}

set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/fakeregfile_128x64.lef]
if {[info exists env(SYNTH_BLOCK_LEFS)]} {
  read_lef $env(SYNTH_BLOCK_LEFS)
}

# cells kept out of the netlist
# DFFHQx4 has no scan twin, scan flops are put in after the floorplan, and the
# small xp and x1p cells are barred by the platform to ease routing. Flops come
# from LVT alone, the first threshold, as in the platform's own flow.
set_dont_use {*/DFFHQx4_* */DFFLQ* */SDF* */DHL* */DLL* \
  */DFFHQN*_ASAP7_75t_R */DFFHQN*_ASAP7_75t_SL \
  */*x1p*_ASAP7* */*xp*_ASAP7*}

# registers
# Keep every register under its own name with its own polarity, so that the
# equivalence check pairs them and the scan swap finds one flop for each bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set files {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lappend files $line
}
close $handle
read_rtl -top $top {*}$files

# A speed grade's constraints source the base grade's from a sibling folder.
set sdc_dirs [list -read_dir /opt/signoff]
foreach dir [lsort [glob -type d [file join [file dirname [file dirname $sdc_file]] *]]] {
  lappend sdc_dirs -read_dir $dir
}
read_sdc {*}$sdc_dirs $sdc_file

# clock gates
# The gates are kept as written, also where synthesis finds an enable constant.
set gates [get_cells -hierarchical *.u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort medium -stages $out_dir/stages

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
