.. ===========================================================================
.. signoff-02.rst : clean rebuild and whole sign-off run
.. ===========================================================================

=============================================
signoff-02: clean rebuild, SIGNOFF PASS
=============================================

1 Run
=====

Commit 9fa245b was cloned into an empty folder with an empty build folder,
and ``make signoff SIGNOFF_FLAGS=--record`` was run. It synthesized the
RTL, laid the block out to GDS and the hand-off views, ran the sign-off
command on the result, and then the scan shift, four-state reset and
target scripts on the final netlist. The whole run took 16 minutes 41
seconds and ended with exit code 0. The figures it recorded are
``runs/signoff.csv``.

2 Sign-off report
=================

The check lines of the sign-off command were::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 22 s
  PASS  size         2 of 2 items passed, 22 s
  PASS  structure    7 of 7 items passed, 23 s
  PASS  grid         7 of 7 items passed, 32 s
  PASS  design       14 of 14 items passed, 57 s
  PASS  crossings    7 of 7 items passed, 68 s
  PASS  equiv        6 of 6 items passed, 94 s
  PASS  lvs          7 of 7 items passed, 102 s
  PASS  parasitics   3 of 3 items passed, 203 s
  PASS  electrical   13 of 13 items passed, 204 s
  PASS  slack        36 of 36 items passed, 204 s
  PASS  corners      11 of 11 items passed, 204 s
  PASS  coverage     3 of 3 items passed, 268 s
  PASS  power        4 of 4 items passed, 309 s
  PASS  routing      6 of 6 items passed, 330 s
  PASS  clocks       16 of 16 items passed, 381 s
  PASS  exceptions   3 of 3 items passed, 381 s
  PASS  constrained  19 of 19 items passed, 381 s
  PASS  sdc          21 of 21 items passed, 381 s
  PASS  macros       15 of 15 items passed, 395 s
  PASS  bench        15 of 15 items passed, 399 s
  PASS  gatesim      22 of 22 items passed, 425 s
  PASS  ir           2 of 2 items passed, 428 s
  PASS  drc          3 of 3 items passed, 430 s
  PASS  mutants      2 of 2 items passed, 474 s
  PASS  rtl          7 of 7 items passed, 767 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tdmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are given in the following table.

============================= ===============================
Figure                        Value
============================= ===============================
setup slack, worst            +58.9 ps (func, SS)
hold slack, worst             +9.8 ps (func and shift, FF)
power, workload at TT         42.98 mW
IR drop, worse rail           2.43%, limit 3%
synthesized cells             38,549
die                           133.6 x 106.9 um (14,284 um2)
cell area                     6,127.4 um2 without fill and taps
wire length                   229,993 um on M2 to M7
============================= ===============================

3 Own scripts
=============

The project's own checks on the same final netlist gave the following
lines.

::

  SCAN-SHIFT PASS: 16 chains shifted in build/final/tdmr.v
  XCHECK PASS: every output known after reset in rtl
  XCHECK PASS: every output known after reset in build/final/tdmr.v
  TARGET utilization_floorplan 53.12% 53+-1% PASS
  TARGET slvt_share 0.00% <=32% PASS
  TARGET clock_skew_ch 19.9ps none PASS
  TARGET clock_latency_ch 180.1ps none PASS
  TARGET clock_skew_fab 9.9ps none PASS
  TARGET clock_latency_fab 150.7ps none PASS
  TARGET held_power_ratio 0.0487 <=0.15 PASS
  TARGET loop_latency 17 <=18 PASS
  TARGET throughput 1.7007Gb/s >=1.7Gb/s PASS

4 Notes
=======

The ``rtl`` check rests 923 of its 17,721 compare points, all in the
branch-metric registers, on 20,000 random cycles rather than a proof. DRC
ran on 36 of the die's 154 windows, as the command samples them, and the
memories are black boxes in DRC and LVS. Memory timing rests on typical
views scaled by 1.45 at SS and 0.75 at FF, and memory power on the
estimates of the limits file, so those figures are estimates.
