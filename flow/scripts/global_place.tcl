# ------------------------------------------------------------------------
# global_place.tcl
# Timing-driven global placement
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
flow::load_design
flow::read_constraints
flow::check_endpoints
flow::hook global_place

# ------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------

# One tie cell for each load, so that no tie net crosses the core
foreach tie $global_place(tie_cells) {
  repair_tie_fanout -separation 0.5 $tie
}

# ------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------

global_placement \
  -timing_driven \
  -routability_driven \
  -density     $global_place(density) \
  -random_seed $global_place(seed)

estimate_parasitics -placement
report_worst_slack -max
report_tns

flow::save
