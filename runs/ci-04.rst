.. ===========================================================================
.. ci-04.rst : CI emulation on the idle host after release-1.5
.. ===========================================================================

=============================================
ci-04: CI with revision B1's steps, idle host
=============================================

1 Run
=====

The emulation ran in a fresh clone of commit b03e895 with an empty HOME
(``env -i PATH=$PATH HOME=... sh .ci/run``), on the idle host right after
release run release-1.5 ended, and passed (no step failed, no make error)
in 12 min 44 s. The steps of revision B1 (``b1-src``, ``bench-b1``,
``levels-b1``, ``mutants-b1`` and ``early-b1``) took 4 min 26 s together
and end the sources' lane, which ends last. The early run of revision
B1 printed ``SIGNOFF PARTIAL tdmr_b1 (not signed off): 4 passed``, as an
early run does, and the step passed.

2 Step times
============

The times of the steps, as ``make ci`` printed them, are given in the
following block.

::

   step             start     end       elapsed  result
   reset-lengths    07:29:10  07:29:11     0:01  pass
   eco1-src         07:29:11  07:29:11     0:00  pass
   eco1-src-1ghz    07:29:11  07:29:11     0:00  pass
   model            07:29:11  07:29:19     0:08  pass
   bench-1ghz       07:29:11  07:29:58     0:47  pass
   bench-850        07:29:11  07:32:28     3:17  pass
   flow-850         07:29:19  07:31:03     1:44  pass
   flow-1ghz        07:29:58  07:31:07     1:09  pass
   early-850        07:31:03  07:34:55     3:52  pass
   early-1ghz       07:31:07  07:35:07     4:00  pass
   flow-b           07:32:28  07:34:06     1:38  pass
   early-b          07:34:06  07:37:28     3:22  pass
   eco1-model       07:34:55  07:35:09     0:14  pass
   eco1-1ghz        07:35:07  07:38:30     3:23  pass
   eco1-850         07:35:09  07:38:12     3:03  pass
   b1-src           07:37:28  07:37:29     0:01  pass
   bench-b1         07:37:29  07:38:46     1:17  pass
   eco2-850         07:38:12  07:41:06     2:54  pass
   eco2-1ghz        07:38:30  07:41:29     2:59  pass
   levels-b1        07:38:46  07:39:02     0:16  pass
   mutants-b1       07:39:02  07:40:20     1:18  pass
   early-b1         07:40:20  07:41:54     1:34  pass
   total            07:29:10  07:41:54    12:44

3 Against earlier runs
======================

The totals of the CI runs are given in the following table.

============ =============================== ==========
Run          Host                            Total
============ =============================== ==========
ci-04        idle, with revision B1's steps  12:44
ci-03        release run beside, nice 19     49:21
ci-02        release run beside              15:23
============ =============================== ==========

The CI service's own run of commit b03e895 reported 782 s (13 min 02 s).
A failing step of the B1 lane was not provoked in this run.
