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
# so that the rows below them fall inside their halo, and the slices a
# halo above the macros, whose top edge at 23.76 um already lies on a row
# boundary: 1.08 + 21.6 + 1.08 + 107.73 is 131.49 um of core, 487 rows.
# The width is release 1.2's.
set floorplan(core_height)   131.49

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
# pclk scan chain and the result port share the strip's 23.9 um of west
# edge, below the first slice: 158 pins at 0.125 to 0.15 um, three M4
# tracks or so apiece.
set pins(groups) {
  {clock         bottom 153.2 156.2 {clk rst_n}}
  {sample        bottom 157.2 168.7 {smp_* sym_strobe}}
  {scan_inputs   bottom 169.7 181.7 {scan_en {scan_in\[[0-7]\]}}}
  {scan_outputs  bottom 182.7 195.2 {{scan_out\[[0-7]\]}}}
  {register_file left     1.5  13.0 {apb_* pclk presetn {scan_in\[8\]} {scan_out\[8\]}}}
  {result        left    13.5  23.5 {res_*}}
}

# ------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------

# The macro's supply pins are M4 stripes across its whole width, as on
# the 256x32, and are reached by M5 straps over it.
set power_grid(fakeram7_128x64,straps)   {M5 0.12 0.072 2.16 0.9}
set power_grid(fakeram7_128x64,connects) {{M4 M5} {M5 M6}}

# ------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------

# Columns between the profile macros, each 4.5 um or more clear of one,
# three to a slice's span and about 18 to 26 um apart; rows 10.8 um apart
# at y = 6.48 and 17.28 um, which split the strip's 22.8 um of rows in
# four bands. No point of the strip's rows is then more than 20 um from
# a grid cluster.
set spares(grid_x)       {10.8 29.16 47.52 74.52 100.44 126.36 152.88 178.8 204.2 231.3 257.2 282.6}
set spares(grid_y)       {6.48 17.28}

# ------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------

set clock_tree(detached)            fakeram7_128x64

# The four slice clock pins are brought within 2 ps of the latest on
# global routes, padded or not, so that their arrivals on sign-off's
# parasitics lie within 5 ps.
set clock_tree(block_tolerance)     2.0
set clock_tree(block_rounds)        4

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
