.. ===========================================================================
.. release-1.2.1.rst : release run of tdmr 1.2.1 at ab7b9c8, four levels
.. ===========================================================================

================================================
release-1.2.1: release run of 1.2.1, four levels
================================================

1 Run
=====

Release 1.2.1 corrects the minimum length of the channel reset, runs the
bench's resets at the corrected lengths, adds the two flag cases that
release 1.2 left unrun, and sizes the cells that the ECO adds. The four
levels were built from a clean checkout of commit ab7b9c8 into an empty
build folder with ``make release SIGNOFF_FLAGS=--record``, as for release
1.2: the patch applied to a copy of the sources, the two grades side by
side (each released level from synthesis to the hand-off views, the
sign-off command with ``--record`` on 7 cores and the own checks, then its
ECO level), and the release bars on the same builds. The run took
131 min 27 s (04:39 to 06:50; the four levels' first runs had ended
by 05:55) on the machine's 15 cores. The CI emulation of the same commit
(``.ci/run`` in a fresh clone with an empty ``HOME``) ran at low priority
beside the first 25 minutes of the release run and passed in 24 min 50 s.

The verdict lines, in the order in which the runs ended, were:

::

   SIGNOFF PASS tdmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr_1ghz_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdmr_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdmr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tdmr_1ghz_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first four runs wrote the record of each level to ``runs/signoff.csv``.
The released levels' rows changed only in ``power_mw`` (43.2581 to 43.2591
mW, 51.3541 to 51.3565 mW). The workload run's only change is the
length of its power-up channel reset (9 and 10 cycles against 8), so that
is taken as the cause; no other was looked for. The ECO levels' rows took
the sized cells. The project's own
checks passed for each level: ``SCAN-SHIFT PASS: 16 chains shifted``,
``XCHECK PASS`` on the RTL (the patched copy at the ECO levels) and on the
level's netlist, now with the channel reset at 9 cycles, the target check
(``targets: 11 passed, 0 failed`` at 850 MHz and its ECO level, ``targets: 10
passed, 0 failed`` with the utilization as a figure at 1.0 GHz and its ECO
level) and ``VIEWS PASS``. ``make eco1-start`` found the released
views equal to the SHA-256 of run release-1.1 (``START PASS 8 of 8 views``
for each grade) before each ECO ran.

2 Reset minimum lengths
=======================

The specification, section 2.2, now derives each reset's minimum from
what it must cover, at each grade's periods, and rounds it up to whole
cycles of the reset's own clock. The sums are given in the following
table.

======================================================== ============ ============
Term                                                     850 MHz      1.0 GHz
======================================================== ============ ============
``rst_ch_n``: clearing edge                              1            1
``rst_ch_n``: 3 ``clk_fab`` cycles for the                6.38         7.50
``channel_reset`` crossing
``rst_ch_n``: uncertain first capture                    1            1
``rst_ch_n``: sum, and minimum in ``clk_ch`` cycles      8.38, 9      9.50, 10
``rst_fab_n``: clearing edge                             1            1
``rst_fab_n``: 3 ``clk_ch`` cycles for the request       1.41         1.20
crossing
``rst_fab_n``: uncertain first capture                   1            1
``rst_fab_n``: sum, and minimum in ``clk_fab`` cycles    3.41, 4      3.20, 4
======================================================== ============ ============

The zone acknowledge, the saturation flags and their synchronisers, and
the AHB response flip-flops fit inside those sums. The old minimum of 8
cycles lay below both sums of ``rst_ch_n``. The handshake sweep with the
old 8-cycle channel reset, from one seed for each start phase of
``clk_fab`` (1,176 at 850 MHz, 1,000 at 1.0 GHz), missed no reset, because
a simulation without delays never shows an uncertain capture; the
corrected minimum stands on the derivation (run reset-sweep-01).

3 Bench and cases
=================

The changes to the bench and cases are listed below. No run, check or case
was removed or loosened, and the run list of the sign-off configurations
is unchanged.

* The package holds ``reset_minimum``, generated by
  ``scripts/reset_lengths.py`` from the specification's table, and the
  four-state reset check holds the same function. ``make ci`` fails when
  either differs from the table.
* Every minimum-length reset of the bench takes its length from that
  function (``bring_up``, the sweep's trials, the channel reset under a
  hold, the fabric bursts; the bursts that move the ERROR cadence use one
  cycle more). A period without a figure fails the run.
* Every channel reset made by the bench's reset task is judged from the
  fabric side: from fabric edge 4 after the internal assert to edge 2
  after the release a ``STATUS`` read must show bit 3 and a zone command
  must get ERROR, and some read around it must show bit 3 unless a fabric
  reset refuses the reads.
* A background poller reads ``STATUS`` at every fabric edge around the
  judged resets, and a probe puts a transfer at the first fabric edge
  after a given time (``ahb_master.sv`` keeps the time of each fabric
  edge).
* ``channel_reset`` run: three more minimum resets in traffic over a
  scrambled set, with a ``STATUS`` read and then a zone command at the
  first fabric edge after ``rst_ch_n`` rises, and both resets together,
  each followed by zero beats at the usual latency.
* ``fabric_reset`` run: the minimum-length bursts alone must reach every
  edge from two before to four after the first capture, at the fall and at
  the rise.
* ``reset_sweep`` run: ``STATUS`` polled in every fabric cycle, every
  channel reset judged, a zone command at the first fabric edge after each
  trial's starting reset, ``+channel_reset_cycles`` for record runs, and a
  summary line.
* The patch (its bench part): E4, a zone request left open across a
  minimum channel reset and applied again with saturating taps; E5, with
  both flags set, a minimum fabric reset with the request open and one
  during the copy. Both run in the extremes run and judge every
  ``STATUS`` read against the reference model. The patch was carried onto
  the corrected bench by a three-way merge, and its own ``STATUS`` poller
  gave way to the base bench's. No case data changed.

The bad inputs on which the new checks were seen to fail are in run
reset-sweep-01, section 4, and, for the flag cases, a copy whose fabric
reset keeps the request (E5 fails on ``request`` with ``busy`` clear, and
on flags read 00 against the model's 11) and a copy whose channel reset
keeps the flags (fails at every read). No bad input was found that fails
E4 alone.

4 ECO cell sizes
================

The ECO stage now gives each added logic cell the smallest size of its
function and threshold voltage and lets repair enlarge it where slew, load
or fanout need it, with every start cell and net held. Repair enlarged
none, and the setup and hold repair on extracted wires resized nothing.
The cells whose final size differs from the patched netlist, from the
stage's report, are given in the following table.

======= ==================================== ==================== ==================
Grade   Cells                                Patched netlist      ECO level
======= ==================================== ==================== ==================
850 MHz ``eco1_43980``, ``eco1_46854``       BUFx24_ASAP7_75t_L   BUFx2_ASAP7_75t_L
850 MHz ``eco1_43750``, ``eco1_43752``       BUFx3_ASAP7_75t_L    BUFx2_ASAP7_75t_L
850 MHz ``eco1_43749``, ``eco1_62606``       INVx2_ASAP7_75t_L    INVx1_ASAP7_75t_L
850 MHz ``eco1_62605``                       AO32x2_ASAP7_75t_L   AO32x1_ASAP7_75t_L
1.0 GHz ``eco1_44697``                       INVx11_ASAP7_75t_SL  INVx1_ASAP7_75t_SL
1.0 GHz ``eco1_65345``                       INVx2_ASAP7_75t_SL   INVx1_ASAP7_75t_SL
======= ==================================== ==================== ==================

That is 7 of 106 new cells at 850 MHz and 2 of 103 at 1.0 GHz. The ECO
levels' figures before (run release-1.2) and after (this run) are given
in the following table.

======================================= ================== ================== ================== ==================
Figure                                  ``tdmr_eco1``      ``tdmr_eco1``      ``tdmr_1ghz_eco1`` ``tdmr_1ghz_eco1``
                                        release-1.2        release-1.2.1      release-1.2        release-1.2.1
======================================= ================== ================== ================== ==================
setup slack, SS, ``func``               +57.3 ps           +57.3 ps           +20.9 ps           +20.9 ps
hold slack, FF, both modes              +9.6 ps            +9.6 ps            +11.6 ps           +11.6 ps
new cells sized                         0                  7                  0                  2
cells added / removed / moved / resized 107 / 5 / 0 / 0    107 / 5 / 0 / 0    106 / 5 / 0 / 0    106 / 5 / 0 / 0
nets rerouted (goal)                    211 (318)          212 (318)          219 (309)          226 (309)
hold buffers added                      1                  1                  3                  3
cell area                               6,006.67 um2       6,005.87 um2       6,226.10 um2       6,225.94 um2
power at TT, workload                   43.274 mW          43.275 mW          51.369 mW          51.371 mW
IR drop, VDD / VSS                      2.31 / 2.44%       2.31 / 2.44%       2.73 / 2.89%       2.73 / 2.89%
held-power ratio, TT / SS               5.20 / 9.31%       5.20 / 9.31%       4.44 / 9.12%       4.44 / 9.11%
SLVT share                              0%                 0%                 8.80%              8.80%
wire length                             235,358 um         235,362 um         235,037 um         235,038 um
======================================= ================== ================== ================== ==================

The setup and hold paths that bind are start paths at both grades, so
timing does not move. The power moves by about as much as the released
block's (0.001 and 0.002 mW), as the workload run's longer reset would
give, and the sizing took 0.80 and 0.16 um2 off the cell area. The sized cells moved the ECO
levels' Liberty arcs by at most 0.3 ps at 850 MHz and 1.1 ps at 1.0 GHz
against those of release 1.2 (``scripts/liberty_diff.py``).

5 Released levels
=================

The released levels' figures equal those of run release-1.2 (setup +57.4
and +20.9 ps, hold +9.8 and +11.6 ps, IR 2.44% and 2.89% on ``VSS``), but
for the workload power above. Their 16 hand-off views equal those of run
release-1.2 byte for byte, and the SHA-256 of every view of the four
levels is given in the following table. The ECO levels' GDS, Liberty,
netlist and SPEF differ from release 1.2 by the sized cells and the nets
rerouted around them. Their SDC equal those of release 1.2, and their LEF
equals its grade's released LEF.

============================================ ================================================================
View                                         SHA-256
============================================ ================================================================
``build/handoff/tdmr.gds``                   2b72f5e292ea975ab91e484e6b644ae10e49542cb0b6fe02fa2c3830bec18c9b
``build/handoff/tdmr.lef``                   d45593ca56bc8b4e07a8b0e09b7717bb8bb1fe5f915848e9dfdd8b18137a9b71
``build/handoff/tdmr_ss.lib``                29f59306e9cd20b16b45c0bcaf6891fa91d7967650a3827e5661dba01e3b3b80
``build/handoff/tdmr_ff.lib``                b4226d3c5065aa22d4927b4f6e9e768bb55bca0961608815f8aa557d72e022b9
``build/handoff/tdmr.v``                     f4fedece731e5c2164fdd8111373d09e6dca0a5d18f71ac01edf33d0c631ee79
``build/handoff/tdmr.spef``                  504f61457fa962de742945ec069087fa76950640afe1b5c16805270bedba38f0
``build/handoff/tdmr_func.sdc``              9d8ec96aaf91ca21f5550a8ab78ff50d17b3c54dbd511ff2f49bfd99b97993b8
``build/handoff/tdmr_shift.sdc``             073d6bd1fa6afb3b2be65e8900e980c5f9083a5b419cb650f051be5169ce7a6a
``build/1ghz/handoff/tdmr.gds``              d52123f92a543de5a5b2934052e5f8ddd2f58ec1c1320444409e6ce563b1a3c9
``build/1ghz/handoff/tdmr.lef``              d9ecfe7c07aba4cfaf8b5d3a872a79ec120fa4c7f9ec32212c3261778c9fc36f
``build/1ghz/handoff/tdmr_ss.lib``           2cfd75a4bab42ce4af21c539642d51952ee22c2974fe44d96b32c6e6e5665067
``build/1ghz/handoff/tdmr_ff.lib``           b4c92e6f5f9fca43d64203af41b3f83d6435b4bd480f1c12d92a9d9cd2a1000c
``build/1ghz/handoff/tdmr.v``                1ca871f10283e3f887e22992408f67b85e2a31a6ff0c7ae0c371a58d8a38027e
``build/1ghz/handoff/tdmr.spef``             4fbc586cf7846571bae9acc760cc1ae7b3261a6efb0d7590fec2414935215f76
``build/1ghz/handoff/tdmr_func.sdc``         19deb869a6d2029468cbd878496c26d9e62c133bb23009614c0e1adf211a7ec6
``build/1ghz/handoff/tdmr_shift.sdc``        324afddff8af8f3450159453e4f8ddc2a491d00a17868430d768bf95d7e89d9a
``build/eco1/handoff/tdmr.gds``              d5d794ccce787af5ffbfb1356e539b9b8d392ef79fe5b3a5533aee0b6d6b43a8
``build/eco1/handoff/tdmr.lef``              d45593ca56bc8b4e07a8b0e09b7717bb8bb1fe5f915848e9dfdd8b18137a9b71
``build/eco1/handoff/tdmr_ss.lib``           4ed207b8f5a2819a86a79b0ad023254ffd3204b66d6b2fb40cd32a263e0b75d0
``build/eco1/handoff/tdmr_ff.lib``           abe0f4b047a17dc1082fbace5d94889f422fa48dcb7ddd66d11e436c2c1e0aee
``build/eco1/handoff/tdmr.v``                834b55ba0d4883e755776fcf2e948d93d3a9a6d8895991945d8d32fc1e7b5cec
``build/eco1/handoff/tdmr.spef``             9b1e0da328cdde5c8e4219369b4405e446f74c04edeecbb62c26f8cbe0a4e945
``build/eco1/handoff/tdmr_func.sdc``         1cdb56223a16acad140a648af56eae1d396c1eef68f1003dbf79c423cd725be5
``build/eco1/handoff/tdmr_shift.sdc``        21f5ed5cf3037aa98e1f7ee78d5848b1337ee0e6f66729c3ec3110f727196745
``build/1ghz/eco1/handoff/tdmr.gds``         064c2e598c2c2752f86b1307c193a963b1ce5dd27416cab72620339911d91762
``build/1ghz/eco1/handoff/tdmr.lef``         d9ecfe7c07aba4cfaf8b5d3a872a79ec120fa4c7f9ec32212c3261778c9fc36f
``build/1ghz/eco1/handoff/tdmr_ss.lib``      4e6ea5f20337dd77e8717765f06c3d87fc0b9798a452ea350086aee050f23544
``build/1ghz/eco1/handoff/tdmr_ff.lib``      1312436dda5fc37bd95c0c044b506207c0c863527d5bc53f4fff28340a059e70
``build/1ghz/eco1/handoff/tdmr.v``           1be4bc7ee6799b0ca05ce168b5c54776df47be21afde50132c6003fe8f0c0631
``build/1ghz/eco1/handoff/tdmr.spef``        ad12b6a938f72e4764ec08e8c1977b5191f5d4dd46bb078edcd53689fa6ca2aa
``build/1ghz/eco1/handoff/tdmr_func.sdc``    76911adcdd6b7fa2d8a76a7d3c0be272d92a76600786117cb0d12e097f03cfed
``build/1ghz/eco1/handoff/tdmr_shift.sdc``   2b31dd1f34f138adb325e32526362f23d6a8139925b09864b8468d8ac7df0db8
============================================ ================================================================

After the run, ``make eco1-check-views-damage`` (and ``GRADE=1ghz``) in
the same checkout damaged copies of the sized ECO views one at a time, as
in run eco1-02, and each grade ended ``DAMAGE PASS: 9 of 9 damaged copies
failed their check``.

6 DRC draws
===========

The eight further DRC draws (seeds 1 to 8) on the released 1.0 GHz
layout, which no run had drawn, passed with no judged marker (run
drc-1ghz-01). They were made on the views of run release-1.2, which this
run reproduced byte for byte.

7 Not checked
=============

- DRC ran on 36 of the die's 154 windows in each run, and the memories
  are black boxes in DRC and LVS. The ECO layouts of this run were not
  drawn again with further seeds.
- The ``rtl`` check rests 914 (850 MHz) and 918 (1.0 GHz) of 17,721
  compare points on random cycles at the released levels, and 909 and 920
  of 17,739 at the ECO levels.
- The review table's items that stay not covered: reconvergence of the
  flags with the other ``STATUS`` bits (E3), a three-stage synchroniser
  (B3), and timed phase sweeps (E7). The reset minimums rest on the
  derivation, since a simulation without delays cannot show an uncertain
  capture.
