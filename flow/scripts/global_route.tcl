# ------------------------------------------------------------------------
# global_route.tcl
# Global routes, and timing repair on their wires
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
flow::load_design
set ::clock_tree_built 1
flow::read_constraints
set_propagated_clock [all_clocks]
flow::hook global_route

set block [ord::get_db_block]

# ------------------------------------------------------------------------
# Routes
# ------------------------------------------------------------------------

foreach {layers share} $global_route(adjustments) {
  set_global_routing_layer_adjustment $layers $share
}

set base [file rootname $::env(FLOW_OUTPUT)]
global_route \
  -congestion_report_file   $base.congestion.rpt \
  -critical_nets_percentage $global_route(critical_nets)

# ------------------------------------------------------------------------
# Repair on the routes
# ------------------------------------------------------------------------

estimate_parasitics -global_routing
flow::report_slacks

global_route -start_incremental
repair_design
repair_timing -setup \
  -setup_margin    $global_route(setup_margin) \
  -max_utilization $clock_tree(max_utilization)
unset_dont_use $clock_tree(hold_cells)
repair_timing -hold \
  -hold_margin        $global_route(hold_margin) \
  -max_buffer_percent $clock_tree(hold_buffer_percent) \
  -max_utilization    $clock_tree(max_utilization)
detailed_placement
global_route -end_incremental

if {[catch {check_placement -verbose} message]} {
  flow::fail "placement: $message"
}
puts "route: global routes without overflow"

# ------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------

flow::check_threshold $detail_place(fast_vt) $detail_place(fast_vt_max) $detail_place(tap_cells)
estimate_parasitics -global_routing
flow::report_slacks
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $base.timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $base.timing.txt
report_design_area

flow::save
