# ------------------------------------------------------------------------
# synth.tcl
# Synthesis of one level for the ASAP7 slow corner
# ------------------------------------------------------------------------

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------

# The first file sets the time unit, so the standard cells (ps) come
# ahead of the macro views (ns).
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

set_dont_use $::env(SYNTH_DONT_USE)

# ------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------

set blackboxes {}
foreach module $::env(SYNTH_BLACKBOX) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$blackboxes {*}$::env(SYNTH_RTL)

# Registers pair by name with the RTL and never hold the complement, so
# the register checks and the equivalence proof see what the source says.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# ------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt

write_netlist $out_dir/synth.v
