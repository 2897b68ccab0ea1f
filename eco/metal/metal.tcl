# ------------------------------------------------------------------------
# metal.tcl
# Erratum 1 wired onto the spare top's routed layout
# ------------------------------------------------------------------------

source [file join $::env(FLOW_SCRIPTS) load.tcl]
flow::load_design
set ::clock_tree_built 1
flow::read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set base  [file rootname $::env(FLOW_OUTPUT)]

# Pins of every net, with the master, place and orientation of each cell
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend items [$bterm getName]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

proc cells {} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $found
}

# ------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------

set cells_before [cells]
set pins_before  [net_pins]
global_route -start_incremental
source $::env(METAL_PATCH)

# Every net whose pins changed loses its wires and is routed again
set rerouted {}
dict for {name items} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $items} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $name
}
global_route -end_incremental
puts "metal: [llength $rerouted] nets rerouted"

set report [open $base.rerouted.txt w]
foreach name [lsort $rerouted] {
  puts $report $name
}
close $report

# No cell may be added, removed, moved, turned or resized
if {[cells] ne $cells_before} {
  flow::fail "metal: the cells differ from the base"
}

# ------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------

detailed_route \
  -output_drc      $base.drc.rpt \
  -droute_end_iter $detail_route(iterations) \
  -verbose         1
set count [flow::routed_violations $base.drc.rpt]
puts "drc: $count violations after detailed routing"
if {$count > 0} {
  flow::fail "drc: $count violations"
}
set antennas [check_antennas -report_file $base.antenna.rpt]
puts "antenna: $antennas violations"
if {$antennas > 0} {
  flow::fail "antenna: $antennas violations"
}

# ------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------

estimate_parasitics -global_routing
flow::report_slacks
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $base.timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $base.timing.txt

write_verilog $base.v
flow::save
