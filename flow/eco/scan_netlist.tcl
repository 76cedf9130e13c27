# Gives the netlist of the changed RTL the scan chains of the frozen layout,
# so that the layout takes on the change and keeps its chains. Flops that the
# frozen layout has keep their place in its chains. New flops join the chain
# of ECO_SCAN_ANCHOR right behind it, in name order.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_verilog $::env(ECO_NETLIST)
link_design agg_partition
set block [ord::get_db_block]

source $::env(ECO_SCAN_SWAP)

# frozen chains
set chains {}
set known {}
set handle [open $::env(ECO_CHAINS)]
while {[gets $handle line] >= 0} {
  lassign $line bit path
  dict set chains $bit $path
  foreach name $path {
    dict set known $name $bit
  }
}
close $handle

# new flops behind the anchor
set anchor $::env(ECO_SCAN_ANCHOR)
if {![dict exists $known $anchor]} {
  utl::error FLW 940 "the scan anchor $anchor is on no frozen chain"
}
set added {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $known [$inst getName]]} {
    lappend added [$inst getName]
  }
}
set added [lsort $added]
set bit [dict get $known $anchor]
set path [dict get $chains $bit]
set at [expr {[lsearch -exact $path $anchor] + 1}]
dict set chains $bit [linsert $path $at {*}$added]
utl::report "eco: [llength $added] new flops join chain $bit behind $anchor"

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

dict for {bit path} $chains {
  if {[llength $path] > $::env(SCAN_CHAIN_LIMIT)} {
    utl::error FLW 941 "chain $bit has [llength $path] flops, over $::env(SCAN_CHAIN_LIMIT)"
  }
  set input [$block findBTerm "scan_in\[$bit\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
    $input connect $previous
  }
  foreach name $path {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      utl::error FLW 942 "frozen scan flop $name is no scan flop of the new netlist"
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst]
  }

  # the scan output leaves the constant of the RTL
  set output [$block findBTerm "scan_out\[$bit\]"]
  set tied [$output getNet]
  $output disconnect
  if {[llength [$previous getBTerms]]} {
    utl::error FLW 943 "chain $bit ends on a net with a port already"
  }
  $output connect $previous
  if {$tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
  }
}

write_verilog $::env(ECO_SCAN_NETLIST)
utl::report "eco: scan netlist written"
