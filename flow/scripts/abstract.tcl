# ------------------------------------------------------------------------
# abstract.tcl
# LEF and timing views of the placed slice
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
flow::load_design
flow::read_constraints

# Views are written with one corner loaded, and the clock port has no
# driving cell, so that no arc carries the driver's delay.
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT).lef
write_timing_model -library_name $design(top) $::env(FLOW_OUTPUT).lib
