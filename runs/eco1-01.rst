.. ===========================================================================
.. eco1-01.rst : first ECO runs of release 1.2 on both released layouts
.. ===========================================================================

===================================================
eco1-01: first ECO runs on both released layouts
===================================================

1 Run
=====

The released routed databases of both grades were rebuilt from the frozen
RTL and scripts (``make place layout`` and ``make GRADE=1ghz place
layout``, 6 to 8 minutes each), and ``make eco1-start`` found all 16 views
equal to the SHA-256 of run release-1.1. ``scripts/eco_size.py`` on the
synthesized netlists of the patched RTL (now ``make eco1-size``) gave the
patch's size before any ECO ran, and the goals of the ECO configurations
were set from it:

=============================================== ========= =========
Figure                                          850 MHz   1.0 GHz
=============================================== ========= =========
new sequential cells (6 flip-flops, 1 gate)     7         7
combinational cells in the new and changed      99        96
registers' fan-in cones
patch cells                                     106       103
old cones of the changed registers              40        42
goal ``cells_added`` (1.5 x patch cells)        159       155
goal ``cells_removed`` (old cones)              40        42
goal ``nets_rerouted`` (3 x patch cells)        318       309
=============================================== ========= =========

The changed registers are ``u_ahb.ahb_hrdata[4]`` and ``[5]``. The ECO
stage (``make eco1``, ``make GRADE=1ghz eco1``) then ran in the working
checkout with the RTL hunks of the patch as committed, before the bench
part of the patch was complete. It took 3 to 4.5 minutes a grade on
8 threads; a second run gave byte-identical databases.

2 What the stage did
====================

================================================ ========================== ==========================
Step                                             850 MHz                    1.0 GHz
================================================ ========================== ==========================
cells added                                      107: 99 cone cells, 6      106: 96 cone cells, 6
                                                 SDFHx1, 1 ICGx2, 1 hold    SDFHx1, 1 ICGx2, 3 hold
                                                 buffer                     buffers

cells removed (old read logic of bits 4 and 5)   5                          5
fillers that made room, and new fillers          438, 84                    414, 83
nets whose wires were destroyed and routed again 199, and 2 after repair    199, and 6 after repair
nets that the router also rewired                10                         17
DRC markers after detailed route                 0                          0
new clock gate's leaf (that of the nearer        ``clknet_leaf_18_clk_ch``  ``clknet_leaf_20_clk_ch``
equalizer output gate)

synchronisers' leaf                              ``clknet_leaf_7_clk_fab``  ``clknet_leaf_3_clk_fab``

chains                                           saturation flip-flops into the same
                                                 chains 7 and 8 (369 long),
                                                 each synchroniser pair
                                                 into chains 14 and 15
                                                 (258)
================================================ ========================== ==========================

The hold buffers served the new paths alone: at 850 MHz one on the scan
input of a new synchroniser's first stage; at 1.0 GHz two on the scan
inputs of the new first stages and one on the scan input of the start
flip-flop ``u_deskew1.line[18]``, which the chain now reaches from the new
``saturated[1]``. No start path received a buffer.

3 Sign-off
==========

A first run of ``--only frozen,equiv,structure,crossings`` passed equiv,
structure and crossings on both grades and failed frozen on the five
removed cells:

::

   FAIL  frozen       4 of 5 items passed, 182 s
           fail placement: 5 changes: _62820_ (removed), _62821_ (removed), _62822_ (removed), _62823_ (removed), _62824_ (removed)

Those cells, the old read logic of ``STATUS`` bits 4 and 5, went under
``except`` of each configuration's ``[frozen]`` table with that reason.
Whole sign-off runs of both ECO levels then gave 27 passed checks each.
power and ir could not run, because the configurations named the workload
by its plusargs with the full case folder, and the sign-off command names
the run ``test=workload,seed=1,old_zone_last=1999,cases=cases``; record
had no row yet for the new levels:

::

   ERROR power        0 of 1 items passed, 201 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,seed=1,old_zone_last=1999,cases=cases, ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL tdmr_eco1 (not signed off): 27 passed; failed: power, ir, record; not applicable: antenna, rebuilt, levels, faults

With the workload named so, ``--only power,ir`` passed on both levels.
The mutants check passed, but showed one survivor in the new logic, which
the bench of that time could not reach:

::

   note: survivor 21 (all): .../ch_saturation.sv:31: u_datapath.u_saturation.saturated[0] stuck at 1 in 'saturated | saturating'

The bench part of the patch answers it: the low_snr case never saturates
and its reads must show both flags clear, and the mutant is caught there
(commit 6249152).

4 Before and after
==================

The figures of the released layouts (run release-1.1) and of these ECO
layouts are given in the following table.

============================== =============== =============== =============== ===============
Figure                         ``tdmr``        ``tdmr_eco1``   ``tdmr_1ghz``   ``tdmr_1ghz_eco1``
============================== =============== =============== =============== ===============
setup slack, SS                +57.4 ps        +57.3 ps        +20.9 ps        +20.9 ps
hold slack, FF                 +9.8 ps         +9.6 ps         +11.6 ps        +11.6 ps
cells after layout             41,971          42,073          43,946          44,047
hold buffers                   675             676             1,607           1,610
nets rerouted                  -               211             -               219
power, workload, TT            43.26 mW        43.27 mW        51.35 mW        51.37 mW
IR drop, VDD / VSS             2.31 / 2.44%    2.31 / 2.44%    2.73 / 2.89%    2.73 / 2.89%
held-power ratio, TT / SS      5.16 / 9.27%    5.20 / 9.31%    4.41 / 9.08%    4.44 / 9.12%
SLVT share                     0%              0%              8.82%           8.80%
wire length                    234,069 um      235,358 um      234,128 um      235,037 um
============================== =============== =============== =============== ===============

The 850 MHz ECO's worst hold path is a start path, ``u_ahb.holding[27]``
to ``holding[26]``'s scan input, at +9.6 ps. The stage's own timing read
it 12.2 ps before the ECO and 9.8 ps after: the four synchroniser sinks
were added to its clock leaf. It still meets, and the repair leaves start
paths alone, so it was not buffered. The IR figures rest on the same
memory power as release 1.1 (the views' own power plus the locked
estimates). The project's targets passed (11 at 850 MHz, 10 and the
utilization as a figure at 1.0 GHz), the view checks passed on both
grades' ECO views against their released LEF, and the damage run of the
view checks caught 9 of 9 damaged copies at each grade.
