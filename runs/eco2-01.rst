.. ===========================================================================
.. eco2-01.rst : first runs of the leakage recovery on both ECO layouts
.. ===========================================================================

=====================================================================
eco2-01: leakage recovery by threshold voltage, attempts 1 and 2
=====================================================================

1 Run
=====

``make eco2`` (and ``GRADE=1ghz``) ran the recovery stage of
``flow/eco2.tcl`` on the ECO layouts of a build of commit ab7b9c8, the
clean build of run release-1.2.1, whose rebuilt ECO views first passed
``START PASS 8 of 8 views as recorded in runs/release-1.2.1.rst`` at each
grade. The released and ECO views were written again there with the new
``flow/views.tcl``, which reads the Liberty of all thresholds only for the
recovery levels, and all 32 equalled the records of runs release-1.1 and
release-1.2.1 byte for byte. Each attempt ran both grades side by side,
then ``make signoff-eco2`` (attempt 1) or ``signoff run --only slack``
(attempt 2) on the result.

2 Attempt 1: the guard on the worst slack
==========================================

In attempt 1 (commit e1b849f) a swap was kept when the worst setup slack
of ``func`` and ``shift`` at SS stayed at the smaller of the timer's start
slack and 2% of the period, and the worst hold slack of each scene at the
start's. The stage and sign-off gave the figures of the following table.

============================ ===================== ==========================
Figure                       850 MHz               1.0 GHz
============================ ===================== ==========================
cells moved                  34,258 LVT to RVT     32,490 LVT to RVT,
                                                   830 SLVT to RVT,
                                                   634 SLVT to LVT
guard, timer                 +23.52 ps             +16.52 ps (the start's)
setup, timer, start / final  +49.98 / +23.53 ps    +16.52 / +16.53 ps
setup, sign-off              +27.8 ps              +15.8 ps (goal +20.0)
hold, sign-off               +12.8 ps              +11.6 ps
power, workload              42.80 mW              50.82 mW
verdict                      29 passed, ``record`` 28 passed, ``goals`` and
                             failed (no row yet)   ``record`` failed
============================ ===================== ==========================

At 1.0 GHz sign-off's worst path was the AFE input ``afe_sample1[3]``
through its port buffer and three hold buffers, all moved to RVT, to
``u_input.sample1[3]``: +15.8 ps there against +16.7 ps in the stage's
timer. The guard itself was the timer's start slack on branch metric
paths, which the timer reads 4.4 ps below sign-off, so every other path
could fall to +16.5 ps in the timer, and sign-off reads some of them up
to 1 ps lower. At 850 MHz the timer read the final worst path 4.3 ps below
sign-off, so the goal held there with room.

3 Attempt 2: the guard at every pin, with a margin
===================================================

Attempt 2 (commit 59e9493) judges each swap at the pins whose slack it
can move, the cell's own and the drivers of the nets that it reads, with
a guard of 2% of the period plus 2 ps: a pin at or above the guard must
stay there and one below it must not lose slack. The worst slack of each
setup scene keeps the smaller of the start's and the guard, and hold
the start's in each scene. The figures are given in the following table.

============================ ===================== ==========================
Figure                       850 MHz               1.0 GHz
============================ ===================== ==========================
cells moved                  34,086 LVT to RVT     32,130 LVT to RVT,
                                                   777 SLVT to RVT,
                                                   626 SLVT to LVT
cells left below RVT         7,386 of 41,472       10,498 of 43,405
stopped at a pin (setup)     7,231                 10,377
stopped by a worst slack     151 setup, 4 hold     17 setup, 104 hold
guard at a pin, timer        +25.52 ps             +22.00 ps
setup, timer, final          +25.52 ps             +17.81 ps
hold, timer, FF, final       +12.99 ps             +12.03 ps
setup, sign-off (``slack``)  +29.96 ps             +20.23 ps
hold, sign-off, FF           +12.59 ps             +11.64 ps
stage time                   1,289 s for the swaps 1,397 s for the swaps
============================ ===================== ==========================

Both levels meet the goals of setup and hold, the 1.0 GHz level by
0.23 ps. A cell counts as stopped by what broke its first swap, so an
SLVT cell that became LVT after its RVT swap failed is counted too. The
clock-tree buffers (287 and 328), the clock gates (36) and the 14
synchroniser flip-flops of each level were not tried, and the final
stage found none of them at RVT (that check fails on a copy of the 850
MHz layout with ``u_zone.u_acknowledge_sync.first_stage`` moved to
RVT: ``kept cells moved to RVT``).

4 Layout
========

Nothing moved. The GDS check passed on both levels against their starts
(``GDSDIFF PASS 34,086 swaps (L->R 34,086)`` and ``GDSDIFF PASS 33,533
swaps (L->R 32,130, SL->L 626, SL->R 777)``), the hand-off LEF of each
equals its start's byte for byte, and the signoff check ``frozen`` passed
in attempt 1 with every routing and via layer kept and 34,258 and 33,954
cells counted as resized.

The extraction of the final layout is not byte-equal to the start's. Its
connection lines name the new masters, and the extractor divided 4 nets
at 850 MHz and 10 at 1.0 GHz into other nodes, two of them with one
capacitance fewer, with every net's total capacitance equal to the
start's within 1e-4. ``scripts/spef_compare.py`` now holds the
connections and totals of every net, and fails on a copy with one net's
total 1% higher and on one with a connection line removed.

The stage's timer reads the FF Liberty first and warns that the SS RVT
views of ``XOR2x1``, ``XOR2x2`` and ``XNOR2x2`` lack one arc group that the
FF views have, which it then times from the FF tables (tools notes,
section 8). That can only make the SS hold of those cells read early in
the stage. Sign-off times each corner alone.

5 Not checked
=============

Attempt 2 was judged by sign-off's slack check only. Its whole sign-off,
the project's own checks and the DRC draws are those of run release-1.3.
The pins of the neighbours of a flip-flop that moves are not judged one
by one by the stage (specification, section 12.4).
