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

# Each violation in the report starts with its rule name
set count 0
if {[file exists $base.drc.rpt]} {
  set file [open $base.drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $file
}
puts "drc: $count violations after detailed routing"

flow::save
if {$count > 0} {
  flow::fail "drc: $count violations"
}
