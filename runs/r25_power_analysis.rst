.. ========================================================================
.. r25_power_analysis.rst
.. Where release 1.3's power goes, and the measures
.. ========================================================================

=========================================
R25: power analysis of release 1.3
=========================================

Release 1.4 lays the slice and the top out again for power, with release
1.3's function, outline and pins. This record reads release 1.3's power
as sign-off measured it in run R24 (one clean ``make signoff`` of commit
a088526), finds where it goes, and chooses the measures with the saving
that each is expected to bring. Nothing here was laid out.

Sign-off counts every memory at its budget, so only the logic's power can
be recovered: a level's ``power_mw`` less its ``macro_power_mw``. The
workload is the bench's ``workload`` test (5,952 beats of 3 dwells, 12
results), run on the final netlist at the signed-off period of 890.3 ps,
with the power at the typical corner. Every comparison in release 1.4
uses the same workload, corner, mode, macro budgets and sign-off settings.

1 Method
========

``make power-analysis-13`` reads each level's sign-off folder of R24 and
writes the tables of section 2 to 5 (``scripts/power_analysis.py``):

- the power of each instance, from sign-off's ``power/instances.tsv``;
- the clock trees, traced from each clock port through every buffer and
  clock gate down to the sinks in sign-off's final database, with the
  routed length of each net (``scripts/power_tree.tcl``);
- the activity of every pin, from sign-off's annotation of the workload
  run (``activity/activity.tcl``), for the gates' open cycles and the
  registers' changes;
- the final netlist, so that logic without a hierarchical name is counted
  to the unit that its outputs reach first;
- the power of each instance at SS and 100 C on the same database and
  SS parasitics with the same activity (``scripts/power_instances.tcl``).

The same script at the typical corner with sign-off's TT parasitics gave
4.3584 mW for the slice's logic and 5.8325 mW for the top's, sign-off's
own figures to the last digit. The classes are: the clock tree (every
buffer between a clock port and the sinks, memory clock buffers and
latency padding included), clock gates, registers, hold buffers (the
repair's ``hold*`` cells), repair and port buffers (``rebuffer*``,
``input*``, ``output*``, ``load_slew*`` and other repair cells), the top's
spare cells, and all other logic.

2 Logic power by class
======================

The chip's logic draws 4 x 4.358 + 5.833 = 23.27 mW on the workload.
The clock network and the registers take 88 % of it.

============================= ========= ========= ==============
Class (mW)                    pac_slice pac_top   Chip
============================= ========= ========= ==============
Clock tree                    2.219     2.547     11.42
Clock gates                   0.099     0.009     0.40
Registers                     1.582     2.765     9.09
Hold buffers                  0.060     0.021     0.26
Repair and port buffers       0.070     0.260     0.54
Spare cells                   --        0.085     0.09
Other logic                   0.328     0.146     1.46
Logic                         4.358     5.833     23.27
============================= ========= ========= ==============

The slice's registers and gates by unit (unnamed logic counted to the
unit that its outputs reach first):

==================== ====== ========= ===== ===== =====
Unit (mW)            Cells  Registers Gates Other Total
==================== ====== ========= ===== ===== =====
12 lanes             11,045 0.984     0.041 0.236 1.261
12 bank queues       5,077  0.316     0.056 0.079 0.451
Dump reader          766    0.134     0.001 0.002 0.137
Input registers      67     0.113     --    --    0.114
Target generator     533    0.031     0.001 0.010 0.042
Distributor          33     0.004     --    0.001 0.005
==================== ====== ========= ===== ===== =====

The top's:

==================== ====== ========= ===== ===== =====
Unit (mW)            Cells  Registers Gates Other Total
==================== ====== ========= ===== ===== =====
CFAR engine          5,262  1.444     0.001 0.021 1.466
4 profile stores     1,076  0.412     0.002 0.002 0.416
Broadcast            754    0.334     0.002 0.018 0.354
Front end            372    0.162     --    0.079 0.241
Dwell control        354    0.152     --    --    0.152
Result queue         1,001  0.109     0.003 0.002 0.114
Profile access       185    0.053     --    0.001 0.054
Status transfer      171    0.045     --    0.001 0.046
APB registers        828    0.027     --    0.002 0.029
Configuration xfer   1,139  0.015     0.001 --    0.016
Reset control        16     0.012     --    --    0.012
==================== ====== ========= ===== ===== =====

3 Gated and free registers
==========================

A register behind a closed gate costs about 0.13 uW; one clocked every
cycle costs 1.3 to 1.5 uW, almost all of it the internal power of its
clock pin, whether its data moves or not. The slice's 147 gates hold
5,431 of its 6,029 registers and open on 1.5 % (bank queue entries) to
11 % (lane stages) of cycles. The 598 free registers draw 0.88 mW, more
than the 5,431 gated ones (0.70 mW). At the top, 20 gates hold 2,337
registers and open on 0.3 to 4 % of cycles, and 1,783 registers on clk
and 255 on pclk are free.

The free groups of the slice, with the share of cycles in which a bit
changes (the busiest bit, and the sum over the group's bits, capped at 1,
which bounds the cycles in which the group takes new data; for a row of
twelve copies the sum runs over all twelve):

=================================== ==== ===== =========== ========
Registers (a slice)                 Bits mW    Busiest bit All bits
=================================== ==== ===== =========== ========
Lane word valid flags (x12)         264  0.370 0.0000      0.0089
Bank queue count (x12)              48   0.073 0.1138      1.0000
Dump reader word index              48   0.067 0.0004      0.0086
Bank queue head and tail (x12)      72   0.111 0.1044      1.0000
Input energy                        24   0.053 0.5018      1.0000
Input mask                          31   0.044 0.0000      0.0002
Lane stage flags (x12, 4 each)      48   0.074 0.0840      0.9770
Dump reader other                   46   0.066 0.0044      0.0148
Input chip, valid, enable, last     10   0.015 0.1470      0.1490
=================================== ==== ===== =========== ========

The largest free groups of the top (on clk unless noted):

=================================== ==== ===== =========== ========
Registers                           Bits mW    Busiest bit All bits
=================================== ==== ===== =========== ========
CFAR centre pipeline                184  0.261 0.0192      1.0000
Broadcast repeaters' energy         96   0.212 0.5018      1.0000
CFAR quarter                        98   0.138 0.0200      0.1986
Profile stores' port data           92   0.129 0.0050      0.2776
Profile stores' read data           92   0.127 0.0066      0.3718
Result queue output data            64   0.089 0.0002      0.0030
CFAR result                         63   0.087 0.0002      0.0030
Spare flops (59 clk, 8 pclk)        67   0.085 0.0002      0.0004
CFAR, all other free registers      624  0.875 0.0200      --
Dwell control running and ended     108  0.152 0.0000      0.0000
All free registers on pclk          255  0.029 --          --
=================================== ==== ===== =========== ========

The full lists, with every gate and its open share, are in the tables of
section 7.

4 Clock trees
=============

================= ======= ====== ====== ============ ===== ======= ===== =========
Tree              Buffers Levels Leaves Leaf fan-out Sinks Wire um mW    uW a sink
================= ======= ====== ====== ============ ===== ======= ===== =========
Slice, clk        742     7      557    11.0         6,200 10,839  2.219 0.358
Top, clk          394     11     319    12.1         3,860 8,183   2.507 0.649
Top, pclk         88      7      60     10.1         610   1,555   0.040 0.066
================= ======= ====== ====== ============ ===== ======= ===== =========

The slice's sinks are 6,029 registers, 147 gates and 24 memory clock
pins; the buffer count includes the 24 memory clock buffers (BUFx4f).
Every other buffer of the slice's tree is a BUFx12f, the only cell that
the settings give the tree builder. Where the slice's tree spends its
power:

=================== ======== ====== ====== ======== =====
Branch              Role     Cells  Sinks  Wire um  mW
=================== ======== ====== ====== ======== =====
Behind a gate       leaf     444    5,431  6,181    0.246
Behind a gate       trunk    149    --     1,895    0.079
Free                leaf     113    682    1,109    1.274
Free                trunk    36     87     1,408    0.621
=================== ======== ====== ====== ======== =====

The free part, which toggles every cycle, takes 1.90 of the tree's 2.22
mW. Of the free leaves, 89 BUFx12f each drive about 7 sinks at 6.4 uW of
internal power and 3.5 uW of switching; the 24 memory clock buffers add
0.40 mW, mostly the switching of the memories' clock pins every cycle;
only gating the memories' clocks themselves would lower it, which no
measure below does. The free trunk's 0.62 mW is mostly switching of its 36
nets, which carry the input pins of the BUFx12f below them. Behind the
gates the buffers cost 0.55 uW each. At the top the free leaves take 1.75
mW (159 buffers, 1,862 sinks) and the free trunk 0.73 mW.

5 Leakage at SS and 100 C
=========================

At the typical corner the logic leaks 0.048 mW a slice and 0.034 mW at
the top. At SS and 100 C, on the same netlists and SS parasitics, it
leaks 0.426 mW a slice and 0.300 mW at the top, 2.00 mW for the chip,
8.9 times the typical figure. Registers (0.157 and 0.109 mW), repair and
port buffers (0.083 and 0.065 mW) and other logic (0.114 and 0.080 mW)
lead.

6 Measures
==========

The analysis points at the free registers and the free half of the trees.
The measures below are chosen in that order; each names what it is
expected to save on the workload and what it puts at risk.

6.1 Clock gates where registers take no new data (RTL)
-------------------------------------------------------

Each free group of at least six bits whose registers load only under a
condition that the RTL already writes gets a ``clock_gate`` with that
condition (and the reset, so that reset still reaches the registers) as
its enable, and the scan enable as its test enable, as the released
gates do. The change is a patch beside the released RTL
(``eco/power/slice.patch``, ``eco/power/top.patch``); register names stay.
The patched design is proved equal to the released one register by
register, with the gates read as enables, and the bench runs on it.

Groups: the slice's word valid flags, bank queue pointers and dump reader
(about 470 registers a slice); the top's CFAR engine, profile stores,
result queue, dwell control, status and profile-access registers, where
their loads are conditional. Groups that load every cycle (the input
registers of the slice, the broadcast repeaters, pipelines whose data
moves on every valid sample) stay free: a gate there would need a new
enable, and the proof register by register would not hold.

Expected saving: a register that goes behind a gate saves about 1.3 uW
of its own and about 1.3 uW of free leaf tree (the free leaves' 1.274
mW less the 0.40 mW of the memory clock buffers, over 658 free sinks of
the slice; 0.94 uW at the top), and each new gate costs about 0.7 uW
and one free sink. About 1.0 mW a slice and 1.4 to 2.0 mW at the top,
depending on how many of the top's registers have a condition.

Risks: a gate that misses an update (the proof covers it); scan shift
through a closed gate (the test enable opens every gate in shift, and
the scan check shifts every chain); gated branches balanced against free
ones, so skew over the whole domain and the crossings' hold at both
corners; more cells in the slice's hold-critical lane logic.

6.2 The slice's tree built for power
------------------------------------

The tree builder sizes cells by load when it has several to choose from.
The slice's settings give it BUFx4f, BUFx6f, BUFx8 and BUFx12f in place of
BUFx12f alone, so that leaves driving a few sinks get a small buffer.
The cluster size and span stay, since the gates already bound the
clusters behind them. Expected saving: a leaf BUFx4f draws about 2.4 uW
of internal power where a BUFx12f draws 6.4, and its input loads the
trunk 42 % as much (1.03 fF against 2.44 fF): about 0.3 mW a slice on
the tree that remains free after 6.1.

Risks: a slower leaf stage moves the slice's insertion and local skew,
the window of 175 to 215 ps that the top balances against, and hold at
FF inside the slice and on the crossings; a lighter tree draws less
current, so IR is not at risk.

The top's tree is re-planned against the new slice's latency by the
flow's own window (it reads the slice's clock latency file), with the
same buffer list as the slice, so that insertion stays at most 595 ps and
skew at most 100 ps over the whole domain.

6.3 Downsizing and threshold
----------------------------

Logic other than the clock network and registers draws 0.46 mW a slice
and 0.43 mW at the top (9.8 % of the chip's logic), and leakage at the
typical corner 0.22 mW for the chip. Downsizing off the critical paths
could save a tenth of the first, some 0.2 mW for the chip, and a threshold
swap to RVT mostly the leakage at SS (2.0 mW for the chip), which the
workload's figure does not count. Neither is needed for the target; the
Vt swap is weighed again if 6.1 and 6.2 fall short, and stays open
otherwise.

6.4 Spare flops
---------------

The 67 spare flops of the top draw 0.085 mW (0.4 % of the chip's logic).
They stay clocked: a spare flop that a fix takes then needs only its D and
Q wired in metal, with its clock and its place in the tree and the scan
chain unchanged. A gate in front of each cluster's flops, its enable tied
low, would save about 0.09 mW less the 29 gates' own clock power, and
add a second metal edit (the enable) and a gated branch per cluster to
every fix.

6.5 Expected result
-------------------

============ ======== ========= ======== =========
Level (mW)   Rel. 1.3 6.1       6.2      Expected
============ ======== ========= ======== =========
Slice        4.36     -1.0      -0.3     3.1
Top          5.83     -2.0      --       3.8
Chip         23.27    -6.0      -1.2     16.1
============ ======== ========= ======== =========

That is 31 % under release 1.3's 23.27 mW, against the target of 15 %
(19.8 mW). The goals in the two sign-off configurations are set at the
figures that the layouts predict after the clock tree (record R26).

6.6 What the workload hides
---------------------------

The workload holds 5,952 beats in 83,115 cycles, and the beats take
13,389 of them, so the block is idle for 84 % of the run. In dwells
that follow each other without a gap the lanes' gates open on about 59
% of cycles rather than 10 %, and a register behind a new gate then
saves about 45 % of what this workload shows. The figures of release
1.4 are those of the sign-off workload, as the specification's power
target is; a busier workload would show a smaller saving (Rajkot-PAC
design review, DR-39).

The review of release 1.4 (DR-37 to DR-45) found slips in an earlier
draft of this record, which are corrected above: the change shares of
section 3 were half the true rate, a few sums and shares were off, and
the tree's price per gated register counted the memory clock buffers.

7 Tables
========

The two tables below are written by ``make power-analysis-13`` from run
R24's sign-off folders, and are not edited.

.. include:: power/r24_pac_slice.txt
   :literal:

.. include:: power/r24_pac_top_metal.txt
   :literal:
