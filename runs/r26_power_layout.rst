.. ========================================================================
.. r26_power_layout.rst
.. The slice and the top laid out again for power
.. ========================================================================

====================================================
R26 to R28: the low-power slice and top, release 1.4
====================================================

Release 1.4 lays out the slice (``pac_slice_lp``) and the top
(``pac_top_lp``) again with the measures of record R25: clock gates on
registers that load under a condition (``eco/power/slice.patch`` and
``eco/power/top.patch``) and a clock tree that the tree builder sizes by
load (``flow/pac_slice_lp.tcl``, ``flow/pac_top_lp.tcl``). R26 is the
development of both levels on one build tree, with the judgement of each
measure after the clock tree, R27 the development sign-off runs, and R28
one whole ``make signoff`` from a clean checkout.

1 The patches
=============

The slice patch adds 28 gates a slice and puts 472 of its 598 free
registers behind them; the top patch adds 30 gates and puts 1,051
registers behind them (814 on ``clk``, 237 on ``pclk``). Synthesis of the
patched slice gave 17,472 cells (release 1.0: 17,346) and a slack
estimate of -5.1 ps (-6.3 ps); of the patched top 10,988 cells (release
1.3's change: 11,591) and -147.1 ps (-142.6 ps), the same path from the
result port's ``res_ready`` in both, which layout closes as before.

Each synthesized netlist is proved equal to its released RTL by
``make check-power-proof`` (slice against release 1.0, top against release
1.3's change, registers matched by name, the new gates read as enables,
``scan_en`` held at 0). Both proofs ended EQUIVALENT with exit 0, in 12 s
and about 90 s, and the slice's proof exits 1 on a netlist with one AND2
changed to an OR2 (``make power-proof-selftest``). The bench's twelve runs
pass on both patched copies in the simulator (four-state), and the gate
duty probe (``scripts/gate_duty.sv``) read the new gates open on 9.7 to
14.6 % of the workload's cycles in the lanes and bank queues and under
1 % in the dump reader, the dwell control and the result queue.

2 Each measure judged after the clock tree
==========================================

``make power-estimate`` computes each layout's power at its clock-tree
stage, on placement wires, with the reference sign-off run's activity
taken by name and the new gates' trees given the open share that the
probe measured; the timer carries the activity on to the rest. By name
it annotates 71.0 % of the pins of the new slice and 68.8 % of the new
top; sign-off, on its own gate-level run, annotates over 95 %. The same
estimate on release 1.3's own layouts gives the factor to sign-off:
4.358 / 4.447 for the slice and 5.833 / 5.877 for the top.

=============================================== ========= ======== =========
Layout at its clock-tree stage                  Estimate  Foretold Sign-off
=============================================== ========= ======== =========
Release 1.0 slice                               4.447     --       4.358
Slice, tree sized by load, release 1.0's RTL    3.999     3.92     --
Slice of release 1.4 (gates and tree)           3.245     3.18     3.110
Release 1.3 spare top                           5.877     --       5.833
Top, tree sized by load, release 1.3's RTL      5.279     5.24     --
Top of release 1.4 (gates and tree)             4.061     4.03     3.779
=============================================== ========= ======== =========

The two middle rows were trial layouts in a scratch build tree, made to
part the measures, and were not routed. On the estimates the tree saves
0.45 mW a slice and 0.60 mW at the top, and the gates a further 0.75 mW a
slice and 1.22 mW at the top. The foretold figures are the goals of the
two sign-off configurations (3.18 mW, and 4.03 mW rounded up to 4.1 mW).

3 Layouts
=========

Both levels went through every stage of the flow at the first attempt,
with no setting changed between placement and sign-off but the windows
of section 4.

============================== =================== ===================
Figure (flow, ECO stage)       pac_slice_lp        pac_top_lp
============================== =================== ===================
Setup, SS                      +18.5 ps            +34.4 ps
Hold, SS and FF                +19.2 / +7.8 ps     +21.8 / +8.3 ps
Hold buffers                   3,036, 5.3 %        2,682, 6.0 %
SLVT cells                     4.2 %               1.5 %
Router violations, antennas    0, 0                0, 0
============================== =================== ===================

The spare check passes on the routed top: all 29 clusters, every spare
free, every spare within 2.1 um of its cluster's point. The CFAR
engine's centre fell on a profile macro at this layout, so its cluster
moved to the macro's west side (x = 128.06 um), as the spare stage does
and as the check now does too.

4 Trees
=======

The gates put a gate level into most branches and the smaller leaves
are slower, so the slice's tree came 24 ps later than release 1.0's:
210.5 to 235.4 ps at SS on the flow's estimates. Its window was set
around it (205 to 240 ps, release 1.0: 175 to 215 ps), and the top
balances against it: its pins padded to at least 110 ps as before, its
own sinks and the slices' in a window of 320 to 360 ps (release 1.3: 290
to 330 ps). The domain read 321.3 to 353.2 ps at SS and 189.6 to 208.8
ps at FF on the flow's estimates, the slice pins at 113.2 to 130.9 ps.

==================== ============ ============ ============ ============
Tree                 Slice, 1.0   Slice, 1.4   Top, 1.3     Top, 1.4
==================== ============ ============ ============ ============
Buffers              742          855          394 + 88     540 + 96
Levels               7            7            11 / 7       14 / 7
Leaves, fan-out      557, 11.0    669, 9.1     319, 12.1    405, 9.6
Wire                 10.84 mm     11.35 mm     9.74 mm      10.23 mm
Tree power           2.219 mW     1.547 mW     2.547 mW     1.606 mW
Local skew, SS       26.1 ps      25.0 ps      --           --
Flat skew, SS / FF   --           --           90.2 / 56.7  97.0 / 56.4
Insertion, SS        --           --           356.0 ps     390.7 ps
==================== ============ ============ ============ ============

The slice's tree of release 1.4 has 555 BUFx4f, 94 BUFx6f, 29 BUFx8 and
177 BUFx12f, where release 1.0's had BUFx12f alone but for its 24 memory
clock buffers. The picture shows it, the branches that toggle every
cycle in green and those behind gates in yellow.

.. image:: ../doc/images/pac_slice_lp_tree.png
   :width: 320

5 Power by class, release 1.3 against 1.4
=========================================

Sign-off measured both levels on the same workload, corner and settings
as release 1.3 (the tables of ``make power-analysis-13`` and
``power-analysis-14``, kept in ``runs/power/``). In mW:

======================== ========= ========= ========= =========
Class                    Slice 1.0 Slice 1.4 Top 1.3   Top 1.4
======================== ========= ========= ========= =========
Clock tree               2.219     1.547     2.547     1.606
Clock gates              0.099     0.110     0.009     0.021
Registers                1.582     0.983     2.765     1.640
Hold buffers             0.060     0.060     0.021     0.030
Repair and port buffers  0.070     0.066     0.260     0.246
Spare cells              --        --        0.085     0.086
Other logic              0.328     0.343     0.146     0.151
Logic                    4.358     3.110     5.833     3.779
======================== ========= ========= ========= =========

The chip's logic draws 4 x 3.110 + 3.779 = 16.22 mW against release
1.3's 23.27 mW, 30.3 % less, where the target asks for 15 % (19.8 mW).
Of the 7.05 mW saved, the slices' trees give 2.69 mW, their registers
2.40 mW, the top's tree 0.94 mW and its registers 1.13 mW. Behind the
gates the slice's leaves and trunk now draw 0.27 mW for 5,903
registers; its free part, 134 buffers for 325 sinks (126 registers,
175 gates and the 24 memory clock buffers), still draws 1.27 mW, of
which 0.40 mW is the memory clock pins. At the top the free part of the
``clk`` tree draws 1.55 mW for 1,084 sinks.

6 Leakage at SS and 100 C
=========================

``make power-analysis-14`` reads the routed netlists of both levels at
SS and 100 C with their SS parasitics, as record R25 did for release
1.3. In uW:

============ ========== ========== ============ ============
Level        TT, 1.3    TT, 1.4    SS 100 C 1.3 SS 100 C 1.4
============ ========== ========== ============ ============
Slice        47.6       48.6       425.9        424.2
Top          34.0       29.3       300.1        269.3
Chip         224.4      223.7      2,003.7      1,966.1
============ ========== ========== ============ ============

Leakage barely moves: the gates remove no cell, and the 203 new gates
and the smaller tree buffers about cancel. No threshold measure was
taken (record R25, section 6.3).

7 Sign-off
==========

R27 was the development sign-off on the development build tree:
``pac_slice_lp`` passed at its third run (the first two failed only on
the record check, for want of its rows in ``runs/signoff.csv``, then of
the goal's figure). ``pac_top_lp`` passed 25 checks and failed power,
IR and levels, which read the slice's report while the slice's third run
had emptied its folder, and goals and record, for want of the power
figure and of its rows. Run again for power, IR, levels and goals alone,
power, IR and levels passed, and so did the goal on logic power. R28 is one ``make signoff`` from a clean checkout of commit 37f204f
with an empty build tree (2 hours 14 minutes 29 seconds). It built every level of
releases 1.0 to 1.4, ran the two slices' sign-offs side by side, then
the six tops' five at a time, then the own checks, and ended with the
lines below.

::

  pac_slice_lp: SIGNOFF PASS pac_slice_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  pac_slice: SIGNOFF PASS pac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  pac_top_lp: SIGNOFF PASS pac_top_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults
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
  own-checks-lp: 4 passed, 0 failed
  check_spares: all targets met
  chip power: slice 3.110 mW (PASS), top 3.779 mW (PASS), chip 4 x 3.110 + 3.779 = 16.217 mW, limit 19.80 mW
  chip power: PASS
  selftest: chip power fails on release 1.3: chip power: FAIL, 23.266 mW over 19.80 mW
  13 passed, 0 failed

Every routed DEF and GDS of R28 equals the development build's, those of
releases 1.0 to 1.3 included, and every figure of the two new levels'
sign-offs equals R27's. ``signoff run signoff/pac_top_lp.toml --release``
then ran on R28's build tree into a folder of its own and ended with
``SIGNOFF PASS pac_top_lp: 30 passed; not applicable: frozen, antenna,
rebuilt, faults``.

The own checks on the new top (``own-checks-lp``) read, on sign-off's
parasitics: setup +18.5 ps at SS inside a slice, hold +21.1 ps at SS and
+7.8 ps at FF, every crossing between a slice and the top with at least
67.7 ps of hold at SS and 33.9 ps at FF, the longest insertion 390.7 ps
at SS and 232.3 ps at FF, and a derated skew of 97.0 ps at SS (late
390.7 ps less early 293.8 ps) and 56.4 ps at FF. Each slice pin lies at
109.9 to 147.0 ps at SS, and its sinks 181.2 to 246.7 ps behind it. Hold
buffers are 5.35 % of the slice's cell area and 6.14 % of the top's, and
SLVT cells 4.2 %, 1.5 % and 3.8 % of the chip's.

The bench's mutant check passed at 96.7 % of all mutants and 90 % of
control mutants on both levels. Of the top's draw, mutant 11 survives:
bit 1 of the dwell control's first sequence number held at 0 when a
dwell starts without a waiting set. It is not equivalent to the design,
and the bench, which is locked for this release, has no test that reads
FIRST_SEQ after such a dwell; it stays listed (Rajkot-PAC release note,
section 8). Mutants 91 and 99 are the two of release 1.3.

8 Tables
========

The two tables below are written by ``make power-analysis-14`` from run
R28's sign-off folders, and are not edited.

.. include:: power/r28_pac_slice_lp.txt
   :literal:

.. include:: power/r28_pac_top_lp.txt
   :literal:
