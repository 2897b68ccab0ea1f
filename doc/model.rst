.. ========================================================================
.. model.rst
.. Reference model, bank map proof and queue depth
.. ========================================================================

===========================
Rajkot-PAC reference model
===========================

1 Model
=======

The reference model is a Python description of Rajkot-PAC that is exact
at the result port and in every profile cell. It takes a committed
configuration and a list of beats, each with its sample word, its
``sym_strobe`` and the cycles since the previous beat, and returns the
result words in port order and the profiles as the last dump left them.
It follows the Rajkot-PAC interface datasheet, sections 3 to 6, for the
energy bins, symbol alignment, dwell start and stop, phase accumulation
with 23-bit saturation, the dwell snapshot, CFAR and peak search, result
packing, sequence numbers, the overflow and overrun flags and the
``FIRST_SEQ`` and ``PENDING`` status fields.

The model files are listed below.

======================= ==========================================================
File                    Contents
======================= ==========================================================
``model/codes.py``      Length-31 ternary preamble codes and their masks
``model/pac_model.py``  Bit-exact model of the core and the four slices
``model/bank_map.py``   Phase-to-bank map and its checks for 7 to 12 banks
``model/queue_sim.py``  Cycle-level and chip-level simulation of the bank queues
``model/gen_case.py``   Writer of the workload case, section 5
``tests/test_model.py`` Model tests, run with pytest
======================= ==========================================================

The model is not cycle-exact. A commit is taken to reach the core at the
point in the beat list where the caller applies it, and the results of a
dwell enter the result queue when its last beat arrives. Bank queues are
modelled per slice with the occupancy rule of section 4.1, and an entry
that finds its queue holding ``QUEUE_DEPTH`` entries is dropped. The
entries of one beat enter their queues in ascending code position k, so
the sums of a dwell with a drop match the hardware only if the
distributor keeps that order. A bench should otherwise compare only the
``OVERFLOW`` flag of such a dwell.

2 Preamble codes
================

The block takes the four 64 MHz PRF length-31 codes that a channel allows
(IEEE Std 802.15.4, HRP UWB PHY, table of length-31 ternary preamble
codes). Their sequences could not be typed in here with certainty, so the
model, the testbench and the queue simulation use the length-31 codes of
indices 1 to 8 from the same table as stand-in masks. They have the same
length and the same 16 pulses, and the slice takes any mask, so nothing in
the design depends on which codes are loaded. With 12 banks at the
nominal beat spacing, the queue depth holds for every mask (section 4.4).
The case of every gap at 2 cycles across a mask change must be checked
again on the channel's own masks before the no-drop statement is quoted
for them there.

The sequences were entered from memory and could not be checked against
the standard. Every one has 16 nonzero elements and a perfect periodic
autocorrelation, which rules out a mistyped symbol but not a code filed
under the wrong index. The channel assignment is likewise unchecked.
The pulse positions of code 3 are those of code 1 rotated by 10
positions, and those of code 6 are those of code 4 rotated by 4. An
energy correlator cannot tell such codes apart, so the workload uses codes
1, 2, 5 and 6.

3 Phase-to-bank map
===================

Phase p = 4q + r is numbered i = 31r + q and is placed in bank i mod B at
word i div B. The second dwell buffer starts at word ceil(124/B). The
checks below are run by ``model/bank_map.py`` and by the model tests. The
entries per chip are counted for the full mask, which reaches every q at
once, so the count is the maximum over all masks.

===== =============== ============ ============= ============== ===============
Banks Phases per bank Words needed Words beyond  Entries a chip Entries a chip,
                                   32 or clash   (any mask)     codes 1 to 8
===== =============== ============ ============= ============== ===============
7     18              36           26            5              5
8     16              32           0             4              4
9     14              28           0             4              4
10    13              26           0             4              4
11    12              24           0             3              3
12    11              22           0             3              3
===== =============== ============ ============= ============== ===============

From 8 to 12 banks the fullest bank holds exactly ceil(124/B) phases,
both buffers fit the 32 words of the macro with distinct addresses, and
one chip puts at most ceil(31/B) entries into one bank, four for 8 to 10
banks and three for 11 and 12. Seven banks need 36 words and fail, with
26 of their 248 words beyond the macro.

The slice has 12 banks. The map then reduces to bank (q + 7r) mod 12,
because 31 mod 12 = 7. Banks 0 to 3 hold 11 phases a buffer and banks 4
to 11 hold 10, and the second buffer starts at word ceil(124/12) = 11, so
22 of the 32 words are used.

4 Queue depth
=============

4.1 Simulation
--------------

The simulation takes the bank count and the queue depth of the model, 12
banks and 8 entries. Its results and the guarantees of section 4.4 hold
for 12 banks only, and a build with another count must run it again. A
beat's entries are written into the bank queues two cycles after it
reaches the slice input register and can be read by the lane in that
same cycle, and every bank retires one entry a cycle. The dump reads a
bank only in cycles that no update claims and only when its queue and
lane hold no update of the old dwell, and sends at most one word every
second cycle. The occupancy of a bank is the number of entries it
holds in a cycle, including the entries just written and the head being
read. An entry waits one cycle at the least, and the last entry of a beat
waits as many cycles as the occupancy it found.

With one retirement a cycle the occupancy after beat j follows
X[j] = max(0, X[j-1] - gap[j]) + a[j], where a[j] is the number of
entries of beat j for that bank. The chip-level form of the simulation
uses this recurrence, and it agreed with the cycle-level simulation for
the eight standard codes and for 500 random masks in all four phases of
the beat pattern. X never decreases when a gap shrinks, so a stream with
every gap at 2 cycles bounds every legal stream, whatever its pattern,
stalls or breaks between dwells. With 12 banks a bank's load stays below
one at any legal spacing, at most 176 updates in the 248 cycles of a
symbol with every gap at 2 cycles, so its queue empties within the first
symbol of a dwell, and a dwell that starts with leftovers of the previous
one is covered by simulating the change from one mask to the next.

Rotating a mask by s positions delays its arrivals by 4s chips, which is
9s cycles at the nominal spacing, so the steady occupancy is the same for
every rotation. Exactly one rotation of each 16-pulse mask has a sum of
positions divisible by 31, which gives 9,694,845 classes that stand for
all C(31, 16) masks. A mask with fewer pulses puts a subset of the
entries into each queue, and a first-in first-out queue served once a
cycle never grows when arrivals are removed, so such a mask never loads a
queue more than a mask of 16 pulses that contains it.

4.2 Standard codes
------------------

The standard codes were simulated from empty queues at every start chip
0 to 123 and every phase of the 2, 2, 2, 3 pattern, over three symbols,
by ``model/queue_sim.py`` with 12 banks. The results are given below.
Occupancy and wait are those at the nominal spacing. The bound is the
occupancy with every gap at 2 cycles. The drain is counted from the last
beat of a dwell to the last dump read, while the next dwell runs.

===== ========= ============ =========== =========== ==============
Code  Occupancy Wait, cycles Waits of 3  Bound       Drain, cycles
                             or more
===== ========= ============ =========== =========== ==============
1     3         3            7.9%        3           273
2     4         4            7.2%        4           279
3     3         3            7.9%        3           274
4     4         4            7.8%        4           275
5     3         3            7.0%        3           271
6     4         4            7.8%        4           278
7     4         4            7.1%        4           275
8     4         4            7.5%        4           273
===== ========= ============ =========== =========== ==============

Any standard code followed by any standard code at a dwell start,
starting from the first code's steady state, reaches 4 entries at the
nominal spacing and 4 with every gap at 2 cycles.

An update with a wait of w cycles is written into the macro 6 + w cycles
after its beat reaches the slice input register. Updates that wait 3
cycles or more exceed the 8-cycle latency of the interface datasheet,
section 3.3, and each of them waits behind entries of its own or an
earlier beat in the same bank, so a latency check must count that wait as
bank contention. No update of a standard code is written later than 10
cycles after its beat.

4.3 Other masks
---------------

The table below gives the largest occupancy of any bank with 12 banks over
100,000 random 16-pulse masks, over a hill-climbing search for the worst
mask, and over every 16-pulse mask. The last row bounds a mask change at a
dwell boundary. It adds the largest leftover that any mask leaves in a
queue at the end of a dwell to the largest rise that any mask makes from
the start of a dwell, so it holds for every pair of masks. The exhaustive
run took 670 s on 4 processes.

================================== ============= ===================
Mask set                           Nominal       Every gap 2 cycles
                                   spacing
================================== ============= ===================
100,000 random                     5             6
Search                             6             7
Every mask                         6             7
Every mask, across a mask change   8             10
================================== ============= ===================

With ten banks, the option that 12 banks replaced, the worst 16-pulse
masks needed 17 entries (21 with every gap at 2 cycles), and about 98% of
masks stayed within 8 at the nominal spacing.

4.4 Depth and guarantee
-----------------------

``QUEUE_DEPTH`` is 8 entries a bank. The standard codes need 4 at either
spacing, and every 16-pulse mask needs at most 6 at the nominal spacing
and 7 with every gap at 2 cycles.

With 12 banks, no update is dropped for any mask of at most 16 pulses at
the nominal spacing, with the masks of the four slices chosen freely and
changed at any dwell boundary, because the bound across a mask change is
8, and a mask with fewer pulses loads no queue more than a 16-pulse mask
that contains it (section 4.1). With every gap at 2 cycles the steady
state is covered (7 entries), but the bound across a mask change is 10, so
that case is not proved. For the masks of codes 1 to 8 no update is
dropped in any stream whose beats are at least two cycles apart, mask
changes included. Another mask set is covered at that spacing when
``switch_worst`` in ``model/queue_sim.py``, run over all ordered pairs of
its masks with every gap at 2 cycles, stays within 8. Otherwise a drop is
reported through ``dump_overflow``, ``STATUS.OVERFLOW`` and the
``OVERFLOW`` bit of the result.

5 Workload case
===============

The workload case is written to ``tests/cases/workload/`` by
``python3 model/gen_case.py`` and read by the testbench with
``$readmemh``. The files hold one hexadecimal value a line, as listed
below.

================ ========== ===================================================
File             Lines      Contents
================ ========== ===================================================
``meta.hex``     3          Number of beats, number of results, number of dwells
``config.hex``   7          ENABLE, DWELL, CFAR, MASK0 to MASK3, committed once
                            before the first beat
``beats.hex``    one a beat ``smp_data`` in [23:0], ``sym_strobe`` in [24], cycles
                            since the previous beat in [27:25] (ignored for the
                            first beat)
``results.hex``  one a      64-bit result word in port order, ``res_ready`` held
                 result     high
``profile.hex``  992        Cell j of slice s at line 248s + j, as left after the
                            last dwell, 0 for a slice never enabled
================ ========== ===================================================

The workload runs 3 dwells of 16 symbols (5,952 beats) as one continuous
stream at 4 chips in 9 cycles, with ``sym_strobe`` on the first beat of
every symbol. Codes 1, 2, 5 and 6 are placed on slices 0 to 3 with
ENABLE 0xF and the CFAR register at its reset value. The samples are
random in -8 to 7 from a fixed seed, and a pulse of magnitude 24 to 32 is
planted in one half-chip wherever a code has a pulse for its planted
phase. The planted cells are listed below, and every result of the case
reports its planted cell with ``DETECT`` set.

===== ==== ===== ==========
Slice Code Phase Cell 2p+h
===== ==== ===== ==========
0     1    17    34
1     2    58    117
2     5    93    186
3     6    30    61
===== ==== ===== ==========

Release 1.1 adds the floor case, which the patch in ``eco/floor/`` writes
to ``tests/cases/floor/`` with ``python3 model/gen_case.py --case floor``.
It is the workload case with one more file, ``floor.hex``, which holds the
NOISE_FLOOR value that the testbench writes before its commit. The value
(100,942) lies above the NOISE of every reported cell and makes SCALE x
FLOOR equal to 16 times one peak, so the twelve results hold detected
cells, cells below the threshold and one cell exactly at it, which is not
detected.
