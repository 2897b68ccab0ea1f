# ------------------------------------------------------------------------
# pac_top_lp.tcl
# Layout settings of the top for power (release 1.4)
# ------------------------------------------------------------------------

# Release 1.3's spare top laid out again: its outline, pins, slice row,
# grid and spare plan stand; only the clock tree differs.
source [file join [file dirname [info script]] pac_top_spare.tcl]

# ------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------

# Several sizes let the tree builder size each cell by its load, as in
# the slice of release 1.4.
set clock_tree(buffers)             {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# The slice of release 1.4 clocks its sinks 205 to 240 ps behind its pin
# (release 1.0's: 175 to 215), so with the slice pins padded to 110 ps
# as before the window moves up by the same 30 ps.
set clock_tree(windows)             {clk {320 360}}
