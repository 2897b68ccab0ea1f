.. ========================================================================
.. r8_signoff.rst
.. Whole sign-off runs of both levels and the own checks
.. ========================================================================

=============================================
R7 and R8: own checks and whole sign-off runs
=============================================

R7 ran the project's own checks on the first routed layouts of both
levels (commit d6ea904). Scan shift, four-state reset, area shares and
the hold of every slice-to-top crossing passed. The flat skew at SS was
106.3 ps against 100 ps.

R8 is the first whole sign-off run of each level, on the layouts of
commit bce0994. Before it, the memory clock buffers of each lane had been
moved 5 um back from the macro's pin edge, which took the slice's static
drop from 0.88 % to 0.29 %, and the testbench had stopped judging result
words that a netlist shows before its first reset.

The verdicts and main figures are given below.

================== ========================== ============================
Figure             pac_slice                  pac_top
================== ========================== ============================
Verdict            SIGNOFF PASS, 27 passed    FAIL, 26 passed
Failed checks      none                       structure, crossings,
                                              levels, record
Setup slack, SS    +31.5 ps                   +14.1 ps
Hold slack, FF     +6.8 ps                    +6.6 ps
Synthesized cells  17,334                     10,958 (slices aside)
Placed cells       --                         15,702
Power, workload    20.3 mW (16.0 mW macros)   14.2 mW (8.5 mW macros)
Line, branch cover 100 %, 98.0 %              100 %, 99.7 %
Run time           about 25 minutes           30 minutes
================== ========================== ============================

The slice's report ended as follows (check, verdict, items, time):

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 17 s
  PASS  size         2 of 2 items passed, 29 s
  PASS  grid         7 of 7 items passed, 31 s
  PASS  structure    6 of 6 items passed, 31 s
  PASS  design       14 of 14 items passed, 50 s
  PASS  lvs          7 of 7 items passed, 87 s
  PASS  equiv        6 of 6 items passed, 112 s
  PASS  crossings    2 of 2 items passed, 114 s
  PASS  rtl          6 of 6 items passed, 125 s
  PASS  macros       7 of 7 items passed, 133 s
  PASS  electrical   13 of 13 items passed, 197 s
  PASS  parasitics   3 of 3 items passed, 197 s
  PASS  corners      11 of 11 items passed, 198 s
  PASS  slack        36 of 36 items passed, 198 s
  PASS  exceptions   3 of 3 items passed, 306 s
  PASS  constrained  19 of 19 items passed, 306 s
  PASS  clocks       10 of 10 items passed, 306 s
  PASS  sdc          20 of 20 items passed, 306 s
  PASS  routing      6 of 6 items passed, 308 s
  PASS  coverage     3 of 3 items passed, 352 s
  PASS  bench        12 of 12 items passed, 619 s
  PASS  power        3 of 3 items passed, 718 s
  PASS  ir           2 of 2 items passed, 795 s
  PASS  drc          3 of 3 items passed, 919 s
  PASS  gatesim      18 of 18 items passed, 953 s
  PASS  mutants      2 of 2 items passed, 1069 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pac_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top's failures were these lines of the report:

::

  FAIL  structure  fail unread_input: 6 unread inputs not listed under
        [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1],
        apb_pprot[0], apb_pprot[1], apb_pprot[2] and 1 more
  FAIL  crossings  fail other/rst_n: rst_n, presetn: matches no crossing
        that an earlier entry has not taken
  FAIL  levels     fail pac_slice: no run of its own has judged this GDS
  ERROR record     runs/signoff.csv has no row for pac_top

The register file ignores the byte address bits, the protection type and
bit 31 of the write data by design, so those inputs were listed with
their reason, and the shift-mode reset entry that no crossing took was
removed. Both checks then passed on the same layout (``--only
structure,crossings``). The levels check had run before the slice's own
run passed on the same GDS. The slice's run was recorded
(``runs/signoff.csv``), the top's was not.

The top's power of 14.2 mW left out the slices, whose Liberty views carry
no power. The top's configuration now adds each slice at the 20.4 mW that
its own run measured, so the top's share of the static drop carries the
slices' current (record R9).

The own checks on the R8 layouts passed scan shift, four-state reset and
area shares (slice utilization 56.0 % at synthesis, hold buffers 5.5 %
of the cell area at both levels, SLVT 4.5 % and 2.8 %) and the hold of
every slice-to-top crossing. The flat skew at SS was 105.7 ps against
100 ps (103.8 ps over the flops alone), and 66.7 ps at FF. The check
reads the router's extraction rather than sign-off's parasitics, and
adding sign-off's per-level latencies gives about 79 ps, so the figure
stays open until it is measured on sign-off's parasitics.
