# Rajkot-PAC

Rajkot-PAC is the UWB HRP preamble acquisition correlator bank of a handset
and tag radio chip, built in ASAP7 for a core clock of 1,123.2 MHz. It
correlates the received energy, without phase, against the four preamble
codes that a channel allows, and after every dwell reports for each code
the strongest half-chip phase, its energy and a noise estimate. The design
has two levels: `pac_slice`, one correlator with twelve accumulate macros,
hardened once and placed four times, and `pac_top`, with the sample front
end, the APB register file, the CFAR and peak search, four profile macros
and the result port.

<img src="doc/images/pac_top_routed.png" width="480" alt="Routed pac_top with its four slices">

## Status

STATUS_PARAGRAPH

The table gives the specification's targets and the measured figures.
Each figure names the run that made it (runs are listed in
[runs/runs.rst](runs/runs.rst)).

TARGET_TABLE

## Building

The project needs the machine's sign-off command, `signoff`, and the four
house tools named in [tools/README.rst](tools/README.rst), which holds
their versions and every command line of theirs. Everything else is
committed here. `build/` is the build tree; make it a link to a folder
outside the checkout before the first run.

| command | result |
|---|---|
| `make ci` | the landing checks (the test command; `.ci/run` calls it) |
| `make synth-slice synth-top` | synthesized netlists of both levels |
| `make place-slice place-top` | placed levels, floorplan and scan check |
| `make route-slice route-top` | clock trees, routing, GDS and the slice views |
| `make own-checks` | scan shift, four-state reset, area shares, flat timing |
| `make signoff` | both levels from a clean checkout to GDS, sign-off of each, and the own checks |

`make ci` runs the model tests, sign-off's lock, design, bench,
coverage and mutant checks at both levels, the slice's flow through scan
stitching with its floorplan check, the equivalence proof of that netlist
against the RTL and the flow's checks on bad inputs, and sign-off's early
checks of both levels.

## Documents

The datasheet and its companions are in [doc/](doc/index.rst): the
specification, the interface datasheet (ports, registers, result word),
the reference model and queue depth, the constraints, the own checks, the
integration notes and the design review.
