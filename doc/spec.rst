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
stages put an uncontended entry into its macro 7 cycles after its beat
arrives at the slice input register, against the limit of 8.

A bank retires one update a cycle, so the second entry of one beat in one
bank is written after 8 cycles. The phase-to-bank map (section 3.1) allows
up to three entries of one beat in one bank, and the third waits behind
the first two. An entry can also wait behind the entries of an earlier
beat in its bank. Such a wait counts as bank contention, which the latency
limit excludes. For the standard codes 7.0% to 7.9% of updates wait long
enough to exceed 8 cycles, and no entry waits more than 4 cycles, so every
update is written within 10 cycles (Rajkot-PAC reference model,
section 4.2).

The RTL asserts the three uncontended figures. ``beat_reaches_slice`` in
``pac_top`` checks the 4 cycles to every slice port, and
``first_entry_latency`` and ``second_entry_latency`` in ``pac_slice``
check the write of the first and second entry of a beat in each bank after
7 and 8 cycles.

Every slice input and output is registered next to its pin. The slice
port budget leaves 60% of the period to the top side of each crossing,
in both directions (534 ps), as set in the Rajkot-PAC constraints,
section 3.2.

3 Accumulation
==============

3.1 Phase-to-bank map
---------------------

Each slice has B accumulate lanes (banks), 12 in this design. Every lane
owns one 32x46 two-port macro, and a word holds the two 23-bit sums of
one phase (half-chip 0 in bits 22:0, half-chip 1 in bits 45:23). Phase
p = 4q + r is numbered i = 31r + q and is placed in bank i mod B at word
i div B. The second dwell buffer starts at word ceil(124/B). For B = 12
the bank is (q + 7r) mod 12, because 31 mod 12 = 7. The second buffer
starts at word ceil(124/12) = 11, so 22 of the 32 words are used. Banks 0
to 3 hold 11 phases a buffer and banks 4 to 11 hold 10.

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
are accepted. The queue, drop and drain guarantees of sections 3.2 to 4
are shown for 12 banks only, and a build with another count must show
them again. With 8 banks, for example, the busiest bank receives
16 x 16 = 256 updates in the 248 cycles of a symbol with every gap at
2 cycles, more than it can retire. The map and its checks for 7 to 12
banks are given in the Rajkot-PAC reference model, section 3.

The count is the slice parameter ``BANKS``, and the first synthesis of
the slice set it. The slice RTL of commit d34d5d8 was synthesized with 8
to 12 banks, which gave the cell counts below (Rajkot-PAC run log,
record R3).

===== ======
B     Cells
===== ======
8     12,169
9     14,001
10    15,222
11    15,687
12    17,003
===== ======

Every count lies below the planned 25,000 cells, so 12 banks come nearest
and were chosen (commit 12268c3). No function was added or removed to
reach a size.

3.2 Throughput
--------------

A chip brings 16 updates every 2.25 cycles, which is 7.11 updates a cycle.
Each bank retires one read-modify-write a cycle, so at least 8 banks are
needed. With B = 12 the busiest bank holds 11 phases and receives
11 x 16 = 176 updates in a symbol of 124 x 2.25 = 279 cycles, a load of
63.1%. Every bank is therefore idle in at least 36.9% of its cycles, and
the drain (section 4) uses those cycles. The stated throughput is one chip
every 2.25 cycles with all 16 updates applied, no backpressure and no bin
dropped.

3.3 Distributor and queues
--------------------------

The target generator rotates the mask by m = n div 4 to find the 16 q
values of the beat, and derives from each the bank, the word and the
buffer. The distributor writes the entries of one beat into the per-bank
queues in one cycle. Each entry holds the word address (the buffer
included) and the two bins.

The queues absorb the bursts of one beat, up to three entries in one
bank, and the entries left from earlier beats. Each queue holds 8
entries. The depth was set with ten banks from a simulation of the queues
over the standard masks, and was kept when the slice went to 12 banks.
The queue simulation of the reference model with 12 banks gave the worst
occupancy of any bank queue below, at the nominal 2, 2, 2, 3 spacing and
with every gap at 2 cycles (Rajkot-PAC reference model, section 4).

================================================ ======= ===========
Masks                                            Nominal Every gap 2
================================================ ======= ===========
Codes 1 to 8, every start chip                   4       4
Codes 1 to 8, any after any at a dwell start     4       4
100,000 random 16-pulse masks                    5       6
Every 16-pulse mask                              6       7
Bound across a mask change at a dwell boundary   8       10
================================================ ======= ===========

With 12 banks, no update is dropped for any mask of at most 16 pulses at
the nominal spacing, with the masks of the four slices chosen freely and
changed at any dwell boundary. A mask with fewer pulses puts a subset of
the entries into each queue, and a first-in first-out queue served once a
cycle never grows when arrivals are removed. With every gap at 2 cycles
the steady state needs at most 7 entries, but the bound across a mask
change is 10, so no drop is proved for that case in general. The masks of
codes 1 to 8 need at most 4 entries, so for them no update is dropped in
any stream whose beats are at least two cycles apart.

An entry that finds its queue full is dropped, ``sts_overflow`` is set
until reset and the dwell's results carry the overflow flag. Beats one
cycle apart, which break the protocol, bring 16 updates a cycle to 12
banks and fill the queues (testbench run ``+test=overflow``).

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

The drain needs at least 248 cycles for its 124 words. With 12 banks
every bank is idle in at least 36.9% of its cycles at the nominal
spacing, and in the queue simulation of the standard codes the drain ends
at most 279 cycles after the last beat (Rajkot-PAC reference model,
section 4.2).

For any legal stream and any masks of the next dwell, a 12-bank slice
reads the last word of its drain at most 745 cycles after the dwell's
last beat at the top pins. In every cycle that does not follow a read,
the reader reads the lowest free bank that has words left, a free bank
being one whose queue is empty and whose lane holds no update of the old
dwell. Bank b is therefore free at most 2L + H + 2w - 1 times in the
drain before its last word is read, w being its own number of words and
L and H those of the banks below and above it. Bank 11 has the largest
count, 247. The drain starts 6 cycles after the last beat at the top
pins, the old dwell keeps a bank busy for at most 11 more cycles (8
queued updates and 3 lane stages), and the next dwell brings fewer than
372 beats, so at most 48 updates to each phase, in the 739 cycles that
follow. Every bank is then free more often than its count allows.

The shortest dwell lasts 16 x 124 beats, at least 3,968 cycles, so with
12 banks a drain always ends long before the buffer is entered again. A
disabled slice ignores the beats of its dwell and sends no dump.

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
CFAR settings, the noise floor and the configuration sequence number. The drain wait, the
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
16 x x[j] > SCALE x max(NOISE[j], FLOOR), SCALE being unsigned 4.4 and
FLOOR the noise floor of the snapshot (register NOISE_FLOOR, release 1.1).
The reported cell is the largest detected cell, or the largest cell when
none is detected, and ties go to the lowest cell index (Rajkot-PAC
interface datasheet, section 6.1).

The floor is applied in the stage that forms the noise estimate. That
stage registers both the plain estimate, which travels with the cell to
the NOISE field of the result, and the estimate raised to FLOOR, which
feeds the SCALE multiplier. The pipeline keeps its length, so release 1.0
behaves exactly as release 1.1 with FLOOR = 0.

A profile takes 263 + 2(G + W) cycles, at most 301. The run starts 7
cycles after the last drain of the snapshot reads its last word, and the
result of the last of n enabled slices enters the result queue
9 + n(263 + 2(G + W)) cycles after that read, at most 1,213. With the
drain bound of section 4, and with ``res_ready`` high, the last result of
a dwell is offered at most 1,958 cycles after the dwell's last beat at
the top pins. The next dump begins at least 3,968 cycles after the
previous one, so the CFAR never meets a dump of the following dwell.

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
with ``apb_pslverr`` and data 0. The profile window read crosses to
``clk`` by a four-phase handshake, in which a core reset clears the
acknowledge. A read that the reset cuts off therefore also ends with
``apb_pslverr`` and data 0, and never with the data of an earlier read.
When the ``pclk`` side sees the core leave reset, it sends the last
committed set again, so results resume without an APB write. The core
starts no dwell before it holds a set and has seen a symbol strobe. The
dwell sequence number restarts at 0.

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
The slice has 8 chains on ``clk``. Chain i of the top runs from
``scan_in[i]`` through chain i of ``u_slice0`` to ``u_slice3`` in turn and
then through the top's own ``clk`` flops to ``scan_out[i]``, so the top
has 8 ``clk`` chains and one ``pclk`` chain (``scan_in[8]``). The slices
come first because the RTL already joins their chains in that order, and
the equivalence proofs compare the layout with it. Chains are stitched by placement. The placed slice has
6,029 scan flops, 753 or 754 a chain (Rajkot-PAC own checks, section 7).

Clock gates cover each lane's pipeline, the queue storage, the CFAR delay
line and the configuration shadows, and synthesis may infer more.
``scan_en`` drives every gate's test enable. Every hand-placed gate is
forced open while its domain's reset is asserted, so that the flops
behind it take their synchronous reset, and each minimum reset length
counts the gate's latch cycle. Synchronizers, clock gates and SRAMs sit
behind the wrappers ``sync_cell``, ``clock_gate``, ``acc_ram`` and
``profile_ram``.

Release 1.4 adds 28 gates to each slice and 30 to the top, in front of
registers that were clocked in every cycle but load only under a
condition that the RTL already writes (section 15.2). Each enable is
exactly that condition, so the gated registers take the same values in
the same cycles as before. The word valid gate of a lane, for example,
opens on ``clear_valid | head_valid | !rst_n``. The test enable is
``scan_en``, which five submodules of the top (``pac_front_end``,
``pac_dwell_ctrl``, ``pac_status_transfer``, ``pac_profile_access`` and
``pac_apb_regs``) take as a new input port for it. The reset term of an
enable is the reset of the registers behind the gate, not that of the
domain. The ``pclk`` status copies, which ``apb_link_rst_n`` resets, open
on ``!apb_link_rst_n``, and a gate in front of registers without a reset
has no reset term.

9 Memories
==========

The block contains 52 macros, listed below. Both are the PDK's abstract
views, with typical-only timing (218 ps read, 50 ps setup and hold), so
sign-off derates them by 10% (240 ps read). Every SRAM timing, area and
power figure in this document is an estimate.

===================== =========================== ============== ===== ========
Macro                 Use                         Size (um)      Count Power
===================== =========================== ============== ===== ========
``fakeregfile_32x46`` accumulate lane, 1R1W        6.08 x 16.80   48    1.2 mW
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

The slice outline is derived from the synthesis of the twelve-bank slice
with the RTL that followed the choice of bank count, which gave 17,346
cells and 3,923 um2 with its macros (Rajkot-PAC run log, record R3). Of
that area 2,934 um2 are cells, and synthesis counts each lane macro at its
Liberty area of 82.4 um2. Utilization takes the macro outline instead, 12
x 6.08 x 16.80 = 1,226 um2. At the required 56% utilization the core takes
(2,934 + 1,226) / 0.56 = 7,428 um2. The die is the outline that the top
sees, so the die, not the core, is 1.5 times as tall as wide. Its width
must be a whole number of sites (0.054 um) and its height a whole number
of rows (0.27 um), which lets the width step only by 0.54 um. With the
1.08 um core margin on each side, a die of 71.82 x 107.73 um gives a core
of 69.66 x 105.57 um (7,354 um2), a utilization of 56.6 % and a die area
of 7,737 um2. The next step, 72.36 x 108.54 um, would give 55.7 % but a
die area of 7,854 um2, over the limit of 7,850 um2. The derivation
stands with the slice layout settings (``flow/pac_slice.tcl``).
The cell area moves by a few percent until the RTL is frozen, which is
less than 2 points of utilization. A larger change derives the outline
again.

The twelve macros stand in two columns of six against the west and east
edges, flush with the north edge. The column pitch is 17.28 um, eight
steps of the 2.16 um grid that keeps each macro's M4 pins on the M4
tracks, so a column is 5 x 17.28 + 16.80 = 103.20 um tall and runs nearly
the full core height. The macro pins lie on the west edge of the macro in
R0, so the west column is placed MY and the east column R0, and every pin
edge faces the centre. The 69.66 - 2 x 6.08 = 57.50 um between the
columns holds each lane's logic against its macro's pins. Rows stop
1.08 um short of each pin edge, and a 2.16 um strip along it is kept for
hold buffers. The slice input registers, the target generator, the
distributor and the dump reader sit in the south centre beside the pins,
which all stand on the south edge.

10.2 Top
--------

The die is about 330 um wide and 180 um tall. The four slices sit in a row
along the north edge, all in R0, at a pitch of 78.432 um. The pitch is a
whole number of the top's M5 tracks (0.048 um), so every slice pin stays
on a track. Four slices of 71.82 um then span 307.116 um with channels of
6.612 um between them, against the largest channel of 10 um. A further
10.36 um of core on each side carries the register file's west-edge ports
past the first slice and keeps the row centred on the clock entry, so that
the slice clock pins lie symmetric about it. With the core margin the
width is 307.116 + 2 x 10.36 + 2 x 1.08 = 330.0 um.

The height is the slices' 107.73 um, a 12.0 um channel under them for the
dump buses and the hold strips, the 42 um profile macros and a 16.2 um
band of cell rows along the south edge, so 107.73 + 12.0 + 42 + 16.2 +
2 x 1.08 = 180.1 um. The channel is 2.16 um wider than the dump buses
need, so that the top edge of each profile macro clears an M6 strap. The derivation stands with the top layout settings
(``flow/pac_top.tcl``).

Each profile macro is centred under the span of its slice's dump pins,
12.0 um below the slice, with its pins facing west. The sample front end
and the clock entry are at the centre of the south edge, and the APB
register file, the CFAR engine and the result queue are at the west end.
The broadcast centre register sits at the middle of the south band, and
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

10.5 Placement
--------------

Both levels were placed at commit 4638066 with these outlines, with scan
flops and clock gates in place and before the clock tree was built. The
worst setup slack at SS, with the 5% derate and 27 ps uncertainty, is
+40.8 ps in the slice and +34.7 ps at the top. The macro timing in both
rests on the abstract views (estimate).

10.6 Compact top
----------------

Release 1.2 lays out release 1.1's top again on a smaller die. The
slices, the function, the ports and every target stay as they are, and
only the top's outline, floorplan, clock tree and layout change. The die
is 309.42 x 154.17 um (47,703 um2), 20 % under release 1.0's 59,429 um2,
against the goal of at most 51,000 um2. The derivation stands with the
compact top's layout settings (``flow/pac_top_compact.tcl``), which are
read over those of release 1.0.

The four slices keep their row and their pitch of 78.432 um, so they
span 307.116 um. The core is the least whole number of sites that holds
the row once the west edge of the first slice lies on the 0.048 um track
grid: 5,690 sites of 0.054 um, or 307.26 um. Each end slice then stands
1.152 um from the edge of the die, and no port can enter beside the
slices. The register file and the result port therefore move down the
west edge to the strip.

The profile macros stand upright on the south edge of the core, 1.08 um
above it, so that the rows below them fall inside their halo. The slices
stand against the north edge, 1.2 um above the macros, which is the halo
rounded up to whole rows. The core is then 1.08 + 42 + 1.2 + 107.73 =
152.01 um tall (563 rows), and the rows of the strip run from 1.08 um to
1.08 um under the slices, 43.2 um in all.

Each profile macro stands 4.29 to 4.32 um east of its slice's last dump
pin, in R0 with its pins facing west. Its hold strip and halo lie
between, and its profile store sits under the dump pins. The result
queue and the register file lie between the first and the second macro,
and the CFAR engine and the front end spread around the second. The strip
holds about 2,300 um2 of cells at placement, 20 % of its 11,454 um2 of
rows, or 27 % of its core area with the macros counted.

The pins of the compact top are listed below. Every south pin lies
between the second and the third profile macro, and the clock enters at
the centre of the die.

========== ====== ===== ==================== ==========================================
Level      Edge   Pins  Place (um)           Ports
========== ====== ===== ==================== ==========================================
compact    south  26    141.7 to 152.2       sample bus and symbol strobe
compact    south  2     153.2 to 156.2       ``clk``, ``rst_n``
compact    south  10    157.2 to 169.2       ``scan_en``, ``scan_in``
compact    south  9     170.2 to 182.7       ``scan_out``
compact    west   90    2.5 to 22.5          APB, ``pclk``, ``presetn``
compact    west   66    23.5 to 43.5         result port
========== ====== ===== ==================== ==========================================

The profile macros are not turned. A macro turned by 90 degrees would lie
along the strip and let it be about 20 um lower. Its signal pins are
0.024 um squares on M4 along one edge, and its supply pins run on M4,
so a turned macro would put every pin on an edge along which M4 runs,
and the macro grid's M5 straps would run along its supply pins instead
of across them. Neither was shown to work, and no run was made with
turned macros. The upright outline is 6.5 % under the goal.

Three outlines were laid out through placement and global routing, and
the smallest was taken, since it routed with no overflow and timing met
(Rajkot-PAC run log, record R19).

10.7 Spare cells
----------------

Release 1.3 lays out the compact top of release 1.2 again with spare
cells, so that a fault found after tape-out can be mended by new wiring
alone (section 14). The outline, pins, slice row, power grid and clock
tree plan are those of section 10.6, and the slices are release 1.0's.
The plan below was written before the layout; the layout settings
(``flow/pac_top_spare.tcl``) carry it in the same numbers, and the
project's spare check holds the layout to it (Rajkot-PAC own checks,
section 8).

**Mix.** A small fix needs state, a few gates of logic, a way to move a
select or a bit, and its own timing repair. The spares are therefore:

========== ====================== ============================================================
Kind       Cell                   Reason
========== ====================== ============================================================
flop_clk   SDFHx1, clock ``clk``  new state in the core domain; the kind of every register
                                  of the top
flop_pclk  SDFHx1, clock ``pclk`` new state in the register file's domain
nand2      NAND2xp5               two-input logic and, with nor2, any function
nor2       NOR2xp33               two-input logic, decodes of inputs that must be low
aoi21      AOI21xp5               a set or hold term in one cell (sticky flags)
oai21      OAI21xp5               the dual of aoi21
mux2       AO22x1                 the kit has no two-input multiplexer: an AO22 with its
                                  second select from a spare inverter is one
aoi22      AOI22xp5               an inverting multiplexer or hold term
xor2       XOR2xp5                compare of two toggles (handshakes and clears)
inv        INVx1                  polarity, and the second select of a mux2
buf        BUFx2                  a buffer for a short new net
buf_strong BUFx4f                 a buffer for a long or loaded new net
delay      HB1xp67                hold repair of a new path, the cell that the flow's hold
                                  repair uses
tiehi      TIEHIx1                a new constant 1 (a changed reset value or ID bit)
tielo      TIELOx1                a new constant 0
========== ====================== ============================================================

Every register of the top is an SDFH scan flop (SDFHx1 as the scan swap
makes it, resized by repair where it must drive more; spare flops are
resized in the same way) with a synchronous reset, which is logic in
front of its D pin, so a spare flop with reset is a spare flop
and a nand2 or nor2 of its cluster, and one without is the flop alone.
There is no spare clock gate: a new register takes its enable as logic,
as the status flags do. The cells are LVT, as the top's registers and
most of its logic are.

**Places and count.** Clusters stand on a regular grid over the strip's
rows: twelve columns 25.92 um apart from x = 16.2 um, each 4.4 um or more
clear of a profile macro, and two rows at y = 11.88 and 33.48 um, which
cut the strip's 43.2 um of rows into four equal bands. No point of the
strip is then more than 18.6 um from a grid cluster. Five more clusters
stand at the centre of the cells of the register file, the status
transfer, the configuration transfer, the result queue and the CFAR
engine, placed there after global placement. The counts are below; each
cluster's count of cells includes its own tie cell.

=============== ======== ======================================================= =======
Cluster         Clusters Contents                                                Cells
=============== ======== ======================================================= =======
grid            24       2 flop_clk, 2 nand2, 2 nor2, aoi21, oai21, mux2, aoi22,  20
                         xor2, 2 inv, buf, buf_strong, 2 delay, tiehi, tielo
register file   1        3 flop_pclk, 4 nand2, 6 nor2, 2 aoi21, 2 oai21, 3 mux2,  37
                         2 aoi22, 2 xor2, 4 inv, 2 buf, buf_strong, 3 delay,
                         tiehi, tielo
status          1        3 flop_clk, 3 flop_pclk, 3 nand2, 4 nor2, 2 aoi21,       35
                         2 oai21, 2 mux2, 2 aoi22, 2 xor2, 4 inv, buf,
                         buf_strong, 3 delay, tiehi, tielo
configuration   1        2 flop_clk, 2 flop_pclk, 2 nand2, 2 nor2, aoi21, oai21,  23
                         2 mux2, aoi22, xor2, 2 inv, buf, buf_strong, 2 delay,
                         tiehi, tielo
result queue    1        3 flop_clk, 3 nand2, 3 nor2, 2 aoi21, 2 oai21, 2 mux2,   27
                         aoi22, xor2, 3 inv, buf, buf_strong, 2 delay, tiehi,
                         tielo
CFAR            1        as the result queue                                     27
=============== ======== ======================================================= =======

Each count includes the cluster's own tie cell. That is 629 cells, 59
flop_clk and 8 flop_pclk among them, and 63.8 um2, 2.3 % of the top's
own cell area once routed (2.7 % at placement), inside the 1 to 3 %
asked for (Rajkot-PAC run log, record R22). The register
file's cluster is the largest, since a change to a register's read value
needs a decode of the APB address, which the synthesized read logic does
not give as one net.

**Ties and outputs.** Each cluster has a TIELOx1 of its own that holds
every input of its gates and the D pins of its flops low; outputs are
left open. Spare gates and tie cells are ``dont_touch``, so that repair
neither removes nor resizes them. They are created after global
placement, at the cluster's point, so that the placer does not draw them
away from it, and detailed placement makes them legal.

**Spare flops.** Spare flops are not ``dont_touch``, since the tree
builder must connect them: each takes its clock from its own domain's
root, ``clk`` or ``pclk``, and joins that domain's tree like any other
sink. They are stitched into the scan chains with the rest of their
domain, by place, so that a spare taken into use by a later fix is
already testable and the fix leaves the chains as they are. Their QN pin
then drives the next scan input, and that is the only load a spare may
have before it is used.

**ID revision.** Synthesis folds the ID constant into the read
multiplexer, so no bit of ID comes from a cell of its own, and making it
so would change the release's RTL or synthesis. The read path has spares
beside it instead: the register file's cluster stands at the centre of
its cells, and a new revision is a decode of the ID offset from the APB
ports and a spare multiplexer in front of each changed bit's read data
register. Release 1.3's change uses it (section 14).

**Global routing.** The global routes of release 1.2 ended with 365
gcell edges over the capacity that the router holds back, 158 of them
over the first profile macro, 174 over the second and 33 over the third,
between 27 and 44 um up the strip. The nets on them are the strip's
east-west traffic where it meets the slices' pins: the configuration set
on its way to the first two slices' repeaters, the register file's and
result port's nets from the west pins, clock nets and scan, and a few of
the profile read nets. Over a macro M6 is the only layer that runs east
to west, and the router held back a quarter of it, as of every layer,
for pin access. Cell pins are on M1 and are reached through M2 and M3,
so the spare top holds back 10 % of M6 and a quarter of the other layers.
A region setting that would have held back less over the macros alone
was tried first and raised the count, since the router applies it at the
macros' edges as a cut in capacity (Rajkot-PAC run log, record R22).

**Release 1.4.** Release 1.4's top, ``pac_top_lp``, is laid out with the
same plan, and every spare stays free, since release 1.3's change is in
its RTL. The spare flops are not gated. They stay clocked in every cycle
and draw 0.085 mW, 0.4 % of release 1.3's logic power, so a fix that
takes one wires only its D and Q in metal, and its clock and its place in
the tree and the scan chain stay as they are. A gate in front of each
cluster's flops would save about what they draw and add a second metal
edit and a gated branch to every fix (Rajkot-PAC run log, record R25,
section 6.4).

A beside cluster stands at the centre of its block's cells unless that
point falls on a macro or within half the allowed spread (3 um) east or
west of one. The point then moves to that distance beyond the macro's
nearer east or west edge, so that the cluster stays on rows. The spare
stage places the clusters by this rule and the spare check finds their
points by it. On ``pac_top_lp`` the CFAR cluster's centre fell on a
profile macro and moved to x = 128.06 um. No beside cluster of release
1.3's layouts falls on a macro, so the rule leaves their checks as they
were.

**Release 1.5.** Release 1.5's change takes 27 spares of
``pac_top_lp``: two ``flop_pclk`` and eight gates of the status cluster,
and 17 gates of six grid clusters in the strip's west part, for the ID
(section 16.3). The other 602 stay free, with every flop still clocked
and in its chain. The register file's cluster (``spare_apb``, at
x = 94.5 um) lies farther from the APB ports on the west edge than
those grid clusters, so the planner, which takes the nearest free spare
of each kind, left it free.

11 Clock tree
=============

Insertion is at most 595 ps from the die clock pin to every flop and macro
clock pin, and skew at most 100 ps over the whole domain, slices
included. The slice trees and the top's tree share only the root, so the
skew is held with the 5% derate applied. Under the derate every ps of
insertion adds about a tenth of a ps to the skew, so no tree is padded
to a latency that the data paths do not need. The budget is as follows,
each latency the mean of the early and the late arrival at SS. The
slice's own latency is measured on the routed slice, and the trunk's
budget is the window less that latency.

========================================= ============= ====================
Segment                                   Latency (ps)  Note
========================================= ============= ====================
slice clock pin to every slice sink       176 to 201    same in all four,
                                                        within the slice
                                                        tree's own window of
                                                        175 to 215
die clock pin to every sink of the domain 290 to 330    both tops
top trunk to the four slice clock pins    114 to 129    within 10 ps of each
                                                        other
========================================= ============= ====================

The derate alone makes the worst pair of the window 330 x 1.05 - 290 x
0.95 = 71 ps. The timer also carries the larger slew of the late edge
through the tree. In release 1.0 the latest sink read 9.05 ps later and
the earliest 8.25 ps earlier than the derate alone gives, so the worst
pair of the window is about 88 ps, within the 100 ps limit, and the
longest insertion about 356 ps, within 595 ps. The flat check measures
both on sign-off's parasitics (Rajkot-PAC own checks, section 5).

The layout flow judges the windows on its own estimates, and the
project's flat check on sign-off's parasitics, which read the slices'
sinks about 10 ps faster. Each window holds the tree on both. Sign-off asks that the registers on port paths of each level
stay within 5% of the period (44.5 ps) of the mean arrival. Both windows
are 40 ps wide and the mean lies inside each, so no port register can be
further from it. Macro clock pins may run up to 20 ps ahead of the lane
flops inside the window to ease the macro's hold (estimate, from the
abstract view).

The compact top's slice pins lie about 26 um nearer the clock entry
than release 1.0's. Its tree builder reached them in 88 to 96 ps in one
layout, under the trunk's budget, which put the earliest slice sinks
98 ps ahead of the latest top sink on sign-off's parasitics. The compact
top therefore pads each slice clock pin up to at least 110 ps on the
layout flow's estimates, and then sizes the pads against the latest
slice. Its measured budget is given in the Rajkot-PAC integration notes,
section 2.

The first trees were padded at the root to the plan's first budget of
470 to 510 ps at every sink, which put 9 pad buffers (about 170 ps) in
the top's trunk and gave a flat skew of 105.7 ps at SS. Without the
padding the same trees land at about 300 to 320 ps (Rajkot-PAC run log,
record R11).

The broadcast and dump buses cross between top flops and slice flops at
both corners. Hold on these crossings must be clean at SS and FF with
8 ps uncertainty, and the hold buffers stay under 10% of the cell area,
so the window is held tight rather than repaired with buffers. The
handed-off latency budget of each slice is the one that the top tree
meets, measured on the routed slice (Rajkot-PAC integration notes,
section 2).

11.1 Release 1.4
----------------

The clock gates of release 1.4 put a gate level into most branches of the
slice's tree, and its leaf buffers are smaller and slower (section 15.3),
so the slice's sinks come about 24 ps later than in release 1.0. Both
windows are set around the trees as built. The top still pads each slice
clock pin to at least 110 ps, as in releases 1.2 and 1.3, and its tree
balances its own sinks against the later slices. The budget is given
below on the layout flow's estimates, each latency the mean of the early
and the late arrival.

========================================= ====================== ====================== ======================
Segment                                   SS (ps)                FF (ps)                Window (ps)
========================================= ====================== ====================== ======================
slice clock pin to every slice sink       210.5 to 235.4         120.8 to 136.0         205 to 240 (release
                                                                                        1.0: 175 to 215)
top trunk to the four slice clock pins    113.2, 126.3, 114.3,   --                     at least 110
                                          130.9
die clock pin to every sink of the domain 321.3 to 353.2         189.6 to 208.8         320 to 360 (release
                                                                                        1.3: 290 to 330)
========================================= ====================== ====================== ======================

The flow counts each slice at the mean of the latency that the slice's
layout writes for the top, so its figure for the domain places every
slice sink 222.3 ps behind its pin. For every slice sink to lie inside
the domain's window, the pins would have to stand between 320 - 210.5 =
109.5 ps and 360 - 235.4 = 124.6 ps, a spread of 15.1 ps. They spread
17.7 ps instead, against 10 ps in release 1.0's budget, and the latest
slice sinks reach 130.9 + 235.4 = 366.3 ps, about 6 ps past the window,
which the flow does not see (Rajkot-PAC design review, DR-38). The
window is the tree builder's target, and the limits are the flat
check's. With the derate and the slew widening that release
1.0 measured, the worst pair of the span on these estimates is
366.3 x 1.05 + 9.05 - (321.3 x 0.95 - 8.25) = 96.7 ps, within the
100 ps limit, and the longest insertion about 394 ps, within 595 ps.

The flat check on sign-off's parasitics (run R28) measured a derated
skew of 97.0 ps at SS and 56.4 ps at FF, a
longest insertion of 390.7 ps, and a hold slack of at least
67.7 ps at SS and 33.9 ps at FF on the
crossings between the slices and the top.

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

=============== ============================================= ===============================
Item            Target                                        Measured by
=============== ============================================= ===============================
cells           25,000 a slice and 11,000 top own (plan       sign-off size check against
                estimate). The locked ``cells`` is twice      the locked ``cells``
                that, and the check allows 1.5 times it.
                The twelve-bank slice synthesizes to
                17,346 cells (record R3)
banks           12, set by the first synthesis. 8 to 12       slice parameter ``BANKS``,
                accepted, with the guarantees of sections     record R3
                3.2 to 4 shown for 12 only
throughput      one chip every 2.25 cycles, all 16 updates,   workload testbench run
                nothing dropped (at most 2,250 cycles a       (``bench_cycles_per_kchip``
                thousand chips, 0 dropped bins)               2,250, ``bench_dropped_bins``
                                                              0)
latency         sample port to slice port 6 cycles (4 by      RTL assertions
                design), slice input to write 8 (7 by         ``beat_reaches_slice``,
                design)                                       ``first_entry_latency``,
                                                              ``second_entry_latency``
setup           SS 0.63 V 100 C, 5% OCV, 27 ps uncertainty,   sign-off, and own flat
                macros derated 10%                            timing script
hold            SS and FF, 8 ps uncertainty                   sign-off, and own flat
                                                              timing script
hold cells      under 10% of cell area                        own script
clock           insertion 595 ps, skew 100 ps over both       own flat script, sign-off
                levels, port registers 44.5 ps from the mean  for port registers
Vt              SLVT at most 35% of cells, LVT free           own script
utilization     slice 56% at RTL freeze                       own script (56.0% at
                                                              synthesis)
IR drop         slice 0.5%, top 1.5% (macro power estimate)   sign-off IR check
=============== ============================================= ===============================

The testbench figures are those of the sign-off bench check, in which all
nine testbench runs pass.

14 Erratum 1 and the metal-only change
======================================

Erratum 1 of release 1.2: a detection is reported only in the DETECT
bit of its result word, so a detection in a result that the full queue
discards is lost without a trace. ``STATUS.OVERRUN`` says that results
were lost, not whether one of them held a detection.

Release 1.3's change (level ``pac_top_metal``) adds the sticky flag
``STATUS.DETECTED``, bit 22:

- Every result with DETECT = 1 that a finished dwell produces sets it,
  whether the queue takes the result or discards it. The result queue
  registers the event, a result pushed with the word's bit 61 set, in the
  same cycle as its overrun event, so a discarded detection sets
  DETECTED and OVERRUN in one cycle and a clear treats them alike.
- A write of 1 to CLEAR clears it together with bits 21:16, and an event
  in the cycle in which the core applies the clear wins, as for the
  other flags.
- A core reset clears it, and an APB reset alone clears its copy on the
  ``pclk`` side, which takes the core's value again with the next status
  taken after the last clear.
- It reaches ``pclk`` in the status snapshot with the other flags, as
  qualified data, so that a read never sees it sooner than 3 ``pclk``
  cycles after its event.

ID reads 0x5041_4302. Nothing else changes.

Software that reads DETECTED as 1 while none of the results it took
since its last CLEAR had DETECT = 1 knows that a discarded result held a
detection, and can repeat the acquisition.

Erratum 2, found in the review of release 1.3 and present since release
1.0: two writes of CLEAR in consecutive APB transfers, with no idle
``pclk`` cycle between them, can let a status snapshot taken before the
core applied the first clear pass as one taken after the second, and
the flags cleared by the first then read 1 again for 3 ``pclk`` cycles.
A simulation of the status transfer alone (``make check-clear-pair``)
showed it in 21 of 64 trials with the clear pulses 2 ``pclk`` cycles
apart, and in none of 64 at 3, 4, 5 or 6 cycles apart. Release 1.3 does not mend it, since its change
is erratum 1 alone; software leaves at least one ``pclk`` cycle, or any
other access, between two writes of CLEAR. Release 1.5's sweep later
showed that one idle cycle is not enough when a synchronizer resolves
one cycle late, and mends the erratum (section 16).

The change is made on the routed layout of the spare top by new wiring
alone: the detection event, the flag, its snapshot bit and its ``pclk``
copy take spare flops, which stay in the scan chains where stitching put
them, so that the new state is testable and the chains are unchanged,
and their logic, the decode of the STATUS and ID offsets and the read
multiplexers take spare gates. No cell is added, removed, moved or
resized, and M8 and M9 are unchanged (Rajkot-PAC integration notes,
section 8).

15 Power recovery (release 1.4)
===============================

Release 1.4 lays the slice and the top out again to lower the power of
their logic. The slice, level ``pac_slice_lp`` with the module name
``pac_slice``, has release 1.0's function, outline and pins. The top,
level ``pac_top_lp`` with the module name ``pac_top``, has release 1.3's
function with erratum 1 mended in its RTL (section 14), release 1.3's
spare top and spare plan with every spare free (section 10.7), and
places ``pac_slice_lp`` four times. Its ports and registers are those of
release 1.3.

Sign-off counts every memory at its budget (section 9), so only the
logic's power can be recovered, which is a level's power less that of
its macros. Every figure below is taken on the testbench's ``workload``
run on the final netlist at 890.3 ps and the typical corner, as sign-off
measures power (Rajkot-PAC interface datasheet, section 9). The target
is a logic power of at most 19.8 mW for the four slices and the top
together, 15 % under release 1.3's 23.27 mW.

15.1 Where the power goes
-------------------------

Release 1.3's logic draws 4 x 4.358 + 5.833 = 23.27 mW on the workload,
and the clock tree and the registers take 88 % of it (Rajkot-PAC run
log, record R25). The classes of each level are given below.

============================= ========= =========
Class (mW)                    pac_slice pac_top
============================= ========= =========
Clock tree                    2.219     2.547
Registers                     1.582     2.765
Clock gates                   0.099     0.009
Hold, repair and port buffers 0.130     0.281
Spare cells                   --        0.085
Other logic                   0.328     0.146
Logic                         4.358     5.833
============================= ========= =========

A register clocked in every cycle draws 1.3 to 1.5 uW, almost all of it
in its clock pin, whether its data changes or not, and one behind a
closed gate about 0.13 uW. The slice's 598 free registers drew 0.88 mW,
more than its 5,431 gated ones (0.70 mW), and the free part of its tree
1.90 of the tree's 2.22 mW. At the top 1,783 registers on ``clk`` and
255 on ``pclk`` were free. The measures therefore aim at the free
registers and the free part of the trees.

15.2 Clock gates
----------------

A patch beside the released RTL puts a clock gate in front of each free
group whose registers load only under a condition that the RTL already
writes. Register names stay. The enables, test enables and reset terms
are given in section 8.

In the slice, 28 gates put 472 of the 598 free registers behind gates: a
word valid gate in each of the 12 lanes, a pointer gate in each of the
12 bank queues, and 4 gates in the dump reader. The 126 registers that
stay free are the port captures of the ``in_*`` registers,
``slice_rst_n`` and single-bit flags.

At the top, 30 gates put 1,051 registers behind gates, 814 on ``clk``
and 237 on ``pclk``. The groups are listed below.

================== ============================================================
Unit               Registers behind the new gates
================== ============================================================
CFAR engine        run settings, control, result, sample, shift, reference sums
                   and differences, valid, peak
profile stores     read data and window address
result queue       output data
dwell control      running, ended and drain
front end          counts and symbols
status transfer    held status, flags and the ``pclk`` status copies
profile access     window, response and held address
APB registers      staged registers and response
================== ============================================================

The CFAR arithmetic pipeline (centre, mean, noise, quarter, half, product
and detect) stays free, since its registers have no exact enable short
of comparing their data. The profile stores' port data and address, the
port captures of the front end and the broadcast, and small groups and
pulses stay free as well.

Each patched level's synthesized netlist is proved equal to its released
RTL, the slice to release 1.0's and the top to release 1.3's change. The
proof matches every register by name, reads the new gates as enables and
holds ``scan_en`` at 0, and it fails on a netlist with one AND2 made an
OR2 (Rajkot-PAC own checks, section 9). A proof that pairs the registers
of the two designs one to one cannot be used, because the latch of each
new gate has no partner in the released design.

15.3 Clock tree sized by load
-----------------------------

The slice's settings give the tree builder BUFx4f, BUFx6f, BUFx8 and
BUFx12f in place of BUFx12f alone, so it sizes each buffer by its load,
and a leaf that drives a few sinks gets a small buffer. The top's
settings give it the same list. The slice's trees are compared below.

========================== ======================== ========================
Figure                     Releases 1.0 to 1.3      Release 1.4
========================== ======================== ========================
buffers                    742                      855
BUFx4f                     24 (the memory clock     555 (the 24 memory clock
                           buffers)                 buffers among them)
BUFx6f, BUFx8              --                       94, 29
BUFx12f                    718                      177
levels                     7                        7
leaves                     557                      669
leaf fan-out               11.0                     9.1
sinks                      6,200                    6,228
registers, gates, memory   6,029, 147, 24           6,029, 175, 24
clock pins
wire                       10.84 mm                 11.35 mm
========================== ======================== ========================

On release 1.0's RTL the sized tree alone lowers the slice's estimated
logic power after the clock tree from 4.447 to 3.999 mW. The tree is
about 24 ps later inside the slice, and the windows move with it
(section 11.1).

15.4 Results and goals
----------------------

The figures of each level's sign-off run are given below. The slice's
come from a development run of ``pac_slice_lp`` on its final layout, and
the top's from run R28.

=================================== ============ ============= ============ =================
Figure                              Slice, 1.3   Slice, 1.4    Top, 1.3     Top, 1.4
=================================== ============ ============= ============ =================
logic power                         4.358 mW     3.110 mW      5.833 mW     3.779 mW
of it clock                         2.318 mW     1.657 mW      --           --
of it sequential                    1.582 mW     0.983 mW      --           --
of it combinational                 0.458 mW     0.469 mW      --           --
power with macros and slices        20.32 mW     19.07 mW      95.95 mW     88.70 mW
setup slack, SS                     +21.2 ps     +18.6 ps      +60.4 ps     +52.2 ps
hold slack, FF                      +6.6 ps      +7.8 ps       +7.7 ps      +8.4 ps
static IR drop                      0.25 %       0.27 %        1.21 %       1.14 %
hold buffers, share of cell area    5.69 %       5.3 %         5.47 %       6.14 %
SLVT cells                          3.2 %        4.4 %         2.8 %        1.5 %
cell area                           3,917.3 um2  3,839.1 um2   2,758.2 um2  --
=================================== ============ ============= ============ =================

The clock, sequential and combinational figures are sign-off's own
groups, which divide the cells otherwise than the classes of section
15.1. The slice's logic power falls by 28.6 %, with 3,036 hold buffers
against 3,495. The chip's logic draws 4 x 3.110 + 3.779 =
16.22 mW, 30.3 % under release 1.3's 23.27 mW, against the
target of 19.8 mW. The project's chip check reads both sign-off reports and holds
that sum (Rajkot-PAC own checks, section 9).

The goals of the two sign-off configurations stand at what the layouts
predicted after the clock tree (Rajkot-PAC run log, record R26). The
estimate on the placement's wires with the workload's activity is scaled
by the ratio of the released level's sign-off figure to its own estimate
at the same stage, release 1.0's for the slice and release 1.3's for the
top.

========= =========== ======================= ========== ==========
Level     Estimate    Scale                   Predicted  Goal
========= =========== ======================= ========== ==========
slice     3.24 mW     4.358 / 4.447           3.18 mW    3.18 mW
top       4.06 mW     5.833 / 5.877           4.03 mW    4.1 mW
========= =========== ======================= ========== ==========

The top's sign-off counts each slice at 19.1 mW, the 19.07 mW of the 1.4
slice's run rounded up, so that the top's share of the IR drop carries
the slices' current (section 12).

15.5 Not done
-------------

The following are left out of release 1.4.

- Downsizing and a threshold swap, which the analysis weighed and found
  not needed for the target (Rajkot-PAC run log, record R25). At
  SS and 100 C release 1.3's logic leaks 0.426 mW a slice and 0.300 mW at
  the top, which the workload's figure at the typical corner does not
  count.
- Gating the memories' clocks. A gate on each lane macro's ``rclk`` and
  ``wclk`` would save about 0.3 mW a slice, but it stands in the macro's
  clock path, whose timing against the lane flops the tree sets, and the
  macros' clock pins would then no longer match the released design in
  the proof (Rajkot-PAC design review, DR-43, open).
- Power over the stream window. The workload carries a beat in 16 % of
  its cycles. In back-to-back dwells the lane gates open on about 59 % of
  cycles rather than 10 %, and a register behind a new lane gate saves
  about 45 % of what the workload shows. It was measured with release
  1.5 (DR-39): over the beats alone the chip's logic draws 44.60 mW
  against release 1.3's 50.90 mW, 12.4 % less (Rajkot-PAC run log,
  record R29).
- A window miss that stops the layout flow. The flow still only prints a
  missed window and counts each block at the mean of its latency
  (DR-38, open), since a change to the scripts that the flow runs for
  every level would rebuild releases 1.0 to 1.3. The project's flat
  check on sign-off's parasitics judges the whole domain instead.
- Erratum 2, which stays as in release 1.3, since the function is
  release 1.3's.

16 Erratum 2 and release 1.5's metal-only change
================================================

16.1 Cause
----------

The pclk side takes a status snapshot for the flags only when the clear
toggle that the snapshot carries equals its own (section 14). Two clears
between two captures bring the toggle back to its old value, so a
snapshot taken before the core applied the first can pass as one taken
after the second, and the flags that the first emptied read 1 again
until the next capture. With each synchronizer taking two edges, the
sweep of section 16.4 shows it for clear pulses 1 or 2 ``pclk`` cycles
apart. With synchronizers that may take a third edge, as a metastable
first stage can, it also shows it 3 cycles apart, which is one idle cycle
between two APB writes. Release 1.3's rule for software was therefore
not enough (Rajkot-PAC design review, DR-46).

16.2 Fix
--------

The pclk side counts the clears since the last capture in two flags,
``cleared`` (one or more) and ``cleared_twice`` (two or more). A capture
resets both, and a clear in the capture's own cycle counts for the next
one. A capture after two or more clears is not taken for the flags. The
other fields of that snapshot are taken as before.

A snapshot is taken by the core in the cycle after it sees the
acknowledge of the capture before, at least three ``clk`` edges after
that capture's ``pclk`` edge. A clear written one ``pclk`` cycle or more
before that edge reaches the core's flags within four ``clk`` edges
(two synchronizer stages, one late, and the cycle that applies it), or
3.6 ns, against the 10 ns of the ``pclk`` cycle. Every clear before the
previous capture is therefore in the snapshot. When at most one clear
came since then, the toggle compare tells exactly whether the snapshot
holds it, and two or more are refused. A flag then reads 1 only for an
event at or after the cycle in which the core applied the last clear.

The argument assumes at least two ``clk`` edges in each ``pclk`` cycle
when a synchronizer resolves one edge late, a ``clk`` period of at most
5 ns, which the 890.3 ps clock meets 5.6 times over (DR-48). It also
assumes that ``clk`` runs while CLEAR is written: the core sees a clear
as a change of the toggle, and two writes while ``clk`` is stopped are
not applied, in every release (DR-47).

A refused capture's snapshot was taken within four ``clk`` cycles of the
capture before, and two clears are at least one ``pclk`` cycle apart, so
it could never hold the last clear. The change therefore adds no
latency. The sweep's longest time from the last clear to flags equal to
the core's is 6 ``pclk`` cycles with two-edge synchronizers and 8 with
late ones, the same as release 1.4's, and the snapshot's age bounds of
the Rajkot-PAC interface datasheet, section 5.4, hold. Both flags are ``pclk`` registers that read only ``pclk``
signals (the synchronized request, the acknowledge, the clear command
and the link reset), so no new bit crosses between the clocks. They
are reset by ``apb_link_rst_n``, which either reset asserts, as the
rest of the pclk side of the transfer.

ID reads 0x5041_4303. Nothing else changes.

16.3 The change in metal
------------------------

The change is made on ``pac_top_lp``'s routed layout by new wiring alone
(level ``pac_top_lp_metal``). The flags take the status cluster's
``spare_status_flop_pclk_2`` (``cleared``) and ``spare_status_flop_pclk_0``
(``cleared_twice``). Each holds its flag's complement on QN, and its
reset is logic in front of D. Both stay clocked from the ``pclk`` tree as
placed and stay in the ``pclk`` scan chain (chain 8) where stitching put
them. Their logic and the new load condition take eight gates of the
status cluster. Synthesis folded the ID constant into the read
multiplexer, so bit 0 of the read data register takes a decode of the ID
offset from the APB ports and a NAND in front of its D pin, on 17 gates
of grid clusters ``x00y0``, ``x00y1``, ``x01y0``, ``x01y1``,
``x02y0`` and ``x03y0``.

The flags' load condition is one net of the release, the output of an
OA211 that feeds the seven flags' multiplexers and one inverter. Its
eight loads move to the new condition. The clear command, the capture,
the link reset and its complement, and the capture qualified by the
link reset are nets of the release too, found by simulation and proved
over their sources. The planner refuses a base net that lies behind a
moved net, since its function changes with the move. The change takes 27
spares, rewires 9 pins and reroutes 55 nets on M1 to M7. No cell is
added, removed, moved or resized, and M8 and M9 are unchanged
(Rajkot-PAC integration notes, section 8).

16.4 Verification
-----------------

A bench of the status transfer alone sweeps every combination of 2, 3
or 4 clears, clear pulses 1 cycle apart or 0 to 12 idle cycles apart,
six starting offsets from a capture (two whole transfer periods), 16
phases of ``clk`` against ``pclk``, and six placements of a flag event,
24,192 cases. A second pass runs them four times with every
synchronizer change taking 2 or 3 edges at random. The change fails none
of the 24,192 and 96,768 cases. Release 1.4's RTL fails 160 and 833 of
them (``make check-clear-sweep`` and ``clear-sweep-selftest``). The
chip's testbench holds a CLEAR case against the model, which fails on
release 1.4's RTL and passes on the change's (Rajkot-PAC run log,
record R29).

17 Release 1.6: the wide-word profile store
===========================================

Release 1.6 (level ``pac_top_wide``, ID 0x5041_4304) keeps release 1.5's
function and ports and places release 1.4's slice four times as built.
Its profile store moves to the kit's ``fakeram7_128x64``, which holds the
same 8,192 bits as the 256x32 at half the height, and the top is laid
out again on a shorter die with a new clock tree. The RTL change is
``eco/wide/rtl.patch`` over release 1.5's RTL and touches the profile
store, its macro wrapper and the ID's revision byte alone.

17.1 Store
----------

Word p of the 128x64 macro holds cell 2p in bits 22:0 and cell 2p + 1 in
bits 45:23, the two half-chip cells of one dump beat, so a beat is one
write. Bits 63:46 are written 0 and never read, and words 124 to 127 are
never written. A read of cell c reads word c[7:1] and keeps c[0], which
travels with the read through the port and macro stages and selects the
half as the read data register is loaded. Cells 0 and 1 are word 0, and
cells 246 and 247 word 123, which the CFAR window reads just before its
wrap to word 0.

The beat's word register, clock-gated by ``dump_valid``, is itself the
write data. It is loaded at the edge that takes the beat, the port
registers are loaded at the next, and the macro writes at the one after.
The slice sends a beat at most every second cycle (section 4), so the
word register still holds the beat at that edge, and release 1.5's port
data register of 23 flops is gone from each store. The port serves the
dump write first, then a CFAR read, then a waiting window read, as
before.

The latencies at the ports:

=================================== ============================= ===========================
Event                               Release 1.6                   Release 1.5
=================================== ============================= ===========================
last beat of a drain to             2 cycles                      2 cycles
``drain_done``
CFAR read to its data               3 cycles                      3 cycles
window read, port free              4 cycles                      4 cycles
window read beside a drain          5 cycles at most              to the end of the drain
window read behind a CFAR run       the rest of the run, then 4   the same
=================================== ============================= ===========================

A result after the end of its dwell therefore keeps its latency. The
store's write cycle in two lets a profile read over APB wait at most one
write cycle beside a drain, where release 1.5 held it to the drain's end.
The CFAR never meets a dump (section 5.3), so its reads wait no less. The
bounds stand in the Rajkot-PAC interface datasheet, section 5.6.

17.2 Verification of the store
------------------------------

The store is shown to keep every cell by a formal property of the new
``pac_profile_store`` with the bench's model of the macro
(``make check-store-property``). Over a symbolic cell of the 248 it
proves that every CFAR or window read of the cell returns what the last
dump beat wrote to it, and that every read is answered (a CFAR read 3
cycles later, a window read within 3 cycles of a free port) and none
without a request. Its assumptions are the slice's and the CFAR's rules:
a beat at most every second cycle, phases 0 to 123, no CFAR read in the
cycle of a dump write, cells under 248, a new window read only after the
last was answered, and the resets. The proof is unbounded, by
k-induction, and a bounded or undecided result fails. It fails on a
store with the halves swapped (``store-property-selftest``).

The locked bench never lets a window read meet a dump write or a CFAR
read (Rajkot-PAC design review, DR-55), so a directed simulation of the
store reads the window beside drains at both beat phases and behind
CFAR runs, and checks every answer and wait against a model of the
cells (``make check-store-window``). It fails on a store whose window
read ignores the write and on one with the half select inverted. A
checker bound to every store over the bench's twelve runs fails on two
beats in consecutive cycles (``make check-dump-spacing``, DR-57).

The top outside the store is proved equal to release 1.5's RTL with its
ID set to 0x5041_4304, the stores and slices cut out as black boxes at
their unchanged ports (``make check-wide-top-proof``). The proof fails
on release 1.5's own ID (``wide-top-proof-selftest``).

17.3 Floorplan
--------------

The outline was chosen by measuring three candidates at placement and
global routing (Rajkot-PAC run log, record R32). Each keeps release
1.2's width and slice row, and differs in the rows between the macros'
top edge and the slices.

============ ========= ========= =================== =================== ==========
Candidate    Core      Die       Nets across macro   Gcell edges over    Placed
             height    (um2)     spans 0, 1 and 2    held-back capacity  setup
             (um)                                    at global routing   slack, SS
============ ========= ========= =================== =================== ==========
A, least     131.49    41,354    286, 412, 258       1,559, then 1,300   +68.7 ps
B, 8 rows    133.65    42,022    261, 348, 226       125, then 168       +72.7 ps
C, 16 rows   135.81    42,690    236, 336, 227       0, then 1           +47.1 ps
============ ========= ========= =================== =================== ==========

The two counts of gcell edges are those of the first global route and of
the route after repair. Over a macro M6 is the only layer that runs east to west, since the
macro's obstruction covers M1 to M4 and M5 and M7 run north to south.
On the least strip the nets across the second macro's span took about
all of the tracks that the held-back shares leave there (DR-53). Only
candidate C ended its global routes with no more than one gcell edge
over the held-back capacity, as release 1.4 did, so it was taken: a core
of 307.26 x 135.81 um (503 rows) and a die of 309.42 x 137.97 um,
42,690 um2, 10.5 % under release 1.2's 47,703 um2 and 1.3 % under the
goal of 43,000 um2. The west edge takes its 158 pins at a legal pitch in
every candidate (22 um of edge in A, 26.5 um in C).

Each profile macro stands upright in R0 on the strip's south side, 2.16
um above the core's edge, 51.44 um into its slice's span, east of the
slice's dump pins with its M4 pin edge facing them. Its halo is 1.08 um,
so the rows under it fall inside the halo, and a soft strip of 2.16 um
along the pin edge keeps room for the hold buffers of its 55 timed
inputs. The 16 rows over the macros run the whole width under the
slices, 4.32 um of east-west channel on M2, M4 and M6. The last macro
ends 3.7 um short of the core's east edge. Those rows are kept empty by
a placement blockage, since no spare cluster could reach them.

The macro's supply pins are 28 VDD and 28 VSS stripes on M4 across its
width, reached by the macro grid's M5 straps (0.12 um at a 2.16 um
pitch) and joined to the top's M6 pairs. Since 21.6 um is four M6
pitches, the pairs stand 0.309 um inside the macro's south and north
edges and clear the slices' south edges. The slices use M1 to M6, the
top up to M7, and M8 and M9 carry power, as in every release. The
channels between slices stay at 6.612 um and carry wires only.

The pins are listed below. The clock enters at the die's centre.

====== ===== ==================== ==========================================
Edge   Pins  Place (um)           Ports
====== ===== ==================== ==========================================
south  2     153.2 to 156.2       ``clk``, ``rst_n``
south  26    157.2 to 168.7       sample bus and symbol strobe
south  9     169.7 to 181.7       ``scan_en``, ``scan_in[7:0]``
south  8     182.7 to 195.2       ``scan_out[7:0]``
west   92    1.5 to 15.5          APB, ``pclk``, ``presetn``, ``scan_in[8]``,
                                  ``scan_out[8]`` (the ``pclk`` chain)
west   66    16.0 to 28.0         result port
====== ===== ==================== ==========================================

The spare plan is release 1.3's (section 10.7), placed anew: the grid's
twelve columns stand between the macros at x = 10.8, 29.16, 47.52,
74.52, 100.44, 126.36, 152.88, 178.8, 204.2, 231.3, 257.2 and 282.6 um,
each 4.5 um or more clear of a macro, and its two rows at y = 7.83 and
21.33 um split the strip's 27 um of rows into four bands. The five
clusters beside the control logic stand as before.

17.4 Clock tree
---------------

The flat check's skew is the latest slice sink, late, less the earliest
sink of the domain, early. Release 1.4 padded every slice pin to at least
110 ps, later than the top's own sinks needed, and left the pins 17.7 ps
apart, so the latest slice sinks set one end of its 97 ps and the
earliest top sinks the other (DR-54). The tree of release 1.6 is planned
against release 1.4's slice, whose sinks lie 209.7 to 234.9 ps behind
its pin at SS on the flow's estimates. On those, with the derates and
slew widening of section 11.1, the skew is

    1.05 x L + 9.05 - (0.95 x E - 8.25) ps,

L being the latest sink and E the earliest. The tree stage prints this
estimate. Three plans were laid out and judged by it (Rajkot-PAC run
log, record R32):

1. Slice pins balanced to each other with no aim, in rounds: a pin more
   than 2 ps early on global routes gets its driving tree buffer sized,
   or a pad where sizing cannot close the gap. The top's own sinks are
   held to 20 ps by the tree builder, in a window of 310 to 350 ps.
2. Slice clock pins taken off the tree while it is built, and each hung
   on a buffer of its own at the tree net whose clock comes the slice's
   inner latency ahead of the mean of the top's sinks.
3. Plan 1 with a window of 280 to 340 ps, low enough that no pad at the
   root delays both ends.

Plan 1 balanced the four pins within 0.7 ps, but the window put two pads
at the root, and the estimate read 91.9 ps. Plan 2 failed: without the
slices the tree builder made the top's tree only about 240 ps deep, so
the pins would have had to come 14 ps after the clock port, and the pads
that brought them to each other left the estimate at 172.9 ps. Plan 3
keeps the pins of plan 1, 95.2 to 96.1 ps on the flow's estimates, and
the top's own sinks at 290 to 318 ps, and its estimate reads 89.0 ps. It
is the release's tree. The top's earliest sinks, about 15 ps ahead of
the earliest slice sinks, set the remaining skew. The sign-off figures
stand in record R32.

17.5 Power
----------

The profile macro keeps the 256x32's budget of 2.0 mW, an estimate, since
it stores the same bits with one write a beat instead of two. The logic's
goal is the figure that the layout predicts, at most release 1.4's
4.1 mW, and the chip's logic power, four ``pac_slice_lp`` and this top,
was held to 19.8 mW over the whole run. Release 1.6.1 counts both over
the beats (section 18.2).

18 Release 1.6.1: the register file's reset
===========================================

Release 1.6.1 keeps release 1.6's level name (``pac_top_wide``), ID
(0x5041_4304), outline, pins, macros and tree plan, and places release
1.4's slice four times as built. Its RTL adds ``eco/reset/rtl.patch`` to
release 1.6's patches, which touches the response register of the APB
register file alone. The top is laid out again from synthesis on, with
its M8 straps twice as dense.

18.1 First transfer after an APB reset
--------------------------------------

``presetn`` reaches the register file through the two-stage
synchronizer of the reset control, so the registers leave reset after
the second rising edge of ``pclk`` that samples it high (P2). Earlier
releases complete a transfer set up at P1 or P2 with reset values
(erratum 3, Rajkot-PAC interface datasheet, section 8).

The response register decodes a setup phase in reset too, from the
registers' reset values, and PREADY is that register's ready bit and-ed
with the synchronized reset, so it is low until the registers leave
reset. An access phase that PREADY holds low with no window read waiting
is decoded again. An access set up at P2 therefore completes at P3 with
no wait state and the response of an ordinary access, and one set up at
P1 is decoded again at P2 and completes at P3 after one wait state. A
window read set up in reset is put off to P3, because the read port is
held in reset with the register file. The write of an access that ends at
P3 finds the registers out of reset. The rule stands in the Rajkot-PAC
interface datasheet, section 7. No other port of the top has a handshake
output whose reset value completes a transfer: ``res_valid``, the window
answer and the crossing toggles reset to their idle values.

18.2 Power and drop over the beats
----------------------------------

Both levels' power and drop checks take the activity of the workload's
dwells alone, from the edge of its first beat to one cycle past its last
(1,058.5 to 12,975.6 ns, 13,386 cycles), which the workload run prints
(``eco/activity/bench.patch``). The whole run also reads all 992 profile
cells over APB after the dwells, so 84 % of its cycles carry no beat, and
a slice's logic draws 3.11 mW over the run against 10.06 mW over the
beats. The top carries each slice at the power that the slice's own
sign-off measures over the same beats, 26.1 mW.

The slices' current reaches their M6 pins along the top's 0.544 um M7
straps from the nearest M8 strap, and that run sets the top's drop at
the outer slices' pins. M8 carries no signals, so its straps come every
10.8 um, half the pitch of release 1.6, and the drop reads 1.05 %
against the top's share of 1.5 % (the grid of release 1.6 read 1.58 %
over the beats, Rajkot-PAC run log, record R34).

The logic power goals follow the window: the slice at most 10.1 mW and
the top at most 4.35 mW, the figures that release 1.4's levels drew over
the same beats by the project's own count (Rajkot-PAC run log, record
R29). The chip's logic power keeps release 1.4's target of 15 % under
release 1.3, counted over the same beats: release 1.3's chip drew
50.90 mW there, so the limit is 43.2 mW (``make check-chip-power-wide``).
