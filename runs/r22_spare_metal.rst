.. ========================================================================
.. r22_spare_metal.rst
.. Spare cells in the compact top, and erratum 1 in metal
.. ========================================================================

================================================================
R22 to R24: the spare top and the metal-only change, release 1.3
================================================================

Release 1.3 lays out release 1.2's compact top again with spare cells
designed in, as ``pac_top_spare``, and then mends erratum 1 (the flag
``STATUS.DETECTED`` and ID 0x5041_4302) on its routed layout with those
spares and new wiring alone, as ``pac_top_metal``. The plan stands in
the Rajkot-PAC specification, section 10.7, and the change in section
14. R22 is the development of both levels on one build tree, R23 the
bench of the change, and R24 one whole ``make signoff`` from a clean
checkout.

1 Spare plan as built
=====================

The spares are created by the flow's spare stage (``flow/scripts/spares.tcl``)
between global placement and scan stitching, at the points of the plan,
and detailed placement makes them legal. The spare check
(``make check-spares``) read the routed DEF of the base and counted:

================ ======= ====================== ==========
Kind             Count   Cell                   Free
================ ======= ====================== ==========
flop_clk         59      SDFHx1                 56
flop_pclk        8       SDFHx1                 7
nand2            63      NAND2xp5               56
nor2             66      NOR2xp33               50
aoi21            33      AOI21xp5               33
oai21            33      OAI21xp5               33
mux2             35      AO22x1                 32
aoi22            31      AOI22xp5               29
xor2             31      XOR2xp5                30
inv              64      INVx1                  55
buf              30      BUFx2                  30
buf_strong       29      BUFx4f                 29
delay            60      HB1xp67                60
tiehi            29      TIEHIx1                29
tielo            29      TIELOx1                29
tie of a cluster 29      TIELOx1                --
================ ======= ====================== ==========

That is 629 cells in 29 clusters, 63.8 um2 of the base's 2,758.2 um2 of
top cells, or 2.31 % (2.70 % at placement, before the tree and repair).
Every cell of the top lies within 17.7 um of a cluster (the farthest is
the input buffer ``input728`` near the west pins), and every spare within
3.0 um of its cluster's point. The 67 spare flops are in the scan chains
and on their domain's tree. The free column is that of the change
(section 4).

The picture shows the strip under the slices with the spares
highlighted: the grid of 24 clusters, and the five clusters beside the
register file, the status and configuration transfers, the result queue
and the CFAR engine, which lie between the first and third profile
macros.

.. image:: ../doc/images/pac_top_spare_spares.png
   :width: 100%

2 Global routing
================

Release 1.2's review put its 365 gcell edges over the held-back capacity
over the first profile macro, where 24 nets of the profile read logic
cross it. Its congestion report tells otherwise: 158 edges lie over the
first macro, 174 over the second and 33 over the third, 27 to 44 um up
the strip, and the nets on them are mostly the configuration set on its
way to the first two slices' repeaters, the register file's and result
port's nets from the west pins, clock nets and scan. Over a macro M6 is
the only layer that runs east to west, and the router held a quarter of
it back for pin access that no cell there needs.

The global routes of the spare top's clock-tree database were made again
with each setting below (the flow's global routing stage, 4 threads).

=================================================== ======================
Setting                                             Edges over the
                                                    held-back capacity
=================================================== ======================
Release 1.2's, a quarter held back on M2 to M7      98
The plan's first fix, 5 % on M6 over each macro     260 in the flow, 526 in
by a region setting                                 a plain global route
M6 held back by 10 %, M2 to M5 and M7 by a quarter  0
=================================================== ======================

The region setting cuts capacity at the macros' edges rather than giving
it back over them, so it was dropped (design review finding DR-29). With
M6 at 10 % the global routing stage ends with no edge over the held-back
capacity: its log reads ``This global route stored no congestion
markers``. The clock-tree stage's own global route, which only feeds its
estimates and runs before the repair, leaves one such edge, at x = 61.0
to 61.6 um and y = 39.9 to 40.5 um on the east edge of the first profile
macro (capacity 8, use 9, 7 nets from the west strip and the first
slice's repeater), and its report is the one that the global routing
stage's folder holds. Detailed routing ended with 0 violations.

3 The base against release 1.2
==============================

The figures below are those of each level's sign-off run and of the own
checks on it (R21 for release 1.2, R22 for the spare top, equal in R24).

=============================== ===================== =====================
Figure                          pac_top_compact (1.2) pac_top_spare (1.3)
=============================== ===================== =====================
Setup slack, SS                 +35.1 ps              +61.0 ps
Flat setup slack, SS            +19.0 ps              +21.0 ps (in a slice)
Hold slack, SS / FF             +27.5 / +7.9 ps       +26.5 / +7.7 ps
Crossings' hold, SS / FF        at least 85.9 / 38.0  at least 87.6 / 40.1
Insertion, SS / FF              354.6 / 216.0 ps      356.0 / 214.2 ps
Skew, SS / FF                   79.6 / 50.1 ps        90.2 / 56.7 ps
Placed top cells                16,592                17,308
Top cell area                   2,672.8 um2           2,758.2 um2
Hold buffers                    5.63 %                5.47 %
SLVT, top (chip)                1.9 % (3.0 %)         2.8 % (3.1 %)
Static IR drop                  1.21 %                1.21 %
Power on the workload           95.6 mW               95.9 mW
Wire                            113,804 um            115,193 um
Global routing edges over       365                   0
the held-back capacity
=============================== ===================== =====================

The skew rose by 10.6 ps at SS. The slices' pins are reached in 103.8
to 136.1 ps against 111.5 to 133.2 ps in release 1.2, since the spare flops
add 67 sinks to the two trees, and the earliest sink is an accumulate
macro's clock pin in the third slice. It stays 9.8 ps under the limit.

4 The change
============

Erratum 1 is written as a list of spare gates and flops over named
sources (``eco/metal/change.txt``). The planner proved six of its
signals equal to nets of the base over every value of their joint
sources and took those nets: the clear command, the clear flags, the
status transfer's busy, idle and capture terms, and the APB link reset.
It gave each of the other 38 gates and 4 flops the nearest free spare of
its kind.

================================ ========== =============================================
Spare                            Kind       Function
================================ ========== =============================================
spare_status_nor2_3              nor2       result strobe with DETECT
spare_x04y1_inv_1                inv        its complement
spare_cfg_nor2_0                 nor2       event register's D, with the core reset
spare_cfg_flop_clk_0             flop_clk   detection event, in the overrun event's cycle
spare_status_nor2_2              nor2       flag kept unless cleared
spare_x04y1_inv_0                inv        its complement
spare_cfg_nand2_0                nand2      flag set or kept
spare_cfg_inv_0                  inv        its complement
spare_cfg_nor2_1                 nor2       flag's D, with the core reset
spare_x04y1_flop_clk_1           flop_clk   DETECTED, core side
spare_apb_aoi22_1                aoi22      snapshot bit held while a transfer is open
spare_status_flop_clk_2          flop_clk   snapshot bit
spare_apb_xor2_1                 xor2       snapshot taken before the last clear
spare_apb_inv_1                  inv        no capture
spare_apb_nor2_1                 nor2       capture of a snapshot after the clear
spare_apb_inv_3                  inv        its complement
spare_apb_aoi22_0                aoi22      copy takes the snapshot bit or keeps
spare_apb_nand2_2                nand2      with the link reset
spare_apb_nor2_4                 nor2       copy's D, emptied by a clear
spare_apb_flop_pclk_2            flop_pclk  DETECTED, ``pclk`` copy
spare_x00y0_nor2_0, _1           nor2       PADDR[11:10] and [9:8] low
spare_x00y1_nor2_0               nor2       PADDR[7:6] low
spare_x01y1_nor2_0               nor2       PADDR[4:3] low
spare_x01y0_nor2_0               nor2       setup phase of a read
spare_x00y0_nand2_0, _1          nand2      offset terms
spare_x01y0_nand2_1              nand2      with PSEL
spare_x01y0_nor2_1               nor2       register offset 0x000 to 0x03C
spare_x02y0_nor2_0               nor2       a read out of APB reset
spare_x02y0_nand2_0              nand2      register read, low
spare_x02y0_nand2_1              nand2      word 9 bits
spare_x02y0_nor2_1               nor2       read of STATUS
spare_x03y0_inv_0                inv        its complement
spare_x02y1_nor2_0               nor2       word 0 bits
spare_x02y0_inv_1                inv        its complement
spare_x03y0_nor2_0               nor2       read of ID
spare_x03y0_inv_1                inv        its complement
spare_apb_inv_0                  inv        DETECTED from the copy's QN
spare_x03y0_mux2_0               mux2       PRDATA bit 0: bit 1's data on a read of ID
spare_x04y0_mux2_0               mux2       PRDATA bit 1: bit 0's data on a read of ID
spare_x03y1_mux2_0               mux2       PRDATA bit 22: DETECTED on a read of STATUS
================================ ========== =============================================

The D pins of ``apb_prdata[0]``, ``[1]`` and ``[22]`` take the three
multiplexers. The revision byte changes by swapping bits 0 and 1 on a
read of ID, since 0x01 becomes 0x02, and the decode of the ID and STATUS
offsets comes from the APB ports after their buffers, 4 to 25 um from
the loads, in the grid clusters along the west pins (finding DR-32).

83 nets were rerouted: the 38 new ones, 13 tie nets that lost pins, the
4 QN nets of the used flops, and 28 nets of the base that gained or lost
a pin: the six proven nets, the three read data D nets, 13 buffered nets
of the APB ports (PADDR, PSEL, PENABLE and PWRITE) and the QN nets of six
registers (``result_valid``, ``result[61]``, ``held[16]``,
``clear_request`` and the two reset synchronizers' second stages). Wiring
changed on M1 to M7 only. The wiring stage found every cell of the base
in its place and with its cell, and detailed routing ended with 0
violations and no antenna violation.

The change's sign-off compared its routed DEF with the base's under the
``[frozen]`` table of its configuration. Every item held, and its
figures are below; sign-off's count of rerouted nets (105) is larger
than the wiring stage's (83), since it also counts the nets whose wires
the router moved to make room.

======================================== ========
Item or figure                           Change
======================================== ========
ports, pins, pin order, outline          0 changes
placement, base layers, clock tree       0 changes
M8, M9                                   0 changes
cells added, removed, moved, resized     0, 0, 0, 0
nets rerouted                            105
======================================== ========

The region of the change is shown below, with the spares that it took
highlighted.

.. image:: ../doc/images/pac_top_metal_region.png
   :width: 100%

The new paths were timed on the change's sign-off netlist and parasitics
(``make metal-paths``): every path into a pin that the change wired, and
every path out of a spare flop that it took.

====== ========================= ========================= ===================
Corner Setup into changed pins   Hold into changed pins    From the used flops
====== ========================= ========================= ===================
SS     +511.7 ps                 +52.0 ps                  +580.7 / +41.4 ps
FF     +682.8 ps                 +17.6 ps                  +726.9 / +15.7 ps
====== ========================= ========================= ===================

No hold repair was needed, so no spare delay cell was used.

5 The change's bench (R23)
==========================

``eco/metal/bench.patch`` moves the model and the scoreboard to the
change (ID 0x5041_4302, STATUS bits 22:16, the model's DETECTED flag and
two model tests), and adds the change's checks to the ``results`` run,
since sign-off's design check allows at most 12 runs and the bench of
release 1.1 has 12. After its own steps the run resets both domains and
checks: the ID; DETECTED after results with DETECT = 0, after a queued
detection, and after a dwell of detections discarded by a full queue
when only results with DETECT = 0 were taken; CLEAR alone; a CLEAR swept
over twelve offsets, one ``clk`` period apart, around a discarded
detection, with DETECTED read against OVERRUN, which the same result and
clear set and clear; an APB reset alone and a core reset; and the least
age of a read, six detections timed as the ``strobes`` run times its
strobes. A monitor fails any run that writes CLEAR twice without an idle
``pclk`` cycle between (erratum 2).

``make check-metal-case`` runs ``results`` in the simulator on release
1.2's RTL with the change's bench, and on the change's RTL:

::

  metal case: release 1.2's RTL fails: ERROR 56657.1 ns: ID: 0x000 reads 0x50414301, expected 0x50414302
    ERROR 66407.1 ns: after a queued detection: STATUS[22:16] reads 0x00, expected 0x40
  metal case: the change's RTL passes: BENCH PASS

The first form of the change took the event from the CFAR engine's
result strobe, one cycle ahead of the queue's overrun event, and the
sweep failed on it at one offset (``around a swept clear: STATUS
0x00100600 has DETECTED 0 and OVERRUN 1``); the change registers the
event in the result queue with the overrun event since (finding DR-36).
The sign-off bench check of the change passed every run (16 of 16
items), and the same runs on release 1.2's RTL fail ``results`` and
``limits`` (the ID) and pass the other ten. The ``results`` run takes
158.3 us of simulated time and 8.7 s in the sign-off bench; all twelve
runs take 65 s together.

``make check-clear-pair`` simulates the change's status transfer alone
with two CLEAR pulses 2 to 6 ``pclk`` cycles apart, 64 trials each at
alignments that drift, since the two clock periods share no small
multiple. It fails unless pulses 2 cycles apart show erratum 2 and
pulses 3 or more apart never do, and it was seen to fail with one trial:

::

  clear pair: gap 2 pclk, 21 of 64 trials read a cleared flag
  clear pair: gap 3 pclk, 0 of 64 trials read a cleared flag
  clear pair: gap 4 pclk, 0 of 64 trials read a cleared flag
  clear pair: gap 5 pclk, 0 of 64 trials read a cleared flag
  clear pair: gap 6 pclk, 0 of 64 trials read a cleared flag

6 Clean sign-off (R24)
======================

One ``make signoff`` from a clean checkout of commit a088526 and an empty
build tree took 1 hour 12 minutes 56 seconds. It built every level of
releases 1.0 to 1.3 one after the other (7 minutes), ran the slice's
sign-off alone on 12 cores, then the five tops' side by side on 3 cores
each, and then the own checks of the five tops, and ended with the lines
below. The machine's memory in use peaked at 39.9 GB of 47 GB while the
five tops ran.

::

  pac_slice: SIGNOFF PASS pac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  pac_top_metal: SIGNOFF PASS pac_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
  pac_top_spare: SIGNOFF PASS pac_top_spare: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  pac_top_compact: SIGNOFF PASS pac_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  pac_top_floor: SIGNOFF PASS pac_top_floor: 31 passed; not applicable: antenna, rebuilt, faults
  pac_top: SIGNOFF PASS pac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own-checks: 4 passed, 0 failed
  own-checks-floor: 4 passed, 0 failed
  own-checks-compact: 4 passed, 0 failed
  own-checks-spare: 4 passed, 0 failed
  own-checks-metal: 4 passed, 0 failed
  8 passed, 0 failed

A first attempt at commit 149ede5 ran all six sign-offs three at a time
and was stopped: the tops' ``levels`` check needs the slice's passing
run of the same GDS, which was not yet there, and the spare and compact
tops failed on it. The slice's sign-off now runs first and alone.

Every routed DEF and GDS of R24 equals the development build's byte for
byte, and the DEFs of releases 1.0 to 1.2 equal those of run R21. The
figures of each parallel sign-off were compared with those of a run of
the same level made by a command of its own, outside ``make signoff``:
every figure of ``report.json`` that is not a run time is equal, 85 for
the slice, 93 for ``pac_top``, 98 for ``pac_top_floor``, 93 for
``pac_top_compact``, 93 for ``pac_top_spare`` and 98 for
``pac_top_metal``. The four older levels' runs are those of the
development build from release 1.2's serial ``make signoff``, on the
same DEFs (their GDS then carried time stamps); the spare top's and the
change's were made on the development build with 3 cores, while other
work shared the machine.

``signoff run signoff/pac_top_metal.toml --release`` then ran on R24's
build tree into a folder of its own (52 minutes on 3 cores) and passed
31 checks, with the ``frozen`` items and figures of section 4.
``make handoff`` wrote the views of the six levels in 1 minute 51
seconds, with the spare maps of the base (629 rows) and the change (42
of them used).

7 Not run or not judged
=======================

* The hold repair of new paths with spare delay cells was not needed
  (every new path holds at least 15.7 ps at FF), so that part of the
  procedure is untried.
* The spare gates' own timing arcs were not characterized as spares: a
  spare takes its cell's Liberty view like any other cell.
* The RTL proof of the change, as of the releases before it, rests 5 of
  13,735 compare points on 64 random runs of 20,000 cycles
  (``u_apb_regs.apb_pslverr`` and four bits of the front end's beat energy); the
  equivalence with the resynthesized change is a full proof.
* Turned profile macros were not tried, as in release 1.2.
* Erratum 2 is shown by a simulation of the status transfer alone, not
  at the top's ports.
