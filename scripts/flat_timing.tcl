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

proc input {name} {
  set path [setting $name]
  if {![file isfile $path]} {
    puts "flat: FAIL, no $path"
    exit 1
  }
  return $path
}

set corner  [setting CHECK_CORNER]
set mode    [setting CHECK_MODE]
set view    [setting CHECK_VIEW]
set output  [setting CHECK_OUTPUT]
set slice   [setting CHECK_SLICE_MASTER]

if {$view ni {flat liberty}} {
  puts "flat: FAIL, view '$view' is neither flat nor liberty"
  exit 1
}

# ------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------

foreach lib [setting CHECK_LIBS] {
  read_liberty $lib
}

# The flat view links the slice netlist in place of its abstract, the
# hierarchy kept so that each copy takes the slice's parasitics under its
# own path. The Liberty view times the top as sign-off does, with the
# slice as one cell.
if {$view eq "flat"} {
  read_verilog [input CHECK_SLICE_NETLIST]
  read_verilog [input CHECK_TOP_NETLIST]
  link_design -hier [setting CHECK_TOP]
} else {
  read_liberty [input CHECK_SLICE_LIBERTY]
  read_verilog [input CHECK_TOP_NETLIST]
  link_design [setting CHECK_TOP]
}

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

read_spef [input CHECK_TOP_SPEF]
if {$view eq "flat"} {
  set slice_spef [input CHECK_SLICE_SPEF]
  foreach instance $slices {
    read_spef -path $instance $slice_spef
  }
}

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------

# Sign-off's layouts are final, so port budgets follow the mean clock
# arrival of the built tree.
set ::clock_tree_built 1
read_sdc [input CHECK_SDC]
set_propagated_clock [all_clocks]

set summary [open $output.txt w]
proc note {text} {
  puts $::summary $text
  puts "flat: $text"
}

note "corner $corner mode $mode view $view slices [join $slices { }]"

# find_timing_paths gives the worst path of each path group, so the
# worst of the design is the least of them.
proc worst_path {side args} {
  set found {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    if {$found eq "" || [get_property $path slack] < [get_property $found slack]} {
      set found $path
    }
  }
  return $found
}

proc worst {side args} {
  set path [worst_path $side {*}$args]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}

proc report_worst {side file args} {
  set path [worst_path $side {*}$args]
  if {$path ne ""} {
    report_checks -path_delay $side {*}$args -to [get_property $path endpoint] \
      -format full_clock_expanded -digits 1 >> $file
  }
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

foreach {side word} {max setup min hold} {
  set path [worst_path $side]
  if {$path eq ""} {
    note "worst $word none end none"
  } else {
    note "worst $word [figure [get_property $path slack]] end [get_full_name [get_property $path endpoint]]"
  }
}

# ------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------

# Register and macro data pins, clock gate enables and output ports. The
# timer counts no clock gate among the registers, so the enables are added
# here. A pin held constant has no path and is left out.
proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

if {$view eq "flat"} {
  set ends [all_registers -data_pins]
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  if {[llength $gates] > 0} {
    foreach pin [get_pins -of_objects $gates -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend ends $pin
      }
    }
  }
  foreach port [all_outputs] {
    lappend ends [sta::get_port_pin $port]
  }

  set regions [dict create]
  set unconstrained [open $output.unconstrained w]
  set timed 0
  set missing 0
  foreach pin $ends {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    incr timed
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    if {![finite $setup]} {
      incr missing
      puts $unconstrained $name
      continue
    }
    set region top
    foreach instance $slices {
      if {[string first $instance/ $name] == 0} {
        set region $instance
      }
    }
    foreach {side value} [list setup $setup hold [get_property $pin slack_min]] {
      if {[finite $value] && (![dict exists $regions $region $side] ||
                              $value < [lindex [dict get $regions $region $side] 0])} {
        dict set regions $region $side [list $value $name $pin]
      }
    }
  }
  close $unconstrained
  note "unconstrained $missing of $timed endpoints"

  foreach region [concat top $slices] {
    set words {}
    foreach side {setup hold} {
      if {[dict exists $regions $region $side]} {
        lassign [dict get $regions $region $side] value name pin
        lappend words $side [figure $value] end $name
      } else {
        lappend words $side none end none
      }
    }
    note "region $region [join $words { }]"
  }
}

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

close [open $output.crossings.txt w]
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
    report_worst max $output.crossings.txt -through $pins
    report_worst min $output.crossings.txt -through $pins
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

if {$view eq "flat"} {
  set arrivals [open $output.arrivals w]
  set sinks 0
  set missing 0
  foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
    incr sinks
    set times [arrival $pin]
    if {$times eq ""} {
      incr missing
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    puts $arrivals "sink [get_full_name $pin] $master [join $times { }]"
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
  note "sinks $sinks without_arrival $missing"
}

# ------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------

set report $output.paths.txt
close [open $report w]
report_worst max $report
report_worst min $report
if {$view eq "flat"} {
  foreach instance $slices {
    foreach {side word} {max setup min hold} {
      if {[dict exists $regions $instance $word]} {
        set end [lindex [dict get $regions $instance $word] 2]
        report_checks -path_delay $side -to $end -format full_clock_expanded -digits 1 >> $report
      }
    }
  }
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_clock_latency -clock clk >> $report
}

close $summary
