# ------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top and slices at one corner
# ------------------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

set corner  [setting CHECK_CORNER]
set mode    [setting CHECK_MODE]
set output  [setting CHECK_OUTPUT]
set slice   [setting CHECK_SLICE_MASTER]

# ------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------

foreach lib [setting CHECK_LIBS] {
  read_liberty $lib
}

# The slice netlist stands in for its abstract, and the hierarchy is kept
# so that each copy takes the slice's parasitics under its own path.
read_verilog [setting CHECK_SLICE_NETLIST]
read_verilog [setting CHECK_TOP_NETLIST]
link_design -hier [setting CHECK_TOP]

set slices {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq $slice} {
    lappend slices [get_full_name $cell]
  }
}
if {[llength $slices] == 0} {
  puts "flat: FAIL, no instance of $slice in the top"
  exit 1
}

read_spef [setting CHECK_TOP_SPEF]
foreach instance $slices {
  read_spef -path $instance [setting CHECK_SLICE_SPEF]
}

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------

# Port budgets follow the mean clock arrival once a tree is built
set ::clock_tree_built [setting CHECK_TREE]
read_sdc [setting CHECK_SDC]
set_propagated_clock [all_clocks]

set summary [open $output.txt w]
proc note {text} {
  puts $::summary $text
  puts "flat: $text"
}

note "corner $corner mode $mode slices [join $slices { }] tree $::clock_tree_built"

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc figure {value} {
  if {$value eq ""} {
    return none
  }
  return [format %.1f $value]
}

# ------------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------------

note "worst setup [figure [worst max]]"
note "worst hold [figure [worst min]]"

# ------------------------------------------------------------------------
# Crossings between each slice and the top
# ------------------------------------------------------------------------

# Scan crossings are timed in shift mode only, since the scan enable
# holds every scan input off in functional mode.
set groups {
  broadcast {bc_* cfg_* rst_n}
  dump      {dump_* sts_*}
}
if {$mode eq "shift"} {
  lappend groups scan {scan_in* scan_out* scan_en}
}

set worst_hold_path {}
set worst_hold inf
foreach instance $slices {
  foreach {group patterns} $groups {
    set pins {}
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $instance/$pattern]
    }
    if {[llength $pins] == 0} {
      note "crossing $instance $group pins none"
      continue
    }
    set setup [worst max -through $pins]
    set hold  [worst min -through $pins]
    set failing [find_timing_paths -path_delay min -through $pins -slack_max 0 \
                   -group_path_count 100000 -endpoint_path_count 1]
    note "crossing $instance $group setup [figure $setup] hold [figure $hold] hold_failing [llength $failing]"
    if {$hold ne "" && $hold < $worst_hold} {
      set worst_hold $hold
      set worst_hold_path [list -through $pins]
    }
  }
}

# ------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------

# Flop and macro clock pins of clk, early and late, derates included. Each
# slice's own pin is read at the loads of its clock net inside.
proc arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

set sinks [dict create]
foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
  dict set sinks [get_full_name $pin] $pin
}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_macro] || [get_property $cell ref_name] eq $slice} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
    dict set sinks [get_full_name $pin] $pin
  }
}

set arrivals [open $output.arrivals w]
set missing 0
dict for {name pin} $sinks {
  set times [arrival $pin]
  if {$times eq ""} {
    incr missing
    continue
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  puts $arrivals "sink $name $master [join $times { }]"
}
foreach instance $slices {
  foreach pin [get_pins -quiet -of_objects [get_nets $instance/clk] -filter "direction == input"] {
    set times [arrival $pin]
    if {$times ne ""} {
      puts $arrivals "port $instance [get_full_name $pin] [join $times { }]"
    }
  }
}
close $arrivals
note "sinks [dict size $sinks] without_arrival $missing"

# ------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------

set report $output.paths.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
if {[llength $worst_hold_path] > 0} {
  report_checks -path_delay min {*}$worst_hold_path -format full_clock_expanded >> $report
}
report_clock_latency -clock clk >> $report

close $summary
