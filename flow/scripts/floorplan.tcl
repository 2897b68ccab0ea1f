# ------------------------------------------------------------------------
# floorplan.tcl
# Die, core rows and routing tracks
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]
flow::load_design

# ------------------------------------------------------------------------
# Die and core
# ------------------------------------------------------------------------

set margin      $floorplan(core_margin)
set core_right  [expr {$margin + $floorplan(core_width)}]
set core_top    [expr {$margin + $floorplan(core_height)}]
set die_right   [expr {$core_right + $margin}]
set die_top     [expr {$core_top + $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_right $die_top] \
  -core_area [list $margin $margin $core_right $core_top] \
  -site      $floorplan(site)

source [file join $::env(FLOW_PLATFORM) openRoad make_tracks.tcl]
flow::hook floorplan
flow::set_layers

# ------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.1f %%" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  $cell_area $macro_area [expr {100 * $utilization}]]

flow::save
