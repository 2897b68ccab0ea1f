# Rajkot-PAC

Rajkot-PAC is the UWB HRP preamble acquisition correlator bank of a handset
and tag radio chip, built in ASAP7 for a core clock of 1,123.2 MHz. It
correlates the received energy, without phase, against the four preamble
codes that a channel allows, and after every dwell reports for each code
the strongest half-chip phase, its energy and a noise estimate. The design
has two levels: `pac_slice`, one correlator with twelve accumulate macros,
hardened once and placed four times, and `pac_top`, with the sample front
end, the APB register file, the CFAR and peak search, four profile macros
and the result port. The delivered chip, release 1.6.1, holds 110,073
placed cells and 52 SRAM macros.

<img src="doc/images/pac_top_wide_routed.png" width="480" alt="Routed pac_top of release 1.6.1 with its four slices over the strip of 128x64 profile macros">

## Status

Release 1.6.1 is release 1.6's top (`pac_top_wide`, ID 0x5041_4304) with
erratum 3 mended: a transfer whose setup phase was sampled at the first
or second `pclk` edge after `presetn` rose completed with reset values,
while the register file was still in reset, so a read of ID returned 0
and writes that the value checks refuse were taken. The register file now decodes such a transfer from
its registers' reset values and holds PREADY low until they leave reset
([doc/spec.rst](doc/spec.rst), section 18). Both levels' power and IR
drop are now judged over the workload's beats alone, where the slices
draw 26.1 mW each instead of 19.1 mW over the whole run, and the top's M8
straps come twice as often to keep its share of the drop under 1.5 %.
The flat timing check now judges setup and hold everywhere, not only the
crossings' hold. The top is laid out again from synthesis; it places
release 1.4's slice (`pac_slice_lp`) four times as built.

One `make signoff` from a clean checkout of commit 14b654c (run R37,
46 minutes 1 second) built both levels, gave SIGNOFF PASS for
`pac_slice_lp` (29 checks) and `pac_top_wide` (30), and ran the
project's own checks: scan shift of every chain and four-state reset of
both levels, area shares, flat timing with insertion and skew on
sign-off's parasitics and its summary's check on spoilt figures, the
spare check, the store's property, directed simulation and spacing
checker, the top's proofs against release 1.5 and against its RTL, the
APB reset case on both RTLs, the slice's power proof, the chip's logic
power and the patched copies' check, each check with its run on a bad
input. It ended "23 passed, 1 failed". Its sign-off figures equal those
of run R35 on commit 49db02b to the last printed digit. In 14b654c
each patched copy of the sources is made aside and swapped in
whole, and one run at a time holds a checkout. Commits after 14b654c
change documents and records only. `make handoff` then wrote both
levels' views and the top's spare map on R37's tree in 1 minute 34 seconds,
and the landing checks passed on commit 14b654c in 16 minutes 56
seconds (7 passed, 0 failed), with an empty home folder and a new empty
build tree. `signoff run signoff/pac_top_wide.toml --release` then passed on R37's
tree (30 checks, 23 minutes 39 seconds; mutant survivors 91 and 99, as
before). Open:

* The chip's logic draws 44.26 mW over the workload's beats, 13.0 %
  under release 1.3's 50.90 mW, against release 1.4's target of 15 %
  (43.2 mW). Release 1.4 met the target over the whole workload (30.3 %)
  but its levels drew only 12.4 % less over the beats, and release 1.6.1
  makes no power change. `make check-chip-power-wide` fails, and the
  item stands in the project's list of open items
  ([tb/pending](tb/pending)), so the design is not signed off in full.
* The top's bench runs took 68 s together (the slice's 38 s), over the
  40 s that sign-off asks for to keep its gate-level and mutant runs
  short.
* The store drops a CFAR read that meets a dump write; the specification
  (section 5.3) rules the case out, the store's property assumes it, and
  nothing in the RTL checks it. The store's property takes the clock
  gates as enables and does not cover `drain_done`.
* Sign-off's RTL check rests 3 of 13,610 compare points of the top on
  random cycles (arithmetic of the front end and the error flag); the
  top's own RTL proof closes them (`make check-wide-rtl-proof`).
* Memory clock gating, downsizing and a threshold swap were not tried,
  and the flow only prints a missed clock window (design review DR-38
  and DR-43). A comment in `rtl/top/pac_dwell_ctrl.sv` still gives the
  CFAR's run as about 1,300 cycles; the specification (section 5.3)
  gives the bound.

Every SRAM figure rests on the kit's abstract macro views, with typical
timing only, and is an estimate. The slice has twelve accumulate banks,
not the plan's ten, because the first synthesis count set the bank count
(record R3); the queue, drop and drain guarantees are shown for twelve.
The preamble masks used in the tests are the length-31 codes 1 to 8 of
IEEE Std 802.15.4 standing in for the channel's 64 MHz PRF codes
(Rajkot-PAC reference model, section 2).

The table gives the specification's targets and the figures of run R37,
which equal those of runs R34 and R35. SS is
0.63 V and 100 C with 5 % OCV and 27 ps setup uncertainty, FF is timed
with 8 ps hold uncertainty. Power is at the typical corner over the
workload's beats (13,386 cycles), with every macro at its budget; logic
power is a level's power less its macros'. The last column gives release
1.6 as signed off by run R33.

| target | limit | pac_slice_lp (release 1.4's slice) | pac_top_wide, release 1.6.1 | pac_top_wide, release 1.6 (R33) |
|---|---|---|---|---|
| throughput, cycles per 1,000 chips | at most 2,250 | 2,250 | 2,250 | 2,250 |
| dropped bins on the workload | 0 | 0 | 0 | 0 |
| setup slack, SS | at least 0 | +18.6 ps | +42.3 ps, flat +18.5 ps | +49.0 ps, flat +18.5 ps |
| hold slack, SS and FF | at least 0 | +21.1 / +7.8 ps | +24.1 / +6.7 ps, flat +21.1 / +6.7 ps | +20.4 / +7.3 ps |
| flat setup and hold, whole design, each region and crossing, both modes | at least 0 at SS and FF | -- | met; crossings at least 524.2 ps setup, 68.8 / 30.6 ps hold | crossings' hold alone judged: at least 82.8 / 28.3 ps |
| first transfer after an APB reset | the response of an ordinary access (datasheet, section 7) | -- | met; the case fails 21 checks on release 1.6 | erratum 3 |
| cells, synthesis | 25,000 / 11,000 planned | 17,460 | 11,281 | 11,032 |
| placed cells and macros | about 111,000 and 52 | 22,898 and 12 | 110,073 and 52 in the chip | 109,409 and 52 |
| spare cells | 1 to 3 % of the top's cell area | -- | 629, 2.31 %, all free | 629, 2.34 %, all free |
| slice utilization at RTL freeze | 56 % | 56.8 % | -- | -- |
| die area | slice 7,850, top 43,000 um2 at most | 71.82 x 107.73 um, 7,737 um2 | 309.42 x 137.97 um, 42,691 um2 | the same |
| clock insertion, die pin to every sink | at most 595 ps | -- | 372.8 ps SS, 220.8 ps FF | 353.6 ps SS, 211.0 ps FF |
| clock skew over the whole domain, derated | at most 100 ps | -- | 84.5 ps SS, 52.4 ps FF (goal 90) | 80.8 ps SS, 51.8 ps FF |
| hold buffers | under 10 % of cell area | 5.3 % | 8.1 % | 7.1 % |
| SLVT cells | at most 35 % | 4.2 % | 3.3 % (chip 4.1 %) | 2.6 % (chip 3.9 %) |
| static IR drop | 0.5 % slice, 1.5 % top | 0.31 % over the beats | 1.05 % over the beats, slices at 26.1 mW | 1.16 % over the whole run, slices at 19.1 mW |
| power (estimate) | -- | 26.10 mW over the beats (16.04 mW macros) | 116.93 mW over the beats with the slices | 88.3 mW over the whole run |
| logic power (estimate) | at most release 1.4's over the beats | 10.06 mW (goal 10.1) | 4.02 mW (goal 4.35) | 3.34 mW over the whole run (goal 3.4) |
| chip logic power, 4 slices and the top | 15 % under release 1.3 over the beats: at most 43.2 mW | -- | 44.26 mW, 13.0 % under: **missed**, open | 15.78 mW over the whole run, against 19.8 mW then |
| router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| line and branch coverage | at least 90 % | 100 %, 98.0 % | 100 %, 98.9 % | 100 %, 98.9 % |
| mutants caught, all and control | 85 % / 70 % | 96.7 %, 90 % | 100 %, 90 % | 100 %, 90 % |

Releases 1.0 to 1.6 are described in [doc/release.rst](doc/release.rst)
with their figures, and each was signed off. Their levels keep their
rules, configurations, patches and ECO scripts in the tree, outside
`make signoff`, `make handoff` and CI: commit 971f652's `make signoff`
builds and signs off every level of releases 1.0 to 1.6 (run R33, 3
hours 0 minutes, "34 passed, 0 failed"). The runs are recorded in
[runs/](runs/runs.rst), release 1.6.1's in
[runs/r34_apb_reset.rst](runs/r34_apb_reset.rst) and the clean run R37
in [runs/r36_copy_race.rst](runs/r36_copy_race.rst), and their sign-off
figures stand in [runs/signoff.csv](runs/signoff.csv).

## Building

The project needs the machine's sign-off command, `signoff`, and the four
house tools named in [tools/README.rst](tools/README.rst), which holds
their versions, the step that each one runs and every command line of
theirs. Everything else is committed here. `build/` is the build tree;
make it a link to a folder outside the checkout before the first run.
A `make signoff`, `make ci` or `.ci/run` holds the checkout while it
runs, and another one started in it waits for the first.

| command | result |
|---|---|
| `make ci` | the landing checks (the test command; `.ci/run` calls it) |
| `make signoff` | both delivered levels from a clean checkout to GDS, the slice's sign-off and then the top's, and every own check below |
| `make gds-slice-lp views-slice-lp` | release 1.4's slice through the ECO stage, its GDS and its views |
| `make wide-src synth-wide route-wide gds-wide` | the top's patched copy, its synthesis, and the top through the ECO stage and the GDS merge |
| `make own-checks-slice-lp own-checks-wide` | scan shift of every chain, four-state reset, area shares, and flat timing with insertion and skew on sign-off's parasitics, after `make signoff`; `flat-summary-selftest-wide` runs the flat summary on spoilt figures |
| `make check-apb-reset-case` | the first transfer after an APB reset, failing on release 1.6's RTL and passing on the mended one |
| `make check-store-property check-store-window check-dump-spacing` | the store's proof, its directed simulation and the one-beat-in-two checker; `store-property-selftest`, `store-window-selftest` and `dump-spacing-selftest` run each on a bad input |
| `make check-wide-top-proof check-wide-rtl-proof check-slice-power-proof` | the top outside the store against release 1.5 with the mend, the top's netlist against its RTL, and the slice against release 1.0; `wide-top-proof-selftest`, `wide-rtl-proof-selftest` and `power-proof-selftest` run each on a bad input |
| `make check-spares-wide check-chip-power-wide` | the spare check and the chip's logic power over the beats, after `make signoff`; `chip-power-selftest` runs the latter on a bad report |
| `make check-src-copy` | the patched copies' listing of sources, without caches, and the top's copy remade in one step while its `design.json` is watched; `src-copy-selftest` remakes it as copies were made before, which the watch must catch |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels for integration and the top's spare map, after `make signoff` |

A development run whose figures move writes them to the run log with
`make signoff SIGNOFF_FLAGS=--record`. `make ci` builds what its steps
need first, then runs the steps four at a time, each into a log of its
own: the model tests, sign-off's lock, design, bench, coverage and mutant
checks of both levels, the slice's flow through scan stitching with its
floorplan check, the equivalence proof of that netlist against the RTL
and the flow's checks on bad inputs, sign-off's early checks of the
placed slice and of the top's netlist, the top's APB reset case and
store checks, and the patched copies' check. Each landing check starts from a new, empty build tree
outside the checkout.

## Documents

The datasheet and its companions are in [doc/](doc/index.rst): the
specification, the interface datasheet (ports, registers, result word),
the reference model and queue depth, the constraints, the own checks, the
integration notes, the design review and the release note. The runs and
their records are in [runs/](runs/runs.rst).
