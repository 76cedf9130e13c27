# Reorders the chains that stitch.tcl wrote once the clock tree is built, so
# that the flops of one clock leaf follow each other. A link between two
# leaves holds only by the skew between them and needs hold buffers, while a
# link on one leaf keeps the whole clock-to-output time. Every chain keeps its
# flops, its first flop and its last, so its ports and its length stay.
set block [ord::get_db_block]
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# The flops nearest each other in turn, from a given point.
proc walk {flops start} {
  set path {}
  set here $start
  while {[llength $flops]} {
    set best 0
    set nearest -1
    set index 0
    foreach inst $flops {
      set gap [distance $here [location $inst]]
      if {$nearest < 0 || $gap < $nearest} {
        set best $index
        set nearest $gap
      }
      incr index
    }
    set inst [lindex $flops $best]
    lappend path $inst
    set here [location $inst]
    set flops [lreplace $flops $best $best]
  }
  return $path
}

proc leaf {inst} {
  [[$inst findITerm CLK] getNet] getName
}

set handle [open $chain_file]
set chains [split [string trim [read $handle]] \n]
close $handle

set hops_before 0
set hops_after 0
set released {}
set lines {}
foreach line $chains {
  set bit [lindex $line 0]
  set path {}
  foreach name [lrange $line 2 end] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 918 "chain $bit names $name, which is not in the design"
    }
    lappend path $inst
  }
  set first [lindex $path 0]
  set last [lindex $path end]

  # groups by leaf, taken from the first flop onwards, each group walked from
  # where the last one ended
  set groups {}
  foreach inst [lrange $path 1 end-1] {
    dict lappend groups [leaf $inst] $inst
  }
  set order [list $first]
  set here [location $first]
  set current [leaf $first]
  while {[dict size $groups]} {
    if {![dict exists $groups $current]} {
      set nearest -1
      dict for {name members} $groups {
        foreach inst $members {
          set gap [distance $here [location $inst]]
          if {$nearest < 0 || $gap < $nearest} {
            set nearest $gap
            set current $name
          }
        }
      }
    }
    set members [walk [dict get $groups $current] $here]
    lappend order {*}$members
    set here [location [lindex $members end]]
    dict unset groups $current
  }
  lappend order $last

  for {set index 1} {$index < [llength $path]} {incr index} {
    if {[leaf [lindex $path $index]] ne [leaf [lindex $path [expr {$index - 1}]]]} {
      incr hops_before
    }
    if {[leaf [lindex $order $index]] ne [leaf [lindex $order [expr {$index - 1}]]]} {
      incr hops_after
    }
  }

  # relink the scan inputs
  for {set index 1} {$index < [llength $order]} {incr index} {
    set scan_input [[lindex $order $index] findITerm SI]
    set net [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
    set old [$scan_input getNet]
    if {$old eq $net} continue
    $scan_input disconnect
    $scan_input connect $net
    if {$old ne "NULL"} {
      lappend released [$old getName]
    }
  }
  lappend lines [concat $bit [llength $order] [lmap inst $order { $inst getName }]]
}

# Buffers that repair had put in front of a scan input alone now drive nothing.
set removed 0
foreach name [lsort -unique $released] {
  set net [$block findNet $name]
  while {$net ne "NULL" && ![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
    set pin [lindex [$net getITerms] 0]
    if {![$pin isOutputSignal]} break
    set driver [$pin getInst]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
}

set handle [open $chain_file w]
puts $handle [join $lines \n]
close $handle
utl::report "scan: chains reordered by clock leaf, links between leaves $hops_before before and $hops_after after, $removed buffers removed"
