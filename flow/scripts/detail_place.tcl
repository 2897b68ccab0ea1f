# ------------------------------------------------------------------------
# detail_place.tcl
# Design repair, timing repair and legal placement
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
flow::load_design
flow::read_constraints
flow::hook detail_place

# ------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup \
  -setup_margin    $detail_place(setup_margin) \
  -max_utilization $detail_place(max_utilization)

# ------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------

detailed_placement
improve_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  flow::fail "placement: $message"
}

# ------------------------------------------------------------------------
# Threshold mix
# ------------------------------------------------------------------------

# SLVT leaks most, so its share of the cells (taps aside) has a ceiling
set cells 0
set fast 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match $detail_place(tap_cells) $master]} {
    continue
  }
  incr cells
  if {[string match $detail_place(fast_vt) $master]} {
    incr fast
  }
}
set share [expr {double($fast) / $cells}]
puts [format "threshold: %d of %d cells SLVT, %.1f %%" $fast $cells [expr {100 * $share}]]
if {$share > $detail_place(fast_vt_max)} {
  flow::fail "threshold: SLVT share over [expr {100 * $detail_place(fast_vt_max)}] %"
}

# ------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------

estimate_parasitics -placement
set report [file rootname $::env(FLOW_OUTPUT)].timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report
report_worst_slack -max
report_tns
report_worst_slack -max >> $report
report_tns >> $report
report_design_area

flow::save
