.. ========================================================================
.. design_review.rst
.. Design review findings of Rajkot-PAC and their fixes
.. ========================================================================

========================
Rajkot-PAC design review
========================

1 Findings
==========

The plan was reviewed against the specification's targets before design
work began, by working concrete cases through it and recomputing its
budgets. Findings DR-1 to DR-11 come from that review, and DR-12 to DR-15
from a second review of the revised plan. DR-16 was found by the
testbench. DR-17 records the change of the bank count from 10 to 12,
which was reviewed in the same way, and DR-18 and DR-19 were found on the
first full pass and reviewed in the same way before the layouts were
changed. DR-20 to DR-23 come from the review of release 1.1, the CFAR
noise floor, which was given the requirements, the specification, the
interface datasheet and the change before the change was built. DR-24 to
DR-26 come from the review of release 1.2, the compact top outline,
which was given the requirements, the specification, the integration
notes and the planned outline, and worked from those and the layout
settings and scripts, without the layouts, while the candidate outlines
were laid out. DR-27 to DR-35 come from the review of release 1.3, the
spare top and its metal-only change, which was given the requirements,
the specification, the interface datasheet, the integration notes, the
spare plan and the change before either was built, and ran a few probes
of its own on a trial placement and a simulation of the status
transfer. DR-36 was found by the bench of the change. DR-37 to DR-45
come from the review of release 1.4, the power recovery, which was given
the requirements, the specification, the interface datasheet, the
integration notes and the analysis of release 1.3's power before the top
was laid out, and worked from those, the slice's patch, the layout and
sign-off settings and the slice's layout as far as the flow had taken
it. DR-46 was found by the sweep of the status transfer
that release 1.5's change brought. DR-47 to DR-51 come from the review of
release 1.5, the metal-only fix of erratum 2, which was given the
requirements, the specification, the interface datasheet, the
integration notes, the spare plan with release 1.4's spares, the change
and its first sign-off run, and ran probes of its own on the status
transfer and on that run's layout. DR-52 to DR-60 come from the review of
release 1.6, the profile store on 128x64 macros and its shorter top,
which was given the requirements, the specification, the interface
datasheet, the integration notes, the floorplan of release 1.4's top,
the store's RTL change and the three outline candidates before the first
layout, and ran probes of its own on the first candidate's placement and
on a copy of the store. Each fix stands in the Rajkot-PAC specification and the Rajkot-PAC
interface datasheet, and those of release 1.4 also in the integration
notes, the own checks and the run log.

The table below gives each finding with its failing case, its severity,
the fix or the reason for none, and the test or run that covers it. The
stage column says when that run can first be made: on the RTL with the
testbench or the reference model, at the first synthesis, at placement,
or at the first full pass through layout and sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 29 18 6

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Stage
   * - DR-1
     - Slice 3 is enabled in mid-dwell. At the boundary the enable set
       becomes 1111, and the top waits for slice 3 to drain a dwell that it
       never ran, so no result of any code comes out. Disabling a slice at
       a boundary loses its finished dwell, and a new CFAR scale judges the
       old profile.
     - high
     - Each dwell carries a snapshot of the enable set, the CFAR settings
       and the sequence number, taken at its start. The drain wait, the
       CFAR and the results use the snapshot of the dwell that ended, and a
       disabled slice still drains its last dwell.
     - Testbench run ``+test=config``, which enables and disables slices
       and changes the CFAR settings in mid-dwell, every result compared
       with the model.
     - RTL
   * - DR-2
     - The last old-dwell update of a bank leaves the queue at cycle t and
       is written at t + 3. A dump read at t + 1 returns a sum short by up
       to 2,048 a half-chip, and a read at t + 3 meets the write.
     - medium
     - A bank drains only when neither its queue nor its read, select, add
       and write stages hold an update of the old dwell.
     - Assertions ``dump_read_after_updates`` (lane) and
       ``no_write_behind_dump`` (slice), and ``+test=boundary``, whose
       dwells end with a symbol of beats two cycles apart.
     - RTL
   * - DR-3
     - The PDK's model of ``fakeram7_256x32`` ORs each write into the old
       word. From the second dwell on, every profile is the OR of all
       earlier dumps, and the CFAR reports wrong peaks.
     - medium
     - The project keeps its own model of both macros, in which a write
       replaces the word.
     - ``+test=boundary``, in which one profile cell falls between dwells
       and is read back and compared with the model.
     - RTL
   * - DR-4
     - Software writes MASK0 and then MASK1 to swap two codes. A boundary
       falls between the two transfers, and for one dwell both slices
       correlate the same code.
     - medium
     - The configuration is staged on the ``pclk`` side and moved as one
       set by a write to COMMIT, applied at the next dwell start.
     - ``+test=config``, which commits in each position around a boundary,
       and twice in one transfer, and checks that every dwell runs with one
       set.
     - RTL
   * - DR-5
     - The earlier map, bank (q + 3r) mod 9, gives banks 0 and 3 fifteen
       phases against ceil(124/9) = 14, which raises their load to 86%.
     - medium
     - Phase p = 4q + r is numbered i = 31r + q and placed in bank i mod B
       at word i div B. Every bank holds at most ceil(124/B) phases for
       B from 8 to 12, and addresses are distinct. The slice has 12 banks,
       so a bank holds at most 11 phases a buffer, the two buffers use 22
       of the 32 words, and a chip puts at most 3 entries into one bank.
       The busiest bank's load is 63.1%.
     - Model tests ``test_bank_map_fits``, ``test_bank_map_seven_banks_fail``
       and ``test_standard_codes_fit_queue_depth``, the queue simulation
       at 12 banks (run log, record R3), and ``+test=workload`` with
       0 dropped bins.
     - model
   * - DR-6
     - A configuration shadow behind a clock gate that opens only on a
       capture gets no clock edge while ``rst_n`` is low. It leaves reset
       as X, and the slices start with a random mask and enable.
     - medium
     - Every hand-placed clock gate is forced open while its domain's reset
       is asserted, and each minimum reset length counts the gate's latch
       cycle.
     - ``+test=resets``, with each reset at its minimum length, and the
       four-state reset check, in which no control output and no gated
       configuration register is unknown after the shortest resets
       (Rajkot-PAC own checks, section 3).
     - RTL
   * - DR-7
     - A core reset alone clears the core's configuration while the APB
       registers still read it back. Nothing resends it, and no result
       comes out until software writes again.
     - medium
     - When the ``pclk`` side sees the core leave reset, it sends the
       committed set again. The core starts no dwell before it holds one.
     - ``+test=resets`` (core reset alone in mid-dwell) and
       ``+test=transfer`` (core reset at each offset from a commit), after
       which results resume without an APB write.
     - RTL
   * - DR-8
     - ``res_ready`` is held low over a reconfiguration. The queued results
       of the old masks come out labelled only by slice index, and software
       takes them for the new codes.
     - medium
     - The result word carries a 5-bit dwell sequence number, and
       ``STATUS.FIRST_SEQ`` gives the number of the first dwell run with
       the last committed set.
     - ``+test=results``, which holds ``res_ready`` low across a
       reconfiguration until the queue overruns, and checks the sequence
       numbers and the overrun flag.
     - RTL
   * - DR-9
     - With every sink between 460 and 520 ps and only the root in common, a
       top-to-slice pair at SS sees 520 x 1.05 - 460 x 0.95 = 109 ps of
       skew, over the 100 ps limit. Port registers at 460 ps can also lie
       more than 44.5 ps from the mean.
     - high
     - Slice 205 to 235 ps, top trunk 265 to 275 ps and top sinks 470 to
       510 ps. The derated worst pair is 89 ps and the longest insertion
       536 ps.
     - The project's flat timing check (Rajkot-PAC own checks,
       section 5), over both levels at SS and FF with the derate, on the
       clock-tree and routed layouts, and the per-slice latency budget that
       the top tree meets.
     - full pass
   * - DR-10
     - The PDK's Liberty gives each macro clock pin 1.345 pJ a transition,
       about 6.2 mW a 32x46 macro and 3.2 mW a 256x32 macro, against
       budgets of 1.2 and 2.0 mW. The locked macro power adds to that, so
       the 12 lane macros of a slice count as about 12 x (6.2 + 1.2) =
       89 mW instead of 12 x 1.2 = 14.4 mW, and the IR split rests on the
       wrong current.
     - medium
     - A committed script makes a run-time copy of each macro's Liberty
       without internal power, and the locked ``macro_mw`` adds the budget.
       The PDK's figure stays in the IR record as a bound.
     - Sign-off power and IR checks at both levels, and a slice IR run that
       confirms the 0.5% and 1.5% split. The Liberty copy is made by
       ``flow/strip_macro_power.py``.
     - full pass
   * - DR-11
     - Offered: a slice of 40,000 cells meets the plan's "twice the
       estimate" but fails the size check at 1.5 x 25,000.
     - none
     - No fault. The locked ``cells`` is 50,000 for the slice and 22,000
       for the top, and the size check allows 1.5 times that, so 40,000
       passes. The wording of the plan was made clear. The first synthesis
       then gave a slice well under the planned 25,000 cells, and that
       count set the bank count to 12 (run log, record R3).
     - Cell counts of the first synthesis, 15,222 cells at 10 banks
       (record R1) and 12,169 to 17,003 cells at 8 to 12 banks
       (record R3). The twelve-bank slice synthesizes to 17,346 cells.
     - synthesis
   * - DR-12
     - The sample stream stops right after the last beat of a dwell. The
       only boundary marker was the first beat of the next dwell, so the
       last dwell was never drained or reported.
     - high
     - The slice port ``bc_last`` marks the last beat of a dwell, and the
       drain starts after it (Rajkot-PAC interface datasheet, sections 3.2
       and 4.1).
     - ``+test=boundary``, which stops the stream right after a dwell's
       last beat and expects that dwell's results.
     - RTL
   * - DR-13
     - The top's IR-drop check had no load for the four slices, so the
       top's 1.5% was checked against the current of its own cells alone.
     - medium
     - The slices' views carry no power, so the top's sign-off
       configuration counts each slice at the 20.4 mW that its own whole
       run measured, and the top's share carries the slices' current.
     - Top IR check with the slices' power: 1.30% against 1.5%, with the
       slice's own 0.29% against 0.5% (runs R8 and R9).
     - full pass
   * - DR-14
     - The meaning of ``sym_strobe`` was not defined. A strobe at chip 57
       of a running dwell could restart the dwell, be ignored, or shift it,
       and the RTL and the model could disagree.
     - medium
     - The strobe is sampled only with ``smp_valid`` and marks that beat as
       chip 0. A missing strobe changes nothing. A strobe at another chip
       index during a dwell re-aligns the count, sets ``STATUS.REALIGN``
       and leaves the dwell in progress undisturbed, and the next dwell
       starts at the new alignment (interface datasheet, section 3.2).
     - ``+test=strobes``, with missing strobes and strobes within a dwell,
       on its last beat and between dwells, compared with the model.
     - RTL
   * - DR-15
     - After a commit, ``STATUS.FIRST_SEQ`` still holds the number of the
       previous set until the new set's first dwell starts, so software can
       attribute old results to the newly committed configuration.
     - medium
     - ``STATUS.PENDING`` is set by a commit and cleared only when
       ``FIRST_SEQ`` holds the number of the first dwell run with that
       commit's set (interface datasheet, section 5.2).
     - ``+test=config``, in which every commit is polled until PENDING
       clears and ``FIRST_SEQ`` is checked against the dwell that first
       ran the set, and model test ``test_sequence_and_pending``.
     - RTL
   * - DR-16
     - A core reset cuts off a read of the profile window. The read
       crossed by toggles, and the reset cleared the acknowledge to the
       level of the waiting request, so the read completed with the
       previous read's data and no error. Found by the testbench.
     - medium
     - The profile window read crosses by a four-phase handshake, in which
       a core reset clears the acknowledge and a cleared acknowledge never
       completes a read. The cut read ends with ``apb_pslverr`` and data 0
       (commit 6b1953f).
     - ``+test=resets``, whose resets meet profile reads in flight and
       read another cell afterwards, so that a late answer to the cut read
       shows.
     - RTL
   * - DR-17
     - Change of architecture, not a fault. The first synthesis count set
       the bank count from 10 to 12 (commit 12268c3), so each slice holds
       12 lane macros and the chip 52 macros (48 lane and 4 profile
       macros) instead of 44.
     - change
     - Reviewed by working its cases through. The map gives at most 11
       phases a bank, 22 of 32 words and 3 entries a chip. The queue depth
       of 8 holds every mask of at most 16 pulses at the nominal spacing,
       mask changes included. The slice core of 70.362 x 105.570 um
       takes two columns of six macros at 56% utilization, and the four
       wider slices fit the 330 x 180 um top die with channels of
       5.910 um against 10 um (outline since redrawn, DR-18).
     - Model tests ``test_bank_map_fits`` and
       ``test_standard_codes_fit_queue_depth``, the queue simulation at
       12 banks (record R3), the layout flow's floorplan check, the
       area-share check (Rajkot-PAC own checks, section 4), the placement
       of both levels at commit 4638066, and ``+test=workload`` and
       ``+test=overflow``.
     - placement
   * - DR-18
     - The slice die of 72.522 x 107.730 um is 1.486 times as tall as
       wide. Only the core was drawn 1.5 times as tall as wide, so the
       outline that the top places (the LEF size) breaks the required
       shape.
     - medium
     - The die is drawn 1.5 times as tall as wide, 71.82 x 107.73 um on
       the site and row grid, with a core of 69.66 x 105.57 um (56.6%) and
       a die area of 7,737 um2. The slices keep their 78.432 um pitch, so
       the channels grow to 6.612 um against 10 um.
     - The layout flow's floorplan check (die aspect, die area, pins on
       tracks), whose die-aspect line fails on the old outline, and the
       die area goal of both levels' sign-off.
     - placement
   * - DR-19
     - Change of clock budget. The first trees met the plan's budget of
       470 to 510 ps at every sink only by 9 pad buffers (about 170 ps) at
       the top's root and one in each slice. Under the 5% derate and the
       late edge's larger slew, the flat skew at SS was 105.7 ps (record
       R8) against 100 ps.
     - high
     - No tree is padded beyond what it needs. Slice pin to every sink
       175 to 215 ps, top trunk to the slice pins 110 to 125 ps within
       10 ps, every sink 290 to 330 ps. The derated worst pair is 71 ps
       and the longest insertion 347 ps.
     - The project's flat timing check on sign-off's parasitics, at SS
       and FF in both modes (Rajkot-PAC own checks, section 5), and the
       per-slice latency budget in the integration notes.
     - full pass
   * - DR-20
     - The planned noise stage of release 1.1 forms max(NOISE, FLOOR) after
       the shift select: the select arrives at 343 ps at SS, and a 23-bit
       compare built as a ripple chain of OA332 cells takes about 470 ps,
       so with the final select the stage misses 890.3 ps by 40 to 65 ps
       (estimate from release 1.0's paths). The max cannot move a stage
       later, where the multiplier's first adder has +55 ps.
     - high
     - FLOOR is held as FLOOR x 2W from the CFAR start and compared with
       the reference sum, because floor(S / 2W) >= FLOOR exactly when
       S >= 2W x FLOOR. The compare then runs beside the shift select, and
       the stage count stays.
     - Sign-off timing of ``pac_top_floor`` at SS. The ``floor`` run with
       FLOOR at NOISE - 1, NOISE and NOISE + 1 for W = 4, 8 and 16, each
       with a sum that is not a multiple of 2W.
     - full pass
   * - DR-21
     - New flops of the set hung on a free-running leaf. A received FLOOR
       on a free clk leaf follows the held set every cycle and reaches a
       dwell that starts before the capture with a mixed set; a committed
       FLOOR on a free pclk leaf follows the staged value, so a core reset
       after an uncommitted write resends it.
     - medium
     - Each new flop takes its clock from a leaf of the tree under the
       clock gate that its register has in the RTL (commit, held, received
       or none), taken from the patched synthesis. Nets that also clock a
       macro are not used.
     - The ``frozen`` clock tree check with the new sinks listed, and the
       ``floor`` run (an uncommitted write before a core reset is not
       resent). The equivalence proof of the patched top.
     - full pass
   * - DR-22
     - ``u_cfar.quarter_noise`` changes though the change text does not
       name it: it now loads the plain mean. Left with its old cone, the
       NOISE field reads FLOOR whenever FLOOR exceeds the mean (SCALE 0x40,
       FLOOR 100, NOISE 50 reads 100).
     - low
     - The ECO script compares every register's next state between the
       two syntheses in random simulation and fails where a changed
       register is not on its list.
     - The equivalence proof and the ``floor`` run, which checks the NOISE
       field with FLOOR above the reported cell's NOISE.
     - full pass
   * - DR-23
     - The datasheet defines DETECT as exceeding SCALE x NOISE: with SCALE
       0x40, FLOOR 100, PEAK 400 and NOISE 50, 6,400 > 3,200 but DETECT is
       0. The staged list and the snapshot name only release 1.0's set.
     - low
     - The interface datasheet (sections 5.2, 5.4, 6 and 6.1) and the
       specification (sections 5.2 and 5.3) give the rule with
       max(NOISE, FLOOR), FLOOR in the set and the snapshot, and release
       1.0 as FLOOR = 0.
     - The floor case of the workload run against the reference model.
     - RTL

   * - DR-24
     - The clock window of 290 to 330 ps had about 1 ps to spare at its
       low end on sign-off's parasitics in release 1.0 (earliest sink
       291.05 ps, a lane macro read clock of ``u_slice2``, behind a trunk
       of 115.05 ps). The compact outline moves the slice pins 25.92 um
       nearer the clock entry, so the earliest slice sinks land at 288.6
       to 290.2 ps, below the window. The layout flow reads those sinks
       about 10 ps later and adds no pad, and a pad at the root would push
       the top's latest sink to about 337 ps.
     - medium
     - The compact top keeps the window and pads each slice clock pin up
       to at least 110 ps on the flow's estimates, then sizes the pads
       against the latest slice, so that the trunk stays within its
       budget, the window less the slice's measured latency (Rajkot-PAC
       specification, section 11). A first layout without the pads
       reached the slice pins in 88 to 96 ps and read a flat skew of
       98.2 ps at SS.
     - The project's flat check on the routed compact top: every sink's
       mean arrival at SS, the derated skew at SS and FF and the longest
       insertion.
     - full pass
   * - DR-25
     - The specification's clock budget does not add up. A trunk of 110 to
       125 ps and a slice of 175 to 215 ps give 285 to 340 ps, not the
       window of 290 to 330 ps, and the derated worst pair of the window
       is quoted as 71 ps, while release 1.0 measured the late edge 9.05 ps
       later and the early edge 8.25 ps earlier than the derate alone.
       At the corners of the stated budget the pair is 340 x 1.05 + 9.05 -
       (285 x 0.95 - 8.25) = 103.6 ps, over the 100 ps limit.
     - medium
     - The trunk budget of each top is the window less the slice's
       measured latency, and the skew of the window is quoted with the
       slew widening that release 1.0 measured (Rajkot-PAC specification,
       section 11).
     - The flat check's derated skew of each top on sign-off's parasitics.
     - full pass
   * - DR-26
     - Release 1.0's M6 offset puts an M6 pair 0.039 um under the south
       edge of every profile macro (2.16 um) and of every slice
       (45.36 um) in the compact outline, inside the grid's 0.2 um macro
       halo. The pair under the slices is cut to short pieces in the
       channels, and the rows under the slices lose that pair.
     - low
     - The compact top's M6 straps are moved 0.27 um down (offset
       0.243 um), so every pair clears the macros' south edges and the
       slices' south edges by 0.309 um and the macros' north edges by
       0.219 um, and the pairs at 44.5 and 44.9 um run the full width of
       the core.
     - The grid, IR and DRC checks of the compact top's sign-off, and the
       special wires of its routed DEF.
     - full pass
   * - DR-27
     - Erratum 1 as first written said that software finding OVERRUN set
       cannot tell whether a lost result held a detection. A flag set by
       taken and discarded results alike does not tell that either: with
       one taken result with DETECT = 1, discarded results with and
       without DETECT read the same STATUS.
     - high
     - The erratum is restated (a detection in a discarded result is lost
       without a trace), and the specification and the datasheet say how
       software uses the flag: DETECTED = 1 with no taken result of DETECT
       = 1 since the last CLEAR means a discarded result held a detection.
       The flag's definition is release 1.3's as asked.
     - The ``results`` run, which discards a dwell of detections after
       only DETECT = 0 results were taken and reads DETECTED and OVERRUN.
     - RTL
   * - DR-28
     - Two writes of CLEAR in consecutive APB transfers: a snapshot taken
       before the core applied the first clear is captured after the
       second has set the clear parity back, and the cleared flags read 1
       again for 3 ``pclk`` cycles. Present since release 1.0 and in every
       flag of bits 21:16, and in DETECTED.
     - high
     - Not mended: release 1.3's change is erratum 1 alone, and a fix
       needs a second bit of clear count in the snapshot. Published as
       erratum 2 with a rule for software (an idle cycle or any other
       access between two writes of CLEAR), and listed as open.
     - ``make check-clear-pair``, a simulation of the status transfer
       alone: 21 of 64 trials fail with the clear pulses 2 ``pclk``
       cycles apart, none of 64 at 3 to 6. The bench never writes CLEAR
       twice in a row.
     - RTL
   * - DR-29
     - The first plan held back 5 % of M6 over the profile macros by a
       region setting. The router applies such a setting as a cut of
       capacity at the macros' edges: 526 gcell edges over the held-back
       capacity against 15 without it on the same placement. The
       specification's account of release 1.2's edges also differed from
       the release note's.
     - high
     - The region setting is dropped. The spare top holds back 10 % of M6
       everywhere and a quarter of the other layers, since no cell pin
       needs M6 for access; the account of release 1.2's 365 edges is
       corrected from its congestion report (158 over the first macro,
       174 over the second, 33 over the third).
     - The spare top's global routing: no edge over the held-back
       capacity at its end (one in the clock-tree stage's estimate route,
       at the first macro's east edge), and detailed routing with 0
       violations.
     - placement
   * - DR-30
     - A used spare keeps its name, since sign-off counts cells by name.
       The spare that holds the snapshot's DETECTED bit is then a
       crossing from ``clk`` to ``pclk`` that no crossing entry names,
       and the equivalence proof must pair renamed registers.
     - medium-high
     - The change's plan writes which spare takes which register, and the
       change's configuration names the snapshot bit's spare in the
       qualified crossing of the status snapshot, with its reason. Cells
       are never renamed.
     - The crossings, equivalence, RTL and frozen checks of
       ``pac_top_metal``.
     - full pass
   * - DR-31
     - The released bench rejects the change: it fails any STATUS with bit
       22 set and expects ID 0x5041_4301.
     - medium
     - ``eco/metal/bench.patch`` moves the model and the bench to the
       change (ID, STATUS bits 22:16) and adds the DETECTED and ID checks
       to the ``results`` run, which fail on release 1.2's RTL.
     - The bench check of ``pac_top_metal`` and the ``results`` run on
       release 1.2's RTL.
     - RTL
   * - DR-32
     - Decoding the STATUS and ID offsets from the APB ports takes about
       21 two-input gates, more than the register file's cluster holds.
     - medium
     - The change's plan reuses existing nets where a proof over their
       sources shows them equal (the clear command, the clear flags, the
       transfer's busy and capture terms, the link reset), and takes the
       decode's gates from the grid clusters along the west pins, 4 to
       25 um from their loads.
     - The change's plan log and the spare check on the change's DEF,
       which lists every spare taken.
     - full pass
   * - DR-33
     - Release 1.1's ECO stage repairs with new buffers, legalizes and
       refills, each of which breaks a metal-only change, and no hold
       repair of the new paths at FF was planned.
     - medium
     - The change has a stage of its own that rewires the spares and
       reroutes only the nets whose pins changed, with no repair, no
       legalization and no fill. A hold miss would take spare delay cells
       in the change's plan.
     - The frozen check with its four cell goals at 0 and M8 and M9 held,
       and the slack check of ``pac_top_metal`` at SS and FF.
     - full pass
   * - DR-34
     - One tie cell holds every spare input of its cluster, up to 69
       pins, and repair reports each such net as holding too many pins.
     - low
     - Kept: a tie net is constant, and the electrical check of the spare
       top passes with it. The spare check counts a tie net's pins and
       holds them to their own cluster.
     - The electrical check of ``pac_top_spare`` and the spare check.
     - full pass
   * - DR-35
     - Document errors: the spare check was cited in a section of the own
       checks that did not hold it, the integration notes had no section
       on metal-only fixes yet, a column's clearance was rounded up to
       4.5 um, and the cluster table's counts include the tie cell
       without saying so.
     - low
     - Corrected in the specification, section 10.7, the own checks,
       section 8, and the integration notes, section 8.
     - Reading.
     - RTL
   * - DR-36
     - The first change took the DETECTED event from the CFAR engine's
       result strobe, one cycle ahead of the queue's overrun event. A
       clear applied in that cycle cleared DETECTED and left OVERRUN set
       for the same discarded detection, found by the bench's sweep of a
       CLEAR around a discarded detection.
     - medium
     - The result queue registers the detection event together with its
       overrun event, so both flags of a discarded result are set in the
       same cycle.
     - The ``results`` run's sweep, which reads DETECTED against OVERRUN
       at twelve clear offsets.
     - RTL
   * - DR-37
     - The gates and the smaller leaves make the 1.4 slice's tree 22 ps
       later inside, 209.7 to 234.9 ps at SS (mean 222.3 ps) against
       186.9 to 213.5 ps (mean 200.2 ps) for release 1.3. The 1.4 top's
       settings keep the pads that bring every slice pin to at least
       110 ps and move the window from 290 to 330 ps to 320 to 360 ps. In
       release 1.3's spare top the tree builder reached the pins at 110.0
       to 123.6 ps and the domain read 293.7 to 322.6 ps, so the slices'
       sinks now land about 22 ps after the top's own. The pin pads act
       after the tree is built and delay only the slices, and the window's
       pads sit at the root and delay every sink, so no step of the flow
       moves the top's 3,860 sinks against the slices. If the builder
       leaves them where release 1.3 had them, the spread grows from 293.7
       to 335.9 ps to 293.7 to 357.3 ps, and the flat skew, 90.2 ps at SS
       in release 1.3, reaches about 105 to 113 ps against the 100 ps
       limit.
     - high
     - The top's tree balances its own sinks against the later slices, in
       the window of 320 to 360 ps with the slice pins padded to at least
       110 ps. The flow reads the domain at 321.3 to 353.2 ps at SS. The
       release 1.4 budget is restated in the specification, section 11.1,
       and the integration notes, section 2.2.
     - The flat check on the sign-off runs of ``pac_slice_lp`` and
       ``pac_top_lp`` at SS and FF, skew at most 100 ps and insertion at
       most 595 ps (Rajkot-PAC own checks, section 5).
     - full pass
   * - DR-38
     - The layout flow cannot see a slice's spread or a missed window. It
       reduces each slice to the mean of its minimum and maximum latency,
       so the top's window reads the 1.4 slices at pin + 222.3 ps while
       their sinks run from pin + 209.7 to pin + 234.9 ps. A window that
       the tree misses is only printed at both levels, and no stage fails.
       The budget of the specification, section 11, does not add up
       either. The slice window (175 to 215 ps) and the trunk window (114
       to 129 ps) together span 289 to 344 ps, wider than the domain's 290
       to 330 ps, and the 1.4 settings repeat this (slice 205 to 240 ps,
       domain 320 to 360 ps, pins from 110 ps).
     - medium
     - Not changed in the flow. The block latencies and the window check
       stand in the scripts that the flow runs for every level, and a
       change there would rebuild releases 1.0 to 1.3. The budget is
       restated in the specification, section 11.1. The domain's window
       leaves the pins 15.1 ps of spread, they take 17.7 ps, and the
       latest slice sinks lie about 6 ps past the window on the flow's
       estimates. The project's flat check on sign-off's parasitics
       judges the whole domain.
     - The flat check (Rajkot-PAC own checks, section 5). No stage of the
       flow fails on a miss.
     - full pass
   * - DR-39
     - The workload that every comparison uses runs 83,115 cycles, and its
       5,952 beats take 13,389 of them, so 84 % of the run carries no
       beat. On it the lane gates open on 10 to 11 % of cycles. In
       back-to-back dwells each lane takes 16 / 2.25 / 12 = 0.59 updates a
       cycle, so the word valid and queue pointer gates (384 of the 472
       newly gated registers of a slice) open on about 59 % of cycles and
       save about 45 % of what the workload shows. The expected saving
       describes a block that is mostly idle, not one that is acquiring.
     - medium
     - The figures stay the workload's, as the power target is. Record R25
       states the idle share and what a newly gated lane register saves
       in back-to-back dwells. The power over the stream window has not
       been measured.
     - The power tables of both releases with the activity of the stream
       window alone, not yet run.
     - full pass
   * - DR-40
     - The 1.4 goals on logic power were release 1.3's own figures,
       4.36 mW for the slice and 5.83 mW for the top, though their
       comments placed them at the predictions after the clock tree. A
       layout that saves 0.01 mW passes both, and nothing checks the
       target of 19.8 mW for four slices and the top, since no level's
       sign-off sees the sum. The top counted each slice at 20.4 mW,
       release 1.3's figure rounded up, not the 1.4 slice's that its
       comment named.
     - medium
     - The goals stand at the predictions, 3.18 mW for the slice and
       4.1 mW for the top (specification, section 15.4). The top counts
       each slice at 19.1 mW, the 1.4 slice's 19.07 mW rounded up. A new
       own check reads both sign-off reports and fails when four slices
       and the top exceed 19.8 mW of logic power or a report cannot be
       read, and it fails on release 1.3's runs at 23.27 mW.
     - The goals of ``pac_slice_lp`` and ``pac_top_lp``, and
       ``make check-chip-power`` with ``make chip-power-selftest``
       (Rajkot-PAC own checks, section 9).
     - full pass
   * - DR-41
     - The analysis gave each new gate "the reset" in its enable. The
       ``pclk`` copies of the status transfer are reset by
       ``apb_link_rst_n = apb_rst_n & core_ready``, which either domain's
       reset asserts. With a gate enabled by ``capture | !apb_rst_n``, a
       core reset alone pulls ``apb_link_rst_n`` low while ``capture`` is
       idle and ``apb_rst_n`` is high. The gate stays closed, and STATUS
       keeps FIRST_SEQ, PENDING and the flags of before the reset, against
       the specification, sections 7.3 and 14.
     - low
     - Each gate's reset term is the reset of its own registers, so the
       gate of the ``pclk`` status copies opens on ``!apb_link_rst_n``,
       and a gate in front of registers without a reset has no reset term
       (specification, section 8). The ``core_ready`` synchronizer and the
       gate's latch cycle fit within the 4 ``pclk`` cycles of the
       shortest ``rst_n``.
     - The top's proof register by register (``make check-power-proof``)
       and testbench run ``+test=resets``.
     - RTL
   * - DR-42
     - The analysis priced each register moved behind a gate at up to
       1.9 uW of free leaf tree, but 0.40 mW of that is the 24 memory
       clock buffers, which stay. The other 658 sinks draw 1.33 uW each.
       At the top, the analysis's own rule reaches about 643 free
       registers and about 1.4 mW, under the 2.0 mW it expected, while the
       top patch as drafted gated the CFAR pipeline with enables that
       include the registers' own values.
     - low
     - Record R25 is restated with 1.33 uW of tree for each gated register
       of the slice, and the top's expected saving is taken from the
       patch as built, which gates 1,051 registers and leaves the CFAR
       arithmetic pipeline free (specification, section 15.2).
     - The power tables of release 1.4 (Rajkot-PAC own checks,
       section 9).
     - full pass
   * - DR-43
     - The analysis said that no measure could lower the 0.40 mW of the
       24 memory clock buffers. Each ``rclk`` and ``wclk`` pin is 25 fF,
       0.33 mW a slice at 0.7 V and 1,123.2 MHz. A gate on ``rclk``
       enabled when the lane reads and on ``wclk`` by ``w_update``,
       open on about 10 % of the workload's cycles, would save about
       0.3 mW a slice, 1.2 mW for the chip.
     - low
     - Not done. The gate would stand in the macro's clock path, whose
       timing against the lane flops the tree sets, and the macros' clock
       pins would no longer match the released design in the proof
       register by register. Left open (specification, section 15.5).
     - Reading of record R25, section 4.
     - RTL
   * - DR-44
     - Errors in record R25. Every share of cycles in which a bit changes
       was half the true figure, since a clock pin toggles twice a cycle.
       The "all bits" figure of a merged row was its busiest member, not
       the sum. A few sums and shares were off (23.26 for 23.27 mW, 87 %
       for 88 %, 0.3 for 0.55 uW behind the gates, a third for 42 % of
       the trunk load, 12 % for 9.8 %), and the saving of gating the
       spare flops left out their tree.
     - low
     - The analysis script counts a bit's changes against the clock's
       cycles, half the toggles of its clock pin, and the record is
       corrected, its merged rows with the sum of their members. The
       decision on the spare flops stands.
     - Reading, and the tables of release 1.4 from the corrected script.
     - RTL
   * - DR-45
     - The runs that DR-37 to DR-43 rely on were not reached by
       ``make signoff``, whose steps built and signed off the levels of
       releases 1.0 to 1.3 only. Both 1.4 levels, the power proof, the
       own checks of the 1.4 levels and the power tables ran only when
       called, and those own checks shift the chains on the final layout
       only.
     - low
     - ``make signoff`` builds both 1.4 levels, runs their sign-offs, the
       proofs of both patches, ``own-checks-lp``, the spare check of
       ``pac_top_lp`` and the chip check with its run on release 1.3. The
       power tables are written by ``make handoff``. The scan check of the
       1.4 levels runs on the final layout only, as for the other levels,
       so a test enable that misses ``scan_en`` shows there and not at
       placement.
     - ``make signoff`` from a clean checkout.
     - full pass
   * - DR-46
     - Erratum 2 as published says that one idle ``pclk`` cycle between
       two writes of CLEAR avoids it. The sweep of the status transfer
       with every synchronizer change taking 2 or 3 edges at random fails
       release 1.4's RTL 833 times in 96,768 cases, 140 of them with clear
       pulses 3 cycles apart, which is one idle cycle between two APB
       writes.
     - medium
     - Erratum 2 is restated for releases 1.0 to 1.4 (at least two idle
       cycles, or any other access) and mended in release 1.5.
     - ``make clear-sweep-selftest`` on release 1.4's RTL and
       ``check-clear-sweep`` on the change's.
     - RTL
   * - DR-47
     - With ``clk`` stopped and ``rst_n`` high, two writes of CLEAR at any
       spacing toggle the clear request twice before the core samples it,
       so neither clear is applied, and the flags read 1 again once
       ``clk`` runs. Release 1.4 does the same. The draft of release
       1.5's datasheet said that no sequence of CLEAR writes brings back a
       cleared flag.
     - medium
     - The interface datasheet (sections 5.4 and 8) and the specification
       (section 16.2) state that ``clk`` must run at its functional
       period whenever CLEAR can be written. A clear count acknowledged
       by the core would remove the condition, but needs new ``clk``
       state beyond a metal fix, and the specified clocks do not need it.
     - A simulation of the status transfer with ``clk`` stopped, run by
       the review only.
     - documents
   * - DR-48
     - The change's argument needs at least two ``clk`` edges in each
       ``pclk`` cycle when a synchronizer resolves one edge late. At a
       6 ns ``clk`` with late synchronizers a flag read 1 while a clear was
       not yet applied. The change passed at 5.1 ns and below.
     - low
     - The specification, section 16.2, states the assumption (a ``clk``
       period of at most 5 ns against the 10 ns ``pclk``).
     - A stress simulation at ``clk`` periods of 0.89 to 20 ns, run by the
       review only.
     - documents
   * - DR-49
     - The locked bench, with release 1.3's bench patch, expects ID
       0x5041_4302, so the ``results`` and ``limits`` runs fail on the
       change.
     - medium
     - The change's bench patch expects 0x5041_4303.
     - The bench check of ``pac_top_lp_metal``.
     - RTL
   * - DR-50
     - Every case of the first sweep starts from a reset of both domains,
       and no check put a core reset alone, an APB reset alone or both
       inside a run of clears.
     - low
     - The sweep drives the reset block's pins inside runs of 2 and 3
       clears, at 4 times in each of the 7 gaps, for each kind of reset,
       and judges the flags by the rule it prints. In the 2 or 3
       ``pclk`` edges from the core side's reset to the ``pclk`` side's,
       the ``pclk`` copy may still show flags from before the reset, as
       the specification's section 7.2 gives the ``pclk`` side its view of
       the reset through its own synchronizer.
     - ``make check-clear-sweep``: 10,080 and 40,320 reset cases.
     - RTL
   * - DR-51
     - The drafts said that after two or more clears between two status
       transfers the flags stay empty for one transfer more. A refused
       capture's snapshot could never hold the last clear, so no latency
       is added (the sweep measures the same settling time as release
       1.4's). The power goal's comment said that the new gates switch
       once a status transfer, but the ID decode takes the APB ports.
     - low
     - The datasheet says that the latency is unchanged, and the
       comment names the APB ports.
     - Reading.
     - documents
   * - DR-52
     - The top's repair ceiling (85 % since release 1.0) counts the
       slices and the profile macros, which take 80.2 % of the least
       outline's core against 69.3 % in release 1.4. The least outline
       stopped in detailed placement's repair at 85.9 % with 44 % of its
       rows filled. Raised to 92 %, the ceiling would have let the cells
       fill 92 % of the rows and guarded nothing.
     - high
     - Both ceilings of the wide top are 88 %: 61 % of the least
       outline's rows, against the 64 % that 85 % left release 1.4.
     - The three candidates through global routing (record R32).
     - placement
   * - DR-53
     - Over a profile macro M6 is the only layer that runs east to west,
       and the least strip leaves about 410 tracks across a macro's span
       against 660 in release 1.4. In the least outline's placement 286
       nets had pins on both sides of the first macro's span and 412 of
       the second's, about all of its tracks.
     - high
     - The outline is chosen by the crossing count at placement and the
       global routes: only the candidate 16 rows taller (236 and 336
       nets) ended with one gcell edge over the held-back capacity, as
       release 1.4 did. The least strip ended with 1,300 and the one 8
       rows taller with 168.
     - Record R32, and the router's 0 violations on the chosen outline.
     - placement
   * - DR-54
     - Release 1.4's skew of 97 ps was set by the latest slice sink and
       the earliest top sink, not by the slice pins' spread alone. The
       plan padded every slice pin to at least 110 ps, later than the
       top's own sinks, so balancing the pins to each other would not
       bring the skew to 90 ps.
     - medium
     - The slice pins are balanced to each other with no aim, the latest
       unpadded where it can be, a pin short by less than a pad's delay
       gets its driver sized, and the top's own sinks are held to 20 ps
       so that they fit in the slices' window. The tree stage prints the
       derated estimate of the flat skew.
     - The flat check on sign-off's parasitics, with the crossings' hold
       at both corners (record R32).
     - full pass
   * - DR-55
     - No run of the locked bench lets a window read meet a dump write
       or a CFAR read, so the cycle that the wide store frees for window
       reads, the half select on that path and the priority terms of
       ``window_now`` are never run. A store whose ``window_now`` drops
       ``!write_now``, or whose halves are swapped on that path, passes
       every run.
     - medium
     - The bench is locked. A directed simulation of the store reads the
       window beside drains at both beat phases and behind CFAR runs and
       checks every answer and wait; it fails on both bad stores
       (``make check-store-window``, ``store-window-selftest``). The
       store's formal property covers these cycles too.
     - Both checks in ``make signoff`` and in CI.
     - RTL
   * - DR-56
     - A window read beside a drain now waits one write cycle at most
       (release 1.5 waited to the drain's end, 252 cycles in the review's
       case), but the worst case is unchanged: the rest of a CFAR run of
       its slice, up to 286 reads. The datasheet gave no bound.
     - low
     - The interface datasheet states both bounds.
     - Reading, and the waits that ``check-store-window`` measures.
     - documents
   * - DR-57
     - The store now holds a beat only in its word register, which is the
       write data, so two beats in consecutive cycles would write the
       first at the second's phase. The slice's dump reader spaces its
       words, and every legal input keeps the rule, but nothing checked
       it.
     - low
     - A checker bound to every store fails on two beats in consecutive
       cycles, over all twelve bench runs (``make check-dump-spacing``),
       and fails on a dump reader that issues every cycle
       (``dump-spacing-selftest``). The store's property states the rule
       as an assumption.
     - Both checks in ``make signoff``.
     - RTL
   * - DR-58
     - The floorplan check and the tree stage passed in silence where a
       setting still named the 256x32: the check reported every target
       met with 71 checks instead of 83, and the tree stage detached no
       memory clock pin.
     - low
     - The floorplan check fails on a macro, beside or under rule that
       matches no placed macro, and the tree stage fails when its
       detached master has no instance.
     - The floorplan check on a settings copy naming the old macro
       (record R32).
     - placement
   * - DR-59
     - CI ran only the bench's ``results`` run on the new RTL. The
       ``workload`` run is the only one that reads back every cell of
       every profile through the window, cells 246 and 247 among them.
     - low
     - CI runs ``results``, ``workload`` and ``boundary`` on the new RTL.
     - CI.
     - RTL
   * - DR-60
     - The documents still described the 256x32 store: the
       specification's sections 4, 5.1, 9 and 10, the integration notes'
       macro names and outline, and the datasheet's ID.
     - low
     - Each is restated for release 1.6 (specification, section 17).
     - Reading.
     - documents

2 Status
========

A row is closed when the run that covers it passes. All nine testbench
runs (``workload``, ``config``, ``boundary``, ``results``, ``strobes``,
``overflow``, ``limits``, ``resets`` and ``transfer``) pass in the
sign-off bench check, with the workload at 2,250 cycles a thousand chips
and 0 dropped bins, and the bench's coverage check passes at 90% of lines
and branches. The model tests pass. The rows of stage RTL and model are
therefore closed, DR-6 with the four-state reset check as well, which
passes on both levels (Rajkot-PAC own checks, section 7).

DR-11 is closed by the cell counts of records R1 and R3. For DR-17 the
queue simulation at 12 banks and the area-share check (56.0% of the
7,428 um2 slice core at synthesis) have passed, and the placement of
commit 4638066 has a setup slack at SS of +40.8 ps in the slice and
+34.7 ps at the top.

At the first full pass (runs R8 and R9), DR-10 and DR-13 are closed: the
slice's whole sign-off run passed with each macro at its budget and a
static drop of 0.29%, and the top's drop with the slices' current is
1.30%. DR-9 stayed open there, with a flat skew of 105.7 ps at SS.

DR-9, DR-18 and DR-19 are closed by run R14, a whole ``make signoff``
from a clean checkout. The floorplan check passed the 1.5:1 slice die
and every pin on its track, both levels' sign-off passed their die area
goals, and the flat check on sign-off's parasitics read a derated skew
of 84.2 ps at SS and 53.6 ps at FF, with the longest insertion 352.4 ps,
and every sink within the budget of DR-19 (Rajkot-PAC run log, records
R13 and R14).

DR-20 to DR-23 are closed by run R17, the whole ``make signoff`` of
release 1.1 from a clean checkout. The patched top's sign-off passed,
with its setup slack at SS +26.5 ps and the noise stage as its worst path
(+19.7 ps in the flat check), its ``frozen`` check with every new sink
listed, and the equivalence proof of the patched top. The ``floor`` run
and the workload run on the floor case passed in the bench check and on
both netlists (Rajkot-PAC run log, record R16).

DR-24 to DR-26 are closed by run R21, the whole ``make signoff`` of
release 1.2 from a clean checkout. The compact top's sign-off passed,
with its grid, IR and DRC checks on the moved M6 straps and a drop of
1.21 %. Its flat check on sign-off's parasitics read every sink between
298.4 and 326.1 ps of mean arrival at SS, the slice pins at 121 to
125 ps, a derated skew of 79.6 ps at SS and 50.1 ps at FF and a longest
insertion of 354.6 ps (Rajkot-PAC run log, record R19).

DR-27, DR-29 to DR-36 are closed by run R24, the whole ``make signoff``
of release 1.3 from a clean checkout. The spare top's and the change's
sign-offs passed: the change's ``frozen`` check with no cell added,
removed, moved or resized and M8 and M9 unchanged, its crossings check
with the snapshot bit's spare named, its equivalence and RTL proofs with
every used spare flop paired to its register, and its bench with the
DETECTED and ID checks of the ``results`` run, which fail on release
1.2's RTL (Rajkot-PAC run log, records R22 to R24). The spare check
passed on the base and on the change, and the base's global routing
ended with no edge over the held-back capacity. DR-28 stays open as
erratum 2, with the probe that shows it.

DR-37, DR-40 to DR-42, DR-44 and DR-45 are closed by run R28, the
whole ``make signoff`` of release 1.4 from a clean checkout. The
sign-offs of ``pac_slice_lp`` and ``pac_top_lp`` passed, the slice at
3.110 mW of logic power against its goal of 3.18 mW and the top at
3.779 mW against 4.1 mW, and the chip check read 16.22 mW
against 19.8 mW and failed on release 1.3's runs. The proofs of both
power patches passed, and the ``resets`` run passed in the bench check
of the top. The slice's proof was seen to fail on a netlist with one
gate changed (``make power-proof-selftest``). The flat check on the two
sign-off runs read a derated skew of
97.0 ps at SS and 56.4 ps at FF, a longest
insertion of 390.7 ps, and a crossing hold of at least
67.7 ps at SS and 33.9 ps at FF. The bench's mutant check passed on both levels, but mutant 11 of the
top's draw survives: bit 1 of the dwell control's first sequence number
held at 0 when a dwell starts without a waiting set. The bench is locked
for this release, so no test was added, and the weakness is listed in
the Rajkot-PAC release note, section 8. DR-38, DR-39
and DR-43 stay open. The flow still counts a slice at its mean latency
and only prints a missed window, the power over a stream of
back-to-back dwells has not been measured, and the memories' clocks are
not gated.

DR-39 is closed by record R29: over the workload's beats alone the
chip's logic draws 44.60 mW in release 1.4 against 50.90 mW in release
1.3, 12.4 % less, with the lane gates open on 59.4 % of the slice's
cycles. DR-46 to DR-51 are closed by run R30, the whole ``make
signoff`` of release 1.5 from a clean checkout. The change's sign-off
passed, its ``frozen`` check with no cell added, removed, moved or
resized and M8 and M9 unchanged, its bench with the CLEAR case and the
new ID, and its mutant check with mutant 11 caught by the FIRST_SEQ
check of the ``floor`` run. The sweep of the status transfer passed on
the change with resets inside runs of clears and with late
synchronizers, and failed on release 1.4's RTL, also with one idle cycle
between two clears. DR-47 and DR-48 are closed by the conditions that
the specification and the interface datasheet now state; the stopped
clock and the slower clocks were simulated by the review alone. DR-38
and DR-43 stay open.

DR-52 to DR-60 are closed by record R32, the development of release 1.6,
and run R33, the whole ``make signoff`` of release 1.6 from a clean
checkout. The three outlines were measured through global routing at the
88 % ceiling, and only the one 16 rows over the least strip ended with
one gcell edge over the held-back capacity (DR-52, DR-53). The tree of
plan 3 put the slice pins' mid-points 1.3 ps apart and gave a derated
skew of 80.8 ps at SS and 51.8 ps at FF, with every slice crossing
holding at least 82.8 ps at SS and 28.3 ps at FF (DR-54). The store's
directed simulation and the spacing checker pass and fail on their bad
inputs, and the store's property is proved (DR-55, DR-57). The
floorplan check fails on a settings copy that still names the 256x32
(DR-58). CI runs three bench runs and the store checks on the new RTL
(DR-59), and the documents describe the wide store (DR-60).
