.. ========================================================================
.. checks.rst
.. The project's own checks, their limits and bad inputs
.. ========================================================================

=====================
Rajkot-PAC own checks
=====================

Sign-off judges each level of Rajkot-PAC alone and times the top through
the slice's Liberty view. It does not shift the scan chains, look for
unknown states after reset, count hold buffers or SLVT cells, or time the
top flat with the slices inside. The project's own checks measure these.
Each check prints its figures, writes them under ``build/checks/`` and
exits non-zero on a miss. A check that cannot run (a missing layout, file
or tool, an unread line, a crash or a time-out of 15 minutes) fails as
well. Every check was run once on a bad input and was seen to fail there
(sections 6, 8 and 9).

1 Checks and limits
===================

The checks are listed below with their make targets and limits. They are
run together by ``make own-checks``, which goes on past a failed check and
ends with a line of the counts.

================ ================ ================================================== ===========================
Check            Target           Limit                                              Figures
================ ================ ================================================== ===========================
Scan shift       ``check-scan``   Every chain gives back its input after exactly     ``scan/pac_slice.txt``,
                                  its traced length, with the traced polarity, and   ``scan/pac_top.txt``
                                  every scan flop is in exactly one chain
Four-state reset ``check-reset``  No control output unknown from the release of      ``reset/slice.txt``,
                                  the shortest resets on, and no gated configuration ``reset/top.txt``
                                  register unknown once the core has left reset
Area shares      ``check-shares`` Slice utilization at synthesis 56 +- 2 %, hold     ``shares.txt``
                                  buffers under 10 % of the cell area at each level,
                                  SLVT at most 35 % of the cells at each level and
                                  over the chip
Flat timing      ``check-flat``   Setup and hold slack of at least 0 over the whole  ``flat_timing.txt``
                                  design, in the top and in each slice copy and on
                                  every slice-to-top crossing, every sign-off slack
                                  figure of both levels present and no
                                  unconstrained endpoint, at SS and FF in both
                                  modes, and insertion at most 595 ps and skew at
                                  most 100 ps over every ``clk`` sink at SS and FF
================ ================ ================================================== ===========================

The checks read the layout of one stage of both levels, given as
``CHECK_STAGE``. By default it is the last stage of the layout flow that
both levels have reached, so the checks read the final layout once it
exists and the placed or clock-tree layout before that. Each check
prints the stage it read. The flat timing check reads the levels'
sign-off runs instead (section 5). ``make own-checks-selftest`` runs every check
on its bad inputs. The layout tool runs on 4 threads and the simulator on
4.

``make own-checks-floor`` runs the same top checks on release 1.1's top,
``pac_top_floor``, at its ECO stage: scan shift with release 1.0's slice
netlist in each copy, the four-state reset on the patched RTL, the area
shares with the patched top's DEF, and flat timing on the sign-off runs
of ``pac_slice`` and ``pac_top_floor``. The slice is not rebuilt, so its
own checks are not repeated. The figures go to ``checks/floor/``.
``make own-checks-compact`` runs them on release 1.2's compact top,
``pac_top_compact``, in the same way, into ``checks/compact/``. Its
figures are given in the Rajkot-PAC run log, record R19.

``make own-checks-spare`` and ``make own-checks-metal`` run them on
release 1.3's spare top, ``pac_top_spare``, and on its metal-only change,
``pac_top_metal``, into ``checks/spare/`` and ``checks/metal/``. The
spares are cells of the top there: the scan check shifts the spare
flops with their chains, and the area shares count the spares. Their
figures are given in the Rajkot-PAC run log, record R22.

``make own-checks-lp`` runs them on release 1.4's top, ``pac_top_lp``,
at its ECO stage, into ``checks/lp/``. The slice level placed in the
checked top is a setting, ``CHECK_SLICE_LEVEL``, which is ``pac_slice``
unless set and ``pac_slice_lp`` here. The scan check then shifts the
1.4 slice's netlist in each copy, the area shares read its DEF, its
settings and its synthesized netlist, and the flat check reads its
sign-off run and its Liberty views. The four-state reset check
simulates the top's patched RTL, which holds the patched slice. The
scan and reset checks of the slice alone are not run on the 1.4 slice,
whose chains are shifted through the top and whose RTL is simulated in
the top's.

``make signoff`` runs the checks of the delivered levels alone:
``make own-checks-slice-lp`` runs the slice's scan shift on the routed
``pac_slice_lp`` and its four-state reset on its patched RTL, into
``checks/slice_lp/``, and ``make own-checks-wide`` runs the top checks on
``pac_top_wide`` with that slice, into ``checks/wide/``. The flat
summary's check on spoilt figures runs on the latter's flat runs
(``make flat-summary-selftest-wide``).

The floorplan check of the layout flow (``flow/check_floorplan.py``)
holds the compact top's outline too: the die area against its goal of
51,000 um2, each profile macro below its slice with its pin edge at most
6 um from the slice's dump pins, and the strip's utilization, which it
prints. ``make compact-selftest`` runs it on a placed DEF with the first
profile macro moved 20 um east, on settings with a die area goal of
45,000 um2, on settings that name a block the layout does not hold above
the strip, and on a placed DEF without rows, and each must fail on that
target.

2 Scan shift
============

The netlist of each level is written from the stage's database. A script
traces every chain from ``scan_in[i]`` through the buffers and inverters
on its way, each scan flop's SI to QN, and at the top each slice's
``scan_in[i]`` to ``scan_out[i]``, until it reaches ``scan_out[i]``. It
counts the flops and the inversions of each chain. ASAP7's SDFH has only
QN, so every flop inverts, and the expected polarity of a chain is the
parity of its flops and inverters. The trace fails on a fork, a dead end,
a flop passed twice, a scan flop in no chain, or a slice chain entered
from another chain index.

The netlist is then simulated from an unknown start with the kit's cell
models (run-time copies of the platform's RVT models under the LVT, SLVT
and RVT names, whose flops get 10 ps from clock to output so that the
zero-delay clock tree cannot race the data). With ``scan_en`` at 1 and
both clocks at 100 MHz, each chain is fed its own random stream for its
length and 64 cycles more. A chain passes when its output is unknown
until exactly its traced length of edges has passed and then equals the
input of that many edges earlier, inverted as traced, to the end.

The slice is simulated alone with its 8 chains on ``clk``. The top is
simulated with the slice's netlist of the same stage inside each of the
four copies, so chains 0 to 7 run through the top's own ``clk`` flops and
chain i of ``u_slice0`` to ``u_slice3``, and chain 8 through the ``pclk``
flops.

3 Four-state reset
==================

The RTL of each level is simulated in four states from an unknown start,
with the benches in ``scripts/reset_tb.sv`` and the memory and clock gate
models of ``tb/models``. The inputs stay idle. The reset lengths are the
minimums of the Rajkot-PAC interface datasheet, section 7, below.

=============== ====================================================== ======================
Bench           Resets                                                 Watched
=============== ====================================================== ======================
``pac_top``     ``rst_n`` and ``presetn`` low from the start, released 64 ``pclk`` cycles
                together 0.1 ns after 4 ``pclk`` and 16 ``clk`` rising
                edges have passed
``pac_slice``   ``rst_n`` low for exactly 16 ``clk`` edges             600 ``clk`` cycles
=============== ====================================================== ======================

From the release on, ``res_valid`` and the ``dump_valid`` and ``dump_last``
of each slice are sampled on every ``clk`` edge, and ``apb_pready`` and
``apb_pslverr`` on every ``pclk`` edge. The slice bench samples its own
``dump_valid`` and ``dump_last``. With idle inputs the configuration
registers behind hand-placed clock gates reach none of these outputs, so
they are sampled as well from the third ``clk`` edge after the release,
when the core has left reset through its synchronizer. These are the
core's committed set (``set_enable``, ``set_mask``) and each slice's dwell
shadow (``enable_shadow``, ``mask_shadow``). One unknown sample fails the
check. A sample on an edge reads the state before that edge.

4 Area shares
=============

The figures are read from the stage's DEF of each level, with cell sizes
from the LEF views. Taps, fill and decap cells are left out of every
count, and macros and slices out of the cell area. The whole chip counts
the top's cells and those of each slice copy. Hold buffers are the
instances whose name begins with ``hold``, which is the name that the
router's hold repair gives them. Utilization at synthesis is the area of
the synthesized slice netlist, macros included, over the core, which is
the die less the core margin of the slice layout settings. Its target and
tolerance are those of the same settings, which the floorplan check also
uses. The utilization of the layout itself is printed beside it and has
no limit.

5 Flat timing, insertion and skew
=================================

The script ``scripts/flat_timing.tcl`` times the top with the slice netlist
linked in place of its abstract, the hierarchy kept. It reads what
sign-off timed, from the sign-off run folder of each level,
``NAME/`` under ``CHECK_SIGNOFF`` (``build/signoff`` unless the make
variable is set). The netlist of each level is its ``layout/final.v``.
The top's SPEF of the corner (``parasitics/SS.spef`` or ``FF.spef``) is
read for the top, and the slice's SPEF of the same corner under each of
``u_slice0`` to ``u_slice3``. A missing file fails the check, and no
netlist or extraction of the check's own stands in for it. ASAP7 has one
set of extraction rules, so sign-off's SS and FF files hold the same
values.

The ASAP7 libraries of the corner are read (LVT, SLVT and RVT, with the
memories' typical views), and the top's SDC of the mode, with the 5 %
derate and the 10 % macro derate that it sets. Clocks are propagated, and
the port budgets follow the mean clock arrival of the built tree. The
check runs once for each of SS and FF and each of ``func`` and ``shift``.
Each run also times the top as sign-off does, with the slice's Liberty
view of the corner (``build/pac_slice/pac_slice_ss.lib`` or
``pac_slice_ff.lib``) as one cell in each copy and the top's SPEF alone.

Each run gives the figures below.

========================= ================================================== ===========================
Figure                    Read over                                          Limit
========================= ================================================== ===========================
Worst setup and hold      every path group of the flat design                at least 0, printed beside
                                                                             each level's sign-off slack
Setup and hold by region  the endpoints of the top and of each slice copy    at least 0
Unconstrained endpoints   register and macro data pins, clock gate enables   none allowed
                          and output ports, those held constant left out
Crossing setup and hold   the paths through each slice's ports, in the       at least 0 (flat)
                          groups below, flat and in the Liberty view
Level sign-off slack      setup and hold of the mode and corner in each      present
                          level's sign-off report
Insertion and skew        every flop and macro clock pin of ``clk``          595 ps and 100 ps
========================= ================================================== ===========================

The crossings are grouped by slice port as follows.

=========== ============================== ==================
Group       Slice ports                    Modes
=========== ============================== ==================
broadcast   ``bc_*``, ``cfg_*``, ``rst_n`` ``func``, ``shift``
dump        ``dump_*``, ``sts_*``          ``func``, ``shift``
scan        ``scan_in``, ``scan_out``,     ``shift``
            ``scan_en``
=========== ============================== ==================

An endpoint is unconstrained where it has no finite setup slack. The count
is the check's own, because the timer's ``check_setup`` also lists input
ports without loads and the reset synchronizers, which ``set_max_delay``
bounds from the unclocked reset ports. The level figures are the setup and
hold slack of the mode and corner in each level's sign-off report
(``setup_slack_func_SS_ns`` and the like), and a missing figure is a miss.

The slack limits apply to the flat view at SS and FF in both modes. The
Liberty view's figures carry no limit. A figure printed as ``none``
means that the run timed no path there. The whole design, each region and
each crossing group hold timed paths in both modes, so ``none`` for any
of them is a miss as well. A slack printed as -0.0 ps was under 0 before
it was rounded and is a miss too. A run without its line for a region or a crossing
group did not finish and fails the check. For each corner the largest
difference of a crossing's flat slack against its slack in the Liberty
view is printed for the integration notes.

The clock arrivals are read in ``func`` at every flop and macro clock pin
of ``clk``, the slices' own included, early with the 0.95 derate and late
with 1.05. Insertion is the latest late arrival, and skew is the latest
late arrival less the earliest early one. The latency of each slice is
the spread of its sinks from its clock pin, read at the earliest load of
the slice's clock net inside the slice, and is printed at SS and FF for
the integration notes.

The check fails on a missing input, a run that does not finish, an
unread line, a setup or hold slack under 0 over the whole design, in a
region or on a crossing, a missing level figure, an unconstrained
endpoint, a sink without an arrival, or an insertion or skew over its
limit at either corner. The whole report goes to ``flat_timing.txt``.
Each run's worst setup and hold path of the design and of each slice copy
go to ``flat/CORNER_MODE.paths.txt``, the worst path of each crossing to
``flat/CORNER_MODE.crossings.txt`` (``CORNER_MODE_liberty.crossings.txt``
in the Liberty view), and the unconstrained endpoints to
``flat/CORNER_MODE.unconstrained``.

``make flat-summary-selftest`` judges the summary alone, without timing
again, on spoilt copies of the checked top's flat runs (``flat/`` under
``CHECK_OUT``, written by ``check-flat``) and of both levels' sign-off
reports. The copies are written to ``checks/selftest/summary/``, and the
real files are never changed. The summary must first read the real files,
and a missing file fails the self-test. Each case below must then fail
with a miss of the figure that it spoils, and at the end the real files
must pass every limit.

The cases are listed below.

============== =====================================================================
Case           Spoilt figures
============== =====================================================================
worst_setup    Worst setup of the design -150.0 ps at SS in ``func``
worst_hold     Worst hold of the design -40.0 ps at FF in ``func``
crossing_setup Setup of the broadcast crossing of ``u_slice0`` -150.0 ps and of the
               dump crossing of ``u_slice1`` -90.0 ps at SS in ``func``, with a miss
               for each
region_setup   Setup of ``u_slice2`` -25.0 ps at FF in ``func``
region_hold    Hold of the top's own endpoints -5.0 ps at SS in ``shift``
level_slack    Both levels' sign-off reports without their slack figures, with a miss
               for each level
============== =====================================================================

6 Runs on bad inputs
====================

``make own-checks-selftest`` builds each bad input from the current stage,
RTL or constraints and runs the check on it. Every case below was seen to
fail, with the message shown, on the build tree of run R14 (stage
``eco`` of both levels and their sign-off runs), on which the real inputs
pass every limit. A flat case counts as failed only where the summary
misses the limit that the case spoils, so that a real miss of another
limit cannot pass for it.

=================== =============================================== ================================================
Case                Bad input                                       Seen
=================== =============================================== ================================================
scan_rewired_si     Slice netlist with the SI of one flop taken     ``chain 0: 2 scan loads behind net _01722_``
                    from the QN of a flop further on                (trace)
scan_enable_low     Slice netlist with the SE of one flop tied low  chain 1 shifts no stream, ``MISS`` (simulation)
reset_short_slice   Slice reset released after 1 edge               ``dump_last dump_valid = xx`` at 1.3 ns
reset_short_top     Top resets released after 1 ``pclk`` edge       committed set unknown at 16.5 ns
reset_gate_slice    RTL copy without the reset force of the slice's gated configuration unknown at 16.5 ns
                    shadow gate (``pac_target_gen``)
reset_gate_top      The same RTL copy, at the top                   gated configuration unknown at 39.6 ns
shares_slvt         Slice DEF with every LVT master made SLVT       SLVT 100.0 % against 35 %
shares_hold         Slice DEF with every AO and OA cell named       hold buffers 22.3 % against 10 %
                    ``hold_*``
shares_utilization  Slice settings with a target of 50 %            56.6 % outside 50 +- 2 %
flat_hold           Top SDC with 500 ps of hold uncertainty         hold -378.4 ps on the broadcast crossing of
                                                                    ``u_slice0`` at SS, 66 ends under 0
flat_insertion      Top SDC with 700 ps of clock source latency     insertion 1,052.4 ps at SS against 595 ps
flat_unconstrained  Top ``func`` SDC without the result port's      65 of 60,230 endpoints unconstrained at SS
                    ``set_output_delay -max``                       (``res_data[0]``, ...)
=================== =============================================== ================================================

7 Figures
=========

The figures below come from the own checks of run R14, a whole
``make signoff`` from a clean checkout, which read stage ``eco`` of both
levels and the sign-off runs of the same layouts.

======================== ============================================================== =======
Check                    Figure                                                         Result
======================== ============================================================== =======
Scan, slice              8 chains of 753 or 754 flops, 6,029 scan flops                 pass
Scan, top                chains 0 to 7 of 3,468 to 3,473 flops, chain 8 of 531,          pass
                         28,299 scan flops with the slices
Reset, slice             600 samples, none unknown                                      pass
Reset, top               719 ``clk`` and 64 ``pclk`` samples, none unknown              pass
Utilization at synthesis 56.6 % of a 7,354 um2 slice core                               pass
Hold buffers             slice 3,495 (5.69 % of 3,917 um2), top 2,390 (5.75 % of        pass
                         2,552 um2)
SLVT                     slice 3.2 %, top 2.6 %, chip 3.1 % of 108,844 cells            pass
======================== ============================================================== =======

The flat timing figures are given below, with each level's sign-off slack
of the same mode and corner in parentheses (top, then slice).

=============================== ================================ ================================ =======
Figure                          SS                               FF                               Result
=============================== ================================ ================================ =======
Worst setup, ``func``           21.0 ps (56.9, 21.2)             237.2 ps (237.1, 230.1)          info
Worst hold, ``func``            24.1 ps (24.2, 24.1)             6.6 ps (7.5, 6.6)                info
Worst setup, ``shift``          673.7 ps (674.1, 6,777.8)        772.3 ps (772.5, 6,873.8)        info
Worst hold, ``shift``           24.1 ps (24.2, 24.1)             6.6 ps (7.5, 6.6)                info
Unconstrained endpoints         none of 60,230, both modes       none of 60,230, both modes       pass
Crossing hold                   at least 84.1 ps, no end under 0 at least 38.1 ps, no end under 0 pass
Crossings, flat less Liberty    -22.6 ps at most                 -13.8 ps at most                 info
Insertion                       352.4 ps                         215.1 ps                         pass
Skew                            84.2 ps                          53.6 ps                          pass
=============================== ================================ ================================ =======

The flat worst slack is that of the weaker level to within 1 ps. At SS the
worst setup path lies inside each slice (``a_base`` to ``w_sum``), and
the worst hold is a scan path inside a slice, as in the slice's own run.
The slice's worst path at FF and in ``shift`` is its input ``bc_energy``
against the budget of its SDC. Flat, that path is the broadcast crossing,
with at least 614.6 ps at FF.

The crossings are tighter flat than in the Liberty view, by up to 22.6 ps
at SS and 13.8 ps at FF, both on the scan hold of ``u_slice0`` in
``shift``. The view's checks at the slice ports hold the slice's inner
clock and data delays without the 5 % derates, which flat timing applies
to them.

The skew at SS runs from an accumulate macro's ``rclk`` in ``u_slice2``
(268.1 ps early) to a top flop (352.4 ps late). Over the flops alone it
is 79.4 ps at SS and 47.6 ps at FF. The latency of each slice, read from
the earliest load of its clock net with derates included, is given in
the Rajkot-PAC integration notes, section 2.

On the R8 layouts (commit bce0994), before the clock windows were set
around the unpadded trees, the same check read a skew of 107.2 ps at SS
and an insertion of 546.1 ps (Rajkot-PAC run log, record R11).

8 Spare check
=============

The spare check (``flow/check_spares.py``, ``make check-spares``) holds
the placed or routed spare top to the spare plan of the Rajkot-PAC
specification, section 10.7, which the layout settings carry. It reads
the plan, the DEF and the LEF views, and misses on the items below.

=============== ==============================================================================
Item            Limit
=============== ==============================================================================
clusters        Every planned cluster, grid and beside, holds exactly its count of each kind,
                by cell; a spare flop may take any drive of its cell, as repair sizes it
names           Every cell named ``spare_`` belongs to a planned cluster and kind
place           Every spare within 6 um of its cluster's point; a beside cluster's point is
                the centre of its block's cells in the same DEF, and a centre on a macro or
                within 3 um east or west of one moves 3 um beyond its nearer east or west edge
reach           Every cell of the top, fill, taps and decaps aside, within 20 um of a cluster
share           The spares take 1 to 3 % of the top's own cell area
ties            Every input of a spare gate and the D pin of a spare flop on its cluster's
                tie net, which carries no other pin
outputs         A spare gate's output on no net or an unloaded one; a spare flop's QN drives
                only scan inputs or a scan output port, through repair buffers at most
=============== ==============================================================================

On the change, ``--used`` names the spares that the change took: they
are exempt from the last two items and listed with their new nets, and
every other spare must still meet them. ``--map`` writes the spare map
of the hand-off (Rajkot-PAC integration notes, section 8).

The point of a beside cluster follows the rule by which the spare stage
places it (Rajkot-PAC specification, section 10.7). On ``pac_top_lp``
the CFAR cluster's centre falls on a profile macro and its point moves
to x = 128.06 um. No beside cluster of release 1.3's layouts falls on a
macro, so their checks are unchanged by the rule.
``make check-spares-lp`` holds the routed ``pac_top_lp`` to release 1.3's
plan with every spare free, and ``make signoff`` runs it.

``make spare-selftest`` builds bad inputs from the placed spare top and
each must fail on its item: a grid cluster taken out with its nets, a
spare gate's output on a functional net, a spare input taken off its tie
net, a spare moved 20 um, a plan line that cannot be read, a plan with an
unbalanced brace, a missing DEF and a used spare that the layout does not
hold. The change's planner (``eco/metal/plan.py``) takes a net of the
base for a signal only where evaluation over every value of their joint
sources proves them equal; ``make metal-selftest`` gives it a clear
command decoded from a wrong offset, for which it must find no net.

9 Power checks
==============

Release 1.4 lowers the logic's power with clock gates added to the RTL
and a clock tree sized by load (Rajkot-PAC specification, section 15).
Two checks hold the result, and ``make signoff`` runs both, with the
chip check's bad input. They are listed below.

==================== ========================== ============================================================
Check                Target                     Limit
==================== ========================== ============================================================
Chip power           ``check-chip-power``       Four times the slice's logic power and the top's, each a
                                                level's ``power_mw`` less its ``macro_power_mw`` in the
                                                report of its own sign-off run, at most 19.8 mW in all
Chip power, beats    ``check-chip-power-wide``  The same sum for ``pac_slice_lp`` and ``pac_top_wide``,
                                                whose sign-off takes power over the workload's beats, at
                                                most 43.2 mW (15 % under release 1.3's 50.90 mW there)
Power proof          ``check-power-proof``      The synthesized netlist of each patched level equal to its
                                                released RTL, ``pac_slice_lp`` to release 1.0's slice and
                                                ``pac_top_lp`` to release 1.3's change
==================== ========================== ============================================================

The chip check reads the reports of ``pac_slice_lp`` and ``pac_top_lp``
under the sign-off folder (``scripts/chip_power.py``) and prints each
level's figure with the verdict of its run. A report that is missing or
lacks either figure fails the check.

The proof matches every register by name, reads each new clock gate as
an enable of the registers behind it, and holds ``scan_en`` at 0. The
top's reference is release 1.3's change with the slice as a black box,
and its proof covers both clocks. A proof that pairs the registers of the
two designs one to one cannot be used, since the latch of each new gate
has no partner in the released design.

``make chip-power-selftest`` and ``make power-proof-selftest`` run the
two checks on the bad inputs below, and each case must fail there. The
chip case passes only where the check fails on the sum itself. The top's
proof has no bad input of its own.

============ ===================================================== ================================================
Case         Bad input                                             Seen
============ ===================================================== ================================================
chip power   The check over the beats with a copy of the top's     ``chip 4 x 10.061 + 47.218 = 87.462 mW``, over
             report whose power is raised by the limit             43.20 mW (run R34; release 1.4's case read
                                                                   release 1.3's runs against 19.80 mW)
power proof  The slice's proof on its synthesized netlist with     not equal, first at a lane macro's read enable,
             its first AND2 cell made an OR2                       with the changed cell named
============ ===================================================== ================================================

``make power-analysis-13`` and ``make power-analysis-14`` write the
power tables of releases 1.3 and 1.4 from the levels' sign-off runs,
under ``POWER_OUT`` (``build/power`` unless set). For each level
``scripts/power_tree.tcl`` traces the clock trees in the final database,
from each clock port through every buffer and gate to the sinks, with
the routed length of each net. ``scripts/power_instances.tcl`` gives the
power of each instance at SS and 100 C on the same database, the SS
parasitics and the workload's activity. ``scripts/power_analysis.py``
then writes the power by class, unit, gate and tree, the share of cycles
in which each free register changes, and the leakage at SS. The tables
have no limit. A missing file of the run, an unread line or an
instance without its clock's activity stops them with a message. The
tables of release 1.3 are given in the Rajkot-PAC run log, record R25,
and those of release 1.4 are handed off with each level (Rajkot-PAC
integration notes, section 1.1).

10 Patched copies
=================

Each patched level is built and signed off from a copy of the sources
under its build folder (``build/LEVEL/src``), with the level's patches
applied and its design description pointed at the copy. The copy takes
the files under ``rtl``, ``tb``, ``model``, ``tests`` and ``designs``
and the design description, specification and datasheet, as
``flow/floor_files.py`` lists them: without ``__pycache__``,
``.pytest_cache``, ``obj_dir`` and byte code, which runs of Python,
pytest or a simulator leave beside the sources. Its content stamp reads
the same listing, so such a run neither changes the stamp nor has the
copy remade. A copy is made beside its folder and exchanged with the old
one in one step, so that a run reading the folder finds every file at
every moment.

``make signoff``, ``make ci`` and ``.ci/run`` hold the checkout while
they run (``flow/run_lock.sh``, a lock on its ``Makefile``): a second one
started in the same checkout says so and waits for the first, for at
most 3 hours, and then fails with exit code 75. Each level's sign-off
step makes that level's inputs first and does not start if they cannot
be built.

``make check-src-copy`` checks the listing and the exchange:

=============== ================================================================================
Item            Limit
=============== ================================================================================
caches          In a copy of the sources with six caches and byte code files added, the
                listing equals that of the sources
sources         A new source file in that copy changes the listing
in place        The top's copy, remade while ``flow/watch_file.py`` looks for its
                ``design.json`` every 0.2 ms, is found at every look
equal           The remade copy equals ``build/pac_top_wide/src`` file for file, its design
                description with the copy's folder in its paths
=============== ================================================================================

``make src-copy-selftest`` remakes the same copy as the copies were made
before the exchange, removed and then copied and patched in place, and
the watch must find ``design.json`` missing at some look; in run R37 it
was missing at 53 of 489 looks. A listing of every file of the copy with
the caches must also differ from the sources' listing (by 5 files in
R37; the sixth cache lies outside the source folders). Both run in
``make signoff`` and in the landing checks.
