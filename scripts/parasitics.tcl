# ------------------------------------------------------------------------
# parasitics.tcl
# SPEF of a saved layout stage, extracted or estimated
# ------------------------------------------------------------------------

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
source [file join $::env(CHECK_PLATFORM) setRC.tcl]

# The platform gives M8 and M9 no resistance; these are the extraction
# rules' values, as the layout flow sets them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ------------------------------------------------------------------------
# Routed or placed
# ------------------------------------------------------------------------

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$routed} {
  extract_parasitics -ext_model_file [file join $::env(CHECK_PLATFORM) rcx_patterns.rules]
  write_spef $::env(CHECK_SPEF)
  puts "parasitics: extracted from the routed wires"
} else {
  estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
  puts "parasitics: estimated from the placement, no routed wires"
}
