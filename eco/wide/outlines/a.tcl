# ------------------------------------------------------------------------
# a.tcl
# Outline candidate A of release 1.6, the least strip
# ------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. .. flow pac_top_wide.tcl]

# The slices a halo above the macros, 16 rows less than the chosen outline
set floorplan(core_height)   131.49
