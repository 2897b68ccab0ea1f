.. ========================================================================
.. interface.rst
.. Ports, registers and results of Rajkot-PAC
.. ========================================================================

==============================
Rajkot-PAC interface datasheet
==============================

Rajkot-PAC correlates the energy of the received UWB HRP samples against
the four 64 MHz PRF length-31 preamble codes of one channel and reports,
after every dwell, the strongest half-chip phase of each enabled code with
its energy and a noise estimate. This document gives what is seen at the
ports and registers of both levels, in enough detail to verify the block
from it. Sizes, floorplan and clocking are in the Rajkot-PAC specification.

This edition describes release 1.1, which adds the CFAR noise floor
(register NOISE_FLOOR, sections 5.2 and 6.1). Release 1.0 behaves as
release 1.1 with FLOOR = 0, except that its offset 0x030 is unmapped.
Release 1.2 behaves as release 1.1. Release 1.3's change adds the flag
``STATUS.DETECTED`` and reads a new ID, to mend erratum 1 (section 8);
where this edition gives a release, the rest holds for all of them.
Release 1.4 behaves as release 1.3's change and draws less power
(section 9). Its ID stays 0x5041_4302, because its register map is
release 1.3's. Release 1.5's change behaves as release 1.4 with erratum 2
mended (section 8), and reads ID 0x5041_4303. Release 1.6 behaves as
release 1.5's change on other memories, reads ID 0x5041_4304, and answers
profile window reads sooner while a dump is written (section 5.6).
Release 1.6.1 behaves as release 1.6 with erratum 3 mended (section 8)
and reads the same ID.

1 Conventions
=============

Every signal is active high unless its name ends in ``_n``. Buses are
little-endian. A cycle is one period of ``clk`` (890.3 ps) unless a
``pclk`` cycle is named. "Beat" means a cycle in which ``smp_valid`` is
high at the top, or ``bc_valid`` is high at a slice.

2 Top-level ports (``pac_top``)
===============================

The top's ports are listed below by interface.

============== ===== ===== =========================================================
Port           Dir   Width Description
============== ===== ===== =========================================================
clk            in    1     Core clock, 1,123.2 MHz in ``func``, 100 MHz in ``shift``
rst_n          in    1     Core reset, active low, asynchronous at the pin
smp_valid      in    1     Sample beat, one per chip
smp_data       in    24    I0 [5:0], Q0 [11:6], I1 [17:12], Q1 [23:18], two's complement
sym_strobe     in    1     Symbol start from the radio sequencer, sampled with ``smp_valid``
res_valid      out   1     Result word valid
res_data       out   64    Result word, section 6
res_ready      in    1     Result word accepted
pclk           in    1     APB clock, 100 MHz, asynchronous to ``clk``
presetn        in    1     APB reset, active low, asynchronous at the pin
apb_psel       in    1     APB4 select
apb_penable    in    1     APB4 enable
apb_pwrite     in    1     APB4 write
apb_paddr      in    12    APB4 byte address; bits [1:0] are ignored
apb_pwdata     in    32    APB4 write data
apb_pstrb      in    4     APB4 byte strobes
apb_pprot      in    3     APB4 protection; ignored
apb_prdata     out   32    APB4 read data
apb_pready     out   1     APB4 ready; low while a profile read waits and while the
                           register file is in reset (section 7)
apb_pslverr    out   1     APB4 error, section 5.3
scan_en        in    1     Scan shift enable; 0 in functional mode
scan_in        in    9     Scan inputs; chains 0 to 7 on ``clk``, chain 8 on ``pclk``
scan_out       out   9     Scan outputs
============== ===== ===== =========================================================

3 Sample port
=============

3.1 Beats and energy bins
-------------------------

A beat carries one chip as two complex samples, one for each half-chip.
The front end computes two 12-bit unsigned energy bins,
``E0 = I0*I0 + Q0*Q0`` and ``E1 = I1*I1 + Q1*Q1``. With 6-bit two's
complement inputs the largest bin is 2,048 (I = Q = -32).

Beats must be at least two cycles apart. The nominal spacing is the
repeating pattern 2, 2, 2, 3 cycles (4 chips in 9 cycles). A beat that
follows the previous one after a single cycle is a protocol error: it is
processed, but the throughput, latency and dump guarantees do not hold.

3.2 Symbol alignment
--------------------

``sym_strobe`` is sampled only in a beat. A beat with ``sym_strobe`` high
is chip 0 of a symbol. The front end keeps an aligned chip count that is
0 on a strobe beat and otherwise counts 0 to 123 and wraps, so a missing
strobe changes nothing. Until the first strobe after a core reset the
count is unaligned and no dwell starts.

A dwell starts on a beat whose aligned count is 0, when the core holds a
configuration (section 5.4) and no dwell is running. It then runs for
exactly ``DWELL.LENGTH`` x 124 beats, numbering its own chips 0 to 123
from its first beat. A strobe that arrives during a dwell on a beat whose
dwell chip number is not 0 re-aligns the aligned count at once, sets the
sticky ``STATUS.REALIGN`` flag and does not disturb the dwell in progress,
which keeps its own numbering. The next dwell starts at the first beat
whose aligned count is 0, so the new alignment applies from there. Beats
between two dwells are not accumulated.

When the sample stream stops, the dwell in progress stays open. A dwell
whose last beat has arrived is finished at once: its drain, CFAR run and
results follow without further beats.

3.3 Latency
-----------

A beat reaches the broadcast inputs of every slice 4 cycles after it is
sampled at the top pins (at most 6 allowed), and every update from that
beat is written into its accumulate macro within 8 cycles of the beat's
arrival at the slice input register, absent bank contention.

4 Slice ports (``pac_slice``)
=============================

All slice ports stand on the south edge. Every input is registered next
to its pin and every output comes from a register next to its pin.

============== ===== ===== =========================================================
Port           Dir   Width Description
============== ===== ===== =========================================================
clk            in    1     Core clock
rst_n          in    1     Core reset, active low, synchronous
bc_valid       in    1     Broadcast beat of the running dwell
bc_energy      in    24    E0 in [11:0], E1 in [23:12]
bc_chip        in    7     Dwell chip number, 0 to 123
bc_last        in    1     With ``bc_valid``: last beat of the dwell
cfg_enable     in    1     Slice takes part in the dwell; sampled at the first beat
cfg_mask       in    31    Code mask, bit k = pulse at code position k, at most 16
                           bits set; sampled at the first beat
dump_valid     out   1     Dump word valid
dump_last      out   1     With ``dump_valid``: last word of the drain
dump_overflow  out   1     With ``dump_last``: an update of this dwell was dropped
dump_phase     out   7     Chip phase p of the word, 0 to 123
dump_data      out   46    Half-chip 0 sum in [22:0], half-chip 1 sum in [45:23]
sts_overflow   out   1     Sticky: an update was dropped since reset
scan_en        in    1     Scan shift enable
scan_in        in    8     Scan chain inputs
scan_out       out   8     Scan chain outputs
============== ===== ===== =========================================================

4.1 Dwells at the slice
-----------------------

``rst_n`` must be low for at least 16 cycles. The first beat accepted
after it is the one sampled at the second rising edge of ``clk`` that
samples ``rst_n`` high. That beat, and the first beat after a beat with
``bc_last``, is the first beat of a dwell. The slice samples
``cfg_enable`` and ``cfg_mask`` with that beat and keeps them for the
dwell. The top changes ``cfg_*`` only between dwells, and presents the
new values no later than the first beat of the dwell, through the same
number of register stages as the broadcast bus.

A disabled slice ignores the beats of the dwell and produces no dump at
its end. An enabled slice accumulates every beat and, after the beat
with ``bc_last``, drains the finished dwell on the dump port: exactly 124
words, one per chip phase, in an order that is free, each phase once,
with at least one idle cycle between two words. The last word carries
``dump_last`` and the dwell's ``dump_overflow``.

4.2 Accumulation
----------------

Chip phase p (0 to 123) of the code collects chip n of the dwell when
(n - p) mod 124 = 4k and mask bit k is set. For a mask of 16 pulses each
beat updates 16 phases, each with both bins: half-chip h of phase p adds
bin Eh. Sums saturate at 2^23 - 1. A phase that no beat updated in the
dwell dumps as 0.

4.3 Ordering and conflicts
--------------------------

============================================== ==========================================
Case                                           Outcome
============================================== ==========================================
Back-to-back updates of one phase in one lane  Each update adds to the sum of every
                                               earlier update; none is lost
Dump read against late updates of the old      The dump of a bank starts only after its
dwell                                          queue and lane hold no update of the old
                                               dwell, so every dumped word is final
Queue full (with 12 banks, possible only for   The update is dropped, ``dump_overflow``
masks outside the set for which the reference  is set for the dwell and ``sts_overflow``
model proves no drop, or beats closer than 2   stays set until reset
cycles)
Updates of the new dwell during the drain      Go to the other buffer; the drain and the
                                               new dwell share the read port, updates first
============================================== ==========================================

Each slice has 12 banks, and phase p = 4q + r is held in bank (q + 7r) mod 12.
Every bank has a queue of 8 updates, from which its lane takes one update a
cycle. The updates of a beat enter their queues together, in ascending code
position k, and those that find the queue full are dropped, so a bank drops
the highest k of a beat first. If beat j brings a[j] updates for a bank,
g[j] cycles after the previous beat, the bank holds
X[j] = min(8, max(0, X[j-1] - g[j]) + a[j]) updates after it, and
max(0, X[j-1] - g[j]) + a[j] - X[j] of them are dropped. Every update that
is not dropped is added exactly once.

5 APB register file
===================

5.1 Access
----------

The register file is an APB4 slave on ``pclk``. Out of reset, register
accesses take no wait states, and the first accesses after an APB reset
follow section 7. A read of the profile window (section 5.6) waits until
the core has read the cell.
``apb_pprot`` is ignored. Writes honour ``apb_pstrb`` byte by byte, and a
value check (section 5.3) applies to the register as it would be after the
write. Reads return 0 in unused bits.

``pclk`` may stop between transfers. It must run for 3 ``pclk`` cycles
after the end of a COMMIT write and after ``rst_n`` rises, because the
set is sent to the core on those edges (section 5.4). The status is not
refreshed while ``pclk`` is stopped, and the bounds of section 5.4 count
``pclk`` cycles, so a STATUS read soon after ``pclk`` restarts can return
a snapshot taken before the stop. The resets keep their rule of both
clocks running (section 7).

5.2 Register map
----------------

The registers are listed below. Offsets are byte addresses.

======== =========== ==== ===========================================================
Offset   Name        Type Fields
======== =========== ==== ===========================================================
0x000    ID          RO   [31:0] 0x5041_4301; 0x5041_4302 in release 1.3's change and
                          release 1.4; 0x5041_4303 in release 1.5's change;
                          0x5041_4304 in release 1.6
0x004    ENABLE      RW   [3:0] slice enable, bit s for slice s (staged); reset 0
0x008    DWELL       RW   [7:0] LENGTH in symbols, 16 to 128 (staged); reset 16
0x00C    CFAR        RW   [7:0] SCALE, unsigned 4.4; [9:8] WINDOW, 0 = 4, 1 = 8,
                          2 = 16 cells a side; [13:12] GUARD, 0 to 3 cells (staged);
                          reset SCALE 0x40, WINDOW 1, GUARD 1
0x010    MASK0       RW   [30:0] code mask of slice 0 (staged); reset 0
0x014    MASK1       RW   [30:0] code mask of slice 1 (staged); reset 0
0x018    MASK2       RW   [30:0] code mask of slice 2 (staged); reset 0
0x01C    MASK3       RW   [30:0] code mask of slice 3 (staged); reset 0
0x020    COMMIT      WO   writing 1 to bit 0 commits the staged set; reads 0
0x024    STATUS      RO   [4:0] FIRST_SEQ, sequence number of the first dwell run
                          with the last committed set; [8] PENDING; [9] CORE_READY;
                          [10] CORE_CONFIGURED; [19:16] OVERFLOW, slice s;
                          [20] OVERRUN; [21] REALIGN; [22] DETECTED (release 1.3's
                          change; reads 0 before it)
0x028    CLEAR       WO   writing 1 to bit 0 clears STATUS [21:16] ([22:16] in release
                          1.3's change); reads 0
0x02C    PROFSEL     RW   [1:0] slice whose profile the window shows; reset 0
0x030    NOISE_FLOOR RW   [22:0] FLOOR, lowest noise level of the detection rule
                          (staged); reset 0
0x400    PROFILE     RO   cell j of the selected profile at 0x400 + 4j, j = 0 to 247
                          (up to 0x7DC); [22:0] the cell
======== =========== ==== ===========================================================

Every FLOOR value is legal. Bits [31:23] of NOISE_FLOOR read 0, and
writes to them are ignored.

PENDING is set by a commit and clears only when FIRST_SEQ holds the
number of the first dwell run with that commit's set. Software that reads
PENDING as 0 can attribute every result whose sequence number is
FIRST_SEQ or later (modulo 32, within 16 dwells) to the last committed
set. FIRST_SEQ reads 0 until the core has applied a set. CORE_READY is 1
while the core is out of reset as seen from ``pclk``. CORE_CONFIGURED is
1 once the core holds a set.

5.3 Errors
----------

``apb_pslverr`` is raised, and the register is left unchanged, for a write
of a mask with more than 16 bits set, a dwell length outside 16 to 128, a
window code of 3, or any access to an unmapped offset. Offsets 0x034 to
0x3FC, 0x7E0 to 0x7FC (section 5.6) and 0x800 to 0xFFC are unmapped. Reads of write-only
registers return 0 without error. A write to ID, STATUS or the profile
window is an error. COMMIT and CLEAR act only when byte strobe 0 is set
and bit 0 is 1; any other write to them does nothing.

5.4 Configuration transfer
--------------------------

ENABLE, DWELL, CFAR, MASK0 to MASK3 and NOISE_FLOOR are staged. A write
of 1 to COMMIT copies the staged set to the committed set and requests a
transfer to the core. The transfer is a request and acknowledge handshake with the data
held on the ``pclk`` side, so the whole set moves at once. A commit while a
transfer is in flight replaces the committed set, and that newest set is
sent when the transfer in flight completes. The core applies a received
set at the next dwell start, never within a dwell, so every dwell runs
entirely with one set.

The core holds a committed set at most one ``pclk`` cycle and 4 ``clk``
cycles after the rising edge of ``pclk`` that ends the COMMIT write. A
commit that finds a transfer in flight waits for its acknowledge, so its
set is held at most 3 ``pclk`` cycles and 4 ``clk`` cycles after the
write. After a core reset the resent set is held at most 3 ``pclk``
cycles and 4 ``clk`` cycles after ``rst_n`` rises at the pin.

Each dwell takes a snapshot of the set at its start (slice enables, CFAR
settings, FLOOR and the sequence number). The drain wait, the CFAR run and
the results of that dwell use the snapshot, so a change at a boundary never
acts on the dwell that has just ended. A slice disabled at a boundary still
drains and reports its last dwell.

The status moves from ``clk`` to ``pclk`` by the same kind of handshake,
which carries a snapshot of the core's status taken in one ``clk`` cycle, and
is refreshed continuously. A read returns a snapshot taken at least 3 and at
most 10 ``pclk`` cycles before the rising edge that ends its setup
phase. A change in the core, such as REALIGN set by a strobe beat, is never
seen sooner than 3 ``pclk`` cycles after it.

A write of 1 to CLEAR empties the flags at once. They stay empty until a
snapshot taken after the core applied the clear arrives, so a flag reads
1 again only for an event at or after that cycle. In release 1.5's
change a snapshot that crosses after two or more writes of CLEAR since
the one before it is not taken for the flags. Such a snapshot was taken
before the last of them, so the flags' latency is unchanged. ``clk``
must run at its functional period whenever CLEAR can be written: the
core sees each clear as a change of a toggle, and two writes while
``clk`` is stopped are not applied, in every release.

5.5 Requests that meet
----------------------

============================================== ==========================================
Case                                           Outcome
============================================== ==========================================
COMMIT in the same cycle as a dwell start      The set applies to the next dwell start
                                               after the transfer completes; no dwell
                                               runs with a mix
Two COMMIT writes in one transfer              The later set is sent when the transfer
                                               in flight completes. A dwell that starts
                                               before it arrives runs with the earlier
                                               set, never with a mix
CLEAR and a new flag event together            The event wins: the flag reads 1
Two or more CLEAR writes, at any spacing       Each empties the flags. A flag reads 1
                                               again only after an event at or after
                                               the cycle in which the core applied the
                                               last clear (release 1.5's change; see
                                               erratum 2 for earlier releases)
APB access while the core is in reset          Register accesses complete normally on the
                                               ``pclk`` side, and a commit is held and
                                               sent when the core leaves reset; a profile
                                               read ends at once with an error
Core reset alone                               The ``pclk`` side resends the last
                                               committed set when it sees the core leave
                                               reset; no APB write is needed. The
                                               resent set is first used by dwell 0, so
                                               FIRST_SEQ reads 0 and results after the
                                               reset are numbered from 0. After an APB
                                               reset no set is resent until the next
                                               COMMIT, so the core starts no dwell and
                                               CORE_CONFIGURED reads 0
APB reset alone                                Registers return to reset values; the core
                                               keeps its set and goes on running
============================================== ==========================================

5.6 Profile window
------------------

The profile window reads the profile macros for diagnostics. A read
crosses to ``clk`` by a handshake, takes a free cycle of the selected
profile macro (the dump writes and the CFAR reads go first) and returns
with ``apb_pready`` high. A cell reads as the last dump left it. A read
that a dump overwrites in the same dwell boundary may return either the
old or the new value; software reads profiles between dwells. A read of
the window while the core is in reset completes at once with
``apb_pslverr`` and data 0. Offsets 0x7E0 to 0x7FC of the window are
unmapped.

On the core side a read waits for its macro's port, which the dump
writes and the CFAR reads take first. Once the port is free, the cell is
read and held for ``pclk`` 4 cycles after the request reaches the core.
The waits are listed below. With the handshake, a read takes 5 ``pclk``
cycles plus the time at the core rounded up to whole ``pclk`` cycles,
that time being the wait of the table and 4 cycles of ``clk`` for the
request's synchronizer and the answer. A read on a free port or beside a
drain therefore takes 6 ``pclk`` cycles in all, 4 of them wait states,
and a read behind a CFAR run at most 32.

============================== ================================= ==============================
Port of the selected slice     Release 1.6 (cycles of ``clk``)    Releases 1.0 to 1.5
============================== ================================= ==============================
free                           4                                 4
dump being written             5 at most                         to the end of the drain,
                                                                 up to about 280
CFAR reading the profile       the rest of the run, 248 +        the same
                               2(G + W) reads at most, then 4
============================== ================================= ==============================

In release 1.6 a dump beat takes the port for one cycle of every two at
most, so a read beside a drain waits at most one write cycle. A read
that meets the CFAR run of its slice waits at most 286 cycles of ``clk``
(about 26 ``pclk`` cycles at a 10 ns ``pclk``) in every release. The CFAR never meets a dump (Rajkot-PAC specification, section 5.3), so
its reads wait no less than in release 1.5, and the latency of a result
after the end of its dwell is unchanged.

6 Result port
=============

A result is offered on ``res_data`` with ``res_valid`` and is taken in a
cycle with both ``res_valid`` and ``res_ready`` high. ``res_data`` holds its
value while ``res_valid`` is high and not taken. A result taken in the
same cycle as a new one is pushed frees the room for it. Results wait in an
8-entry queue. A result that finds the queue full is discarded, sets
``STATUS.OVERRUN``, and sets the overrun bit of the next result that enters
the queue.

The result word fields are listed below.

========= ======== ==================================================================
Bits      Field    Meaning
========= ======== ==================================================================
[63:62]   SLICE    Code (slice) index 0 to 3
[61]      DETECT   1 if the reported cell is detected (section 6.1)
[60]      OVERFLOW 1 if an update of this slice's dwell was dropped
[59]      OVERRUN  1 if a result was discarded since the previous result was queued
[58:51]   PHASE    Half-chip phase 2p + h of the reported cell, 0 to 247
[50:28]   PEAK     Energy of the reported cell
[27:5]    NOISE    Mean of the reference cells of the reported cell
[4:0]     SEQ      Dwell sequence number, modulo 32
========= ======== ==================================================================

Each finished dwell gives one result for each slice that its snapshot
enabled, in slice order. The dwell sequence number starts at 0 after a
core reset and counts every dwell start.

6.1 CFAR and peak search
------------------------

The profile of a slice is the 248 cells x[j], j = 2p + h. For cell j the
reference sum S[j] adds the W cells on each side beyond G guard cells,
cyclically: x[j-G-W .. j-G-1] and x[j+G+1 .. j+G+W], indices modulo 248.
NOISE[j] = floor(S[j] / (2W)). Cell j is detected when
16 x x[j] > SCALE x max(NOISE[j], FLOOR), with FLOOR from the dwell's
snapshot. The reported cell is the largest detected cell, or, if no cell
is detected, the largest cell; ties go to the lowest j. DETECT says which
case applies. The NOISE field always holds NOISE[j] of the reported cell,
never FLOOR. The products are exact: SCALE x max(NOISE[j], FLOOR) needs 31
bits and 16 x x[j] needs 27.

FLOOR = 0 leaves the rule of release 1.0. A FLOOR at or above NOISE[j]
makes the threshold SCALE x FLOOR, so a cell with 16 x x[j] equal to
SCALE x FLOOR is not detected.

7 Resets
========

=========== ========================================== ==============================
Reset       Minimum length                             Effect
=========== ========================================== ==============================
rst_n       4 ``pclk`` cycles and 16 ``clk`` cycles,   Core logic, slices, result
            both clocks running                        queue and dwell state
presetn     4 ``pclk`` cycles and 16 ``clk`` cycles,   Register file, staged and
            both clocks running                        committed sets, handshakes
=========== ========================================== ==============================

From the third rising edge of ``clk`` after ``rst_n`` falls, beats are
ignored and ``res_valid`` is low, until the reset is released through its
synchronizer. A core reset clears the dwell state, the sequence number,
FIRST_SEQ, CORE_CONFIGURED, the sticky flags and a pending overrun bit.
The first beat accepted is one sampled in the first cycle after the
reset is released through its synchronizer (3 cycles after the pin
rises). While ``presetn`` is low the APB port is idle.

``presetn`` reaches the register file through a two-stage synchronizer.
With ``presetn`` released between two edges of ``pclk``, let P1 be the
first rising edge of ``pclk`` that samples it high, and P2, P3 and so on
the edges that follow. The registers leave reset after P2, and
``apb_pready`` is low until then. A register access whose setup phase is
sampled at P1 ends at P3 with one wait state, and one whose setup phase
is sampled at P2 or later takes none. Each gets the response of an
ordinary access, with read data, ``apb_pslverr`` and the value checks of
section 5.3 as usual, and a write takes effect at the edge that ends it.
A profile window read whose setup phase is sampled at P1 or P2 is taken
as one set up at P3.

A reset of either domain alone leaves the other domain's side of each
handshake idle and consistent.

8 Errata
========

Erratum 1 (releases 1.0 to 1.2): a detection is reported only in the
DETECT bit of its result word. A result that finds the queue full is
discarded with its DETECT bit, and ``STATUS.OVERRUN`` says only that
results were lost, not whether one of them held a detection.

Mended in release 1.3's change:

- ``STATUS.DETECTED`` (bit 22) is a sticky flag, set by every result with
  DETECT = 1 that a finished dwell produces, whether the queue takes it or
  discards it.
- A write of 1 to bit 0 of CLEAR clears it with bits 21:16. An event in
  the cycle in which the core applies the clear wins, as for the other
  flags.
- A core reset clears it. An APB reset alone clears what ``pclk`` reads,
  which then follows the core's flag again with the next status taken
  after the last clear.
- It reaches ``pclk`` in the status snapshot with the other flags, so a
  read never sees it sooner than 3 ``pclk`` cycles after its event.
- ID reads 0x5041_4302. Nothing else changes.

Software that reads DETECTED as 1 while none of the results it took
since its last CLEAR had DETECT = 1 knows that a discarded result held a
detection.

Erratum 2 (releases 1.0 to 1.4): two writes of 1 to CLEAR in
consecutive transfers can make the flags that the first write cleared
read 1 again for 3 ``pclk`` cycles, with no new event. With no idle
``pclk`` cycle between the transfers it is seen on the RTL as designed.
When a synchronizer in the status transfer resolves one cycle late, it
is also seen with one idle cycle between them, so the rule first
published for this erratum (at least one idle cycle) is not enough.
Leave at least two idle ``pclk`` cycles, or any other access, between two
writes of CLEAR.

Mended in release 1.5's change:

- After a write of 1 to CLEAR, a flag of STATUS [22:16] reads 1 only if
  an event set it in the core at or after the cycle in which the core
  applied that clear. No sequence of writes of CLEAR, back to back or at
  any spacing, brings back a cleared flag without a new event.
- The flags' latency after a CLEAR is unchanged, within the bounds of
  section 5.4, and ``clk`` must run while CLEAR can be written, as in
  every release.
- ID reads 0x5041_4303. Nothing else changes.

Erratum 3 (releases 1.0 to 1.6): a transfer whose setup phase is sampled
at the first or second rising edge of ``pclk`` that samples ``presetn``
high (P1 or P2 in section 7) completes inside the register file's reset.
A transfer set up at P2 ends at P3 with ``apb_prdata`` 0 and
``apb_pslverr`` 0, so a read returns 0 and a write that section 5.3
refuses is taken. One set up at P1 ends at P2 and its write is lost.
Put the setup phase of the first transfer after an APB reset at P3 or
later.

Mended in release 1.6.1:

- ``apb_pready`` is low until the registers leave reset after P2. An
  access set up at P1 ends at P3 after one wait state, and one set up at
  P2 or later takes none, each with the response of section 5.3.
- A profile window read set up at P1 or P2 is taken as one set up at P3.
- ID reads 0x5041_4304, as in release 1.6. Nothing else changes.

9 Power
=======

The figures below give each level's power and its logic's power, which
is the level's power less that of its macros. Every macro is counted at
its budget, 1.2 mW for each accumulate macro and 2.0 mW for each profile
macro, so the figures that include macros are estimates. Each figure is measured at the typical
corner on the final netlist of the level, at the clock period of
890.3 ps, with the activity of the testbench's ``workload`` run: 5,952
beats in 3 dwells with 12 results, over 83,115 cycles. Releases 1.3 and
1.4 compare as follows.

========================================== ============ ================
Figure                                     Release 1.3  Release 1.4
========================================== ============ ================
Slice, logic                               4.358 mW     3.110 mW
Slice, with its 12 accumulate macros       20.32 mW     19.07 mW
Top, logic                                 5.833 mW     3.779 mW
Top, with its macros and the four slices   95.95 mW     88.70 mW
Chip, logic of the four slices and the top 23.27 mW     16.22 mW
========================================== ============ ================

The top's figure counts each slice at the power of the slice's own run,
rounded up (20.4 mW in release 1.3, 19.1 mW in release 1.4). The chip's
logic power of release 1.4 is 30.3 % under release 1.3's, against
the target of 19.8 mW (15 %).

The workload carries a beat in 16 % of its cycles. Most of the saving of
release 1.4 comes from registers that now load only on an update, so
while the block acquires it saves less. The table below gives the logic
power over the workload's beats alone: from the cycle that samples each
dwell's first beat to the one after its last beat, 13,386 cycles of the
three dwells, on the same netlists, parasitics, corner and settings with
the activity of those cycles. Release 1.5's change draws what release
1.4 draws within 0.01 mW on the workload.

========================================== ============ ================
Figure, over the beats                     Release 1.3  Release 1.4
========================================== ============ ================
Slice, logic                               11.16 mW     10.06 mW
Top, logic                                 6.26 mW      4.35 mW
Chip, logic of the four slices and the top 50.90 mW     44.60 mW
========================================== ============ ================

While acquiring, the chip's logic draws 12.4 % less in release 1.4 than
in release 1.3, against 30.3 % on the whole workload. In the beats the
slice's lane gates are open on 59 % of cycles, against 10 % over the
workload. At SS and 100 C the logic of release 1.3 leaks 0.426 mW a slice
and 0.300 mW at the top, and that of release 1.4 0.424 mW a slice and
0.269 mW at the top.

From release 1.6.1 on, sign-off takes power and drop over the beats
alone, from the edge that samples the workload's first beat to one cycle
past its last (13,386 cycles), and counts each slice in the top at its
own power over the same beats. Release 1.6.1's figures are given below.

========================================== ================
Figure, over the beats                     Release 1.6.1
========================================== ================
Slice, logic                               10.06 mW
Slice, with its 12 accumulate macros       26.10 mW
Top, logic                                 4.02 mW
Top, with its macros and the four slices   116.93 mW
Chip, logic of the four slices and the top 44.26 mW
========================================== ================

The chip's logic draws 13.0 % less than release 1.3's over the beats,
short of the 15 % (43.2 mW) that release 1.4 set as its target.
