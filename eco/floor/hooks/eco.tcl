# ------------------------------------------------------------------------
# eco.tcl
# Release cells held while the patch is repaired
# ------------------------------------------------------------------------

# The repair may buffer any net and size the patch's own cells, but no
# cell of release 1.0 is sized, removed or moved. Locked cells were still
# pushed a site aside by the repair's own legalizing, so they are fixed.
set added [dict create]
set file [open $::env(FLOOR_ADDED)]
foreach name [split [read $file] \n] {
  if {$name ne ""} {
    dict set added $name 1
  }
}
close $file

set held 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $added [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
    incr held
  }
}
puts "floor: $held release cells held, [dict size $added] patch cells free"
