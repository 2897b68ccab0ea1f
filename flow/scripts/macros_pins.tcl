# ------------------------------------------------------------------------
# macros_pins.tcl
# Macro arrangement, pin placement and their checks
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
flow::load_design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

source [file join [file dirname [info script]] $design(top)_macros.tcl]

# ------------------------------------------------------------------------
# Macro legality
# ------------------------------------------------------------------------

set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed {}
set faults 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "macros: $name is not placed and fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macros: $name lies outside the core"
    incr faults
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "macros: $name is off the manufacturing grid"
    incr faults
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "macros: $name overlaps [$other getName]"
      incr faults
    }
  }
  lappend placed $inst
  puts [format "macros: %-40s %-3s %9.3f %9.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
if {$faults > 0} {
  flow::fail "macros: $faults illegal placements"
}

# ------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------

set edge_of [dict create]
foreach group $pins(groups) {
  lassign $group name edge begin end patterns
  set names {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
        dict set edge_of [$term getName] $edge
        break
      }
    }
  }
  if {[llength $names] == 0} {
    flow::fail "pins: group $name matches no port"
  }
  set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
}

set loose 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND} && ![dict exists $edge_of [$term getName]]} {
    puts "pins: [$term getName] is in no group"
    incr loose
  }
}
if {$loose > 0} {
  flow::fail "pins: $loose ports without a group"
}

place_pins -hor_layers $pins(layer_horizontal) -ver_layers $pins(layer_vertical)

# Each pin must end on the edge that its group names
set misplaced 0
foreach term [$block getBTerms] {
  if {![dict exists $edge_of [$term getName]]} {
    continue
  }
  set box [$term getBBox]
  switch [dict get $edge_of [$term getName]] {
    bottom  { set on_edge [expr {[$box yMin] == [$die yMin]}] }
    top     { set on_edge [expr {[$box yMax] == [$die yMax]}] }
    left    { set on_edge [expr {[$box xMin] == [$die xMin]}] }
    right   { set on_edge [expr {[$box xMax] == [$die xMax]}] }
  }
  if {!$on_edge} {
    puts "pins: [$term getName] is off its edge"
    incr misplaced
  }
}
if {$misplaced > 0} {
  flow::fail "pins: $misplaced pins off their edge"
}

flow::save
