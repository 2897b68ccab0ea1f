.. ========================================================================
.. r34_apb_reset.rst
.. Release 1.6.1: register file reset, power over the beats
.. ========================================================================

=====================================================================
R34 and R35: release 1.6.1
=====================================================================

R34 is the development of release 1.6.1 on a new machine: trials of the
power window and of two mends of the register file, then one
``make signoff`` on the development build tree. R35 is one whole
``make signoff`` from a clean checkout.

1 The fault
===========

A transfer whose setup phase is sampled at the second rising edge of
``pclk`` after ``presetn`` rises (P2) is decoded by the response
register while the register file is still in reset, since ``presetn``
reaches it through a two-stage synchronizer. The reset branch set PREADY
to 1, PSLVERR to 0 and PRDATA to 0, so the access completed at P3 with
those values. The new case of the ``resets`` run shows it on release
1.6's RTL (``make check-apb-reset-case``)::

  ERROR 63407.1 ns: APB_RESET: read of ID with its setup phase on P2 returned 0x00000000, expected 0x50414304
  ERROR 63517.1 ns: APB_RESET: write of DWELL 0 with its setup phase on P2 ended with PSLVERR 0, expected 1
  ERROR 63557.1 ns: APB_RESET: 0x008 reads 0x00000000 (PSLVERR 0) after write of DWELL 0 with its setup phase on P2, expected 0x00000010

A setup phase at P1 ended at P2, inside the reset, and lost its write.
Of the case's 24 first transfers (6 kinds, setup phases at P1 to P4)
the RTL of release 1.6 fails 21 checks, 12 of them on P1 and 9 on P2.

2 Two mends
===========

The first mend reset PREADY to 0 and decoded an access phase whose setup
phase fell in reset in its first access cycle, so a setup at P2 ended at
P4 after one wait state. It passed the new case, but two runs of the
locked bench failed on it, whose transfer engine fails every register
access with a wait state and whose first access after an APB reset has
its setup phase at P2 (sign-off of a trial layout, ``bench`` check)::

  fail run/test=transfer,seed=1: BENCH FAIL, after: ERROR 37478.1 ns: 1 wait states on a register access to 0x004
  fail run/test=floor,seed=1: BENCH FAIL, after: ERROR 150778.1 ns: 1 wait states on a register access to 0x030

A setup at P2 can be answered without a wait state: the staged registers
hold their reset values there, so a response decoded from them is the
right one, and the registers leave reset before the edge that ends the
access. The second mend, ``eco/reset/rtl.patch`` as committed, decodes
in reset and holds PREADY low with the synchronized reset. A setup at P2
ends at P3 with no wait state and one at P1 ends at P3 after one, and
the transfer, floor and resets runs pass on it.

3 Power and drop over the beats
===============================

``signoff run --only power,ir`` on the development tree, with the window
of the workload's beats (1,058.51 to 12,975.6 ns of the run's
73,997.1 ns):

=========================== ============== ============== ==============
Level                       Power          Logic          Static drop
=========================== ============== ============== ==============
pac_slice_lp, whole run     19.07 mW       3.110 mW       0.27 %
pac_slice_lp, beats         26.10 mW       10.06 mW       0.31 %
pac_top_wide, old grid      --             --             1.51 % VDD, 1.58 % VSS
pac_top_wide, M8 at 10.8 um 116.93 mW      4.02 mW        1.05 %
=========================== ============== ============== ==============

With the old grid the worst drop lay at the pins of the outer slices::

  fail drop/VDD: 1.5136 % (at most 1.5), 10.6 mV at u_slice0 (37.062, 82.437)
  fail drop/VSS: 1.5846 % (at most 1.5), 11.1 mV at u_slice3 (272.358, 82.053)

The sign-off's segment currents (``ir/VDD.current.csv``) showed up to
3.2 mA in the top's M7 straps (0.544 um, about 0.74 ohm a um) between
the M8 straps and the slices' M6 pins, against 0.7 mA in any M8 to M9
via, so the M7 run from the nearest M8 strap set the drop. M8 carries no
signals, and its straps now come every 10.8 um instead of every 21.6 um.

4 R34: the development run
==========================

The first ``make signoff`` on the development tree failed the slice's
``record`` check, because the run log still held release 1.4's figures
over the whole run::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for pac_slice_lp: run once with --record, and commit it

``make signoff SIGNOFF_FLAGS=--record`` then ran in 37 minutes 30
seconds and wrote both levels' rows::

  pac_slice_lp: SIGNOFF PASS pac_slice_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  pac_top_wide: SIGNOFF PASS pac_top_wide: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  own-checks-slice-lp: 2 passed, 0 failed
  own-checks-wide: 4 passed, 0 failed
  apb reset case: release 1.6's RTL fails 21 checks, first: ERROR 62797.1 ns: APB_RESET: read of ID with its setup phase on P1 ended on P2 after 0 wait states, expected P3 after 1
  chip power: slice 10.061 mW (PASS), top 4.018 mW (PASS), chip 4 x 10.061 + 4.018 = 44.262 mW, limit 43.20 mW
  chip power: FAIL, 44.262 mW over 43.20 mW
  21 passed, 1 failed

The flat check, with its new limits, passed: worst setup +18.5 ps at
SS in a slice's lane, worst hold +6.7 ps at FF at a profile macro's
write data pin, every crossing at least 68.8 ps of hold at SS and
30.6 ps at FF and 524.2 ps of setup at SS, insertion 372.8 ps and
derated skew 84.5 ps at SS. Its check on spoilt figures failed each
case on its MISS line and passed the real runs. Sign-off's RTL check of
the top rests 3 of 13,610 compare points on random cycles
(``u_apb_regs.apb_pslverr`` and two bits of ``u_front_end.beat_energy``),
the kinds of record R32; the top's own RTL proof passed. The routed DEF
and GDS of the top equal those of the trial tree, which was built from
the same files on another build folder.

The chip's logic misses release 1.4's target over the beats by
1.06 mW. Release 1.4's own levels missed it there too (12.4 %, record
R29), and release 1.6.1 makes no power change, so the miss stands in
the project's list of open items (``tb/pending``).

5 R35: the clean run
====================

One ``make signoff`` from a clean checkout of commit 49db02b and an
empty build tree ran in 45 minutes 12 seconds. Every routed DEF and GDS
of both levels equals the development tree's, and so do the flat and
area share reports. The lines below are its summary::

  pac_slice_lp: SIGNOFF PASS pac_slice_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  pac_top_wide: SIGNOFF PASS pac_top_wide: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  own-checks-slice-lp: 2 passed, 0 failed
  own-checks-wide: 4 passed, 0 failed
  selftest: real flat runs, flat: PASS
  apb reset case: the mended RTL passes the resets run
  chip power: FAIL, 44.262 mW over 43.20 mW
  selftest: chip power fails on a top that draws 43.2 mW more: chip power: FAIL, 87.462 mW over 43.20 mW
  21 passed, 1 failed

Both ``record`` checks compared the run with R34's rows and passed. The
store's property and simulations, the top's proofs and the slice's power
proof passed, each with its check on a bad input failing. The one failed
step is the chip's logic power over the beats, which stands in the
project's list of open items. ``signoff run signoff/pac_top_wide.toml
--release -j 12`` then passed on R35's tree in 16 minutes 23 seconds::

  SIGNOFF PASS pac_top_wide: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its mutant check left survivors 91 and 99, both control mutants in the
slice's lanes, as in every earlier top.

=================================== ==================== ====================
Figure                              pac_slice_lp         pac_top_wide
=================================== ==================== ====================
Setup, SS                           +18.6 ps             +42.3 ps
Hold, SS and FF                     +21.1 / +7.8 ps      +24.1 / +6.7 ps
Flat setup SS, hold FF              --                   +18.5 / +6.7 ps
Crossings, least hold SS and FF     --                   68.8 / 30.6 ps
Insertion and skew, SS              --                   372.8 / 84.5 ps
Hold buffers, SLVT                  5.35 %, 4.2 %        8.08 %, 3.3 %
Power and logic power, beats        26.10 / 10.06 mW     116.93 / 4.02 mW
Static drop                         0.31 %               1.05 %
=================================== ==================== ====================
