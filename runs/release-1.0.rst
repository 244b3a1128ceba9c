.. ===========================================================================
.. release-1.0.rst : release run of tdmr 1.0 at e5c7092
.. ===========================================================================

===============================
release-1.0: release run of 1.0
===============================

1 Run
=====

The release was built from a clean checkout of commit e5c7092 into an empty
build folder. ``make signoff SIGNOFF_FLAGS=--record`` rebuilt synthesis and
every layout stage, ran the sign-off command and the project's own checks
in 17 min 20 s, and ``signoff run signoff/tdmr.toml --release`` then applied
the release bars to the same build in 15 min 16 s. The two verdict lines
were:

::

   SIGNOFF PASS tdmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first run wrote the record to ``runs/signoff.csv``, and the release run
compared against it. The sign-off command's check lines of the first run
were as follows.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 22 s
   PASS  placement    4 of 4 items passed, 25 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  crossings    7 of 7 items passed, 74 s
   PASS  lvs          7 of 7 items passed, 105 s
   PASS  electrical   13 of 13 items passed, 116 s
   PASS  parasitics   3 of 3 items passed, 117 s
   PASS  slack        36 of 36 items passed, 118 s
   PASS  corners      11 of 11 items passed, 118 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  macros       15 of 15 items passed, 265 s
   PASS  coverage     3 of 3 items passed, 267 s
   PASS  bench        15 of 15 items passed, 273 s
   PASS  clocks       16 of 16 items passed, 276 s
   PASS  constrained  19 of 19 items passed, 276 s
   PASS  exceptions   3 of 3 items passed, 276 s
   PASS  sdc          21 of 21 items passed, 277 s
   PASS  drc          3 of 3 items passed, 368 s
   PASS  routing      6 of 6 items passed, 368 s
   PASS  gatesim      22 of 22 items passed, 374 s
   PASS  mutants      2 of 2 items passed, 407 s
   PASS  power        4 of 4 items passed, 445 s
   PASS  ir           2 of 2 items passed, 498 s
   PASS  rtl          7 of 7 items passed, 788 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed: ``SCAN-SHIFT PASS: 16 chains shifted``,
``XCHECK PASS`` on the RTL and the netlist, ``targets: 9 passed, 0 failed``
and ``VIEWS PASS`` (every view check, section 3).

2 Figures
=========

The figures of the release are given in the following table.

================================ ===================================
Figure                           Release 1.0
================================ ===================================
setup slack, SS, ``func``        +57.4 ps (clk_ch), +752 ps (clk_fab)
hold slack, FF, both modes       +9.8 ps
loop latency                     17 cycles
throughput                       1.7007 Gb/s
held-power ratio                 5.16% at TT, 9.27% at SS
power at TT, workload            43.26 mW
IR drop                          2.31% VDD, 2.44% VSS (estimates)
SLVT share                       0% (35 RVT cells, the rest LVT)
utilization at the floorplan     53.12%
die                              133.596 x 106.920 um, 14,284 um2
cells                            38,549 after synthesis, 41,971 after layout
hold buffers                     675
wire length                      234,070 um
================================ ===================================

The worst setup and hold endpoints are those of run signoff-05 within
0.2 ps. The ECO stage of this commit removed the one inverter that the
restitched chains had left without a load, which moved the worst hold end
(``afe_sample1[2]``) from +10.0 to +9.8 ps.

3 Hand-off views
================

The SHA-256 of each view in ``build/handoff/`` is given in the following
table.

================ ================================================================
View             SHA-256
================ ================================================================
tdmr.gds         645156123ab54788babf5568add81bd4babf5a5e8de95005cc4113d958db8935
tdmr.lef         d45593ca56bc8b4e07a8b0e09b7717bb8bb1fe5f915848e9dfdd8b18137a9b71
tdmr_ss.lib      cef66dbff57b197c5e29d965bb599079bfc44dd7d231206a2048780ea66c4318
tdmr_ff.lib      18598534a3deeacd97927f36c5e6e4e951fe4715aa16e836af7b70a0f76c5845
tdmr.v           f4fedece731e5c2164fdd8111373d09e6dca0a5d18f71ac01edf33d0c631ee79
tdmr.spef        504f61457fa962de742945ec069087fa76950640afe1b5c16805270bedba38f0
tdmr_func.sdc    9d8ec96aaf91ca21f5550a8ab78ff50d17b3c54dbd511ff2f49bfd99b97993b8
tdmr_shift.sdc   073d6bd1fa6afb3b2be65e8900e980c5f9083a5b419cb650f051be5169ce7a6a
================ ================================================================

The view checks gave: LEF outline equal to the die, 177 pins on their edge
and layer, supply pins on M7, nothing on M8 or M9; both Liberty models
with all 177 port bits and the two clocks, and every port group within
0.5 ps of the flat routed block at SS and FF; the netlist identical to the
signed-off one with 16 chains and 5,665 flip-flops; the SPEF on every
loaded net; both SDC files read without a warning. How each check fails on
a damaged view is recorded in run views-01.

4 Earlier release run
=====================

A first release run at commit 1c3d5fa passed both verdicts (29 checks with
the record, 32 min 22 s). A review of the restitched chains then found one
inverter without a load in its netlist, so the release was built again
after the ECO stage learned to remove such cells (commit e5c7092). Removing
the cell at the placement stage instead had moved the later repairs as far
as a new placer seed does, with the flow's final setup slack at 43.4 ps
instead of 50.0 ps, and was not adopted.

5 Not checked
=============

DRC ran on 36 of the 154 windows, and the memories are black boxes in DRC
and LVS. The rtl check rests 914 of 17,721 compare points on random cycles.
Memory timing and power rest on typical views and are estimates. The
Liberty models' reset arcs are not compared with the flat block.
