.. ========================================================================
.. r3_bank_count.rst
.. Bank count from the slice cell count and queue depth
.. ========================================================================

=======================================
R3: bank count of the slice
=======================================

The number of accumulate banks sets the size of the slice, and any count
from 8 to 12 is accepted. The slice RTL of commit d34d5d8 was synthesized
with BANKS set from 8 to 12 and nothing else changed.

The table below gives the result of each synthesis.

====== ====== ========= ==========
Banks  Cells  Registers Area (um2)
====== ====== ========= ==========
8      12,169 4,164     2,691.2
9      14,001 4,613     3,040.7
10     15,222 5,081     3,347.9
11     15,687 5,534     3,580.9
12     17,003 5,993     3,880.5
====== ====== ========= ==========

Every count lies below the planned 25,000 cells, so twelve banks come
nearest, and the slice was set to twelve banks (commit 12268c3). No
function was added or removed to reach a size. With the later RTL
(commit 12268c3) the twelve-bank slice synthesizes to 17,346 cells and
3,923 um2 with its macros. The chip then holds 52 macros (48 lane macros
and 4 profile macros) in place of the plan's 44.

The queue simulation of the reference model (``model/queue_sim.py``,
run with BANKS = 12 and a depth of 8, 670 s on 4 processes) gave the
worst occupancy of any bank queue below.

=================================== ========= ======================
Masks                               2,2,2,3   every gap 2 cycles
=================================== ========= ======================
Standard codes 1 to 8, every start  4         4
Any standard code after any other   4         4
100,000 random 16-pulse masks       5         6
Every 16-pulse mask (exhaustive)    6         7
Bound across a mask change          8         10
=================================== ========= ======================

With ten banks the same run had needed 17 entries (21 with every gap at
2 cycles) for the worst 16-pulse masks. Twelve banks therefore also let
the depth of 8 hold every 16-pulse mask at the nominal spacing, mask
changes at dwell boundaries included. With every gap at 2 cycles the
steady state needs 7 entries, and only the bound across a mask change
(10) exceeds the depth, so that case is not covered by the proof.
