# ------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by placement
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
flow::load_design
flow::read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_term {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} {
    flow::fail "scan: no port $name"
  }
  return $term
}

proc flop_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
  if {[llength $clocks] != 1} {
    flow::fail "scan: [$inst getName] has [llength $clocks] clocks"
  }
  dict lappend flops [get_name [lindex $clocks 0]] $inst
}

# ------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------

# A chain runs north up the west half of its strip and back south down the
# east half, row band by row band, so that it starts and ends at the south
# edge where the scan pins are.
proc serpentine {flops band north} {
  set bands [dict create]
  foreach inst $flops {
    lassign [flop_place $inst] x y
    dict lappend bands [expr {$y / $band}] [list $x $inst]
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$north} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    foreach item $row {
      lappend order [lindex $item 1]
    }
    set east [expr {!$east}]
  }
  return $order
}

proc strip_order {flops band} {
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [flop_place $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set half [expr {[llength $by_x] / 2}]
  set west {}
  set east {}
  foreach item [lrange $by_x 0 [expr {$half - 1}]] {
    lappend west [lindex $item 1]
  }
  foreach item [lrange $by_x $half end] {
    lappend east [lindex $item 1]
  }
  return [concat [serpentine $west $band 1] [serpentine $east $band 0]]
}

# Flops of one clock are cut into strips of equal count from west to east
proc split_chains {flops count band} {
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [flop_place $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last  [expr {($i + 1) * $total / $count - 1}]
    set strip {}
    foreach item [lrange $by_x $first $last] {
      lappend strip [lindex $item 1]
    }
    lappend chains [strip_order $strip $band]
  }
  return $chains
}

# A chain must not end on the first stage of a synchronizer, so the last
# flop that is none moves to the end, past the first stages behind it.
proc guard_end {chain} {
  set index [expr {[llength $chain] - 1}]
  while {$index >= 0 && [string match $::scan_stitch(sync_first) [[lindex $chain $index] getName]]} {
    incr index -1
  }
  if {$index >= 0 && $index < [llength $chain] - 1} {
    set flop  [lindex $chain $index]
    set chain [concat [lreplace $chain $index $index] [list $flop]]
  }
  return $chain
}

# ------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------

proc connect_si {inst net} {
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $net
}

# A chain segment starts on the net of a scan input port or of a block's
# scan output, and ends at a sink, an output port or a pin of a block,
# which is moved off its net to the last flop.
proc sink_term {name} {
  if {[string first / $name] < 0} {
    return [port_term $name]
  }
  lassign [split $name /] inst_name pin_name
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    flow::fail "scan: no pin $name"
  }
  return [$inst findITerm $pin_name]
}

proc stitch {chain in_term sink} {
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$in_term getName]]
    $in_term connect $net
  }
  set old [$sink getNet]
  $sink disconnect
  if {$old ne "NULL"} {
    sweep $old
  }

  # A segment that starts on the net of the output port it ends at keeps
  # that net, which must then give up the port's name, or the netlist would
  # hold two drivers of one name
  if {[catch {$sink getMTerm}] && [$net getName] eq [$sink getName]} {
    $net rename "[string map {[ _ ] {}} [$sink getName]]_source"
  }
  foreach inst $chain {
    connect_si $inst $net
    set net [[$inst findITerm QN] getNet]
  }
  $sink connect $net
}

# Removes the driver of a net that nothing reads, and so on backwards
proc sweep {net} {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
    return
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || [[$driver getMaster] isBlock] ||
        [string match SDF* [[$driver getMaster] getName]]} {
      return
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      sweep $input
    }
  }
  odb::dbNet_destroy $net
}

set band [expr {round($scan_stitch(band) * $dbu)}]
set chain_index 0
foreach group $scan_stitch(groups) {
  lassign $group clock count source sink
  if {![dict exists $flops $clock]} {
    flow::fail "scan: no flops on clock $clock"
  }
  set chains [split_chains [dict get $flops $clock] $count $band]
  dict unset flops $clock
  foreach chain $chains {
    set chain [guard_end $chain]
    stitch $chain [sink_term [format $source $chain_index]] [sink_term [format $sink $chain_index]]
    puts "scan: chain $chain_index on $clock, [llength $chain] flops"
    incr chain_index
  }
}
if {[dict size $flops] > 0} {
  flow::fail "scan: flops on clocks [dict keys $flops] are in no chain"
}

# ------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------

# Each chain is followed from its scan input, through the chains of the
# blocks on its way and the buffers that placement put there, to its scan
# output.
proc scan_loads {net chain end} {
  set found {}
  set queue [list $net]
  set visited [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {[dict exists $visited $current]} {
      continue
    }
    dict set visited $current 1
    if {$current eq $end} {
      return end
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set master [$inst getMaster]
      if {$pin eq "SI" || ($pin eq "scan_in\[$chain\]" && [$master isBlock])} {
        lappend found $iterm
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set seen [dict create]
for {set i 0} {$i < $chain_index} {incr i} {
  set net [[port_term scan_in\[$i\]] getNet]
  set end [[port_term scan_out\[$i\]] getNet]
  set length 0
  while {1} {
    set loads [scan_loads $net $i $end]
    if {$loads eq "end"} {
      break
    }
    if {[llength $loads] != 1} {
      flow::fail "scan: chain $i has [llength $loads] scan loads behind net [$net getName]"
    }
    set inst [[lindex $loads 0] getInst]
    if {[[[lindex $loads 0] getMTerm] getName] eq "SI"} {
      if {[dict exists $seen [$inst getName]]} {
        flow::fail "scan: chain $i passes [$inst getName] twice"
      }
      dict set seen [$inst getName] $i
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm scan_out\[$i\]] getNet]
    }
  }
  puts "scan: chain $i traced, $length flops"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {[dict size $seen] != $scan_flops} {
  flow::fail "scan: [dict size $seen] of $scan_flops scan flops in chains"
}

flow::save
