.. ===========================================================================
.. release-1.3.rst : record of release 1.3, six levels signed off
.. ===========================================================================

==========================================================================
release-1.3: leakage recovery levels, six levels from a clean checkout
==========================================================================

1 Run
=====

One ``make release SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
59e9493 next to the lock, with an empty build folder, in 3 h 19 min 38 s.
At 10:38, while the first ECO levels were signed off and before any
recovery step had run, the clone was moved to commit 309d75d, which
changes only ``scripts/leakage.py`` (the tie cells of section 3) and
``tools/README.rst``; neither is the input of a stage that had run. The
release is therefore built from 309d75d, and its record and documents
are in the commit that adds this file. The run exited 0.

2 Verdicts
==========

The verdict lines of the six levels, with the record written, and of the
release bars on the same builds, are the following::

    SIGNOFF PASS tdmr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdmr_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdmr_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdmr_1ghz_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdmr_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdmr_1ghz_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tdmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tdmr_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tdmr_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tdmr_1ghz_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tdmr_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tdmr_1ghz_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks passed at every level: ``SCAN-SHIFT PASS: 16
chains shifted`` and ``XCHECK PASS`` on the RTL (the patched copy at the
ECO levels) and on each netlist, ``targets: 11 passed`` at 850 MHz and
``targets: 10 passed`` at 1.0 GHz for each of the three levels, ``VIEWS
PASS`` six times, ``START PASS 8 of 8 views`` against runs release-1.1
and release-1.2.1 before each ECO, ``GDSDIFF PASS 34,086 swaps (L->R
34,086)`` and ``GDSDIFF PASS 33,533 swaps (L->R 32,130, SL->L 626, SL->R
777)``, and the extraction check ``SPEF PASS`` at both recovery levels.
The 32 views of the four earlier levels equal those of run release-1.2.1
byte for byte.

3 Recovery
==========

The recovery's figures are given in the following table. Leakage is the
standard-cell leakage from Liberty (``make eco2-leakage``); the held-power
ratios are those of the targets reports.

===================================== ===================== =====================
Figure                                ``tdmr_eco2``         ``tdmr_1ghz_eco2``
===================================== ===================== =====================
cells moved LVT to RVT                34,086                32,130
cells moved SLVT to RVT / LVT         -                     777 / 626
cells resized (sign-off)              34,086                33,533
added, removed, moved, rerouted       0, 0, 0, 0 (goals 0)  0, 0, 0, 0 (goals 0)
setup slack, SS (goal)                +29.96 ps (+23.5)     +20.23 ps (+20.0)
start's setup slack                   +57.3 ps              +20.9 ps
hold slack, FF (goal)                 +12.59 ps (+9.6)      +11.64 ps (+11.6)
hold slack, SS / TT                   +35.55 / +19.95 ps    +32.24 / +19.82 ps
power, workload at TT (goal)          42.807 mW (43.274)    50.829 mW (51.370)
start's power                         43.275 mW             51.371 mW
leakage, SS, before / after           605.96 / 210.99 uW    885.61 / 430.27 uW
leakage, SS, after / before (target)  34.8% (50%)           48.6% (75%)
leakage, TT, before / after           62.16 / 19.66 uW      108.42 / 54.61 uW
held-power ratio TT, before / after   5.20% / 5.09%         4.44% / 4.26%
held-power ratio SS, before / after   9.31% / 6.73%         9.11% / 6.77%
SLVT share, before / after            0%                    8.80% / 5.62%
cells left below RVT                  7,951                 11,104
of which stopped by setup / hold      7,382 / 4             10,394 / 104
of which kept by rule / tie cells     301 / 264             342 / 264
IR drop, worst rail                   2.43%                 2.88%
===================================== ===================== =====================

Both leakage targets are met at the first recovery that passed sign-off.
The cells left below RVT by unit, with the slack that stopped them, are
given in the specification, section 12.5. The 264 tie cells of each level
are of the tie classes, which the stage does not try, so they stay LVT;
``scripts/leakage.py`` first failed on them in the working checkout and
was changed to count them (commit 309d75d). The guard's history is in
run eco2-01: its attempt 1 missed the 1.0 GHz setup goal (+15.8 ps), and
attempt 2, the stage of this release, passes it by 0.23 ps.

4 Views
=======

The LEF of each recovery level equals its ECO level's byte for byte. The
port arcs that moved are listed in the integration notes, section 13;
the largest is the setup of ``ahb_haddr`` at SS, +197.0 ps at 850 MHz.
The SHA-256 of the recovery levels' views are given in the following
table.

============================================ ================================================================
View                                         SHA-256
============================================ ================================================================
``build/eco2/handoff/tdmr.gds``              32af7dc972221ad889af63e77cd9dca07545726a64a181d5c43ad624e44d31df
``build/eco2/handoff/tdmr.lef``              d45593ca56bc8b4e07a8b0e09b7717bb8bb1fe5f915848e9dfdd8b18137a9b71
``build/eco2/handoff/tdmr_ss.lib``           a5b802f33f5f835de53c8325a61f4cea5c26e427579a748eb31cdf643be951ad
``build/eco2/handoff/tdmr_ff.lib``           b2022709c07c70ebb3370b759d78f1493686b7b05c1e80284060fc58a7d43d80
``build/eco2/handoff/tdmr.v``                feab4fa90bd911972cde469083ce4554e8c6e25341f278d2e5874fb6345f22c6
``build/eco2/handoff/tdmr.spef``             a596ea95db891cbae97d1f8741820a33d165376cf04221ce9dbbb6d6e437c976
``build/eco2/handoff/tdmr_func.sdc``         a8c49481bd9184e4265fd0e830de6891bd5cd5837ae9720fbf209a12c07221e8
``build/eco2/handoff/tdmr_shift.sdc``        2065290dbae5bbd09e22107ec1f73851f86e3777451bdbb0bacc73e0142656bd
``build/1ghz/eco2/handoff/tdmr.gds``         c9ad91ebc3269f2549e07c44d71b19a4741a9a0e37475c6687fcfd5dcf1f6943
``build/1ghz/eco2/handoff/tdmr.lef``         d9ecfe7c07aba4cfaf8b5d3a872a79ec120fa4c7f9ec32212c3261778c9fc36f
``build/1ghz/eco2/handoff/tdmr_ss.lib``      205c42be18be024e49e3500ad6df7d73c8a1c85cc0ec34e56decd0c64f89c39d
``build/1ghz/eco2/handoff/tdmr_ff.lib``      51e0057d07b41747877a9c768f984bc367c7a6ec3f3481b6634fb1b2f68c43e2
``build/1ghz/eco2/handoff/tdmr.v``           9f8df7bc03b69f34e80696aa0ff66e5e0854b4acf5f67217f3d6907c117e9201
``build/1ghz/eco2/handoff/tdmr.spef``        226033f0cdefd51cd976d24f81fc3ab040f4250258bb2af4d3f9762ab5f634b9
``build/1ghz/eco2/handoff/tdmr_func.sdc``    d0ae4f7f3765d31f7a4d2dd4bf50a2a8be3fd9864399456e90c09c950c4189c5
``build/1ghz/eco2/handoff/tdmr_shift.sdc``   be96135fb8011c67cee3f5d426269cfdacc5e84d7408f83fb72e2da5e6cd3499
============================================ ================================================================

5 Damage runs and DRC draws
===========================

The working checkout at commit 59e9493 built the same recovery views, equal
to those above byte for byte, and on them ``make eco2-check-views-damage``
ended ``DAMAGE PASS: 9 of 9 damaged copies failed their check`` at each
grade. ``make eco2-drc-draws`` (seeds 1 to 8, two at a time at low
priority beside this run) passed every draw at both levels (``PASS  drc``,
one check passed, for each of the 16 draws). The command does not print
which windows a draw takes, so the whole die is still not known to be
covered, and the memories stay black boxes.

6 Not checked
=============

- The CI emulation of run ci-01 ran on the CI targets before the last
  change to ``ci-eco2`` (which now uses the recovery stage's variables).
  A second emulation from a fresh clone of the release record's commit
  (4d324d9, empty HOME, plain build folder, ``sh .ci/run``) passed in
  9 min 03 s with every step passing, on an otherwise idle machine.
- The tie cells are not tried by the recovery, and the pins of a moved
  flip-flop's neighbours are judged only through each scene's worst slack
  (review table, R6).
- The 1.0 GHz recovery level meets its setup goal by 0.23 ps.
