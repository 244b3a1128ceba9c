.. ===========================================================================
.. checks-01.rst : layout checks seen to fail on damaged inputs
.. ===========================================================================

=========================================
checks-01: checks against damaged inputs
=========================================

1 Run
=====

Both layout checks passed on layout-01 and were then run on copies of its
inputs, each damaged in one way, in a scratch folder of the build. A check
that only ever passes is not known to work.

2 Floorplan and scan targets
============================

The detailed placement DEF was copied with the east survivor memory turned
from N to FS by hand, and ``scripts/check_floorplan.py`` was run on it::

  sed 's/\(- u_survivor_memory.u_surv_ram1 fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* )\) N/\1 FS/' \
      build/flow/placed.def > placed_rotated.def
  openroad -python -exit scripts/check_floorplan.py build/flow/floorplan.def placed_rotated.def

It exited with 1 and printed::

  CHECK FAIL macro u_survivor_memory.u_surv_ram1 orientation: FS
  CHECK FAIL survivor u_survivor_memory.u_surv_ram1 place: south edge at 0.540, centre at 78% of the width, pins west
  CHECK FAIL floorplan and scan: 43 passed, 2 failed

3 Constraint, macro and supply checks
=====================================

``flow/checks.tcl`` was run on the global placement with three damaged
inputs. Each ended with exit code 1.

====================== ============================================================================
Damage                 Report
====================== ============================================================================
misspelled register    constraints name nothing: the timer finds no pin
                       ``u_zone.u_acknowledge_synch.first_stage*/D``
reset input delay gone one input port without an input delay, and one
                       unconstrained endpoint
macro and supply       ``orientation R90, not N or FN`` and
                       ``u_ahb.access_upper$_DFFE_PP_/VDD is not on VDD``
====================== ============================================================================

The misspelling was of ``u_acknowledge_sync`` in a copy of the constraints,
the deleted line was the input delay of ``rst_ch_n``, and the database copy
had the zone memory turned to R90 and three flip-flops taken off VDD.

4 Not checked
=============

A broken or mixed scan chain was not planted, since a DEF edit of a chain
is error-prone. A macro overlap and a channel under 14 um were not planted
in the real design; the channel rule did fail on its own during the flow's
bring-up (``layout-00.rst``).
