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

The slice is signed off: the whole sign-off run of `pac_slice` gave
SIGNOFF PASS on the layout of commit bce0994 (run R8, 27 checks passed).
The top's recorded whole run on the same layouts (run R10) passed all 28
checks that apply, including levels on the slice's passing run, and its
verdict was still FAIL only because the pending list then held rows for
levels and record under which nothing failed. Those rows are removed; the
rerun that would show SIGNOFF PASS for the top was not made in this pass.
Both levels' figures are in [runs/signoff.csv](runs/signoff.csv). The
project's flat clock check misses its skew limit at the slow corner and
stands open in [signoff/pending](signoff/pending), so the chip is not
signed off. `make signoff` has not yet been run in one piece from a clean
checkout: the figures come from the same make targets run in turn on one
build tree.

RTL freeze is declared at commit 6b1953f: later RTL changes need a
reason from a report, a review or a failing test.

The slice has twelve accumulate banks, not the plan's ten, because the
first synthesis count sets the bank count (record R3), so the chip holds
52 macros (48 lane macros and 4 profile macros). Every SRAM figure rests
on the kit's abstract macro views and is an estimate. The preamble masks
used in the tests are the length-31 codes 1 to 8 of IEEE Std 802.15.4
standing in for the channel's 64 MHz PRF codes, which could not be typed
in here with certainty (Rajkot-PAC reference model, section 2).

The table gives the specification's targets and the measured figures.
Each figure names the run that made it (runs are listed in
[runs/runs.rst](runs/runs.rst)).

| target | limit | pac_slice | pac_top | run |
|---|---|---|---|---|
| throughput, cycles per 1,000 chips | at most 2,250 | 2,250 | 2,250 | bench, workload run |
| dropped bins | 0 | 0 | 0 | bench, workload run |
| setup slack, SS, 5% OCV, 27 ps | at least 0 | +31.5 ps | +14.1 ps | sign-off R8 |
| hold slack, FF, 8 ps | at least 0 | +6.8 ps | +6.6 ps | sign-off R8 |
| cells (synthesis) | 25,000 / 11,000 planned | 17,334 | 10,958 | sign-off R8 |
| slice utilization at RTL freeze | 56 % | 56.0 % | -- | own check, R8 |
| clock insertion, flat | at most 595 ps | -- | 541.7 ps SS, 322.1 ps FF | own check, R8 |
| clock skew, flat, with derate | at most 100 ps | -- | **105.7 ps SS (open)**, 66.7 ps FF | own check, R8 |
| slice clock latency, port to sinks | 205 to 235 ps (plan) | 209.7 to 229.5 ps SS | slice pins 265.9 to 275.7 ps SS | R8 |
| hold buffers | under 10 % of cell area | 5.5 % | 5.5 % | own check, R8 |
| SLVT cells | at most 35 % | 4.5 % | 2.8 % | own check, R8 |
| static IR drop | 0.5 % slice, 1.5 % top | 0.29 % | 1.30 % with the slices' current | sign-off R8, R9 |
| power on the workload | -- | 20.3 mW (16.0 mW macros, estimate) | 95.8 mW with the slices (estimate) | sign-off R8, R9 |
| router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | sign-off R8 |
| line and branch coverage | at least 90 % | 100 %, 98.0 % | 100 %, 99.7 % | sign-off R8 |
| mutants caught | 85 % / 70 % control | pass | pass | sign-off R8 |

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
| `make handoff` | views of both levels for chip integration in `build/handoff/`, with a manifest for each level, after a passing sign-off run of each |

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
