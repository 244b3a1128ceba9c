.. ===========================================================================
.. signoff-03.rst : sign-off again with the stricter memory models
.. ===========================================================================

==================================================
signoff-03: whole sign-off with inverting models
==================================================

1 Run
=====

The memory models changed at commit 9b8f63a (verification-02), which the bench,
gate-level, coverage, mutant and power checks simulate. The RTL, the
constraints and the flow did not change, so the layout of signoff-02 was
kept, and ``signoff run signoff/tdmr.toml -j 8`` was run on it at 9b8f63a,
followed by the scan shift, reset and target scripts on the final netlist.
The sign-off run took 15 minutes 44 seconds.

2 Result
========

The verdict line was::

  SIGNOFF PASS tdmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that applies passed, the record check included, whose figures
lie within 2% of ``runs/signoff.csv``. The own scripts gave::

  SCAN-SHIFT PASS: 16 chains shifted in build/final/tdmr.v
  XCHECK PASS: every output known after reset in build/final/tdmr.v
  TARGET held_power_ratio 0.0488 <=0.15 PASS
  targets: 9 passed, 0 failed

The held-power ratio moved from 0.0487 to 0.0488, because the inverting
memory outputs toggle in the model while the memories are idle. Slack,
IR drop and the layout figures equal those of signoff-02.

3 Clean rebuild
===============

A clean clone of commit ce2160d then ran ``make signoff`` from an empty
build folder in 16 minutes 46 seconds (run signoff-04). It ended with exit
code 0 and these lines::

  SIGNOFF PASS tdmr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SCAN-SHIFT PASS: 16 chains shifted in build/final/tdmr.v
  XCHECK PASS: every output known after reset in build/final/tdmr.v
  targets: 9 passed, 0 failed
