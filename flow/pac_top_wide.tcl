# ------------------------------------------------------------------------
# pac_top_wide.tcl
# Layout settings of the wide-word store's top (release 1.6)
# ------------------------------------------------------------------------

# Release 1.4's top on 128x64 profile macros. The slice row, the spare
# kinds and the grid's layers and pitches stand; the outline, the strip,
# the macro grid, the spare rows and the clock tree are its own.
source [file join [file dirname [info script]] pac_top_lp.tcl]

# ------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------

# Height: the 21.6 um macros stand 1.08 um above the core's south edge,
# so that the rows below them fall inside their halo. The least strip
# puts the slices a halo above the macros, whose top edge at 23.76 um lies
# on a row boundary: 1.08 + 21.6 + 1.08 + 107.73 is 131.49 um of core.
# Over a macro M6 is the only layer that runs east to west, and on that
# strip the placed nets across the second macro's span took about all of
# its tracks. Of three outlines measured at global routing (Rajkot-PAC
# run log, record R32), only the one with 16 rows more, 4.32 um of rows
# over the macros, ended with no more than one gcell edge over the held-
# back capacity, as release 1.4 did: 135.81 um of core, 503 rows, a die
# of 309.42 x 137.97 um. The width is release 1.2's.
set floorplan(core_height)   135.81

# ------------------------------------------------------------------------
# Macro and pin placement
# ------------------------------------------------------------------------

# Each profile macro stands east of its slice's dump pins, 51.48 to
# 68.20 um into the slice's span, its M4 pin edge facing the store under
# the dump pins across the halo and the hold strip.
set macros(profile_master)   fakeram7_128x64
set macros(profile_offset)   4.32

# The last macro ends 3.7 um short of the core's east edge. Those rows
# are kept empty, since no spare cluster could reach them.
set macros(keepout_east)     1

# The clock enters at the die's centre, 7 um east of the second profile
# macro, with the sample bus and scan beside it. The register file, the
# pclk scan chain and the result port share the strip's 28 um of west
# edge, below the first slice: 158 pins at 0.15 to 0.18 um, three M4
# tracks or more apiece.
set pins(groups) {
  {clock         bottom 153.2 156.2 {clk rst_n}}
  {sample        bottom 157.2 168.7 {smp_* sym_strobe}}
  {scan_inputs   bottom 169.7 181.7 {scan_en {scan_in\[[0-7]\]}}}
  {scan_outputs  bottom 182.7 195.2 {{scan_out\[[0-7]\]}}}
  {register_file left     1.5  15.5 {apb_* pclk presetn {scan_in\[8\]} {scan_out\[8\]}}}
  {result        left    16.0  28.0 {res_*}}
}

# ------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------

# The macro's supply pins are M4 stripes across its whole width, as on
# the 256x32, and are reached by M5 straps over it.
set power_grid(fakeram7_128x64,straps)   {M5 0.12 0.072 2.16 0.9}
set power_grid(fakeram7_128x64,connects) {{M4 M5} {M5 M6}}

# The slices' current over the beats reaches their M6 pins along the M7
# straps from the nearest M8 strap, and that M7 run set the worst drop at
# the slice pins. M8 carries no signals, so its straps come twice as
# often, which halves the longest M7 run.
set power_grid(M8,pitch) 10.8

# ------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------

# Columns between the profile macros, each 4.5 um or more clear of one,
# three to a slice's span and about 18 to 26 um apart; rows at y = 7.83
# and 21.33 um, which split the strip's 27 um of rows in four bands. No
# point of the strip's rows is then more than 20 um from a grid cluster.
set spares(grid_x)       {10.8 29.16 47.52 74.52 100.44 126.36 152.88 178.8 204.2 231.3 257.2 282.6}
set spares(grid_y)       {7.83 21.33}

# ------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------

set clock_tree(detached)            fakeram7_128x64

# Plan of the tree (Rajkot-PAC specification, section 17.4). The flat
# skew is the latest slice sink, late, less the earliest sink, early, so
# the slice pins are balanced to each other with no aim that would pad
# them all later than the top's own sinks: each one more than 2 ps early
# on global routes gets its driver sized, or a pad, in up to four rounds.
# The window only guards the insertion, and is low enough that no pad at
# the root adds to both ends.
unset clock_tree(block_aim)
set clock_tree(block_tolerance)     2.0
set clock_tree(block_rounds)        4
set clock_tree(max_skew)            20
set clock_tree(windows)             {clk {280 340}}

# Derates of 5 % each way and the slew widening that release 1.0
# measured turn the estimates into the flat check's skew
set clock_tree(skew_estimate)       {1.05 9.05 0.95 8.25}

# ------------------------------------------------------------------------
# Floorplan targets
# ------------------------------------------------------------------------

set targets(macros) {
  {pac_slice       any R0 south}
  {fakeram7_128x64 any R0 west}
}
set targets(beside)          {{fakeram7_128x64 pac_slice dump_* 6.0}}
set targets(die_area_max)    43000

# ------------------------------------------------------------------------
# Repair limits
# ------------------------------------------------------------------------

# The limit counts the slices and macros, which take 80 % of the shorter
# core. At 88 % the cells may fill 3,161 um2, 61 % of the strip's rows in
# the least outline, where release 1.4's 85 % left it 64 %.
set detail_place(max_utilization) 88
set clock_tree(max_utilization)   88
