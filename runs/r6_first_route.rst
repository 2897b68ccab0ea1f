.. ========================================================================
.. r6_first_route.rst
.. First clock trees, routing and sign-off of the slice
.. ========================================================================

=============================================
R6: clock trees, routing and first sign-off
=============================================

Both levels were taken from placement through clock tree, timing and hold
repair at SS and FF, global and detailed routing, antenna check, fill and
GDS (commit e10a461). The slice's routed views (LEF and Liberty at SS, TT
and FF, each written in a session of its own) were read by the top.

The flow's own figures of the final stage are listed below.

======================== ================ ================
Figure                   pac_slice        pac_top
======================== ================ ================
Setup slack at SS        +14.3 ps         +17.6 ps
Hold slack at SS / FF    +24.3 / +9.0 ps  +25.7 / +8.4 ps
Clock latency at SS      211.7 to 235.3   476.4 to 495.7
Clock latency at FF      124.4 to 140.9   281.2 to 295.0
Slice clock pins at SS   --               265.3 to 271.8
Router violations        0                0
Hold buffers             5.5 % of cells   5.4 % of cells
SLVT cells               4.6 %            1.8 %
======================== ================ ================

A full sign-off run of the slice on that layout (commit 0998823, with
the testbench's mutant additions) passed every check but two:

::

  gatesim  fails from seed1, seed2, seed3, ones: ERROR 0.3 ns: result
           with no finished dwell to report
  ir       drop/VDD: 0.56014 % (at most 0.5), drop/VSS: 0.87971 %
           (at most 0.5), at clkmacro_buffer_10 (8.586, 69.93)

The gate-level runs start from a random state, and the testbench judged a
result word that the netlist showed before its first reset. The testbench
now judges result words only once the core has left reset, and the
gate-level check then passed all 18 items (564 s). The static drop of
0.88 % on VSS, against the slice's share of 0.5 %, peaks beside the
west column of macros, where the M5 and M6 straps at a 5.4 um pitch feed
the memory clock buffers. It stays open.

Sign-off's figures of that run were setup slack +51.2 ps at SS, hold
slack +7.4 ps at FF, clock latency 211 ps and port skew 7.4 ps, power
20.3 mW (16.0 mW of it the twelve macros at their budget), 23,191
placed cells and no DRC or LVS fault.

The project's own checks on the routed layouts of both levels (record
R7) passed the scan shift, the four-state reset, the area shares and the
hold of every slice-to-top crossing, and failed the flat skew: 106.3 ps
at SS against 100 ps, between an accumulate macro's read clock in
``u_slice2`` (421.5 ps) and one in ``u_slice1`` (527.8 ps). Over the
flops alone the spread was 99.3 ps.
