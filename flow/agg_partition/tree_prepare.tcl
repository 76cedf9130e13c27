# The platform estimates clock wires far more resistive than M5, on which the
# tree is routed.
set_wire_rc -clock -layer M5

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops that feed them. Their clock pins come off the net here and
# hang on the register tree once it is built.
set ::partition_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {wclk rclk} {
    set pin [$inst findITerm $name]
    dict lappend ::partition_macro_clocks [$inst getName] [list $name [[$pin getNet] getName]]
    $pin disconnect
  }
}
utl::report "tree: [dict size $::partition_macro_clocks] macros taken off the clock net"
