# ------------------------------------------------------------------------
# clock_tree.tcl
# Clock trees, latency windows and timing repair at both corners
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
flow::load_design
flow::read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Options that only the router knows are added by the hook
set tree_options {}
flow::hook clock_tree

# ------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_tree(wire_layer)

# ------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------

# The tree builder gives memories a tree of their own, clocked well ahead
# of the registers, which costs hold buffers at every memory input. Their
# clock pins are taken off before the tree and hung on the tree after.
set detached {}
set detached_pins [flow::macro_clock_pins $clock_tree(detached) $clock_tree(macro_pins)]
foreach name $detached_pins {
  set iterm [$block findITerm $name]
  lappend detached $iterm
  $iterm disconnect
}
puts "clock tree: [llength $detached] memory clock pins detached"
if {$clock_tree(detached) ne "" && [llength $detached] == 0} {
  flow::fail "clock tree: no instance of $clock_tree(detached) to detach"
}

# Where set, the blocks' clock pins come off the tree too, and are hung
# after it at the arrival that puts their sinks around the top's own
set block_detached {}
if {[info exists clock_tree(block_detach)] && $clock_tree(block_detach)} {
  foreach name [flow::macro_clock_pins [dict keys $clock_tree(block_clocks)] [dict values $clock_tree(block_clocks)]] {
    set iterm [$block findITerm $name]
    lappend block_detached [list $iterm $name]
    $iterm disconnect
  }
  puts "clock tree: [llength $block_detached] block clock pins detached"
}

# ------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf                     $clock_tree(root_buffer) \
  -buf_list                     $clock_tree(buffers) \
  -sink_clustering_size         $clock_tree(cluster_size) \
  -sink_clustering_max_diameter $clock_tree(cluster_span) \
  {*}$tree_options

# The tree is built on the M5 estimate, and its latencies are judged on
# the estimates of the load stage again from here on.
flow::hook parasitics

# ------------------------------------------------------------------------
# Macro clock pins on the tree
# ------------------------------------------------------------------------

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets of the tree that no clock gate stands before, from the port down
# through the tree buffers, each with the place of its driver
proc free_tree {port} {
  global block clock_tree
  set nets [dict create]
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set source [driver $net]
    if {$source ne "NULL"} {
      dict set nets [$net getName] [list $net [$source getInst] {*}[centre [[$source getInst] getBBox]]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match $clock_tree(tree_cells) [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# Mean clock arrival of the flops that share a memory's group name
proc group_arrival {name arrivals} {
  global clock_tree
  if {![regexp $clock_tree(macro_group) [string map {\\ {}} $name] -> prefix]} {
    return ""
  }
  set times {}
  foreach item $arrivals {
    lassign $item pin time
    set cell [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
    if {[string first $prefix [string map {\\ {}} $pin]] == 0 && $cell ni $clock_tree(detached)} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# A memory clock pin loads its net as much as a leaf of flops, so each
# gets a buffer of its own. The buffer's input joins the free tree net
# within reach whose clock comes the set lead ahead of the flops of the
# memory's group, since flops behind clock gates are clocked apart from
# the free leaves. Two more rounds correct the aim by what was measured.
proc net_arrival {inst} {
  set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
  return [flow::pin_arrival $output slow]
}

proc pick_net {x y aim} {
  global tree reach
  set best ""
  set best_cost inf
  dict for {net_name entry} $tree {
    lassign $entry net inst leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} {
      continue
    }
    set cost [expr {abs([net_arrival $inst] - $aim)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

estimate_parasitics -placement
set arrivals [flow::sink_arrivals slow $detached_pins $clock_tree(macro_port)]
set tree     [free_tree $clock_tree(macro_port)]
set reach    [expr {round($clock_tree(macro_reach) * $dbu)}]
set buffer_master [[ord::get_db] findMaster $clock_tree(macro_buffer)]
set macro_buffers {}
set index 0
set core_centre [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
set inset [expr {round($clock_tree(macro_buffer_inset) * $dbu)}]
foreach iterm $detached pin_name $detached_pins {
  set name [[$iterm getInst] getName]
  lassign [centre [$iterm getBBox]] x y

  # The buffer stands back from the memory's pin edge, where the row ends
  # reach the supply straps only through long rails.
  set x [expr {$x < $core_centre ? $x + $inset : $x - $inset}]
  set aim [group_arrival $name $arrivals]
  if {$aim eq ""} {
    set aim [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 1}]] / [llength $arrivals]}]
  }
  set aim [expr {$aim - $clock_tree(macro_lead)}]
  set net [pick_net $x $y [expr {$aim - $clock_tree(macro_buffer_delay)}]]
  if {$net eq ""} {
    flow::fail "clock tree: no tree net within reach of $name"
  }
  set buffer [odb::dbInst_create $block $buffer_master clkmacro_buffer_$index]
  set output [odb::dbNet_create $block clkmacro_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $output
  [$buffer findITerm A] connect $net
  $iterm connect $output
  lappend macro_buffers [list $buffer $pin_name $x $y $aim]
  incr index
}
detailed_placement

foreach round {1 2} {
  estimate_parasitics -placement
  foreach item $macro_buffers {
    lassign $item buffer pin_name x y aim
    set error [expr {[flow::pin_arrival [get_pins $pin_name] slow] - $aim}]
    set input [$buffer findITerm A]
    set source [driver [$input getNet]]
    set now [net_arrival [$source getInst]]
    set net [pick_net $x $y [expr {$now - $error}]]
    if {$net ne "" && $net ne [$input getNet]} {
      $input disconnect
      $input connect $net
    }
  }
}

estimate_parasitics -placement
foreach item $macro_buffers {
  lassign $item buffer pin_name x y aim
  puts [format "clock tree: %s on %s, %.1f ps off its aim" $pin_name \
    [[[$buffer findITerm A] getNet] getName] [expr {[flow::pin_arrival [get_pins $pin_name] slow] - $aim}]]
}

# Each detached block pin gets a buffer of its own on the free tree net
# within reach whose clock comes its block's latency ahead of the mean of
# the top's sinks, corrected in two more rounds by what was measured
if {[llength $block_detached] > 0} {
  set inner_latency [flow::block_latencies]
  estimate_parasitics -placement
  set top_times [lmap item [flow::sink_arrivals slow $detached_pins $clock_tree(macro_port)] {lindex $item 1}]
  set top_mean  [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
  set tree  [free_tree $clock_tree(macro_port)]
  set reach [expr {round($clock_tree(block_reach) * $dbu)}]
  set block_master [[ord::get_db] findMaster $clock_tree(pad_buffer)]
  set block_buffers {}
  set index 0
  foreach item $block_detached {
    lassign $item iterm pin_name
    set cell [[[$iterm getInst] getMaster] getName]
    set aim [expr {$top_mean - [dict get $inner_latency $cell slow]}]
    lassign [centre [$iterm getBBox]] x y
    set y [expr {$y - round($clock_tree(block_buffer_inset) * $dbu)}]
    set net [pick_net $x $y [expr {$aim - $clock_tree(macro_buffer_delay)}]]
    if {$net eq ""} {
      flow::fail "clock tree: no tree net within reach of $pin_name"
    }
    set buffer [odb::dbInst_create $block $block_master clkblock_buffer_$index]
    set output [odb::dbNet_create $block clkblock_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    $iterm connect $output
    lappend block_buffers [list $buffer $pin_name $x $y $aim]
    incr index
  }
  detailed_placement
  foreach round {1 2} {
    estimate_parasitics -placement
    foreach item $block_buffers {
      lassign $item buffer pin_name x y aim
      set error [expr {[flow::pin_arrival [get_pins $pin_name] slow] - $aim}]
      set input [$buffer findITerm A]
      set now [net_arrival [[driver [$input getNet]] getInst]]
      set net [pick_net $x $y [expr {$now - $error}]]
      if {$net ne "" && $net ne [$input getNet]} {
        $input disconnect
        $input connect $net
      }
    }
  }
  estimate_parasitics -placement
  foreach item $block_buffers {
    lassign $item buffer pin_name x y aim
    puts [format "clock tree: %s on %s, aim %.1f ps, %.1f ps off" $pin_name \
      [[[$buffer findITerm A] getNet] getName] $aim [expr {[flow::pin_arrival [get_pins $pin_name] slow] - $aim}]]
  }
}

# ------------------------------------------------------------------------
# Latency windows
# ------------------------------------------------------------------------

# A window holds every sink of a clock at the slow corner. Blocks count
# with the latency inside them. A tree that comes in early gets buffers
# between its port and its root until it is centred in its window, as
# long as its latest sink stays inside.
set inner      [flow::block_latencies]
set block_pins [flow::macro_clock_pins [dict keys $clock_tree(block_clocks)] [dict values $clock_tree(block_clocks)]]
dict for {cell corners} $inner {
  puts [format "clock tree: %s has %.1f ps inside at SS" $cell [dict get $corners slow]]
}

proc window_arrivals {clock} {
  return [flow::domain_arrivals slow $clock [concat $::detached_pins $::block_pins] $::inner]
}

# Pads are judged on global routes, which the placement estimate misses
# by up to 15 ps on the trunks of the top.
foreach {layers share} $global_route(adjustments) {
  set_global_routing_layer_adjustment $layers $share
}

proc route_estimate {} {
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# Hardened blocks of one kind take their clock at the same time: the
# earlier ones get pad buffers at their clock pins up to the latest, or
# up to the blocks' own aim where one is set and is later.
proc block_arrivals {} {
  set found {}
  foreach item [flow::sink_arrivals slow $::block_pins] {
    if {[lindex $item 0] in $::block_pins} {
      lappend found $item
    }
  }
  return $found
}

# The pad is sized to land its block nearest the target, and the gap
# left is returned
proc size_pad {pad pin target} {
  set best [[$pad getMaster] getName]
  set best_gap [expr {abs($target - [flow::pin_arrival [get_pins $pin] slow])}]
  foreach name $::clock_tree(pad_sizes) {
    $pad swapMaster [[ord::get_db] findMaster $name]
    route_estimate
    set gap [expr {abs($target - [flow::pin_arrival [get_pins $pin] slow])}]
    if {$gap < $best_gap} {
      set best $name
      set best_gap $gap
    }
  }
  $pad swapMaster [[ord::get_db] findMaster $best]
  return $best_gap
}

if {[llength $block_pins] > 1} {
  route_estimate
  set latest [lindex [flow::spread [block_arrivals]] 1]
  if {[info exists clock_tree(block_aim)]} {
    set latest [expr {max($latest, $clock_tree(block_aim))}]
  }
  set block_pads [dict create]
  foreach item [block_arrivals] {
    lassign $item pin time
    set count 0
    set pad ""
    while {$latest - $time > $clock_tree(pad_step) / 2.0 && $count < $clock_tree(pad_most)} {
      set before [expr {$latest - $time}]
      set pad [insert_buffer -load_pins [get_pins $pin] -buffer_cell $clock_tree(pad_buffer) \
        -buffer_name clkpad_block -net_name clkpad_block]
      route_estimate
      set time [flow::pin_arrival [get_pins $pin] slow]
      incr count
    }

    # The last pad is sized to land nearest the latest block
    if {$pad ne ""} {
      set pad [$block findInst [get_full_name $pad]]
      set best_gap [size_pad $pad $pin $latest]

      # A pad that overshoots by more than the gap it closed comes out
      if {$best_gap > $before} {
        remove_buffers [list [get_cells [$pad getName]]]
        incr count -1
      } else {
        dict set block_pads $pin [$pad getName]
      }
      route_estimate
      set time [flow::pin_arrival [get_pins $pin] slow]
    }
    puts [format "clock tree: %s at %.1f ps, %d pad buffers, latest %.1f ps" $pin $time $count $latest]
  }

  # Pads sized to the aim land apart by the steps between their sizes, so
  # each padded block is sized again against the latest block
  if {[info exists clock_tree(block_aim)] && [dict size $block_pads] > 0} {
    set latest [lindex [flow::spread [block_arrivals]] 1]
    dict for {pin name} $block_pads {
      size_pad [$block findInst $name] $pin $latest
      route_estimate
      puts [format "clock tree: %s at %.1f ps, pad sized against the latest block at %.1f ps" \
        $pin [flow::pin_arrival [get_pins $pin] slow] $latest]
    }
  }

  # Where a tolerance is set, every block more than that behind the
  # latest, padded or not, is brought up to it in rounds: its last pad is
  # sized again, or a new pad goes in when sizing is not enough.
  if {[info exists clock_tree(block_tolerance)]} {
    for {set round 1} {$round <= $clock_tree(block_rounds)} {incr round} {
      lassign [flow::spread [block_arrivals]] earliest latest
      if {$latest - $earliest <= $clock_tree(block_tolerance)} {
        break
      }
      foreach item [block_arrivals] {
        lassign $item pin time
        if {$latest - $time <= $clock_tree(block_tolerance)} {
          continue
        }
        set gap [expr {$latest - $time}]
        if {[dict exists $block_pads $pin]} {
          set gap [size_pad [$block findInst [dict get $block_pads $pin]] $pin $latest]
        } else {
          # A block short of the latest by less than a pad's delay gets
          # its driver sized first
          set driver [[[[$block findITerm $pin] getNet] getFirstOutput] getInst]
          if {[string match $clock_tree(tree_cells) [[$driver getMaster] getName]]} {
            set gap [size_pad $driver $pin $latest]
          }
        }
        if {$gap > $clock_tree(block_tolerance)} {
          set pad [insert_buffer -load_pins [get_pins $pin] -buffer_cell $clock_tree(pad_buffer) \
            -buffer_name clkpad_block -net_name clkpad_block]
          set pad [$block findInst [get_full_name $pad]]
          set new_gap [size_pad $pad $pin $latest]
          if {$new_gap >= $gap} {
            remove_buffers [list [get_cells [$pad getName]]]
          } else {
            dict set block_pads $pin [$pad getName]
          }
        }
        route_estimate
      }
      foreach item [block_arrivals] {
        lassign $item pin time
        puts [format "clock tree: round %d, %s at %.1f ps" $round $pin $time]
      }
    }
    lassign [flow::spread [block_arrivals]] earliest latest
    puts [format "clock tree: blocks at %.1f to %.1f ps, %.1f ps apart" $earliest $latest \
      [expr {$latest - $earliest}]]
  }
}

# Misses of a window, then distance from its centre
proc window_cost {clock low high} {
  lassign [flow::spread [window_arrivals $clock]] first last
  set miss [expr {max(0.0, $low - $first) + max(0.0, $last - $high)}]
  return [list $miss [expr {abs(($first + $last) / 2.0 - ($low + $high) / 2.0)}] $first $last]
}

foreach {port window} $clock_tree(windows) {
  lassign $window low high
  set centre [expr {($low + $high) / 2.0}]
  set root [[$block findBTerm $port] getNet]
  lassign [centre [[$block findBTerm $port] getBBox]] pad_x pad_y
  set pads {}
  route_estimate
  set cost [window_cost $port $low $high]
  while {[lindex $cost 0] > 0 && [llength $pads] < $clock_tree(pad_most)} {
    puts [format "clock tree: %s sinks at %.1f to %.1f ps, %d pad buffers" \
      $port [lindex $cost 2] [lindex $cost 3] [llength $pads]]
    set pad_y [expr {$pad_y + round(0.54 * $dbu)}]
    set pad [insert_buffer -net [$root getName] -buffer_cell $clock_tree(pad_buffer) \
      -location [list [expr {double($pad_x) / $dbu}] [expr {double($pad_y) / $dbu}]] \
      -buffer_name clkpad_$port -net_name clkpad_$port]
    route_estimate
    set next [window_cost $port $low $high]

    # A pad that overshoots the window is taken out again
    if {[lindex $next 0] >= [lindex $cost 0]} {
      remove_buffers [list $pad]
      break
    }
    lappend pads [$block findInst [get_full_name $pad]]
    set cost $next
  }

  # The last two pads are sized in turn to centre the window
  set best_cost [window_cost $port $low $high]
  foreach pad [concat [lrange $pads end end] [lrange $pads end-1 end]] {
    set best [[$pad getMaster] getName]
    foreach name $clock_tree(pad_sizes) {
      $pad swapMaster [[ord::get_db] findMaster $name]
      route_estimate
      set cost [window_cost $port $low $high]
      if {[lindex $cost 0] < [lindex $best_cost 0] ||
          ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
        set best $name
        set best_cost $cost
      }
    }
    $pad swapMaster [[ord::get_db] findMaster $best]
    puts [format "clock tree: %s pad %s, sinks at %.1f to %.1f ps" $port $best \
      [lindex $best_cost 2] [lindex $best_cost 3]]
  }
  route_estimate
  lassign [window_cost $port $low $high] miss
  if {$miss > 0} {
    puts [format "clock tree: %s misses its window of %.0f to %.0f ps" $port $low $high]
  }
}

detailed_placement

estimate_parasitics -placement
set arrivals [flow::sink_arrivals slow $detached_pins $clock_tree(macro_port)]
foreach item $arrivals {
  lassign $item pin time
  set cell [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
  if {$cell in $clock_tree(detached)} {
    set lanes [group_arrival $pin $arrivals]
    if {$lanes ne ""} {
      puts [format "clock tree: %s at %.1f ps, %.1f ps ahead of its group" $pin $time [expr {$lanes - $time}]]
    }
  }
}

# ------------------------------------------------------------------------
# Constraints after the tree
# ------------------------------------------------------------------------

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
flow::read_constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup \
  -setup_margin    $clock_tree(setup_margin) \
  -max_utilization $clock_tree(max_utilization)

# Hold repair may use the delay cells, which are barred elsewhere
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
unset_dont_use $clock_tree(hold_cells)
repair_timing -hold \
  -hold_margin        $clock_tree(hold_margin) \
  -max_buffer_percent $clock_tree(hold_buffer_percent) \
  -max_utilization    $clock_tree(max_utilization)

detailed_placement
if {[catch {check_placement -verbose} message]} {
  flow::fail "placement: $message"
}

# ------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------

flow::check_threshold $detail_place(fast_vt) $detail_place(fast_vt_max) $detail_place(tap_cells)

# Hold buffers are the cells that hold repair added, against all cells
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
  if {![dict exists $before [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set hold_share [expr {$hold_area / $cell_area}]
puts [format "hold: %d buffers, %.1f um2, %.1f %% of %.1f um2 of cells" \
  $hold_count $hold_area [expr {100 * $hold_share}] $cell_area]
if {$hold_share > $clock_tree(hold_area_max)} {
  flow::fail "hold: buffers over [expr {100 * $clock_tree(hold_area_max)}] % of the cell area"
}

# ------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------

estimate_parasitics -placement
foreach corner [flow::corners] {
  lassign [flow::spread [flow::domain_arrivals $corner $clock_tree(macro_port) [concat $detached_pins $block_pins] $inner]] first last
  puts [format "clock latency %s %.1f %.1f skew %.1f" $corner $first $last [expr {$last - $first}]]
}
foreach item [flow::sink_arrivals slow $block_pins] {
  if {[lindex $item 0] in $block_pins} {
    puts [format "clock tree: %s at %.1f ps" {*}$item]
  }
}

# Where asked, the skew that sign-off's flat check would read on these
# estimates: each block's sinks span its own window behind its pin, and
# the latest and earliest sinks take the derates and slew widening given.
if {[info exists clock_tree(skew_estimate)]} {
  lassign $clock_tree(skew_estimate) late_scale late_add early_scale early_less
  set window [dict create]
  foreach {cell path} $::env(FLOW_BLOCK_LATENCY) {
    set file [open $path]
    foreach line [split [read $file] \n] {
      if {[llength $line] == 3 && [lindex $line 0] eq "slow"} {
        dict set window $cell [lrange $line 1 2]
      }
    }
    close $file
  }
  set times {}
  foreach item [flow::sink_arrivals slow [concat $detached_pins $block_pins] $clock_tree(macro_port)] {
    lassign $item pin time
    if {$pin in $block_pins} {
      set cell [[[$block findITerm $pin] getInst] getMaster]
      lassign [dict get $window [$cell getName]] first last
      lappend times [expr {$time + $first}] [expr {$time + $last}]
    } else {
      lappend times $time
    }
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest   [tcl::mathfunc::max {*}$times]
  puts [format "clock tree: sinks at %.1f to %.1f ps, flat skew estimate %.1f ps" $earliest $latest \
    [expr {$latest * $late_scale + $late_add - ($earliest * $early_scale - $early_less)}]]
}

report_clock_skew
flow::report_slacks

set report [file rootname $::env(FLOW_OUTPUT)].timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
report_design_area

flow::save
