.. ===========================================================================
.. early-01.rst : early sign-off of the placed design
.. ===========================================================================

===================================
early-01: constraints at placement
===================================

1 Run
=====

``signoff run signoff/tdmr.toml --early build/flow/placed.def`` was run on
the layout-01 placement with both modes. The project's ``design.json`` did
not exist yet, so the run used a configuration of its own in a scratch
folder, with the same modes, memories and scan entry as
``signoff/tdmr.toml`` and files pointing at ``build/flow``.

2 Result
========

Taps, constraint coverage and exceptions passed at once. The sdc check
failed on the port budgets of ports that the locked limits give no budget
in that mode::

  fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 11 more: no
  [[timing.port]] gives input_ns (the SDC has [0, 0.588] ns as written at SS)
  fail input_delay/shift: afe_sample0[0], afe_sample0[1], afe_sample0[2] and 13
  more: no [[timing.port]] gives input_ns (the SDC has [0, 0.765] ns as written at SS)

3 Fix
=====

The constraints keep every port timed in both modes. Three entries in the
configuration give the budgets that the locked limits leave open: the
functional ports in shift take the tightest functional budgets, and the
scan ports take half of their chain's clock period in both modes.

::

  [[timing.port]]
  name      = "*"
  modes     = ["shift"]
  input_ns  = [0.0, 0.53]
  output_ns = [0.0, 0.47]

  [[timing.port]]
  name      = "scan_in*"
  modes     = ["func", "shift"]
  input_pct = [0.0, 50.0]

  [[timing.port]]
  name       = "scan_out*"
  modes      = ["func", "shift"]
  output_pct = [0.0, 50.0]

4 Before and after
==================

The checks compare as follows.

============ ============== ==============
Check        without        with
============ ============== ==============
placement    pass (2 of 2)  pass (2 of 2)
constrained  pass (19)      pass (19)
exceptions   pass (3)       pass (3)
sdc          fail (17/21)   pass (21/21)
verdict      FAIL           PARTIAL
============ ============== ==============

5 Not checked
=============

An early run leaves out slack, clocks, parasitics and the crossing
structure. The reset ports are timed by their maximum delay alone, which
the run notes.
