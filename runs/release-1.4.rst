.. ===========================================================================
.. release-1.4.rst : record of release 1.4, seven levels signed off
.. ===========================================================================

============================================================================
release-1.4: revision B with spare cells, seven levels from a clean checkout
============================================================================

1 Run
=====

One ``make release SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
90a50d6 next to the lock, with an empty build folder, from 17:31:37 to
21:18:58 (3 h 47 min 20 s), and exited 0. The run cuts the work into
steps (a level's layout or ECO stage, its sign-off run with the own
checks, and its release bars), which ran side by side, four at a time,
each sign-off run on four cores (``STEP_JOBS`` and ``STEP_CORES`` at
their defaults). It took longer than release 1.3's 3 h 20 min for six
levels, so the release time target of the release is missed; the
reasons follow. Beside it, on the working build, ran the CI emulation
(at a lower priority), trial-01 and the DRC draws and damage runs of
section 5, so the step times of section 6 are those of a loaded machine.
They are also longer than the work: the DRC draws were paused twice by a
stop signal sent to every KLayout process of the machine (18:59 to 19:19
and 19:58 to 20:29), which also held the DRC checks of the release's own
sign-off runs that were in flight, for up to 50 minutes of run time.
The held checks resumed and passed.

A first release run from commit 4ff4cbb was stopped after 33 minutes, before
any sign-off run had ended, when a probe of the working build found the
spare flip-flops' clock up to 123 ps early on the ungated leaves (design
review, section 5, S11); commit 90a50d6 hangs them on the leaf of their
nearest sink, and this run started afresh from it. The commits after
90a50d6 change only the CI targets of the ``Makefile``, ``runs/`` and the
documents.

2 Verdicts
==========

The verdict lines of the seven levels, with the record written, and of the
release bars on the same builds, are the following::

    SIGNOFF PASS tdmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdmr_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdmr_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdmr_1ghz_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdmr_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdmr_1ghz_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdmr_b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tdmr_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tdmr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tdmr_1ghz_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tdmr_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tdmr_1ghz_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tdmr_b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks passed at every level: ``SCAN-SHIFT PASS: 16
chains shifted`` and ``XCHECK PASS`` on the RTL (the patched copy at the
ECO levels and revision B) and on each netlist, ``targets: 11 passed`` at
the 850 MHz levels and revision B and ``targets: 10 passed`` at the 1.0
GHz levels, ``VIEWS PASS`` seven times (revision B's LEF with the 179 pins
and the outline of the 850 MHz block's), ``START PASS 8 of 8 views``
against runs release-1.1 and release-1.2.1 before each ECO, the recovery
levels' ``SPEF PASS`` and revision B's ``GDSDIFF PASS 34,805 swaps (L->R
34,805)``, and ``SPARES PASS 528 spare cells in 48 complete groups,
largest register distance 18.74 um of 20``. The 48 views of the six earlier levels equal
those of runs release-1.2.1 and release-1.3 byte for byte (SHA-256 of
every view compared with those records).

3 Revision B
============

Revision B's figures are given in the following table beside those of
``tdmr_eco2`` (run release-1.3). The goals of ``tdmr_b`` were written into
its configuration before its first sign-off run.

===================================== ===================== =====================
Figure                                ``tdmr_b``            ``tdmr_eco2``
===================================== ===================== =====================
setup slack, SS (goal)                +32.34 ps (+23.5)     +29.96 ps
hold slack, FF / SS / TT              +11.65 / +33.83 /     +12.59 / +35.55 /
                                      +19.11 ps             +19.95 ps
power, workload at TT (goal)          43.011 mW (43.274)    42.807 mW
clock power, workload at TT           1.776 mW              1.745 mW
leakage, SS / TT, all cells           216.85 / 20.18 uW     210.99 / 19.66 uW
leakage, SS / TT, without the spares  215.91 / 20.11 uW     \-
leakage without spares / tdmr_eco2    102.3% (at most 105%) \-
leakage, SS / TT, of the spares       0.944 / 0.068 uW      \-
held-power ratio, TT / SS             5.10% / 6.75%         5.09% / 6.73%
cells moved LVT to RVT                34,805                34,086
cells left below RVT (setup / hold)   8,153 (7,425 / 158)   7,951 (7,382 / 4)
IR drop, worst rail                   2.44%                 2.43%
utilization at the floorplan          53.07%                53.12%
cells after synthesis / layout        38,510 / 43,522       38,510 / 42,073
clock buffers                         292                   287
signal wire                           236,734 um            \-
===================================== ===================== =====================

The leakage is Liberty's state-independent figure at SS 100 C and TT
(``make leakage-b``). The 264 tie cells of the design and 128 memory
cells stay LVT as in ``tdmr_eco2``; the 158 cells that hold stops, 104 of
them in the traceback, are more than ``tdmr_eco2``'s 4.

The spare cells by kind (plan: 48 groups of 2 ``INVx2``, ``BUFx4``,
``NAND2x1``, ``NOR2x1``, ``XNOR2x1``, ``AOI21x1``, ``AOI22x1``,
``SDFHx1`` and 2 ``TIELOx1``, all RVT) and the groups and largest
register-to-spare distances by unit are given in the specification,
section 14.2, from this run's ``build/b/eco2/spares/spares.tsv``. The
largest distance of each kind is given in the following table (limit
20 um).

========= =============
Kind      Distance (um)
========= =============
``inv``   15.80
``buf``   16.09
``nand2`` 16.44
``nor2``  16.77
``xnor2`` 17.25
``aoi21`` 17.79
``aoi22`` 18.39
``dff``   18.74
========= =============

4 Views
=======

Revision B's LEF has the size and the 179 pins of the 850 MHz block's,
shape for shape. The port arcs against ``tdmr_eco2`` are listed in the
integration notes, section 14 (from the working build, whose views equal
this run's byte for byte). The SHA-256 of revision B's views are given in
the following table.

======================================= ================================================================
View                                    SHA-256
======================================= ================================================================
``build/b/eco2/handoff/tdmr.gds``       66e87182e34119873fe15a0fdd2abff102360f72029f8f820b446810849378f4
``build/b/eco2/handoff/tdmr.lef``       d45593ca56bc8b4e07a8b0e09b7717bb8bb1fe5f915848e9dfdd8b18137a9b71
``build/b/eco2/handoff/tdmr.spef``      bef026a1a7de8f83a758a806c2c8d10e882cad87642289ee07ccd37880801fa6
``build/b/eco2/handoff/tdmr.v``         ab13e406367e7d4d44f7e6fdbf4c712263a6dee9ac42d4e030fad18192b02f16
``build/b/eco2/handoff/tdmr_ff.lib``    d23ec6def49d0627621e96533c064d7e5b030a28c047b7365521106710946a67
``build/b/eco2/handoff/tdmr_func.sdc``  91a96090bb51c2d85f1ee9da383db9e6ed3bdb130c61ff36286c3167d545c162
``build/b/eco2/handoff/tdmr_shift.sdc`` 449fbfd01de8b36b76ec56a0edb507ac7cf6a3f3a42c514243c7989bf5fc54a4
``build/b/eco2/handoff/tdmr_ss.lib``    ba2fd94549dbd68dec7de99e51556051e355b2e1c60a17dd964841f8c2a22bab
======================================= ================================================================

The LEF equals that of the 850 MHz levels byte for byte (its SHA-256 is
that of ``build/eco2/handoff/tdmr.lef`` in run release-1.3).

5 Trial, damage runs and DRC draws
==================================

Run trial-01, attempt 4, made a metal-only change on the working build's
final layout, which equals this run's byte for byte (GDS, LEF, Liberty
and netlist compared): two spare inverters of ``spare_g15`` in series into
net ``_42668_``. The sign-off command printed ``PASS  frozen  7 of 7
items passed`` with ``base_layers``, ``logic`` and ``clock_tree`` kept,
``PASS  equiv  6 of 6``, ``PASS  lvs  7 of 7``, ``PASS  drc  3 of 3`` and
every timing check, ``SIGNOFF PARTIAL tdmr_b_trial (not signed off): 13
passed``; cells added, removed, resized and moved 0, nets rerouted 4. It
did not read the use of a spare as a change of the base layers, so no
'tool:' row stands.

On the working build, ``make check-views-damage-b`` ended ``DAMAGE PASS:
9 of 9 damaged copies failed their check``, ``make spares-check-damage``
ended ``SPARES SELF-TEST PASS: 2 of 2 damaged copies failed`` (one spare
removed, one input left floating), and ``make drc-draws REVISION=b``
ran eight further DRC draws (seeds 1 to 8, one at a time at low
priority beside this run): each ended ``PASS  drc  3 of 3 items
passed``. The command does not print which windows a draw takes, so the
whole die is still not known to be covered, and the memories stay black
boxes.

6 Step times
============

The steps of the run, as ``scripts/ci_step.sh`` recorded them, are given
in the following block. Revision B's sign-off step includes its own
checks (about 15 minutes of the 55).

::

   step             start     end       elapsed  result
   eco1-src         17:31:38  17:31:38     0:00  pass
   eco1-src-1ghz    17:31:38  17:31:38     0:00  pass
   layout-850       17:31:38  17:36:13     4:35  pass
   layout-1ghz      17:31:38  17:36:43     5:05  pass
   layout-b         17:31:38  18:09:45    38:07  pass
   signoff-tdmr     17:36:14  18:26:38    50:24  pass
   eco1-850         17:36:29  17:41:29     5:00  pass
   signoff-tdmr_1ghz 17:36:43  18:28:08    51:25  pass
   eco1-1ghz        17:41:29  17:48:45     7:16  pass
   signoff-tdmr_eco1 17:48:45  18:39:39    50:54  pass
   eco2-850         18:09:46  18:36:16    26:30  pass
   signoff-tdmr_1ghz_eco1 18:26:38  19:31:12    64:34  pass
   eco2-1ghz        18:28:08  18:58:18    30:10  pass
   signoff-tdmr_b   18:36:16  19:31:35    55:19  pass
   release-tdmr     18:39:39  19:22:33    42:54  pass
   release-tdmr_eco1 18:58:18  19:38:22    40:04  pass
   signoff-tdmr_eco2 19:22:33  20:37:43    75:10  pass
   release-tdmr_1ghz 19:31:12  20:30:41    59:29  pass
   release-tdmr_1ghz_eco1 19:31:35  20:36:58    65:23  pass
   signoff-tdmr_1ghz_eco2 19:38:22  20:38:47    60:25  pass
   release-tdmr_b   20:30:41  21:08:53    38:12  pass
   release-tdmr_eco2 20:37:43  21:18:01    40:18  pass
   release-tdmr_1ghz_eco2 20:38:47  21:18:58    40:11  pass
   total            17:31:38  21:18:58   227:20

The CI emulation ran in a fresh clone of commit f6afc13 with an empty
HOME (``sh .ci/run``), at a lower priority beside this run, and passed in
15 min 23 s; its step times are in ``runs/ci-02.rst``.

7 Not checked
=============

- DRC is the command's sample of windows; the eight further draws cover
  more of the die, and which windows they took is not printed.
- Two of the 48 spare flip-flops hang on a clock net that feeds clock
  gates (specification, section 14.5); not corrected in this release.
- The recovery's extraction compare does not hold at revision B (design
  review, S8); the GDS check stands in for it.
- The trial used one net with room; a spare on a tight path was not tried.
