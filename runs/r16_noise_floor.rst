.. ========================================================================
.. r16_noise_floor.rst
.. Release 1.1, the CFAR noise floor, as an ECO on the routed top
.. ========================================================================

===============================================
R16 to R18: the noise floor as an ECO
===============================================

Release 1.1 adds the register NOISE_FLOOR and the detection rule
16 x x[j] > SCALE x max(NOISE[j], FLOOR) to the top (Rajkot-PAC interface
datasheet, sections 5.2 and 6.1). It is built as an ECO on release 1.0's
routed top, the DEF that R15's sign-off passed. The RTL, model and bench
changes are patches in ``eco/floor/``, which make applies to a copy in
``build/pac_top_floor/src/``. The copy is synthesized as the release is,
and ``eco/floor/cones.py`` compares that netlist with the release's
synthesis and with the routed netlist:

* Registers pair by name. The 192 registers that only the patched netlist
  has are new (FLOOR in the APB register, in the committed, held and
  received sets, in the running and ended snapshots, the CFAR's copy of
  FLOOR x 2W and plain mean, and three low bits of the reference sum that
  the compare now reads).
* Every other register's next state is compared in random simulation over
  16,384 vectors, with registers, ports and macro outputs driven alike by
  name. The 60 that differ must all be on the list in
  ``eco/floor/registers.txt``, and the 79 listed registers (the APB read
  data and error, the CFAR's ``noise`` and ``quarter_noise``) take their
  cones from the patched netlist. A clock or a macro or port input whose
  logic differs stops the script.
* A cone stops at registers, ports, macros, clock gates and at old nets of
  the routed layout that compute the same function, directly or inverted.
  Random simulation proposes such a net, and the match is proved over
  every assignment of its sources (at most 16), else the gate is copied.
  The proof refused 50 matches that simulation had taken, and 78 were left
  unproved and copied.

``eco/floor/floor.tcl`` then edits the routed database. It creates the
copied gates (723) and the new registers as scan flops, moves the D pins
of the listed registers to their new cones and removes the released cells
that then drive nothing (178). The new cells start at the mean of the
pins that they join and are legalized in the south strip with every
released cell locked. Each new flop takes the nearest leaf net of the tree
under its own clock root (the port, or the clock gate of its register in
the RTL), never a net that also clocks a macro, and its scan enable from
its nearest released flop. The clk flops join the ends of chains 0 to 7
so that the chains stay within one flop of each other, and the pclk flops
the end of chain 8. The changed nets lose their wires and are routed
again incrementally. The release's ECO stage (``flow/scripts/eco.tcl``)
then repairs the patch on sign-off's parasitics, with a hook that holds
every released cell (no sizing, no move) and margins of 10 ps setup and
2 ps hold from ``eco/floor/settings.tcl``.

1 Faults found on the way
=========================

The first versions were judged by sign-off's ``frozen``, ``equiv``,
``rtl``, ``parasitics`` and ``electrical`` checks, and five faults were
found and mended before the run below.

* The sweep removed a full adder whose other output still had loads. It
  now removes a cell only when none of its outputs is read.
* A chain end was found through a buffer whose output also fed logic, so
  the functional load was moved to the new flops (``frozen`` showed a
  profile macro's write data reaching a new flop). The chain's end is now
  the first pin from the port back that leads to the port alone.
* The repair's own legalizing moved two released buffers by one site
  although they were locked. The hook now fixes every released cell for
  the repair.
* Names with brackets were created unescaped, so sign-off's timer could
  not annotate 536 nets (``parasitics``). The database's escaping is now
  applied to every new name.
* Inputs were taken at the port, ahead of the port buffer (24 ports in
  ``electrical``). They are now taken behind it.

Structural comparison alone marked 1,220 registers as changed, since the
patched synthesis inferred the APB reset of 400 pclk registers
differently, and random simulation alone missed 10 bits of the read data,
whose change shows only in reads of the one new address. Listing the
changed registers and proving every reuse settled both.

2 Patched region
================

The picture shows the strip under the slices with the patch's cells
highlighted. They gather at the register file and the set transfer at the
top of the strip, in the CFAR's noise stage in its middle, and, for the
received set and the dwell snapshots, east of the second profile macro. The densest rows near the
register file had no room, so 62 cells were placed up to 9.4 um from
their start.

.. image:: ../doc/images/pac_top_floor_region.png
   :width: 100%

3 Figures
=========

The patch and repair of R16 (commit 0bfd092 and its layout, which R17
rebuilt) are given below against release 1.0.

================================== ===================== =====================
Figure                             Release 1.0 (R15)     Release 1.1
================================== ===================== =====================
Cells added by the patch           --                    915 (723 gates, 192
                                                         flops)
Cells added by the repair          --                    141 (49 hold buffers)
Cells removed, resized, moved      --                    178, 0, 0
Nets rerouted or new, sign-off     --                    1,958
Nets rerouted or new, change list  --                    1,782
Nets rerouted, patch and repair    --                    1,489 and 369
Setup slack before repair, SS      --                    -200.1 ps
Setup slack, SS (sign-off)         +56.9 ps              +26.5 ps
Hold slack, SS / FF (sign-off)     +24.2 / +7.5 ps       +24.2 / +8.6 ps
Flat setup, SS                     +21.0 ps              +19.7 ps
Flat skew, SS / FF                 84.2 / 53.6 ps        84.8 / 56.5 ps
Flat insertion, SS / FF            352.4 / 215.1 ps      352.9 / 217.9 ps
Top sinks, mean arrival at SS      309.0 to 326.8 ps     309.3 to 327.6 ps
Static IR drop, top                1.25 %                1.25 %
Power on the workload (estimate)   95.5 mW               95.6 mW
Scan chains 0 to 7, top flops      456 and 457           471 and 472
Scan chain 8                       531                   600
================================== ===================== =====================

The three counts of nets come from three counters. Sign-off's
``frozen`` check gives 1,958 (``nets_rerouted``, every net whose wires
differ from release 1.0's routed DEF). The change list of
``eco/floor/changes.py`` gives 1,782, with the nets of fill and tap cells
left out. The patch script and the repair each count the nets that they
gave to the router, 1,489 and 369. A net can be in both counts, so
their sum is no count of nets.

Before the repair the worst path ran from ``run_floor_sum`` through the
28-bit compare into ``noise``, whose select drove 46 pins at 466 ps of
slew. The repair buffered it and the slew misses went from 171 to 0. It
remains the top's worst path in the flat check (+19.7 ps at
``u_cfar.noise[21]/D``), so design review finding DR-20 held: the compare
placed after the shift select would have missed. The 123 new clk sinks lie
312.6 to 327.6 ps from the die pin (mean of early and late arrival, SS),
inside the window of 290 to 330 ps. The largest shift of a released sink
is +10.6 ps, at ``u_front_end.sample_data[9]``, whose leaf took new
sinks.

4 Sign-off
==========

R16's whole sign-off of ``pac_top_floor`` on the development build passed
29 checks and failed two. ``levels`` failed because the slice's GDS had
been written again after the slice's own run, and ``record`` because
``runs/signoff.csv`` had no row for the new configuration. The rows were
written from R16's report.

R17 cloned commit 32682d2 into a new folder, linked ``build/`` to an
empty folder and ran ``make signoff`` once, in 38 minutes 34 seconds. It
built release 1.0 of both levels, signed them off with the own checks,
then built the patched copy, its synthesis, the patch and its repair,
and signed off the patched top with the own checks on it. Its closing
lines were:

::

  SIGNOFF PASS pac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS pac_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own-checks: 4 passed, 0 failed
  SIGNOFF PASS pac_top_floor: 31 passed; not applicable: antenna, rebuilt, faults
  own-checks-floor: 4 passed, 0 failed
  5 passed, 0 failed

The patched top's ``frozen`` check read:

::

  PASS  frozen       8 of 8 items passed
        note: placement: frozen.except allows 178 changes
        note: logic: frozen.except allows 279 changes
        note: clock_tree: frozen.except allows 192 changes

Its ``levels`` check passed on the slice's run of the same GDS, and its
``record`` check on R16's rows. The DEFs of the slice and of release
1.0's top equal R15's byte for byte, and the patched top's DEF equals
R16's. The own checks on the patched top traced and shifted 9 chains of
28,491 flops (chains 0 to 7 of 3,484 to 3,488 flops with the slices',
chain 8 of 600), found every control output known after reset in the
patched RTL, held hold buffers at 5.69 % and SLVT at 2.7 % of the top's
cells, and passed flat timing with the figures of section 3.

``signoff run signoff/pac_top_floor.toml --release`` on R17's build tree,
into a folder of its own, took 14 minutes 55 seconds and ended with
``SIGNOFF PASS pac_top_floor: 31 passed``. ``make handoff`` on R17's build tree wrote the views of the
three levels in 54 s.

5 Mutant draws for review
=========================

Sign-off's own draw of mutants on the patched design holds none in the
changed logic, so two more draws were run on R16's build tree for review
(``--only mutants --seed 2`` and ``--seed 3``). Both passed their bars,
with seven and four survivors. One was observable: in draw 3, a
synchronizer stage stuck at 1 (``u_reset_ctrl.u_apb_seen_sync.stage1``)
keeps the core side of the handshakes out of an APB reset alone, so the
core takes the held set again and FIRST_SEQ moves. The ``resets`` run now
reads STATUS before such a reset and again after the next dwell start,
and fails on that mutant (``STATUS 0x00000602 a dwell after an APB reset
alone, 0x00000600 before it``) while the design passes. The other
survivors open a clock gate or a RAM read in more cycles, load the CFAR's
run settings in every cycle, or invert a bit of the transfer tag, and no
port test under the specification can see them. Each is argued in the
Rajkot-PAC testbench notes, section 4, of the patched copy. The bench's
runs then took about 61 s together in sign-off's bench check, against
about 53 s before.

R18 is one ``make signoff`` from a clean checkout of commit ead7c8f, which
carries that bench. It took 49 minutes 57 seconds, on a machine shared
with a trial of the landing checks, and ended with the same six lines as
R17. Every DEF and every sign-off figure of the three levels equals
R17's, but the bench's simulation time (54.6 s against 47.5 s). The
seed 3 draw, run again on the new bench, left 3 survivors where it had
left 4, and ``u_apb_seen_sync.stage1`` is caught. The release run of ``pac_top_floor`` on R18's build tree took 15 minutes
39 seconds and passed with 31 checks.
