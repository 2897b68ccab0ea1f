.. ========================================================================
.. r36_copy_race.rst
.. Patched copies remade under a running sign-off
.. ========================================================================

=====================================================================
R36 and R37: patched copies
=====================================================================

R36 is a set of runs on commit 9869f56, whose ``make signoff`` was seen
elsewhere to fail the top's sign-off on nine checks (design, bench,
coverage, power, gatesim, parasitics, slack, clocks and electrical), each
unable to read ``build/pac_top_wide/src/design.json``. R37 is one whole
``make signoff`` from a clean checkout of commit 14b654c, which makes
and stamps the patched copies as the Rajkot-PAC own checks, section 10,
describe.

1 R36: the runs on 9869f56
==========================

Each run below was made on this machine in a clean clone of 9869f56 with
an empty build tree, or on the build tree of the first.

* ``make signoff``: 48 min 24 s; SIGNOFF PASS ``pac_slice_lp`` (29) and
  ``pac_top_wide`` (30); "21 passed, 1 failed", the failed step
  ``check-chip-power-wide`` as in R35.
* ``make -j8 signoff``: 41 min 2 s; the same verdicts and steps.
* The top's sign-off with ``build/pac_top_wide/src`` moved away: every
  check but lock fails, each on "design: there is no file
  build/pac_top_wide/src/design.json".
* The same with the folder back after 8 s: the same.
* The top's sign-off with the whole top build moved away: 15 checks fail
  on the missing ``design.json``, 11 on the DEF, 2 on the netlist.
* The top's sign-off started 0.6 s before the copy was remade as 9869f56
  made it: design, bench, coverage, mutants, power, gatesim and ir fail,
  four on the copy's memory model missing, three on a file that was
  missing as sign-off read it; the run was stopped after these.

So the failure was not seen here on its own, and a copy remade while a
sign-off starts gives failures of the kind seen elsewhere. The way
9869f56 made a copy left its files missing while it was made: the
folder was removed, then the sources were copied and patched in place,
and ``make src-copy-selftest`` finds ``design.json`` missing at about
one look in seven while a copy is made that way. A copy was remade
whenever its content stamp changed, and the stamp listed every file
under the source folders, so byte code or a pytest cache written beside
the sources changed it: the landing checks' model tests do so, while
three other steps run beside them. A second run in the same checkout, or
``.ci/run`` there, which links ``build/`` to a new tree, also remade the
copies under a running one. ``make signoff`` started each level's
sign-off whether or not its inputs had been built.

2 The change
============

Commits c356aa0 and 14b654c:

* The copies and their stamps take the listing of
  ``flow/floor_files.py``, without caches and byte code. The copies of
  ``pac_slice_lp``, ``pac_top_wide`` and release 1.6's old copy made so
  equal those of R36's first run file for file, so synthesis and layout
  are unchanged.
* A copy is made beside its folder and exchanged with the old one in one
  step.
* ``make signoff``, ``make ci`` and ``.ci/run`` hold the checkout while
  they run; a second one waits.
* Each level's sign-off step makes its inputs first.
* The landing checks' model tests write no byte code or cache.
* ``make check-src-copy`` and ``make src-copy-selftest`` (own checks,
  section 10) run in ``make signoff`` and in the landing checks.

3 R37: the clean run
====================

One ``make signoff`` from a clean clone of 14b654c and an empty build
tree, on this machine, took 46 min 1 s. It gave SIGNOFF PASS
``pac_slice_lp`` (29 checks) and SIGNOFF PASS ``pac_top_wide`` (30
checks), and ended "23 passed, 1 failed": the failed step is
``check-chip-power-wide``, 4 x 10.061 + 4.018 = 44.262 mW against
43.20 mW, as in R35. ``check-src-copy`` passed (52 sources listed with or
without 6 caches, ``design.json`` in place at every look while the top's
copy was remade), and ``src-copy-selftest`` passed (the old way of
making the copy left ``design.json`` missing at 53 of 489 looks; a
listing of every file differed by 5). Every figure of both levels that
``runs/signoff.csv`` records equals R35's to its last printed digit, and
the flat summary gives the same worst slacks (setup +18.5 ps at SS, hold
+6.7 ps at FF). The checkout held no file after the run that it did not
hold before.

The landing checks (``.ci/run`` with an empty home folder, new build
tree) passed on 14b654c in 16 min 56 s, 7 passed and 0 failed, run side
by side with R37 in another clone; they left no byte code or cache in
the checkout. ``make handoff`` then wrote both levels' views and the
top's spare map (629 spares, all free) on R37's tree in 1 min 34 s, and
``signoff run signoff/pac_top_wide.toml --release`` passed there (30
checks, 23 min 39 s; mutant survivors 91 and 99, control, in the slice,
as before).
