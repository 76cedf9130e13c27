# Writes the scan chains of a routed database, one line a chain: its bit and
# its flops from scan_in to scan_out. Buffers on the links are passed over.
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# the flop or port behind a net, through buffers
proc source_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return [list other $master]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set path {}
  lassign [source_of [$bterm getNet]] kind item
  while {$kind eq "flop"} {
    set path [linsert $path 0 [$item getName]]
    lassign [source_of [[$item findITerm SI] getNet]] kind item
  }
  if {$kind ne "port" || $item ne "scan_in\[$bit\]"} {
    utl::error FLW 930 "chain $bit reaches $kind $item in place of scan_in\[$bit\]"
  }
  lappend chains [list $bit $path]
}
if {![llength $chains]} {
  utl::error FLW 931 "no scan chains in $::env(ECO_DB)"
}

set report [open $::env(ECO_CHAINS) w]
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain bit path
  puts $report [list $bit $path]
}
close $report
utl::report "eco: [llength $chains] chains written"
