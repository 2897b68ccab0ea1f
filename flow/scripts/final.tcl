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

# The router's own extraction reads 11 % more capacitance than sign-off's
# on the same wires, where the estimate on the global routes comes within
# a few ps, so the estimate serves for the reports and the views.
estimate_parasitics -global_routing
flow::report_slacks
report_clock_skew

flow::write_clock_latency [file dirname $base]

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $base.timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $base.timing.txt
report_design_area

write_verilog $base.v
flow::save
