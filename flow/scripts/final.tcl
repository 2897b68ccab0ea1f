# ------------------------------------------------------------------------
# final.tcl
# Antennas, fillers, supply connection and routed timing
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
flow::load_design
set ::clock_tree_built 1
flow::read_constraints
set_propagated_clock [all_clocks]
flow::hook final

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set base  [file rootname $::env(FLOW_OUTPUT)]

# ------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------

set antennas [check_antennas -report_file $base.antenna.rpt]
puts "antenna: $antennas violations"
if {$antennas > 0} {
  flow::fail "antenna: $antennas violations"
}

# ------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------

# Hold repair names its buffers, which are counted against all cells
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
  if {[string match $final(hold_names) [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
puts [format "hold: %d buffers, %.1f um2, %.1f %% of %.1f um2 of cells" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
if {$hold_area > $clock_tree(hold_area_max) * $cell_area} {
  flow::fail "hold: buffers over [expr {100 * $clock_tree(hold_area_max)}] % of the cell area"
}
flow::check_threshold $detail_place(fast_vt) $detail_place(fast_vt_max) $detail_place(tap_cells)

# ------------------------------------------------------------------------
# Fillers
# ------------------------------------------------------------------------

filler_placement $final(fillers)
global_connect
if {[catch {check_placement -verbose} message]} {
  flow::fail "placement: $message"
}

# Every row must be covered from end to end
set open_rows 0
set covered [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[[lindex [$block getRows] 0] getSite] getHeight]} {
    dict incr covered $y [expr {[$box xMax] - [$box xMin]}]
  }
}
set row_length [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr row_length [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
dict for {y length} $row_length {
  set have [expr {[dict exists $covered $y] ? [dict get $covered $y] : 0}]
  if {$have < $length} {
    incr open_rows
  }
}
puts "fill: [dict size $row_length] row heights, $open_rows with gaps"
if {$open_rows > 0} {
  flow::fail "fill: $open_rows rows with gaps"
}

# ------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------

# The router's own extraction read the slice clock 50 ps faster than
# sign-off's did, where the estimate on the global routes came within a
# few ps, so the estimate serves for the reports and the views.
estimate_parasitics -global_routing
flow::report_slacks
report_clock_skew

# Latency of every sink, which the level above balances against
set macro_pins [flow::macro_clock_pins $clock_tree(detached) $clock_tree(macro_pins)]
set block_pins [flow::macro_clock_pins [dict keys $clock_tree(block_clocks)] [dict values $clock_tree(block_clocks)]]
set inner      [flow::block_latencies]
set latency [open [file join [file dirname $base] clock_latency.txt] w]
puts $latency "# corner  min_ps  max_ps"
foreach corner [flow::corners] {
  lassign [flow::spread [flow::domain_arrivals $corner $clock_tree(macro_port) [concat $macro_pins $block_pins] $inner]] first last
  puts [format "clock latency %s %.1f %.1f skew %.1f" $corner $first $last [expr {$last - $first}]]
  puts $latency [format "%-8s %7.1f %7.1f" $corner $first $last]
}
close $latency
foreach item [flow::sink_arrivals slow $block_pins] {
  if {[lindex $item 0] in $block_pins} {
    puts [format "clock latency %s at %.1f ps" {*}$item]
  }
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $base.timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $base.timing.txt
report_design_area

write_verilog $base.v
flow::save
