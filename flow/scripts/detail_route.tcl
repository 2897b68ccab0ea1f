# ------------------------------------------------------------------------
# detail_route.tcl
# Detailed routes on the global guides
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
flow::load_design
set ::clock_tree_built 1
flow::read_constraints
set_propagated_clock [all_clocks]
flow::hook detail_route

set base [file rootname $::env(FLOW_OUTPUT)]
detailed_route \
  -output_drc     $base.drc.rpt \
  -droute_end_iter $detail_route(iterations) \
  -verbose        1

set count [flow::routed_violations $base.drc.rpt]
puts "drc: $count violations after detailed routing"

flow::save
if {$count > 0} {
  flow::fail "drc: $count violations"
}
