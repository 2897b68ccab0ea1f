# ------------------------------------------------------------------------
# handoff.tcl
# Constraints of one mode resolved on the final layout
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
flow::load_design

# The helper that the constraints source measures the mean clock arrival
# on the built tree, so the wires are estimated before it runs.
estimate_parasitics -global_routing
set ::clock_tree_built 1
flow::read_constraints
set_propagated_clock [all_clocks]

write_sdc $::env(FLOW_SDC_OUT)

# Every port delay must count from a register clock pin. A delay with no
# reference pin shows that the helper ran as before the tree.
set file [open $::env(FLOW_SDC_OUT)]
set delays 0
set unreferenced 0
foreach line [split [read $file] \n] {
  if {[regexp {^set_(input|output)_delay } $line]} {
    incr delays
    if {[string first -reference_pin $line] < 0} {
      incr unreferenced
    }
  }
}
close $file
puts "handoff: $delays port delays, $unreferenced without a reference pin"
if {$delays == 0 || $unreferenced > 0} {
  flow::fail "handoff: port delays are not resolved against the clock tree"
}
