.. ===========================================================================
.. release-1.5.rst : release 1.5 run, eight levels signed off
.. ===========================================================================

===========================================================
release-1.5: eight levels signed off from a clean checkout
===========================================================

1 Run
=====

One ``make release SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
b03e895 next to the lock, with an empty build folder, from 03:52:30 to
07:28:39 (3 h 36 min 09 s), and exited 0. The steps ran four at a time,
each sign-off run on four cores, and nothing else of the project ran
beside it. The sign-off command was version 1.6d. The CI emulation (run
ci-04) ran after it on the idle host.

Every level passed sign-off with the record written and then its release
bars, and every own check passed. The record that the run wrote equals
the committed ``runs/signoff.csv`` byte for byte. The 56 views of the
seven earlier levels equal those of run release-1.4 byte for byte
(compared file by file with that run's build folder), and revision B1's
eight views equal those of the working build on which the first sign-off
runs, the damage runs and the DRC draws of section 5 ran.

One sign-off run cannot write the record and judge the release bars
together (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), so each level keeps two runs.
The first attempt from 9c79dfd failed at revision B1's step (run
release-1.5-attempt1).

2 Verdicts
==========

The verdict lines of the eight levels with the record written, and then
of their release bars, are the following::

   SIGNOFF PASS tdmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr_1ghz_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr_1ghz_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdmr_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdmr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tdmr_1ghz_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tdmr_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tdmr_1ghz_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tdmr_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdmr_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks printed the following at the eight levels:

- ``SCAN-SHIFT PASS: 16 chains shifted`` on each of the eight netlists.
- ``XCHECK PASS: every output known after reset`` on the RTL of each
  level's sources and on each of the eight netlists.
- ``targets: 11 passed, 0 failed`` at the five 850 MHz levels and
  ``targets: 10 passed, 0 failed`` at the three 1.0 GHz levels.
- ``VIEWS PASS`` at all eight, and ``START PASS 8 of 8 views`` before each
  of the four ECO stages.
- ``SPEF PASS`` (47,240, 48,001 and 48,972 nets with the same connections
  and total capacitance) and ``GDSDIFF PASS`` at the three recovery
  levels.
- ``SPARES PASS 528 spare cells in 48 complete groups, largest register
  distance 18.74 um of 20`` at ``tdmr_b`` and ``tdmr_b1``, with ``SPARES
  wired 10 of 10 expected spares wired by a change`` at ``tdmr_b1`` and
  ``0 of 0`` at ``tdmr_b``.
- ``MASKS PASS: M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7`` and
  ``LEVELS PASS: 24 runs gave their expected verdict on the functions of
  every level`` at ``tdmr_b1``.

3 Revision B1
=============

The ``[frozen]`` and goal lines of ``tdmr_b1``'s sign-off run
(``report.json``) are the following::

   frozen PASS  base_layers: 0 changes
   frozen PASS  placement: 0 changes
   frozen PASS  ports: 0 changes
   frozen PASS  pins: 0 changes
   frozen PASS  pin_order: 0 changes
   frozen PASS  outline: 0 changes
   frozen PASS  clock_tree: 0 changes
   frozen PASS  listed: 0 frozen.except names that match no change
   goals  PASS  bench_throughput_gbps: 1.7007 (at least 1.7)
   goals  PASS  bench_loop_latency_cycles: 17 (at most 18)
   goals  PASS  die_area_um2: 14284 (at most 14315)
   goals  PASS  cells_added: 0 (at most 0)
   goals  PASS  cells_removed: 0 (at most 0)
   goals  PASS  cells_resized: 0 (at most 0)
   goals  PASS  cells_moved: 0 (at most 0)
   goals  PASS  nets_rerouted: 27 (at most 27)
   goals  PASS  setup_slack_ns: 0.032344 (at least 0.0235)
   goals  PASS  power_mw: 43.012 (at most 43.274)

The spares wired, by group and kind, are ``spare_g29`` (aoi21, dff, inv),
``spare_g37`` (aoi21, dff, 2 inv, nor2) and ``spare_g43`` (inv, nor2),
as the specification, section 15.3, gives; no kind ran short. The spare
flip-flop ``spare_g40_dff_0`` moves by metal to the clock leaf of its
nearest register. The 27 nets routed again are ``_05625_``, ``_05626_``,
``_06027_``, ``_06333_``, ``_28176_``, ``_28205_``, ``_43266_``,
``_43268_``, the ten ``b1_*`` nets, ``clknet_leaf_0__06009_``,
``clknet_leaf_12_clk_ch``, ``clknet_leaf_1_clk_ch``,
``clknet_leaf_2__05992_``, ``spare_g29_lo_0``, ``spare_g29_lo_1``,
``spare_g37_lo_0``, ``spare_g37_lo_1`` and ``spare_g43_lo_0``. The masks
that change are ``M1`` to ``M7`` and ``V1`` to ``V6``, and no layer below
``M1`` differs.

The figures of revision B1 against revision B, both from this run, are
given in the following table. The minimum clock tree path is the first
point of the ``clk_ch`` table in the SS and FF models.

===================================== ===================== =====================
Figure                                ``tdmr_b1``           ``tdmr_b``
===================================== ===================== =====================
setup slack, SS (goal)                +32.34 ps (+23.5)     +32.34 ps (+23.5)
hold slack, FF / SS / TT              +11.65 / +33.83 /     +11.65 / +33.83 /
                                      +19.11 ps             +19.11 ps
power, workload at TT (goal)          43.012 mW (43.274)    43.011 mW (43.274)
held-power ratio, TT / SS             5.08 / 6.73%          5.10 / 6.75%
IR drop, worst rail                   2.44%                 2.44%
minimum clock tree path, ``clk_ch``,  150.81 / 95.54 ps     79.77 / 52.70 ps
SS / FF
cells, synthesis / layout             38,784 / 43,522       38,510 / 43,522
===================================== ===================== =====================

``tdmr_eco2``'s minimum clock tree path of ``clk_ch`` is 153.82 / 95.18
ps in this run. The SHA-256 of revision B1's views are given in the
following table.

======================================= ================================================================
View                                    SHA-256
======================================= ================================================================
``build/b/b1/handoff/tdmr.gds``         5c2f97d9df9bbe7ea88e6ec3ade8eaaf6ac4b6ca8947a22848d27917b8437f57
``build/b/b1/handoff/tdmr.lef``         d45593ca56bc8b4e07a8b0e09b7717bb8bb1fe5f915848e9dfdd8b18137a9b71
``build/b/b1/handoff/tdmr.spef``        530d819d768c0e763657d35cbf595b79533baa43c9603ef5f137f212669f50be
``build/b/b1/handoff/tdmr.v``           150b029e0554fcb6fb21ca8833abba33e31fd3d05a7937c82851c165e8662475
``build/b/b1/handoff/tdmr_ff.lib``      d80767bb1549f0f1293a7485cec712310337e0b65c3651085e4f24e7fdf0fc8e
``build/b/b1/handoff/tdmr_func.sdc``    91a96090bb51c2d85f1ee9da383db9e6ed3bdb130c61ff36286c3167d545c162
``build/b/b1/handoff/tdmr_shift.sdc``   449fbfd01de8b36b76ec56a0edb507ac7cf6a3f3a42c514243c7989bf5fc54a4
``build/b/b1/handoff/tdmr_ss.lib``      8f6340d97e57452b3888cff991f52a10f688fc8c8aba533bf0c324450d3fe83c
======================================= ================================================================

4 Step times
============

The steps of the run, as ``scripts/ci_step.sh`` recorded them, are given
in the following block.

::

   step             start     end       elapsed  result
   eco1-src         03:52:30  03:52:30     0:00  pass
   eco1-src-1ghz    03:52:30  03:52:30     0:00  pass
   layout-850       03:52:30  03:57:35     5:05  pass
   layout-1ghz      03:52:30  03:57:49     5:19  pass
   layout-b         03:52:30  04:26:11    33:41  pass
   eco1-850         03:57:35  04:01:33     3:58  pass
   signoff-tdmr     03:57:35  04:37:24    39:49  pass
   signoff-tdmr_1ghz 03:57:49  04:39:26    41:37  pass
   eco1-1ghz        04:01:33  04:06:07     4:34  pass
   signoff-tdmr_eco1 04:06:07  04:47:15    41:08  pass
   eco2-850         04:26:11  04:48:16    22:05  pass
   signoff-tdmr_1ghz_eco1 04:37:24  05:21:02    43:38  pass
   eco2-1ghz        04:39:26  05:08:10    28:44  pass
   signoff-tdmr_b   04:47:15  05:31:42    44:27  pass
   layout-b1        04:48:16  04:50:24     2:08  pass
   release-tdmr     04:50:24  05:25:17    34:53  pass
   release-tdmr_eco1 05:08:10  05:52:40    44:30  pass
   signoff-tdmr_eco2 05:21:02  06:08:58    47:56  pass
   release-tdmr_1ghz 05:25:17  06:04:47    39:30  pass
   release-tdmr_1ghz_eco1 05:31:42  06:10:56    39:14  pass
   signoff-tdmr_1ghz_eco2 05:52:40  06:39:56    47:16  pass
   release-tdmr_b   06:04:47  06:41:26    36:39  pass
   signoff-tdmr_b1  06:08:58  06:52:24    43:26  pass
   release-tdmr_eco2 06:10:56  06:49:14    38:18  pass
   release-tdmr_1ghz_eco2 06:39:56  07:13:12    33:16  pass
   release-tdmr_b1  06:52:24  07:28:39    36:15  pass
   total            03:52:30  07:28:39   216:09

Revision B1's two steps ran last, since the step list puts them after the
other levels, and took 79 min 41 s together on the critical path.

5 DRC draws and damage runs
===========================

The DRC draws and damage runs were not repeated in this run's build,
since revision B1's views equal those of the working build byte for
byte. There, eight DRC draws (``make drc-draws-b1``, seeds 1 to 8) each
ended ``PASS  drc  3 of 3 items passed``, ``make check-views-damage-b1``
ended ``DAMAGE PASS: 9 of 9 damaged copies failed their check``, and
``make spares-check-damage-b1`` ended ``SPARES SELF-TEST PASS: 2 of 2
damaged copies failed`` (run release-1.5-attempt1, section 5).

6 Not checked
=============

- DRC is the command's sample of windows. Which windows the draws took is
  not printed, and the memories stay black boxes.
- The restart of the flags' window by a channel reset, the AHB slave's
  mutant survivors and the settling register's scan coverage stay open
  (design review, W4, W9, W10).
