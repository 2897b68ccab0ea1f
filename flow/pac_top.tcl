# ------------------------------------------------------------------------
# pac_top.tcl
# Layout settings of the top level
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------

set design(top)              pac_top
set design(signal_layers)    M2-M7
set design(clock_layers)     M4-M7
set design(max_layer)        M7
set design(supply_layer)     M9

# The technology LEF gives the cut layers no resistance. Extraction takes
# the platform's via resistances (kohm in setRC.tcl, ohm here), as
# sign-off's extraction does.
set design(cut_resistance)   {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# The platform gives M8 and M9 no resistance; these are the extraction
# rules' values (ohm a um), which the grid's drop analysis needs.
set design(layer_resistance) {M8 8.4e-3 M9 8.9e-3}

# ------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------

# Width: four slices of 71.82 um take 287.28 um of the 327.834 um core.
# At a pitch of 78.432 um, a whole number of M5 tracks of the top
# (0.048 um) so that every slice pin stays on a track, they span
# 307.116 um with channels of 6.612 um. The 10.36 um of core left on each
# side carries the register file's west-edge ports past the first slice
# and keeps the row centred on the clock entry, so that the slice clock
# pins lie symmetric about it: 307.116 + 2 x 10.36 + 2 x 1.08 = 330 um.
#
# Height: the slices (107.73 um) stand against the north edge. Under each
# lies a 12.0 um channel for its dump bus and the hold strips, then its
# profile macro (42 um), then a 16.2 um band for the front end, the
# broadcast centre register, the result queue and the south ports:
# 107.73 + 12.0 + 42 + 16.2 + 2 x 1.08 = 180 um.
#
# The core is rounded to sites (0.054 um) and rows (0.27 um).
set floorplan(core_width)    327.834
set floorplan(core_height)   177.93
set floorplan(core_margin)   1.08
set floorplan(site)          asap7sc7p5t

# ------------------------------------------------------------------------
# Scan swap
# ------------------------------------------------------------------------

set scan_swap(from)          {DFFHQNx1 DFFHQNx2 DFFHQNx3}
set scan_swap(to)            {SDFHx1 SDFHx2 SDFHx3}
set scan_swap(enable)        scan_en

# ------------------------------------------------------------------------
# Macro and pin placement
# ------------------------------------------------------------------------

# Slices in a row along the north edge in R0, centred, at a pitch that is
# a whole number of M5 tracks (0.048 um).
set macros(slice_master)     pac_slice
set macros(slice_pitch)      78.432
set macros(slice_grid_x)     0.048

# Each profile macro stands centred under the span of its slice's dump
# pins, as the slice view places them, its top 12.0 um below the slice and
# its M4 pins on the M4 tracks (a 2.16 um grid). Its pins face west,
# towards the CFAR engine and the register file at the west end. A top
# edge 9.84 um below the slice fell inside an M6 strap, whose vias to the
# macro grid then stuck out of the strap and bent the M6 shape there.
set macros(profile_master)   fakeram7_256x32
set macros(profile_place)    under
set macros(profile_orient)   R0
set macros(profile_under)    dump_*
set macros(profile_gap)      12.0
set macros(grid_y)           2.16

# Rows are cut 1.08 um from every macro. The profile macros have 42 timed
# inputs; at five BUFx2 each that is 15 um2, which a soft strip of 2.16 um
# along their 42 um pin edge holds easily.
set macros(halo_x)           1.08
set macros(halo_y)           1.08
set macros(hold_strip)       2.16

# Sample bus, clock, reset and scan at the centre of the south edge; the
# register file and the result port on the west edge.
set pins(layer_vertical)     M5
set pins(layer_horizontal)   M4
set pins(groups) {
  {scan_inputs   bottom 138.0 150.0 {scan_en scan_in*}}
  {sample        bottom 151.0 162.5 {smp_* sym_strobe}}
  {clock         bottom 163.5 166.5 {clk rst_n}}
  {scan_outputs  bottom 167.5 180.0 {scan_out*}}
  {result        left     8.0  70.0 {res_*}}
  {register_file left    80.0 170.0 {apb_* pclk presetn}}
}

# ------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------

# Rails on M1 and M2, M5 and M6 straps as in the slice, and a mesh on M7,
# M8 and M9 that reaches the slices' M6 straps through M7. The cut pitches
# of the M6 to M7 and M8 to M9 vias keep the deck's via spacing.
# The channels between slices carry wires only: their row pieces, 7.8 um
# wide once cut, fall under the least row width and are dropped.
set power_grid(tap_cell)      TAPCELL_ASAP7_75t_L
set power_grid(tap_distance)  20
set power_grid(row_min_width) 10
set power_grid(rail_width)    0.018
set power_grid(strap_layers)  {M5 M6 M7 M8 M9}
set power_grid(M5,width)      0.12
set power_grid(M5,spacing)    0.072
set power_grid(M5,pitch)      5.4
set power_grid(M5,offset)     0.3
set power_grid(M6,width)      0.288
set power_grid(M6,spacing)    0.096
set power_grid(M6,pitch)      5.4
set power_grid(M6,offset)     0.513
set power_grid(M7,width)      0.544
set power_grid(M7,spacing)    0.128
set power_grid(M7,pitch)      10.8
set power_grid(M7,offset)     2.0
set power_grid(M8,width)      1.6
set power_grid(M8,spacing)    1.0
set power_grid(M8,pitch)      21.6
set power_grid(M8,offset)     4.0
set power_grid(M9,width)      1.6
set power_grid(M9,spacing)    1.0
set power_grid(M9,pitch)      21.6
set power_grid(M9,offset)     4.0
set power_grid(connects)      {{M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078} {M7 M8} {M8 M9 0.114}}
set power_grid(pin_layers)    M9
set power_grid(macro_halo)    {0.2 0.2 0.2 0.2}
set power_grid(fakeram7_256x32,straps)   {M5 0.12 0.072 2.16 0.9}
set power_grid(fakeram7_256x32,connects) {{M4 M5} {M5 M6}}
set power_grid(pac_slice,straps)         {M7 0.544 0.128 10.8 2.0}
set power_grid(pac_slice,connects)       {{M6 M7 0.078} {M7 M8}}

# ------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------

set global_place(density)    0.55
set global_place(seed)       1
set global_place(tie_cells)  {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}

# ------------------------------------------------------------------------
# Scan stitching
# ------------------------------------------------------------------------

# Chain i of the core runs from scan_in[i] through the slices' chain i,
# which the RTL strings from u_slice0 to u_slice3, and on through the
# top's own clk flops to scan_out[i]. The slices' scan inputs so keep the
# nets of synthesis. Chain 8 holds the pclk flops.
set scan_stitch(groups) {
  {clk  8 u_slice3/scan_out[%d] scan_out[%d]}
  {pclk 1 scan_in[%d] scan_out[%d]}
}
set scan_stitch(band)        2.7
set scan_stitch(sync_first)  {*stage1*}

# ------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------

set detail_place(setup_margin)    0
set detail_place(max_utilization) 85
set detail_place(tap_cells)       TAPCELL*
set detail_place(fast_vt)         *_ASAP7_75t_SL
set detail_place(fast_vt_max)     0.35

# ------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------

# Clock wires are priced as M5, as in the slice. Times are in ps at SS.
set clock_tree(wire_layer)          M5
set clock_tree(root_buffer)         BUFx12f_ASAP7_75t_L
set clock_tree(buffers)             {BUFx12f_ASAP7_75t_L}
set clock_tree(cluster_size)        24
set clock_tree(cluster_span)        12
set clock_tree(max_skew)            30
set clock_tree(tree_cells)          BUF*

# Profile memories join the free tree a little ahead of their store's flops
set clock_tree(detached)            fakeram7_256x32
set clock_tree(macro_pins)          {clk}
set clock_tree(macro_port)          clk
set clock_tree(macro_group)         {^(g_profile\[[0-9]+\]\.)}
set clock_tree(macro_lead)          2
set clock_tree(macro_reach)         80
set clock_tree(macro_buffer)        BUFx4f_ASAP7_75t_L
set clock_tree(macro_buffer_delay)  15
set clock_tree(macro_buffer_inset)  5

# Every sink of clk, the slices' own counted through their clock pins
set clock_tree(block_clocks)        {pac_slice clk}
# The window holds the slices' sinks behind a trunk of about 115 ps and
# the top's own sinks balanced to them, with no padding at the root. The
# domain reads 301 to 320 ps here and 291 to 327 ps on sign-off's
# parasitics.
set clock_tree(windows)             {clk {290 330}}
set clock_tree(pad_buffer)          BUFx4f_ASAP7_75t_L
set clock_tree(pad_step)            12
set clock_tree(pad_sizes)           {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_tree(pad_most)            40

set clock_tree(setup_margin)        0
set clock_tree(hold_margin)         8
set clock_tree(hold_cells)          {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set clock_tree(hold_buffer_percent) 20
set clock_tree(hold_area_max)       0.10
set clock_tree(max_utilization)     85

# ------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------

set global_route(adjustments)   {M2-M7 0.25}
set global_route(critical_nets) 10
set global_route(setup_margin)  0
set global_route(hold_margin)   8

# ------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------

set detail_route(iterations)    64

# ------------------------------------------------------------------------
# Final
# ------------------------------------------------------------------------

set final(hold_names)           hold*
set final(fillers)              {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# ------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------

# Slack wanted on sign-off's parasitics, in ps. Those and both corners
# are sign-off's own, so nothing is held back beyond its limits.
set eco(setup_margin)        0
set eco(hold_margin)         0

# ------------------------------------------------------------------------
# Floorplan targets
# ------------------------------------------------------------------------

set targets(macros) {
  {pac_slice       any R0 south}
  {fakeram7_256x32 any R0 west}
}
set targets(under)           {{fakeram7_256x32 pac_slice dump_*}}
set targets(halo_x)          1.08
set targets(halo_y)          1.08
set targets(channel)         10.0
set targets(channel_master)  pac_slice
set targets(chains)          9
set targets(sync_first)      {*stage1*}
set targets(hold_strip)      2.16
