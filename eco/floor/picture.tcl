# ------------------------------------------------------------------------
# picture.tcl
# Picture of the patched region of the top
# ------------------------------------------------------------------------

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set file [open $::env(FLOOR_ADDED)]
set names [lsearch -all -inline -not [split [read $file] \n] ""]
close $file

# Highlights need the viewer, which runs hidden
proc draw {} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach name $::names {
    select -type Inst -name $name -highlight 0
  }
  gui::clear_selections
  save_image -resolution $::env(FLOW_RESOLUTION) -area $::env(FLOOR_AREA) $::env(FLOW_IMAGE)
  exit
}
gui::show draw false
