# ------------------------------------------------------------------------
# power_grid.tcl
# Taps, supply grid and supply checks
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
flow::load_design

set block [ord::get_db_block]

# ------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------

tapcell \
  -distance        $power_grid(tap_distance) \
  -tapcell_master  $power_grid(tap_cell) \
  -endcap_master   $power_grid(tap_cell) \
  -halo_width_x    $macros(halo_x) \
  -halo_width_y    $macros(halo_y) \
  -row_min_width   $power_grid(row_min_width)

# ------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $power_grid(pin_layers)
add_pdn_stripe -grid core -layer M1 -width $power_grid(rail_width) -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $power_grid(rail_width) -pitch 0.54 -offset 0 -followpins
foreach layer $power_grid(strap_layers) {
  add_pdn_stripe -grid core -layer $layer \
    -width   $power_grid($layer,width) \
    -spacing $power_grid($layer,spacing) \
    -pitch   $power_grid($layer,pitch) \
    -offset  $power_grid($layer,offset)
}

# A third entry is the cut pitch of the via array
proc connect_layers {grid pair} {
  lassign $pair lower upper pitch
  if {$pitch eq ""} {
    add_pdn_connect -grid $grid -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch [list $pitch $pitch]
  }
}

foreach pair $power_grid(connects) {
  connect_layers core $pair
}

# Each macro kind gets a grid of its own, whose straps cross the macro's
# supply pins and meet the core grid above them.
set macro_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $macro_masters} {
    lappend macro_masters $master
  }
}
foreach master $macro_masters {
  define_pdn_grid -name grid_$master -macro -cells $master -voltage_domains CORE \
    -halo $power_grid(macro_halo)
  if {[info exists power_grid($master,straps)]} {
    lassign $power_grid($master,straps) layer width spacing pitch offset
    add_pdn_stripe -grid grid_$master -layer $layer -width $width -spacing $spacing \
      -pitch $pitch -offset $offset
  }
  foreach pair $power_grid($master,connects) {
    connect_layers grid_$master $pair
  }
}

pdngen

# ------------------------------------------------------------------------
# Supply checks
# ------------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      if {$open < 20} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] not on $expected"
      }
      incr open
    }
  }
}
if {$open > 0} {
  flow::fail "supply: $open supply pins unconnected"
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    flow::fail "supply: grid of $net is broken: $message"
  }
}
puts "supply: every supply pin on its net, VDD and VSS grids whole"

flow::save
