.. ===========================================================================
.. release-1.1.rst : release run of tdmr 1.1 at 9fbcd13, both grades
.. ===========================================================================

==============================================
release-1.1: release run of 1.1, both grades
==============================================

1 Run
=====

Release 1.1 adds the 1.0 GHz grade to the 850 MHz block of release 1.0.
Both were built from a clean checkout of commit 9fbcd13 into an empty build
folder with ``make release SIGNOFF_FLAGS=--record``, which runs ``make
signoff`` (for each grade every stage from synthesis to the hand-off
views, the sign-off command with ``--record`` and the project's own checks)
and then the sign-off command's release bars on the same builds. The run
took 67 min 31 s on the machine's 15 cores. The parts, taken from the
times of their reports to within a minute, are given in the following
table.

=================================== =============
Part                                Time
=================================== =============
850 MHz block, ``signoff-grade``    19 min
1.0 GHz grade, ``signoff-grade``    18 min
850 MHz block, ``--release``        15 min
1.0 GHz grade, ``--release``        15 min
=================================== =============

The four verdict lines were:

::

   SIGNOFF PASS tdmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tdmr_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first two runs wrote the record of each grade to ``runs/signoff.csv``,
where the grade's rows are new, and the release runs compared against it.
The check lines of the grade's first run were as follows.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  parasitics   3 of 3 items passed, 121 s
   PASS  electrical   13 of 13 items passed, 122 s
   PASS  slack        36 of 36 items passed, 124 s
   PASS  corners      11 of 11 items passed, 130 s
   PASS  crossings    7 of 7 items passed, 132 s
   PASS  lvs          7 of 7 items passed, 151 s
   PASS  macros       15 of 15 items passed, 245 s
   PASS  clocks       16 of 16 items passed, 331 s
   PASS  constrained  19 of 19 items passed, 331 s
   PASS  exceptions   3 of 3 items passed, 331 s
   PASS  sdc          21 of 21 items passed, 331 s
   PASS  routing      6 of 6 items passed, 356 s
   PASS  bench        15 of 15 items passed, 384 s
   PASS  power        4 of 4 items passed, 388 s
   PASS  coverage     3 of 3 items passed, 424 s
   PASS  gatesim      22 of 22 items passed, 436 s
   PASS  drc          3 of 3 items passed, 450 s
   PASS  mutants      2 of 2 items passed, 477 s
   PASS  ir           2 of 2 items passed, 479 s
   PASS  rtl          7 of 7 items passed, 745 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tdmr_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed for each grade: ``SCAN-SHIFT PASS: 16
chains shifted``, ``XCHECK PASS`` on the RTL and on the grade's netlist,
the target check (``targets: 11 passed, 0 failed`` for the 850 MHz block,
``targets: 10 passed, 0 failed`` and the utilization as a figure for the
grade) and ``VIEWS PASS``. The grade's view check includes ``VIEWS lef
reference: PASS 179 pins and the outline as in build/handoff/tdmr.lef``,
and both grades' models carry no timing group on the reset pins.

2 Figures
=========

The figures of both grades are given in the following table.

================================ =============================== ===============================
Figure                           850 MHz                         1.0 GHz
================================ =============================== ===============================
setup slack, SS, ``func``        +57.4 ps (clk_ch)               +20.9 ps (clk_ch)
worst setup path                 branch metric, quadrant 1 to    survivor memory 1 read data
                                 branch 3                        to the traceback
hold slack, FF, both modes       +9.8 ps                         +11.6 ps
clk_fab setup slack, SS          +752 ps                         +753 ps
port registers from the mean     17.0 ps (limit 58.8)            38.1 ps (limit 50)
loop latency                     17 cycles                       17 cycles
throughput                       1.7007 Gb/s                     2.0000 Gb/s
held-power ratio                 5.16% at TT, 9.27% at SS        4.41% at TT, 9.08% at SS
power at TT, workload            43.26 mW                        51.35 mW
memory power in that             32.31 mW                        37.95 mW
IR drop                          2.31% VDD, 2.44% VSS            2.73% VDD, 2.89% VSS
SLVT share                       0%                              8.82% (3,875 of 43,946)
utilization at the floorplan     53.12%                          54.09%
die                              133.596 x 106.920 um,           the same
                                 14,284 um2
cells                            38,549 after synthesis,         39,926 after synthesis,
                                 41,971 after layout             43,946 after layout
hold buffers                     675                             1,607
wire length                      234,069 um                      234,128 um
================================ =============================== ===============================

The 850 MHz figures equal those of release 1.0. The rtl check rests 918
of 17,721 compare points of the grade on random cycles (914 for the
850 MHz block), all in the branch-metric registers.

3 The grade's hold buffers and SLVT cells
=========================================

The grade's hold buffers are given by the class that they serve in the
following table (``make GRADE=1ghz hold-classes``; a buffer that serves
several classes counts in parts).

=========================== ======= ===========
Class                       1.0 GHz 850 MHz
=========================== ======= ===========
delay memory data           537.5   200.6
delay memory other          51.6    12.7
survivor memory data        422.6   66.0
survivor memory other       111.0   25.0
zone memory data            202.3   162.0
zone memory address         9.0
scan inputs                 72.0
D inputs, clk_ch            146.5
D inputs, clk_fab           54.7
total                       1,607   675
=========================== ======= ===========

Every hold buffer of the grade is LVT (1,171 BUFx2 and 436 BUFx4). Most of
the increase is on memory write data, whose 50 ps input hold at every
corner meets faster launch paths in the grade; the data launch registers
sit beside the memories that they write. The class split of the 850 MHz
column is the one of run hold-01, which does not part the scan and
register classes the same way, so only the memory rows compare.

The grade's SLVT cells are given by unit in the following table, as the
placement dump of the routed layout assigns cells to units
(``make GRADE=1ghz units-picture``, ``build/1ghz/flow/units.tsv``). Units
with no SLVT cell are left out.

=================== ====== ===== =====
Unit                Cells  SLVT  Share
=================== ====== ===== =====
branch metrics      12,772 2,676 21.0%
exchange            1,429  179   12.5%
timing loop 1       1,921  179   9.3%
timing loop 0       1,907  164   8.6%
repair buffers      3,681  219   5.9%
ACS                 3,979  193   4.9%
equalizer 0         3,107  115   3.7%
traceback           2,461  80    3.3%
equalizer 1         2,957  67    2.3%
deskew 0            550    2     0.4%
coefficients 1      322    1     0.3%
whole block         43,946 3,875 8.82%
=================== ====== ===== =====

4 The grade's IR drop
=====================

``scripts/ir_map.py`` maps the worst drop of each rail in 10 um bins from
the grade's sign-off voltages. The rows of the ``VSS`` map are given below
in tenths of a percent, north at the top, x from 0 to 130 um.

::

    100   0  1  2  2  2  2  2  0  1  2  2  2  2  2
     90   2  2  2  2  2  2  4  0  2  3  5  5 10 10
     80   2  2  2  2  3  3  3  3  3  4  4  6  6  0
     70   2  2  1  2  2  1  2  0  3  4  5  8 26  0
     60   2  1  1  2  2  1  1  2  3  3  4  8  8  0
     50   2  2  2  3  3  2  2  2  2  3  5  4  8  8
     40   2  2  2  3  2  2  3  6  5  3  4  6 10 11
     30   2  2  2  2  3  4  8  8  8  9  8 10 26  0
     20   3  1  2  2  2  3  5  6  9 10  0 10 11  0
     10   2  2  3  4  5  7 10 10 22 16 29 11 12 12
      0   2  3  4  5  7  8 12 13 18 19  0 14 13 11

The drop over 2% lies only in the bins of memory supply pins: the two
delay memories on the east edge (2.6%) and the survivor memories on the
south edge (2.2 to 2.9%). Only 3 of 233,646 ``VSS`` pins and 2 ``VDD``
pins are over 2.5%. The standard cells' pins read at most 1.02% on
``VDD`` and 1.93% on ``VSS``, the latter on the rails of the south rows
beside the survivor memories. The drop rests on 38.0 mW
of memory power: the sign-off power analysis takes 23.6 mW from the
internal-power tables of the platform's memory views at the workload's
activity and adds the grade's estimates (3.6, 3.0 and 1.2 mW, 14.4 mW in
all) to each instance. That is 2.6 times the estimates alone, so the
memory pins are judged with a margin. The map asks for no change of the
grid, because the drop over 2% stays at the memory pins, whose power is
counted twice over, and the grid is the 850 MHz block's.

5 Hand-off views
================

The SHA-256 of each view of both grades is given in the following table.

====================================== ================================================================
View                                   SHA-256
====================================== ================================================================
``build/handoff/tdmr.gds``             2b72f5e292ea975ab91e484e6b644ae10e49542cb0b6fe02fa2c3830bec18c9b
``build/handoff/tdmr.lef``             d45593ca56bc8b4e07a8b0e09b7717bb8bb1fe5f915848e9dfdd8b18137a9b71
``build/handoff/tdmr_ss.lib``          29f59306e9cd20b16b45c0bcaf6891fa91d7967650a3827e5661dba01e3b3b80
``build/handoff/tdmr_ff.lib``          b4226d3c5065aa22d4927b4f6e9e768bb55bca0961608815f8aa557d72e022b9
``build/handoff/tdmr.v``               f4fedece731e5c2164fdd8111373d09e6dca0a5d18f71ac01edf33d0c631ee79
``build/handoff/tdmr.spef``            504f61457fa962de742945ec069087fa76950640afe1b5c16805270bedba38f0
``build/handoff/tdmr_func.sdc``        9d8ec96aaf91ca21f5550a8ab78ff50d17b3c54dbd511ff2f49bfd99b97993b8
``build/handoff/tdmr_shift.sdc``       073d6bd1fa6afb3b2be65e8900e980c5f9083a5b419cb650f051be5169ce7a6a
``build/1ghz/handoff/tdmr.gds``        d52123f92a543de5a5b2934052e5f8ddd2f58ec1c1320444409e6ce563b1a3c9
``build/1ghz/handoff/tdmr.lef``        d9ecfe7c07aba4cfaf8b5d3a872a79ec120fa4c7f9ec32212c3261778c9fc36f
``build/1ghz/handoff/tdmr_ss.lib``     2cfd75a4bab42ce4af21c539642d51952ee22c2974fe44d96b32c6e6e5665067
``build/1ghz/handoff/tdmr_ff.lib``     b4c92e6f5f9fca43d64203af41b3f83d6435b4bd480f1c12d92a9d9cd2a1000c
``build/1ghz/handoff/tdmr.v``          1ca871f10283e3f887e22992408f67b85e2a31a6ff0c7ae0c371a58d8a38027e
``build/1ghz/handoff/tdmr.spef``       4fbc586cf7846571bae9acc760cc1ae7b3261a6efb0d7590fec2414935215f76
``build/1ghz/handoff/tdmr_func.sdc``   19deb869a6d2029468cbd878496c26d9e62c133bb23009614c0e1adf211a7ec6
``build/1ghz/handoff/tdmr_shift.sdc``  324afddff8af8f3450159453e4f8ddc2a491d00a17868430d768bf95d7e89d9a
====================================== ================================================================

Against release 1.0, the 850 MHz netlist, LEF, SPEF and SDC are byte for
byte the same. The GDS differs only by its write times (run signoff-06),
and the Liberty models by the timing groups of the reset pins, which
``scripts/liberty_resets.py`` removes. The grade's LEF has the 850 MHz
pins and outline and its own routing blockages, so its SHA-256 differs.

6 Not checked
=============

- DRC ran on 36 of the die's 154 windows in each grade's runs, and the
  memories are black boxes in DRC and LVS.
- The grade's held-power ratio and IR drop rest on the memory power
  described in section 4, which is an estimate.
- The ``make check-views-damage`` run was made on the 850 MHz views
  (9 of 9 damaged copies caught); it was not repeated on the grade's
  views.
