# ------------------------------------------------------------------------
# b.tcl
# Outline candidate B of release 1.6, 8 rows taller
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. .. flow pac_top_wide.tcl]

# The strip gains 8 rows of 0.27 um under the slices.
set floorplan(core_height)   133.65
