# ------------------------------------------------------------------------
# eco.tcl
# Repair of the routed layout on sign-off's parasitics
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
flow::load_design
set ::clock_tree_built 1
flow::read_constraints
set_propagated_clock [all_clocks]
flow::hook eco

set block [ord::get_db_block]
set base  [file rootname $::env(FLOW_OUTPUT)]

# ------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------

# The router's own extraction reads more capacitance than sign-off's on
# the same wires, so each DEF is extracted by the open tool as sign-off
# does it, and the one SPEF serves both corners.
proc extract {def spef} {
  set script [open $spef.tcl w]
  puts $script "if {\[catch {"
  foreach lef $::env(FLOW_LEFS) {
    puts $script "read_lef $lef"
  }
  puts $script "read_def $def"
  foreach {layer ohms} $::design(cut_resistance) {
    puts $script "\[\[ord::get_db_tech\] findLayer $layer\] setResistance $ohms"
  }
  puts $script "define_process_corner -ext_model_index 0 X"
  puts $script "extract_parasitics -ext_model_file [file join $::env(FLOW_PLATFORM) rcx_patterns.rules]"
  puts $script "write_spef $spef.part"
  puts $script "} message\]} { puts \"extraction: \$message\"; exit 1 }"
  close $script
  file delete -force $spef.part
  if {[catch {exec {*}$::env(FLOW_EXTRACT) $spef.tcl > $spef.log 2>@1} message]} {
    flow::fail "extraction: $message, see $spef.log"
  }
  file rename -force $spef.part $spef
  foreach corner [flow::corners] {
    read_spef -corner $corner $spef
  }
}

# Worst slacks on the extracted wires, setup at the slow corner and hold
# at both, and the counts of limit violations
proc figures {} {
  set found [dict create "setup slow" [flow::worst_slack max slow]]
  foreach corner [flow::corners] {
    dict set found "hold $corner" [flow::worst_slack min $corner]
  }
  dict set found slew        [sta::max_slew_violation_count]
  dict set found capacitance [sta::max_capacitance_violation_count]
  dict set found fanout      [sta::max_fanout_violation_count]
  return $found
}

proc misses {found} {
  global eco
  set missed {}
  dict for {name value} $found {
    switch -glob $name {
      setup*  { set miss [expr {$value ne "" && $value < $eco(setup_margin)}] }
      hold*   { set miss [expr {$value ne "" && $value < $eco(hold_margin)}] }
      default { set miss [expr {$value > 0}] }
    }
    if {$miss} {
      lappend missed $name
    }
  }
  return $missed
}

proc describe {found} {
  set words {}
  dict for {name value} $found {
    if {[string match "setup*" $name] || [string match "hold*" $name]} {
      lappend words "$name $value ps"
    } else {
      lappend words "$value $name"
    }
  }
  return "[join $words {, }] violations"
}

extract [file rootname $::env(FLOW_INPUT)].def $base.spef
set before [figures]
set missed [misses $before]
puts "eco: extracted [describe $before]"

# ------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------

# Pins of every net, with the master, place and orientation of each cell
proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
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

# Fillers come out for the repair and the checks, which count cells as
# the final stage does, and go in again after.
remove_fillers

if {[llength $missed] == 0} {
  puts "eco: nothing to repair, [describe $before]"
} else {
  puts "eco: repair of [join $missed {, }]"
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [net_pins]

  global_route -start_incremental
  if {"slew" in $missed || "capacitance" in $missed || "fanout" in $missed} {
    repair_design
  }
  if {"setup slow" in $missed} {
    repair_timing -setup \
      -setup_margin    $eco(setup_margin) \
      -max_utilization $clock_tree(max_utilization)
  }
  if {[lsearch -glob $missed hold*] >= 0} {
    unset_dont_use $clock_tree(hold_cells)
    repair_timing -hold \
      -hold_margin        $eco(hold_margin) \
      -max_buffer_percent $clock_tree(hold_buffer_percent) \
      -max_utilization    $clock_tree(max_utilization)
  }

  # Cells that the repair left as they were are locked while the new and
  # resized ones are legalized, so that only these move.
  set inserted 0
  set resized 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr inserted
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose} message]} {
    flow::fail "placement: $message"
  }
  set removed 0
  dict for {name master} $masters {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }

  # Every net whose pins changed or moved loses its wires
  set rerouted 0
  dict for {name items} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $items} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  global_route -end_incremental
  puts "eco: $inserted cells inserted, $resized resized, $removed removed, $rerouted nets rerouted"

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
}

# ------------------------------------------------------------------------
# Hold buffers and threshold mix
# ------------------------------------------------------------------------

flow::check_hold_buffers
flow::check_threshold $detail_place(fast_vt) $detail_place(fast_vt_max) $detail_place(tap_cells)

# ------------------------------------------------------------------------
# Fillers
# ------------------------------------------------------------------------

filler_placement $final(fillers)
global_connect
if {[catch {check_placement -verbose} message]} {
  flow::fail "placement: $message"
}

# ------------------------------------------------------------------------
# Repaired timing
# ------------------------------------------------------------------------

if {[llength $missed] > 0} {
  file rename -force $base.spef $base.before.spef
  write_def $base.def
  extract $base.def $base.spef
  set after [figures]
  foreach name [dict keys $before] {
    if {[string match "setup*" $name] || [string match "hold*" $name]} {
      puts "eco: $name slack [dict get $before $name] -> [dict get $after $name] ps"
    }
  }
  puts "eco: repaired [describe $after]"
  set left [misses $after]
  if {[llength $left] > 0} {
    flow::fail "eco: [join $left {, }] still missed after repair"
  }
}

# ------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $base.timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $base.timing.txt
report_design_area

# ------------------------------------------------------------------------
# Clock latency
# ------------------------------------------------------------------------

# A repair can move clock pins, so the latency that the level above
# balances against is measured again, on the estimate that the final
# stage takes for it.
if {[llength $missed] > 0} {
  estimate_parasitics -global_routing
  flow::write_clock_latency [file dirname $base]
}

write_verilog $base.v
flow::save
