# Each flop keeps its name, so that the equivalence check pairs it. Flops with
# an asynchronous reset (the reset synchronizers) have no scan twin and stay as
# they are. Scan inputs stay open until the chains are stitched by location
# after global placement.
set block [ord::get_db_block]
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_flop $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}
utl::report "scan: $swapped flops swapped to [$scan_flop getName]"
