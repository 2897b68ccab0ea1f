# ------------------------------------------------------------------------
# pac_top_spare.tcl
# Layout settings of the compact top with spare cells (release 1.3 base)
# ------------------------------------------------------------------------

# The spare top is the compact top laid out again with spare cells. Every
# setting not repeated here is release 1.2's, and through it release
# 1.0's. The plan below is the one of the Rajkot-PAC specification,
# section 10.7, which gives the reason for each number.
source [file join [file dirname [info script]] pac_top_compact.tcl]

# ------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------

# Kinds: name, master and, for a flop, the clock port whose tree clocks
# it. The kit has no two-input multiplexer, so mux2 is an AO22 that takes
# its second select from a spare inverter.
set spares(kinds) {
  {flop_clk   SDFHx1_ASAP7_75t_L   clk}
  {flop_pclk  SDFHx1_ASAP7_75t_L   pclk}
  {nand2      NAND2xp5_ASAP7_75t_L {}}
  {nor2       NOR2xp33_ASAP7_75t_L {}}
  {aoi21      AOI21xp5_ASAP7_75t_L {}}
  {oai21      OAI21xp5_ASAP7_75t_L {}}
  {mux2       AO22x1_ASAP7_75t_L   {}}
  {aoi22      AOI22xp5_ASAP7_75t_L {}}
  {xor2       XOR2xp5_ASAP7_75t_L  {}}
  {inv        INVx1_ASAP7_75t_L    {}}
  {buf        BUFx2_ASAP7_75t_L    {}}
  {buf_strong BUFx4f_ASAP7_75t_L   {}}
  {delay      HB1xp67_ASAP7_75t_L  {}}
  {tiehi      TIEHIx1_ASAP7_75t_L  {}}
  {tielo      TIELOx1_ASAP7_75t_L  {}}
}

# The tie cell of each cluster, which holds every input of its gates and
# the data inputs of its flops low
set spares(tie)          TIELOx1_ASAP7_75t_L

# A regular grid over the strip's rows: columns 25.92 um apart from
# x = 16.2 um, which keeps each column 4.5 um or more clear of a profile
# macro, and rows 21.6 um apart at y = 11.88 and 33.48 um, which splits
# the strip's 43.2 um of rows in four equal bands. No point of the strip
# is then more than 18.6 um from a grid cluster.
set spares(grid_x)       {16.2 42.12 68.04 93.96 119.88 145.8 171.72 197.64 223.56 249.48 275.4 301.32}
set spares(grid_y)       {11.88 33.48}
set spares(grid)         {
  {flop_clk 2} {nand2 2} {nor2 2} {aoi21 1} {oai21 1} {mux2 1} {aoi22 1}
  {xor2 1} {inv 2} {buf 1} {buf_strong 1} {delay 2} {tiehi 1} {tielo 1}
}

# Clusters beside the blocks that a fix is most likely to touch, each at
# the centre of its block's cells after global placement
set spares(beside) {
  {apb    u_apb_regs.*        {{flop_pclk 3} {nand2 4} {nor2 6} {aoi21 2} {oai21 2} {mux2 3} {aoi22 2}
                               {xor2 2} {inv 4} {buf 2} {buf_strong 1} {delay 3} {tiehi 1} {tielo 1}}}
  {status u_status_transfer.* {{flop_clk 3} {flop_pclk 3} {nand2 3} {nor2 4} {aoi21 2} {oai21 2} {mux2 2}
                               {aoi22 2} {xor2 2} {inv 4} {buf 1} {buf_strong 1} {delay 3} {tiehi 1} {tielo 1}}}
  {cfg    u_cfg_transfer.*    {{flop_clk 2} {flop_pclk 2} {nand2 2} {nor2 2} {aoi21 1} {oai21 1} {mux2 2}
                               {aoi22 1} {xor2 1} {inv 2} {buf 1} {buf_strong 1} {delay 2} {tiehi 1} {tielo 1}}}
  {result u_result_queue.*    {{flop_clk 3} {nand2 3} {nor2 3} {aoi21 2} {oai21 2} {mux2 2} {aoi22 1}
                               {xor2 1} {inv 3} {buf 1} {buf_strong 1} {delay 2} {tiehi 1} {tielo 1}}}
  {cfar   u_cfar.*            {{flop_clk 3} {nand2 3} {nor2 3} {aoi21 2} {oai21 2} {mux2 2} {aoi22 1}
                               {xor2 1} {inv 3} {buf 1} {buf_strong 1} {delay 2} {tiehi 1} {tielo 1}}}
}

# Targets of the project's spare check: each spare within this distance
# of its cluster's point, every cell of the top within reach of a
# cluster, and the spares' share of the top's cell area
set spares(spread_max)   6.0
set spares(reach_max)    20.0
set spares(share_min)    1.0
set spares(share_max)    3.0

# ------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------

# Release 1.2's global routes ended with 365 gcell edges over the held-
# back capacity, over the first three profile macros, where M6 is the only
# layer that runs east to west. Cell pins are on M1 and their access
# takes M2 and M3, so M6 needs no share held back for it: M6 is held back
# by 10 % and the others by a quarter, as in release 1.0.
set global_route(adjustments) {M2-M5 0.25 M6 0.10 M7 0.25}
