.. ===========================================================================
.. signoff-05.rst : closure run from a clean checkout at d22d3fe
.. ===========================================================================

=====================================================
signoff-05: closure run with the hold repair by cause
=====================================================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
d22d3fe into an empty build folder. It rebuilt synthesis and every layout
stage, ran the sign-off command, the scan shift and four-state reset
simulations, the target script and the view checks, and took 15 min 60 s.
The sign-off command gave the following lines.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  grid         7 of 7 items passed, 50 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  placement    4 of 4 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 100 s
   PASS  parasitics   3 of 3 items passed, 101 s
   PASS  electrical   13 of 13 items passed, 102 s
   PASS  slack        36 of 36 items passed, 104 s
   PASS  corners      11 of 11 items passed, 107 s
   PASS  crossings    7 of 7 items passed, 108 s
   PASS  lvs          7 of 7 items passed, 147 s
   PASS  clocks       16 of 16 items passed, 274 s
   PASS  constrained  19 of 19 items passed, 274 s
   PASS  exceptions   3 of 3 items passed, 274 s
   PASS  sdc          21 of 21 items passed, 274 s
   PASS  coverage     3 of 3 items passed, 274 s
   PASS  bench        15 of 15 items passed, 366 s
   PASS  power        4 of 4 items passed, 378 s
   PASS  macros       15 of 15 items passed, 427 s
   PASS  gatesim      22 of 22 items passed, 428 s
   PASS  drc          3 of 3 items passed, 448 s
   PASS  routing      6 of 6 items passed, 452 s
   PASS  ir           2 of 2 items passed, 480 s
   PASS  mutants      2 of 2 items passed, 480 s
   PASS  rtl          7 of 7 items passed, 696 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts passed: 16 chains shifted (``SCAN-SHIFT PASS``),
every output known after reset on the RTL and the netlist (``XCHECK PASS``),
``targets: 9 passed, 0 failed`` and ``VIEWS PASS``. The new figures were
written to ``runs/signoff.csv``.

2 Figures
=========

The figures are compared with the clean run of commit ce2160d (signoff-04)
in the following table.

============================== ============ ============
Figure                         signoff-04   signoff-05
============================== ============ ============
setup slack, SS, ps            +58.9        +57.4
hold slack, FF, ps             +9.8         +10.0
hold buffers                   1,909        675
cells after layout             43,167       41,972
cell area, memories apart, um2 6,127.4      5,995.8
wire length, um                229,993      234,070
power at TT, mW                42.98        43.26
held-power ratio, TT           4.88%        5.16%
IR drop, worst rail            2.43%        2.44% (VSS)
die area, um2                  14,284       14,284
============================== ============ ============

The setup slack fell 1.5 ps, inside the 10 ps that the closure allowed
without a reason. The hold repair is recorded class by class in run
hold-01. The held-power ratio is 0.798 mW held over 15.450 mW active at TT,
and 9.27% at SS.

3 Worst setup endpoints
=======================

The ten worst setup endpoints at SS in ``func`` are given in the following
table, from ``make worst-paths`` with the sign-off run's parasitics. Its
worst slack is 0.3 ps under the sign-off command's, on the same path.

==== ====== ===================================== ======================================
Rank Slack  Start (unit)                          End (unit)
==== ====== ===================================== ======================================
1    57.1   branch_metric quadrant 1 ``y1[0]``    branch_metric branch 3 metric bit 9
2    57.8   equalizer1 ``product[242]``           equalizer1 ``kept[13]``
3    58.4   branch_metric quadrant 0 ``y1[0]``    branch_metric branch 33 metric bit 9
4    60.7   branch_metric quadrant 2 ``y0[0]``    branch_metric branch 28 metric bit 9
5    61.5   branch_metric quadrant 1 ``y0[0]``    branch_metric branch 6 metric bit 9
6    61.6   branch_metric quadrant 1 ``y1[0]``    branch_metric branch 3 metric bit 8
7    62.7   expected0 set 22 negative bit 0       branch_metric branch 22 metric bit 9
8    62.9   branch_metric quadrant 3 ``y0[0]``    branch_metric branch 59 metric bit 9
9    63.0   branch_metric quadrant 2 ``y1[0]``    branch_metric branch 49 metric bit 8
10   64.3   branch_metric quadrant 0 ``y0[0]``    branch_metric branch 44 metric bit 9
==== ====== ===================================== ======================================

Nine of the ten run from a copy of an equalized sample, or from an expected
value, into the top bits of a branch metric. The worst path leaves its
register at 254.5 ps and reaches the metric register at 1,301.3 ps, through
the error's subtraction and the square's partial-product reduction. Of its
1,047 ps of data delay, ten FAx1 carry or sum arcs take 390 ps (30 to 50 ps
each, at slews of 45 to 78 ps). The clock costs 7.7 ps net after the
pessimism credit, and uncertainty and setup take 64.6 ps. The full adder
has one size in the library, so the timing repair can only resize and
buffer the gates around it. The next
step to gain margin is to map the metric's final adder as a parallel-prefix
adder, or the square's reduction without the one-size full adder, in
synthesis, as the reference documents on parallel-prefix and carry-select
adders describe. A pipeline stage in the branch metrics would add a cycle
to the loop latency, which is 17 of the 18 allowed. Run margin-01 later
gave these paths more time in synthesis, which is how synthesis is asked
for faster adders, and records what that gains and costs.

4 Worst hold endpoints
======================

The ten worst hold endpoints at FF are the same in ``func`` and ``shift``,
as given in the following table.

==== ====== ============================ =============================================
Rank Slack  Start (unit)                 End (unit, pin)
==== ====== ============================ =============================================
1    10.0   ``afe_sample1[2]`` (port)    ``u_input.sample1[2]`` (input, D)
2    10.1   ``afe_sample0[0]`` (port)    ``u_input.sample0[0]`` (input, D)
3    10.4   ``afe_sample0[5]`` (port)    ``u_input.sample0[5]`` (input, D)
4    10.6   ``afe_sample1[7]`` (port)    ``u_input.sample1[7]`` (input, D)
5    10.9   ``afe_sample1[0]`` (port)    ``u_input.sample1[0]`` (input, D)
6    11.0   ``afe_sample0[1]`` (port)    ``u_input.sample0[1]`` (input, D)
7    11.4   ``u_sample_delay.pack0[45]`` ``u_delay_ram0`` (delay memory, wdata_in[45])
8    11.4   ``u_traceback.reorder[59]``  ``u_traceback.reorder[20]`` (traceback, SI)
9    11.5   ``u_sample_delay.pack0[48]`` ``u_delay_ram0`` (delay memory, wdata_in[48])
10   11.6   ``u_sample_delay.pack0[17]`` ``u_delay_ram0`` (delay memory, wdata_in[17])
==== ====== ============================ =============================================

The ports reach their flip-flops with a minimum input delay of zero against
the mean register arrival, and the ECO stage repairs to 12 ps on the flow's
own reference register, which sign-off reads 2 ps worse.

5 Not checked
=============

DRC ran on 36 of the 154 windows, and the memories are black boxes in DRC
and LVS. The rtl check rests 914 of 17,721 compare points on random cycles.
Memory timing and power rest on typical views and are estimates.
