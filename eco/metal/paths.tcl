# ------------------------------------------------------------------------
# paths.tcl
# Slack of the change's new paths on sign-off's parasitics
# ------------------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "paths: FAIL, $name is not set"
    exit 1
  }
  return $::env($name)
}

foreach lib [setting PATHS_LIBS] {
  read_liberty $lib
}
read_verilog [setting PATHS_NETLIST]
link_design pac_top
read_spef [setting PATHS_SPEF]
set ::clock_tree_built 1
read_sdc [setting PATHS_SDC]
set_propagated_clock [all_clocks]

# Every pin that the change wired: the used spares' inputs and the D pins
# of the read data registers that take new logic
set ends {}
set starts {}
foreach line [split [read [open [setting PATHS_USED]]] \n] {
  set name [lindex $line 0]
  if {$name eq ""} {
    continue
  }
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    puts "paths: FAIL, no cell $name"
    exit 1
  }
  if {[string match "*flop*" $name]} {
    lappend ends [get_pins $name/D]
    lappend starts [get_pins $name/CLK]
  }
}
set bits {0 1 22}
if {[info exists ::env(PATHS_BITS)]} {
  set bits $::env(PATHS_BITS)
}
foreach bit $bits {
  set pin [get_pins -quiet "u_apb_regs.apb_prdata\\\[$bit\\\]*/D"]
  if {$pin eq ""} {
    puts "paths: FAIL, no D pin of apb_prdata\[$bit\]"
    exit 1
  }
  lappend ends $pin
}

# Registers whose logic takes a redriven net
if {[info exists ::env(PATHS_REGISTERS)]} {
  foreach pattern $::env(PATHS_REGISTERS) {
    set pins [get_pins -quiet $pattern/D]
    if {$pins eq ""} {
      puts "paths: FAIL, no D pin of $pattern"
      exit 1
    }
    lappend ends {*}$pins
  }
}

set out [open [setting PATHS_OUTPUT] w]
proc worst {side args} {
  set least ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  return $least
}

foreach side {max min} {
  set into [worst $side -to $ends]
  set from [worst $side -from $starts]
  puts $out [format "paths: %s into the changed pins %.1f ps, from the used spare flops %.1f ps" \
    [expr {$side eq "max" ? "setup" : "hold"}] $into $from]
  report_checks -path_delay $side -to $ends -group_path_count 8 -endpoint_path_count 1 -format full_clock_expanded -digits 1 >> [setting PATHS_OUTPUT].paths
}
close $out
puts [exec cat [setting PATHS_OUTPUT]]
