# ------------------------------------------------------------------------
# power_tree.tcl
# Clock tree of a layout, one line per tree cell
# ------------------------------------------------------------------------

# Inputs: POWER_ODB (or POWER_LEFS and POWER_DEF), POWER_TREE (output TSV), POWER_CLOCKS (ports) and
# POWER_ROUTED (1 for routed wire lengths, else half perimeters)
if {[info exists ::env(POWER_DEF)]} {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  read_def $::env(POWER_DEF)
} else {
  read_db $::env(POWER_ODB)
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc kind_of {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} { return macro }
  if {[string match ICG* $master]} { return gate }
  if {[string match SDF* $master] || [string match DFF* $master]} { return register }
  if {[string match BUF* $master] || [string match INV* $master]} { return buffer }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc half_perimeter {net} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} { return 0.0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
}

# ------------------------------------------------------------------------
# Walk
# ------------------------------------------------------------------------

# Each entry: cell, clock, level, gate above it, and the net it drives
set rows {}
set nets {}
foreach clock $::env(POWER_CLOCKS) {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    puts "POWER-FAIL no clock port $clock"
    exit 1
  }
  set queue [list [list [$bterm getNet] $clock 0 - port:$clock]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net clk level gate driver
    set counts [dict create register 0 gate 0 buffer 0 macro 0 other 0]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [kind_of $inst]
      dict incr counts $kind
      if {$kind eq "buffer"} {
        set out [output_net $inst]
        if {$out ne "NULL"} { lappend queue [list $out $clk [expr {$level + 1}] $gate [$inst getName]] }
      } elseif {$kind eq "gate" && [[$iterm getMTerm] getName] eq "CLK"} {
        set out [output_net $inst]
        if {$out ne "NULL"} { lappend queue [list $out $clk [expr {$level + 1}] [$inst getName] [$inst getName]] }
      }
    }
    lappend rows [list $driver $clk $level $gate [$net getName] $counts]
    lappend nets [$net getName]
  }
}

# ------------------------------------------------------------------------
# Wire lengths
# ------------------------------------------------------------------------

set length [dict create]
if {[info exists ::env(POWER_ROUTED)] && $::env(POWER_ROUTED)} {
  set csv $::env(POWER_TREE).wires
  report_wire_length -net $nets -detailed_route -file $csv
  set file [open $csv]
  foreach line [split [read $file] \n] {
    if {[regexp {^drt:\s+(\S+)\s+(\S+)} $line -> name um]} { dict set length $name $um }
  }
  close $file
} else {
  foreach name $nets { dict set length $name [half_perimeter [$block findNet $name]] }
}

# ------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------

set out [open $::env(POWER_TREE) w]
puts $out "driver\tmaster\tclock\tlevel\tgate\tnet\tregisters\tgates\tbuffers\tmacros\tother\twire_um"
foreach row $rows {
  lassign $row driver clk level gate net counts
  set master -
  if {![string match port:* $driver]} {
    set master [[[$block findInst $driver] getMaster] getName]
  }
  if {![dict exists $length $net]} {
    puts "POWER-FAIL no wire length for $net"
    exit 1
  }
  puts $out [join [list $driver $master $clk $level $gate $net \
    [dict get $counts register] [dict get $counts gate] [dict get $counts buffer] \
    [dict get $counts macro] [dict get $counts other] [dict get $length $net]] \t]
}
close $out
puts "power tree: [llength $rows] nets written"
