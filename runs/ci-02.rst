.. ===========================================================================
.. ci-02.rst : CI of release 1.4, with revision B, step times
.. ===========================================================================

===============================================
ci-02: CI of release 1.4 with revision B
===============================================

1 Run
=====

``make ci`` now also builds revision B, ``tdmr_b``, with its spare cells,
in the sources lane after the bench: its flow through global placement
with the flow's checks (``make ci-flow``), the spare stage, placement and
the clock tree (``flow-b``), and the early sign-off run on the layout
with the tree (``early-b``). The spare flip-flops keep their clock pins
open until the tree stage (specification, section 14.5), so the early run
reads ``cts.def``: on the placed layout it failed ``constrained`` with 48
register clock pins without a clock, in an emulation of commit 90a50d6.

The emulation ran in a fresh clone of commit f6afc13 with an empty HOME
(``nice -n 10 env -i PATH=$PATH HOME=... sh .ci/run``), beside release
run release-1.4, which had the machine's 15 cores at a higher priority,
and passed (exit 0) in 15 min 23 s.

2 Step times
============

The times of the steps, as ``make ci`` printed them, are given in the
following block.

::

   step             start     end       elapsed  result
   eco1-src         17:56:05  17:56:05     0:00  pass
   eco1-src-1ghz    17:56:05  17:56:05     0:00  pass
   reset-lengths    17:56:05  17:56:05     0:00  pass
   model            17:56:05  17:56:18     0:13  pass
   bench-1ghz       17:56:05  17:57:08     1:03  pass
   bench-850        17:56:05  18:01:36     5:31  pass
   flow-850         17:56:18  17:59:19     3:01  pass
   flow-1ghz        17:57:08  17:58:37     1:29  pass
   early-1ghz       17:58:37  18:04:40     6:03  pass
   early-850        17:59:19  18:04:42     5:23  pass
   flow-b           18:01:36  18:04:19     2:43  pass
   early-b          18:04:19  18:08:25     4:06  pass
   eco1-1ghz        18:04:40  18:08:42     4:02  pass
   eco1-model       18:04:42  18:04:52     0:10  pass
   eco1-850         18:04:52  18:08:32     3:40  pass
   eco2-850         18:08:33  18:11:09     2:37  pass
   eco2-1ghz        18:08:42  18:11:28     2:46  pass
   total            17:56:05  18:11:28    15:23

The early run of revision B printed, on the layout with the tree::

   PASS  placement    2 of 2 items passed, 14 s
   PASS  exceptions   3 of 3 items passed, 242 s
   PASS  constrained  19 of 19 items passed, 242 s
   PASS  sdc          21 of 21 items passed, 242 s
   SIGNOFF PARTIAL tdmr_b (not signed off): 4 passed; not applicable: lock; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, rebuilt, levels, goals, faults, record

3 Open
======

The times are those of a loaded machine; on an idle one the emulation of
release 1.3 took 9 min 03 s without revision B. A failing step of the
new lane was seen once (the early run on the placed layout, above); the
failure of the whole ``make ci`` was not run.
