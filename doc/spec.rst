.. ========================================================================
.. spec.rst
.. Specification of the Rajkot-PAC correlator bank
.. ========================================================================

========================
Rajkot-PAC specification
========================

1 Design
========

Rajkot-PAC is the preamble acquisition correlator bank of the UWB HRP
receiver. It correlates the received energy, without phase information,
against the four 64 MHz PRF length-31 preamble codes of one channel, and
after every dwell it reports for each enabled code the strongest half-chip
phase, its energy and a noise estimate. The block is built in ASAP7 on one
core clock of 1,123.2 MHz (890.3 ps), which is 2.25 cycles per chip at
499.2 MHz.

The design has two levels. ``pac_top`` holds the sample front end, the
APB register file, dwell control, the profile store, the CFAR and peak
search and the result port. ``pac_slice`` is the correlator of one code.
It is hardened once and placed four times as ``u_slice0`` to ``u_slice3``,
all in orientation R0. What is seen at the ports and registers of both
levels is given in the Rajkot-PAC interface datasheet, which rules where
this document differs.

A preamble symbol is 124 chips, 31 code positions with a spreading factor
of 4. A code has a pulse at 16 of its 31 positions, so the mask of a slice
is a 31-bit vector. Chip phase p (0 to 123) collects the energy of dwell
chip n when (n - p) mod 124 = 4k and mask bit k is set. Every chip
therefore updates 16 phases, and every phase receives 16 updates a
symbol. The phase is written p = 4q + r with q from 0 to 30. All targets
of chip n share r = n mod 4, and their q values are (m - k) mod 31 for
each set mask bit k, where m = n div 4.

2 Data flow and pipeline
========================

2.1 Stages
----------

A beat is squared into two 12-bit energy bins at the south edge of the
top, carried across the die to the four slices, and turned in each slice
into 16 read-modify-write updates of the accumulate macros. The table
below gives every register stage from the top pins to the macro write
port. Cycle 0 is the cycle in which the beat stands at the top pins.

========================== ============ ====== ======= =============================================
Stage                      Unit         Cycles Ends at Work
========================== ============ ====== ======= =============================================
sample register            top          1      1       ``smp_*`` and ``sym_strobe`` flopped at the
                                                       south edge
square and sum             top          1      2       E = I*I + Q*Q, 12 bits, at most 2,048
broadcast centre           top          1      3       one register at the die centre
broadcast repeater         top          1      4       one register next to each slice's pins
slice input register       slice        1      5       flopped next to the slice pins
target generator           slice        1      6       16 target phases and their banks
distributor                slice        1      7       up to 16 entries into the bank queues
lane read                  lane         1      8       queue head address to the macro read port
lane select                lane         1      9       read data, forward select, registered
lane add                   lane         1      10      two 23-bit saturating adds
lane write                 lane         1      11      macro write port
========================== ============ ====== ======= =============================================

2.2 Latency
-----------

The beat stands at the slice broadcast inputs after the four registers of
the top, so the sample port reaches every slice port in 4 cycles against
the specification's limit of 6. The slice input register and six further
stages put the first update of a beat into its macro 7 cycles after the
beat arrives at the slice, against the limit of 8.

A bank retires one update a cycle, so the second entry of one beat in one
bank is written after 8 cycles. The phase-to-bank map (section 3.1) allows
up to four entries of one beat in one bank, and the third and fourth wait
behind the first two. An entry can also wait behind the entries of an
earlier beat in its bank. Such a wait counts as bank contention, which the
latency limit excludes. For the standard codes about 14% to 20% of updates
wait long enough to exceed 8 cycles (Rajkot-PAC reference model, section 4.2).

Every slice input and output is registered next to its pin. The slice
port budget leaves 60% of the period to the top side of each crossing,
in both directions (534 ps), as set in the Rajkot-PAC constraints,
section 3.2.

3 Accumulation
==============

3.1 Phase-to-bank map
---------------------

Each slice has B accumulate lanes (banks), 10 in this design. Every lane
owns one 32x46 two-port macro, and a word holds the two 23-bit sums of
one phase (half-chip 0 in bits 22:0, half-chip 1 in bits 45:23). Phase
p = 4q + r is numbered i = 31r + q and is placed in bank i mod B at word
i div B. The second dwell buffer starts at word ceil(124/B). For B = 10
the bank is (q + r) mod 10, because 31 mod 10 = 1.

The map has three properties for every B from 8 to 12. Because i runs over
0 to 123 without a gap, each bank holds at most ceil(124/B) phases a
buffer. Every (bank, word) pair belongs to one phase only. The targets of
one chip share r, so their i values lie in a run of 31 consecutive numbers
and at most ceil(31/B) of them fall into one bank, which is 4 for B up to
10 and 3 for B = 11 and 12.

The table below gives the size and the load of the busiest bank for each
bank count. The load counts 16 updates a symbol for each phase of the
bank, against the 279 cycles of one symbol.

===== =============== ============ ============== ================
B     Phases per bank Words needed Entries a chip Busiest load
===== =============== ============ ============== ================
7     18              36           5              103.2%
8     16              32           4              91.8%
9     14              28           4              80.3%
10    13              26           4              74.6%
11    12              24           3              68.8%
12    11              22           3              63.1%
===== =============== ============ ============== ================

B = 8 fills the 32 words of the macro exactly. B = 7 fails on both
counts. Two buffers of 18 phases need 36 words, and its busiest bank
would receive more updates than it has cycles. Bank counts from 8 to 12
are accepted. The count is a parameter of the slice, set to 10, and
the first synthesis confirms it against the cell estimate. The map and
its checks for 7 to 12 banks are given in the Rajkot-PAC reference
model, section 3.

3.2 Throughput
--------------

A chip brings 16 updates every 2.25 cycles, which is 7.11 updates a cycle.
Each bank retires one read-modify-write a cycle, so at least 8 banks are
needed. With B = 10 the busiest bank holds 13 phases and receives
13 x 16 = 208 updates in a symbol of 124 x 2.25 = 279 cycles, a load of
74.6%. Every bank is therefore idle in at least 25% of its cycles, and the
drain (section 4) uses those cycles. The stated throughput is one chip
every 2.25 cycles with all 16 updates applied, no backpressure and no bin
dropped.

3.3 Distributor and queues
--------------------------

The target generator rotates the mask by m = n div 4 to find the 16 q
values of the beat, and derives from each the bank, the word and the
buffer. The distributor writes the entries of one beat into the per-bank
queues in one cycle. Each entry holds the word address (the buffer
included) and the two bins.

The queues absorb the bursts of one beat, up to four entries in one
bank, and the entries left from earlier beats. Their depth is set from a
simulation of the queues over the standard length-31 code masks, every
chip alignment and the 2, 2, 2, 3 beat spacing, with margin. Each queue
holds 8 entries. The standard masks need 5 at the nominal spacing and 7
with every beat two cycles apart (Rajkot-PAC reference model,
section 4.4).

No update is dropped for the masks of the length-31 codes 1 to 8, in any
combination on the four slices and changed at any dwell boundary, in
every stream whose beats are at least two cycles apart. These masks
stand in for the channel's own codes, and the check is to be run again
on the channel's masks before the statement is quoted for them
(Rajkot-PAC reference model, sections 2 and 4.4). About 1.7% of all
16-pulse masks need more than 8 entries at the nominal spacing. For such
a mask the update is dropped, ``sts_overflow`` is set until reset and
the dwell's results carry the overflow flag.

3.4 Lane loop and forwarding
----------------------------

The lane is a read-modify-write loop on its macro, four stages long. The
macro's read of a word that is written at the same edge is undefined, and
a sum reaches the macro three cycles after its read. An update must
therefore see the sums of the three updates ahead of it in its lane.

The address compares are made in the read stage, against the updates in
the add and write stages. In the select stage the newest matching sum
replaces the macro's read data. It is either the sum in the write stage
or the sum written at the previous edge, which a register keeps for this
purpose. The update one stage ahead is still in the adder at that point,
so its sum is bypassed into the adder in the next cycle. The select stage
closes the macro's clock-to-data time, the multiplexer and the register
setup in one cycle. It is the critical path of the slice, and its timing
rests on the abstract macro view (estimate).

Each word has a valid bit in flops. The bits of the buffer that a dwell
enters are cleared at its start, and an update whose word is not yet
valid adds to zero instead of the read data. Sums saturate at 2^23 - 1.
The longest legal dwell reaches 128 x 16 x 2,048 = 2^22, so saturation
is only a safeguard.

4 Dwell boundaries, drain and dump
==================================

The top runs a dwell for ``DWELL.LENGTH`` x 124 beats and marks its last
beat with ``bc_last`` (Rajkot-PAC interface datasheet, sections 3.2 and
4.1). The slice takes the first beat after reset, and the first beat after
a beat with ``bc_last``, as the first beat of a new dwell. It samples
``cfg_enable`` and ``cfg_mask`` with that beat and switches the target
buffer. Because the boundary is marked on the last beat, a dwell is
finished and drained even when the sample stream stops right after it.

Updates of the old dwell that are still queued finish into the old buffer.
The drain of a bank starts only when neither its queue nor its read,
select, add and write stages hold an update of the old dwell, so every
word read is final. The dump reader then reads each word of the old buffer
once, in read-port cycles that no update claims, and sends it on the dump
bus with its phase. A word whose valid bit is clear is sent as zero. Words
leave at most every second cycle, because the top writes two profile cells
for each. The order of the 124 words is free. The last word carries
``dump_last`` and the dwell's ``dump_overflow``.

The drain needs at least 248 cycles for its 124 words and ends in about
300, because every bank has at least 25% idle read cycles. The shortest
dwell is 16 x 279 = 4,464 cycles, so a drain always ends long before the
buffer is entered again. A disabled slice ignores the beats of its dwell
and sends no dump.

5 Profile store, CFAR and peak search
=====================================

5.1 Profile store
-----------------

Each slice's dump is written into that code's 256x32 profile macro. The
word of phase p gives cells 2p and 2p + 1, written in two cycles at
addresses 2p + h. Cells 0 to 247 are used, 23 bits each. The dump writes
and the CFAR reads take precedence over the profile window of the register
file.

5.2 Dwell snapshot
------------------

Every dwell carries a snapshot, taken at its start, of the enable set, the
CFAR settings and the configuration sequence number. The drain wait, the
CFAR run and the results of a dwell use the snapshot of that dwell. A
slice disabled at a boundary still drains its last dwell, and a newly
enabled slice is first waited for at the end of its first full dwell.

5.3 CFAR and peak search
------------------------

When every slice of the snapshot has drained, one CFAR engine runs over
their profiles in slice order. It reads each profile once in cyclic order
with the wrap that the window needs, 248 + 2(G + W) reads at most, and
keeps the window in a register delay line of 2(G + W) + 1 cells. For
every cell it forms the sum of the W cells on each side beyond the G
guard cells. The noise estimate is that sum divided by 2W, which is a
shift because W is 4, 8 or 16. A cell is detected when
16 x x[j] > SCALE x NOISE[j], SCALE being unsigned 4.4. The reported cell
is the largest detected cell, or the largest cell when none is detected,
and ties go to the lowest cell index (Rajkot-PAC interface datasheet,
section 6.1).

A profile takes about 300 cycles, so the four finish about 1,300 cycles
after the last drain ends. The next dump begins at least 4,464 cycles after
the previous one, so the CFAR never meets a dump of the following dwell.

6 Result queue
==============

Results wait in an 8-entry queue in front of the result port, one result
for each slice of the snapshot in slice order. The queue holds the
results of two dwells of four codes. A result that finds the queue full
is discarded, sets ``STATUS.OVERRUN`` and sets the overrun bit of the next
result that enters the queue. The word format and the handshake are given
in the Rajkot-PAC interface datasheet, section 6.

7 Clocks, resets and modes
==========================

7.1 Clocks and modes
--------------------

The clocks, resets and modes are listed below. The constraints use these
names (Rajkot-PAC constraints, sections 1 and 2).

=========== ============ ========================================= ===============================
Name        Kind         Value                                     Note
=========== ============ ========================================= ===============================
``clk``     clock port   890.3 ps in ``func``, 10 ns in ``shift``  Core clock, both levels
``pclk``    clock port   10 ns in both modes                       APB clock, top only,
                                                                   asynchronous to ``clk``
``rst_n``   reset input  active low                                Core reset
``presetn`` reset input  active low                                APB reset
``func``    mode         ``scan_en`` = 0                           Functional
``shift``   mode         ``scan_en`` = 1                           Scan shift at 100 MHz on both
                                                                   clocks
=========== ============ ========================================= ===============================

ASAP7 has no scan flop with an asynchronous reset, so every flop has a
synchronous reset or none. Each raw reset reaches only its synchronizer.
``rst_n`` is synchronized in the top and is synchronous at the slice pin.
``presetn`` is synchronized in the ``pclk`` domain.

7.2 Reset lengths
-----------------

The minimum length of each reset, from the Rajkot-PAC interface datasheet,
section 7, is given below with what it must cover.

=========== =================================== ==========================================
Reset       Minimum length                      Covers
=========== =================================== ==========================================
``rst_n``   4 ``pclk`` and 16 ``clk`` cycles,   The core synchronizer, the register stages
            both clocks running                 to the slices, the latch cycle of every
                                                clock gate, and the ``pclk`` side's view of
                                                the reset through its own synchronizer
``presetn`` 4 ``pclk`` and 16 ``clk`` cycles,   The ``pclk`` synchronizer, the latch cycle
            both clocks running                 of every ``pclk`` gate, and the core's view
                                                of the configuration request falling
=========== =================================== ==========================================

The first beat accepted after ``rst_n`` is the one sampled 3 cycles after
the pin rises, in the first cycle after the reset leaves its synchronizer.

7.3 Reset of one domain alone
-----------------------------

A core reset alone clears the front end, the slices, the dwell state, the
profile control and the result queue. While it lasts, the sample port
ignores beats, ``res_valid`` is low, register accesses complete normally
on the ``pclk`` side, a commit is held, and a profile read ends at once
with ``apb_pslverr`` and data 0. When the ``pclk`` side sees the core
leave reset, it sends the last committed set again, so results resume
without an APB write. The core starts no dwell before it holds a set and
has seen a symbol strobe. The dwell sequence number restarts at 0.

An APB reset alone returns the register file, the staged and committed
sets and the ``pclk`` side of both handshakes to their reset values, and
the APB port is idle while it lasts. The core keeps the set it holds and
goes on running. A configuration transfer that the reset cuts off is
either applied whole or not at all, and the core side of each handshake
returns to idle.

7.4 Configuration transfer
--------------------------

Configuration registers are staged on the ``pclk`` side. A write to
COMMIT moves the whole set to ``clk`` in one request and acknowledge
handshake with the data held, and the core applies it at the next dwell
start, so a dwell never runs with half a configuration. Status moves back
by a handshake of the same kind. ``STATUS.PENDING`` is set by a commit and
clears only when ``STATUS.FIRST_SEQ`` holds the number of the first dwell
run with that commit's set (Rajkot-PAC interface datasheet, section 5.2).

8 Scan and clock gating
=======================

Both levels are full scan, with ``scan_en`` as the only test control.
The slice has 8 chains on ``clk``. Chain i of the top runs through chain i
of each slice, so the top has 8 ``clk`` chains and one ``pclk`` chain
(``scan_in[8]``). Chains are stitched by placement. With about 5,200 scan
flops a slice, a slice chain holds about 650 flops (plan estimate).

Clock gates cover each lane's pipeline, the queue storage, the CFAR delay
line and the configuration shadows, and synthesis may infer more.
``scan_en`` drives every gate's test enable. Every hand-placed gate is
forced open while its domain's reset is asserted, so that the flops
behind it take their synchronous reset, and each minimum reset length
counts the gate's latch cycle. Synchronizers, clock gates and SRAMs sit
behind the wrappers ``sync_cell``, ``clock_gate``, ``acc_ram`` and
``profile_ram``.

9 Memories
==========

The block contains 44 macros, listed below. Both are the PDK's abstract
views, with typical-only timing (218 ps read, 50 ps setup and hold), so
sign-off derates them by 10% (240 ps read). Every SRAM timing, area and
power figure in this document is an estimate.

===================== =========================== ============== ===== ========
Macro                 Use                         Size (um)      Count Power
===================== =========================== ============== ===== ========
``fakeregfile_32x46`` accumulate lane, 1R1W        6.08 x 16.80   40    1.2 mW
``fakeram7_256x32``   profile store, single port  8.36 x 42.00   4     2.0 mW
===================== =========================== ============== ===== ========

Both clock pins of the two-port macro (``rclk`` and ``wclk``) are on
``clk``. Write masks are tied to all ones. The PDK's simulation models OR
each write into the old word, so the project keeps its own model of both
macros, in which a write replaces the word. In the two-port model a read
of the word written at the same edge returns X, and in the single-port
model a read in a write cycle returns the old word. A read with the enable
low returns X.

The PDK's Liberty gives every macro clock pin 1.345 pJ a transition,
about 6.2 mW for a 32x46 macro and 3.2 mW for a 256x32 macro at
1,123.2 MHz. That figure describes no real macro. A committed script
therefore makes a run-time copy of each macro's Liberty without internal
power, and the sign-off power and IR checks count each macro at the
budget in the table (``power.macro_mw`` in the locked limits). The PDK's
figure is kept as a bound in the IR record.

10 Floorplan
============

10.1 Slice
----------

The slice estimate is 25,000 cells, about 5,200 of them scan flops of
0.36 um2, with about 3,400 um2 of cells and 10 x 6.08 x 16.80 = 1,021 um2
of macros. At the specification's 56% utilization this needs a core of
4,421 / 0.56 = 7,900 um2. With a height 1.5 times the width, the core is
sqrt(7,900 / 1.5) = 73 um wide and 109 um tall. These sizes are the
plan's estimate. The outline in force is derived in the same way from
the first synthesis at 10 banks, and is kept with its figures in the slice
layout settings (``flow/pac_slice.tcl``). That synthesis gave 15,222 cells
of 2,524 um2, so the core is 65.0 um wide and 97.5 um tall. The top's
sizes in section 10.2 are the plan's estimate and are derived again from
that outline.

The ten macros stand in two columns of five against the west and east
edges and the north edge. A column is at least 5 x 16.80 = 84 um tall,
which leaves the south part of the core for the pins. The macro pins lie on the west edge of the macro in R0, so
the west column is placed MY and the east column R0, and every pin edge
faces the centre. The space between the columns holds each lane's logic
against its macro's pins. The slice input registers, the target
generator, the distributor and the dump reader sit in the south centre
beside the pins.

10.2 Top
--------

The die is about 330 um wide and 180 um tall. The four slices sit in a
row along the north edge, all in R0, with channels of 10 um, which is the
specification's largest channel. The width follows from
4 x 73 + 3 x 10 = 322 um and 4 um at each end. The height is the slice's
109 um, a 10 um channel, the 42 um profile macros and about 19 um of cell
rows along the south edge.

The top's logic and its four profile macros lie in a strip along the
south. Each profile macro sits under its slice's dump pins. The sample
front end and the clock entry are at the centre of the south edge, and the
APB register file, the CFAR engine and the result queue are at the west
end. The broadcast centre register sits at the middle of the strip, and
each repeater register below its slice's broadcast pins.

10.3 Pins
---------

The pin counts for each edge are given below.

========== ====== ===== ====================================================
Level      Edge   Pins  Ports
========== ====== ===== ====================================================
pac_slice  south  141   every port of the slice
pac_top    south  47    ``clk``, ``rst_n``, sample, symbol strobe, scan
pac_top    west   156   APB (90) and result port (66), beside the strip
========== ====== ===== ====================================================

The slice's 141 pins spread along its south edge on M5, at an average
pitch of about 0.5 um.

10.4 Layers and power grid
--------------------------

Slices route on M1 to M6, the top's signals reach M7, and M8 and M9 carry
only power. The slice grid ends in M6 straps, which the top's M8 and M9
grid reaches through M7.

11 Clock tree
=============

Insertion is at most 595 ps from the die clock pin to every flop and macro
clock pin, and skew at most 100 ps over the whole domain, slices
included. The slice trees and the top's tree share only the root, so the
skew is held with the 5% derate applied. The budget is as follows.

========================================= ============= ==================
Segment                                   Latency (ps)  Note
========================================= ============= ==================
slice clock pin to every slice sink       205 to 235    same in all four
top trunk to the four slice clock pins    265 to 275    inner slices padded
die clock pin to every top sink           470 to 510
die clock pin to every slice sink         470 to 510    sum of the two above
========================================= ============= ==================

Every sink then lies between 470 and 510 ps. The derated worst pair is
510 x 1.05 - 470 x 0.95 = 89 ps, within the 100 ps limit, and the
longest insertion with derate is 510 x 1.05 = 536 ps, within 595 ps.
Sign-off asks that the registers on port paths of each level stay within
5% of the period (44.5 ps) of the mean arrival. The top's window is 40 ps
wide and the slice's 30 ps, and the mean lies inside each, so no port
register can be further from it. Macro clock pins may run up to 20 ps
ahead of the lane flops inside the window to ease the macro's hold
(estimate, from the abstract view).

The broadcast and dump buses cross between top flops and slice flops at
both corners. Hold on these crossings must be clean at SS and FF with
8 ps uncertainty, and the hold buffers stay under 10% of the cell area,
so the window is held tight rather than repaired with buffers. The
handed-off latency budget of each slice is the one that the top tree
meets, measured on the routed slice (Rajkot-PAC integration notes,
section 2).

12 IR drop
==========

Static IR drop is at most 2% of the supply on each rail. Because the
drops of the two levels add, the limit is divided into 0.5% inside the
slice and 1.5% from the top's feed points to the slice pins and top
cells. The top's sign-off counts each hardened slice at the power of its
own sign-off run, so the top's 1.5% carries the current of all four
slices. The split is confirmed at the first full pass. The macro currents
rest on the budgets of section 9 (estimate).

13 Budgets
==========

The targets that the design is held to are listed below with the check
that measures each. Those that sign-off does not measure are measured by
the project's own scripts.

=============== ============================================= =============================
Item            Target                                        Measured by
=============== ============================================= =============================
cells           25,000 a slice and 11,000 top own (plan       sign-off size check against
                estimate, first slice synthesis 15,222).      the locked ``cells``
                The locked ``cells`` is twice that, and the
                check allows 1.5 times it
banks           10 planned, 8 to 12 accepted                  slice parameter, first
                                                              synthesis
throughput      one chip every 2.25 cycles, all 16 updates,   workload testbench run
                nothing dropped (at most 2,250 cycles a       (``bench_cycles_per_kchip``,
                thousand chips, 0 dropped bins)               ``bench_dropped_bins``)
latency         sample port to slice port 6 cycles (4         testbench assertions
                planned), slice input to write 8 (7 planned)
setup           SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty,   sign-off, and own flat
                macros derated 10%                            timing script
hold            SS and FF, 8 ps uncertainty                   sign-off, and own flat
                                                              timing script
hold cells      under 10% of cell area                        own script
clock           insertion 595 ps, skew 100 ps over both       own flat script, sign-off  
                levels, port registers 44.5 ps from the mean  for port registers
Vt              SLVT at most 35% of cells, LVT free           own script
utilization     slice 56% at RTL freeze                       own floorplan script
IR drop         slice 0.5%, top 1.5% (macro power estimate)   sign-off IR check
=============== ============================================= =============================
