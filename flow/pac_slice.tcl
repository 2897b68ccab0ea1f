# ------------------------------------------------------------------------
# pac_slice.tcl
# Layout settings of the correlator slice
# ------------------------------------------------------------------------

# ------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------

set design(top)              pac_slice
set design(signal_layers)    M2-M6
set design(clock_layers)     M4-M6
set design(max_layer)        M6
set design(supply_layer)     M6

# The technology LEF gives the cut layers no resistance. Extraction takes
# the platform's via resistances (kohm in setRC.tcl, ohm here), as
# sign-off's extraction does.
set design(cut_resistance)   {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# ------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------

# Synthesis with twelve banks: 17,346 cells with 2,934 um2 of area, and
# twelve 6.08 x 16.80 um macros (1,226 um2), 4,160 um2 in all. Synthesis
# counts each macro at its Liberty area of 82.4 um2 (3,923 um2 in all),
# but utilization takes the outline. The die, which is the outline that
# the top sees, is 1.5 times as tall as wide. Its width must be a whole
# number of sites (0.054 um) and its height of rows (0.27 um), so the
# width steps by 0.54 um. At 56 % the core wants 7,428 um2; a die of
# 71.82 x 107.73 um gives a core of 69.66 x 105.57 um (7,354 um2, 56.6 %),
# and the next step up, 72.36 x 108.54 um, is over the die area limit.
set floorplan(utilization)   0.56
set floorplan(core_width)    69.66
set floorplan(core_height)   105.57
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

# Two columns of six lanes, flush with the west and east core edges and
# with the north edge, so that every row beside a macro runs on to the
# centre. The west column is mirrored so that all pin edges face inward.
# A pitch of 17.28 um (eight steps of 2.16 um) keeps each macro's M4 pins
# on the M4 tracks and its edges on rows.
set macros(master)           fakeregfile_32x46
set macros(columns)          {west MY east R0}
set macros(per_column)       6
set macros(pitch)            17.28
set macros(grid_y)           2.16

# Rows are cut 1.08 um from the pin edge for pin access. Each macro has 58
# timed inputs (addresses, enables and write data), and at five BUFx2 of
# 0.073 um2 each that is 21 um2 of hold buffers; a soft strip of 2.16 um
# along the 16.8 um pin edge holds them at 60 % fill.
set macros(halo_x)           1.08
set macros(halo_y)           0.54
set macros(hold_strip)       2.16

# Pins on the south edge, west to east: scan inputs, broadcast and
# configuration, clock and reset in the middle, dump and status, scan
# outputs. Each entry is a group, its span along the edge in um from the
# west die edge, and its ports.
set pins(layer_vertical)     M5
set pins(layer_horizontal)   M4
set pins(groups) {
  {scan_inputs   bottom  2.0  7.5 {scan_en scan_in*}}
  {broadcast     bottom  8.5 34.0 {bc_* cfg_*}}
  {clock         bottom 35.0 37.5 {clk rst_n}}
  {dump          bottom 38.5 64.0 {dump_* sts_*}}
  {scan_outputs  bottom 65.0 70.5 {scan_out*}}
}

# ------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------

# Rails on M1 and M2, M5 straps, and M6 straps that end the grid and that
# the top reaches through M7. Each lane macro has its rails on M4, and its
# own M5 straps cross them.
set power_grid(tap_cell)      TAPCELL_ASAP7_75t_L
set power_grid(tap_distance)  20
set power_grid(row_min_width) 0
set power_grid(rail_width)    0.018
set power_grid(strap_layers)  {M5 M6}
set power_grid(M5,width)      0.12
set power_grid(M5,spacing)    0.072
set power_grid(M5,pitch)      5.4
set power_grid(M5,offset)     0.3
set power_grid(M6,width)      0.288
set power_grid(M6,spacing)    0.096
set power_grid(M6,pitch)      5.4
set power_grid(M6,offset)     0.513
set power_grid(connects)      {{M1 M2} {M2 M5} {M5 M6}}
set power_grid(pin_layers)    M6
set power_grid(macro_halo)    {0.2 0.2 0.2 0.2}
set power_grid(fakeregfile_32x46,straps)   {M5 0.12 0.072 2.16 0.9}
set power_grid(fakeregfile_32x46,connects) {{M4 M5} {M5 M6}}

# ------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------

set global_place(density)    0.70
set global_place(seed)       1
set global_place(tie_cells)  {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}

# ------------------------------------------------------------------------
# Scan stitching
# ------------------------------------------------------------------------

# Chains by clock, in port order: clock, chain count, scan input and the
# sink where each chain ends
set scan_stitch(groups)      {{clk 8 scan_in[%d] scan_out[%d]}}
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

# The platform prices clock wires at 51 ohm/um, but the tree runs on M5,
# which has 19. Times are in ps at SS.
set clock_tree(wire_layer)          M5
set clock_tree(root_buffer)         BUFx12f_ASAP7_75t_L
set clock_tree(buffers)             {BUFx12f_ASAP7_75t_L}
set clock_tree(cluster_size)        24
set clock_tree(cluster_span)        12
set clock_tree(max_skew)            20
set clock_tree(tree_cells)          BUF*

# Memory clock pins join the free tree a little ahead of their lane flops
set clock_tree(detached)            fakeregfile_32x46
set clock_tree(macro_pins)          {rclk wclk}
set clock_tree(macro_port)          clk
set clock_tree(macro_group)         {^(.*\.u_lane\.)}
set clock_tree(macro_lead)          2
set clock_tree(macro_reach)         40
set clock_tree(macro_buffer)        BUFx4f_ASAP7_75t_L
set clock_tree(macro_buffer_delay)  15
set clock_tree(macro_buffer_inset)  5
set clock_tree(block_clocks)        {}

# Port to every sink. The window is the budget that the top counts on,
# and it is set around the tree as built, without padding: under the 5 %
# derate each ps of insertion adds about a tenth of a ps to the skew. The
# tree reads 187 to 213 ps here and 176 to 201 ps on sign-off's
# parasitics, and the window holds both.
set clock_tree(windows)             {clk {175 215}}
set clock_tree(pad_buffer)          BUFx4f_ASAP7_75t_L
set clock_tree(pad_step)            12
set clock_tree(pad_sizes)           {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_tree(pad_most)            20

# The hold margin covers the gap to sign-off's extraction and the few ps
# that flat timing at the top loses inside the slice. Routing repairs
# hold again on its own wires.
set clock_tree(setup_margin)        0
set clock_tree(hold_margin)         8
set clock_tree(hold_cells)          {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set clock_tree(hold_buffer_percent) 20
set clock_tree(hold_area_max)       0.10
set clock_tree(max_utilization)     85

# ------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------

set global_route(adjustments)   {M2-M6 0.25}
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

# Utilization counts the synthesized cells and the macros over the core.
# The RTL moves the cell area by a few percent until it is frozen, which
# is under 2 points of utilization; beyond that the outline is derived
# again.
set targets(utilization)           0.56
set targets(utilization_tolerance) 0.02
set targets(aspect)                1.5
set targets(die_area_max)          7850
set targets(macros) {
  {fakeregfile_32x46 west MY east}
  {fakeregfile_32x46 east R0 west}
}
set targets(halo_x)                1.08
set targets(halo_y)                0.54
set targets(hold_strip)            2.16
set targets(chains)                8
set targets(sync_first)            {*stage1*}
