# ------------------------------------------------------------------------
# c.tcl
# Outline candidate C of release 1.6, 16 rows taller
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. .. flow pac_top_wide.tcl]

# The strip gains 16 rows of 0.27 um under the slices.
set floorplan(core_height)   135.81
