# ------------------------------------------------------------------------
# load.tcl
# Design loading, saving and checks of every stage
# ------------------------------------------------------------------------

namespace eval flow {
  variable unmatched {}
}

source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)

proc flow::fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

proc flow::hook {name} {
  set path [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $path]} {
    puts "flow: hook $name"
    uplevel #0 [list source $path]
  }
}

# ------------------------------------------------------------------------
# Loading and saving
# ------------------------------------------------------------------------

proc flow::load_design {} {
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
  if {$::env(FLOW_INPUT) eq ""} {
    foreach lef $::env(FLOW_LEFS) {
      read_lef $lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design $::design(top)
  } else {
    read_db $::env(FLOW_INPUT)
    flow::set_layers
  }
  set_dont_use $::env(FLOW_DONT_USE)
  source [file join $::env(FLOW_PLATFORM) setRC.tcl]
  if {[info exists ::design(layer_resistance)]} {
    foreach {layer resistance} $::design(layer_resistance) {
      set_layer_rc -layer $layer -resistance $resistance
    }
  }
}

proc flow::set_layers {} {
  set_routing_layers -signal $::design(signal_layers) -clock $::design(clock_layers)
}

proc flow::save {} {
  set base $::env(FLOW_OUTPUT)
  write_db $base.odb.part
  write_def $base.def
  file rename -force $base.odb.part $base.odb
}

# ------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------

# Every object query made while the constraints are read is traced, and a
# query that finds nothing fails the stage, unless it was asked with -quiet.
set flow::queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc flow::note_query {command code result operation} {
  if {$code == 0 && [llength $result] == 0 && [lsearch -exact $command -quiet] < 0} {
    lappend ::flow::unmatched $command
  }
}

proc flow::read_constraints {} {
  set ::flow::unmatched {}
  foreach command $::flow::queries {
    trace add execution $command leave flow::note_query
  }
  set failed [catch {read_sdc $::env(FLOW_SDC)} message]
  foreach command $::flow::queries {
    trace remove execution $command leave flow::note_query
  }
  if {$failed} {
    flow::fail "constraints: $message"
  }
  foreach query $::flow::unmatched {
    puts "constraints: matches nothing: $query"
  }
  if {[llength $::flow::unmatched] > 0} {
    flow::fail "[llength $::flow::unmatched] constraint queries match nothing"
  }
}

# Endpoints are register and macro data pins and output ports; each must
# have a finite setup slack, unless it is held constant.
proc flow::check_endpoints {} {
  set pins [all_registers -data_pins]
  foreach inst [get_cells -quiet -filter "is_macro"] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      if {![get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  set open {}
  foreach pin $pins {
    if {[flow::unconstrained $pin $pin]} {
      lappend open [get_full_name $pin]
    }
  }
  foreach port [all_outputs] {
    if {[flow::unconstrained $port [sta::get_port_pin $port]]} {
      lappend open [get_full_name $port]
    }
  }
  foreach name [lrange $open 0 19] {
    puts "constraints: unconstrained endpoint $name"
  }
  if {[llength $open] > 0} {
    flow::fail "[llength $open] unconstrained endpoints"
  }
  puts "constraints: [expr {[llength $pins] + [llength [all_outputs]]}] endpoints, all constrained"
}

proc flow::unconstrained {object pin} {
  set slack [get_property $object slack_max]
  if {$slack ne "" && abs($slack) < 1e29} {
    return 0
  }
  set value [sta::pin_sim_logic_value $pin]
  return [expr {$value ne "0" && $value ne "1"}]
}
