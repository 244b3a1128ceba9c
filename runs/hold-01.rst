.. ===========================================================================
.. hold-01.rst : hold repair by endpoint class, causes and fixes
.. ===========================================================================

======================================
hold-01: hold repair by endpoint class
======================================

1 Layout before
===============

The layout signed off at commit ce2160d carries 1,909 hold buffers
(1,068 BUFx2, 841 BUFx4). The clock tree stage inserted 1,345 and the route
stage 564 (run route-02 gave 595, which also counted its other repairs).
``make hold-classes`` times every hold endpoint of the tree before repair
in the four scenes, with placement parasitics, and traces every hold buffer
forward to the endpoints that it serves. A buffer that serves several
endpoints is shared among them in equal parts.

2 Causes
========

Scan inputs took 830 buffers. No hop between neighbours on one clock leaf
failed (3,754 hops, worst +14.0 ps at FF), because the SI hold time of SDFH
at FF is about 6.5 ps against 35.5 ps of clock-to-QN and wire. The failing
hops crossed from one clock gate's subtree to another (1,022 such hops, 428
of them under the 10 ps margin). Their late arrivals differ by only 1.3 ps,
but the 5% derate on the unshared clock paths below the two gates costs
14.7 ps. Chain 13 alternated between the flip-flops of two gates and took
205 buffers alone.

Memory inputs took 872.5 buffers (shared buffers count in parts). Their clock pins did not arrive late: each
had a leaf buffer of its own at the registers' latency, up to 7 ps earlier
than the launching registers' late arrival. The memories' typical views
give a flat hold of 50 ps (72.5 ps at SS with the 1.45 check derate), while
the launching registers give 50 to 65 ps of data delay, so every bit needed
about three buffers. The inputs keep over 500 ps of setup at SS.

The route stage put 512 of its 564 buffers on ends that met the 10 ps
margin on global routes, 261 of them between 10 and 15 ps. The repair pads
such ends for the wires still to come. Only 53 ends were under the margin.

Ports have a minimum input delay of zero against the mean register arrival.
Half of the zone memory's write data comes straight from ``ahb_hwdata``
(149 buffers), and the first flip-flop of each chain from ``scan_in``.

3 Fixes
=======

The fixes below were adopted, each for its cause.

* The chains are stitched again by clock group after the timing-driven
  global placement (``flow/chains.tcl``, called from ``flow/place.tcl``).
  The groups are taken from west to east and the sequence is cut into
  chains of equal length, so a chain leaves a subtree only at a group
  boundary. The first stitch, on the first placement, stays in bands.
* Each memory clock pin is taken off its own leaf buffer onto the trunk net
  above it after the tree is built (``flow/cts.tcl``), one buffer earlier
  than the registers that launch into it.
* The route stage repairs only the ends under the margin
  (``-hold_missed_only``), and a new ECO stage (``flow/extract.tcl``,
  ``flow/eco.tcl``) repairs the ends that detailed routing left under
  12 ps on extracted wires and routes the touched nets again. The 2 ps over
  the route stage's margin allow for sign-off's port budgets, which count
  from another register near the mean arrival and read port paths up to
  2 ps worse than the flow.
* The route stage repairs slew with 10% in hand and with the case analysis
  on ``scan_en`` lifted, because the timer gives a constant net no slew and
  sign-off checks it. Without it a clock gate's test enable ended 0.5 ps
  over its 320 ps limit at SS.

The zone memory's data from ``ahb_hwdata`` and the chains' first
flip-flops keep their buffers. The minimum input delay of zero is the
block's own assumption about its neighbours and stays, and the RTL is
frozen. The delay memories' write data at FF keeps about one buffer a bit,
because the typical view's 50 ps hold is not scaled at FF.

4 Trials
========

The trials ran from the floorplan of ce2160d. The figures are given in the
following table, in ps, with the flow's final timing and the sign-off
command's slack check (``--only slack,electrical``) where it was run.

===== ======================================== ============ ============ ============
Trial Change                                   Hold buffers Flow setup / Sign-off
                                                            hold         setup / hold
===== ======================================== ============ ============ ============
base  layout of ce2160d                        1,909        51.4 / 9.4   58.9 / 9.8
A     stitch by clock group before global      774          35.8 / 6.1   not run
      placement, memory clocks, missed only
B     memory clocks, missed only               1,291        50.3 / 8.9   not run
C     B and stitch by clock group after global 644          49.3 / 6.3   56.3 / 5.1
      placement
D     C with a route margin of 15 ps           1,045        48.7 / 12.1  not run
E     C, ECO to 12 ps, slew repair on scan_en  675          50.0 / 12.1  57.4 / 10.0
===== ======================================== ============ ============ ============

Trial A moved the timing-driven placement as far as a new placer seed does
(detailed placement at 54.1 ps instead of 76.6 ps, run floorplan-01), so the
chains are stitched again after that placement instead. Trial D bought 5 ps
of hold with 400 buffers on ends that already met the margin. Trial C
failed the slew check by 0.5 ps. Trial E was adopted. Its setup slack is
1.5 ps below that of ce2160d.

5 Before and after
==================

Hold slack before repair is given in the following table, at FF and SS in
``func``, with placement parasitics on the tree. The ``shift`` figures are
the same for every class, because the SI hold arcs do not depend on SE. The
columns give the ends under the 10 ps margin and the worst slack.

======================= ===== ============== ============== ============== ==============
Class                   Ends  FF before      FF after       SS before      SS after
======================= ===== ============== ============== ============== ==============
delay memory 0 data     60    59, -19.4      56, -5.1       50, -4.2       0, +22.0
delay memory 1 data     60    58, -22.9      55, -11.6      46, -8.6       0, +11.6
delay memory addresses  24    18, -9.1       5, +1.4        0, +16.4       0, +35.9
survivor memory 0 data  64    47, -16.5      6, +6.2        3, +0.3        0, +39.0
survivor memory 1 data  64    45, -9.7       23, +8.0       2, +7.3        0, +41.0
survivor addresses      28    28, -12.9      15, -4.0       3, +5.2        0, +22.2
zone memory data        64    64, -42.6      61, -35.0      32, -41.4      32, -27.0
SI, clk_ch chains       5,153 408, -23.0     11, -9.1       68, -23.6      3, -7.3
SI, clk_fab chains      512   45, +6.8       3, +3.9        0, +22.7       0, +14.9
D, clk_ch               5,151 17, -1.6       17, +1.8       0, +21.9       0, +23.9
D, clk_fab              509   16, -2.0       35, -8.9       0, +21.8       7, +4.4
======================= ===== ============== ============== ============== ==============

The hold buffers of the final layout are given by the class that they
serve in the following table.

======================= ====== ===== ======
Class                   Before After Change
======================= ====== ===== ======
delay memory data       396.5  200.6 -195.9
delay memory other      37.2   12.7  -24.5
survivor memory data    139.8  66.0  -73.8
survivor memory other   43.8   25.0  -18.8
zone memory data        240.2  162.0 -78.2
zone memory other       15.0   5.0   -10.0
SI, clk_ch chains       774.1  50.0  -724.1
SI, clk_fab chains      56.0   6.0   -50.0
D, clk_ch               155.5  67.8  -87.7
D, clk_fab              50.8   80.0  +29.2
total                   1,909  675   -1,234
======================= ====== ===== ======

The fabric D ends gained 29 buffers. Their failing ends before repair are
launched from the AHB input ports, and why their slack fell with the new
tree was not traced.

6 Not checked
=============

The slack before repair is taken before the setup repair of the clock tree
stage, which also moves hold slack. The hold buffer figures of the trials
count instance names and were not traced by class, except for the base and
trial E. The final sign-off run of the adopted flow is recorded in the
closure run.
