.. ========================================================================
.. r4_first_placement.rst
.. First placements of both levels, ten and twelve banks
.. ========================================================================

=============================================
R4 and R5: placement of both levels
=============================================

Both levels were taken through floorplan, scan swap, macro and pin
placement, power grid, global placement, scan stitching and detailed
placement with timing repair at the slow corner (5% derate, 27 ps
uncertainty, scan flops and clock gates in place, ideal clocks). R4 was
the ten-bank slice (commit d52f020) and R5 the twelve-bank slice after the
bank count was set (commit 4638066).

The worst setup slack after detailed placement is given below, in ps.

===== ========= ============ ============== =========================================
Run   Level     Slack (ps)   Utilization    Worst path
===== ========= ============ ============== =========================================
R4    pac_slice +66.3        64 to 66 %     dump reader drain select to word index
R4    pac_top   +32.1        --             CFAR reference sum to half sum
R5    pac_slice +40.8        --             --
R5    pac_top   +34.7        --             --
===== ========= ============ ============== =========================================

Both levels met the placement target of -45 ps with margin, so no RTL
change was made for timing. The slice's lanes sat against their macros
without regions, and the SLVT share stayed at 6.2 % of the slice's cells.
The twelve-bank slice keeps the floorplan rules of the ten-bank one, with
six macros in each column and a core of 70.362 x 105.570 um, and the top
keeps its 330 x 180 um die with channels of 5.910 um.

Not checked at this stage: clock tree, hold, routing and sign-off, which
follow in record R6.
