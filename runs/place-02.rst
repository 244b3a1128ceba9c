.. ===========================================================================
.. place-02.rst : trial of a west fence for the front end
.. ===========================================================================

=====================================
place-02: fence for the west third
=====================================

1 Run
=====

In layout-01 the placer put both equalizers and the deskew registers east
of the centre, between the coefficient registers and the delay memories,
while the specification's floorplan table has them in the west third. This
trial gave the sample flip-flops, deskew, equalizers and timing loops an
inclusive region over the west 38% of the core, with the logic cones that
feed their registers (1,234 registers, 7,857 logic cells), and placed the
same scan database again.

2 Result
========

The fenced units moved west as asked, but the ACS and the branch metrics
moved to the east half, and the wires grew by a fifth. The comparison
below is from the two runs' logs.

============================== ============= =============
Figure                         layout-01     place-02
============================== ============= =============
global placement WNS, clk_ch   +40.6 ps      -3.3 ps
detailed placement WNS, clk_ch +51.1 ps      +54.7 ps
HPWL after global placement    200,446 um    243,453 um
============================== ============= =============

The placer also warned that the free area outside the fence was too small
for the density target.

3 Decision
==========

The flow keeps no fences. Timing is met either way, and the unfenced
placement has 18% less wire, which the routing and the clock tree will
need more than the order of the units. Following the whole table would
take a fence for each region with its logic cones, which fights the
connections found here: the equalizer output feeds the branch metrics,
both timing loops and the sample delay at once.

4 Not checked
=============

Only the west region was tried, and only at the slow corner with ideal
clocks.
