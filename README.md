# Rajkot-PAC

Rajkot-PAC is the UWB HRP preamble acquisition correlator bank of a handset
and tag radio chip, built in ASAP7 for a core clock of 1,123.2 MHz. It
correlates the received energy, without phase, against the four preamble
codes that a channel allows, and after every dwell reports for each code
the strongest half-chip phase, its energy and a noise estimate. The design
has two levels: `pac_slice`, one correlator with twelve accumulate macros,
hardened once and placed four times, and `pac_top`, with the sample front
end, the APB register file, the CFAR and peak search, four profile macros
and the result port. The routed chip holds 110,508 placed cells and 52
SRAM macros at release 1.3 (109,792 at release 1.2, 109,722 at 1.1,
108,844 at 1.0).

<img src="doc/images/pac_top_spare_routed.png" width="480" alt="Routed pac_top of release 1.3 with its four slices and spare cells">

## Status

Release 1.3 lays out release 1.2's compact top again with 629 spare
cells in 29 clusters designed in (`pac_top_spare`), as the new tape-out
base, and then mends erratum 1 on its routed layout with 42 of those
spares and new wiring alone (`pac_top_metal`): the sticky flag
`STATUS.DETECTED` (bit 22), set by every detection whether the result
queue takes it or discards it, and ID 0x5041_4302. No cell of the base
is added, removed, moved or resized by the change, and M8 and M9 are
unchanged. Release 1.2 laid out release 1.1's top on a compact outline
of 309.42 x 154.17 um (47,703 um2, against a goal of 51,000 um2),
release 1.1 added a programmable CFAR noise floor as an ECO on release
1.0's routed top, and all three stay as committed and are rebuilt by the
same command, their layouts unchanged byte for byte.

All four releases are signed off. One `make signoff` from a clean
checkout of commit a088526 (run R24, 1 hour 12 minutes 56 seconds) built
every level of releases 1.0 to 1.3, ran the slice's sign-off and then
the five tops' side by side, and gave SIGNOFF PASS for `pac_slice` (29
checks), `pac_top` (30), `pac_top_floor` (31), `pac_top_compact` (30),
`pac_top_spare` (30) and `pac_top_metal` (31, its `frozen` check with no
cell added, removed, moved or resized and M8 and M9 unchanged). The
project's own checks passed on the five tops (scan shift of every chain,
four-state reset, area shares, flat timing with insertion and skew on
sign-off's parasitics), and the figures of each parallel sign-off equal
those of a run of the same level made by a command of its own. `signoff run signoff/pac_top_metal.toml --release` then passed on the
same build tree (31 checks), and nothing is pending. The runs are
recorded in [runs/r22_spare_metal.rst](runs/r22_spare_metal.rst),
[runs/r19_compact_outline.rst](runs/r19_compact_outline.rst),
[runs/r16_noise_floor.rst](runs/r16_noise_floor.rst) and
[runs/r13_clean_signoff.rst](runs/r13_clean_signoff.rst), and their
sign-off figures stand in [runs/signoff.csv](runs/signoff.csv). The
releases are described in [doc/release.rst](doc/release.rst), and the
spare plan and the change in the specification
([doc/spec.rst](doc/spec.rst), sections 10.7 and 14).

Every SRAM figure rests on the kit's abstract macro views, with typical
timing only, and is an estimate. The slice has twelve accumulate banks,
not the plan's ten, because the first synthesis count set the bank count
(record R3). The preamble masks used in the tests are the length-31 codes
1 to 8 of IEEE Std 802.15.4 standing in for the channel's 64 MHz PRF
codes (Rajkot-PAC reference model, section 2).

The table gives the specification's targets and the figures of run
R24. Those of releases 1.0, 1.1 and 1.2 equal runs R15, R18 and
R21 on the same layouts. SS is 0.63 V and 100 C with 5% OCV and 27 ps
setup uncertainty, FF is timed with 8 ps hold uncertainty.

| target | limit | pac_slice | pac_top, 1.0 | pac_top_floor, 1.1 | pac_top_compact, 1.2 | pac_top_spare, 1.3 base | pac_top_metal, 1.3 change |
|---|---|---|---|---|---|---|---|
| throughput, cycles per 1,000 chips | at most 2,250 | 2,250 | 2,250 | 2,250 | 2,250 | 2,250 | 2,250 |
| dropped bins on the workload | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| setup slack, SS | at least 0 | +21.2 ps | +56.9 ps, flat +21.0 ps | +26.5 ps, flat +19.7 ps | +35.1 ps, flat +19.0 ps | +61.0 ps, flat +21.0 ps | +60.4 ps, flat +21.0 ps |
| hold slack, SS and FF | at least 0 | +24.1 / +6.6 ps | +24.2 / +7.5 ps | +24.2 / +8.6 ps | +27.5 / +7.9 ps | +26.5 / +7.7 ps | +26.5 / +7.7 ps |
| hold on every slice-to-top crossing | at least 0 at SS and FF | -- | at least 84.1 / 38.1 ps | at least 83.5 / 37.8 ps | at least 85.9 / 38.0 ps | at least 87.6 / 40.1 ps | at least 87.6 / 40.0 ps |
| new paths of the change, setup and hold | at least 0 at SS and FF | -- | -- | -- | -- | -- | +511.7 / +41.4 ps SS, +682.8 / +15.7 ps FF |
| cells, synthesis | 25,000 / 11,000 planned | 17,334 | 10,958 | 11,600 | 11,600 | 11,600 | 11,583 (the change) |
| placed cells and macros | about 111,000 and 52 | 23,300 and 12 | 108,844 and 52 | 109,722 and 52 | 109,792 and 52 | 110,508 and 52 | 110,508 and 52 |
| spare cells | 1 to 3 % of the top's cell area | -- | -- | -- | -- | 629, 2.31 % | 587 free, 42 used |
| ECO: cells moved, removed, added, resized | 0 for a metal-only change | -- | -- | 0 moved, 178 removed, 1,056 added | -- | -- | 0, 0, 0, 0; M8 and M9 unchanged |
| slice utilization at RTL freeze | 56 % | 56.6 % | -- | -- | -- | -- | -- |
| die area | slice 7,850, top 59,500, compact 51,000 um2 at most | 71.82 x 107.73 um, 7,737 um2 | 329.99 x 180.09 um, 59,429 um2 | the same | 309.42 x 154.17 um, 47,703 um2 | the same | the same |
| global routing, gcell edges over the held-back capacity at its end | -- | -- | -- | -- | 365 | 0 | -- |
| clock insertion, die pin to every sink | at most 595 ps | -- | 352.4 ps SS, 215.1 ps FF | 352.9 ps SS, 217.9 ps FF | 354.6 ps SS, 216.0 ps FF | 356.0 ps SS, 214.2 ps FF | 356.0 ps SS, 214.2 ps FF |
| clock skew over the whole domain, derated | at most 100 ps | -- | 84.2 ps SS, 53.6 ps FF | 84.8 ps SS, 56.5 ps FF | 79.6 ps SS, 50.1 ps FF | 90.2 ps SS, 56.7 ps FF | 90.2 ps SS, 56.7 ps FF |
| hold buffers | under 10 % of cell area | 5.7 % | 5.8 % | 5.7 % | 5.6 % | 5.5 % | 5.5 % |
| SLVT cells | at most 35 % | 3.2 % | 2.6 % (chip 3.1 %) | 2.7 % (chip 3.1 %) | 1.9 % (chip 3.0 %) | 2.8 % (chip 3.1 %) | 2.8 % (chip 3.1 %) |
| static IR drop | 0.5 % slice, 1.5 % top | 0.25 % | 1.25 % with the slices' current | 1.25 % | 1.21 % | 1.21 % | 1.21 % |
| power on the workload (estimate) | -- | 20.3 mW (16.0 mW macros) | 95.5 mW with the slices | 95.6 mW | 95.6 mW | 95.9 mW | 95.9 mW |
| router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| line and branch coverage | at least 90 % | 100 %, 99.0 % | 100 %, 99.7 % | 100 %, 99.7 % | 100 %, 99.7 % | 100 %, 99.7 % | 100 %, 99.7 % |
| mutants caught, all and control | 85 % / 70 % | 96.7 %, 90 % | 100 %, 90 % | 100 %, 90 % | 100 %, 90 % | 100 %, 90 % | 100 %, 90 % |

What stays open is small. Erratum 2, found in the review of release 1.3
and present since release 1.0, is published and not mended: two writes
of CLEAR in consecutive APB transfers can make the flags that the first
cleared read 1 again for 3 `pclk` cycles, so software leaves an idle
cycle or another access between them
([doc/interface.rst](doc/interface.rst), section 8). The clock-tree
stage's estimate route of the base leaves one gcell edge over the
held-back capacity, with free tracks, at the first profile macro's east
edge, where release 1.2's global routing ended with 365; the base's
global routing itself ends with none. The spare flops' 67 sinks raise
the flat skew to 90.2 ps at SS. Turned profile macros were not tried.
Five mutants survive at release 1.0 and the same two of the top's
survive at releases 1.1 to 1.3, each shown equivalent to the design in
[tb/README.rst](tb/README.rst). The bench's runs take 65 s together on
the change, over the 40 s that sign-off asks for to keep the gate-level
and mutant runs short, and the change's DETECTED and ID checks sit
inside the `results` run, since sign-off allows at most 12 runs. The
landing checks passed on commit acf16b5 in 21 minutes 17 seconds (11
passed, 0 failed), a little over their aim of 20 minutes. The timing
model of each top is written without the exceptions that name an end
point, so its arcs across those are pessimistic, and the slice's Liberty
view is up to 22.8 ps optimistic on hold at its crossings against flat
timing ([doc/integration.rst](doc/integration.rst), section 3).

## Building

The project needs the machine's sign-off command, `signoff`, and the four
house tools named in [tools/README.rst](tools/README.rst), which holds
their versions, the step that each one runs and every command line of
theirs. Everything else is committed here. `build/` is the build tree;
make it a link to a folder outside the checkout before the first run.

| command | result |
|---|---|
| `make ci` | the landing checks (the test command; `.ci/run` calls it) |
| `make synth-slice synth-top` | synthesized netlists of both levels |
| `make place-slice place-top` | placed levels, floorplan and scan check |
| `make route-slice route-top` | clock trees, routing, ECO stage and the slice views |
| `make own-checks` | scan shift, four-state reset, area shares, flat timing |
| `make eco-floor` | release 1.1: the patched copy, its synthesis and the patch of the routed top |
| `make own-checks-floor` | the own checks on release 1.1's top |
| `make place-compact route-compact` | release 1.2: the compact top placed with its floorplan check, then routed through the ECO stage |
| `make own-checks-compact` | the own checks on release 1.2's top |
| `make place-spare route-spare` | release 1.3's base: the spare top placed with its floorplan and spare checks, then routed |
| `make eco-metal` | release 1.3's change: the patched copy, its synthesis, and the spares wired on the base's routed layout |
| `make own-checks-spare own-checks-metal` | the own checks on release 1.3's base and change |
| `make signoff` | every level of releases 1.0 to 1.3 from a clean checkout to GDS, the slice's sign-off and then the five tops' side by side, and the own checks of the five tops |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of each level for integration, after `make signoff` |

`make ci` runs the model tests, sign-off's lock, design, bench, coverage
and mutant checks at both levels and on release 1.1's patched copy (with
its model tests), the slice's flow through scan stitching
with its floorplan check, the equivalence proof of that netlist against
the RTL and the flow's checks on bad inputs, sign-off's early checks
of both levels, the compact top's placement with its floorplan check,
that check's runs on bad inputs, and its early check, and for release
1.3 the spare check on the base's placement with its runs on bad inputs,
the change's model tests and design check, the change's `results` run
failing on release 1.2's RTL and passing on the change's, and the
erratum 2 probe.

## Documents

The datasheet and its companions are in [doc/](doc/index.rst): the
specification, the interface datasheet (ports, registers, result word),
the reference model and queue depth, the constraints, the own checks, the
integration notes, the design review and the release note. The runs and
their records are in [runs/](runs/runs.rst).
