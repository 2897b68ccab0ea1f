# ------------------------------------------------------------------------
# pac_slice_lp.tcl
# Layout settings of the slice for power (release 1.4)
# ------------------------------------------------------------------------

# Release 1.0's outline, pins, grid and every other setting; only the
# clock tree differs.
source [file join [file dirname [info script]] pac_slice.tcl]

# ------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------

# Several sizes let the tree builder size each cell by its load, so a
# leaf that drives a few sinks gets a small buffer. With BUFx12f alone a
# free leaf drew 6.4 uW of internal power and loaded its trunk with the
# input of the largest buffer (Rajkot-PAC run record R25, section 4).
set clock_tree(buffers)             {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# The gates of the power patch put a gate level into most branches, and
# the smaller leaves are slower, so the tree comes about 24 ps later than
# release 1.0's. The window is set around the tree as built, and the top
# balances against it.
set clock_tree(windows)             {clk {205 240}}
