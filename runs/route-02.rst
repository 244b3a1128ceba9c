.. ===========================================================================
.. route-02.rst : core height in eight-row groups, full layout
.. ===========================================================================

==============================================
route-02: eight-row core and the full layout
==============================================

1 Run
=====

After the AHB response change the netlist had 5,665 scan flip-flops, and
the floorplan grew to 393 rows. The floorplan then stopped on its own
check::

  u_zone_memory.u_zone_ram has its M4 pins 30 nm off the tracks

The zone memory is flush with the north edge, so its origin follows the
row count. A row is 270 nm, which is 30 nm more than a whole number of M4
pitches (48 nm), so the zone memory's pins meet the same M4 tracks as
those of the survivor memories, flush with the south edge, only when the
row count is a multiple of eight.

2 Fix
=====

The core height is now rounded to a whole number of eight rows (2.16 um),
and the width takes half of the rounding, so that utilization and aspect
ratio both stay within their checks for any netlist. Rounding a height by
up to four rows of about 392 changes utilization by about 0.8 points at most and
the aspect ratio by at most 0.5%.

The outline compares as follows.

=========================== ================== ==================
Figure                      393 rows           392 rows
=========================== ================== ==================
core (um)                   132.732 x 106.110  132.516 x 105.840
die (um)                    133.812 x 107.190  133.596 x 106.920
utilization at floorplan    52.90%             53.12%
zone memory pins            30 nm off          on the tracks
=========================== ================== ==================

3 Result
========

``make layout`` then ran from synthesis to the hand-off views in about
six minutes. The floorplan and scan check passed its 45 items. The stage
figures are given in the following table, with setup of ``clk_ch`` in the
slow functional scene, hold the worst over both clocks and the four
scenes, and area and cells without taps and fill.

======================= ========= ========= ========= ======== =========== ======
Stage                   Setup WNS Hold WNS  Overflow  DRC      Area (um2)  Cells
======================= ========= ========= ========= ======== =========== ======
detailed placement      +76.6 ps
clock tree, repaired    +44.8 ps  +10.0 ps                     7,809.1     42,602
global route, repaired  +45.1 ps  +10.1 ps  0                  7,860.5     43,188
detailed route                                        0
extracted               +51.4 ps  +9.4 ps                      7,860.5     43,188
sign-off                +58.5 ps  +8.9 ps
======================= ========= ========= ========= ======== =========== ======

Hold repair added 1,345 buffers after the tree and 595 on global routes,
most of them on the memories' data and address inputs and on scan paths.
Total negative slack was zero at every stage.

The sign-off run ``--only slack,electrical,clocks`` passed all 65 items.
Its main figures are given in the following table.

=================================== ================ ================
Figure                              Value            Limit
=================================== ================ ================
setup slack, func, SS               +58.5 ps         0
hold slack, func and shift, FF      +8.9 ps          0
hold slack, func, SS                +28.3 ps         0
clock latency, SS                   236 ps
clock skew                          16.9 ps
port register skew from the mean    10.0 ps          58.8 ps
clock slew at registers, TT         28.1 ps          60 ps
=================================== ================ ================

A second run, ``--only placement,macros,grid,routing,antenna,drc,lvs``,
passed placement, grid, macros, routing, DRC (36 windows of 154) and LVS.
The antenna check does not apply, because the kit has no antenna rules.

4 Not checked
=============

Power and IR drop were not part of these runs. The memory timing rests on
their typical views scaled by the constraints. DRC covered 36 of the 154
windows of the die.
