.. ===========================================================================
.. release-1.2.rst : release run of tdmr 1.2 at 6249152, four levels
.. ===========================================================================

============================================
release-1.2: release run of 1.2, four levels
============================================

1 Run
=====

Release 1.2 adds the equalizer saturation flags to both grades as an ECO
on each released layout. The four levels were built from a clean checkout
of commit 6249152 into an empty build folder with ``make release
SIGNOFF_FLAGS=--record``. That runs ``make signoff``, which applies the
patch to a copy of the frozen sources and then runs the two grades side by
side: each grade's released level from synthesis to the hand-off views,
the sign-off command with ``--record`` (7 cores) and the project's own
checks, then its ECO level (the start check against run release-1.1, the
ECO stage, views, sign-off and own checks). The release bars then ran on
the same builds, each grade's two levels after each other and the grades
side by side. The run took 143 min 16 s on the machine's 15 cores, while
further DRC draws (run eco1-02) shared the machine. The parts, from the
times of their outputs to within a minute, are given in the following
table.

================================================== ====== ====== ============
Part                                               From   To     Time
================================================== ====== ====== ============
``make eco1-src``, the patched copy                23:33  23:33  under 1 min
850 MHz block, ``signoff-grade``                   23:33  00:12  39 min
1.0 GHz grade, ``signoff-grade``                   23:33  00:13  40 min
850 MHz ECO level, ``signoff-eco``                 00:12  00:45  33 min
1.0 GHz ECO level, ``signoff-eco``                 00:13  00:51  38 min
release bars, ``tdmr`` then ``tdmr_eco1``          00:51  01:56  65 min
release bars, ``tdmr_1ghz`` then                   00:51  01:52  61 min
``tdmr_1ghz_eco1``
================================================== ====== ====== ============

The verdict lines, in the order in which the runs ended, were:

::

   SIGNOFF PASS tdmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr_1ghz_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdmr_1ghz_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tdmr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first four runs wrote the record of each level to ``runs/signoff.csv``,
where the ECO levels' rows are new and the released levels' rows are
unchanged, and the release runs compared against it. At the ECO levels
``frozen`` (ports, pins, pin order, outline and placement of the rebuilt
released layout, with the five removed cells excepted) and the goals on
cells added, removed and nets rerouted apply. The checks of the 850 MHz
ECO level's first run, from its report, were as follows (the times
overlap, since the checks run side by side).

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 127 s
   PASS  bench        15 of 15 items passed, 1046 s
   PASS  coverage     3 of 3 items passed, 438 s
   PASS  mutants      2 of 2 items passed, 1303 s
   PASS  gatesim      22 of 22 items passed, 1176 s
   PASS  size         2 of 2 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 383 s
   PASS  rtl          7 of 7 items passed, 1389 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  crossings    8 of 8 items passed, 333 s
   PASS  frozen       6 of 6 items passed, 284 s
   PASS  placement    4 of 4 items passed, 270 s
   PASS  macros       15 of 15 items passed, 1043 s
   PASS  grid         7 of 7 items passed, 372 s
   PASS  routing      6 of 6 items passed, 960 s
   N/A   antenna
   PASS  power        4 of 4 items passed, 1022 s
   PASS  ir           2 of 2 items passed, 1232 s
   PASS  drc          3 of 3 items passed, 1263 s
   PASS  lvs          7 of 7 items passed, 458 s
   PASS  corners      11 of 11 items passed, 279 s
   PASS  parasitics   3 of 3 items passed, 276 s
   PASS  slack        36 of 36 items passed, 283 s
   PASS  clocks       16 of 16 items passed, 762 s
   PASS  electrical   13 of 13 items passed, 278 s
   PASS  sdc          21 of 21 items passed, 763 s
   PASS  constrained  19 of 19 items passed, 762 s
   PASS  exceptions   3 of 3 items passed, 762 s
   N/A   rebuilt
   N/A   levels
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults
   N/A   record

The project's own checks passed for each level: ``SCAN-SHIFT PASS: 16
chains shifted``, ``XCHECK PASS`` on the RTL (the patched copy for the ECO
levels) and on the level's netlist, the target check (``targets: 11
passed, 0 failed`` at 850 MHz and its ECO level, ``targets: 10 passed, 0
failed`` with the utilization as a figure at 1.0 GHz and its ECO level)
and ``VIEWS PASS``. Each ECO level's view check includes ``VIEWS lef
reference: PASS 179 pins and the outline as in`` its grade's released
LEF, and ``make eco1-start`` found the 16 released views equal to the
SHA-256 of run release-1.1 (``START PASS 8 of 8 views`` for each grade)
before the ECO ran.

2 Figures
=========

The figures of the four levels are given in the following table, from the
sign-off reports and the target checks of this run. The worst hold path of
the 850 MHz ECO level is a start path, ``u_ahb.holding[27]`` to the scan
input of ``holding[26]``, whose clock leaf gained the four synchroniser
sinks (run eco1-01); that of the released block is ``afe_sample1[2]`` to
its port register. The hold buffers that the ECO added come from its
stage's log: at 850 MHz one on the scan input of a new synchroniser's
first stage, at 1.0 GHz two on the scan inputs of the new first stages and
one on the scan input of the start flip-flop that the chain now reaches
from a new flag flip-flop. The IR figures rest on the memory power of the
platform views plus the locked estimates, as in release 1.1.

========================== ================== ================== ================== ==================
Figure                     ``tdmr``           ``tdmr_eco1``      ``tdmr_1ghz``      ``tdmr_1ghz_eco1``
========================== ================== ================== ================== ==================
setup slack, SS, ``func``  +57.4 ps           +57.3 ps           +20.9 ps           +20.9 ps
hold slack, FF, both modes +9.8 ps            +9.6 ps            +11.6 ps           +11.6 ps
port registers from the    17.0 ps            17.0 ps            38.1 ps            38.1 ps
mean

cells after synthesis (ECO 38,549             38,510             39,926             39,744
levels: the patched RTL)

cells after layout         41,971             42,073             43,946             44,047
cells added / removed /    -                  107 / 5 / 0 / 0    -                  106 / 5 / 0 / 0
moved / resized                               (goals 159, 40)                       (goals 155, 42)

nets rerouted              -                  211 (goal 318)     -                  219 (goal 309)
hold buffers (added by the 675                676 (1)            1,607              1,610 (3)
ECO)

power at TT, workload      43.26 mW           43.27 mW           51.35 mW           51.37 mW
IR drop, VDD / VSS         2.31 / 2.44%       2.31 / 2.44%       2.73 / 2.89%       2.73 / 2.89%
held-power ratio, TT / SS  5.16 / 9.27%       5.20 / 9.31%       4.41 / 9.08%       4.44 / 9.12%
SLVT share                 0%                 0%                 8.82%              8.80%
utilization at the         53.12%             53.12%             54.09%             54.09%
floorplan

loop latency; throughput   17 cycles; 1.7007  17 cycles; 1.7007  17 cycles; 2.0000  17 cycles; 2.0000
                           Gb/s               Gb/s               Gb/s               Gb/s

wire length                234,069 um         235,358 um         234,128 um         235,037 um
coverage of lines and      100%, 100%; 30/30, 100%, 100%; 30/30, 100%, 100%; 30/30, 100%, 100%; 30/30,
branches; mutants          20/20              20/20              20/20              20/20
========================== ================== ================== ================== ==================

3 Hand-off views
================

The SHA-256 of each view of the four levels is given in the following
table. The released levels' views equal those of run release-1.1, byte for
byte. The ECO levels' LEF equals its grade's released LEF, since the ECO
keeps the pins, the outline and the routing blockages. The ECO views of
the run equal those of the ECO runs made before it in the working
checkout, on which run eco1-02 drew its DRC windows and damaged its copies.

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
``build/eco1/handoff/tdmr.gds``              33d9f57d839481a89da235cc66262ee44b8dd23a8270b960e07083331a345f8c
``build/eco1/handoff/tdmr.lef``              d45593ca56bc8b4e07a8b0e09b7717bb8bb1fe5f915848e9dfdd8b18137a9b71
``build/eco1/handoff/tdmr_ss.lib``           aa272c498761184e0ce3d6fb7189b6991261ef1af62d4c25ad2efa15fd8e33cf
``build/eco1/handoff/tdmr_ff.lib``           57a356963c1ea1359c966500a287e214ebff18909c7b02877ad287f48b4c6143
``build/eco1/handoff/tdmr.v``                35236bc9df73df0323244d561ee2a71658080ff3930c31b2b40472a847ac3013
``build/eco1/handoff/tdmr.spef``             32e8e648879228dded0bf42d20a363d62e3b9fdf8adf3cbda953e0d8e9e664c7
``build/eco1/handoff/tdmr_func.sdc``         1cdb56223a16acad140a648af56eae1d396c1eef68f1003dbf79c423cd725be5
``build/eco1/handoff/tdmr_shift.sdc``        21f5ed5cf3037aa98e1f7ee78d5848b1337ee0e6f66729c3ec3110f727196745
``build/1ghz/eco1/handoff/tdmr.gds``         20637b70cd12daf706375f67f7819659875495b4127236871b17b051b7e5e85d
``build/1ghz/eco1/handoff/tdmr.lef``         d9ecfe7c07aba4cfaf8b5d3a872a79ec120fa4c7f9ec32212c3261778c9fc36f
``build/1ghz/eco1/handoff/tdmr_ss.lib``      5c7c402a69f3860a172e38e84a2af68ab8d3841071085164bca99e078a2af863
``build/1ghz/eco1/handoff/tdmr_ff.lib``      2bfb43f46244c8c6e2fc7f078be7810ca56f71468dd32ee22e9b7ea99e0f33c5
``build/1ghz/eco1/handoff/tdmr.v``           9b7daa6ff19116c002fb86e342dcbb698b96dd286c567ca9f4941d69897164c0
``build/1ghz/eco1/handoff/tdmr.spef``        891c149649dcf42fefebfcd252b9b3a00ba11244de87ed07fcfd0313f298e216
``build/1ghz/eco1/handoff/tdmr_func.sdc``    76911adcdd6b7fa2d8a76a7d3c0be272d92a76600786117cb0d12e097f03cfed
``build/1ghz/eco1/handoff/tdmr_shift.sdc``   2b31dd1f34f138adb325e32526362f23d6a8139925b09864b8468d8ac7df0db8
============================================ ================================================================

4 Not checked
=============

- DRC ran on 36 of the die's 154 windows in each run; the eight further
  draws on each ECO layout are in run eco1-02. The memories are black
  boxes in DRC and LVS.
- The ``rtl`` check rests 914 (850 MHz) and 918 (1.0 GHz) of 17,721
  compare points on random cycles, at the released levels and at the ECO
  levels alike.
- The checks that the review table (doc/design_review.rst, section 3)
  lists as not covered stay so: reconvergence of the flags with the other
  ``STATUS`` bits, a three-stage synchroniser, timed phase sweeps, and two
  reset cases.
