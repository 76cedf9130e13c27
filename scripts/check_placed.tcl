# run as: openroad -exit scripts/check_placed.tcl
# environment: PLACED_DEF, PLACED_SDC, PLACED_LEFS (technology first), PLACED_LIBS
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

foreach name {PLACED_DEF PLACED_SDC PLACED_LEFS PLACED_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
foreach file [concat $::env(PLACED_DEF) $::env(PLACED_SDC) $::env(PLACED_LEFS) $::env(PLACED_LIBS)] {
  if {![file readable $file]} {
    puts "FAIL $file cannot be read"
    exit 1
  }
}

# design
set technology 1
foreach lef $::env(PLACED_LEFS) {
  if {$technology} {
    read_lef -tech $lef
    set technology 0
  } else {
    read_lef -library $lef
  }
}
foreach library $::env(PLACED_LIBS) {
  read_liberty $library
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]

# constraints that match nothing
# The reader only warns where a name finds no object, so its messages are
# caught and every such warning counts.
sta::redirect_string_begin
set read_error [catch {read_sdc $::env(PLACED_SDC)} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$read_error} {
  fail "the constraints stop: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {not found|no .* match|matches nothing} $line]} {
    fail "constraint matches nothing: $line"
  }
}

# unconstrained endpoints, unclocked registers, loops
sta::redirect_string_begin
check_setup -verbose
set setup_log [sta::redirect_string_end]
puts -nonewline $setup_log
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning} $line]} {
    fail "timing setup: $line"
  }
}

# legal placement and macros
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}
# the core of a DEF is the row area, which stops at the macros, so macros
# are held to the die
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$inst getName] stands outside the die"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "macros: [llength $macros] checked"

# supplies
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    incr supply_pins
    if {[$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
puts "supply pins: $supply_pins checked"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid of $net: $message"
  }
}

if {$failures > 0} {
  puts "placed design: $failures failures"
  exit 1
}
puts "placed design: clean"
