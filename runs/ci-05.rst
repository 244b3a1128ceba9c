.. ===========================================================================
.. ci-05.rst : CI emulation with the AHB slave's mutant draw
.. ===========================================================================

==================================================
ci-05: CI with the AHB slave's draw, idle host
==================================================

1 Run
=====

The emulation ran in a fresh clone of commit f22afbd with an empty HOME
(``env -i PATH=$PATH HOME=... sh .ci/run``) on the idle host, and passed
(no step failed, no make error) in 14 min 20 s. The new step
``mutants-b1-ahb`` (run ahb-01) took 1 min 31 s and the bench of
revision B1, with the extended ``ahb`` run, 1 min 07 s. The sources' lane
ends last, at 14 min 20 s against 12 min 44 s in run ci-04.

2 Step times
============

The times of the steps, as ``make ci`` printed them, are given in the
following block.

::

   step             start     end       elapsed  result
   eco1-src         08:40:30  08:40:30     0:00  pass
   reset-lengths    08:40:30  08:40:30     0:00  pass
   eco1-src-1ghz    08:40:30  08:40:31     0:01  pass
   model            08:40:31  08:40:45     0:14  pass
   bench-1ghz       08:40:31  08:41:24     0:53  pass
   bench-850        08:40:31  08:43:27     2:56  pass
   flow-850         08:40:45  08:42:20     1:35  pass
   flow-1ghz        08:41:24  08:42:06     0:42  pass
   early-1ghz       08:42:06  08:45:56     3:50  pass
   early-850        08:42:20  08:46:19     3:59  pass
   flow-b           08:43:27  08:45:07     1:40  pass
   early-b          08:45:07  08:49:01     3:54  pass
   eco1-1ghz        08:45:56  08:49:33     3:37  pass
   eco1-model       08:46:19  08:46:33     0:14  pass
   eco1-850         08:46:33  08:49:55     3:22  pass
   b1-src           08:49:01  08:49:01     0:00  pass
   bench-b1         08:49:01  08:50:08     1:07  pass
   eco2-1ghz        08:49:33  08:53:04     3:31  pass
   eco2-850         08:49:55  08:53:15     3:20  pass
   levels-b1        08:50:08  08:50:22     0:14  pass
   mutants-b1       08:50:22  08:51:50     1:28  pass
   mutants-b1-ahb   08:51:50  08:53:21     1:31  pass
   early-b1         08:53:21  08:54:50     1:29  pass
   total            08:40:30  08:54:50    14:20
