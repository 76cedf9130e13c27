# Holds a placed or routed partition or top to the floorplan and scan targets
# of the specification. Run in OpenROAD with CHECK_LEVEL, CHECK_DEF, CHECK_CONFIG
# and, for the top, CHECK_LEFS (the partition abstract) in the environment.
# CHECK_CONFIG lists the level's config.mk and the outline that its floorplan
# wrote, which holds the CORE_AREA that the flow used. With CHECK_PIN_STRIP
# (um) the partition's port registers and port buffers are also held to a
# strip of that width along its pin edge.
set targets {
  agg_partition {
    utilization {53.0 8.0}
    aspect {1.4 0.05}
    routing_layer M5
    chains 16
    chain_limit 320
    port_classes {
      clock core_clk
      reset core_rst_n
      test {scan_en test_mode}
      scan {scan_in* scan_out*}
    }
    deep_port 40.0
  }
  agg_combiner {
    utilization_ceiling 70.0
    die {256.0 159.0 0.03}
    spine {50.0 2.0}
    channel_limit 10.0
    routing_layer M7
    chains 40
    chain_limit 320
    partition_chains 16
  }
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL: $message"
}
proc measured {message} {
  puts "  $message"
}

foreach name {CHECK_LEVEL CHECK_DEF CHECK_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set level $::env(CHECK_LEVEL)
if {![dict exists $targets $level]} {
  puts "FAIL: no targets for the level $level"
  exit 1
}
set target [dict get $targets $level]
foreach path [concat $::env(CHECK_DEF) $::env(CHECK_CONFIG)] {
  if {![file readable $path]} {
    puts "FAIL: cannot read $path"
    exit 1
  }
}

# layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
if {[info exists ::env(CHECK_LEFS)]} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# the flow's settings
set settings {}
foreach path $::env(CHECK_CONFIG) {
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $handle
}

puts "check_floorplan: $level, $::env(CHECK_DEF)"

# The rows of a placed design stop short of a macro row, so the core is taken
# from the setting and not from the rows.
set die [$block getDieArea]
if {![dict exists $settings CORE_AREA] || [llength [dict get $settings CORE_AREA]] != 4} {
  puts "FAIL: the flow records no CORE_AREA of four numbers"
  exit 1
}
lassign [dict get $settings CORE_AREA] core_west core_south core_east core_north
set core_width [expr {$core_east - $core_west}]
set core_height [expr {$core_north - $core_south}]
measured [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [um [$die dx]] [um [$die dy]] $core_width $core_height]

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    set dx [expr {min([um [$box xMax]], $core_east) - max([um [$box xMin]], $core_west)}]
    set dy [expr {min([um [$box yMax]], $core_north) - max([um [$box yMin]], $core_south)}]
    if {$dx > 0 && $dy > 0} {
      set macro_area [expr {$macro_area + $dx * $dy}]
    }
  } elseif {[$master getType] eq "CORE_SPACER"} {
    continue
  } elseif {[$master isCore] || [$master isEndCap]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# utilization
set free_area [expr {$core_width * $core_height - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
measured [format "utilization %.1f%% (%.0f um2 of cells over %.0f um2 free of macros)" \
  $utilization $cell_area $free_area]
if {[dict exists $target utilization]} {
  lassign [dict get $target utilization] goal tolerance
  if {abs($utilization - $goal) > $tolerance} {
    fail [format "utilization %.1f%% is not within %.1f points of %.1f%%" $utilization $tolerance $goal]
  }
}
if {[dict exists $target utilization_ceiling]} {
  set ceiling [dict get $target utilization_ceiling]
  if {$utilization > $ceiling} {
    fail [format "utilization %.1f%% is over %.1f%%" $utilization $ceiling]
  }
}

# aspect and size
if {[dict exists $target aspect]} {
  lassign [dict get $target aspect] goal tolerance
  set aspect [expr {$core_width / $core_height}]
  measured [format "aspect %.3f:1" $aspect]
  if {abs($aspect - $goal) > $tolerance} {
    fail [format "aspect %.3f:1 is not within %.2f of %.2f:1" $aspect $tolerance $goal]
  }
}
if {[dict exists $target die]} {
  lassign [dict get $target die] goal_width goal_height share
  foreach {size goal} [list [um [$die dx]] $goal_width [um [$die dy]] $goal_height] {
    if {abs($size - $goal) > $share * $goal} {
      fail [format "die edge of %.3f um is not within %.0f%% of %.0f um" $size [expr {100 * $share}] $goal]
    }
  }
}

# macros
proc box_of {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
if {$level eq "agg_partition"} {
  # one row of eight R0 along the north edge, lane 0 nearest the west edge,
  # a pin slot west of each
  if {![dict exists $settings PARTITION_SLOT]} {
    fail "the flow sets no PARTITION_SLOT"
    set slot_width 0.0
  } else {
    set slot_width [dict get $settings PARTITION_SLOT]
  }
  set row {}
  foreach inst $macros {
    lassign [box_of $inst] x_min y_min x_max y_max
    set orientation [$inst getOrient]
    measured [format "macro %s %s at %.3f %.3f" [$inst getName] $orientation $x_min $y_min]
    if {$orientation ne "R0"} {
      fail "macro [$inst getName] is $orientation, not R0"
    }
    if {$core_north - $y_max > 1.0} {
      fail [format "macro %s stands %.3f um below the north edge" [$inst getName] [expr {$core_north - $y_max}]]
    }
    lappend row [list $x_min $x_max [$inst getName]]
  }
  if {[llength $row] != 8} {
    fail "found [llength $row] macros, not 8"
  }
  set row [lsort -real -index 0 $row]
  set previous $core_west
  foreach entry $row {
    lassign $entry x_min x_max name
    set slot [expr {$x_min - $previous}]
    # macro edges stand between routing tracks, which moves a slot by up to 48 nm
    if {$slot < $slot_width - 0.05} {
      fail [format "pin slot west of %s is %.3f um, under %.3f um" $name $slot $slot_width]
    }
    set previous $x_max
  }
  foreach entry [lrange $row 0 1] {
    if {![regexp {lane\D*0} [lindex $entry 2]]} {
      fail "[lindex $entry 2] stands nearest the pin edge, not a lane 0 bank"
    }
  }
} else {
  set placement {
    u_part0 north west MY
    u_part1 north east R0
    u_part2 south west MY
    u_part3 south east R0
  }
  set boxes {}
  foreach {name row column orientation} $placement {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no partition $name"
      continue
    }
    lassign [box_of $inst] x_min y_min x_max y_max
    dict set boxes $name [list $x_min $y_min $x_max $y_max]
    measured [format "partition %s %s at %.3f %.3f" $name [$inst getOrient] $x_min $y_min]
    if {[$inst getOrient] ne $orientation} {
      fail "partition $name is [$inst getOrient], not $orientation"
    }
    set edge_x [expr {$column eq "west" ? $x_min - $core_west : $core_east - $x_max}]
    set edge_y [expr {$row eq "south" ? $y_min - $core_south : $core_north - $y_max}]
    if {abs($edge_x) > 0.5 || abs($edge_y) > 0.5} {
      fail [format "partition %s is not at the %s-%s corner of the core (%.3f, %.3f um off)" \
        $name $row $column $edge_x $edge_y]
    }
  }
  if {[dict size $boxes] == 4} {
    # spine and channels
    set spine_north [expr {[lindex [dict get $boxes u_part1] 0] - [lindex [dict get $boxes u_part0] 2]}]
    set spine_south [expr {[lindex [dict get $boxes u_part3] 0] - [lindex [dict get $boxes u_part2] 2]}]
    set channel_west [expr {[lindex [dict get $boxes u_part0] 1] - [lindex [dict get $boxes u_part2] 3]}]
    set channel_east [expr {[lindex [dict get $boxes u_part1] 1] - [lindex [dict get $boxes u_part3] 3]}]
    measured [format "spine %.3f um (north) %.3f um (south), channels %.3f um (west) %.3f um (east)" \
      $spine_north $spine_south $channel_west $channel_east]
    lassign [dict get $target spine] goal tolerance
    foreach spine [list $spine_north $spine_south] {
      if {abs($spine - $goal) > $tolerance} {
        fail [format "spine of %.3f um is not within %.1f um of %.1f um" $spine $tolerance $goal]
      }
    }
    foreach channel [list $channel_west $channel_east] {
      if {$channel > [dict get $target channel_limit] || $channel < 0} {
        fail [format "channel of %.3f um between partitions is outside 0 to %.1f um" \
          $channel [dict get $target channel_limit]]
      }
    }
    set spine_west [lindex [dict get $boxes u_part0] 2]
    set spine_east [lindex [dict get $boxes u_part1] 0]
  }
}

# pins
proc pin_shape {bterm} {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      return [list $layer [um [expr {([$shape xMin] + [$shape xMax]) / 2}]] \
        [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]]
    }
  }
  return {}
}
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_west die_south die_east die_north

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend signal_ports [$bterm getName]
}

# Checks that every named pin is placed on one edge on the given layers, in
# increasing position along that edge.
proc check_edge {names edge layers axis direction} {
  global block die_west die_south die_east die_north
  set previous ""
  set misplaced 0
  set disordered 0
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "no port $name"
      continue
    }
    set shape [pin_shape $bterm]
    if {$shape eq ""} {
      fail "port $name is not placed"
      continue
    }
    lassign $shape layer x y
    set on_edge [switch $edge {
      west { expr {abs($x - $die_west) < 0.5} }
      east { expr {abs($x - $die_east) < 0.5} }
      south { expr {abs($y - $die_south) < 0.5} }
      north { expr {abs($y - $die_north) < 0.5} }
    }]
    if {!$on_edge || $layer ni $layers} {
      if {$misplaced < 5} {
        fail [format "pin %s is on %s at %.3f %.3f, not on the %s edge on %s" $name $layer $x $y $edge [join $layers /]]
      }
      incr misplaced
    }
    set position [expr {$axis eq "x" ? $x : $y}]
    if {$previous ne "" && $direction * ($position - $previous) <= 0} {
      if {$disordered < 5} {
        fail [format "pin %s at %.3f is out of order after %.3f" $name $position $previous]
      }
      incr disordered
    }
    set previous $position
  }
  measured "[llength $names] pins on the $edge edge, $misplaced off the edge or layer, $disordered out of order"
  return [expr {$misplaced + $disordered}]
}

if {$level eq "agg_partition"} {
  source [file join [file dirname [info script]] .. flow pin_order.tcl]
  set order $partition_pin_order
  check_edge $order west {M2 M4} y -1
  set heights {}
  foreach name $order {
    set shape [pin_shape [$block findBTerm $name]]
    if {$shape ne ""} {
      lappend heights [lindex $shape 2]
    }
  }
  set clock_shape [pin_shape [$block findBTerm core_clk]]
  if {![llength $heights] || $clock_shape eq ""} {
    fail "no placed pins to find the centre of the pin range"
  } else {
    set low [tcl::mathfunc::min {*}$heights]
    set high [tcl::mathfunc::max {*}$heights]
    set middle [expr {($low + $high) / 2}]
    set clock_y [lindex $clock_shape 2]
    measured [format "pins from %.3f to %.3f um, core_clk at %.3f um, %.3f um from their centre" \
      $low $high $clock_y [expr {$clock_y - $middle}]]
    if {abs($clock_y - $middle) > 1.0} {
      fail [format "core_clk is %.3f um from the centre of the pin range" [expr {$clock_y - $middle}]]
    }
  }
} else {
  source [file join [file dirname [info script]] .. flow agg_combiner pin_order.tcl]
  set order [concat $top_south_pins $top_north_pins]
  check_edge $top_south_pins south $top_pin_layers x 1
  check_edge $top_north_pins north $top_pin_layers x 1
  if {[info exists spine_west]} {
    set outside 0
    foreach name $order {
      set shape [pin_shape [$block findBTerm $name]]
      if {$shape eq ""} continue
      set x [lindex $shape 1]
      if {$x < $spine_west || $x > $spine_east} {
        incr outside
      }
    }
    measured "$outside pins outside the spine's span"
    if {$outside} {
      fail "$outside pins lie outside the spine between [format %.3f $spine_west] and [format %.3f $spine_east] um"
    }
  }
}
set unordered [lmap name $signal_ports { expr {$name in $order ? [continue] : $name} }]
if {[llength $unordered]} {
  fail "ports outside the committed order: [lrange $unordered 0 9]"
}

# port registers and port buffers
# A port's buffer is the one cell on the port's own net. The clock before its
# tree reaches many cells there and so has none. A port's register is a flop
# whose D pin an input reaches, or whose Q or QN drives an output, through at
# most two single-input buffers or inverters.
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  expr {![$master isSequential] && $inputs == 1 && $outputs == 1}
}
proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getIoType] eq $direction} {
      return $iterm
    }
  }
  return NULL
}
proc port_registers {bterm} {
  if {[$bterm getIoType] eq "INPUT"} {
    lassign {INPUT {D} OUTPUT} facing register_pins onward
  } else {
    lassign {OUTPUT {Q QN} INPUT} facing register_pins onward
  }
  set registers {}
  set beyond 0
  set nets [list [$bterm getNet] 0]
  while {[llength $nets]} {
    set nets [lassign $nets net depth]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne $facing} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && [[$iterm getMTerm] getName] in $register_pins} {
        lappend registers $inst
      } elseif {[is_repeater $master]} {
        set next [[signal_iterm $inst $onward] getNet]
        if {$depth == 2} {
          set beyond 1
        } elseif {$next ne "NULL"} {
          lappend nets $next [expr {$depth + 1}]
        }
      }
    }
  }
  list [lsort -unique $registers] $beyond
}
# The depth of a cell is that of its east side, since the whole cell must
# stand in the strip.
proc deepest {insts} {
  global die_west
  set worst {}
  foreach inst $insts {
    set depth [expr {[um [[$inst getBBox] xMax]] - $die_west}]
    if {![llength $worst] || $depth > [lindex $worst 1]} {
      set worst [list $inst $depth]
    }
  }
  return $worst
}
proc to_pin {inst pin_x pin_y} {
  set box [$inst getBBox]
  expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $pin_x) \
    + abs([um [expr {([$box yMin] + [$box yMax]) / 2}]] - $pin_y)}
}

if {[info exists ::env(CHECK_PIN_STRIP)]} {
  set pin_strip $::env(CHECK_PIN_STRIP)
  if {![string is double -strict $pin_strip] || $pin_strip <= 0} {
    fail "CHECK_PIN_STRIP is not a width in um: '$pin_strip'"
  } elseif {$level ne "agg_partition"} {
    fail "CHECK_PIN_STRIP holds the partition's ports to its pin edge, not those of $level"
  } else {
    set deep_limit [dict get $target deep_port]
    set classes {}
    set held_count {register 0 buffer 0}
    set over_count {register 0 buffer 0}
    set deep_count {register 0 buffer 0 {register inputs} 0 {register outputs} 0 {buffer inputs} 0 {buffer outputs} 0}
    set deepest_port {}
    set off_strip {}
    set unbuffered {}
    foreach name [lsort -dictionary $signal_ports] {
      set bterm [$block findBTerm $name]
      set shape [pin_shape $bterm]
      if {$shape eq ""} {
        fail "port $name has no pin to measure from"
        continue
      }
      lassign $shape layer pin_x pin_y
      set class logic
      foreach {candidate patterns} [dict get $target port_classes] {
        foreach pattern $patterns {
          if {[string match $pattern $name]} { set class $candidate }
        }
      }
      set cells {}
      if {[$bterm getNet] ne "NULL"} {
        set cells [lsort -unique [lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]]
      }
      if {![llength $cells]} {
        dict lappend classes unconnected $name
        measured "port $name: no cell on its net"
        continue
      }
      set registers {}
      if {$class eq "logic"} {
        lassign [port_registers $bterm] registers beyond
        if {$beyond} {
          set class "over two buffers"
        }
      }
      set held {}
      if {[llength $registers]} {
        lappend held register [deepest $registers]
      } else {
        dict lappend classes $class $name
      }
      if {[llength $cells] == 1} {
        lappend held buffer [deepest $cells]
      } else {
        dict set unbuffered $name [llength $cells]
      }
      set line "port $name:"
      foreach {role found} $held {
        lassign $found inst depth
        dict incr held_count $role
        append line [format " %s %s %.3f um deep, %.3f um to the pin," \
          $role [$inst getName] $depth [to_pin $inst $pin_x $pin_y]]
        if {$depth > $pin_strip} {
          dict set off_strip $name $role [list [$inst getName] $depth]
          dict incr over_count $role
        }
        if {$depth > $deep_limit} {
          dict incr deep_count $role
          dict incr deep_count "$role [string tolower [$bterm getIoType]]s"
        }
        if {![dict exists $deepest_port $role] || $depth > [lindex [dict get $deepest_port $role] 1]} {
          dict set deepest_port $role [list $name $depth]
        }
      }
      if {![llength $registers]} {
        append line " no register ($class),"
      }
      if {[dict exists $unbuffered $name]} {
        append line " no buffer ([llength $cells] cells on its net)"
      }
      measured [string trimright $line ,]
    }
    measured "[dict get $held_count register] ports with a register, without one by class:\
[join [lmap {class names} $classes { string cat $class " " [llength $names] }] {, }]"
    foreach {class names} $classes {
      measured "  $class: [join $names]"
    }
    if {[dict size $unbuffered]} {
      measured "without a buffer, since several cells share the port's net:\
[join [lmap {name count} $unbuffered { string cat $name " (" $count ")" }] {, }]"
    }
    foreach role {register buffer} {
      if {![dict get $held_count $role]} {
        fail "no port has a $role"
        continue
      }
      lassign [dict get $deepest_port $role] worst_port worst_depth
      measured [format "%ss: %d of %d over the %.1f um strip, %d over %.0f um (%d inputs, %d outputs), deepest %.3f um (%s)" \
        $role [dict get $over_count $role] [dict get $held_count $role] $pin_strip \
        [dict get $deep_count $role] $deep_limit [dict get $deep_count "$role inputs"] \
        [dict get $deep_count "$role outputs"] $worst_depth $worst_port]
    }
    foreach {name roles} $off_strip {
      foreach {role found} $roles {
        fail [format "port %s: %s %s stands %.3f um from the pin edge, over the %.1f um strip" \
          $name $role {*}$found $pin_strip]
      }
    }
  }
}

# routing layers
set limit [dict get $target routing_layer]
set limit_level [[$tech findLayer $limit] getRoutingLevel]
if {![dict exists $settings MAX_ROUTING_LAYER]} {
  fail "the flow sets no MAX_ROUTING_LAYER"
} else {
  set setting [dict get $settings MAX_ROUTING_LAYER]
  measured "MAX_ROUTING_LAYER $setting, limit $limit"
  set layer [$tech findLayer $setting]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $limit_level} {
    fail "MAX_ROUTING_LAYER $setting is above $limit"
  }
}
set high_pins 0
foreach name $signal_ports {
  set shape [pin_shape [$block findBTerm $name]]
  if {$shape ne "" && [[$tech findLayer [lindex $shape 0]] getRoutingLevel] > $limit_level} {
    incr high_pins
  }
}
# Signal wires are read from the NETS section of the DEF, a net at a time.
# At the top, a wire on M2 to M6 over a partition, beyond the strip along its
# pin edge, is also noted.
set interiors {}
if {$level eq "agg_combiner"} {
  set strip [expr {round(1.05 * $dbu)}]
  foreach name {u_part0 u_part1 u_part2 u_part3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    if {[string match MY* [$inst getOrient]]} {
      lappend interiors [list [$box xMin] [$box yMin] [expr {[$box xMax] - $strip}] [$box yMax]]
    } else {
      lappend interiors [list [expr {[$box xMin] + $strip}] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set crossing_levels {}
foreach layer_name {M2 M3 M4 M5 M6} {
  lappend crossing_levels [[$tech findLayer $layer_name] getRoutingLevel]
}
set high_nets {}
set crossing_nets {}
set routed 0
set handle [open $::env(CHECK_DEF)]
set in_nets 0
set net_name ""
while {[gets $handle line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS } $line]
    continue
  }
  if {[regexp {^END NETS} $line]} break
  regexp {^\s*- (\S+)} $line -> net_name
  if {![regexp {(?:ROUTED|NEW) (\S+)(.*)$} $line -> layer_name rest]} continue
  set routed 1
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] > $limit_level} {
    dict set high_nets $net_name 1
    continue
  }
  if {[$layer getRoutingLevel] ni $crossing_levels} continue
  set points {}
  set x ""
  set y ""
  foreach {match point_x point_y} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $rest] {
    if {$point_x ne "*"} { set x $point_x }
    if {$point_y ne "*"} { set y $point_y }
    lappend points [list $x $y]
  }
  for {set index 0} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] x1 y1
    lassign [lindex $points [expr {max($index - 1, 0)}]] x0 y0
    foreach interior $interiors {
      lassign $interior left bottom right top
      if {min($x0, $x1) < $right && max($x0, $x1) > $left && min($y0, $y1) < $top && max($y0, $y1) > $bottom} {
        dict set crossing_nets $net_name 1
      }
    }
  }
}
close $handle
set high_wires [dict size $high_nets]
measured "$high_pins pins and $high_wires nets above $limit"
if {$high_pins || $high_wires} {
  fail "$high_pins pins and $high_wires nets use layers above $limit"
}
# Top signals cross a partition on M7 alone. A routed design is held to its
# wires, a placed one to the obstructions that the router will keep.
if {$level eq "agg_combiner" && $routed} {
  measured "[dict size $crossing_nets] nets on M2 to M6 over a partition"
  if {[dict size $crossing_nets]} {
    fail "[dict size $crossing_nets] nets run on M2 to M6 over a partition, first [lindex [dict keys $crossing_nets] 0]"
  }
} elseif {$level eq "agg_combiner"} {
  foreach name {u_part0 u_part1 u_part2 u_part3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    set inst_area [expr {double([$box getDX]) * [$box getDY]}]
    foreach layer_name {M2 M3 M4 M5 M6} {
      set covered 0.0
      foreach obstruction [$block getObstructions] {
        set area [$obstruction getBBox]
        if {[[$area getTechLayer] getName] ne $layer_name} continue
        set dx [expr {min([$area xMax], [$box xMax]) - max([$area xMin], [$box xMin])}]
        set dy [expr {min([$area yMax], [$box yMax]) - max([$area yMin], [$box yMin])}]
        if {$dx > 0 && $dy > 0} {
          set covered [expr {$covered + double($dx) * $dy}]
        }
      }
      if {$covered / $inst_area < 0.95} {
        fail [format "%s is only %.0f%% blocked on %s" $name [expr {100 * $covered / $inst_area}] $layer_name]
      }
    }
  }
}

# scan chains
# Each chain is followed from its scan_in port through SI and QN to a
# scan_out port.
# The next stage of a chain: every scan input and scan output reached from a
# net, through the port and repair buffers that may stand between stages.
# Repair can split a net over several buffers or inverter pairs, so every
# branch is followed.
proc next_stage {net} {
  set loads {}
  set endings {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend endings [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend loads $iterm
        }
      } elseif {$pin eq "SI"} {
        lappend loads $iterm
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  list $loads $endings
}

# Follows a clock net back through clock gates and buffers to its port.
proc clock_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach name {CLK A} {
        set pin [[$iterm getInst] findITerm $name]
        if {$pin ne "NULL"} {
          set source [$pin getNet]
          break
        }
      }
    }
    set net $source
  }
  return none
}

# A spare flop has its scan enable tied and stays off the chains.
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set enable [[$inst findITerm SE] getNet]
  set tied 0
  if {$enable ne "NULL"} {
    foreach iterm [$enable getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {$tied} {
    incr spare_flops
  } else {
    dict set scan_flops [$inst getName] 0
  }
}
set chains {}
set chain_clocks {}
set own_bits {}
set passes 0
set broken 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set last ""
  set ending ""
  set through_partition 0
  while {$net ne "NULL"} {
    lassign [next_stage $net] loads endings
    if {[llength $endings] + [llength $loads] != 1} break
    if {[llength $endings]} {
      set ending [lindex $endings 0]
      break
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      # a partition's chain passes through as one stage
      regexp {\[(\d+)\]} [[$load getMTerm] getName] -> inner
      set out [$inst findITerm "scan_out\[$inner\]"]
      set through_partition 1
      set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
      continue
    }
    if {[dict get $scan_flops [$inst getName]]} {
      fail "flop [$inst getName] lies on two chains"
      break
    }
    dict set scan_flops [$inst getName] 1
    incr length
    dict set clocks [clock_root [[$inst findITerm CLK] getNet]] 1
    set last [$inst getName]
    set net [[$inst findITerm QN] getNet]
  }
  if {$ending eq ""} {
    incr broken
    lappend own_bits $bit
    continue
  }
  if {$through_partition} {
    incr passes
    if {$length} {
      fail "chain from scan_in\[$bit\] holds $length top flops as well as a partition chain"
    }
  } else {
    lappend own_bits $bit
    dict set chains $bit $length
    dict set chain_clocks $bit [dict keys $clocks]
    if {[dict size $clocks] > 1} {
      fail "chain $bit mixes the clocks [dict keys $clocks]"
    }
    if {[string match {*.stage1*} $last]} {
      fail "chain $bit ends on the synchronizer stage $last"
    }
  }
}
set unchained [llength [lmap {name seen} $scan_flops { expr {$seen ? [continue] : $name} }]]
set longest [expr {[dict size $chains] ? [tcl::mathfunc::max {*}[dict values $chains]] : 0}]
measured "[dict size $chains] chains, longest $longest flops, $passes partition chains passed through,\
$broken scan inputs reach no scan output, [dict size $scan_flops] scan flops, $unchained on no chain,\
$spare_flops spare flops with the scan enable tied"
if {[dict size $chains] != [dict get $target chains]} {
  fail "[dict size $chains] chains, not [dict get $target chains]"
}
if {$longest > [dict get $target chain_limit]} {
  fail "a chain holds $longest flops, over [dict get $target chain_limit]"
}
if {[dict exists $target partition_chains] && $passes != 4 * [dict get $target partition_chains]} {
  fail "$passes partition chains reach the top's ports, not [expr {4 * [dict get $target partition_chains]}]"
}
# Where the flow fixes the chains of each clock, they take the chain bits in
# the order given.
if {[dict exists $settings SCAN_DOMAIN_CHAINS]} {
  set bits [lsort -integer $own_bits]
  set index 0
  foreach {clock count} [dict get $settings SCAN_DOMAIN_CHAINS] {
    set taken [lrange $bits $index [expr {$index + $count - 1}]]
    incr index $count
    set wrong {}
    foreach bit $taken {
      if {![dict exists $chain_clocks $bit] || [dict get $chain_clocks $bit] ne $clock} {
        lappend wrong $bit
      }
    }
    measured "$clock on bits [lindex $taken 0] to [lindex $taken end], [llength $wrong] of them without a chain of $clock alone"
    if {[llength $taken] != $count || [llength $wrong]} {
      fail "$clock should have $count chains on bits [lindex $taken 0] to [lindex $taken end], but bits {$wrong} have none"
    }
  }
}
if {$unchained} {
  fail "$unchained scan flops are on no chain"
}

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
