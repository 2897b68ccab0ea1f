.. ========================================================================
.. r32_wide_store.rst
.. Release 1.6: the wide-word profile store and a shorter top
.. ========================================================================

=====================================================================
R31 to R33: release 1.5's release run again, and release 1.6
=====================================================================

R31 is release 1.5's ``--release`` sign-off run once more, with the
machine otherwise idle. R32 is the development of release 1.6 on the
development build tree: the outline candidates, the tree plans, the
store's checks and the sign-off run of ``pac_top_wide``. R33 is one whole
``make signoff`` from a clean checkout.

1 R31: release 1.5's release run
================================

``signoff run signoff/pac_top_lp_metal.toml --release -j 8`` ran on R30's
build tree (its checkout brought to commit 84d05cf, which adds only the
new level's locked limits) with no other job on the machine until its
``rtl`` check had ended at 641 s. It passed::

  PASS  rtl          7 of 7 items passed, 641 s
          note: not a full proof: 7 of 13742 compare points rest on 20000 random cycles
          (u_apb_regs.apb_pslverr, u_front_end.beat_energy[10], u_front_end.beat_energy[19] and 4 more)
  SIGNOFF PASS pac_top_lp_metal: 31 passed; not applicable: antenna, rebuilt, faults

in 29 minutes 7 seconds. The 7 points (``rtl/points.txt``) are
``u_apb_regs.apb_pslverr`` and ``u_front_end.beat_energy[7]``, ``[8]``,
``[9]``, ``[10]``, ``[19]`` and ``[21]``, the same as in the first release
run and in R30's own run of the level, whose note the release note had
misread. The check's SAT step runs ``&fraig -x -C 3000; &sat -a -z -C
3000``, a conflict limit and no time limit, so the load of the machine
does not change the result. The energy bits are sums of two squares and
the error flag reads a ones count of a mask word, both arithmetic that
takes more conflicts than that. In R30 the other tops left 3 to 6 points
of the same two kinds.

``make check-clear-rtl-proof`` proves release 1.5's synthesized netlist
equal to its RTL with the project's equivalence checker in 5 s, every
output and macro pin compared (734 points) and none left open, and
``clear-rtl-proof-selftest`` fails on a netlist with one AND2 in the
fan-in of ``beat_energy[9]`` made an OR2, the difference first seen at
``u_slice0.bc_energy[7]``. With sign-off's ``equiv`` check, which proves
the final netlist equal to the synthesized one with no undecided point,
the final netlist is proved equal to the RTL (Rajkot-PAC release note,
section 9.1).

2 R32: release 1.6
==================

2.1 The store
-------------

``eco/wide/rtl.patch`` moves each profile store to ``fakeram7_128x64``:
word p holds cells 2p and 2p + 1, a beat is one write, the word register
is the write data, and a read keeps its cell's half. The bench is the
locked one with the floor, metal and clear patches and
``eco/wide/bench.patch``, which adds the macro's model, lists it in place
of the 256x32's in the bench's files and macros and expects ID
0x5041_4304. Its twelve runs pass on the new RTL (CLEAR case: 0 of 90
sequences brought back a cleared flag; FIRST_SEQ checks pass), at
2,250 cycles a thousand chips and no dropped bin, in 68 s, over the 40 s
that sign-off asks for.

======================================= ==================================================
Check                                   Result
======================================= ==================================================
``check-store-property``                6 properties and 4 lemmas proved by k-induction
                                        (depth 8) in about 1 s
``store-property-selftest``             the halves swapped fail ``cfar_data`` at step 6
``check-store-window``                  48 drains, 2,255 window reads, 2,860 CFAR reads,
                                        0 errors; longest wait beside a drain 5 cycles,
                                        behind a 286-read CFAR run 290
``store-window-selftest``               arbiter without ``!write_now`` 1,056 errors,
                                        inverted half select 5,115
``check-dump-spacing``                  all 12 runs, beats at every store, no two in
                                        consecutive cycles
``dump-spacing-selftest``               a dump reader issuing every cycle is caught at
                                        every store
``check-wide-top-proof``                EQUIVALENT: the top outside the stores and slices
                                        against release 1.5 with the new ID, 838 points
``wide-top-proof-selftest``             NOT EQUIVALENT against release 1.5's own ID, at
                                        ``apb_prdata[2]``
======================================= ==================================================

2.2 Outline
-----------

Three outlines were laid out through global routing at commit 402e481,
each with the release's settings of that commit and its own core height.
The nets across each macro's span count the nets with pins on both sides
of it at detailed placement. The gcell edges are those over the held-back
capacity, at the first global route and after the repair that follows.

============ ======== ========= ================= ===================== =============== ============
Candidate    Core     Die       Nets across       Gcell edges over the  Setup slack,    Strip rows
             height   (um2)     spans 0, 1, 2     held-back capacity    SS, placed and  filled
             (um)                                                       routed globally
============ ======== ========= ================= ===================== =============== ============
A, least     131.49   41,354    286, 412, 258     1,559, then 1,300     +68.7, +53.1 ps 44.2 %
B, 8 rows    133.65   42,022    261, 348, 226     125, then 168         +72.7, +55.8 ps 39.8 %
C, 16 rows   135.81   42,690    236, 336, 227     0, then 1             +47.1, +15.5 ps 35.9 %
============ ======== ========= ================= ===================== =============== ============

Release 1.4's top ended its global routes with 1 edge over the held-back
capacity. Only C matched it, and it was taken. The congestion of A and B
lies along the second macro's west edge and in the margins above and
below it, where M6 over the macro and M2 and M4 in the margins are the
only east-west tracks (design review, DR-53). The west edge took its 158
pins in every candidate, in 22 um of edge in A and 26.5 um in C, three
M4 tracks apiece or more.

2.3 Clock tree
--------------

The plans of the Rajkot-PAC specification, section 17.4, were laid out on
the chosen outline. The domain is the tree stage's span of the top's sinks and of each slice
counted at its pin plus its mean inner latency, and the estimate the
tree stage's derated flat skew.

====== ========================================= ================ ================= ==========
Plan   Tree                                      Slice pins, SS   Domain, SS        Estimate
====== ========================================= ================ ================= ==========
1      pins balanced, no aim; window 310-350 ps  123.8 to 124.6   319.6 to 346.5    91.9 ps
2      pins hung at the top's mean less 222.3 ps 137.5 to 139.3   249.3 to 360.3    172.9 ps
3      pins balanced, no aim; window 280-340 ps  95.2 to 96.1     290.3 to 318.4    89.0 ps
====== ========================================= ================ ================= ==========

In plan 1 the window put two pads at the root, which delayed both ends.
In plan 2 the tree builder, without the slices, built a top tree of
about 240 ps, so the pins were aimed at 13.6 ps and ended up to 118 ps
off. Plan 3 is the release's. The first layout of plan 1, before the
scan stitching was mended, read 79.7 ps with pins at 107.8 to 109.6 ps;
the stitching's new order moved the placement, and with it the tree.

2.4 Layout and sign-off
-----------------------

The placed and routed top are drawn in ``doc/images/pac_top_wide_placed.png``
and ``doc/images/pac_top_wide_routed.png``, made by ``make pictures`` from
the development build.

The routed top of plan 3 (commit 3f67d2b) reads, in its own ECO stage on
sign-off's extraction, setup +35.4 ps, hold +20.4 ps at SS and +7.4 ps
at FF, with 0 router violations and 0 antenna violations, 3,137 hold
buffers (193.9 um2, 7.0 % of the cell area) and 589 SLVT cells of
18,587 (3.2 %). Every floorplan target and every spare target is met
(629 spares, 67 flops in the scan chains).

``signoff run signoff/pac_top_wide.toml --record`` passed::

  figures: bench_cycles_per_kchip=2250 bench_dropped_bins=0 synth_cells=11032 die_area_um2=42691
  core_area_um2=8296 cell_area_um2=2728.2 wire_length_um=1.2038e+05 power_mw=88.255 period_ns=0.8903
  setup_slack_ns=0.048976 hold_slack_ns=0.007349 timed_endpoints=18628 exceptions=18
  excepted_endpoints=940 max_delays_ns=0.89 logic_power_mw=3.3384
  SIGNOFF PASS pac_top_wide: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The mutant check passed with 30 of 30 mutants and 18 of 20 control
mutants caught in a draw of the helper's run, and in the sign-off run
with the two control survivors of every earlier top, 91 and 99, both in
the slice. No mutant of the store survived either draw. A first run of
the same level (before the stitching was mended) failed ``structure``
(two scan output nets named as their ports) and ``crossings`` (chain 8
ending on a synchronizer's first stage), which the stitching now avoids.

The flat check on the two sign-off runs (``make check-flat`` with the
wide settings) reads:

============================================== ================ ================
Figure                                         SS               FF
============================================== ================ ================
slice clock pins, early to late                91.2 to 108.1 ps 54.5 to 68.0 ps
slice clock pins' mid-points                   98.8 to 100.1 ps 58.7 to 63.2 ps
spread of the mid-points                       1.3 ps           4.5 ps
top's own sinks, early to late                 272.8 to 343.8   159.2 to 201.8
slice sinks, early to late                     274.1 to 353.6   160.7 to 211.0
derated skew of the domain (limit 100 ps)      80.8 ps          51.8 ps
longest insertion (limit 595 ps)               353.6 ps         211.0 ps
hold on the slice crossings, least             82.8 ps          28.3 ps
flat worst setup, worst hold                   +18.5, +20.4 ps  +233.9, +7.4 ps
============================================== ================ ================

Release 1.4's tree read a skew of 97.0 ps at SS with the mid-points
18.2 ps apart. The goals of at most 5 ps between mid-points at SS and
90 ps of skew are met.

The logic power foretold after the tree (``make power-estimate-wide``)
was 3.344 mW on the tree's placement, scaled by release 1.5's sign-off
over the same estimate on its own tree (3.779 / 3.815) to 3.31 mW, and
the goal was set at 3.4 mW. Sign-off read 3.338 mW, against release
1.4's 3.779 mW: one write a beat, no port data register and shorter
wires. The chip's logic power is 4 x 3.110 + 3.338 = 15.78 mW against
19.8 mW (``make check-chip-power-wide``).

3 R33: one clean make signoff
=============================

One ``make signoff`` from a clean checkout of commit 8e3c4a2 and an
empty build tree (run R33, 3 hours 0 minutes 19 seconds) built every
level of releases 1.0 to 1.6, ran the two slices' sign-offs side by side
and then the eight tops' five at a time, releases 1.6, 1.5 and 1.4 first,
and then the project's own steps. It ended with the lines below (each
step's own lines shortened).

::

  pac_slice_lp: SIGNOFF PASS pac_slice_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  pac_slice: SIGNOFF PASS pac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  pac_top_wide: SIGNOFF PASS pac_top_wide: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  pac_top_lp_metal: SIGNOFF PASS pac_top_lp_metal: 31 passed; not applicable: antenna, rebuilt, faults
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
  own-checks-lp-metal: 4 passed, 0 failed
  own-checks-wide: 4 passed, 0 failed
  check_spares: all targets met
  check_spares: all targets met
  check_spares: all targets met
  store: PASS, 6 properties and 4 lemmas proved by k-induction in 1 s
  store selftest: PASS, the proof fails on cfar_data at step 6 with the halves swapped
  selftest: the wide top proof fails on release 1.5's ID: equivalence: exit 1, no proof
  STORE PASS 2255 window reads, 2860 CFAR reads, 0 errors
  store window selftest: the arbiter mutant fails 1056 checks, ...
  store window selftest: the half mutant fails 5115 checks, ...
  dump spacing: 12 runs pass, no store took beats on two consecutive edges
  dump spacing selftest: first: SPACING: ... dump_valid high on two consecutive edges, beat 2; the bench alone: BENCH PASS
  clear case: release 1.4's RTL fails 3 sequences, ...
  clear case: the change's RTL passes: ... 0 of 90 brought back a cleared flag ...
  first-seq mutant: release 1.4's RTL passes: FIRST_SEQ 15 read after dwell 16;FIRST_SEQ 20 read after dwell 21
  first-seq mutant: the mutant fails: ERROR 57947.1 ns: FIRST_SEQ: ...
  clear sweep: 24192 combinations, 0 failures, worst settle 6 pclk
  clear sweep reset: 10080 combinations, 0 failures, worst settle 2 pclk
  clear sweep jitter: 96768 combinations, 0 failures, worst settle 8 pclk, ...
  clear sweep jitter reset: 40320 combinations, 0 failures, worst settle 3 pclk
  clear sweep: 24192 combinations, 160 failures, worst settle 6 pclk
  clear sweep reset: 10080 combinations, 240 failures, worst settle 2 pclk
  clear sweep jitter: 96768 combinations, 833 failures, ...
  clear sweep jitter reset: 40320 combinations, 1169 failures, worst settle 3 pclk
  selftest: behind fails: plan: signal keep_old on net _07163_ lies behind a redriven net
  selftest: the release 1.5 RTL proof fails with _12983_ an OR2: equivalence: exit 1, no proof
  chip power: slice 3.110 mW (PASS), top 3.779 mW (PASS), chip 4 x 3.110 + 3.779 = 16.217 mW, limit 19.80 mW
  chip power: slice 3.110 mW (PASS), top 3.779 mW (PASS), chip 4 x 3.110 + 3.779 = 16.217 mW, limit 19.80 mW
  chip power: slice 3.110 mW (PASS), top 3.338 mW (PASS), chip 4 x 3.110 + 3.338 = 15.776 mW, limit 19.80 mW
  selftest: chip power fails on release 1.3: chip power: FAIL, 23.266 mW over 19.80 mW
  34 passed, 0 failed

The proofs of the top outside the store, of release 1.5's netlist
against its RTL and of both power patches ended EQUIVALENT. The second
group of sweep lines is release 1.4's RTL. The chip lines are releases
1.4, 1.5 and 1.6. Every routed DEF and GDS of R33 equals the development
build's, and those of releases 1.0 to 1.5 equal run R30's, so the
changed scan stitching and the shared scripts leave the earlier levels
as they were. The new level's sign-off compared its figures with R32's
rows (``record``, 18 of 18) and they are equal.

``signoff run signoff/pac_top_wide.toml --release`` then ran on R33's
build tree into a folder of its own, beside the second group of tops,
and ended with ``SIGNOFF PASS pac_top_wide: 30 passed; not applicable:
frozen, antenna, rebuilt, faults`` in 70 minutes. Its ``rtl`` check rests
3 of 13,608 compare points on random cycles (``u_apb_regs.apb_pslverr``,
``u_front_end.beat_energy[19]`` and ``[7]``), the same two kinds as every
top's. ``make check-wide-rtl-proof``, added after R33 started, proves the
new top's synthesized netlist equal to its RTL with every point decided,
and ``wide-rtl-proof-selftest`` fails against the RTL with release 1.5's
ID; both ran on R33's tree (its checkout brought to commit be2b08c,
which adds them), and so did ``make wide-floorplan-selftest``, which
fails with 2 targets missed on a settings copy that names the 256x32.
``make signoff`` runs both proofs from commit be2b08c on.

``make handoff`` then ran on R33's build tree in 5 minutes 6 seconds and
wrote the views of the ten levels (the new top's GDS, LEF, Liberty at
three corners, netlists, SPEF and SDC) and the spare maps, release 1.6's
with 629 spares, all free.

The own checks of the new top on R33's tree read its hold buffers at
3,137 cells, 193.9 um2, 7.11 % of its 2,728.2 um2 of cells, SLVT at 2.6 %
of its cells and 3.9 % of the chip's 109,409, and the same flat figures
as R32's.
