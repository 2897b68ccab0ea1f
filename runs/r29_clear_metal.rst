.. ========================================================================
.. r29_clear_metal.rst
.. Erratum 2 mended in metal on release 1.4's top
.. ========================================================================

=================================================================
R29 and R30: erratum 2 in metal on release 1.4's top, release 1.5
=================================================================

Release 1.5 mends erratum 2 on the routed layout of release 1.4's top,
``pac_top_lp``, with spare cells and new wiring alone (level
``pac_top_lp_metal``, Rajkot-PAC specification, section 16). R29 is the
development of the change on the development build tree: the plan, the
wiring, the cases and the sign-off run. R30 is one whole ``make
signoff`` from a clean checkout. The record also holds the logic power
of releases 1.3 and 1.4 over the workload's beats, which design review
DR-39 left unmeasured.

1 The change
============

The RTL patch (``eco/clear/rtl.patch``) adds two ``pclk`` flags to the
status transfer, ``cleared`` and ``cleared_twice``, that count the clears
since the last status capture, refuses a capture after two of them for
the flags, and moves ID to 0x5041_4303. The change list
(``eco/clear/change.txt``) writes the same logic as spare cells over the
base's nets. The planner found seven of its signals on nets of the base
and proved each over its sources (its closing line counts the redrive
among the eight):

::

  plan: match clear on net _05247_, proved over its sources
  plan: match take on net _07158_, proved over its sources
  plan: reuse clear_n = inv(clear) on net _05248_, proved
  plan: reuse capture = xor2(request_seen_n, acknowledge_n) on net _05244_, proved
  plan: reuse link_up = nor2(apb_reset, core_absent) on net _05219_, proved
  plan: reuse link_down = inv(link_up) on net _05220_, proved
  plan: reuse open = nor2(capture, link_down) on net _05245_, proved
  plan: redrive take: 8 pins of net _07158_ move to take_new
  plan: 25 gates and 2 flops on spares, 9 pins rewired, 8 signals found on existing nets

The spares taken are listed below with their new function. Places are
the cells' origins in um.

========================== ======= ========= ================ ==================================
Spare                      Cluster Kind      Signal           Function
========================== ======= ========= ================ ==================================
spare_status_flop_pclk_2   status  flop_pclk cleared_n        ``cleared``, held as its complement
spare_status_flop_pclk_0   status  flop_pclk cleared_twice_n  ``cleared_twice``, as its complement
spare_status_nor2_3        status  nor2      kept             ``cleared`` and no capture
spare_status_nor2_0        status  nor2      not_cleared      neither kept nor a clear
spare_status_nor2_2        status  nor2      cleared_next     D of ``cleared``, with the link reset
spare_status_oai21_0       status  oai21     twice            a second clear, or already two
spare_status_nand2_2       status  nand2     twice_next_n     with no capture and the link up
spare_status_inv_2         status  inv       twice_next       D of ``cleared_twice``
spare_status_nand2_1       status  nand2     take_new_n       load condition and not two clears
spare_status_inv_1         status  inv       take_new         new load condition of the flags
spare_x00y0_nor2_0         x00y0   nor2      top_a            PADDR[11:10] low
spare_x00y0_nor2_1         x00y0   nor2      top_b            PADDR[9:8] low
spare_x00y1_nor2_0         x00y1   nor2      top_c            PADDR[7:6] low
spare_x01y0_nor2_0         x01y0   nor2      word_low         PADDR[4:3] low
spare_x01y0_nor2_1         x01y0   nor2      read_phase       PENABLE and PWRITE low
spare_x00y0_nand2_1        x00y0   nand2     top_n            PADDR[11:8] not all low
spare_x00y0_nand2_0        x00y0   nand2     middle_n         PADDR[7:6] or [4:3] not all low
spare_x01y0_nand2_1        x01y0   nand2     access_n         no read setup phase
spare_x00y1_nor2_1         x00y1   nor2      offset_ok        PADDR[11:6] and [4:3] low
spare_x02y0_nor2_1         x02y0   nor2      access_ok        read setup out of APB reset
spare_x01y0_nand2_0        x01y0   nand2     register_n       no read setup at 0x000, 0x004, 0x020 or 0x024
spare_x01y1_nor2_0         x01y1   nor2      id_word          PADDR[5] and [2] low
spare_x01y0_inv_1          x01y0   inv       id_word_n        complement
spare_x02y0_nor2_0         x02y0   nor2      read_id          a read of ID
spare_x02y0_inv_1          x02y0   inv       read_id_n        complement
spare_x03y0_inv_1          x03y0   inv       data0_n          complement of the read data's D
spare_x03y0_nand2_1        x03y0   nand2     data0_next       D of PRDATA bit 0: 1 on an ID read
========================== ======= ========= ================ ==================================

Both flops stay clocked from the ``pclk`` tree as placed and stay in
the ``pclk`` chain where stitching put them (``_pclk_1``, ``_pclk_0``,
``_pclk_2``, then the chain's next flop). Their reset is the
``nor2`` in front of each D with the link reset, as for every spare
flop with reset. No new bit crosses between ``clk`` and ``pclk``, so the
configuration's crossings are release 1.4's.

The wiring stage rewired 9 pins (the eight loads of the load condition
``_07158_``, seven AO32 cells of the flags and the inverter of their hold
term, and the D pin of ``u_apb_regs.apb_prdata[0]``) and rerouted 55
nets: 25 new nets, the QN nets of both flops, the tie nets of the seven
clusters whose spares lost a tie, and 21 nets of the base whose pins
changed. Detailed routing ended with 0 violations and 0 antenna
violations:

::

  metal: 55 nets rerouted
  drc: 0 violations after detailed routing
  antenna: 0 violations
  worst slack setup slow 29.79
  worst slack hold slow 21.05
  worst slack hold fast 8.44

The picture shows the strip's west part, from x = 0 to 120 um, with the
spares that the change took in green: the status cluster near its east
end and the grid clusters of the ID decode in the south and north
bands.

.. image:: ../doc/images/pac_top_lp_metal_region.png
   :width: 100%

2 Frozen figures
================

The ``frozen`` check of R29's sign-off run compared the change with
``build/pac_top_lp/eco.def``:

========================== ========================
Item                       Result
========================== ========================
ports, pins, pin order     0 changes
outline, placement         0 changes
base layers, clock tree    0 changes
M8, M9                     0 changes
cells added                0 (goal at most 0)
cells removed              0 (goal at most 0)
cells moved                0 (goal at most 0)
cells resized              0 (goal at most 0)
nets rerouted              55
========================== ========================

3 Timing of the new paths
=========================

``make clear-paths`` reads the netlist and parasitics of the change's
sign-off run and reports the worst paths into every pin that the change
wired (the used spares' inputs, PRDATA bit 0 and the seven flags' D pins)
and out of the used spare flops. Paths into the flags from the held
snapshot are timed by the crossing's maximum delay of 890 ps.

======= ======================= ======================= ======================= =======================
Corner  Setup into the pins     Hold into the pins      Setup from the flops    Hold from the flops
======= ======================= ======================= ======================= =======================
SS      +621.5 ps               +80.1 ps                +9,730.9 ps             +45.5 ps
FF      +742.7 ps               +35.7 ps                +9,843.3 ps             +17.3 ps
======= ======================= ======================= ======================= =======================

No hold repair was needed, so no delay spare was taken. The level's own
figures of R29 are those of release 1.4 to the tenth of a ps: setup
+52.2 ps, hold +21.7 ps at SS and +8.4 ps at FF; the flat check on the
change's and the slice's sign-off runs read setup +18.5 ps, a crossing
hold of at least 67.7 ps at SS, insertion 390.7 ps and skew 97.0 ps at
SS and 56.4 ps at FF (``make own-checks-lp-metal``).

4 Cases
=======

4.1 CLEAR sweep of the status transfer
--------------------------------------

``make check-clear-sweep`` runs ``eco/clear/clear_sweep_tb.sv`` on the
change's status transfer and reset block, and ``make
clear-sweep-selftest`` on release 1.4's. Each line below is the bench's
summary.

============================================ ================ ================
Part                                         Change           Release 1.4
============================================ ================ ================
Clears, spacing, offset, phase, events       24,192, 0 fail   24,192, 160 fail
The same, synchronizers 2 or 3 edges, 4x     96,768, 0 fail   96,768, 833 fail
Resets inside runs of clears                 10,080, 0 fail   10,080, 240 fail
The same, synchronizers 2 or 3 edges, 4x     40,320, 0 fail   40,320, 1,169 fail
Worst settling after the last clear          6 / 8 pclk       6 / 8 pclk
============================================ ================ ================

On release 1.4's RTL with two-edge synchronizers the failures are clear
pulses 1 or 2 cycles apart at two of the three offsets of a transfer;
with late synchronizers 140 of them are 3 cycles apart (DR-46). Every
failure reads a flag set before the clears as 1 again.

4.2 CLEAR case of the chip's bench
----------------------------------

The ``results`` run ends with 90 sequences of 2, 3 or 4 writes of
CLEAR, 0 to 14 idle cycles apart, at each phase of the status transfer,
with REALIGN events before, between and after them, and 15 reads of
STATUS after the last write. ``make check-clear-case``:

::

  clear case: release 1.4's RTL fails 3 sequences, first: ERROR 160287.1 ns: CLEAR: STATUS 0x00200600
    in a setup phase 30.0 ns after the last of 3 CLEAR writes 0 idle cycles apart (first on pclk edge
    0 modulo 3), with no event since
  clear case: the change's RTL passes: NOTE 204387.1 ns: clear sequences: 0 of 90 brought back a
    cleared flag, REALIGN read at most 60.0 ns after its event

4.3 Mutant 11
-------------

The ``floor`` run reads FIRST_SEQ after two dwell starts that find no
set waiting, with 15 and 20 as the first sequence numbers, which set
every bit between them. ``make check-first-seq-mutant``:

::

  first-seq mutant: release 1.4's RTL passes: FIRST_SEQ 15 read after dwell 16;FIRST_SEQ 20 read after dwell 21
  first-seq mutant: the mutant fails: ERROR 57947.1 ns: FIRST_SEQ: STATUS 0x0040060d after dwell 16
    started with no set waiting, expected FIRST_SEQ 15

In R29's sign-off run the mutant check drew the same mutant 11, and the
``floor`` run caught it. The check passed at 100 % of all mutants and
90 % of control mutants, release 1.0's thresholds. Two control mutants
survive, 91 (``dump_read`` stuck at 1 in a lane's dump term) and 99
(``rst_n`` inverted in the enable of a lane's write-stage gate), the same
two as in releases 1.3 and 1.4, which change no value at any port
(testbench notes, sections 4.1 and 4.2). Two more are equivalent by
sign-off's own proof, and eight were set aside by its rule and redrawn.

5 Power over the beats
======================

``make power-window`` runs each level's final netlist of run R28 on the
workload, counts every net's toggles and high time over the beats alone
and over the whole run with the project's own counter, and computes the
power with the same netlists, parasitics, libraries, corner and port
settings as sign-off. The window runs from the cycle that samples each
dwell's first beat to one cycle past its last beat, 13,386 cycles of the
83,115, and leaves out the 2-cycle gaps between the dwells. Over the
whole run the count reproduces sign-off's figures within 0.1 %.

================= ============ ========== ======== =========
Level, logic mW   Whole run    Sign-off   Error    Beats
================= ============ ========== ======== =========
pac_slice (1.3)   4.357        4.358      -0.02 %  11.161
pac_top_metal     5.827        5.833      -0.09 %  6.260
Chip, 1.3         23.26        23.27               50.90
pac_slice_lp      3.110        3.110      +0.01 %  10.062
pac_top_lp        3.782        3.779      +0.07 %  4.348
Chip, 1.4         16.22        16.22               44.60
================= ============ ========== ======== =========

While acquiring, the chip's logic draws 12.4 % less in release 1.4,
against 30.3 % over the workload: the slice 9.8 % less and the top
30.5 %. Over the beats the slice's lane gates are open on 59.4 % of
cycles, against 10.2 % over the workload. With each dwell's drain to
its last result word counted too (14,804 cycles), the chip draws 48.86
and 42.55 mW, 12.9 % less.

The simulator is four-state. About 2,000 of the slice's nets are at
times unknown, and each takes a fixed value drawn from its name; if
each kept its last value instead, the window figures would move by
about 1 %. Activity is counted on ``u_slice0``, as sign-off counts it,
and the chip's figure takes the four slices as equal.

6 Sign-off
==========

R29's sign-off run of the change, on the tree of commit 8d3f289
(``signoff run signoff/pac_top_lp_metal.toml --record``), ended
``SIGNOFF PASS pac_top_lp_metal: 30 passed; not applicable: antenna,
rebuilt, faults, record`` and wrote the level's rows of
``runs/signoff.csv``. Its logic power is 3.779 mW against the goal of
3.80 mW, with the same die of 47,703 um2 and an IR drop of 1.14 %, so
the chip's logic draws 4 x 3.110 + 3.779 = 16.22 mW with release 1.5's
top, as with release 1.4's.

R30 is one ``make signoff`` from a clean checkout of commit ba697a8 and
an empty build tree. It took 2 hours 49 minutes 20 seconds: the
builds of all nine levels 13 minutes, the two slices' sign-offs 20
minutes, the seven tops', five at a time on three cores each, 2 hours 8
minutes, and the own checks, cases, sweeps, proofs and power checks 9
minutes. The
nine sign-off runs ended as below, and the closing line counted 21 steps
passed and 0 failed (Rajkot-PAC release note, section 9, gives every
line).

::

  pac_slice_lp: SIGNOFF PASS pac_slice_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  pac_slice: SIGNOFF PASS pac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  pac_top_lp_metal: SIGNOFF PASS pac_top_lp_metal: 31 passed; not applicable: antenna, rebuilt, faults
  pac_top_lp: SIGNOFF PASS pac_top_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  pac_top_metal: SIGNOFF PASS pac_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
  pac_top_spare: SIGNOFF PASS pac_top_spare: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  pac_top_compact: SIGNOFF PASS pac_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  pac_top_floor: SIGNOFF PASS pac_top_floor: 31 passed; not applicable: antenna, rebuilt, faults
  pac_top: SIGNOFF PASS pac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  21 passed, 0 failed

R30's change run compared its figures with R29's rows (``record``, 18
of 18 within 2 %), and they are equal: setup +52.2 ps, hold +8.4 ps at
FF, 88.70 mW with the macros and slices, 3.779 mW of logic. Every routed
DEF and GDS of R30 equals the development build's, and those of
releases 1.0 to 1.4 equal R28's. The ``--release`` run of the change on
R30's tree passed with 31 checks in 53 minutes 35 seconds.

Not run: a simulation of the change's layout with metastable
synchronizers, and the review's probes with ``clk`` stopped or slower
than 5 ns, which are not project checks.
