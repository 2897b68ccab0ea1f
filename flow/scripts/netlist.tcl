# ------------------------------------------------------------------------
# netlist.tcl
# Netlist of a stage, optionally without some outputs
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
flow::load_design

set block [ord::get_db_block]

# Ports named here are dropped from this copy alone, as the scan outputs
# are for the proof of the functional logic.
set removed 0
foreach term [$block getBTerms] {
  foreach pattern $::env(FLOW_REMOVE_PORTS) {
    if {[string match $pattern [$term getName]]} {
      odb::dbBTerm_destroy $term
      incr removed
      break
    }
  }
}
puts "netlist: $removed ports removed"

write_verilog -remove_cells $::env(FLOW_REMOVE_CELLS) $::env(FLOW_NETLIST_OUT)
