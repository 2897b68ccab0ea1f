# ------------------------------------------------------------------------
# b.tcl
# Outline candidate B of release 1.6, 8 rows over the least strip
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. .. flow pac_top_wide.tcl]

# The strip gains 8 rows of 0.27 um over the macros, 8 less than the
# chosen outline
set floorplan(core_height)   133.65
