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

# Sign-off asks for a buffer at every port that switches
buffer_ports -inputs -outputs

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

flow::check_threshold $detail_place(fast_vt) $detail_place(fast_vt_max) $detail_place(tap_cells)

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
