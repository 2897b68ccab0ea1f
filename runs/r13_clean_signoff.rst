.. ========================================================================
.. r13_clean_signoff.rst
.. Whole make signoff runs from a clean checkout
.. ========================================================================

=================================================
R13 to R15: make signoff from a clean checkout
=================================================

Each run cloned the repository into a new folder, linked ``build/`` to an
empty folder, and ran ``make signoff`` once. That one command synthesized
both levels, took each through every layout stage and the ECO stage to
GDS, ran the whole sign-off of the slice and then of the top, and ran the
project's own checks on the result.

R13 ran on commit e0224a6 in 24 minutes 21 seconds. The slice gave
SIGNOFF PASS with 29 checks, and the own checks passed. The top failed one
check only:

::

  FAIL  record       16 of 17 items passed, 0 s
        fail setup_slack_ns: 0.056923, recorded as 0.014121 (within 0.0178)
  SIGNOFF FAIL pac_top (not signed off): 29 passed; failed: record

The recorded figures were those of the R8 layouts, whose padded clock
trunk had left the top 14.1 ps of setup slack. The rows of both levels in
``runs/signoff.csv`` were written again from R13's reports (commit
8093cb8). The ECO stage found nothing to repair at either level, and its
DEF equals that of the final stage.

A first attempt at R14 on commit c1d0f41 was stopped during the slice's
global routing, because the flat check of R13 had shown that on
sign-off's parasitics the slice's sinks lie 176 to 201 ps from its pin
(mean of the early and late arrival), below the window of 180 to 220 ps
that the flow had judged on its own estimates. The windows were moved to
175 to 215 ps and 290 to 330 ps, which hold the trees on both, and which
need no pad buffer in either tree (commit 3b7fc02).

R14 ran on commit fda64f8, with the testbench's new ``drops`` run and
status-age check, in 19 minutes 54 seconds. Its closing lines were:

::

  SIGNOFF PASS pac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  flat: PASS
  own-checks: 4 passed, 0 failed
  3 passed, 0 failed

The DEF of each level and the flat check's figures equal R13's, so the
clock windows moved nothing in the layouts. The main figures of both runs
are given below.

================================== =================== ===================
Figure                             R13                 R14
================================== =================== ===================
Commit                             e0224a6             fda64f8
Run time                           24 min 21 s         19 min 54 s
pac_slice verdict                  PASS, 29 checks     PASS, 29 checks
pac_top verdict                    FAIL (record)       PASS, 30 checks
Own checks                         4 passed            4 passed
Slice setup / hold, SS and FF      +21.2 / +6.6 ps     +21.2 / +6.6 ps
Top setup / hold, SS and FF        +56.9 / +7.5 ps     +56.9 / +7.5 ps
Flat skew, SS / FF                 84.2 / 53.6 ps      84.2 / 53.6 ps
Flat insertion, SS / FF            352.4 / 215.1 ps    352.4 / 215.1 ps
Mutants caught, slice all/control  86.7 % / 90 %       96.7 % / 90 %
Mutants caught, top all/control    100 % / 85 %        100 % / 90 %
Static IR drop, slice / top        0.25 % / 1.25 %     0.25 % / 1.25 %
================================== =================== ===================

``make handoff`` then ran on R14's build tree in 20 s and wrote the views
of both levels.

R15 ran on commit 02f3caa, after the final and ECO stages had been given
shared procedures for their router-violation count, hold-buffer share
and clock-latency file. It took 21 minutes 56 seconds and ended with the
same lines as R14. The DEF of each level, the flat check's figures and
every sign-off figure but the simulation time equal R14's. ``make
handoff`` on its build tree passed, and the release runs (``--release``)
of both levels followed on the same tree (Rajkot-PAC release note,
section 1). R15 is the run that signs off release 1.0.
