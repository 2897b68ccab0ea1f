# ------------------------------------------------------------------------
# abstract.tcl
# LEF and timing views of the routed slice
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
flow::load_design
set ::clock_tree_built 1
flow::read_constraints

# Views are written with one corner loaded, and the clock port has no
# driving cell, so that no arc carries the driver's delay.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT).lef
write_timing_model -library_name $design(top) $::env(FLOW_OUTPUT).lib
