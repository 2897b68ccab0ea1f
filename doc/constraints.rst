.. ========================================================================
.. constraints.rst
.. Clocks, modes, port budgets and timing exceptions
.. ========================================================================

======================
Rajkot-PAC constraints
======================

Rajkot-PAC is timed at both of its levels, the hardened slice
``pac_slice`` and the top ``pac_top``, in a functional mode and a scan
shift mode. Each level and mode has one complete SDC file, read alike by
synthesis, the router and sign-off. Times are in ps and loads in fF, the
units of the ASAP7 libraries. The files are listed below.

=================================== =========== =========
File                                Level       Mode
=================================== =========== =========
``constraints/pac_slice_func.sdc``  pac_slice   ``func``
``constraints/pac_slice_shift.sdc`` pac_slice   ``shift``
``constraints/pac_top_func.sdc``    pac_top     ``func``
``constraints/pac_top_shift.sdc``   pac_top     ``shift``
=================================== =========== =========

The sign-off configurations ``signoff/pac_slice.toml`` and
``signoff/pac_top.toml`` name these files as their modes.

1 Clocks
========

The clocks are listed below. ``pclk`` is asynchronous to ``clk``.

======== ======= ========= =========== =========== ====================
Clock    Port    Levels    ``func``    ``shift``   Uncertainty
======== ======= ========= =========== =========== ====================
``clk``  clk     both      890.3 ps    10 ns       27 ps setup, 8 ps hold
``pclk`` pclk    top       10 ns       10 ns       27 ps setup, 8 ps hold
======== ======= ========= =========== =========== ====================

Every cell and net delay is derated by 5%, early and late. The two
memory macros, ``fakeregfile_32x46`` and ``fakeram7_256x32``, have a
typical view only, so their cell delays are derated by 10% instead. Setup
is timed at SS, hold at SS and FF, and TT is the typical corner.

2 Modes
=======

The modes are set by case analysis on ``scan_en``, as listed below.

========= =========== ================================================
Mode      ``scan_en`` Effect
========= =========== ================================================
``func``  0           Every scan flop takes its functional input and
                      every clock gate follows its own enable
``shift`` 1           Every scan flop takes its scan input and every
                      clock gate is open
========= =========== ================================================

In both modes every input, the clock ports included, is driven by
``BUFx2_ASAP7_75t_L`` and every output is loaded with 5 fF. The clock
port's driver stands on a line of its own, because the slice's timing
views must be written without it.

3 Port budgets
==============

A budget is the delay that the other side of a port takes, counted from
the mean clock arrival at the registers of the level. After the clock
tree is built, the register nearest that mean is the reference pin of
every port delay. In ``shift`` every port has 3 ns each way against its
own clock, with minimums of 0.

3.1 Top level
-------------

The functional budgets of the top are the specification's, and are
listed below in ps. The asynchronous resets have no budget and are
bounded as section 4 gives.

===================== ============================================ ====== ============== ==============
Interface             Ports                                        Clock  Input max, min Output max, min
===================== ============================================ ====== ============== ==============
Sample port           ``smp_valid``, ``smp_data``                  clk    490, 0
Symbol strobe         ``sym_strobe``                               clk    445, 0
Result port           ``res_ready`` in, ``res_valid`` and          clk    400, 0         400, 0
                      ``res_data`` out
APB                   ``apb_*``                                    pclk   4000, 0        4000, 0
Scan chains 0 to 7    ``scan_en``, ``scan_in[7:0]``,               clk    400, 0         400, 0
                      ``scan_out[7:0]``
Scan chain 8          ``scan_in[8]``, ``scan_out[8]``              pclk   4000, 0        4000, 0
===================== ============================================ ====== ============== ==============

The scan ports carry nothing in ``func``, but once the chains are
stitched they still reach register pins. Chains 0 to 7 therefore take
the result port's budget and chain 8 the APB budget.

3.2 Slice
---------

The four slice instances share one set of budgets, listed below in ps.
Every slice input and output is registered next to its pin, and on the
top side each bus starts or ends at a repeater register next to the
slice pins.

=============================================== ====== =============== ===============
Ports                                           Clock  Input max, min  Output max, min
=============================================== ====== =============== ===============
``rst_n``, ``bc_*``, ``cfg_*``                  clk    534, 0
``dump_*``, ``sts_overflow``                    clk                    534, 0
``scan_en``, ``scan_in``, ``scan_out``          clk    534, 0          534, 0
=============================================== ====== =============== ===============

The top side of each crossing takes 60% of the period, 0.6 x 890.3 ps =
534 ps, for the repeater's clock-to-output, the wire to the slice pin and
the offset between the two trees. The slice keeps 356 ps, less the
27 ps uncertainty and the register's setup, for a path from its pin to a
register beside it.

Both minimums are 0, so the slice closes its own hold behind each input
pin as if the top changed the pin no earlier than the slice's mean clock
arrival, and at the outputs it holds each value past its mean arrival
plus the hold uncertainty. The rest of the hold margin is closed at the
top, which is timed against the slice's timing views. The project's
flat timing across both levels times
every path through the slice ports on sign-off's netlists and parasitics
at SS and FF, and fails on a crossing with a hold slack under 0
(Rajkot-PAC own checks, section 5). The crossing hold of each release
stands in the Rajkot-PAC integration notes, sections 2 and 3.

4 Timing exceptions
===================

Every exception is listed below with its reason, which also stands in a
comment above it in the SDC. No multicycle path is used, and no false
path lies within one clock.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Exception
     - Where
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - both, ``func``
     - Functional mode (section 2)
   * - ``set_case_analysis 1`` on ``scan_en``
     - both, ``shift``
     - Scan shift mode (section 2)
   * - ``set_max_delay -ignore_clock_latency 890`` from ``rst_n`` and from
       ``presetn``
     - top
     - The pins are asynchronous and reach only two-stage synchronizers,
       one on each clock. One core period bounds the pin to every first
       stage, so all of them see an edge within the same core cycle.
   * - ``set_false_path -hold`` from ``rst_n`` and from ``presetn``
     - top
     - A pin with no clock has no hold relation to any stage.
   * - ``set_max_delay -ignore_clock_latency 890`` from ``pclk`` to ``clk``
       and from ``clk`` to ``pclk``
     - top
     - Every path between the clocks is a synchronized toggle or held data
       (section 5).
   * - ``set_false_path -hold`` from ``pclk`` to ``clk`` and from ``clk``
       to ``pclk``
     - top
     - The clocks have no phase relation, and the synchronizers and held
       data cover both edges.

The bounds stay at 890 ps in ``shift`` as well, where they are easily
met.

The layout flow adds one bound of its own (``flow/pac_top_flow.sdc``),
which sign-off never reads. Layout leaves ``scan_en`` free in the
functional mode so that shift paths get hold repair, and the core-to-APB
bound of 890 ps would then also fall on ``scan_en`` at the enables of the
``pclk`` flops. A ``set_max_delay -ignore_clock_latency 3000`` from
``scan_en`` to ``pclk``, the 3 ns port budget of ``shift``, replaces it
there. Sign-off holds ``scan_en`` constant by case analysis in both
modes, at 0 in ``func`` and at 1 in ``shift``, so no sign-off check times
the port and only layout does.

5 Crossings
===========

The crossings between ``clk`` and ``pclk``, and those of the reset pins,
are listed below with the scheme that sign-off verifies. Every
synchronizer has two stages.

================================== ==================================================== =========== ============
Crossing                           Source registers                                     Direction   Scheme
================================== ==================================================== =========== ============
Core reset                         ``rst_n`` pin                                        into both   reset
APB reset                          ``presetn`` pin                                      into both   reset
Configuration request, acknowledge ``u_cfg_transfer.request``, ``.acknowledge``         both ways   synchroniser
Configuration set                  ``u_cfg_transfer.held_set``, ``.held_tag``           pclk to clk qualified
Status request, acknowledge, clear ``u_status_transfer.request``, ``.acknowledge``,     both ways   synchroniser
                                   ``.clear_request``
Status snapshot                    ``u_status_transfer.held``                           clk to pclk qualified
Profile-read request, acknowledge  ``u_profile_access.request``, ``.acknowledge``       both ways   synchroniser
Profile-read address               ``u_profile_access.held_slice``, ``.held_cell``      pclk to clk qualified
Profile-read data                  ``u_profile_access.response``                        clk to pclk qualified
================================== ==================================================== =========== ============

Held data leaves the same source edge as the toggle that announces it,
and stays unchanged until the other side answers. The toggle passes both
stages of its synchronizer before the capture register is enabled, so
the data has at least two destination periods, less the toggle's own
wire, to settle. The 890 ps bound therefore leaves at least one core
period of margin in either direction. In ``shift`` the synchronizer
stages are links of the scan chains, so the reset structure is verified
in ``func`` alone.
