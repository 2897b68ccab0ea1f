# ------------------------------------------------------------------------
# load.tcl
# Design loading, saving and checks of every stage
# ------------------------------------------------------------------------

namespace eval flow {
  variable unmatched {}
}

source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)

proc flow::fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

proc flow::hook {name} {
  set path [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $path]} {
    puts "flow: hook $name"
    uplevel #0 [list source $path]
  }
}

# ------------------------------------------------------------------------
# Loading and saving
# ------------------------------------------------------------------------

# From the clock tree on, a stage times two corners: slow for setup and
# both for hold.
proc flow::load_design {} {
  if {[flow::two_corners]} {
    define_corners slow fast
    foreach lib $::env(FLOW_LIBS) {
      read_liberty -corner slow $lib
    }
    foreach lib $::env(FLOW_FAST_LIBS) {
      read_liberty -corner fast $lib
    }
  } else {
    foreach lib $::env(FLOW_LIBS) {
      read_liberty $lib
    }
  }
  if {$::env(FLOW_INPUT) eq ""} {
    foreach lef $::env(FLOW_LEFS) {
      read_lef $lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design $::design(top)
  } else {
    read_db $::env(FLOW_INPUT)
    flow::set_layers
  }
  set_dont_use $::env(FLOW_DONT_USE)
  source [file join $::env(FLOW_PLATFORM) setRC.tcl]
  if {[info exists ::design(layer_resistance)]} {
    foreach {layer resistance} $::design(layer_resistance) {
      set_layer_rc -layer $layer -resistance $resistance
    }
  }
  flow::hook parasitics
}

proc flow::two_corners {} {
  return [expr {[info exists ::env(FLOW_FAST_LIBS)] && $::env(FLOW_FAST_LIBS) ne ""}]
}

proc flow::set_layers {} {
  set_routing_layers -signal $::design(signal_layers) -clock $::design(clock_layers)
}

proc flow::save {} {
  set base $::env(FLOW_OUTPUT)
  write_db $base.odb.part
  write_def $base.def
  file rename -force $base.odb.part $base.odb
}

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------

# Every object query made while the constraints are read is traced, and a
# query that finds nothing fails the stage, unless it was asked with -quiet.
set flow::queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc flow::note_query {command code result operation} {
  if {$code == 0 && [llength $result] == 0 && [lsearch -exact $command -quiet] < 0} {
    lappend ::flow::unmatched $command
  }
}

proc flow::read_constraints {} {
  set ::flow::unmatched {}
  foreach command $::flow::queries {
    trace add execution $command leave flow::note_query
  }
  set failed [catch {read_sdc $::env(FLOW_SDC)} message]
  foreach command $::flow::queries {
    trace remove execution $command leave flow::note_query
  }
  if {$failed} {
    flow::fail "constraints: $message"
  }
  foreach query $::flow::unmatched {
    puts "constraints: matches nothing: $query"
  }
  if {[llength $::flow::unmatched] > 0} {
    flow::fail "[llength $::flow::unmatched] constraint queries match nothing"
  }
}

# Endpoints are register and macro data pins and output ports; each must
# have a finite setup slack, unless it is held constant.
proc flow::check_endpoints {} {
  set pins [all_registers -data_pins]
  foreach inst [get_cells -quiet -filter "is_macro"] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      if {![get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  set open {}
  foreach pin $pins {
    if {[flow::unconstrained $pin $pin]} {
      lappend open [get_full_name $pin]
    }
  }
  foreach port [all_outputs] {
    if {[flow::unconstrained $port [sta::get_port_pin $port]]} {
      lappend open [get_full_name $port]
    }
  }
  foreach name [lrange $open 0 19] {
    puts "constraints: unconstrained endpoint $name"
  }
  if {[llength $open] > 0} {
    flow::fail "[llength $open] unconstrained endpoints"
  }
  puts "constraints: [expr {[llength $pins] + [llength [all_outputs]]}] endpoints, all constrained"
}

proc flow::unconstrained {object pin} {
  set slack [get_property $object slack_max]
  if {$slack ne "" && abs($slack) < 1e29} {
    return 0
  }
  set value [sta::pin_sim_logic_value $pin]
  return [expr {$value ne "0" && $value ne "1"}]
}

# ------------------------------------------------------------------------
# Threshold mix
# ------------------------------------------------------------------------

# SLVT leaks most, so its share of the cells (taps aside) has a ceiling
proc flow::check_threshold {pattern ceiling taps} {
  set cells 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match $taps $master]} {
      continue
    }
    incr cells
    if {[string match $pattern $master]} {
      incr fast
    }
  }
  set share [expr {double($fast) / $cells}]
  puts [format "threshold: %d of %d cells SLVT, %.1f %%" $fast $cells [expr {100 * $share}]]
  if {$share > $ceiling} {
    flow::fail "threshold: SLVT share over [expr {100 * $ceiling}] %"
  }
}

# ------------------------------------------------------------------------
# Routed checks
# ------------------------------------------------------------------------

# Each violation in the router's report starts with its rule name
proc flow::routed_violations {report} {
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $file
  }
  return $count
}

# Hold repair names its buffers, which are counted against all cells
proc flow::check_hold_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match $::final(hold_names) [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  puts [format "hold: %d buffers, %.1f um2, %.1f %% of %.1f um2 of cells" \
    $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
  if {$hold_area > $::clock_tree(hold_area_max) * $cell_area} {
    flow::fail "hold: buffers over [expr {100 * $::clock_tree(hold_area_max)}] % of the cell area"
  }
}

# Latency of every sink, which the level above balances against, on the
# estimate of the global routes
proc flow::write_clock_latency {folder} {
  set macro_pins [flow::macro_clock_pins $::clock_tree(detached) $::clock_tree(macro_pins)]
  set block_pins [flow::macro_clock_pins [dict keys $::clock_tree(block_clocks)] [dict values $::clock_tree(block_clocks)]]
  set inner      [flow::block_latencies]
  set latency [open [file join $folder clock_latency.txt] w]
  puts $latency "# corner  min_ps  max_ps"
  foreach corner [flow::corners] {
    lassign [flow::spread [flow::domain_arrivals $corner $::clock_tree(macro_port) [concat $macro_pins $block_pins] $inner]] first last
    puts [format "clock latency %s %.1f %.1f skew %.1f" $corner $first $last [expr {$last - $first}]]
    puts $latency [format "%-8s %7.1f %7.1f" $corner $first $last]
  }
  close $latency
  foreach item [flow::sink_arrivals slow $block_pins] {
    if {[lindex $item 0] in $block_pins} {
      puts [format "clock latency %s at %.1f ps" {*}$item]
    }
  }
}

# ------------------------------------------------------------------------
# Timing figures
# ------------------------------------------------------------------------

proc flow::corners {} {
  if {[flow::two_corners]} {
    return {slow fast}
  }
  return {slow}
}

# Worst slack of one corner over all path groups, from the timer's own
# path report
proc flow::worst_slack {delay corner} {
  set options [list -path_delay $delay -group_path_count 1 -format end]
  if {[flow::two_corners]} {
    lappend options -corner $corner
  }
  with_output_to_variable report [list report_checks {*}$options]
  set worst ""
  foreach {match slack} [regexp -all -inline {(-?[0-9.]+)\s+\((?:VIOLATED|MET)\)} $report] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc flow::report_slacks {} {
  foreach corner [flow::corners] {
    if {$corner eq "slow"} {
      puts "worst slack setup $corner [flow::worst_slack max $corner]"
    }
    puts "worst slack hold $corner [flow::worst_slack min $corner]"
  }
  report_tns
  report_tns -min
}

# Clock arrival at every register clock pin, of one clock if it is named,
# and at the extra pins given, midway between the early and the late
# edge, as {pin ps}. Clock gates are left out.
proc flow::sink_arrivals {corner {extra {}} {clock ""}} {
  set found {}
  if {$clock eq ""} {
    set pins [all_registers -clock_pins]
  } else {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  }
  foreach name $extra {
    set pin [get_pins $name]
    if {[lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
    }
  }
  foreach pin $pins {
    set cell [$pin instance]
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    set time [flow::pin_arrival $pin $corner]
    if {$time ne ""} {
      lappend found [list [get_full_name $pin] $time]
    }
  }
  return $found
}

proc flow::pin_arrival {pin corner} {
  set options [list -digits 3]
  if {[flow::two_corners]} {
    lappend options -scene $corner
  }
  with_output_to_variable report [list report_arrival {*}$options $pin]
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $report -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc flow::spread {arrivals} {
  set times [lsort -real [lmap item $arrivals {lindex $item 1}]]
  return [list [lindex $times 0] [lindex $times end]]
}

# Clock pins of the memories, which the timer lists with no registers
proc flow::macro_clock_pins {masters pins} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      foreach pin $pins {
        if {[$inst findITerm $pin] ne "NULL"} {
          lappend found "[$inst getName]/$pin"
        }
      }
    }
  }
  return $found
}

# Latency inside each hardened block, by corner, from the file that the
# block's own final stage wrote
proc flow::block_latencies {} {
  set inner [dict create]
  if {![info exists ::env(FLOW_BLOCK_LATENCY)]} {
    return $inner
  }
  foreach {cell path} $::env(FLOW_BLOCK_LATENCY) {
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {[llength $line] == 3 && [lindex $line 0] in {slow fast}} {
        dict set inner $cell [lindex $line 0] [expr {([lindex $line 1] + [lindex $line 2]) / 2.0}]
      }
    }
    close $file
  }
  return $inner
}

# Sink arrivals of the whole clock domain: a block pin counts with the
# latency inside the block.
proc flow::domain_arrivals {corner clock extra inner} {
  set arrivals {}
  foreach item [flow::sink_arrivals $corner $extra $clock] {
    lassign $item pin time
    set cell [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
    if {[dict exists $inner $cell $corner]} {
      set time [expr {$time + [dict get $inner $cell $corner]}]
    }
    lappend arrivals [list $pin $time]
  }
  return $arrivals
}
