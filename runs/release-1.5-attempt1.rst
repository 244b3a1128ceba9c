.. ===========================================================================
.. release-1.5-attempt1.rst : first release 1.5 run, tdmr_b1 step failed
.. ===========================================================================

=========================================================================
release-1.5-attempt1: eight levels from a clean checkout, tdmr_b1 failed
=========================================================================

1 Run
=====

One ``make release SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
9c79dfd next to the lock, with an empty build folder, from 23:28:27 to
02:52:55 (3 h 24 min 28 s), and exited 1. The steps ran four at a time, each sign-off run on
four cores. Beside it, at the lowest priority (``nice -n 19``), ran the
CI emulation (run ci-03) and the DRC draws of section 5 on the working
build, whose revision B1 views equal this run's byte for byte.

The seven earlier levels passed sign-off and their release bars, with
every own check. Revision B1's sign-off step failed: its ``make b1`` built
the wired layout and views but not the B1 sources or their synthesis,
which CI and the working build had made before, so the sign-off run
found neither::

   FAIL  design       2 of 4 items passed, 0 s
           error run: the design's files: there is no file build/b1/src/rtl/clock_gate.sv
           error run: files.synth: there is no file build/b/b1/synth/tdmr.v
   SIGNOFF FAIL tdmr_b1 (not signed off): 17 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, goals; not applicable: antenna, rebuilt, levels, faults, record

and its release bars did not run. Commit 019d8c9 makes ``make b1`` build
both. Revision B1's two steps then ran again in the same build folder,
from 019d8c9, on eight cores each (section 3). Release 1.5 is therefore
not released: the clean run of the eight levels from one commit is still
to be made. Run release-1.5 made it from b03e895.

2 Verdicts
==========

The verdict lines of the seven earlier levels, with the record written,
and of their release bars, are the following::

   SIGNOFF PASS tdmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr_1ghz_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr_1ghz_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdmr_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdmr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tdmr_1ghz_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tdmr_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tdmr_1ghz_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tdmr_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed at each of the seven levels:
``SCAN-SHIFT PASS: 16 chains shifted``, ``XCHECK PASS`` on the RTL and
each netlist, ``targets: 11 passed`` at the 850 MHz levels and revision B
and ``targets: 10 passed`` at the 1.0 GHz levels, ``VIEWS PASS``, ``START
PASS 8 of 8 views`` before each ECO, ``SPEF PASS`` at the three recovery
levels, revision B's now among them (``48001 nets with the same
connections and total capacitance``, run extract-01), ``GDSDIFF PASS``
and ``SPARES PASS 528 spare cells in 48 complete groups``. The 56 views of
the seven levels equal those of run release-1.4 byte for byte (compared
file by file with that run's build folder).

3 Revision B1
=============

In the failed step the level's own checks that need no B1 sources
passed: ``SCAN-SHIFT PASS``, ``XCHECK PASS`` on the netlist, ``MASKS
PASS: M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7`` and ``LEVELS
PASS: 24 runs gave their expected verdict``. Its layout and views equal
the working build's byte for byte, so the stage repeats exactly. The
steps run again from 019d8c9 printed::

   SIGNOFF PASS tdmr_b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SCAN-SHIFT PASS: 16 chains shifted in build/b/b1/final/tdmr.v
   XCHECK PASS: every output known after reset in build/b1/src/rtl
   XCHECK PASS: every output known after reset in build/b/b1/final/tdmr.v
   targets: 11 passed, 0 failed
   VIEWS PASS
   SPARES wired 10 of 10 expected spares wired by a change: g29 aoi21 dff inv, g37 aoi21 dff inv inv nor2, g43 inv nor2 PASS
   SPARES PASS 528 spare cells in 48 complete groups, largest register distance 18.74 um of 20
   MASKS PASS: M1, V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   LEVELS PASS: 24 runs gave their expected verdict on the functions of every level
   SIGNOFF PASS tdmr_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first verdict is that of the sign-off run with the record written,
the last that of the release bars.

The ``[frozen]`` and goal lines of the level (``report.json``) are the
following::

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
as the specification, section 15.3, gives. The 27 nets routed again are
``_05625_``, ``_05626_``, ``_06027_``, ``_06333_``, ``_28176_``,
``_28205_``, ``_43266_``, ``_43268_``, the ten ``b1_*`` nets,
``clknet_leaf_0__06009_``, ``clknet_leaf_12_clk_ch``,
``clknet_leaf_1_clk_ch``, ``clknet_leaf_2__05992_``, ``spare_g29_lo_0``,
``spare_g29_lo_1``, ``spare_g37_lo_0``, ``spare_g37_lo_1`` and
``spare_g43_lo_0``. The masks that change are ``M1`` to ``M7`` and ``V1``
to ``V6``; no layer below ``M1`` differs.

The figures of revision B1 against revision B are given in the following
table.

===================================== ===================== =====================
Figure                                ``tdmr_b1``           ``tdmr_b``
===================================== ===================== =====================
setup slack, SS (goal)                +32.34 ps (+23.5)     +32.34 ps (+23.5)
hold slack, FF / SS / TT              +11.65 / +33.83 /     +11.65 / +33.83 /
                                      +19.11 ps             +19.11 ps
power, workload at TT (goal)          43.012 mW (43.274)    43.011 mW (43.274)
IR drop, worst rail                   2.44%                 2.44%
minimum clock tree path, ``clk_ch``,  150.81 / 95.54 ps     79.77 / 52.70 ps
SS / FF, first point of the table
cells after layout                    43,522                43,522
===================================== ===================== =====================

``tdmr_eco2``'s minimum clock tree path of ``clk_ch`` is 153.82 / 95.18
ps. The SHA-256 of revision B1's views are given in the following table.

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
in the following block, with the two steps of revision B1 run again at
the end.

::

   step             start     end       elapsed  result
   eco1-src         23:28:27  23:28:27     0:00  pass
   eco1-src-1ghz    23:28:27  23:28:27     0:00  pass
   layout-850       23:28:27  23:33:05     4:38  pass
   layout-1ghz      23:28:27  23:33:44     5:17  pass
   layout-b         23:28:27  23:59:08    30:41  pass
   signoff-tdmr     23:33:22  00:12:27    39:05  pass
   eco1-850         23:33:26  23:37:41     4:15  pass
   signoff-tdmr_1ghz 23:33:44  00:13:54    40:10  pass
   eco1-1ghz        23:37:41  23:42:16     4:35  pass
   signoff-tdmr_eco1 23:42:16  00:26:37    44:21  pass
   eco2-850         23:59:08  00:23:49    24:41  pass
   signoff-tdmr_1ghz_eco1 00:12:27  00:58:38    46:11  pass
   eco2-1ghz        00:13:54  00:42:44    28:50  pass
   signoff-tdmr_b   00:23:49  01:11:41    47:52  pass
   layout-b1        00:26:37  00:28:51     2:14  pass
   release-tdmr     00:28:51  01:06:42    37:51  pass
   release-tdmr_eco1 00:42:44  01:27:13    44:29  pass
   signoff-tdmr_eco2 00:58:38  01:49:16    50:38  pass
   release-tdmr_1ghz 01:06:42  01:46:30    39:48  pass
   release-tdmr_1ghz_eco1 01:11:41  01:53:08    41:27  pass
   signoff-tdmr_1ghz_eco2 01:27:13  02:19:32    52:19  pass
   release-tdmr_b   01:46:30  02:26:24    39:54  pass
   signoff-tdmr_b1  01:49:16  02:18:21    29:05  FAIL (exit 2)
   release-tdmr_eco2 01:53:08  02:28:47    35:39  pass
   release-tdmr_1ghz_eco2 02:19:32  02:52:55    33:23  pass
   signoff-tdmr_b1 (from 019d8c9)  02:33:23  03:04:01    30:38  pass
   release-tdmr_b1 (from 019d8c9)  03:04:01  03:29:49    25:48  pass
   total of the run                23:28:27  02:52:55   204:28

5 DRC draws and damage runs
===========================

Eight DRC draws (``make drc-draws-b1``, seeds 1 to 8) ran on the
working build's revision B1 layout, one at a time at the lowest priority
beside the release and after it. Each of the eight ended ``PASS  drc  3
of 3 items passed``. The command does not print which windows a draw takes, so the
whole die is still not known to be covered. On the working build, ``make
check-views-damage-b1`` ended ``DAMAGE PASS: 9 of 9 damaged copies failed
their check``, and ``make spares-check-damage-b1`` ended ``SPARES
SELF-TEST PASS: 2 of 2 damaged copies failed``.

6 Not checked
=============

- The clean release of all eight levels from one commit has not passed;
  revision B1's sign-off and release bars come from a rerun of its two
  steps in the same build folder.
- DRC is the command's sample of windows; which windows the draws took is
  not printed, and the memories stay black boxes.
- The restart of the flags' window by a channel reset, the AHB slave's
  mutant survivors and the settling register's scan coverage (design
  review, W4, W9, W10).
