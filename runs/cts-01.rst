.. ===========================================================================
.. cts-01.rst : memory clock pins on the tree, three ways
.. ===========================================================================

======================================
cts-01: memory clock pins on the tree
======================================

1 Run
=====

The clock tree was built three times on the same placement (5,664 scan
flip-flops), each time with ``BUFx12f_ASAP7_75t_L`` cells, clock wires
estimated on M5, a non-default rule on the upper half of the levels, skew
bounded to 30 ps, and the same repair afterwards (setup at the slow corner,
hold at both corners and in both modes, 10 ps margins). Only the treatment
of the nine memory clock pins differed:

* A: taken off the clock nets before the tree and connected afterwards to
  the nearest ungated leaf net of their clock.
* B: taken off in the same way and connected afterwards through a buffer of
  their own, fed from the net that feeds the nearest ungated leaf buffer.
* C: left on the clock nets as sinks of the tree builder.

2 Result
========

In A one leaf net took both pins of each delay memory, 25 fF each, and
the upper delay memory lay 50 um from its leaf buffer. Its clock then
arrived last of all. In B the same memory still arrived about 50 ps after
the latest register at the slow corner::

  Clock clk_ch (slow corner, before repair)
   196.45  network latency u_sample_delay.pack0[47]$_DFF_P_/CLK
   276.13  network latency u_delay_memory.u_delay_ram1/rclk

In C the tree builder gave each memory clock pin a leaf buffer of its own
inside the register tree. The memory pins arrived at 206 to 241 ps at the
slow corner (early to late, derates included), inside the registers' 205 to
255 ps. The zone memory arrived at 178 to 205 ps, the earliest of its clock,
against up to 222 ps for the fabric registers.

The figures of the three ways are given in the following table. Hold is
the worst over the four scenes before repair, and failing checks are
counted in each scene.

============================== ============ ============ ============
Figure                         A            B            C
============================== ============ ============ ============
clk_ch hold before repair      -130.4 ps    -53.9 ps     -19.5 ps
clk_ch hold checks failing     1,143        924          656
clk_fab hold before repair     -65.1 ps     -60.1 ps     -38.7 ps
hold buffers                   2,549        1,952        1,351
clk_ch setup after repair      +5.3 ps      +32.3 ps     +42.3 ps
============================== ============ ============ ============

3 Decision
==========

The memories stay sinks of the tree builder (C). The purpose of taking
them off the tree, clocking them with the registers rather than on a macro
tree of their own, is met by the builder itself, and hanging them by script
only made them later and cost up to 1,200 more hold buffers.

4 Not checked
=============

The three trees were compared on placement estimates only. The memory
arrival is judged against the registers at the slow corner and in the
functional mode.
