# ------------------------------------------------------------------------
# tree_picture.tcl
# Picture of a clock tree, free and gated branches apart
# ------------------------------------------------------------------------

# Inputs: FLOW_LEFS, FLOW_DEF, POWER_TREE (table of power_tree.tcl),
# FLOW_RESOLUTION and FLOW_IMAGE
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Nets that toggle every cycle in one colour, those behind gates in another
set free {}
set gated {}
set file [open $::env(POWER_TREE)]
gets $file
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  set fields [split $line \t]
  if {[lindex $fields 4] eq "-"} {
    lappend free [lindex $fields 5]
  } else {
    lappend gated [lindex $fields 5]
  }
}
close $file

proc draw {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach name $::gated {
    select -type Net -name $name -highlight 1
  }
  foreach name $::free {
    select -type Net -name $name -highlight 0
  }
  gui::clear_selections
  save_image -resolution $::env(FLOW_RESOLUTION) $::env(FLOW_IMAGE)
  exit
}
gui::show draw false
