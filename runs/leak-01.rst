.. ===========================================================================
.. leak-01.rst : standard-cell leakage of the four release 1.2.1 levels
.. ===========================================================================

=================================================================
leak-01: standard-cell leakage of the release 1.2.1 layouts
=================================================================

1 Run
=====

``scripts/leakage.py`` sums the leakage of the standard cells of one routed
layout at TT (0.7 V, 25 C) and SS (0.63 V, 100 C), by threshold class and
by unit, and prints it beside the held-power ratios that the level's
targets report gives. The cells are the instances of the DEF COMPONENTS
section. The memories (``fakeregfile_*``, ``fakeram_*``) are left out. Taps
and fillers are counted apart, and the kit's Liberty has no view of them. A
second layout can be given with ``--before``, and every figure is then
printed for both with the ratio after/before.

The leakage of each cell comes from the kit's NLDM Liberty files of the
AO, INVBUF, OA, SEQ and SIMPLE families in the LVT, RVT and SLVT classes,
one file per family, class and corner. The SIMPLE RVT family has two FF
files of different dates, so the script takes the only file that matches
at TT and at SS and fails when more than one does. None of the 30 files
gives ``cell_leakage_power`` (each has ``default_cell_leakage_power : 0``),
so the script takes the ``leakage_power`` groups without a ``when``
condition, summed over VDD and VSS. In a check of 168 cells of four files
that value equals the mean of the cell's state values to within 5 ppm, so
it is the state-independent figure and not the state-dependent leakage
that the timer uses. The files all give ``leakage_power_unit : "1pW"``.
A logic cell without a figure fails the script.

The units are those that ``scripts/units_image.py`` assigns from the
instance dump of ``scripts/units_dump.tcl``. The script imports its
functions and fails unless the dump holds exactly the DEF's logic cells
and memories with the same masters. The hold buffers (names starting with
``hold``) are shown as part of the repair buffers.

The four levels of build ``/var/cache/rel121-build``, the clean build of
release 1.2.1 at commit ab7b9c8, were run two at a time from the checkout
at commit 1620647, each in about 45 s, most of it spent reading the
Liberty files. The 850 MHz block was run with the following command, and
the other levels with ``build/1ghz``, ``build/eco1`` and
``build/1ghz/eco1`` in place of ``build``::

    python3 scripts/leakage.py --def build/final/tdmr.def --units build/flow/units.txt \
        --targets build/targets/report.txt --table /var/cache/leak-work/final.tsv

2 Totals
========

The leakage of the standard cells of each level, its held-power ratios
from the targets report and the leakage as a share of the held power are
given in the following table.

================ ====== ===== ======== ======== ========= ========= ========== ==========
Level            Cells  SLVT  TT (uW)  SS (uW)  Held/act  Held/act  Leakage of Leakage of
                        share                   TT        SS        held, TT   held, SS
================ ====== ===== ======== ======== ========= ========= ========== ==========
850 MHz          41,971 0.00% 62.05    604.92   0.0516    0.0927    7.8%       49.8%
850 MHz ECO      42,073 0.00% 62.16    605.96   0.0520    0.0931    7.7%       49.6%
1.0 GHz          43,946 8.82% 108.30   884.50   0.0441    0.0908    12.7%      58.5%
1.0 GHz ECO      44,047 8.80% 108.42   885.61   0.0444    0.0911    12.6%      58.3%
================ ====== ===== ======== ======== ========= ========= ========== ==========

The cell counts by class equal those of the ``slvt_share`` lines of the
four targets reports. Each level also has 2,242 taps and 187,128 to
194,521 fillers, none of which has a view in the kit's Liberty, so none
adds leakage. Every level passes ``held_power_ratio`` (limit 0.15
at TT). Leakage is about half of the held power at SS and 8% to 13% of
it at TT. The ECO levels add 0.2% to the leakage of their grade.

As a check on the Liberty figure, the timer's standard-cell leakage of the
held window (Total less Macro in ``build/targets/power/SS.held.power.rpt``
and the same file of the other levels) is 625.0 uW at SS and 64.4 uW at
TT for the 850 MHz block, and 907.9 uW and 111.3 uW for the 1.0 GHz grade,
3% to 4% above the state-independent sums. In the active window the timer
gives 459.2 uW and 628.8 uW at SS, because the cells rest in other states.

3 Threshold classes
===================

The leakage by threshold class is given in the following table. The RVT
cells are the clock gates (``ICGx2``), one more on the ECO levels.

============ ===== ====== ====== ======== ========
Level        Class Cells  Share  TT (uW)  SS (uW)
============ ===== ====== ====== ======== ========
850 MHz      LVT   41,936 99.92% 62.041   604.740
850 MHz      RVT   35     0.08%  0.013    0.185
850 MHz ECO  LVT   42,037 99.91% 62.149   605.773
850 MHz ECO  RVT   36     0.09%  0.013    0.190
1.0 GHz      LVT   40,036 91.10% 61.432   598.940
1.0 GHz      RVT   35     0.08%  0.013    0.185
1.0 GHz      SLVT  3,875  8.82%  46.857   285.375
1.0 GHz ECO  LVT   40,134 91.12% 61.542   599.984
1.0 GHz ECO  RVT   36     0.08%  0.013    0.190
1.0 GHz ECO  SLVT  3,877  8.80%  46.868   285.436
============ ===== ====== ====== ======== ========

An inverter (``INVx1``) leaks 4.8 nW at SS as LVT, 0.71 nW as RVT and
30.7 nW as SLVT. In the 1.0 GHz grade the SLVT cells are 9% of the cells
and carry 32% of the leakage at SS and 43% at TT.

4 Units
=======

The ECO levels are the layouts that the leakage recovery starts from. The
units and groups with at least 3% of the leakage at SS in either grade
are given in the following table, largest first at 850 MHz, with the
850 MHz ECO level in the first three columns of figures and the 1.0 GHz
ECO level in the next four. The other units together carry 10.5% at
850 MHz and 7.2% at 1.0 GHz.

=============== ====== ======= ===== ====== ===== ======= ===== ========
Unit            Cells  SS (uW) Share Cells  SLVT  SS (uW) Share SS ratio
                                                                1.0/0.85
=============== ====== ======= ===== ====== ===== ======= ===== ========
branch_metric   11,699 159.93  26.4% 12,772 2,676 339.83  38.4% 2.12
acs             3,980  53.67   8.9%  3,979  193   66.23   7.5%  1.23
expected1       2,770  42.93   7.1%  2,744  0     42.16   4.8%  0.98
expected0       2,753  42.84   7.1%  2,757  0     42.25   4.8%  0.99
equalizer0      3,054  42.31   7.0%  3,107  115   47.09   5.3%  1.11
equalizer1      2,938  41.03   6.8%  2,957  67    44.16   5.0%  1.08
repair buffers  3,160  33.98   5.6%  3,684  219   71.44   8.1%  2.10
(of which hold) 676    10.80   1.8%  1,610  0     24.98   2.8%  2.31
traceback       2,463  33.14   5.5%  2,461  80    38.82   4.4%  1.17
timing_loop0    1,864  26.90   4.4%  1,907  164   37.19   4.2%  1.38
timing_loop1    1,816  26.38   4.4%  1,921  179   37.60   4.2%  1.43
clock tree      287    22.20   3.7%  328    0     25.37   2.9%  1.14
exchange        1,292  16.90   2.8%  1,429  179   29.47   3.3%  1.74
=============== ====== ======= ===== ====== ===== ======= ===== ========

The branch metric unit holds 69% of the SLVT cells of the 1.0 GHz grade
and leaks 2.1 times as much there as at 850 MHz. The releases without the
ECO differ from the ECO levels only in ``ahb`` (97 and 100 cells fewer),
``zone_memory`` (one cell) and the repair buffers (one and three cells).
The option ``--table`` writes the full table of every unit.

5 Room for the recovery
=======================

The room is the leakage that the same Liberty gives when every LVT and
SLVT logic cell takes the RVT master of the same name, an upper bound of
what a move to RVT can recover, because timing is not considered. No
such cell lacks an RVT master. The second figure keeps the threshold of
the cells that are to keep it, which are the clock-tree cells
(the ``clock tree`` group), the clock gates (``ICG*``) and the flip-flops
of the synchronisers. These are the ``first_stage`` and ``q`` registers of
the ``sync_2ff`` instances, named ``u_*_sync*`` in the netlist
(``u_reset_sync`` of ``u_input`` and ``u_ahb``, ``u_acknowledge_sync`` and
``u_channel_reset_sync`` of ``u_zone``, ``u_request_sync`` of
``u_zone_apply``, and on the ECO levels ``u_saturated_sync0`` and
``u_saturated_sync1`` of ``u_ahb``). The figures are given in the
following table, with the share of the present leakage at SS that is left.

============ ======= ======= ======= ======= ======= ======= ======= =======
Level        Now     Now     All RVT All RVT Left at Kept    Kept    Left at
             TT (uW) SS (uW) TT (uW) SS (uW) SS      TT (uW) SS (uW) SS
============ ======= ======= ======= ======= ======= ======= ======= =======
850 MHz      62.05   604.92  6.47    88.88   14.7%   8.57    108.06  17.9%
850 MHz ECO  62.16   605.96  6.48    89.04   14.7%   8.59    108.30  17.9%
1.0 GHz      108.30  884.50  6.88    94.60   10.7%   9.27    116.48  13.2%
1.0 GHz ECO  108.42  885.61  6.89    94.76   10.7%   9.30    116.72  13.2%
============ ======= ======= ======= ======= ======= ======= ======= =======

The kept cells are 332 on the 850 MHz block (287 clock-tree cells, 35
clock gates, 10 synchroniser flip-flops), 337 on its ECO level, 373 on the
1.0 GHz grade (328, 35, 10) and 378 on its ECO level. Keeping them costs
about 19 uW at SS at 850 MHz and 22 uW at 1.0 GHz.

6 The check on bad input
========================

The script was seen to fail with exit 1 and a ``LEAKAGE ERROR`` line on
each of the following inputs, made as copies outside the build:

* A Liberty folder whose INVBUF LVT SS file lost the two unconditioned
  ``leakage_power`` groups of ``INVx1_ASAP7_75t_L``: ``INVx1_ASAP7_75t_L
  (_43609_) has no leakage figure in the SS Liberty``.
* A folder with a second SIMPLE RVT TT file of another date: ``expected one
  SIMPLE RVT Liberty at TT, found 2``.
* A stray ``value 12.5`` statement in a leakage group of ``SDFHx1`` at TT:
  ``unparsed leakage_power line``.
* Targets reports without the ``NOTE held_power_ratio`` line, without the
  ``FIGURE held_power_ratio_ss`` line and without the SS part of the note:
  ``expected one NOTE held_power_ratio line, found 0`` and the like.
* The 1.0 GHz targets report given for the 850 MHz layout: ``measured
  build/1ghz/final/tdmr.def, not build/final/tdmr.def``.
* The ECO level's units dump given for the 850 MHz layout: ``differ in 112
  cells``.
* A DEF copy with one component line removed: ``COMPONENTS says 238739,
  found 238738``.
* A missing units dump and a missing Liberty folder.

A Liberty copy that states ``cell_leakage_power : 1000000`` for
``INVx1_ASAP7_75t_L`` at TT was taken in place of the groups, and raised
the TT total by 9,152 x 0.9995 uW as expected.

7 Open
======

The figures are state-independent sums from Liberty, which differ from
the timer's leakage of a window by a few percent and are not the power
that ``held_power_ratio`` measures. The room ignores timing, so the
recovery will reach less of it. The memories' leakage (644.5 uW in the
timer at both corners, from their typical view) is not counted and does
not change with the threshold of the standard cells.
