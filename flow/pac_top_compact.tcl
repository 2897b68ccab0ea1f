# ------------------------------------------------------------------------
# pac_top_compact.tcl
# Layout settings of the compact top outline
# ------------------------------------------------------------------------

# The compact top is the top level again on a smaller die. Every setting
# not repeated here is release 1.0's.
source [file join [file dirname [info script]] pac_top.tcl]

# ------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------

# Width: the row of slices, 307.116 um at the pitch of release 1.0, with
# the least core that holds it once its west end is put on the 0.048 um
# track grid: 5,690 sites of 0.054 um.
#
# Height: the profile macros stand upright on the south edge of the
# core, 1.08 um above it so that the rows below them fall inside their
# halo. The slices stand against the north edge 1.2 um above the macros,
# the halo rounded up to whole rows, so the rows beside the macros run up
# to 1.08 um under the slices: 1.08 + 42 + 1.2 + 107.73 is 152.01 um of
# core, 563 rows.
set floorplan(core_width)    307.26
set floorplan(core_height)   152.01
set floorplan(core_margin)   1.08
set floorplan(site)          asap7sc7p5t

# ------------------------------------------------------------------------
# Macro and pin placement
# ------------------------------------------------------------------------

# Each profile macro stands on the south edge of the core, east of its
# slice's dump pins, with its pin edge facing them. Between the two lie
# the hold strip and the halo, and the profile store sits under the dump
# pins themselves.
set macros(profile_place)    beside
set macros(profile_offset)   4.32

# Sample bus, clock, reset and scan on the south edge between the second
# and third profile macros, the clock at the die's centre. The register
# file and the result port are on the west edge of the strip, since the
# first slice stands 1.15 um from the west edge of the die.
set pins(groups) {
  {sample        bottom 141.7 152.2 {smp_* sym_strobe}}
  {clock         bottom 153.2 156.2 {clk rst_n}}
  {scan_inputs   bottom 157.2 169.2 {scan_en scan_in*}}
  {scan_outputs  bottom 170.2 182.7 {scan_out*}}
  {register_file left     2.5  22.5 {apb_* pclk presetn}}
  {result        left    23.5  43.5 {res_*}}
}

# ------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------

# Release 1.0's M6 pairs would end 0.039 um under the macros' south edges
# and the slices' south edges, both 1.08 um above a 5.4 um step of the
# core, inside the grid's macro halo, so the pair under the slices was cut
# to short pieces in the channels. Moved 0.27 um down, every pair clears
# those edges by 0.309 um and the macros' north edges by 0.219 um.
set power_grid(M6,offset)    0.243

# ------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------

# The shorter die brings the slice pins nearer the clock entry, and the
# tree builder reached them in 88 to 96 ps in one layout, which put the
# earliest slice sinks 98 ps ahead of the latest top sinks on sign-off's
# parasitics. Each slice pin is padded up to at least 110 ps, and the
# pads are then sized to the latest slice, so that the slice sinks (176
# to 201 ps behind the pin) fall in release 1.0's window of 290 to 330 ps
# together with the top's own sinks.
set clock_tree(block_aim)    110

# ------------------------------------------------------------------------
# Floorplan targets
# ------------------------------------------------------------------------

set targets(under)           {}
set targets(beside)          {{fakeram7_256x32 pac_slice dump_* 6.0}}
set targets(die_area_max)    51000
set targets(strip_master)    pac_slice
