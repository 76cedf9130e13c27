# Every register that takes an input port or drives an output port stands in
# a strip along the pin edge, and the payload register that feeds the output
# registers stands in a column halfway to the register files. Both are found
# from the netlist. The port buffers, which the flow adds after this hook,
# join the strip once global placement is done (strip_buffers.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

source [file join $::env(PARTITION_FLOW_DIR) port_registers.tcl]

# port registers
set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    foreach inst [registers_after $net 0] {
      dict set port_registers [$inst getName] $inst
    }
  } else {
    set inst [register_before $net 0]
    if {$inst ne "NULL"} {
      dict set port_registers [$inst getName] $inst
    }
  }
}

# The buffers and inverters between a port and its register join it.
set strip_cells [dict values $port_registers]
foreach inst [lsort -unique $::port_path_cells] {
  if {![dict exists $port_registers [$inst getName]]} {
    lappend strip_cells $inst
  }
}
set ::port_path_cells {}

# payload registers, one buffer or inverter behind an output register
set payload_registers {}
dict for {name inst} $port_registers {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} continue
  set source [register_before $data 0]
  if {$source ne "NULL" && ![dict exists $port_registers [$source getName]]} {
    dict set payload_registers [$source getName] $source
  }
}

# logic band below the register files
set band_top [$core yMax]
set macro_x 0
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set band_top [expr {min($band_top, [[$inst getBBox] yMin])}]
  set macro_x [expr {$macro_x + [[$inst getBBox] xMin]}]
  incr macro_count
}
if {$macro_count == 0} {
  utl::error FLW 921 "no register files found for the payload column"
}

proc add_region {block name x_low x_high y_low y_high members} {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

# The strip is measured from the pin edge. Its width is set in the flow
# settings from the area of the port registers and buffers with the cells that
# share the strip.
set strip_high [expr {[[$block getDieArea] xMin] + round($::env(PARTITION_PIN_STRIP) * $dbu)}]
add_region $block pin_strip [$core xMin] $strip_high [$core yMin] $band_top $strip_cells

# The column stands midway between the strip and the mean edge of the
# register files, whose read data leaves at their west edges.
set middle [expr {($strip_high + $macro_x / $macro_count) / 2}]
set half [expr {round($::env(PARTITION_PAYLOAD_COLUMN) * $dbu / 2)}]
add_region $block payload_column [expr {$middle - $half}] [expr {$middle + $half}] [$core yMin] $band_top \
  [dict values $payload_registers]

utl::report [format "strip: %d port registers and %d cells between them and their ports in %.2f um at the pin edge, %d payload registers in a %.2f um column at x %.2f um" \
  [dict size $port_registers] [expr {[llength $strip_cells] - [dict size $port_registers]}] \
  $::env(PARTITION_PIN_STRIP) [dict size $payload_registers] \
  $::env(PARTITION_PAYLOAD_COLUMN) [expr {double($middle) / $dbu}]]
