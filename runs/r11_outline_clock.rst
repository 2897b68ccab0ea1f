.. ========================================================================
.. r11_outline_clock.rst
.. Slice die shape, unpadded clock trees and flat timing
.. ========================================================================

==================================================
R11: slice die shape, unpadded trees, flat timing
==================================================

Three faults of the first full pass were taken up together, since each
changes the layouts that the next sign-off reads.

The slice die was 72.522 x 107.730 um, 1.486 times as tall as wide. Only
its core had been drawn 1.5 times as tall as wide, and the top places the
die. The die is now 71.82 x 107.73 um, which is exactly 1.5 on the site
and row grid, with a core of 69.66 x 105.57 um (56.6 % at synthesis) and
a die area of 7,737 um2 against the limit of 7,850 um2. The slices keep
their pitch of 78.432 um at the top, so the channels are 6.612 um. The
floorplan check now holds the die aspect, the die area and every pin
centre on a track of its layer. Its die-aspect line failed on the old
slice outline (``MISS die aspect 1.4855, 1.5 wanted``).

The flat skew at SS was 105.7 ps (R8). The clock-tree log of the top
showed the cause:

::

  clock tree: clk sinks at 308.0 to 326.5 ps, 0 pad buffers
  ...
  clock tree: clk sinks at 455.3 to 473.4 ps, 9 pad buffers
  clock tree: clk pad BUFx12_ASAP7_75t_L, sinks at 480.3 to 499.5 ps

The tree met the plan's window of 470 to 510 ps only through nine pad
buffers at the root, about 170 ps of insertion that no data path needed,
and the slice added one more for its window of 205 to 235 ps. The early
and late arrivals of a sink differ by the 5 % derate and by the larger
slew of the late edge, together about 14 % of the insertion on these
trees, so the pads alone put about 24 ps on the skew. The windows were
set around the unpadded trees (slice 180 to 220 ps, every sink 295 to
335 ps, design review DR-19), and neither level now places a pad.

The project's flat check also misread the whole design. Its worst setup
was the first path group that the timer returned (the ``set_max_delay``
group, +661 ps), not the least over all groups. It now takes the least,
counts unconstrained endpoints, and reads the netlists and per-corner
SPEF of each level's own sign-off run. Its worst slacks now equal the
levels' own within 0.3 ps, except one port path at FF (2.4 ps) whose
budget counts from a different register nearest the mean arrival.

The runs were made on a build tree of commit 660c573 (layouts) with the
flat check of commit a80157e. The slice's whole sign-off run gave SIGNOFF
PASS. The top's whole run passed every check but ``record``, whose setup
slack was recorded at 14.1 ps and now reads 56.9 ps, beyond the 2 %
tolerance. The figures before and after are given below. Slack and clock
figures are in ps, flat figures on sign-off's parasitics, R8's on the
same check run on the R8 layouts.

=================================== ============== ==============
Figure                              R8             R11
=================================== ============== ==============
Slice die (um)                      72.52 x 107.73 71.82 x 107.73
Slice setup slack, SS               +31.5          +21.2
Slice hold slack, FF                +6.8           +6.6
Top setup slack, SS                 +14.1          +56.9
Top hold slack, FF                  +6.6           +7.5
Pad buffers at the root, top/slice  10 / 1         0 / 0
Top trunk to slice pins, SS (mean)  265 to 276     113 to 119
Flat worst setup, SS func           +660.2 (read)  +21.0
Flat insertion, SS / FF             546.1 / 326.3  352.4 / 215.1
Flat skew, SS                       107.2          84.2
Flat skew, FF                       68.2           53.6
Unconstrained flat endpoints        not counted    0 of 60,230
=================================== ============== ==============

The slice's setup slack fell by 10 ps with the narrower core, on a lane
path (``a_base`` to ``w_sum``) that did not move in kind. The early sinks
of the skew pair are still lane macro read clocks, which the tree places
up to 16 ps ahead of their lane flops (the plan allows 20 ps). Over the
flops alone the flat skew is 79.4 ps at SS.

The project's other own checks ran on the same build and passed (scan
shift of every chain, four-state reset, area shares). The ECO stage did
not exist yet for these layouts, so sign-off read the final stage.
