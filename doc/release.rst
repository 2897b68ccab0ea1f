.. ========================================================================
.. release.rst
.. Release notes of Rajkot-PAC 1.0 to 1.5
.. ========================================================================

========================
Rajkot-PAC release notes
========================

1 Release 1.0
=============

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

5 Release 1.1
=============

Release 1.1 adds the CFAR noise floor: the register NOISE_FLOOR at 0x030,
staged and committed with the set, and the detection rule
16 x x[j] > SCALE x max(NOISE[j], FLOOR) (Rajkot-PAC interface datasheet,
sections 5.2 and 6.1). With FLOOR = 0 every result, flag, status and cycle
is that of release 1.0. The change was reviewed before it was built
(Rajkot-PAC design review, DR-20 to DR-23).

It is an ECO on release 1.0's routed top. The RTL, model and bench
changes are patches in ``eco/floor/``, which make applies to a copy, and
``eco/floor/floor.tcl`` patches the routed database with the changed
registers' cones from the copy's synthesis (Rajkot-PAC run log, records
R16 to R18). The slice is not rebuilt: the patched top places release
1.0's slice GDS, LEF and Liberty. Its sign-off configuration is
``signoff/pac_top_floor.toml``, with the top's locked limits, a
``[frozen]`` table that keeps ports, pins, pin order, outline, placement,
logic and clock tree against release 1.0's routed DEF, and goals of its
own for the cells moved, added and removed.

Release 1.1 is the layout of commit ead7c8f. One ``make signoff`` from a
clean checkout of that commit (run R18, 49 minutes 57 seconds on a
machine shared with a trial of the landing checks) built release 1.0 of
both levels and then the ECO, and ended as follows:

::

  SIGNOFF PASS pac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own-checks: 4 passed, 0 failed
  SIGNOFF PASS pac_top_floor: 31 passed; not applicable: antenna, rebuilt, faults
  own-checks-floor: 4 passed, 0 failed
  5 passed, 0 failed

Run R17 of commit 32682d2, whose bench lacked one check of the ``resets``
run, had ended the same way with the same layouts. The DEFs of the slice
and of release 1.0's top equal R15's byte for byte, and the patched top's
DEF equals that of R16 and R17.
``signoff run signoff/pac_top_floor.toml --release`` then ran on R18's
build tree, into a folder of its own, and ended with ``SIGNOFF PASS
pac_top_floor: 31 passed; not applicable: antenna, rebuilt, faults``, as
it had on R17's. Nothing stands in the pending list.

``make handoff`` ran on R17's build tree in 54 s and wrote the views
of the three levels. The patched top's GDS holds ``pac_top`` as its one
top cell with the four slices in place, and its views carry the level
name ``pac_top_floor``.

The figures of release 1.1's top are given below against release 1.0.
Figures that involve an SRAM are estimates.

=================================== ==================== ====================
Figure                              Release 1.0          Release 1.1
=================================== ==================== ====================
Setup slack, SS                     +56.9 ps             +26.5 ps
Hold slack, SS / FF                 +24.2 / +7.5 ps      +24.2 / +8.6 ps
Flat setup, SS                      +21.0 ps             +19.7 ps
Flat skew, SS / FF                  84.2 / 53.6 ps       84.8 / 56.5 ps
Flat insertion, SS / FF             352.4 / 215.1 ps     352.9 / 217.9 ps
Slice crossings, least hold SS / FF 84.1 / 38.1 ps       83.5 / 37.8 ps
Static IR drop                      1.25 %               1.25 %
Power on the workload               95.5 mW              95.6 mW
Top cells placed                    15,644               16,522
Cells moved, removed, added         --                   0, 178, 1,056
Line and branch coverage            100 %, 99.7 %        100 %, 99.7 %
Mutants caught, all / control       100 % / 90 %         100 % / 90 %
=================================== ==================== ====================

The following stay open or are stated for release 1.1.

* The worst path of the top is now the CFAR's noise stage, from the copy
  of FLOOR x 2W through the compare into ``noise`` (+19.7 ps in the flat
  check), where release 1.0 had +56.9 ps at the top.
* The bench's runs take about 55 s together, over the 40 s that sign-off
  asks for to keep gate-level and mutant runs short. The landing checks (``.ci/run`` with
  an empty home folder) passed on commit ead7c8f in 20 minutes 24
  seconds on an otherwise idle machine, with 7 passed and 0 failed,
  which is at their aim of 20 minutes.
* Sign-off's draw of mutants holds none in the changed logic. Two more
  draws were run for review: one survivor was observable and now fails
  the ``resets`` run, and the others are argued equivalent in the patched
  copy's testbench notes, section 4. The same two mutants of the top's
  own draw survive as at release 1.0.
* The patch script proves each reuse of an old net only where the net and
  its match have at most 16 sources, and copies the gates otherwise. The
  equivalence proof of the whole patched top stands behind the result.
* The open items of release 1.0 (section 4) hold for release 1.1 as well.

6 Release 1.2
=============

Release 1.2 is the compact top, ``pac_top_compact``: release 1.1's
function, the patched copy that make builds from ``eco/floor/``,
synthesized and laid out in full on a die of 309.42 x 154.17 um
(47,703 um2). That is 20 % under release 1.0's 59,429 um2, against the
goal of at most 51,000 um2 in its sign-off configuration. It places
release 1.0's slice, whose GDS, LEF and Liberty are not rebuilt, and
keeps every target of the specification. Its outline is derived in the
Rajkot-PAC specification, section 10.6, and was chosen among three
candidates laid out through global routing (Rajkot-PAC run log,
record R19). The design review of the outline found DR-24 to DR-26,
each fixed in the layout and closed by the compact top's sign-off and
flat check.

Releases 1.0 and 1.1 are built and signed off by the same command as
before, and their layouts are unchanged byte for byte. One
``make signoff`` from a clean checkout of commit 83ab359 and an empty
build tree (run R21, 46 minutes 47 seconds) ended with the lines below.

::

  SIGNOFF PASS pac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own-checks: 4 passed, 0 failed
  SIGNOFF PASS pac_top_floor: 31 passed; not applicable: antenna, rebuilt, faults
  own-checks-floor: 4 passed, 0 failed
  SIGNOFF PASS pac_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own-checks-compact: 4 passed, 0 failed
  7 passed, 0 failed

``signoff run signoff/pac_top_compact.toml --release`` then ran on R21's
build tree, into a folder of its own, and ended with
``SIGNOFF PASS pac_top_compact: 30 passed; not applicable: frozen,
antenna, rebuilt, faults``.
Nothing stands in the pending list. ``make handoff`` then ran on R21's
build tree in 66 s and wrote the views of the four levels. The compact
top's GDS holds ``pac_top`` as its one top cell with the four slices in
place, and its views carry the level name ``pac_top_compact``.

The landing checks (``.ci/run`` with an empty home folder and an empty
build tree) passed on commit 8dd9d57, whose layout and sign-off inputs are those of
83ab359, in 16 minutes 55 seconds, with 9 passed and 0 failed. Only the
floorplan check and its cases on bad inputs changed between the two
commits, and make signoff reads neither. They now also place the compact
top, run its floorplan check, see that check fail on its bad inputs,
and run its early sign-off check.

The compact top's figures against releases 1.0 and 1.1 are given in
record R19, section 4, and its clock-latency budget per slice in the
Rajkot-PAC integration notes, section 2.1.

The following stay open or are stated for release 1.2.

* The compact top's global routing ends with 365 gcell edges over the
  capacity that the router holds back, by 382 tracks, each with free
  tracks. They lie over the first profile macro, where 24 nets from the
  read logic that the four profile stores share cross it on M6.
  Detailed routing ends with no violation.
* The profile macros were not turned, which could make the strip about
  20 um lower. A turned macro's M4 pins and supply connection were not
  shown to work, and no run was made with them.
* Each slice clock pin of the compact top carries a pad buffer, which
  brings its sinks into the window with the top's own (design review
  finding DR-24).
* The open items of releases 1.0 and 1.1 (sections 4 and 5) hold for
  release 1.2 as well.

7 Release 1.3
=============

Release 1.3 prepares the block for fixes in metal alone and makes one.
Its base, ``pac_top_spare``, is release 1.2's compact top laid out again
in full by the flow on the same outline, pins, slice row, grid and clock
tree plan, with release 1.1's function and release 1.0's slice, and with
629 spare cells in 29 clusters designed in (Rajkot-PAC specification,
section 10.7). Its change, ``pac_top_metal``, mends erratum 1 on the
base's routed layout with 42 of those spares and new wiring on M1 to M7
alone (specification, section 14): the sticky flag ``STATUS.DETECTED``
(bit 22) and ID 0x5041_4302. The design review of the plan and the change
found DR-27 to DR-36.

The following errata are stated for release 1.3.

* Erratum 1 (releases 1.0 to 1.2): a detection in a result that the full
  queue discards is lost without a trace. Mended by release 1.3's change.
* Erratum 2 (releases 1.0 to 1.3): two writes of CLEAR in consecutive APB
  transfers can make the flags that the first cleared read 1 again for 3
  ``pclk`` cycles. Not mended; software leaves an idle cycle or another
  access between two writes of CLEAR (Rajkot-PAC interface datasheet,
  section 8).

Releases 1.0 to 1.2 are built and signed off by the same command as
before, and their layouts are unchanged byte for byte. Once every level
is built, the slice's sign-off runs alone, since each top's check of its
levels needs the slice's passing run, and then the five tops' run side
by side, each with its own folder and three cores.

One ``make signoff`` from a clean checkout of commit a088526 and an
empty build tree (run R24, 1 hour 12 minutes 56 seconds) ended with the
lines below.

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

Every routed DEF and GDS of R24 equals the development build's, and the
DEFs of releases 1.0 to 1.2 equal those of run R21. The figures of each
sign-off equal those of a run of the same level made by a command of
its own (record R22, section 6).

``signoff run signoff/pac_top_metal.toml --release`` then ran on R24's
build tree, into a folder of its own, and ended with ``SIGNOFF PASS
pac_top_metal: 31 passed; not applicable: antenna, rebuilt, faults``,
its ``frozen`` check with no cell added, removed, moved or resized, M8
and M9 unchanged and 105 nets rerouted. Nothing stands in the pending
list. ``make handoff`` then ran on R24's build tree in 1 minute 51
seconds and wrote the views of the six levels and the spare maps of the
base and the change.

The landing checks (``.ci/run`` with an empty home folder and an empty
build tree) passed on commit acf16b5, whose flow and sign-off inputs are
those of a088526, in 21 minutes 17 seconds, with 11 passed and 0 failed,
a little over their aim of 20 minutes. They now also place the spare
top, run the spare check and see it fail on its bad inputs, run the
change's model tests and design check, run the change's ``results`` run
on release 1.2's RTL, where it must fail, and on the change's, and run
the erratum 2 probe.

The base's figures against release 1.2, the spares that the change took,
its nets, its frozen figures and the slack of its new paths are given in
the Rajkot-PAC run log, record R22. The spare map and the procedure of a
metal-only fix are given in the Rajkot-PAC integration notes, section 8.

The following stay open or are stated for release 1.3.

* Erratum 2 above.
* The base's global routing ends with no gcell edge over the capacity
  that the router holds back. The clock-tree stage's estimate route,
  before the repair, leaves one, with free tracks, on the east edge of
  the first profile macro (x = 61.0 um, y = 39.9 um).
* The spare flops add 67 sinks to the trees, and the flat skew of the
  base is 90.2 ps at SS against release 1.2's 79.6 ps, 9.8 ps under the
  limit.
* The ID revision changes through spare multiplexers on the read data,
  not through a cell of its own for each bit, since synthesis folds the
  constant into the read logic. Another revision needs another pair of
  spare multiplexers from the register file's cluster or the grid.
* The bench's runs take 65 s on the change, over the 40 s that sign-off
  asks for to keep gate-level and mutant runs short, and the change's
  DETECTED and ID checks run inside the ``results`` run, since sign-off
  allows at most 12 runs.
* The open items of releases 1.0 to 1.2 (sections 4 to 6) hold for
  release 1.3 as well, but for release 1.2's 365 gcell edges over the
  held-back capacity, which the base brings down to none.

8 Release 1.4
=============

Release 1.4 is a low-power tape-out of the whole chip. Its slice,
``pac_slice_lp``, is release 1.0's slice laid out again in full on the
same outline, pins and pin order, and its top, ``pac_top_lp``, is release
1.3's spare top laid out again on the same outline, pins, slice row, grid
and spare plan, with release 1.3's change in RTL and every spare free.
The top places the new slice four times and counts each at that slice's
own run. The function is release 1.3's, and ID stays 0x5041_4302, since
the register map is release 1.3's (Rajkot-PAC interface datasheet,
section 9).

An analysis of release 1.3's sign-off power reports (Rajkot-PAC run log,
record R25) chose two measures: clock gates in front of registers that
load only under a condition, as patches beside the released RTL
(``eco/power/``), 28 gates in each slice over 472 registers and 30 at the
top over 1,051; and a clock tree that sizes its buffers by load. Each
patched netlist is proved equal to its released design register by
register, and the bench passes on both. The design review of the
analysis found DR-37 to DR-45 (Rajkot-PAC design review).

The chip's logic power on the workload is 4 x 3.110 + 3.779 = 16.22 mW
against release 1.3's 23.27 mW, 30.3 % less, where the target asks for
15 % (19.8 mW). Every target of release 1.3 holds at both levels. Each
measure's saving, as foretold after the clock tree and as signed off, is
given in record R26 (Rajkot-PAC run log), and each level's figures in the
Rajkot-PAC specification, section 15.

Releases 1.0 to 1.3 are built and signed off by the same command as
before, and their layouts are unchanged byte for byte. Once every level
is built, the two slices' sign-offs run side by side, since each top's
check of its levels needs its slice's passing run, and then the six
tops' five at a time, release 1.4's first, each with its own folder and
three cores. Then come the own checks of the six tops, the spare check
of release 1.4's top, the proofs of both power patches and the chip's
logic power.

One ``make signoff`` from a clean checkout of commit 37f204f and an
empty build tree (run R28, 2 hours 14 minutes 29 seconds) ended with the lines below.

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

Every routed DEF and GDS of R28 equals the development build's. ``signoff
run signoff/pac_top_lp.toml --release`` then ran on R28's build tree,
into a folder of its own, and ended with ``SIGNOFF PASS pac_top_lp: 30
passed; not applicable: frozen, antenna, rebuilt, faults``. Nothing
stands in the pending list. ``make handoff`` then ran on R28's build tree
in 3 minutes 51 seconds and wrote the views of the eight levels, the
spare maps of the three spare tops, and the power of both new levels by
class, unit, gate and tree (``LEVEL_power.txt``).

The landing checks (``.ci/run`` with an empty home folder and an empty
build tree) passed on commit 37f204f in 15 minutes 15 seconds, with 12
passed and 0 failed, while run R28 was building on the same machine, and
again on commit fe6c2f0, whose checks are the same, in 14 minutes 56
seconds on an idle machine.
They build what their steps need first and then run the steps four at a
time, and now also run the lock, design and bench checks of both new
levels and the proofs of both patches, with the slice's proof seen to
fail on a changed netlist.

The following stay open or are stated for release 1.4.

* Erratum 2 (releases 1.0 to 1.4), as in section 7.
* The flat skew over the whole domain is 97.0 ps at SS, 3 ps under the
  limit, since the slice's tree came 24 ps later with the gates and the
  smaller leaves (Rajkot-PAC specification, section 11.1).
* Mutant 11 of release 1.4's top survives the bench, which is locked for
  this release: bit 1 of the dwell's first sequence number held at 0 when
  a dwell starts without a waiting configuration set. It is not an
  equivalent mutant; a test that reads STATUS.FIRST_SEQ after such a
  dwell start would catch it. The mutant check passes at 96.7 % of all
  and 90 % of control mutants.
* Memory clock gating, downsizing and a threshold swap were not tried
  (DR-43 and record R25, section 6.3), nor was power measured over the
  beats alone, where the gates open more often (DR-39). The flow still
  prints a missed clock window without stopping, and counts a slice at
  the mean of its latency (DR-38).
* The bench's runs took 63 s on release 1.4's top in run R28, over the
  40 s that sign-off asks for.
* The open items of releases 1.0 to 1.3 (sections 4 to 7) hold for
  release 1.4 as well.

9 Release 1.5
=============

Release 1.5 mends erratum 2 in metal on release 1.4's routed top. Its
change, ``pac_top_lp_metal``, takes 27 of the top's spares, two
``pclk`` flops and 25 gates, and rewires 9 pins on M1 to M7 alone, with
no cell added, removed, moved or resized and M8 and M9 unchanged
(Rajkot-PAC specification, section 16). Two new ``pclk`` flags count the
clears since the last status capture, and a capture after two or more
of them is not taken for the flags. ID reads 0x5041_4303. It places
release 1.4's slice four times and counts each at that slice's own run.
The design review of the change found DR-46 to DR-51.

The errata of the block are listed below with the release that mends
each.

============ ===================== ======================================
Erratum      Present in            Mended in
============ ===================== ======================================
Erratum 1    releases 1.0 to 1.2   release 1.3's change (``pac_top_metal``)
Erratum 2    releases 1.0 to 1.4   release 1.5's change (``pac_top_lp_metal``)
Erratum 3    releases 1.0 to 1.6   release 1.6.1 (``pac_top_wide``)
============ ===================== ======================================

Erratum 2 is restated for releases 1.0 to 1.4: with a synchronizer that
resolves one cycle late it also shows with one idle ``pclk`` cycle
between the writes, so software on those releases leaves at least two
idle cycles, or another access, between two writes of CLEAR (Rajkot-PAC
interface datasheet, section 8). On every release ``clk`` must run while
CLEAR can be written.

The change's bench is the locked bench with the floor, metal and clear
bench patches. Its ``results`` run holds a CLEAR case of 90 sequences,
which fails 3 of them on release 1.4's RTL and none on the change's, and
its ``floor`` run reads FIRST_SEQ after dwell starts with no set waiting,
which passes on release 1.4's RTL and fails with its mutant 11. A sweep
of the status transfer alone runs 171,360 cases of clears, spacings,
phases, events, late synchronizers and resets, with no failure on the
change and 2,402 on release 1.4's RTL (record R29).

Releases 1.0 to 1.4 are built and signed off by the same command as
before, and their layouts are unchanged byte for byte. Once every level
is built, the two slices' sign-offs run side by side, then the seven
tops' five at a time, releases 1.5 and 1.4 first, each with its own
folder and three cores. Then come the own checks of the seven tops, the
spare checks of release 1.4's top and of the change, the change's cases
and sweep, the planner's check on a bad input, the proofs of both power
patches and the chip's logic power of releases 1.4 and 1.5.

One ``make signoff`` from a clean checkout of commit ba697a8 and an
empty build tree (run R30, 2 hours 49 minutes 20 seconds) ended with
the lines below.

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
  own-checks: 4 passed, 0 failed
  own-checks-floor: 4 passed, 0 failed
  own-checks-compact: 4 passed, 0 failed
  own-checks-spare: 4 passed, 0 failed
  own-checks-metal: 4 passed, 0 failed
  own-checks-lp: 4 passed, 0 failed
  own-checks-lp-metal: 4 passed, 0 failed
  check_spares: all targets met
  check_spares: all targets met
  clear case: release 1.4's RTL fails 3 sequences, first: ERROR 160287.1 ns: CLEAR: STATUS 0x00200600 ...
  clear case: the change's RTL passes: NOTE 204387.1 ns: clear sequences: 0 of 90 brought back a cleared flag ...
  first-seq mutant: release 1.4's RTL passes: FIRST_SEQ 15 read after dwell 16;FIRST_SEQ 20 read after dwell 21
  first-seq mutant: the mutant fails: ERROR 57947.1 ns: FIRST_SEQ: STATUS 0x0040060d after dwell 16 ...
  clear sweep: 24192 combinations, 0 failures, worst settle 6 pclk
  clear sweep reset: 10080 combinations, 0 failures, worst settle 2 pclk
  clear sweep jitter: 96768 combinations, 0 failures, worst settle 8 pclk, ...
  clear sweep jitter reset: 40320 combinations, 0 failures, worst settle 3 pclk
  clear sweep: 24192 combinations, 160 failures, worst settle 6 pclk
  clear sweep reset: 10080 combinations, 240 failures, worst settle 2 pclk
  clear sweep jitter: 96768 combinations, 833 failures, worst settle 8 pclk, ...
  clear sweep jitter reset: 40320 combinations, 1169 failures, worst settle 3 pclk
  selftest: behind fails: plan: signal keep_old on net _07163_ lies behind a redriven net
  chip power: slice 3.110 mW (PASS), top 3.779 mW (PASS), chip 4 x 3.110 + 3.779 = 16.217 mW, limit 19.80 mW
  chip power: PASS
  chip power: slice 3.110 mW (PASS), top 3.779 mW (PASS), chip 4 x 3.110 + 3.779 = 16.217 mW, limit 19.80 mW
  chip power: PASS
  selftest: chip power fails on release 1.3: chip power: FAIL, 23.266 mW over 19.80 mW
  21 passed, 0 failed

The two proofs of the power patches ended EQUIVALENT, and the first
chip line is release 1.4's, the second release 1.5's. The second group
of sweep lines is release 1.4's RTL. Every routed DEF and GDS of R30
equals the development build's, and those of releases 1.0 to 1.4 equal
run R28's. ``signoff run signoff/pac_top_lp_metal.toml --release`` then
ran on R30's build tree, into a folder of its own, and ended with
``SIGNOFF PASS pac_top_lp_metal: 31 passed; not applicable: antenna,
rebuilt, faults``, its ``frozen`` check with no cell added, removed,
moved or resized, M8 and M9 unchanged and 55 nets rerouted. Nothing
stands in the pending list. In that run the check of the final netlist
against the RTL (``rtl``) rested 7 of its 13,742 compare points on
20,000 random cycles and noted that the proof was not full. An earlier
edition of this note said that R30's own run of the level proved every
point. That was wrong: R30's own run rested the same 7 points, and so
did the runs of every top before it (section 9.1). ``make handoff`` then ran on
R30's build tree in 5 minutes 25 seconds and wrote the views of the nine
levels, the spare maps of both bases and both changes (release 1.5's
with 27 spares used and 602 free) and release 1.4's power tables.

The landing checks (``.ci/run`` with an empty home folder) now link
``build/`` to a new, empty folder outside the checkout on every run and
remove the one that the checkout's last run used. They passed on commit
26d75b2 in 16 minutes 46 seconds, with 13 passed and 0 failed, and add
the change's model tests and design check, its CLEAR case and FIRST_SEQ
check on both RTLs and the sweep on both. A trial on commit d5b76af
took 16 minutes 52 seconds while run R30 was starting.

The following stay open or are stated for release 1.5.

* The flat skew over the whole domain is 97.0 ps at SS, 3 ps under the
  limit, in release 1.4's tree, which a metal fix keeps. The four slice
  pins' mid-points lie 18 ps apart at SS, slice 3's the latest, so the
  next tree of the top should balance the slice pins to each other.
* The fix holds while ``clk`` runs whenever CLEAR can be written, and for
  a ``clk`` period of at most 5 ns (DR-47, DR-48). Both conditions were
  simulated by the review alone.
* The chip's CLEAR case judges STATUS after the last write of each
  sequence, so a flag brought back between two writes of a run and then
  emptied by the next is not seen there, and it uses REALIGN events
  only. It assumes a status transfer of 3 ``pclk`` cycles, which every
  capture of the RTL takes. The sweep of the status transfer covers
  these cases, on RTL with synchronizers modelled at 2 or 3 edges, not
  with metastability itself.
* The reset part of the sweep runs 8 of the 16 clock phases, runs of 2
  and 3 clears, pins held for the minimum length, and both resets at
  once rather than staggered.
* The bench's runs took 75 s on the change's top in run R30, over the
  40 s that sign-off asks for.
* DR-38 and DR-43, memory clock gating, downsizing and a threshold swap
  stay as in section 8, and the open items of releases 1.0 to 1.4 hold
  for release 1.5 as well.

9.1 The RTL check's undecided points
------------------------------------

``signoff run signoff/pac_top_lp_metal.toml --release`` ran once more on
R30's build tree (run R31), with the machine otherwise idle until the
``rtl`` check had ended, and passed with 31 checks in 29 minutes. Its
``rtl`` check again rested 7 of 13,742 compare points on 20,000 random
cycles, the same 7 as in R30's own run and in the first release run:

=================================== ==========================================
Compare point                       Logic behind it
=================================== ==========================================
``u_apb_regs.apb_pslverr``          the error of an APB access, with the
                                    value check of a write, which counts
                                    the ones of a mask word and compares
                                    field ranges
``u_front_end.beat_energy[7]`` to   sums of two squares of the 6-bit sample
``[10]``, ``[19]``, ``[21]``        parts, I0 squared plus Q0 squared and
                                    I1 squared plus Q1 squared
=================================== ==========================================

The check's SAT step stops each point at 3,000 conflicts, and the middle
bits of a sum of squares, which synthesis builds from partial products
and adders of its own, take more than that, as multipliers do; the ones
count behind the APB error is an adder tree of the same kind. The step
has no time limit, so the result does not depend on the machine's load:
the three runs left the same points. The tops of releases 1.0 to 1.4
left 3 to 6 points of the same two kinds in R30. The check passes with a note, as the
sign-off command intends for such logic.

The proof is made full in two steps. Sign-off's ``equiv`` check proves
the final netlist equal to the synthesized netlist with no undecided
point, and ``make check-clear-rtl-proof`` proves that synthesized
netlist equal to the RTL with the project's equivalence checker, every
output and macro pin compared, the 7 points among them. It is seen to
fail on a netlist with one gate of the energy logic changed
(``make clear-rtl-proof-selftest``). Both run in ``make signoff``.

10 Release 1.6
==============

Release 1.6 (``pac_top_wide``, ID 0x5041_4304) keeps release 1.5's
function and ports on other memories. Each profile store writes a dump
beat as one word of the kit's ``fakeram7_128x64``, which holds the
256x32's bits at half the height, and the top is laid out again on a
shorter die with a new clock tree (Rajkot-PAC specification, section 17).
It places release 1.4's slice four times and counts each at that slice's
own run. The design review of the release found DR-52 to DR-60.

Every port behaves as in release 1.5, with the same results in the same
order and the same registers. A profile read over APB beside a drain now
waits at most one write cycle in the core instead of the drain's end;
the other latencies are unchanged (Rajkot-PAC interface datasheet,
section 5.6). The top outside the store is proved equal to release 1.5's
RTL with the new ID, and the store is shown to keep every cell by an
unbounded property over a symbolic cell. The bench is the locked bench
with the floor, metal and clear bench patches and ``eco/wide/bench.patch``,
which adds the macro's model and expects the new ID; it also lists the
model in the bench's macro list, without which the design check fails.
The locked bench never lets a window read meet a dump write or a CFAR
read, so a directed simulation of the store covers those cycles and
fails on two bad arbiters (DR-55).

The die is 309.42 x 137.97 um, 42,691 um2, against the goal of 43,000
um2 and release 1.5's 47,703 um2, the one of three measured outlines
whose global routes ended as release 1.4's. The slice clock pins'
mid-points lie 1.3 ps apart at SS and 4.5 ps at FF, and the derated skew
over the whole domain is 80.8 ps at SS and 51.8 ps at FF, against
release 1.4's 97.0 ps and the goal of 90 ps. The logic of the top draws
3.34 mW on the workload (goal 3.4 mW, release 1.5 3.78 mW), and the
chip's logic 15.78 mW against 19.8 mW (record R32).

Releases 1.0 to 1.5 are built and signed off by the same command as
before, and their layouts are unchanged byte for byte. Once every level
is built, the two slices' sign-offs run side by side, then the eight
tops' five at a time, releases 1.6, 1.5 and 1.4 first, each with its own
folder and three cores. Then come the own checks of the eight tops, the
spare checks, the store's property, simulation and spacing checks, the
proof of release 1.6's top outside the store, the cases and sweep of
release 1.5, the RTL proofs, the proofs of both power patches and the
chip's logic power of releases 1.4, 1.5 and 1.6, each check with its run
on a bad input.

One ``make signoff`` from a clean checkout of commit 8e3c4a2 and an empty
build tree (run R33, 3 hours 0 minutes 19 seconds) gave SIGNOFF PASS for
``pac_slice`` (29 checks), ``pac_slice_lp`` (29), ``pac_top`` (30),
``pac_top_floor`` (31), ``pac_top_compact`` (30), ``pac_top_spare`` (30),
``pac_top_metal`` (31), ``pac_top_lp`` (30), ``pac_top_lp_metal`` (31)
and ``pac_top_wide`` (30), the own checks passed on the eight tops, and
the run ended with ``34 passed, 0 failed``; its lines stand in record
R33. Every routed DEF and GDS of R33 equals the development build's, and
those of releases 1.0 to 1.5 equal run R30's. ``signoff run
signoff/pac_top_wide.toml --release`` then passed on R33's build tree
(30 checks). The new top's RTL proof, which ``make signoff`` runs from
commit be2b08c on, passed on the same tree with its check on a bad
input, and nothing stands in the pending list. ``make handoff`` then
wrote the views of the ten levels and the spare maps on R33's tree in 5
minutes 6 seconds, release 1.6's map with 629 spares, all free. The
landing checks passed on commit 8e3c4a2 in 16 minutes 19 seconds and
on commit 5af6675 in 16 minutes 52 seconds (14 passed, 0 failed each),
with an empty home folder and a new empty build tree.

The following stay open or are stated for release 1.6.

* The bench's runs took 68 to 75 s on the new top, over the 40 s that
  sign-off asks for.
* The store drops a CFAR read that meets a dump write, as every
  release's store does. The specification's timing argument rules the
  case out, and the store's property assumes it, but nothing in the RTL
  checks it.
* The store's property takes the clock gates as enables of their
  registers, so their latch timing and scan mode lie outside it, and it
  does not cover ``drain_done`` and ``drain_overflow``.
* The bench patch changes only what the release needs, so the bench's
  own notes in the patched copy still give release 1.5's ID.
* The tree stage can hang the slice clock pins on the top's tree
  (``clock_tree(block_detach)``), as plan 2 of the specification's
  section 17.4 did; no release uses it.
* DR-38 and DR-43, memory clock gating, downsizing and a threshold swap
  stay as in section 8, and the open items of releases 1.0 to 1.5 hold
  for release 1.6 as well, but for the skew of section 9, which the new
  tree closes.


11 Release 1.6.1
================

Release 1.6.1 is release 1.6's top, ``pac_top_wide``, with erratum 3
mended (Rajkot-PAC interface datasheet, section 8; Rajkot-PAC
specification, section 18). It keeps the level's name, the ID
0x5041_4304, the function, ports, outline, pins, macros and tree plan,
and places release 1.4's slice four times as built. A transfer whose
setup phase is sampled at the first or second rising edge of ``pclk``
after ``presetn`` rises now gets the response of an ordinary access, an
access set up at the first edge after one wait state. The RTL adds
``eco/reset/rtl.patch`` to release 1.6's patches, and the top is laid
out again from synthesis, with its M8 straps every 10.8 um instead of
every 21.6 um.

Three checks are stricter than in release 1.6. The bench's ``resets``
run holds the first transfer after an APB reset (``eco/reset/bench.patch``):
a read of ID, refused writes of DWELL, MASK0 and CFAR and a legal write,
each after its own APB reset with its setup phase at the first to fourth
edge. It fails 21 checks on release 1.6's RTL and passes on the mended
one (``make check-apb-reset-case``). Both levels' power and drop are
taken over the workload's beats alone (``eco/activity/bench.patch``),
with each slice in the top at its power over the same beats, 26.1 mW
instead of 19.1 mW, which the denser M8 straps hold under the top's
share of the drop. The flat timing check judges setup and hold over the
whole design, in each region and on each crossing at both corners and
in both modes, and fails on a missing level figure, each limit with its
run on spoilt figures (``make flat-summary-selftest-wide``).

``make signoff``, ``make handoff`` and the landing checks now take the
delivered levels alone, ``pac_slice_lp`` and ``pac_top_wide``. The levels
of releases 1.0 to 1.6 keep their rules, configurations, patches and ECO
scripts in the tree, and commit 971f652's ``make signoff`` builds and
signs them off (run R33).

The development run R34 and the clean run R35 are recorded in
``runs/r34_apb_reset.rst``. One ``make signoff`` from a clean checkout
of commit 49db02b (run R35, 45 minutes 12 seconds) gave SIGNOFF PASS for
``pac_slice_lp`` (29 checks) and ``pac_top_wide`` (30) and ended with
``21 passed, 1 failed``, the failed step being the chip's logic power
over the beats. Its layouts equal R34's. ``make handoff`` wrote both
levels' views on R35's tree, and the landing checks passed on commit
87a5fbc in 18 minutes 52 seconds (7 passed, 0 failed). ``signoff run
signoff/pac_top_wide.toml --release`` passed on R35's tree (30 checks).
The figures below are R35's.

=================================== ==================== ====================
Figure                              Release 1.6 (R33)    Release 1.6.1 (R35)
=================================== ==================== ====================
Setup, SS, sign-off and flat        +49.0 / +18.5 ps     +42.3 / +18.5 ps
Hold, SS and FF                     +20.4 / +7.3 ps      +24.1 / +6.7 ps
Crossing hold, SS and FF, least     82.8 / 28.3 ps       68.8 / 30.6 ps
Insertion, SS and FF                353.6 / 211.0 ps     372.8 / 220.8 ps
Derated skew, SS and FF             80.8 / 51.8 ps       84.5 / 52.4 ps
Hold buffers, top                   7.1 %                8.1 %
SLVT, top (chip)                    2.6 % (3.9 %)        3.3 % (4.1 %)
Cells, synthesis and placed chip    11,032 / 109,409     11,281 / 110,073
Spares, all free                    629, 2.34 %          629, 2.31 %
Top logic power                     3.34 mW, whole run   4.02 mW, beats
Static drop, slice and top          0.27 / 1.16 %        0.31 / 1.05 %
=================================== ==================== ====================

Release 1.6's drops count the whole run and each slice at 19.1 mW,
release 1.6.1's the beats and each slice at 26.1 mW. The die, pins,
macros and spare plan are release 1.6's; the slice is unchanged.

The following stay open or are stated for release 1.6.1.

* The chip's logic draws 44.26 mW over the workload's beats, 13.0 %
  under release 1.3's 50.90 mW, against release 1.4's target of 15 %
  (43.2 mW). The check fails and stands in the project's list of open
  items. Over the whole workload release 1.4 met the target with 30.3 %,
  and release 1.4's own levels drew 12.4 % less over the beats (section
  8 and the Rajkot-PAC run log, record R29).
* Release 1.6.1 reads the same ID as release 1.6, so software cannot
  tell them apart by ID; where either may be present, the first setup
  phase after an APB reset comes at the third edge or later.
* The open items of section 10 hold for release 1.6.1, but for the
  skew: the tree of the new layout brings the slice pins' mid-points to
  within 6.6 ps of each other at SS instead of 1.3 ps, with a derated
  skew of 84.5 ps at SS against release 1.6's 80.8 ps and the goal of
  90 ps.
* A comment in ``rtl/top/pac_dwell_ctrl.sv`` still gives the CFAR's run
  as about 1,300 cycles; the specification (section 5.3) gives the bound.
