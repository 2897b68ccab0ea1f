# ------------------------------------------------------------------------
# floor.tcl
# Noise floor logic patched into the released top
# ------------------------------------------------------------------------

source [file join $::env(FLOW_SCRIPTS) load.tcl]
flow::load_design
flow::hook floor

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set base  [file rootname $::env(FLOW_OUTPUT)]
source $::env(FLOOR_PATCH)

# South strip under the slices, where the register file and the CFAR lie
set floor(region)        {1.08 1.08 328.914 71.28}
set floor(fanout_max)    16
set floor(clock_masters) {BUF*}

set report [open $base.changes.txt w]
proc note {kind name {detail ""}} {
  puts $::report [string trim "$kind $name $detail"]
}

# ------------------------------------------------------------------------
# Netlist before
# ------------------------------------------------------------------------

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

remove_fillers
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [net_pins]
global_route -start_incremental

# ------------------------------------------------------------------------
# New nets and cells
# ------------------------------------------------------------------------

proc find_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$::block findNet $name]
    }
    port {
      set term [$::block findBTerm $name]
      set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]

      # an input reaches logic through its port buffer
      if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set buffer [[lindex [$net getITerms] 0] getInst]
        if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
          set net [[$buffer findITerm Y] getNet]
        }
      }
    }
    pin {
      set inst [$::block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        flow::fail "floor: no pin $name/$pin"
      }
      set net [[$inst findITerm $pin] getNet]
    }
  }
  if {$net eq "NULL"} {
    flow::fail "floor: no net for $reference"
  }
  return $net
}

# Names as the database keeps those read from the netlist: a bracket that
# is part of a name, and not a bus index, is escaped.
proc db_name {name} {
  return [string map {\\[ \\[ \\] \\] [ \\[ ] \\]} $name]
}

foreach name $patch(nets) {
  if {[$block findNet $name] ne "NULL"} {
    flow::fail "floor: net $name exists"
  }
  odb::dbNet_create $block [db_name $name]
}

proc create_cell {name master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    flow::fail "floor: no master $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    flow::fail "floor: cell $name exists"
  }
  set inst [odb::dbInst_create $::block $master [db_name $name]]
  note added $name $master_name
  return $inst
}

set added {}
foreach cell $patch(cells) {
  lassign $cell name master connections
  set inst [create_cell $name $master]
  foreach {pin reference} $connections {
    [$inst findITerm $pin] connect [find_net $reference]
  }
  lappend added $inst
}

# New registers are scan flops from the start. The clock, scan enable and
# scan input are connected once they are placed.
set registers {}
set clock_roots [dict create]
foreach register $patch(registers) {
  lassign $register name master connections
  set inst [create_cell $name $master]
  foreach {pin reference} $connections {
    if {$pin eq "CLK"} {
      dict set clock_roots [$inst getName] [find_net $reference]
    } else {
      [$inst findITerm $pin] connect [find_net $reference]
    }
  }
  lappend added $inst
  lappend registers $inst
}
puts "floor: [llength $patch(cells)] gates and [llength $registers] registers added"

# ------------------------------------------------------------------------
# Changed registers
# ------------------------------------------------------------------------

# Removes the driver of a net that nothing reads, and so on backwards.
# Nets go by name, since one sweep can remove a net that another reaches.
proc sweep {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
    return
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || [[$driver getMaster] isBlock] ||
        [regexp {^(SDF|DFF|ICG)} [[$driver getMaster] getName]]} {
      return
    }

    # a full adder stays while its other output is read
    foreach output [$driver getITerms] {
      set other [$output getNet]
      if {[$output isOutputSignal] && $other ne "NULL" && $other ne $net &&
          ([llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0)} {
        return
      }
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
        lappend inputs [[$pin getNet] getName]
      }
    }
    note removed [$driver getName] [[$driver getMaster] getName]
    odb::dbInst_destroy $driver
    foreach input [lsort -unique $inputs] {
      sweep $input
    }
  }
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}

set changed 0
foreach item $patch(changed) {
  lassign $item name reference
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    flow::fail "floor: no register $name"
  }
  set d [$inst findITerm D]
  set old [$d getNet]
  set new [find_net $reference]
  if {$old eq $new} {
    continue
  }
  $d disconnect
  $d connect $new
  note reconnected $name "D [$old getName] -> [$new getName]"
  sweep [$old getName]
  incr changed
}
puts "floor: $changed registers take new logic"

# ------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell starts at the mean of the old pins and ports on its nets,
# and of the new cells around it, so that a cone settles between the
# registers that it joins. Nets of many pins do not pull.
set is_new [dict create]
foreach inst $added {
  dict set is_new [$inst getName] 1
}
set fixed_points [dict create]
set neighbours [dict create]
foreach inst $added {
  set points {}
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $floor(fanout_max)} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $is_new [$other_inst getName]]} {
        lappend others [$other_inst getName]
      } else {
        lappend points [centre $other_inst]
      }
    }
    foreach term [$net getBTerms] {
      lappend points [centre [lindex [$term getBPins] 0]]
    }
  }
  dict set fixed_points [$inst getName] $points
  dict set neighbours [$inst getName] $others
}

lassign $floor(region) x_low y_low x_high y_high
set region [list [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
                 [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]]
set middle [list [expr {([lindex $region 0] + [lindex $region 2]) / 2}] \
                 [expr {([lindex $region 1] + [lindex $region 3]) / 2}]]
set target [dict create]
foreach inst $added {
  dict set target [$inst getName] $middle
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set name [$inst getName]
    set points [dict get $fixed_points $name]
    foreach other [dict get $neighbours $name] {
      lappend points [dict get $target $other]
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set target $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $added {
  lassign [dict get $target [$inst getName]] x y
  set x [expr {min(max($x, [lindex $region 0]), [lindex $region 2] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [lindex $region 1]), [lindex $region 3] - $row_height)}]
  set x [expr {int($x / $site_width) * $site_width}]
  set y [expr {int($y / $row_height) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Released cells are locked while the new ones are legalized
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
set outside 0
foreach inst $added {
  lassign [centre $inst] x y
  if {$x < [lindex $region 0] || $x > [lindex $region 2] || $y < [lindex $region 1] || $y > [lindex $region 3]} {
    incr outside
    puts "floor: [$inst getName] outside the strip"
  }
  note placed [$inst getName] "[expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
}
if {$outside > 0} {
  flow::fail "floor: $outside new cells outside the strip"
}

# ------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------

# The leaf nets under a root: nets that reach register clock pins, through
# the tree's buffers only. Nets that also clock a macro are left alone.
proc clock_leaves {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    set macros 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        incr macros
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]} {
        incr sinks
      } elseif {[string match $::floor(clock_masters) [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {$sinks > 0 && $macros == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  foreach term [$net getBTerms] {
    return [centre [lindex [$term getBPins] 0]]
  }
  flow::fail "floor: clock net [$net getName] has no driver"
}

proc nearest {place items} {
  lassign $place x y
  set best ""
  set best_distance 1e30
  foreach {item item_place} $items {
    set distance [expr {abs([lindex $item_place 0] - $x) + abs([lindex $item_place 1] - $y)}]
    if {$distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  return $best
}

set leaves_of [dict create]
foreach inst $registers {
  set root [dict get $clock_roots [$inst getName]]
  if {![dict exists $leaves_of [$root getName]]} {
    set items {}
    foreach leaf [clock_leaves $root] {
      lappend items $leaf [driver_place $leaf]
    }
    if {[llength $items] == 0} {
      flow::fail "floor: no leaf under clock [$root getName]"
    }
    dict set leaves_of [$root getName] $items
  }
  set leaf [nearest [centre $inst] [dict get $leaves_of [$root getName]]]
  [$inst findITerm CLK] connect $leaf
  note clocked [$inst getName] [$leaf getName]
}

# ------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------

# The port behind a clock root, through buffers and clock gates
proc clock_port {net} {
  while {1} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
        set next [$input getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      flow::fail "floor: no port behind clock net [$net getName]"
    }
    set net $next
  }
}

set old_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $is_new [$inst getName]]} {
    lappend old_flops $inst [centre $inst]
  }
}
foreach inst $registers {
  set neighbour [nearest [centre $inst] $old_flops]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
}

# Chain i starts at a slice's scan output or at a scan input port and ends
# at scan_out[i]. The chain's sink is the pin nearest the last flop that
# leads to the port alone, through buffers that drive nothing else; a
# buffer whose output also has functional loads stays in front of it.
proc chain_tail {index} {
  set term [$::block findBTerm scan_out\[$index\]]
  set sink $term
  set net [$term getNet]
  while {1} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq ""} {
      flow::fail "floor: scan_out\[$index\] has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] ||
        $loads + [llength [$net getBTerms]] > 1} {
      return [list $net $sink $inst]
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
}

# The flop that drives a chain net, through the buffers on the way
proc chain_driver {net} {
  while {1} {
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Top flops of chain i, counted back from its end
proc chain_length {index} {
  set length 0
  set inst [chain_driver [lindex [chain_tail $index] 0]]
  while {$inst ne "" && [string match SDF* [[$inst getMaster] getName]]} {
    incr length
    set inst [chain_driver [[$inst findITerm SI] getNet]]
  }
  return $length
}

set clk_flops {}
set pclk_flops {}
foreach inst $registers {
  set port [clock_port [dict get $clock_roots [$inst getName]]]
  if {$port eq "pclk"} {
    lappend pclk_flops $inst
  } elseif {$port eq "clk"} {
    lappend clk_flops $inst
  } else {
    flow::fail "floor: [$inst getName] on clock $port"
  }
}

# The core chains stay within one flop of each other: the longest chains
# take the larger share.
set lengths {}
for {set i 0} {$i < 8} {incr i} {
  lappend lengths [list $i [chain_length $i]]
}
set total [llength $clk_flops]
foreach item $lengths {
  incr total [lindex $item 1]
}
set lengths [lsort -integer -decreasing -index 1 $lengths]
set shares [dict create]
set rank 0
foreach item $lengths {
  lassign $item i length
  set goal [expr {$total / 8 + ($rank < $total % 8 ? 1 : 0)}]
  if {$goal < $length} {
    flow::fail "floor: chain $i is longer than its share"
  }
  dict set shares $i [expr {$goal - $length}]
  incr rank
}

# Flops join a chain in nearest-neighbour order from its last flop
proc extend_chain {index flops} {
  if {[llength $flops] == 0} {
    return
  }
  lassign [chain_tail $index] net sink
  set place [centre [chain_driver $net]]
  set order {}
  set left {}
  foreach inst $flops {
    lappend left $inst [centre $inst]
  }
  while {[llength $left] > 0} {
    set inst [nearest $place $left]
    set place [dict get $left $inst]
    dict unset left $inst
    lappend order $inst
  }
  $sink disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $sink connect $net
  puts "floor: chain $index takes [llength $order] flops"
  note chained $index "[llength $order] flops"
}

set by_x {}
foreach inst $clk_flops {
  lappend by_x [list [lindex [centre $inst] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set start 0
for {set i 0} {$i < 8} {incr i} {
  set count [dict get $shares $i]
  set flops {}
  foreach item [lrange $by_x $start [expr {$start + $count - 1}]] {
    lappend flops [lindex $item 1]
  }
  extend_chain $i $flops
  incr start $count
}
extend_chain 8 $pclk_flops
for {set i 0} {$i < 9} {incr i} {
  puts "floor: chain $i, [chain_length $i] top flops"
}

# ------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------

global_connect
set inserted 0
set removed 0
set moved 0
dict for {name record} $released {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne $record} {
    incr moved
    note moved $name
  }
}
if {$moved > 0} {
  flow::fail "floor: $moved released cells moved"
}

set rerouted 0
dict for {name items} [net_pins] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $items} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  note rerouted $name
  incr rerouted
}
global_route -end_incremental
puts "floor: [llength $added] cells added, $removed removed, $moved moved, $rerouted nets rerouted"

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
# Fillers
# ------------------------------------------------------------------------

filler_placement $final(fillers)
global_connect
if {[catch {check_placement -verbose} message]} {
  flow::fail "placement: $message"
}

close $report
set listing [open $base.added.txt w]
foreach inst $added {
  puts $listing [$inst getName]
}
close $listing
flow::save
