# A scan port pair is free when scan_in drives nothing yet. Ports that the RTL
# already joins to a partition's chains are left alone. Each clock domain gets
# chains of its own, and within a domain the flops are cut into bands from
# north to south, one band a chain. A chain runs east along the north half of
# its band and back west along the south half, so that it starts and ends on
# the same side. SDFH has only QN, so every stage inverts.
set chain_limit $::env(SCAN_CHAIN_LIMIT)
set first_stage {*.stage1*}

set block [ord::get_db_block]

proc location {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Follows a clock net back through clock gates and buffers to its port.
proc clock_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set source NULL
    foreach name {CLK A} {
      set pin [$driver findITerm $name]
      if {$pin ne "NULL"} {
        set source [$pin getNet]
        break
      }
    }
    set net $source
  }
  return ""
}

# A buffer beside the pin, on the port's side of the net, so that every scan
# port has a cell of its own as the other ports do.
proc port_buffer {port input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
    "[string map {[ _ ] {}} [$port getName]]_buffer"]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lassign [location $port] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] + 1000), [$core xMax] - 1000)}]
  set y [expr {min(max($y, [$core yMin] + 1000), [$core yMax] - 1000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Removes the tie or buffers that drove a scan output before stitching.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set pin [lindex [$net getITerms] 0]
    if {![$pin isOutputSignal]} return
    set driver [$pin getInst]
    set next NULL
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set next [$input getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# free scan ports
set free {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend free $bit
  }
}
set free [lsort -integer $free]
if {![llength $free]} {
  utl::error FLW 910 "no free scan ports"
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    utl::error FLW 911 "scan flop [$inst getName] is not placed"
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    utl::error FLW 913 "scan flop [$inst getName] has a clock from no port"
  }
  lassign [location $inst] x y
  dict lappend domains $root [list $inst $x $y]
}

# Each domain gets the chains that its flops need, and the ports left over go
# to the domains whose chains are longest. A level may fix the count of every
# domain instead (SCAN_DOMAIN_CHAINS, clock port and count by turns), and its
# domains then take the free bits in the order given.
set chains {}
if {[info exists ::env(SCAN_DOMAIN_CHAINS)] && $::env(SCAN_DOMAIN_CHAINS) ne ""} {
  set needed 0
  foreach {root count} $::env(SCAN_DOMAIN_CHAINS) {
    if {![dict exists $domains $root]} {
      utl::error FLW 915 "no scan flops on the clock $root"
    }
    set flops [llength [dict get $domains $root]]
    if {$flops > $count * $chain_limit} {
      utl::error FLW 916 "$flops flops on $root do not fit $count chains of at most $chain_limit"
    }
    dict set chains $root $count
    incr needed $count
  }
  dict for {root flops} $domains {
    if {![dict exists $chains $root]} {
      utl::error FLW 917 "[llength $flops] scan flops on $root, which has no chains"
    }
  }
  if {$needed > [llength $free]} {
    utl::error FLW 912 "$needed chains needed, [llength $free] scan ports free"
  }
  set order [dict keys $chains]
} else {
  set needed 0
  dict for {root flops} $domains {
    set count [expr {int(ceil(double([llength $flops]) / $chain_limit))}]
    dict set chains $root $count
    incr needed $count
  }
  if {$needed > [llength $free]} {
    utl::error FLW 912 "$needed chains of at most $chain_limit flops needed, [llength $free] scan ports free"
  }
  for {set spare [expr {[llength $free] - $needed}]} {$spare > 0} {incr spare -1} {
    set longest ""
    dict for {root count} $chains {
      set length [expr {double([llength [dict get $domains $root]]) / $count}]
      if {$longest eq "" || $length > $most} {
        set longest $root
        set most $length
      }
    }
    dict incr chains $longest
  }

  # the largest domain takes the lowest bits
  set sizes {}
  dict for {root flops} $domains {
    lappend sizes [list $root [llength $flops]]
  }
  set order [lmap entry [lsort -integer -decreasing -index 1 $sizes] { lindex $entry 0 }]
}

# Each chain is also written out as a line: its bit, its length and its flops
# from scan_in to scan_out.
set report [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]

set next 0
foreach root $order {
  set count [dict get $chains $root]
  set bits [lrange $free $next [expr {$next + $count - 1}]]
  incr next $count

  # ports and bands both north to south
  set ports {}
  foreach bit $bits {
    lassign [location [$block findBTerm "scan_in\[$bit\]"]] x y
    lappend ports [list $bit $x $y]
  }
  set ports [lsort -integer -decreasing -index 2 [lsort -integer -index 1 $ports]]
  set flops [lsort -integer -decreasing -index 2 [dict get $domains $root]]
  set length [expr {int(ceil(double([llength $flops]) / $count))}]

  set chain 0
  foreach port $ports {
    set bit [lindex $port 0]
    set band [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    incr chain
    if {![llength $band]} continue

    # east along the north half, west along the south half
    set half [expr {[llength $band] / 2}]
    set path [concat \
      [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
    set path [lmap item $path { lindex $item 0 }]

    # the last flop that is no first stage of a synchronizer ends the chain
    for {set last [expr {[llength $path] - 1}]} {$last >= 0} {incr last -1} {
      if {![string match $first_stage [[lindex $path $last] getName]]} break
    }
    if {$last < 0} {
      utl::error FLW 914 "chain $bit holds first stages of synchronizers alone"
    }
    set path [concat [lreplace $path $last $last] [list [lindex $path $last]]]

    set input [$block findBTerm "scan_in\[$bit\]"]
    set port_net [$input getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $input connect $port_net
    }
    set previous [odb::dbNet_create $block "scan_chain_${bit}_in"]
    port_buffer $input $port_net $previous
    foreach inst $path {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $previous
      }
    }

    # the scan output leaves its tie for the end of the chain
    set output [$block findBTerm "scan_out\[$bit\]"]
    set tied [$output getNet]
    $output disconnect
    set port_net [odb::dbNet_create $block "scan_chain_${bit}_out"]
    $output connect $port_net
    port_buffer $output $previous $port_net
    remove_unloaded $tied

    utl::report "scan: chain $bit on $root has [llength $path] flops"
    puts $report "$bit [llength $path] [lmap inst $path { $inst getName }]"
  }
}
close $report

global_connect
