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
(section 6).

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
Flat timing      ``check-flat``   Insertion at most 595 ps and skew at most 100 ps   ``flat_timing.txt``
                                  over every ``clk`` sink at SS and FF, and hold
                                  slack of at least 0 on every slice-to-top crossing
                                  at SS and FF in both modes
================ ================ ================================================== ===========================

The checks read the layout of one stage of both levels, given as
``CHECK_STAGE``. By default it is the last stage of the layout flow that
both levels have reached, so the checks read the final layout once it
exists and the placed or clock-tree layout before that. Each check
prints the stage it read. ``make own-checks-selftest`` runs every check
on its bad inputs. The layout tool runs on 4 threads and the simulator on
4.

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

The script ``scripts/flat_timing.tcl`` reads the ASAP7 libraries of one
corner (LVT, SLVT and RVT, with the memories' typical views), the slice
netlist and the top netlist, and links the top with the slice netlist in
place of its abstract, the hierarchy kept. It reads the top's SPEF and the
slice's SPEF under each of ``u_slice0`` to ``u_slice3``, and the top's SDC
of the mode, with the 5 % derate and the 10 % macro derate that it sets.
Clocks are propagated. It runs once for each of SS and FF and each of
``func`` and ``shift``.

The SPEF of each level is extracted from the stage's routed wires with
the platform's extraction rules, or estimated from the placement before
routing. One RC model serves both corners. Parasitics from sign-off's
extraction are not read.

Each run reports the worst setup and hold slack of the design, and the
worst setup and hold slack and the count of failing hold ends through the
ports of each slice, grouped as below.

=========== ============================== ==================
Group       Slice ports                    Modes
=========== ============================== ==================
broadcast   ``bc_*``, ``cfg_*``, ``rst_n`` ``func``, ``shift``
dump        ``dump_*``, ``sts_*``          ``func``, ``shift``
scan        ``scan_in``, ``scan_out``,     ``shift``
            ``scan_en``
=========== ============================== ==================

The clock arrivals are read in ``func`` at every flop and macro clock pin
of ``clk``, the slices' own included, early with the 0.95 derate and late
with 1.05. Insertion is the latest late arrival, and skew is the latest
late arrival less the earliest early one. The latency of each slice is
the spread of its sinks from its clock pin, read at the earliest load of
the slice's clock net inside the slice, and is printed at SS and FF for
the integration notes. The whole report goes to ``flat_timing.txt``, and
each run's worst paths to ``flat/CORNER_MODE.paths.txt``.

6 Runs on bad inputs
====================

``make own-checks-selftest`` builds each bad input from the current stage,
RTL or constraints and runs the check on it. Every case below was seen to
fail, with the message shown, on the final layouts of both levels, on
which the real inputs pass every limit but the skew of section 7.

=================== =============================================== ================================================
Case                Bad input                                       Seen
=================== =============================================== ================================================
scan_rewired_si     Slice netlist with the SI of one flop taken     ``chain 0: 2 scan loads behind net _01722_``
                    from the QN of a flop further on                (trace)
scan_enable_low     Slice netlist with the SE of one flop tied low  chain 1 shifts no stream, ``MISS`` (simulation)
reset_short_slice   Slice reset released after 1 edge               ``dump_last dump_valid = xx`` at 1.3 ns
reset_short_top     Top resets released after 1 ``pclk`` edge       committed set unknown at 16.5 ns
reset_gate_slice    RTL copy without the reset force of the slice's dwell shadow unknown after reset
                    shadow gate (``pac_target_gen``)
reset_gate_top      The same RTL copy, at the top                   every slice's dwell shadow unknown
shares_slvt         Slice DEF with every LVT master made SLVT       SLVT 100.0 % against 35 %
shares_hold         Slice DEF with every AO and OA cell named       hold buffers 22.3 % against 10 %
                    ``hold_*``
shares_utilization  Slice settings with a target of 50 %            56.0 % outside 50 +- 2 %
flat_hold           Top SDC with 500 ps of hold uncertainty         hold -382.1 ps on the broadcast crossing of
                                                                    ``u_slice0`` at SS, 66 ends under 0
flat_insertion      Top SDC with 700 ps of clock source latency     insertion 1,227.8 ps at SS against 595 ps
=================== =============================================== ================================================

7 Figures
=========

The latest run read stage ``final`` of both levels, routed, with
parasitics extracted from the routed wires. Its figures are given below.

======================== ============================================================== =======
Check                    Figure                                                         Result
======================== ============================================================== =======
Scan, slice              8 chains of 753 or 754 flops, 6,029 scan flops                 pass
Scan, top                chains 0 to 7 of 3,468 to 3,473 flops, chain 8 of 531,          pass
                         28,299 scan flops with the slices
Reset, slice             600 samples, none unknown                                      pass
Reset, top               719 ``clk`` and 64 ``pclk`` samples, none unknown              pass
Utilization at synthesis 56.0 % of a 7,428 um2 slice core (69.4 % in the layout)        pass
Hold buffers             slice 3,504 (5.76 % of 3,929 um2), top 2,651 (6.30 % of        pass
                         2,594 um2)
SLVT                     slice 3.3 %, top 4.7 %, chip 3.5 % of 108,998 cells            pass
Crossing hold            at least 96.6 ps at SS and 41.7 ps at FF, no end under 0       pass
Insertion                527.8 ps at SS, 310.0 ps at FF                                 pass
Skew                     106.3 ps at SS, 61.6 ps at FF                                  fail
======================== ============================================================== =======

The skew at SS runs from an accumulate macro's ``rclk`` in ``u_slice2``
(421.5 ps early) to one in ``u_slice1`` (527.8 ps late). Over the flops
alone it is 99.3 ps at SS and 56.4 ps at FF. The worst setup slack of
the flat design is 654.2 ps at SS and its worst hold slack 7.2 ps at FF.

The latency of each slice as measured flat is given below, for the
integration notes. It is read from the earliest load of the slice's clock
net, derates included.

=========== ======================= ======================= ======================
Instance    Pin to sinks, SS (ps)   Pin to sinks, FF (ps)   Top to pin, SS (ps)
=========== ======================= ======================= ======================
u_slice0    180.8 to 240.7          106.2 to 143.4          242.2 to 278.6
u_slice1    178.6 to 238.4          104.8 to 141.8          251.8 to 289.4
u_slice2    180.2 to 240.1          105.8 to 143.0          241.3 to 277.7
u_slice3    181.0 to 241.0          106.3 to 143.5          242.9 to 279.3
=========== ======================= ======================= ======================
