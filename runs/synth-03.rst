.. ===========================================================================
.. synth-03.rst : equalizer size chosen from the cell count
.. ===========================================================================

=========================================
synth-03, layout-02: twelve self taps
=========================================

1 Run
=====

The first full-size synthesis (synth-02, ``SELF_TAPS`` = 8) gave 36,647
cells, 30% under the 52,200 of the plan. The size is set by the number of
self taps per reader, which may lie between 6 and 12 with throughput
unchanged. Trial syntheses of the channel core alone gave 30,878 cells at
6, 31,948 at 8 and 34,280 at 12, so every value lies under 50,000 and 12
comes nearest. ``SELF_TAPS`` was set to 12 at commit 11f40ef, the cases
were generated again, and ``make place check-floorplan`` was run.

2 Result
========

The counts and placed timing of both sizes are given in the following
table. Slack is at the slow corner with ideal clocks, scan flip-flops,
clock gates, 5% derates and the setup uncertainty.

============================== ============== ==============
Figure                         SELF_TAPS = 8  SELF_TAPS = 12
============================== ============== ==============
cells after synthesis          36,647         38,266
registers                      5,342          5,664
area after synthesis (um2)     6,699.0        6,972.9
core (um)                      130.0 x 104.0  132.4 x 105.8
utilization at the floorplan   52.70%         52.95%
clk_ch WNS, global placement   +40.3 ps       +40.8 ps
clk_ch WNS, detailed placement +54.0 ps       +45.0 ps
clk_fab WNS, detailed          +803.4 ps      +776.3 ps
============================== ============== ==============

The ten bench runs pass at 12 taps, with 1.7007 Gb/s and a loop latency of
17 cycles. The wider tap sum costs 9 ps of placed slack. The floorplan and
scan check passes its 45 items (14 channel chains of 368 to 369 flip-flops,
2 fabric chains of 255 to 256).

3 Note
======

The design stays about 24% under the planned cell count at the largest
allowed equalizer. The count is an estimate of the plan and is not padded.
