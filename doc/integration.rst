.. ========================================================================
.. integration.rst
.. Integration notes for the chip team
.. ========================================================================

============================
Rajkot-PAC integration notes
============================

1 Hand-off views
================

Rajkot-PAC is handed off as the hardened top level ``pac_top``, which
contains the four placed instances of the hardened slice ``pac_slice``.
Release 1.1 hands off the patched top, built as ``pac_top_floor`` with
the module name ``pac_top`` and the same slice, ports, outline and pins
as release 1.0. Release 1.2 hands off the compact top, built as
``pac_top_compact`` with the module name ``pac_top``, release 1.1's
function and ports, release 1.0's slice, and an outline and pins of its
own (section 7). Release 1.3 hands off the spare top, ``pac_top_spare``,
which is release 1.2's top laid out again with spare cells, and its
metal-only change, ``pac_top_metal``, both with the module name
``pac_top`` and release 1.2's outline and pins (section 8). Release 1.4
hands off both levels laid out again for power (Rajkot-PAC
specification, section 15). Its slice, ``pac_slice_lp``, has the module
name ``pac_slice`` and release 1.0's function, outline and pins. Its top,
``pac_top_lp``, has the module name ``pac_top``, release 1.3's change in
its RTL, release 1.3's spare top, outline and pins, and places
``pac_slice_lp`` four times. Release 1.6 hands off ``pac_top_wide``,
with the module name ``pac_top``, release 1.5's function and ports, the
profile store on ``fakeram7_128x64`` macros, an outline and pins of its
own (section 7) and ``pac_slice_lp`` placed four times. Release 1.6.1
hands off ``pac_top_wide`` again, laid out anew with erratum 3 mended,
and ``pac_slice_lp``. The Makefile builds the views of these two levels
from their routed databases; those of the earlier levels are built by
commit 971f652. The views are listed below.

=========== ========================= ==================================================
View        Levels                    Content
=========== ========================= ==================================================
GDS         top, slices merged        Full layout of the top with the four slices and
                                      the 52 macros in place
LEF         ``pac_top``               Outline, pins and routing blockages up to M9
            ``pac_slice``             Outline, pins and blockages up to M6, for a
                                      flat analysis of the top
Liberty     both, per corner          Timing models at SS (0.63 V, 100 C), TT and FF,
                                      one file for each corner
Netlist     both                      Verilog of the final layout, the top instancing
                                      ``pac_slice`` four times
SPEF        both, per corner          Extracted parasitics of each level, the slice's
                                      to be read under each instance path
SDC         both, per mode            ``func`` and ``shift`` constraints as used at
                                      sign-off
=========== ========================= ==================================================

Each Liberty view is written in a timing session with one corner loaded,
from an SDC that sets no driving cell on the clock port. With several
corners loaded, every view gets the slow clock-to-output, and a driving
cell on the clock port is counted into every arc (about 25 ps on ASAP7).

The macro views inside the block are the PDK's abstract views with
typical-only timing. Every timing, area and power figure that rests on
them is an estimate, and sign-off derates the macros by 10%.

1.1 Hand-off files
------------------

``make handoff`` writes the views of each level into a folder of its own,
``build/handoff/pac_slice/``, ``build/handoff/pac_top/`` (release 1.0),
``build/handoff/pac_top_floor/`` (release 1.1),
``build/handoff/pac_top_compact/`` (release 1.2), and
``build/handoff/pac_top_spare/`` and ``build/handoff/pac_top_metal/``
(release 1.3's base and change), and ``build/handoff/pac_slice_lp/`` and
``build/handoff/pac_top_lp/`` (release 1.4), from the last stage of the
layout flow. The two levels of release 1.3 also get the spare map
(section 8), and the two levels of release 1.4 their power table. The
files of the tops of releases 1.1 to 1.4 and of release 1.4's slice
carry the level name, and the cell inside them is ``pac_top`` or
``pac_slice``. The files of one level are listed below, where
``LEVEL`` stands for the level's name, ``CORNER`` for ``ss``, ``tt`` or
``ff``, and ``MODE`` for ``func`` or ``shift``.

=========================== ================================ ==============================================
File                        Content                          How it is made
=========================== ================================ ==============================================
``LEVEL.gds``               Full layout of the level         Copy of the merged GDS, after a check that the
                                                             level is its one top cell and that the top
                                                             places the filled slice cell as often as its
                                                             netlist does
``LEVEL.lef``               Outline, signal and power pins,  The slice's is the abstract that the top
                            and obstructions                 reads, and the top's is written the same way
``LEVEL_CORNER.lib``        Timing model at one corner       One timing session for each corner, with that
                                                             corner alone loaded and constraints without
                                                             driving cells, derates or uncertainty. The
                                                             slice's are those that the top reads
``LEVEL.v``                 Netlist without fill, tap and    Written from the final database with those
                            decap cells                      cells left out
``LEVEL_physical.v``        Netlist with every cell          Netlist of the final layout stage
``LEVEL_CORNER.spef``       Parasitics at one corner         Copy of sign-off's own extraction
``LEVEL_MODE.sdc``          Constraints of one mode, with    Copy of the committed constraints
                            clocks, port budgets and the
                            reason for every exception
``LEVEL_MODE_resolved.sdc`` The same constraints, with       Read on the final database with the clock
                            every port delay set against a   tree built and clocks propagated, then
                            named register clock pin         written back
``LEVEL_power.txt``         Power of the level on the        The power analysis of the level's sign-off
                            workload by class, unit, gate    run (Rajkot-PAC own checks, section 9),
                            and tree (release 1.4)           release 1.4's levels only
``manifest.txt``            Size and SHA-256 of every file   Written by the make rule
=========================== ================================ ==============================================

The parasitics are handed off only from a sign-off run of the level whose
verdict is PASS and which read the same DEF. Otherwise ``make handoff``
stops with a message and hands off no older file. The GDS and the slice
views must also be newer than that DEF. ASAP7 has one set of extraction
rules, so the three SPEF files of a level are the same.

The committed constraints source a helper of the sign-off command, which
sets each port delay against the register nearest the mean clock arrival
of the layout. The resolved copies name the register pins that it chose,
so they can be read without the helper. They hold no comments, so the
reasons for the exceptions stand in the committed copies alone.

The timing model of the top is written without the exceptions that name
an end point or a point passed through, such as the bounds on the
crossings between ``clk`` and ``pclk``, so an arc that they relax is
pessimistic in the model.

The slices of releases 1.0 and 1.4 are both the cell ``pac_slice``, with
different layouts and timing, so the views of one release's top must not
be read with the other release's slice. ``pac_top_lp`` is built and
handed off with the LEF and Liberty views of ``pac_slice_lp``, which the
folder of ``pac_slice_lp`` holds as ``pac_slice_lp.lef`` and
``pac_slice_lp_CORNER.lib``, and its GDS holds the 1.4 slice. For the same reason the top's sign-off
configuration names the sign-off run of ``pac_slice_lp`` as the slice's
own run, not that of ``pac_slice``, and counts each slice at 19.1 mW.

2 Clock-latency budget per slice
================================

The four slices are one hardened block, so the latency from the slice
clock pin to its sinks is the same for every instance. The top's trunk
reaches the four slice clock pins within 10 ps of each other. The budget
handed off is the one in the table below, measured by the project's flat
check on sign-off's netlists and parasitics of the routed layouts (run
R14). Each range runs from the early arrival of the earliest sink to the
late arrival of the latest, so the 5% derate is included. The pin columns
give the top's arrival at each slice clock pin.

=========== ================== ================== ================= =================
Instance    Pin to sinks, SS   Pin to sinks, FF   Top to pin, SS    Top to pin, FF
=========== ================== ================== ================= =================
u_slice0    161.8 to 219.8 ps  95.9 to 132.2 ps   113.4 to 132.1 ps 71.8 to 82.8 ps
u_slice1    161.7 to 219.7 ps  95.8 to 132.2 ps   109.7 to 127.8 ps 68.3 to 78.7 ps
u_slice2    161.7 to 219.7 ps  95.8 to 132.2 ps   106.4 to 123.7 ps 65.6 to 75.4 ps
u_slice3    161.8 to 219.7 ps  95.8 to 132.2 ps   108.9 to 126.5 ps 68.0 to 78.1 ps
=========== ================== ================== ================= =================

On the mean of the early and late arrival, which is what the layout
flow's windows hold, the slice's sinks lie 176 to 201 ps from its pin at
SS (104 to 122 ps at FF), the slice pins 115 to 123 ps from the die
clock pin, and every sink of the domain 291 to 327 ps from it. That meets
the budget of the Rajkot-PAC specification, section 11 (slice 175 to
215 ps, trunk 110 to 125 ps, every sink 290 to 330 ps). Over the whole
domain the longest insertion is 352.4 ps at SS and 215.1 ps at FF
against 595 ps, and the derated skew is 84.2 ps at SS and 53.6 ps at FF
against 100 ps.
The earliest sinks are lane macro read clocks, which run up to 16 ps ahead
of their lane flops. Over the flops alone the skew is 79.4 ps at SS.

2.1 Compact top
---------------

The compact top meets the same budget with a trunk of its own. Its slice
clock pins lie about 26 um nearer the clock entry, and each carries a pad
buffer that brings it to 110 ps or later on the layout flow's estimates
(Rajkot-PAC specification, section 11). The budget that it meets is
given below, measured by the flat check in the same way on the compact
top's sign-off run (run R20).

=========== ================== ================== ================= =================
Instance    Pin to sinks, SS   Pin to sinks, FF   Top to pin, SS    Top to pin, FF
=========== ================== ================== ================= =================
u_slice0    162.0 to 220.1 ps  95.9 to 132.4 ps   114.0 to 133.2 ps 72.4 to 83.6 ps
u_slice1    163.4 to 221.8 ps  96.5 to 133.0 ps   111.5 to 130.2 ps 69.4 to 80.0 ps
u_slice2    162.6 to 220.7 ps  96.2 to 132.6 ps   114.0 to 132.7 ps 71.5 to 82.4 ps
u_slice3    162.6 to 220.7 ps  96.2 to 132.6 ps   115.1 to 133.9 ps 72.1 to 83.0 ps
=========== ================== ================== ================= =================

On the mean of the early and late arrival, the slice pins lie 121 to
125 ps from the die clock pin, within the trunk's budget of 114 to
129 ps, and every sink of the domain lies 298.4 to 326.1 ps from it.
The longest insertion is 354.6 ps at SS and 216.0 ps at FF, and the
derated skew is 79.6 ps at SS and 50.1 ps at FF, against 595 ps and
100 ps.

2.2 Release 1.4
---------------

The slice of release 1.4, ``pac_slice_lp``, has a clock gate level in
most branches of its tree and smaller leaf buffers, so its sinks lie
about 24 ps further from its pin than release 1.0's. On the layout
flow's estimates, the mean of the early and the late arrival, they lie
210.5 to 235.4 ps from the pin at SS and 120.8 to 136.0 ps at FF
(release 1.0: 186.9 to 213.5 ps at SS), inside the slice's window of 205
to 240 ps. The slice's sign-off run reads a clock latency of 222.7 ps
and a local skew of 25.0 ps. This is the budget handed off with
``pac_slice_lp``, and the same for all four instances.

``pac_top_lp`` pads each slice clock pin to at least 110 ps, as releases
1.2 and 1.3 do, and holds every sink of the domain in a window of 320 to
360 ps (release 1.3: 290 to 330 ps). The layout flow reaches the slice
pins at the times below.

=========== ================== ============================
Instance    Top to pin, SS     Pin to sinks, SS (each copy)
=========== ================== ============================
u_slice0    113.2 ps           210.5 to 235.4 ps
u_slice1    126.3 ps           210.5 to 235.4 ps
u_slice2    114.3 ps           210.5 to 235.4 ps
u_slice3    130.9 ps           210.5 to 235.4 ps
=========== ================== ============================

The flow reads the domain at 321.3 to 353.2 ps at SS and 189.6 to
208.8 ps at FF, with each slice counted at the mean of its latency. The
pins spread 17.7 ps rather than within 10 ps, and the latest sinks of
``u_slice3`` reach about 366 ps on the same estimates, past the window
(Rajkot-PAC specification, section 11.1). The project's flat check on
the sign-off runs of both levels (run R28) read a derated skew of
97.0 ps at SS and 56.4 ps at FF and a longest
insertion of 390.7 ps, against 100 ps and 595 ps. Every
crossing between a slice and the top keeps at least 67.7 ps
of hold at SS and 33.9 ps at FF. The margin of 23 ps that
section 3 asks of a chip-level analysis with the slice's Liberty view
was measured with release 1.0's slice.

2.3 Release 1.6
---------------

``pac_top_wide`` places the same ``pac_slice_lp`` and holds it to the
same budget. Its tree brings the four slice clock pins to each other with
no aim of their own, so on sign-off's parasitics (run R33) their arrivals
lie as below, and the top's own sinks fall within the slices' sinks.

=========== ======================= =======================
Instance    Pin, SS (early to late) Pin, FF (early to late)
=========== ======================= =======================
u_slice0    91.4 to 106.8 ps        57.4 to 66.4 ps
u_slice1    91.2 to 106.3 ps        54.5 to 62.9 ps
u_slice2    91.4 to 107.1 ps        57.7 to 67.1 ps
u_slice3    92.2 to 108.1 ps        58.5 to 68.0 ps
=========== ======================= =======================

The mid-points lie 1.3 ps apart at SS and 4.5 ps at FF. The top's own
sinks arrive at 272.8 to 343.8 ps at SS and the slices' at 274.1 to
353.6 ps, a derated skew of 80.8 ps at SS and 51.8 ps at FF, and a
longest insertion of 353.6 ps and 211.0 ps. Every crossing between a
slice and the top keeps at least 82.8 ps of hold at SS and 28.3 ps at
FF. The pins of the new outline are listed in the Rajkot-PAC
specification, section 17.3.

Release 1.6.1's top is laid out again with the same tree plan. On
sign-off's parasitics (run R35) its slice pins arrive as below, and each
slice's sinks lie 182.1 to 246.4 ps from its pin at SS and 105.8 to
142.7 ps at FF.

=========== ======================= =======================
Instance    Pin, SS (early to late) Pin, FF (early to late)
=========== ======================= =======================
u_slice0    111.3 to 128.2 ps       68.9 to 78.7 ps
u_slice1    108.7 to 125.7 ps       66.4 to 76.1 ps
u_slice2    105.0 to 121.3 ps       62.2 to 71.3 ps
u_slice3    108.1 to 124.8 ps       64.9 to 74.3 ps
=========== ======================= =======================

The mid-points lie 6.6 ps apart at SS and 7.1 ps at FF. Every sink of
the domain lies 288.3 to 372.8 ps from the die clock pin at SS, a derated
skew of 84.5 ps at SS and 52.4 ps at FF, with a longest insertion of
220.8 ps at FF. Every crossing between a slice and the top keeps at
least 68.8 ps of hold at SS and 30.6 ps at FF, and at least 524.2 ps of
setup at SS.

3 Flat timing across both levels
================================

The sign-off of the top times each slice through its Liberty view, and
does not judge timing across the boundary, so the block is also timed
flat by the project's own check (Rajkot-PAC own checks, section 5). It
reads the netlist and the SPEF of the corner that each level's own
sign-off run wrote, links the top with the four slice netlists, reads
each slice's SPEF under its instance path, and times both modes at SS and
FF with 5% OCV and the 10% macro derate. The worst slacks of run R14 are
given below, with each level's own sign-off figures beside them.

============= ============= ============= ================= =================
Corner, mode  Flat setup    Flat hold     Top's sign-off    Slice's sign-off
============= ============= ============= ================= =================
SS, func      +21.0 ps      +24.1 ps      +56.9 / +24.2 ps  +21.2 / +24.1 ps
SS, shift     +673.7 ps     +24.1 ps      +674.1 / +24.2 ps +6,777.8 / +24.1 ps
FF, func      +237.2 ps     +6.6 ps       +237.1 / +7.5 ps  +230.1 / +6.6 ps
FF, shift     +772.3 ps     +6.6 ps       +772.5 / +7.5 ps  +6,873.8 / +6.6 ps
============= ============= ============= ================= =================

The flat worst setup at SS is a lane path inside each slice, and the flat
worst hold is a scan path inside a slice, so both equal the slice's own.
For release 1.6.1 (run R35) the flat worst setup is +18.5 ps at SS, a
lane path of each slice again, and the worst hold +6.7 ps at FF, at a
write data pin of a profile macro, which equals the top's own sign-off
figure. The check fails on any flat setup or hold under 0, in the whole
design, in each region and on each crossing.
Every endpoint of the flat design (60,230 of them) is constrained. The
slice's own setup in shift mode and at FF is a broadcast input against
the budget in the slice's constraints, which flat timing replaces by the
real top path.

The crossings between each slice and the top are given below, the worst
over both modes at each corner. Setup is the slack of the whole path
from top flop to slice flop or back. The slice port budgets leave 60% of
the period to the top side of each crossing in both directions, which is
534 ps (Rajkot-PAC constraints, section 3.2).

=========== =========== ============ ============ ============= ============
Instance    Crossing    Hold, SS     Hold, FF     Setup, SS     Setup, FF
=========== =========== ============ ============ ============= ============
u_slice0    broadcast   113.6 ps     52.7 ps      514.8 ps      684.4 ps
u_slice0    dump        84.1 ps      38.1 ps      585.6 ps      711.1 ps
u_slice0    scan        132.7 ps     65.5 ps      6,623.4 ps    6,787.4 ps
u_slice1    broadcast   112.3 ps     48.9 ps      583.8 ps      718.4 ps
u_slice1    dump        95.5 ps      39.9 ps      596.2 ps      721.1 ps
u_slice1    scan        132.4 ps     63.8 ps      9,629.2 ps    9,789.5 ps
u_slice2    broadcast   112.2 ps     53.6 ps      523.4 ps      685.3 ps
u_slice2    dump        87.7 ps      38.2 ps      567.7 ps      704.5 ps
u_slice2    scan        132.4 ps     62.6 ps      9,629.2 ps    9,789.5 ps
u_slice3    broadcast   107.0 ps     51.3 ps      394.0 ps      614.6 ps
u_slice3    dump        89.1 ps      39.1 ps      487.6 ps      663.1 ps
u_slice3    scan        134.1 ps     62.6 ps      9,480.6 ps    9,712.7 ps
=========== =========== ============ ============ ============= ============

The slice's Liberty view leaves a margin that integration must know. The
same crossings timed at the top with the slice's Liberty view in place of
its netlist read up to 22.6 ps more hold slack at SS and 13.8 ps at FF,
both on ``u_slice0``'s scan crossing in shift mode. The view carries the
slice's inner clock and data delays without the 5% derate that flat
timing applies to them. On the broadcast and dump crossings the view is
optimistic by at most 12.2 ps of hold at SS and 6.8 ps at FF, and by at
most 18.1 ps of setup at SS and 10.9 ps at FF. A chip-level analysis with
the view must therefore keep at least 23 ps of margin on these
crossings, or time the slices flat.

The compact top was timed flat in the same way (run R20). Its worst
flat setup at SS is +19.0 ps, into ``u_result_queue.res_data[54]``, and
inside the slices +21.0 ps as in release 1.0. Its worst flat hold is the
slice's own, +24.1 ps at SS and +6.6 ps at FF. Every crossing keeps at
least 85.9 ps of hold at SS and 38.0 ps at FF, and the slice's Liberty
view reads up to 22.8 ps more hold than flat timing at SS and 14.0 ps at
FF, so the same margin of 23 ps applies. Its crossings are listed in the
Rajkot-PAC run log, record R19, section 3.

4 Reset sequencing
==================

Both resets are asynchronous at the pins and are synchronized inside the
block. Each must be held for at least 4 ``pclk`` cycles and 16 ``clk``
cycles with both clocks running (Rajkot-PAC interface datasheet,
section 7). At power-up both resets are asserted together, and they may
be released in either order.

The first beat accepted after ``rst_n`` is released is the one sampled
3 cycles after the pin rises. The core starts no dwell before it holds a
configuration and has seen a symbol strobe. A core reset alone needs no
APB write afterwards, because the register side sends the last committed
set again. An APB reset alone returns the registers to their reset
values while the core goes on with the set it holds, so software must
write and commit the configuration again before it relies on the
registers. The registers leave an APB reset after the second rising edge
of ``pclk`` that samples ``presetn`` high, and ``apb_pready`` is low until
then. An access set up at the first such edge takes one wait state, and
every later register access none (Rajkot-PAC interface datasheet,
section 7). Releases 1.0 to 1.6 complete an access set up at the first
or second edge with reset values instead (erratum 3), so on them the
first setup phase must come at the third edge or later. A profile read that a core reset cuts off ends with PSLVERR
and data 0, and is to be repeated once the core is out of reset
(``STATUS.CORE_READY``).

5 Configuration sequence
========================

Software configures the block as follows.

1. Write ENABLE, DWELL, CFAR and MASK0 to MASK3. These registers are
   staged and have no effect on the core yet. A write that would leave a
   mask with more than 16 bits set, a dwell length outside 16 to 128 or a
   window code of 3 ends with PSLVERR and leaves the register unchanged.
2. Write 1 to COMMIT. The whole staged set moves to the core and is
   applied at the next dwell start. ``STATUS.PENDING`` becomes 1.
3. Poll STATUS until PENDING reads 0. With the sample stream running this
   takes at most one dwell, 128 symbols (31.8 us at the nominal spacing
   of 2.25 cycles a beat, longer for a slower stream), plus at most 10
   ``pclk`` cycles for the status transfer. PENDING stays
   at 1 while the stream is stopped or the core has seen no strobe.
4. Read ``STATUS.FIRST_SEQ``. Every result whose SEQ field is
   ``FIRST_SEQ`` or later (modulo 32, within 16 dwells) comes from the new
   set, and earlier results from the set before it.

Results are taken from the result port with ``res_valid`` and
``res_ready``. The queue holds 8 results, two dwells of four codes. A
result that finds it full is lost, and ``STATUS.OVERRUN`` and the overrun
bit of the next result say so. Profiles should be read through the
profile window (PROFSEL and the window at 0x400) between dwells.

6 Power and IR drop
===================

Power is counted with each accumulate macro at 1.2 mW and each profile
macro at 2.0 mW, which are budgets rather than figures of a real macro
(12 x 1.2 = 14.4 mW of macros for each slice and 4 x 2.0 = 8 mW in the top).
The PDK's Liberty gives the clock pins of an accumulate macro about five
times its budget (6.2 mW), and a run-time copy without internal power is
used in its place. The slice's power is taken from the workload testbench
run, and the top's sign-off counts each slice at the power of its own
sign-off run.

Static IR drop is at most 2% of the supply on each rail, 0.5% inside the
slice and 1.5% from the top's feed points to the slice pins and top
cells. The top grid is on M8 and M9 and reaches the slices' M6 straps
through M7. The chip grid feeds the top's M8 and M9 straps. The measured
drop of each level and its power are recorded in runs/ from the first
full pass, and all of them rest on the macro budgets (estimate).

The figures of run R14 are given below. The top's figures count each
slice at the 20.4 mW of its own run.

================== ==================== ====================
Figure             pac_slice            pac_top with slices
================== ==================== ====================
Power, workload    20.3 mW              95.5 mW
Of it, macros      16.0 mW              90.1 mW
Static drop        0.25 % (of 0.5 %)    1.25 % (of 1.5 %)
================== ==================== ====================

The two drops add to 1.5 % of the supply, against the 2 % limit. The
compact top, on its smaller grid, draws 95.6 mW with the slices and
drops 1.21 % (run R20), so with the slice's 0.25 % the drops add to
1.46 %.

Release 1.4 lowers the logic's power of both levels and leaves the grids
as they were. Its figures are given below, the slice's from its
development sign-off run and the top's from run R28. The top counts
each slice at 19.1 mW.

================== ==================== ========================
Figure             pac_slice_lp         pac_top_lp with slices
================== ==================== ========================
Power, workload    19.07 mW             88.70 mW
Of it, logic       3.110 mW             3.779 mW
Static drop        0.27 % (of 0.5 %)    1.14 % (of 1.5 %)
================== ==================== ========================

The chip's logic, four slices and the top, draws 16.22 mW against
release 1.3's 23.27 mW. The power of each class, unit, clock gate and
tree is handed off with each level (``LEVEL_power.txt``, section 1.1).
The power figures of both releases are given in the Rajkot-PAC interface
datasheet, section 9.

From release 1.6.1 on, power and drop are taken over the workload's
beats alone (13,386 cycles), and the top counts each slice at its power
over the same beats. Release 1.6.1's top has M8 straps every 10.8 um, so
that the run along its M7 straps from the nearest M8 strap to each
slice's M6 pins stays short with 26.1 mW a slice. Its figures from run
R35 are given below.

================== ==================== ========================
Figure             pac_slice_lp         pac_top_wide with slices
================== ==================== ========================
Power, beats       26.10 mW             116.93 mW
Of it, logic       10.06 mW             4.02 mW
Static drop        0.31 % (of 0.5 %)    1.05 % (of 1.5 %)
================== ==================== ========================

The two drops add to 1.36 % of the supply, against the 2 % limit.

7 Pins, supplies and outlines
=============================

The outlines and the edges of each level's pins are given below. Every
signal pin stands on a routing track of its layer, which the layout
flow's floorplan check holds.

=============== ===================== ================================ ===========================================
Level           Outline               Signal pins                      Supply pins
=============== ===================== ================================ ===========================================
pac_slice       71.82 x 107.73 um     south edge, M5, 141 pins, clock  VDD and VSS, 20 M6 straps each across the
                                      and reset at 35 to 37.5 um from  die, which the top's M7 straps meet
                                      the west corner
pac_top         329.99 x 180.09 um    south edge (sample bus, symbol   VDD and VSS on M9 straps at a 21.6 um
                                      strobe, clock, reset, scan) and  pitch, for the chip grid above
                                      west edge (APB, ``pclk``,
                                      ``presetn``, result port)
pac_top_compact 309.42 x 154.17 um    south edge at 141.7 to 182.7 um  as ``pac_top``
                                      from the west corner, west edge
                                      at 2.5 to 43.5 um from the south
                                      corner
pac_top_spare   309.42 x 154.17 um    as ``pac_top_compact``           as ``pac_top``
pac_top_metal   309.42 x 154.17 um    as ``pac_top_compact``           as ``pac_top``
pac_slice_lp    71.82 x 107.73 um     as ``pac_slice``                 as ``pac_slice``
pac_top_lp      309.42 x 154.17 um    as ``pac_top_compact``           as ``pac_top``
pac_top_wide    309.42 x 137.97 um    south edge at 153.2 to 195.2 um  as ``pac_top``
                                      from the west corner, west edge
                                      at 1.5 to 28.0 um from the south
                                      corner, ``scan_in[8]`` and
                                      ``scan_out[8]`` on the west edge
=============== ===================== ================================ ===========================================

The clock enters the top at the centre of its south edge and the resets
beside it. The four slices stand in a row along the north edge, all in
R0, at a pitch of 78.432 um with channels of 6.612 um, and each profile
macro under its slice's dump pins. In the compact top the slices keep
that row and pitch, 1.152 um from the die's west and east edges, and
each profile macro stands upright on the south edge of the core, 4.3 um
east of its slice's dump pins. The compact top's pins are listed in the
Rajkot-PAC specification, section 10.6.

Release 1.6's top is 16.2 um lower than release 1.5's, a die of
42,690 um2 against 47,703 um2. Its profile macros (``fakeram7_128x64``,
16.72 x 21.6 um) stand upright on the south edge of the core, 2.16 um
above the die's edge and 51.44 um into each slice's span, and the slices
stand 5.4 um above them. The clock enters at the centre of the south
edge, and the register file, the ``pclk`` scan chain's pins and the
result port share the 28 um of west edge below the first slice
(Rajkot-PAC specification, section 17.3).

Every SRAM in the block is one of the kit's abstract macros
(``fakeregfile_32x46`` in the slices, ``fakeram7_256x32`` in the tops of
releases 1.0 to 1.5 and ``fakeram7_128x64`` in release 1.6's).
Their views have typical timing only, so sign-off derates them by 10 %
at every corner. Their timing, power and drop figures are estimates, and
DRC and LVS see them as black boxes at their LEF pins.

8 Metal-only fixes
==================

Release 1.3's spare top carries 629 spare cells in 29 clusters, so that
a fault found after tape-out can be mended by new wiring on M1 to M7
alone, with every cell and M8 and M9 as they are. Release 1.4's top
carries the same spares, every one free. The plan, its mix and
its places are given in the Rajkot-PAC specification, section 10.7.

8.1 Spare map
-------------

``make handoff`` writes the spare map of each base and each change,
``pac_top_spare_spares.csv`` and ``pac_top_metal_spares.csv`` for release
1.3, ``pac_top_lp_spares.csv`` for release 1.4 and
``pac_top_lp_metal_spares.csv`` for release 1.5, with a row for each
spare, listed below. A change's map marks the spares that it took as
used.

============= ===============================================================
Column        Content
============= ===============================================================
name          Instance name, ``spare_CLUSTER_KIND_N``, or ``spare_CLUSTER_tie``
cluster       Grid cluster ``xCCyR`` (column and row of the grid) or the block
              it stands beside (``apb``, ``status``, ``cfg``, ``result``,
              ``cfar``)
kind          Kind of the plan (``flop_clk``, ``nand2``, ``mux2`` and so on)
master        Cell
x_um, y_um    Centre of the cell in the die, in um
orientation   Orientation of the cell
state         ``free`` or ``used``
============= ===============================================================

A free spare gate has every input on its cluster's tie net
(``spare_CLUSTER_low``) and its output open. A free spare flop has its D
pin on the tie net, its clock on its domain's tree and its scan pins in
a chain, so its QN drives the next scan input.

8.2 Procedure
-------------

Release 1.3's change shows the procedure. A fix is written as RTL and
bench patches over the released copy, and the changed RTL is synthesized
as the reference of the equivalence proof. Its logic is then written by
hand as a list of spare gates and flops over named sources
(``eco/metal/change.txt``): a register's QN, a port after its buffer, a
register's D pin to intercept, or a net of the base that is named by its
function. A ``redrive`` line moves every load of such a net to a new
signal, and the planner then refuses any other net of the base that lies
behind the moved one, since its function changes with the move. The planner (``eco/metal/plan.py``) reads the base's routed
DEF, takes a net of the base for a signal only where an evaluation over
every value of their joint sources proves them equal, and gives each new
gate the free spare of its kind nearest the pins that it joins. It
writes the connections as a script, and the wiring stage
(``eco/metal/metal.tcl``) applies them to the base's routed database,
takes the wires off every net whose pins changed, routes those nets
again, and fails if any cell differs from the base's. A hold miss on a
new path is mended by adding spare delay cells to the list. The change's
sign-off then holds it to its ``[frozen]`` table and to every target of
the base.

8.3 Frozen table
----------------

The change is judged against the base's routed DEF with the table below,
and with the goals ``cells_added``, ``cells_removed``, ``cells_moved``
and ``cells_resized`` each at most 0. Sign-off counts cells by name, so
a spare keeps its name once used. Where a check needs a used spare, it
is named with its reason: the spare flop that holds the status
snapshot's DETECTED bit is listed in the qualified crossing of the
status snapshot.

============= ===================================================================
Key           Value
============= ===================================================================
start         ``build/pac_top_spare/eco.def``
keep          ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``,
              ``base_layers``, ``clock_tree``
layers        ``M8``, ``M9``
============= ===================================================================

8.4 Second case: release 1.5 on release 1.4's top
-------------------------------------------------

Release 1.5's change (level ``pac_top_lp_metal``) mends erratum 2 on
``pac_top_lp``'s routed layout (Rajkot-PAC specification, section 16).
Its list is ``eco/clear/change.txt``. The base differs from release
1.3's in two ways that a fix must mind. Its status registers stand
behind clock gates, so new logic that must act in every cycle goes on a
spare flop, which is clocked in every cycle, and not into a gated
register's D pin. And its netlist is a new synthesis, so every net that
a list names by function is found again on the base by the planner.

The fix relies on ``clk`` running at its functional period whenever
software can write CLEAR, as every release does: a chip-level gate that
stops ``clk`` must not stop it while CLEAR may be written (Rajkot-PAC
interface datasheet, section 5.4).

=================================== ==========================================
Item                                Release 1.5's change
=================================== ==========================================
start of the ``[frozen]`` table     ``build/pac_top_lp/eco.def``
spare flops                         ``spare_status_flop_pclk_2`` and ``_0``,
                                    clock ``pclk``, reset as logic, in chain 8
spare gates                         8 of the status cluster, 17 of six grid
                                    clusters
pins rewired                        8 loads of the flags' load condition, and
                                    the D pin of PRDATA bit 0
nets rerouted                       55, on M1 to M7
new crossings                       none
=================================== ==========================================

The change's spare map, its list of used spares with their places, and
the new paths' slack are in its record (Rajkot-PAC run log, record R29).

