.. ========================================================================
.. r19_compact_outline.rst
.. Compact top outline: candidates, layout and sign-off
.. ========================================================================

==========================================
R19 to R21: the compact top of release 1.2
==========================================

Release 1.2 lays out release 1.1's top again on a smaller die. Release
1.0's strip under the slices is 70.2 um tall and holds under 13 % of its
rows in cells (table in section 4), so the outline was cut down to what
the upright profile macros and the row of slices need. The function, the
slices and the targets are unchanged.

1 Candidate outlines (R19)
==========================

Three outlines were laid out through placement, the clock tree and
global routing with the flow of commit 0f6db0b and the compact settings
as first written, which kept release 1.0's grid offsets and clock tree
settings. In each, the profile macros stand on the south edge of the
core, 4.3 um east of their slice's dump pins, and the register file and
the result port are on the west edge of the strip. A stands 7.44 um in
from each side of the die, as the specification's first estimate had
it, and B and C hold the row of slices with the least core. A and B
leave 3.24 um of rows between the macros and the slices, and C none.
Candidates A and B were run in build folders of their own, with these
settings over ``flow/pac_top_compact.tcl``:

============ ================ ================= =============================
Candidate    core_width (um)  core_height (um)  Pins
============ ================ ================= =============================
A            319.842          155.25            south groups 6.3 um further
                                                east, on the die's centre
B            307.26           155.25            as C
C            307.26           152.01            as committed
============ ================ ================= =============================

The strip's utilization is measured by the floorplan check
(``flow/check_floorplan.py``) on the placed DEF, as the cells and macros
below the slices over the strip's core area, and the cells over the
strip's rows. Slack is at SS after the repair at global routing, in ps.
The edges over capacity are the gcell edges whose use exceeds the
capacity less the 25 % that the flow holds back, after the repair. Each
of them still had free tracks, so no candidate overflowed.

=============================== ============= ============= =============
Figure                          A             B             C
=============================== ============= ============= =============
Die (um)                        322.002 x     309.42 x      309.42 x
                                157.41        157.41        154.17
Die area (um2)                  50,686        48,706        47,703
Strip, core area used           24.4 %        25.4 %        27.3 %
Strip, rows used by cells       17.7 %        18.6 %        20.1 %
Setup slack, SS                 +37.1         +52.2         +53.2
Hold slack, SS / FF             +24.1 / +8.6  +27.1 / +8.1  +28.1 / +8.6
Edges over the held-back        0             1             15
capacity
Slice pins, clock (estimate)    125 to 134,   108 to 114,   108 to 111,
                                2 pads        no pad        no pad
Hold buffers after the tree     988           861           1,075
SLVT cells                      3.5 %         3.2 %         2.4 %
=============================== ============= ============= =============

The worst setup paths of A run from ``res_ready`` on the west edge into
``u_result_queue.res_data`` (+37.1 ps). A's wider die puts the slice
clock pins further from the clock entry, the two east slices needed a
pad buffer each, and the result port's budget counts from the later
mean arrival. B's worst path is ``scan_en`` into ``u_slice0`` (+52.2 ps)
and C's runs inside the CFAR, from ``run_window[0]`` to
``right_difference[19]`` (+53.2 ps).

C's edges over the held-back capacity lay in one row of gcells between
the top of the first profile macro and the first slice (x 53.0 to
61.6 um, y 44.5 to 45.0 um), where only M2 and M4 tracks pass in the
1.2 um between the two. B's one edge lay beside the second macro. The
placement pictures of the three (below, in the order A, B, C) show the
same arrangement. Each profile store lies under its slice's dump pins,
and the rest of the logic between the first and the third macro, with
the east end of the strip nearly empty. The pictures are drawn by
``flow/scripts/picture.tcl`` from each candidate's placed DEF.

.. image:: ../doc/images/r19_candidate_a.png
   :width: 100%

.. image:: ../doc/images/r19_candidate_b.png
   :width: 100%

.. image:: ../doc/images/r19_candidate_c.png
   :width: 100%

C is the smallest outline and routed globally with timing met, so it was
taken, and only C was routed in detail. Turned profile macros were not
tried, for the reason given in the Rajkot-PAC specification,
section 10.6.

2 Layout of the chosen outline (R20)
====================================

C was taken through detailed routing and the ECO stage three times
before sign-off.

The first layout, with release 1.0's grid and tree settings, routed with
no violation and had nothing to repair at the ECO stage. Its flat check
on sign-off's parasitics read a skew of 85.6 ps at SS, with the earliest
sink of the domain at 285.2 ps mean arrival, under the window of 290 ps
(design review finding DR-24). Its special wires showed the M6 pair at
45.0 to 45.3 um cut to three pieces in the channels between the slices
(finding DR-26).

The second layout moved the M6 straps 0.27 um down and, for DR-24, tried
a window of 280 to 325 ps. The grid change moved the placement, and the
tree builder then reached the slice pins in 88 to 96 ps on its
estimates. The earliest slice sink came 98.2 ps ahead of the latest top
sink on sign-off's parasitics, within the limit of 100 ps by 1.8 ps.

The third layout keeps the window of 290 to 330 ps and pads each slice
clock pin up to at least 110 ps (``clock_tree(block_aim)``). A pad
buffer moves a pin by 20 to 25 ps here, so the first pass left the
slices 111.7 to 120.0 ps apart. The flow then sizes each pad against the
latest slice, which left 119.8 to 122.9 ps (commit 5f7074b). The figures
of the three layouts on sign-off's parasitics are given below. Each was
signed off whole. The first run failed only ``record``, since
``runs/signoff.csv`` had no row for the new configuration yet. The
second, run with ``--record``, passed, and its rows were discarded once
the third layout replaced it. The third wrote the rows that stand.

================================ ============= ============= =============
Figure                           First         Second        Third
================================ ============= ============= =============
Slice pins, mean at SS (ps)      109 to 113    96 to 104     121 to 125
Every sink, mean at SS (ps)      285.2 to      272.9 to      298.4 to
                                 323.2         322.8         326.1
Skew, SS / FF (ps)               85.6 / 51.9   98.2 / 59.0   79.6 / 50.1
Insertion, SS / FF (ps)          348.4 / 206.8 348.9 / 211.2 354.6 / 216.0
Setup slack, SS, sign-off (ps)   +58.3         +61.1         +35.1
Flat setup slack, SS (ps)        +21.0         +21.0         +19.0
================================ ============= ============= =============

The third layout's setup slack at the top is lower because the later
slice clock moves the dump data later against the result queue. Its
worst path in the flat check runs into ``u_result_queue.res_data[54]``
(+19.0 ps), and inside the slices the worst stays at +21.0 ps.

The third layout's global routing ended with 365 gcell edges over the
held-back capacity, by 382 tracks, each with free tracks. They lie over
the first profile macro (x 52 to 62 um, y 27 to 30 um), where M6 is the
only layer that runs east to west. Of the 75 nets on that macro's pins,
24 come from cells near x = 145 um, which are shared by the four
profile stores, and cross the macro on M6 to its west pin edge.
Detailed routing ended with 0 violations, as in the first layout, whose
global routes had 15 such edges.

The pictures of the third layout, placed and routed, are drawn by
``make pictures`` from its detailed placement and ECO stage.

.. image:: ../doc/images/pac_top_compact_placed.png
   :width: 100%

.. image:: ../doc/images/pac_top_compact_routed.png
   :width: 100%

3 Clock and crossings
=====================

The flat check on sign-off's netlists and parasitics of R20's third
layout gives the arrivals below, each from the early arrival of the
earliest sink to the late arrival of the latest.

=========== ================== ================== ================= =================
Instance    Pin to sinks, SS   Pin to sinks, FF   Top to pin, SS    Top to pin, FF
=========== ================== ================== ================= =================
u_slice0    162.0 to 220.1 ps  95.9 to 132.4 ps   114.0 to 133.2 ps 72.4 to 83.6 ps
u_slice1    163.4 to 221.8 ps  96.5 to 133.0 ps   111.5 to 130.2 ps 69.4 to 80.0 ps
u_slice2    162.6 to 220.7 ps  96.2 to 132.6 ps   114.0 to 132.7 ps 71.5 to 82.4 ps
u_slice3    162.6 to 220.7 ps  96.2 to 132.6 ps   115.1 to 133.9 ps 72.1 to 83.0 ps
=========== ================== ================== ================= =================

On the mean of the early and the late arrival, the top's own sinks lie
298.4 to 323.5 ps from the die pin and the slices' sinks 298.9 to
326.1 ps, inside the window of 290 to 330 ps. The layout flow read the
domain at 296.5 to 322.8 ps on its estimates. The slice pins lie 121 to
125 ps from the die pin, within the trunk's budget of 114 to 129 ps.

The crossings between each slice and the top, the worst over both modes,
are given below in ps.

=========== =========== ============ ============ ============= ============
Instance    Crossing    Hold, SS     Hold, FF     Setup, SS     Setup, FF
=========== =========== ============ ============ ============= ============
u_slice0    broadcast   101.2        46.2         515.2         681.6
u_slice0    dump        91.7         39.2         497.4         667.8
u_slice0    scan        122.5        59.8         6,598.7       6,773.4
u_slice1    broadcast   96.7         41.5         592.3         719.1
u_slice1    dump        97.5         43.2         582.1         710.2
u_slice1    scan        122.5        57.9         9,632.7       9,789.8
u_slice2    broadcast   100.5        42.4         586.1         721.0
u_slice2    dump        96.0         40.9         585.6         712.4
u_slice2    scan        125.5        57.9         9,634.9       9,793.0
u_slice3    broadcast   95.8         44.7         483.7         668.7
u_slice3    dump        85.9         38.0         505.5         670.6
u_slice3    scan        118.3        57.2         9,533.3       9,742.6
=========== =========== ============ ============ ============= ============

The later slice clock costs the broadcast crossing about 10 ps of hold
against release 1.1 and gives the dump crossing a few ps. Every crossing
keeps at least 85.9 ps of hold at SS and 38.0 ps at FF. The slice's
Liberty view reads up to 22.8 ps more hold than flat timing at SS and
14.0 ps at FF, on the scan crossings, and up to 11.8 ps and 6.3 ps on the
broadcast and dump crossings.

4 Figures against releases 1.0 and 1.1
======================================

The compact top's figures come from its whole sign-off run of R20 and
the own checks on it. Those of releases 1.0 and 1.1 are run R18's. The
strip's utilization is the floorplan check's, on each top's routed DEF.
Power and drop rest on the macro budgets (estimate).

==================================== =============== =============== ===============
Figure                               Release 1.0     Release 1.1     Release 1.2
==================================== =============== =============== ===============
Die (um)                             329.99 x 180.09 the same        309.42 x 154.17
Die area (um2)                       59,429          59,429          47,703
Strip, core area used                17.2 %          17.8 %          30.0 %
Strip, rows used by cells            12.3 %          12.9 %          23.3 %
Setup slack, SS, sign-off            +56.9 ps        +26.5 ps        +35.1 ps
Setup slack, SS, flat                +21.0 ps        +19.7 ps        +19.0 ps
Hold slack, SS / FF                  +24.2 / +7.5 ps +24.2 / +8.6 ps +27.5 / +7.9 ps
Crossings' hold, SS / FF, at least   84.1 / 38.1 ps  83.5 / 37.8 ps  85.9 / 38.0 ps
Skew, flat, SS / FF                  84.2 / 53.6 ps  84.8 / 56.5 ps  79.6 / 50.1 ps
Insertion, flat, SS / FF             352.4 / 215.1   352.9 / 217.9   354.6 / 216.0
Static IR drop, top                  1.25 %          1.25 %          1.21 %
Power on the workload (estimate)     95.5 mW         95.6 mW         95.6 mW
Wire length, top                     103,952 um      116,314 um      113,804 um
Hold buffers, top                    5.8 %           5.7 %           5.6 %
SLVT, top (chip)                     2.6 % (3.1 %)   2.7 % (3.1 %)   1.9 % (3.0 %)
Cells, synthesis / placed top        10,958 / 15,644 11,600 / 16,522 11,600 / 16,592
Placed cells of the chip             108,844         109,722         109,792
==================================== =============== =============== ===============

The compact top's wire is 2 % shorter than release 1.1's, although its
logic lies between the macros rather than at the west end, and its own
tree reaches its sinks as late as release 1.0's, because the slices'
pads and the window hold the domain together.

5 Sign-off
==========

R20's whole sign-off of ``pac_top_compact`` on the development build
(commit 464b97b's layout) wrote the record rows and ended:

::

  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pac_top_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks on it passed (``own-checks-compact: 4 passed, 0 failed``):
the scan shift of the 9 chains with their 28,491 flops, the four-state
reset of the patched RTL, the area shares and the flat check.
``make handoff-pac_top_compact`` wrote the compact top's views from the
same run.

R21 cloned commit 83ab359 into a new folder, linked ``build/`` to an
empty folder and ran ``make signoff`` once, in 46 minutes 47 seconds on
an otherwise idle machine. It built release 1.0 of both levels, release
1.1's patch and release 1.2's compact top, signed off the four levels in
turn with the own checks on each top, and ended:

::

  SIGNOFF PASS pac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own-checks: 4 passed, 0 failed
  SIGNOFF PASS pac_top_floor: 31 passed; not applicable: antenna, rebuilt, faults
  own-checks-floor: 4 passed, 0 failed
  SIGNOFF PASS pac_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own-checks-compact: 4 passed, 0 failed
  7 passed, 0 failed

The routed DEF and the GDS of every level equal those of the development
build byte for byte (R20's third layout for the compact top, R18's for
the others), and so do the own checks' figures. The compact top's
``record`` check compared its figures with the rows that R20 wrote and
passed (17 items). ``signoff run signoff/pac_top_compact.toml --release``
then ran on R21's build tree, into a folder of its own, and ended with
``SIGNOFF PASS pac_top_compact: 30 passed; not applicable: frozen,
antenna, rebuilt, faults``.
