.. ========================================================================
.. release.rst
.. Release note of Rajkot-PAC 1.0
.. ========================================================================

===========================
Rajkot-PAC release note 1.0
===========================

1 Release
=========

Release 1.0 of Rajkot-PAC is the layout of commit 02f3caa. Both levels
were built on that commit's tree by one ``make signoff`` from a clean
checkout and an empty build tree (run R15), and both passed their whole
sign-off run. R15 repeated run R14 of commit fda64f8 after a change that
only shared three routines between the final and ECO stages, and its
layouts are equal to R14's byte for byte. The commits after 02f3caa
change only documents and records.

The runs that sign the release off are listed below.

=============== =================================== ============================
Run             What it ran                         Verdict
=============== =================================== ============================
R15 slice       ``signoff run signoff/pac_slice``   SIGNOFF PASS, 29 checks
R15 top         ``signoff run signoff/pac_top``     SIGNOFF PASS, 30 checks
R15 own checks  scan, reset, shares, flat timing    4 passed, 0 failed
R15 release     ``--release`` at both levels        SIGNOFF PASS at both levels
=============== =================================== ============================

The top's levels check passed on the slice's run of the same GDS and RTL.
Nothing stands in the pending list. The release runs were made on the
build tree of R15 after it, each into a folder of its own, and ended as
follows:

::

  SIGNOFF PASS pac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The landing checks (``make ci`` through ``.ci/run``, with an empty home
folder) passed on commit 7ee6f5c, whose build inputs are those of
02f3caa, in 15 minutes, with 6 passed and 0 failed.

2 Hand-off views
================

``make handoff``, run after ``make signoff`` on the same build tree,
writes the views of each level into ``build/handoff/LEVEL/`` with a
manifest of sizes and SHA-256 sums (Rajkot-PAC integration notes,
section 1.1). The views are the GDS (the top's with the four slices and
all 52 macros), the LEF abstract, Liberty at SS, TT and FF, the netlist
with and without physical cells, sign-off's SPEF at each corner, and the
SDC of each mode as written and resolved. The rule hands off parasitics
only from a passing sign-off run of the same DEF, and checks that the top's
GDS places the filled slice cell four times.

``make handoff`` ran on the build trees of runs R14 and R15 and passed its
checks: the top's GDS places ``pac_slice`` four times, as its netlist
does, both sign-off runs read the same DEF and said PASS, and every port
delay of the resolved constraints has a reference pin (280 in the slice,
398 in the top). The sizes of the main views of R15 are given below. The
manifests hold the SHA-256 of every file. The GDS and SPEF carry a date
and so differ between builds. The slice's LEF, Liberty and netlist from
runs R13 to R15 are equal byte for byte, and so are the top's from R14
and R15.

=========================== ============== ==============
View                        pac_slice      pac_top
=========================== ============== ==============
GDS                         31,266,076 B   94,647,536 B
LEF                         23,481 B       32,750 B
Liberty, SS                 397,709 B      540,203 B
Netlist without fill        2,995,326 B    1,844,288 B
SPEF, each corner           35,183,705 B   32,948,015 B
=========================== ============== ==============

3 Figures
=========

The main figures of run R15 are given below, equal to those of R14. Every figure that involves
an SRAM rests on the kit's abstract views, with typical timing only, and
is an estimate.

=================================== ==================== ====================
Figure                              pac_slice            pac_top or chip
=================================== ==================== ====================
Setup slack, SS                     +21.2 ps             +56.9 ps
Hold slack, FF                      +6.6 ps              +7.5 ps
Flat setup and hold, SS             +21.0 / +24.1 ps     whole chip
Flat skew, SS / FF                  --                   84.2 / 53.6 ps
Flat insertion, SS / FF             --                   352.4 / 215.1 ps
Static IR drop                      0.25 %               1.25 %
Power on the workload               20.3 mW              95.5 mW
Placed cells                        23,300               108,844 with slices
=================================== ==================== ====================

4 Open items
============

No item of the specification is open. The following are known and
stated.

* Five mutants survive the testbench. Each has been shown equivalent to
  the design by reasoning over its only reachable effects (Rajkot-PAC
  testbench notes, section 4).
* The slice's Liberty view is optimistic against flat timing at its
  crossings, by up to 22.6 ps of hold at SS and 13.8 ps at FF, because it
  holds the slice's inner delays without the 5% derate. A chip-level
  analysis with the view keeps that margin or times the slices flat
  (Rajkot-PAC integration notes, section 3).
* The top's timing model leaves out the exceptions that name an end
  point or a point passed through, so its arcs across them are
  pessimistic.
* The memory macros are the kit's abstract views. Their timing, power and
  IR-drop figures are estimates, and the macros are black boxes in DRC
  and LVS.
