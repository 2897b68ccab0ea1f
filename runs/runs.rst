.. ========================================================================
.. runs.rst
.. Table of the design's synthesis and layout runs
.. ========================================================================

==================
Rajkot-PAC run log
==================

1 Runs
======

Each run that decided something has a record beside this file. Slack is
at the slow corner (SS, 0.63 V, 100 C) with 5% derate and 27 ps setup
uncertainty, in ps. Hold is at the fast corner. Area is standard-cell area
from synthesis, or placed cell area from layout, in um2, without macros.
A dash means the stage did not measure the figure. The level ``floor`` is
``pac_top_floor``, the patched top of release 1.1, and ``compact`` is
``pac_top_compact``, the compact top of release 1.2, ``spare`` is
``pac_top_spare``, the spare top of release 1.3, ``metal`` is
``pac_top_metal``, its metal-only change, ``slice lp`` and ``top lp``
are ``pac_slice_lp`` and ``pac_top_lp``, the slice and top of release 1.4,
``lp metal`` is ``pac_top_lp_metal``, the metal-only change of
release 1.5, and ``wide`` is ``pac_top_wide``, the top of releases 1.6
and 1.6.1,
whose outline candidates are ``wide A`` to ``wide C``. The first and second
layouts of R20 were made on working trees between commits 0f6db0b and
464b97b, with the settings that record R19 describes.

The runs are listed below in the order they were made.

==== ========= ========= ================ ======== ======= ====== ======== ===== ======= =============================
Run  Commit    Level     Stage reached    WNS      TNS     Hold   Overflow DRC   Cells   Record
==== ========= ========= ================ ======== ======= ====== ======== ===== ======= =============================
R1   d34d5d8   pac_slice synthesis        -13.9    -26.3   --     --       --    15,222  r1_first_synthesis.rst
R2   d4f7cbb   pac_top   synthesis        --       --      --     --       --    11,024  r1_first_synthesis.rst
R3   d34d5d8   pac_slice synthesis, B=8   -27.2    --      --     --       --    12,169  r3_bank_count.rst
R3   d34d5d8   pac_slice synthesis, B=9   -4.4     --      --     --       --    14,001  r3_bank_count.rst
R3   d34d5d8   pac_slice synthesis, B=11  -1.8     --      --     --       --    15,687  r3_bank_count.rst
R3   d34d5d8   pac_slice synthesis, B=12  -10.1    --      --     --       --    17,003  r3_bank_count.rst
R4   d52f020   pac_slice detailed place   +66.3    0       --     --       --    --      r4_first_placement.rst
R4   d52f020   pac_top   detailed place   +32.1    0       --     --       --    --      r4_first_placement.rst
R5   4638066   pac_slice detailed place   +40.8    0       --     --       --    --      r4_first_placement.rst
R5   4638066   pac_top   detailed place   +34.7    0       --     --       --    --      r4_first_placement.rst
R6   e10a461   pac_slice routed, GDS      +14.3    0       +9.0   0        0     23,039  r6_first_route.rst
R6   e10a461   pac_top   routed, GDS      +17.6    0       +8.4   0        0     15,648  r6_first_route.rst
R7   d6ea904   both      own checks       --       --      --     --       --    --      r8_signoff.rst
R8   bce0994   pac_slice sign-off, PASS   +31.5    0       +6.8   0        0     17,334  r8_signoff.rst
R8   bce0994   pac_top   sign-off, FAIL   +14.1    0       +6.6   0        0     15,702  r8_signoff.rst
R9   bce0994   pac_top   power, drop      --       --      --     --       --    --      r9_top_drop.rst
R10  bce0994   pac_top   sign-off, 28 ok  +14.1    0       +6.6   0        0     15,702  r9_top_drop.rst
R11  660c573   pac_slice sign-off, PASS   +21.2    0       +6.6   0        0     17,334  r11_outline_clock.rst
R11  660c573   pac_top   sign-off, 29 ok  +56.9    0       +7.5   0        0     10,958  r11_outline_clock.rst
R11  660c573   both      flat check, PASS +21.0    0       +6.6   --       --    --      r11_outline_clock.rst
R12  b2017e5   pac_slice ECO, no margin   +21.0    0       +6.6   --       0     --      r12_eco_stage.rst
R12  b2017e5   pac_slice ECO, hold 10 ps  +20.9    0       +12.6  --       0     --      r12_eco_stage.rst
R13  e0224a6   pac_slice sign-off, PASS   +21.2    0       +6.6   0        0     17,334  r13_clean_signoff.rst
R13  e0224a6   pac_top   sign-off, FAIL   +56.9    0       +7.5   0        0     10,958  r13_clean_signoff.rst
R14  fda64f8   pac_slice sign-off, PASS   +21.2    0       +6.6   0        0     17,334  r13_clean_signoff.rst
R14  fda64f8   pac_top   sign-off, PASS   +56.9    0       +7.5   0        0     10,958  r13_clean_signoff.rst
R14  fda64f8   both      flat check, PASS +21.0    0       +6.6   --       --    --      r13_clean_signoff.rst
R15  02f3caa   pac_slice sign-off, PASS   +21.2    0       +6.6   0        0     17,334  r13_clean_signoff.rst
R15  02f3caa   pac_top   sign-off, PASS   +56.9    0       +7.5   0        0     10,958  r13_clean_signoff.rst
R15  02f3caa   both      flat check, PASS +21.0    0       +6.6   --       --    --      r13_clean_signoff.rst
R16  0bfd092   floor     sign-off, 29 ok  +26.5    0       +8.6   0        0     11,600  r16_noise_floor.rst
R17  32682d2   pac_slice sign-off, PASS   +21.2    0       +6.6   0        0     17,334  r16_noise_floor.rst
R17  32682d2   pac_top   sign-off, PASS   +56.9    0       +7.5   0        0     10,958  r16_noise_floor.rst
R17  32682d2   floor     sign-off, PASS   +26.5    0       +8.6   0        0     11,600  r16_noise_floor.rst
R17  32682d2   floor     flat check, PASS +19.7    0       +6.6   --       --    --      r16_noise_floor.rst
R18  ead7c8f   pac_slice sign-off, PASS   +21.2    0       +6.6   0        0     17,334  r16_noise_floor.rst
R18  ead7c8f   pac_top   sign-off, PASS   +56.9    0       +7.5   0        0     10,958  r16_noise_floor.rst
R18  ead7c8f   floor     sign-off, PASS   +26.5    0       +8.6   0        0     11,600  r16_noise_floor.rst
R18  ead7c8f   floor     flat check, PASS +19.7    0       +6.6   --       --    --      r16_noise_floor.rst
R19  0f6db0b   compact   global route, A  +37.1    0       +8.6   0        --    16,771  r19_compact_outline.rst
R19  0f6db0b   compact   global route, B  +52.2    0       +8.1   0        --    16,528  r19_compact_outline.rst
R19  0f6db0b   compact   global route, C  +53.2    0       +8.6   0        --    17,108  r19_compact_outline.rst
R20  --        compact   sign-off, 29 ok  +58.3    0       +7.6   0        0     11,600  r19_compact_outline.rst
R20  --        compact   flat check, 1st  +21.0    0       +6.6   --       --    --      r19_compact_outline.rst
R20  --        compact   sign-off, PASS   +61.1    0       +8.0   0        0     11,600  r19_compact_outline.rst
R20  --        compact   flat check, 2nd  +21.0    0       +6.6   --       --    --      r19_compact_outline.rst
R20  464b97b   compact   sign-off, PASS   +35.1    0       +7.9   0        0     11,600  r19_compact_outline.rst
R20  464b97b   compact   flat check, PASS +19.0    0       +6.6   --       --    --      r19_compact_outline.rst
R21  83ab359   pac_slice sign-off, PASS   +21.2    0       +6.6   0        0     17,334  r19_compact_outline.rst
R21  83ab359   pac_top   sign-off, PASS   +56.9    0       +7.5   0        0     10,958  r19_compact_outline.rst
R21  83ab359   floor     sign-off, PASS   +26.5    0       +8.6   0        0     11,600  r19_compact_outline.rst
R21  83ab359   compact   sign-off, PASS   +35.1    0       +7.9   0        0     11,600  r19_compact_outline.rst
R21  83ab359   compact   flat check, PASS +19.0    0       +6.6   --       --    --      r19_compact_outline.rst
R22  fb5d7dc   spare     sign-off, 29 ok  +61.0    0       +7.7   0        0     11,600  r22_spare_metal.rst
R22  fb5d7dc   spare     flat check, PASS +21.0    0       +6.6   --       --    --      r22_spare_metal.rst
R22  fb5d7dc   metal     sign-off, 30 ok  +60.4    0       +7.7   0        0     11,583  r22_spare_metal.rst
R22  fb5d7dc   metal     flat check, PASS +21.0    0       +6.6   --       --    --      r22_spare_metal.rst
R24  a088526   pac_slice sign-off, PASS   +21.2    0       +6.6   0        0     17,334  r22_spare_metal.rst
R24  a088526   pac_top   sign-off, PASS   +56.9    0       +7.5   0        0     10,958  r22_spare_metal.rst
R24  a088526   floor     sign-off, PASS   +26.5    0       +8.6   0        0     11,600  r22_spare_metal.rst
R24  a088526   compact   sign-off, PASS   +35.1    0       +7.9   0        0     11,600  r22_spare_metal.rst
R24  a088526   spare     sign-off, PASS   +61.0    0       +7.7   0        0     11,600  r22_spare_metal.rst
R24  a088526   spare     flat check, PASS +21.0    0       +6.6   --       --    --      r22_spare_metal.rst
R24  a088526   metal     sign-off, PASS   +60.4    0       +7.7   0        0     11,583  r22_spare_metal.rst
R24  a088526   metal     flat check, PASS +21.0    0       +6.6   --       --    --      r22_spare_metal.rst
R25  a088526   both      power analysis   --       --      --     --       --    --      r25_power_analysis.rst
R26  f2044f3   slice lp  routed, GDS      +18.5    0       +7.8   0        0     17,472  r26_power_layout.rst
R26  2c9dbac   top lp    routed, GDS      +34.4    0       +8.3   0        0     10,988  r26_power_layout.rst
R27  f94250a   slice lp  sign-off, PASS   +18.6    0       +7.8   0        0     17,460  r26_power_layout.rst
R27  f94250a   top lp    flat check, PASS +18.5    0       +7.8   --       --    --      r26_power_layout.rst
R28  37f204f   slice lp  sign-off, PASS   +18.6    0       +7.8   0        0     17,460  r26_power_layout.rst
R28  37f204f   top lp    sign-off, PASS   +52.2    0       +8.4   0        0     10,980  r26_power_layout.rst
R29  8d3f289   lp metal  wired, GDS       +29.8    0       +8.4   --       0     10,969  r29_clear_metal.rst
R29  8d3f289   lp metal  sign-off, PASS   +52.2    0       +8.4   0        0     10,969  r29_clear_metal.rst
R29  8d3f289   lp metal  flat check, PASS +18.5    0       +7.8   --       --    --      r29_clear_metal.rst
R30  ba697a8   slice lp  sign-off, PASS   +18.6    0       +7.8   0        0     17,460  r29_clear_metal.rst
R30  ba697a8   top lp    sign-off, PASS   +52.2    0       +8.4   0        0     10,980  r29_clear_metal.rst
R30  ba697a8   lp metal  sign-off, PASS   +52.2    0       +8.4   0        0     10,969  r29_clear_metal.rst
R31  84d05cf   lp metal  release, PASS    +52.2    0       +8.4   0        0     10,969  r32_wide_store.rst
R32  402e481   wide A    global route     +53.1    0       +8.4   0        --    11,040  r32_wide_store.rst
R32  402e481   wide B    global route     +55.8    0       +8.1   0        --    11,040  r32_wide_store.rst
R32  402e481   wide C    global route     +15.5    0       +8.6   0        --    11,040  r32_wide_store.rst
R32  3f67d2b   wide      routed, GDS      +35.4    0       +7.4   0        0     11,032  r32_wide_store.rst
R32  3f67d2b   wide      sign-off, PASS   +49.0    0       +7.3   0        0     11,032  r32_wide_store.rst
R32  3f67d2b   wide      flat check, PASS +18.5    0       +7.4   --       --    --      r32_wide_store.rst
R34  49db02b   slice lp  sign-off, PASS   +18.6    0       +7.8   0        0     17,460  r34_apb_reset.rst
R34  49db02b   wide      routed, GDS      +35.3    0       +6.7   0        0     11,281  r34_apb_reset.rst
R34  49db02b   wide      sign-off, PASS   +42.3    0       +6.7   0        0     11,281  r34_apb_reset.rst
R34  49db02b   wide      flat check, PASS +18.5    0       +6.7   --       --    --      r34_apb_reset.rst
R35  49db02b   slice lp  sign-off, PASS   +18.6    0       +7.8   0        0     17,460  r34_apb_reset.rst
R35  49db02b   wide      sign-off, PASS   +42.3    0       +6.7   0        0     11,281  r34_apb_reset.rst
R35  49db02b   wide      flat check, PASS +18.5    0       +6.7   --       --    --      r34_apb_reset.rst
R36  9869f56   slice lp  sign-off, PASS   +18.6    0       +7.8   0        0     17,460  r36_copy_race.rst
R36  9869f56   wide      sign-off, PASS   +42.3    0       +6.7   0        0     11,281  r36_copy_race.rst
R37  14b654c   slice lp  sign-off, PASS   +18.6    0       +7.8   0        0     17,460  r36_copy_race.rst
R37  14b654c   wide      sign-off, PASS   +42.3    0       +6.7   0        0     11,281  r36_copy_race.rst
R37  14b654c   wide      flat check, PASS +18.5    0       +6.7   --       --    --      r36_copy_race.rst
==== ========= ========= ================ ======== ======= ====== ======== ===== ======= =============================
