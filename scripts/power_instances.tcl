# ------------------------------------------------------------------------
# power_instances.tcl
# Power of every instance at one corner, as a table
# ------------------------------------------------------------------------

# Inputs: POWER_LIBS, POWER_ODB (or POWER_LEFS and POWER_DEF), POWER_SDC (loads and clocks), POWER_OUT,
# POWER_SPEF (extracted wires; without it the placement is estimated),
# POWER_ACTIVITY (annotation script of a workload run) and POWER_GATES
# (optional: clock gate, toggle rate and duty of its gated clock).
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(POWER_DEF)]} {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  read_def $::env(POWER_DEF)
} else {
  read_db $::env(POWER_ODB)
}
set block [ord::get_db_block]

if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
  read_spef $::env(POWER_SPEF)
  sta::set_path_divider /
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_SDC)
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# ------------------------------------------------------------------------
# Gated clocks of gates that the workload run did not have
# ------------------------------------------------------------------------

# Every pin below a listed gate, through the tree's buffers down to the
# clock pins of its sinks, toggles as the gate's output does.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc annotate {net rate duty} {
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    sta::set_power_pin_activity $pin $rate $duty
    incr count
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match INV* $master])} {
      set out [output_net $inst]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          sta::set_power_pin_activity [get_pins "[$inst getName]/[[$output getMTerm] getName]"] $rate $duty
        }
      }
      incr count [annotate $out $rate $duty]
    }
  }
  return $count
}

if {[info exists ::env(POWER_GATES)] && $::env(POWER_GATES) ne ""} {
  set file [open $::env(POWER_GATES)]
  set gates 0
  foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] name rate duty
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "POWER-FAIL no gate $name"
      exit 1
    }
    sta::set_power_pin_activity [get_pins "$name/GCLK"] $rate $duty
    annotate [output_net $inst] $rate $duty
    incr gates
  }
  close $file
  puts "power: $gates gated clocks annotated"
}

# ------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------

set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "power: table written"
