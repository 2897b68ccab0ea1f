.. ========================================================================
.. r12_eco_stage.rst
.. ECO stage on the routed database, and its extraction
.. ========================================================================

===================================
R12: ECO stage and its extraction
===================================

The flow had no stage after the final one, so a violation that only
sign-off's parasitics show could only be mended by a whole new run. The
ECO stage (``flow/scripts/eco.tcl``) now follows the final stage at both
levels. It extracts the routed DEF, times setup at SS and hold at SS and
FF on that extraction, and counts slew, capacitance and fanout
violations. Where nothing fails, it changes nothing and says so.
Otherwise it repairs with resizing and buffering, legalizes only the new
and resized cells, reroutes the changed nets incrementally, extracts
again, and fails if a violation, a router violation or an antenna
violation is left. The GDS, the slice views and sign-off read its DEF.

The first version extracted with the router's own command, after the cut
layers had been given the platform's via resistances. On the slice of R8
it did not give sign-off's SPEF. The comparison over all 23,799 nets of
that slice is given below.

======================================= =============== ============== ============
Extraction                              Capacitance     Resistance     Equal nets
======================================= =============== ============== ============
Router, cut resistances set             18.71 pF        6.298 Mohm     0
Router, cut resistances at 0            18.71 pF        2.705 Mohm     0
Open tool on the DEF, as sign-off does  16.81 pF        6.425 Mohm     23,799
======================================= =============== ============== ============

The router's capacitance is 11 % over sign-off's, whatever its options,
so the stage writes a short extraction script and runs it in the open
tool on the DEF, with the same rules file, cut resistances and single
process corner as sign-off. Its SPEF of the R8 slice equals sign-off's
byte for byte but for the date line, and so does the top's over all
16,372 nets. On that SPEF the stage read hold at 23.62 ps (SS) and
6.81 ps (FF), against sign-off's 23.65 and 6.81 ps.

The stage was tried in a scratch copy on the R8 slice in two ways (not
committed settings):

=============================== ================= =====================
Figure                          Margins at 0      Hold margin of 10 ps
=============================== ================= =====================
Hold endpoints repaired         0                 199
Cells inserted, resized         0, 0              732, 4
Nets rerouted                   0                 1,472
Setup slack, SS (ps)            +20.98            +20.91
Hold slack, SS / FF (ps)        +24.06 / +6.57    +30.43 / +12.58
Router and antenna violations   --                0, 0
Hold buffers of the cell area   5.6 %             6.6 %
Run time                        about 10 s        about 22 s
=============================== ================= =====================

On the repaired layout, sign-off's ``slack`` and ``electrical`` checks
passed and read hold at 30.46 ps (SS) and 12.57 ps (FF), and setup at
21.14 ps, within 0.3 ps of the stage. With the committed margins of 0 the
stage found nothing to repair at either level, and its DEF equals the
final stage's byte for byte. A margin of 100 ps on setup makes it fail
(``FLOW-FAIL: eco: setup slow still missed after repair``), which is one
of the flow's checks on bad inputs. No whole sign-off run, DRC or LVS was
made on the repaired scratch layout.
