.. ===========================================================================
.. views-01.rst : hand-off views checked and failed once
.. ===========================================================================

======================================
views-01: checks of the hand-off views
======================================

1 Run
=====

``make check-views`` checks the views in ``build/handoff`` against the RTL
ports, the port table of the interface document, the routed block and each
other. The run read the views of the layout signed off at commit ce2160d.
The timing models are compared with the flat block port by port at SS and
FF. Both sides are constrained by ``constraints/func.sdc`` without the
ports' driving cell, as the models were written. The flat block counts each
budget from the clock arrival at a register near the mean, which the models
do not contain, so each model slack is moved by the flat path's reference
time. A port passes within 2 ps. Every check passed, in about 5 s.

2 Results
=========

The results are given in the following table.

============== ==================================================================
Check          Result
============== ==================================================================
LEF            outline equal to the die, 177 pins on their edge and layer,
               VDD and VSS on M7, nothing on M8 or M9
Liberty        177 port bits in both models, largest port slack difference
               0.46 ps
netlist        identical to the signed-off netlist, 16 chains, 5,665 flip-flops
SPEF           94 drivers unannotated, all without load (open adder outputs,
               unused delay memory read bits)
SDC            both modes read without a warning
============== ==================================================================

The port slacks of the flat block and the moved model slacks are given in
the following table, in ps.

=========== =============== =============== =============== ===============
Group       SS setup        SS hold         FF setup        FF hold
            flat / model    flat / model    flat / model    flat / model
=========== =============== =============== =============== ===============
AFE in      212.51 / 212.50 49.77 / 49.78   291.66 / 291.66 14.06 / 14.07
AFE out     206.32 / 206.14 76.99 / 76.82   288.78 / 288.58 33.18 / 33.11
fmt_hold    415.71 / 415.70 55.72 / 55.72   512.25 / 512.25 20.04 / 20.04
AHB in      834.29 / 834.24 29.03 / 29.04   1067.30/1067.26 3.41 / 3.40
AHB out     1159.53/1159.22 85.73 / 85.55   1234.66/1234.55 42.02 / 41.93
sd\_ out    472.92 / 472.74 71.69 / 71.52   569.32 / 569.06 34.47 / 34.39
scan_in     368.16 / 368.15 14.80 / 14.80   457.27 / 457.27 3.90 / 3.90
scan_out    281.55 / 281.28 73.85 / 73.68   410.67 / 410.43 39.08 / 38.99
=========== =============== =============== =============== ===============

3 Damaged copies
================

``make check-views-damage`` runs each check on a copy of its view damaged in
one way. Every copy failed, as the following table shows.

============= =================================== ===============================================
View          Damage                              Report
============= =================================== ===============================================
tdmr.lef      ``afe_phase0[0]`` moved to M6       ``afe_phase0[0] has a shape on M6, not M4``
tdmr.lef      SIZE 0.54 um narrower               ``SIZE 133.056 x 106.92 um, die 133.596 ...``
tdmr_ss.lib   pin ``fmt_hold`` removed            ``no pin fmt_hold``
tdmr_ss.lib   ``ahb_hresp`` late arc +100 ps      ``largest difference -105.31 ps at ahb_hresp``
tdmr.v        SI of one flip-flop left open       ``chain 3: net _00474_ reaches 0 scan inputs``
tdmr.spef     D_NET of ``net2837`` removed        ``input2837/Y unannotated, loads 1``
tdmr_func.sdc ``fmt_hold`` misspelled once        ``port 'fmt_hlod' not found``
============= =================================== ===============================================

4 Not checked
=============

The resets are left out of the comparison. The flat constraints bound them
with a maximum delay that ignores the clock latency, while the model's reset
arcs contain it, so the model is 92 to 160 ps more optimistic there. The
models were compared without a driving cell, at one input slew and one load
only, and in the ``func`` mode only. The models' delay arcs carry no derate
while their check arcs do, so the chip must keep the 5% cell-delay derate
on the block's arcs and must not derate its checks again. ``ahb_htrans[0]``
is unused and has no timing arc on either side.
