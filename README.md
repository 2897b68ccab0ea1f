# Rajkot-PAC

Rajkot-PAC is the UWB HRP preamble acquisition correlator bank of a handset
and tag radio chip, built in ASAP7 for a core clock of 1,123.2 MHz. It
correlates the received energy, without phase, against the four preamble
codes that a channel allows, and after every dwell reports for each code
the strongest half-chip phase, its energy and a noise estimate. The design
has two levels: `pac_slice`, one correlator with twelve accumulate macros,
hardened once and placed four times, and `pac_top`, with the sample front
end, the APB register file, the CFAR and peak search, four profile macros
and the result port. The routed chip holds 109,409 placed cells and 52
SRAM macros at release 1.6 (108,568 at releases 1.4 and 1.5, 110,508 at
1.3, 109,792 at 1.2, 109,722 at 1.1, 108,844 at 1.0).

<img src="doc/images/pac_top_wide_routed.png" width="480" alt="Routed pac_top of release 1.6 with its four slices over the strip of 128x64 profile macros">

## Status

Release 1.6 (`pac_top_wide`, ID 0x5041_4304) moves the profile store to
the kit's 128x64 macros, which hold the same bits as the 256x32 at half
the height: word p holds a dump beat's two cells, so a beat is one write,
and a profile read over APB beside a drain now waits one write cycle at
most instead of the drain's end. Every port behaves as in release 1.5,
and the top outside the store is proved equal to release 1.5's RTL with
the new ID. The store is shown to keep every cell by an unbounded formal
property over a symbolic cell, and a directed simulation of the store and
a checker of the slice's one-beat-in-two rule cover what the locked bench
never exercises ([doc/spec.rst](doc/spec.rst), section 17). Of three
outlines measured at global routing, only the one 16 rows over the least
strip ended as release 1.4 did, with one gcell edge over the held-back
capacity: a die of 309.42 x 137.97 um, 42,691 um2 against the goal of
43,000 and release 1.5's 47,703. Its new clock tree balances the four
slice clock pins to 1.3 ps at SS and gives a derated skew of 80.8 ps at
SS and 51.8 ps at FF over the whole domain, against release 1.4's
97.0 ps and this job's goal of 90 ps. The top's logic draws 3.34 mW on
the workload against release 1.5's 3.78 mW, and the chip's logic
15.78 mW ([runs/r32_wide_store.rst](runs/r32_wide_store.rst)).

Release 1.5 mends erratum 2 in metal on release 1.4's routed top
(`pac_top_lp_metal`): two writes of CLEAR close together could make the
flags that the first cleared read 1 again with no new event. Two new
`pclk` flags count the clears since the last status capture, and a
capture after two or more of them is not taken for the flags; ID reads
0x5041_4303. The change takes 27 of the top's 629 spares (two flops and
25 gates) and rewires 9 pins on M1 to M7 alone, with no cell added,
removed, moved or resized and M8 and M9 unchanged
([doc/spec.rst](doc/spec.rst), section 16;
[runs/r29_clear_metal.rst](runs/r29_clear_metal.rst)). A sweep of the
status transfer over 171,360 cases of clears, spacings, phases, events,
late synchronizers and resets finds no failure on the change and 2,402
on release 1.4's RTL, and the chip's bench now holds a CLEAR case, which
fails on release 1.4's RTL, and a FIRST_SEQ check that kills release
1.4's surviving mutant. Every target of release 1.4 holds, and the
chip's logic still draws 16.22 mW on the workload. Over the workload's
beats alone it draws 44.60 mW against release 1.3's 50.90 mW, 12.4 %
less, where the whole workload shows 30.3 %.

Release 1.4 is a low-power tape-out of the whole chip: the slice
(`pac_slice_lp`) and the top (`pac_top_lp`) are laid out again with
release 1.3's function, outline, pins and spare plan, and their logic
draws 30.3 % less power on the workload than release 1.3's, where the
target asks for 15 %. The chip's logic power, four slices and the top,
is 4 x 3.110 + 3.779 = 16.22 mW against 23.27 mW. Two measures give it,
both chosen by an analysis of release 1.3's sign-off power reports
([runs/r25_power_analysis.rst](runs/r25_power_analysis.rst)): clock
gates in front of registers that load only under a condition, 28 in each
slice and 30 at the top, as patches beside the released RTL
([eco/power/](eco/power/)) that are proved equal to the released designs
register by register; and a clock tree that sizes its buffers by load.
Every target of release 1.3 holds at both levels, and the flat skew over
the whole domain, 97.0 ps at SS against 100 ps, is the tightest of them.
Release 1.3 laid out release 1.2's compact top again with 629 spare
cells (`pac_top_spare`) and mended erratum 1 with 42 of them in metal
alone (`pac_top_metal`); releases 1.0 to 1.4 stay as committed and are
rebuilt by the same command, their layouts unchanged byte for byte.

All seven releases are signed off. One `make signoff` from a clean
checkout of commit 8e3c4a2 (run R33, 3 hours 0 minutes 19 seconds) built
every level of releases 1.0 to 1.6, ran the two slices' sign-offs side by
side and then the eight tops' five at a time, and gave SIGNOFF PASS for
`pac_slice` (29 checks), `pac_slice_lp` (29), `pac_top` (30),
`pac_top_floor` (31), `pac_top_compact` (30), `pac_top_spare` (30),
`pac_top_metal` (31), `pac_top_lp` (30), `pac_top_lp_metal` (31) and
`pac_top_wide` (30). The project's own checks passed on the eight tops
(scan shift of every chain, four-state reset, area shares, flat timing
with insertion and skew on sign-off's parasitics), and so did the spare
checks, the store's property, directed simulation and spacing checker,
the proof of release 1.6's top outside the store, release 1.5's CLEAR
case, FIRST_SEQ check and sweep on both RTLs, release 1.5's RTL proof,
the proofs of both power patches and the chip's logic power of releases
1.4, 1.5 and 1.6 against 19.8 mW, each check with its run on a bad
input: "34 passed, 0 failed". `signoff run signoff/pac_top_wide.toml
--release` then passed on the same build tree (30 checks), and nothing
is pending. `make handoff` then wrote the views of the ten levels and
the spare maps, release 1.6's with 629 spares, all free. The new top's RTL proof, which closes the three compare
points that sign-off's RTL check rests on random cycles, passed on that
tree too, and `make signoff` runs it from commit be2b08c on. Every routed
DEF and GDS equals the development build's, and those of releases 1.0
to 1.5 equal run R30's. Release 1.5's release run was made again with
the machine idle (run R31): its RTL check rests the same 7 points on
random cycles as before, for a reason of the check's own (a conflict
limit in its SAT step, on arithmetic), and release 1.5's synthesized
netlist is now proved equal to its RTL ([doc/release.rst](doc/release.rst),
section 9.1). The landing checks passed on commit 8e3c4a2 in 16 minutes
19 seconds and on commit 5af6675 in 16 minutes 52 seconds (14 passed, 0
failed each). The runs are recorded in
[runs/r32_wide_store.rst](runs/r32_wide_store.rst),
[runs/r29_clear_metal.rst](runs/r29_clear_metal.rst),
[runs/r26_power_layout.rst](runs/r26_power_layout.rst),
[runs/r25_power_analysis.rst](runs/r25_power_analysis.rst),
[runs/r22_spare_metal.rst](runs/r22_spare_metal.rst),
[runs/r19_compact_outline.rst](runs/r19_compact_outline.rst),
[runs/r16_noise_floor.rst](runs/r16_noise_floor.rst) and
[runs/r13_clean_signoff.rst](runs/r13_clean_signoff.rst), and their
sign-off figures stand in [runs/signoff.csv](runs/signoff.csv). The
releases are described in [doc/release.rst](doc/release.rst), the power
recovery in the specification ([doc/spec.rst](doc/spec.rst), section
15), the fix of erratum 2 in its section 16 and the wide store in its
section 17.

Every SRAM figure rests on the kit's abstract macro views, with typical
timing only, and is an estimate. The slice has twelve accumulate banks,
not the plan's ten, because the first synthesis count set the bank count
(record R3). The preamble masks used in the tests are the length-31 codes
1 to 8 of IEEE Std 802.15.4 standing in for the channel's 64 MHz PRF
codes (Rajkot-PAC reference model, section 2).

The table gives the specification's targets and the figures of run
R33. Those of releases 1.0 to 1.5 equal runs R15, R18, R21, R24, R28 and
R30 on the same layouts, and release 1.6's equal R32's. SS is 0.63 V and 100 C with 5% OCV and 27 ps
setup uncertainty, FF is timed with 8 ps hold uncertainty. Power is at
the typical corner on the bench's workload, with every macro at its
budget; logic power is a level's power less its macros'.

| target | limit | pac_slice | pac_top, 1.0 | pac_top_floor, 1.1 | pac_top_compact, 1.2 | pac_top_spare, 1.3 base | pac_top_metal, 1.3 change | pac_slice_lp, 1.4 | pac_top_lp, 1.4 | pac_top_lp_metal, 1.5 change | pac_top_wide, 1.6 |
|---|---|---|---|---|---|---|---|---|---|---|---|
| throughput, cycles per 1,000 chips | at most 2,250 | 2,250 | 2,250 | 2,250 | 2,250 | 2,250 | 2,250 | 2,250 | 2,250 | 2,250 | 2,250 |
| dropped bins on the workload | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| setup slack, SS | at least 0 | +21.2 ps | +56.9 ps, flat +21.0 ps | +26.5 ps, flat +19.7 ps | +35.1 ps, flat +19.0 ps | +61.0 ps, flat +21.0 ps | +60.4 ps, flat +21.0 ps | +18.6 ps | +52.2 ps, flat +18.5 ps | +52.2 ps, flat +18.5 ps | +49.0 ps, flat +18.5 ps |
| hold slack, SS and FF | at least 0 | +24.1 / +6.6 ps | +24.2 / +7.5 ps | +24.2 / +8.6 ps | +27.5 / +7.9 ps | +26.5 / +7.7 ps | +26.5 / +7.7 ps | +21.1 / +7.8 ps | +21.7 / +8.4 ps | +21.7 / +8.4 ps | +20.4 / +7.3 ps |
| hold on every slice-to-top crossing | at least 0 at SS and FF | -- | at least 84.1 / 38.1 ps | at least 83.5 / 37.8 ps | at least 85.9 / 38.0 ps | at least 87.6 / 40.1 ps | at least 87.6 / 40.0 ps | -- | at least 67.7 / 33.9 ps | at least 67.7 / 33.9 ps | at least 82.8 / 28.3 ps |
| new paths of the change, setup and hold | at least 0 at SS and FF | -- | -- | -- | -- | -- | +511.7 / +41.4 ps SS, +682.8 / +15.7 ps FF | -- | -- | +621.5 / +45.5 ps SS, +742.7 / +17.3 ps FF | -- |
| cells, synthesis | 25,000 / 11,000 planned | 17,334 | 10,958 | 11,600 | 11,600 | 11,600 | 11,583 (the change) | 17,460 | 10,980 | 10,969 (the change) | 11,032 |
| placed cells and macros | about 111,000 and 52 | 23,300 and 12 | 108,844 and 52 | 109,722 and 52 | 109,792 and 52 | 110,508 and 52 | 110,508 and 52 | 22,898 and 12 | 108,568 and 52 | 108,568 and 52 | 109,409 and 52 |
| spare cells | 1 to 3 % of the top's cell area | -- | -- | -- | -- | 629, 2.31 % | 587 free, 42 used | -- | 629, 2.37 %, all free | 602 free, 27 used | 629, 2.34 %, all free |
| ECO: cells moved, removed, added, resized | 0 for a metal-only change | -- | -- | 0 moved, 178 removed, 1,056 added | -- | -- | 0, 0, 0, 0; M8 and M9 unchanged | -- | -- | 0, 0, 0, 0; M8 and M9 unchanged | -- |
| slice utilization at RTL freeze | 56 % | 56.6 % | -- | -- | -- | -- | -- | 56.8 % | -- | -- | -- |
| die area | slice 7,850, top 59,500, compact 51,000, wide 43,000 um2 at most | 71.82 x 107.73 um, 7,737 um2 | 329.99 x 180.09 um, 59,429 um2 | the same | 309.42 x 154.17 um, 47,703 um2 | the same | the same | the same as 1.0 | the same as 1.2 | the same as 1.2 | 309.42 x 137.97 um, 42,691 um2 (goal 43,000) |
| global routing, gcell edges over the held-back capacity at its end | -- | -- | -- | -- | 365 | 0 | -- | -- | 0 | -- | 9 (candidate C: 1) |
| clock insertion, die pin to every sink | at most 595 ps | -- | 352.4 ps SS, 215.1 ps FF | 352.9 ps SS, 217.9 ps FF | 354.6 ps SS, 216.0 ps FF | 356.0 ps SS, 214.2 ps FF | 356.0 ps SS, 214.2 ps FF | -- | 390.7 ps SS, 232.3 ps FF | 390.7 ps SS, 232.3 ps FF | 353.6 ps SS, 211.0 ps FF |
| clock skew over the whole domain, derated | at most 100 ps | -- | 84.2 ps SS, 53.6 ps FF | 84.8 ps SS, 56.5 ps FF | 79.6 ps SS, 50.1 ps FF | 90.2 ps SS, 56.7 ps FF | 90.2 ps SS, 56.7 ps FF | -- | 97.0 ps SS, 56.4 ps FF | 97.0 ps SS, 56.4 ps FF | 80.8 ps SS, 51.8 ps FF (goal 90); slice pins' mid-points 1.3 ps apart |
| hold buffers | under 10 % of cell area | 5.7 % | 5.8 % | 5.7 % | 5.6 % | 5.5 % | 5.5 % | 5.3 % | 6.1 % | 6.1 % | 7.1 % |
| SLVT cells | at most 35 % | 3.2 % | 2.6 % (chip 3.1 %) | 2.7 % (chip 3.1 %) | 1.9 % (chip 3.0 %) | 2.8 % (chip 3.1 %) | 2.8 % (chip 3.1 %) | 4.2 % | 1.5 % (chip 3.8 %) | 1.5 % (chip 3.8 %) | 2.6 % (chip 3.9 %) |
| static IR drop | 0.5 % slice, 1.5 % top | 0.25 % | 1.25 % with the slices' current | 1.25 % | 1.21 % | 1.21 % | 1.21 % | 0.27 % | 1.14 % | 1.14 % | 1.16 % |
| power on the workload (estimate) | -- | 20.3 mW (16.0 mW macros) | 95.5 mW with the slices | 95.6 mW | 95.6 mW | 95.9 mW | 95.9 mW | 19.1 mW (16.0 mW macros) | 88.7 mW | 88.7 mW | 88.3 mW |
| logic power on the workload (estimate) | at most release 1.3's, and the plan's prediction | 4.36 mW | 5.34 mW | 5.53 mW | 5.47 mW | 5.83 mW | 5.83 mW | 3.11 mW (goal 3.18) | 3.78 mW (goal 4.1) | 3.78 mW (goal 3.80) | 3.34 mW (goal 3.4) |
| chip logic power, 4 slices and the top | 15 % under release 1.3: at most 19.8 mW | -- | 22.77 mW | 22.97 mW | 22.90 mW | 23.27 mW | 23.27 mW | -- | 16.22 mW, 30.3 % under | 16.22 mW, 30.3 % under | 15.78 mW, 32.2 % under |
| router violations, DRC, LVS | none | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass | 0, pass, pass |
| line and branch coverage | at least 90 % | 100 %, 99.0 % | 100 %, 99.7 % | 100 %, 99.7 % | 100 %, 99.7 % | 100 %, 99.7 % | 100 %, 99.7 % | 100 %, 98.0 % | 100 %, 98.9 % | 100 %, 98.9 % | 100 %, 98.9 % |
| mutants caught, all and control | 85 % / 70 % | 96.7 %, 90 % | 100 %, 90 % | 100 %, 90 % | 100 %, 90 % | 100 %, 90 % | 100 %, 90 % | 96.7 %, 90 % | 96.7 %, 90 % | 100 %, 90 % | 100 %, 90 % |

What stays open is small. The bench's runs took 68 to 75 s on the new
top, over the 40 s that sign-off asks for to keep the gate-level and
mutant runs short. The store drops a CFAR read that meets a dump write,
as every release's store does; the specification's timing argument
(section 5.3) rules the case out, the store's property assumes it, and
nothing in the RTL checks it. The store's property takes the clock gates
as enables of their registers, so the gates' latch timing and scan mode
lie outside it, and it does not cover `drain_done`. The bench patch of
release 1.6 changes only what the release needs, so the bench's own
notes in the patched copy still give release 1.5's ID. The fix of
erratum 2 holds while `clk` runs whenever CLEAR can be written, and for
a `clk` period of at most 5 ns (design review DR-47 and DR-48), and the
chip's CLEAR case judges STATUS after the last write of each sequence,
with REALIGN events only. Memory clock gating, downsizing and a
threshold swap were not tried, and the flow still only prints a missed
clock window (DR-38 and DR-43). The timing model of each top is written
without the exceptions that name an end point, so its arcs across those
are pessimistic, and the slice's Liberty view is up to 20.3 ps
optimistic on hold at its crossings against flat timing
([doc/integration.rst](doc/integration.rst), section 3).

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
| `make synth-slice-lp synth-top-lp` | release 1.4: the patched copies and their synthesis |
| `make route-slice-lp views-slice-lp route-top-lp` | release 1.4: both levels routed through the ECO stage, and the slice's views |
| `make check-power-proof` | release 1.4: each patched netlist proved equal to its released design |
| `make power-estimate` | release 1.4: each level's power foretold after the clock tree |
| `make own-checks-lp check-spares-lp check-chip-power` | release 1.4: the own checks on its top, its spare check and the chip's logic power |
| `make power-analysis` | power by class, unit, gate and tree, and leakage at SS, of releases 1.3 and 1.4, after `make signoff` |
| `make eco-clear check-spares-clear` | release 1.5: the change's copy, its synthesis, the spares wired on release 1.4's routed top, and its spare check |
| `make check-clear-case check-first-seq-mutant check-clear-sweep clear-sweep-selftest` | release 1.5: the CLEAR case and the FIRST_SEQ check on both RTLs, and the sweep of the status transfer on both |
| `make own-checks-lp-metal check-chip-power-clear clear-paths` | release 1.5: the own checks on the change, the chip's logic power, and the new paths' slack after `make signoff` |
| `make power-window POWER_RUN=...` | logic power of releases 1.3 and 1.4 over the workload's beats alone, from a run's sign-off folders |
| `make wide-src synth-wide route-wide gds-wide` | release 1.6: the patched copy, its synthesis, and the new top through the ECO stage and the GDS merge |
| `make wide-candidates` | release 1.6: the chosen outline and the two other candidates through global routing |
| `make check-store-property check-store-window check-dump-spacing` | release 1.6: the store's proof, its directed simulation and the one-beat-in-two checker; `store-property-selftest`, `store-window-selftest` and `dump-spacing-selftest` run each on a bad input |
| `make check-wide-top-proof check-wide-rtl-proof` | release 1.6: the top outside the store against release 1.5, and the new netlist against its RTL; `wide-top-proof-selftest` and `wide-rtl-proof-selftest` run each on a bad input |
| `make own-checks-wide check-spares-wide check-chip-power-wide power-estimate-wide` | release 1.6: the own checks, the spare check, the chip's logic power after `make signoff`, and the power foretold after the tree |
| `make check-clear-rtl-proof` | release 1.5: its synthesized netlist against its RTL |
| `make signoff` | every level of releases 1.0 to 1.6 from a clean checkout to GDS, the two slices' sign-offs and then the eight tops' five at a time, the own checks of the eight tops, the spare checks, the store's checks and the proofs of release 1.6, the cases and sweep of release 1.5, the RTL proofs, the power proofs and the chip's logic power of releases 1.4, 1.5 and 1.6 |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of each level for integration, the spare maps, and release 1.4's power by class, after `make signoff` |

`make ci` builds what its steps need first, then runs the steps four at
a time, each into a log of its own: the model tests, sign-off's lock,
design, bench, coverage and mutant checks at both levels and on release
1.1's patched copy (with its model tests), the slice's flow through scan
stitching with its floorplan check, the equivalence proof of that
netlist against the RTL and the flow's checks on bad inputs, sign-off's
early checks of both levels, the compact top's placement with its
floorplan check, that check's runs on bad inputs, and its early check,
for release 1.3 the spare check on the base's placement with its runs on
bad inputs, the change's model tests and design check, the change's
`results` run failing on release 1.2's RTL and passing on the change's,
and the erratum 2 probe, and for release 1.4 the lock, design and bench
checks of both patched levels and the proofs of both patches, with the
slice's proof seen to fail on a changed netlist, and for release 1.5 the
change's model tests and design check, its CLEAR case failing on release
1.4's RTL and passing on the change's, its FIRST_SEQ check passing on
release 1.4's RTL and failing with mutant 11, and the sweep of the
status transfer on both RTLs, and for release 1.6 the new level's model
tests and design check, its `results`, `workload` and `boundary` runs,
and the store's property and directed simulation, each with its check
on a bad store. Each landing check starts from a new, empty build tree
outside the checkout.

## Documents

The datasheet and its companions are in [doc/](doc/index.rst): the
specification, the interface datasheet (ports, registers, result word),
the reference model and queue depth, the constraints, the own checks, the
integration notes, the design review and the release note. The runs and
their records are in [runs/](runs/runs.rst).
