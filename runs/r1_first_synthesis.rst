.. ========================================================================
.. r1_first_synthesis.rst
.. First full synthesis of both levels
.. ========================================================================

========================================
R1 and R2: first synthesis of each level
========================================

Both levels were synthesized at full size for the slow corner with the
registers kept by name, the clock gates as instantiated and every flop
mappable to a scan flop. The slice (commit d34d5d8) had ten banks and a
queue depth of 8. The top (commit d4f7cbb) was synthesized with the slice
as a black box.

The counts below are taken from the synthesis results file of each run.
Cells are every mapped instance, macros and black boxes included.

========= ====== ========= ============== =============================
Level     Cells  Registers Area (um2)     Slack by the layout estimate
========= ====== ========= ============== =============================
pac_slice 15,222 5,081     3,347.9 (all)  -13.9 ps
pac_top   11,024 4,183     1,813 (cells)  met
========= ====== ========= ============== =============================

The slice's area of 3,347.9 um2 includes its ten macros (1,021 um2), so
its cells take about 2,327 um2 by the library's areas, against the plan's
estimate of about 3,400 um2. Its cell count is 61% of the planned 25,000,
because the library's complex gates (AO332, OA331 and the like) carry more
logic per cell than the estimate assumed. The top's own logic came to its
planned 11,000.

The slice count set the bank count (record R3). The slack figures are the
synthesis tool's estimate of the layout and were not used to judge
timing. Timing was judged after placement (record R4).
