.. ===========================================================================
.. layout-01.rst : first placement of the full design
.. ===========================================================================

==================================
layout-01: first full placement
==================================

1 Run
=====

``make ci-flow place check-floorplan`` took the synth-02 netlist through the
floorplan, the power grid, scan stitching, timing-driven global placement,
port buffers, repair and detailed placement, all at the slow corner with
ideal clocks, the scan flip-flops and clock gates in place, 5% derates and
the memory derates of the constraints.

2 Floorplan
===========

The outline follows from the netlist once every flip-flop is an SDFH
cell. The figures below are those that the floorplan stage printed.

====================================== =====================
Figure                                 Value
====================================== =====================
scan flip-flops                        5,342
cell and memory area                   7,123.7 um2
core (utilization 52.70%)              130.032 x 103.950 um
die, with a 0.54 um margin             131.112 x 105.030 um
channels beside memories               0 or 15.94 to 72.95 um
scan chains, channel domain            14 of 349 to 350
scan chains, fabric domain             2 of 223 to 224
====================================== =====================

The core is sized up to whole rows and pairs of sites, which leaves the
utilization 0.3 points under 53%.

3 Timing
========

The setup slacks per clock were as follows.

=============================== ========== ========== =========== ===========
Stage                           clk_ch WNS clk_ch TNS clk_fab WNS clk_fab TNS
=============================== ========== ========== =========== ===========
global placement                +40.3 ps   0          +835.6 ps   0
detailed placement              +54.0 ps   0          +803.4 ps   0
=============================== ========== ========== =========== ===========

A first pass, before the constraints put 10 fF on the inputs as well as on
the outputs, gave +40.6 ps and +51.1 ps on ``clk_ch``.

The worst channel paths are in the branch-metric stage: a copy of y, the
error against an expected value, its square and the sum of both readers
into ``metric_register``::

  Startpoint: u_datapath.u_branch_metric.g_quadrant[2].y0_register[0]$_SDFF_PP0_
  Endpoint: u_datapath.u_branch_metric.g_branch[52].metric_register[9]$_SDFF_PP0_
  (first pass)
       12   12.9   41.1   26.9  102.3 v _49844_/Y (INVx4_ASAP7_75t_L)
        1    1.9   49.4   34.1  167.2 v _69848_/CON (FAx1_ASAP7_75t_L)
  ...
                            1104.6   data required time
                           -1053.5   data arrival time
                              51.1   slack (MET)

Half of that path is a chain of FAx1 carry stages. The fabric paths
have over 800 ps to spare, and the bounded crossings over 900 ps.

4 Checks
========

``flow/checks.tcl`` passed on the global placement (no unconstrained
endpoint, every constraint matched, macros legal, supplies connected), and
``scripts/check_floorplan.py`` passed 45 of 45 items on the detailed
placement. Both were then seen to fail on damaged inputs, as
``checks-01.rst`` records.

5 Not checked
=============

No clock tree was built, so hold and the port registers' skew are not
judged yet. With ideal clocks and no hold repair the worst hold slack is
-20.5 ps, from ``ahb_hwdata`` straight into ``wd_in`` of the zone memory,
whose typical hold check of 50 ps the slow corner scales to 72.5 ps. All
figures that pass through a memory rest on its typical view scaled by the
constraints and are estimates. The placer puts both equalizers east of the
centre, next to the delay memories, and the ACS south-west of the centre,
rather than in the regions of the specification's floorplan table.
``place-02.rst`` records the trial of a fence for the west third.
