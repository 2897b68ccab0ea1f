.. ========================================================================
.. index.rst
.. Documents of Rajkot-PAC
.. ========================================================================

====================
Rajkot-PAC documents
====================

Rajkot-PAC is the UWB HRP preamble acquisition correlator bank of the
handset and tag radio chip. Its documents are listed below.

=================================================== ==============================================
Document                                            Contents
=================================================== ==============================================
`Rajkot-PAC specification <spec.rst>`__             Design, pipeline, floorplan, clocking, budgets
`Rajkot-PAC interface datasheet <interface.rst>`__  Ports, registers, result word and resets
`Rajkot-PAC reference model <model.rst>`__          Reference model and queue depth
`Rajkot-PAC constraints <constraints.rst>`__        Clocks, port budgets and timing exceptions
`Rajkot-PAC integration notes <integration.rst>`__  Hand-off views, clock budget, software sequence
`Rajkot-PAC design review <design_review.rst>`__    Review findings, fixes and covering runs
`Rajkot-PAC own checks <checks.rst>`__              Scan, reset, area share and flat timing checks
`Rajkot-PAC testbench notes <../tb/README.rst>`__   Testbench runs, cases and equivalent mutants
`Rajkot-PAC run log <../runs/runs.rst>`__           Synthesis and layout runs and their records
`Rajkot-PAC release note <release.rst>`__           Release 1.0, its runs, views and open items
=================================================== ==============================================
