set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_of {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

# trunk of the register tree, the first net behind the clock pin that branches
set trunk [[$block findBTerm core_clk] getNet]
while {[llength [$trunk getITerms]] == 1} {
  set next [output_of [[lindex [$trunk getITerms] 0] getInst]]
  if {$next eq "NULL"} break
  set trunk $next
}

# The macro clock pins hang on the trunk through a branch of their own, one
# buffer at the middle of the logic band's upper edge driving one buffer at
# the mouth of each slot for each pin. The wire up the slot to the pins at the
# top of the macro is slow, and the macro asks 50 ps of hold on every input,
# so pins hung at the level of the flops would need hold buffers on most
# macro inputs. A branch of its own keeps their load off the register tree.
set core [$block getCoreArea]
set top [expr {[$core yMax]}]
foreach name [dict keys $::partition_macro_clocks] {
  set top [expr {min($top, [[[$block findInst $name] getBBox] yMin])}]
}
# A stagger of two rows sets a macro's second buffer and the branch buffer on
# supply rails of their own, below the first buffers' rail, where the 1 GHz
# grade drew the partition's worst static drop (0 keeps them in one row).
set stagger 0
if {[info exists ::env(PARTITION_MACRO_CLOCK_STAGGER)]} {
  set stagger [expr {round($::env(PARTITION_MACRO_CLOCK_STAGGER) * $dbu)}]
}
set branch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PARTITION_MACRO_BRANCH_CELL)] macro_clock_branch_buffer]
set branch_net [odb::dbNet_create $block macro_clock_branch]
$branch_net setSigType CLOCK
[$branch findITerm A] connect $trunk
[$branch findITerm Y] connect $branch_net
$branch setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {$top - 2 * $dbu - 2 * $stagger}]
$branch setPlacementStatus PLACED

set cell [[ord::get_db] findMaster $::env(PARTITION_MACRO_CLOCK_CELL)]
set index 0
dict for {name pins} $::partition_macro_clocks {
  set macro [$block findInst $name]
  set box [$macro getBBox]
  set row 0
  foreach entry $pins {
    set buffer [odb::dbInst_create $block $cell macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch_net
    [$buffer findITerm Y] connect $net
    [$macro findITerm [lindex $entry 0]] connect $net
    $buffer setLocation [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu - $row * $stagger}]
    $buffer setPlacementStatus PLACED
    incr index
    incr row
  }
}
utl::report "tree: $index macro clock pins on [$trunk getName] through [$branch getName]"
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
source $::env(PARTITION_FLOW_SDC)
estimate_parasitics -placement
repair_timing -setup_margin $::env(PARTITION_TREE_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
