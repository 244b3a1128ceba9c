.. ===========================================================================
.. signoff-06.rst : clean run after the flow changes of margin-01, at 84d578f
.. ===========================================================================

======================================================
signoff-06: the release layout rebuilt by the new flow
======================================================

1 Run
=====

After release 1.0 the flow changed in four ways: the outline is fixed in
the settings (commit 58981c2), two faults of the layout scripts that trial
netlists met are mended (f3009e8), the synthesis aim is a make variable
with the release value as its default (eba866d, 17f3555), and the GDS is
written without write times (84d578f). None of them is meant to change the
block. ``make signoff`` ran from a clean checkout of commit 84d578f into an
empty build folder, without ``--record``, so that the ``record`` check
compared the run with ``runs/signoff.csv`` of release 1.0. It took 18 min
1 s. The sign-off command gave the following lines (its path line and the
``lock`` line are left out; see section 2).

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  grid         7 of 7 items passed, 34 s
   PASS  design       14 of 14 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 102 s
   PASS  lvs          7 of 7 items passed, 106 s
   PASS  parasitics   3 of 3 items passed, 115 s
   PASS  electrical   13 of 13 items passed, 115 s
   PASS  corners      11 of 11 items passed, 119 s
   PASS  slack        36 of 36 items passed, 120 s
   PASS  crossings    7 of 7 items passed, 177 s
   PASS  power        4 of 4 items passed, 326 s
   PASS  bench        15 of 15 items passed, 331 s
   PASS  macros       15 of 15 items passed, 361 s
   PASS  exceptions   3 of 3 items passed, 414 s
   PASS  constrained  19 of 19 items passed, 414 s
   PASS  sdc          21 of 21 items passed, 414 s
   PASS  coverage     3 of 3 items passed, 430 s
   PASS  routing      6 of 6 items passed, 443 s
   PASS  gatesim      22 of 22 items passed, 449 s
   PASS  ir           2 of 2 items passed, 470 s
   PASS  drc          3 of 3 items passed, 470 s
   PASS  mutants      2 of 2 items passed, 488 s
   PASS  rtl          7 of 7 items passed, 806 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   figures: bench_throughput_gbps=1.7007 bench_active_from_ns=1549.5 bench_active_to_ns=2960.7 bench_held_from_ns=3060.6 bench_held_to_ns=4471.8 bench_decision_latency_edges=329 bench_cycles=7313 bench_loop_latency_cycles=17 synth_cells=38549 die_area_um2=14284 core_area_um2=14025 cell_area_um2=5995.7 wire_length_um=2.3407e+05 power_mw=43.258 period_ns=1.176 setup_slack_ns=0.057368 hold_slack_ns=0.009816 timed_endpoints=23656 exceptions=7 excepted_endpoints=6396 max_delays_ns=3.528
   SIGNOFF PASS tdmr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's own scripts passed: ``SCAN-SHIFT PASS`` (16 chains),
``XCHECK PASS`` on the RTL and the netlist, ``targets: 9 passed, 0 failed``
and ``VIEWS PASS``.

2 Lock
======

The ``lock`` check found no locked copy beside the clean clone, which lies
outside the working checkout, and so was not applicable there.
``signoff run signoff/tdmr.toml --only lock`` in the working checkout at
the same commit gave ``PASS  lock  2 of 2 items passed``. The locked
limits file has not changed since release 1.0.

3 Same block as release 1.0
===========================

The synthesized netlist (sha256 ``f7196b75...``), the final DEF
(``270d35fb...``) and every hand-off view but the GDS have the SHA-256
that run release-1.0 records. The GDS differs because it no longer
carries write times: ``2b72f5e2...`` now. The GDS of release 1.0 with the
times of its library and cell records set to zero has that same SHA-256,
and KLayout's layout comparison finds the two equal. The ``record`` check
passed 23 of 23 figures, all equal to the release run's: setup +57.4 ps,
hold +9.8 ps, 38,549 synthesized cells, 234,070 um of wire, 43.26 mW.

A clean run of commit 17f3555, before the GDS change, gave the same
verdict and the same views, the GDS apart.

4 DRC on further draws
======================

The DRC check runs the deck on 36 of the die's 154 windows of 10 um. Its
``--seed`` option draws other windows. It was run eight more times, with
seeds 1 to 8, each with
``signoff run signoff/tdmr.toml --only drc -j 4 --seed N`` on the GDS of
the release DEF written without write times (``2b72f5e2...``), in the
working checkout at commit 84d578f. Each draw passed, with no marker in a
judged rule, as the following table shows.

==== ============================== =========================================
Seed Verdict of the check           Markers in rules that stock blocks break
==== ============================== =========================================
run  PASS, 3 of 3 items, 470 s      16,067 in 12 rules
1    PASS, 3 of 3 items, 357 s      18,143 in 12 rules
2    PASS, 3 of 3 items, 339 s      16,650 in 11 rules
3    PASS, 3 of 3 items, 339 s      16,534 in 12 rules
4    PASS, 3 of 3 items, 356 s      17,415 in 11 rules
5    PASS, 3 of 3 items, 381 s      17,659 in 12 rules
6    PASS, 3 of 3 items, 378 s      17,149 in 11 rules
7    PASS, 3 of 3 items, 317 s      17,844 in 12 rules
8    PASS, 3 of 3 items, 338 s      18,094 in 12 rules
==== ============================== =========================================

The counts of unjudged markers differ from draw to draw, so the draws took
different windows. The command does not print which windows a draw took,
so how many of the 154 windows the nine draws covered together is not
known, and DRC of the whole die stays open. The memories stay black boxes.
