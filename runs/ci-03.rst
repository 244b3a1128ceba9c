.. ===========================================================================
.. ci-03.rst : CI emulation with revision B1's steps, on a loaded host
.. ===========================================================================

====================================================
ci-03: CI with revision B1's steps, on a loaded host
====================================================

1 Run
=====

CI now applies the B1 patch and runs, in the lane of the sources, the B1
bench at RTL (``bench-b1``), its new runs on the function of every level
(``levels-b1``), the mutants of the settling window
(``signoff/tdmr_b1_mutants.toml``) and the early sign-off run on the
synthesized B1 sources (``early-b1``). The emulation ran in a fresh clone
of commit 9c79dfd with an empty HOME (``nice -n 19 env -i PATH=$PATH
HOME=... sh .ci/run``), at the lowest priority beside release run
release-1.5-attempt1, which held the machine's cores, and passed (exit 0)
in 49 min 21 s. The steps of revision B1 took 7 min 49 s together.

2 Step times
============

The times of the steps, as ``make ci`` printed them, are given in the
following block.

::

   step             start     end       elapsed  result
   eco1-src         23:33:51  23:33:51     0:00  pass
   reset-lengths    23:33:51  23:33:51     0:00  pass
   eco1-src-1ghz    23:33:51  23:33:52     0:01  pass
   model            23:33:52  23:34:06     0:14  pass
   bench-1ghz       23:33:52  23:35:45     1:53  pass
   bench-850        23:33:52  23:47:08    13:16  pass
   flow-850         23:34:06  23:42:06     8:00  pass
   flow-1ghz        23:35:45  23:40:42     4:57  pass
   early-1ghz       23:40:43  00:08:55    28:13  pass
   early-850        23:42:07  00:09:08    27:02  pass
   flow-b           23:47:08  00:08:51    21:43  pass
   early-b          00:08:51  00:15:23     6:32  pass
   eco1-1ghz        00:08:55  00:15:56     7:01  pass
   eco1-model       00:09:08  00:09:39     0:31  pass
   eco1-850         00:09:39  00:15:33     5:54  pass
   b1-src           00:15:23  00:15:24     0:01  pass
   bench-b1         00:15:24  00:17:55     2:31  pass
   eco2-850         00:15:33  00:21:09     5:36  pass
   eco2-1ghz        00:15:56  00:21:53     5:57  pass
   levels-b1        00:17:55  00:18:13     0:18  pass
   mutants-b1       00:18:13  00:20:41     2:28  pass
   early-b1         00:20:41  00:23:12     2:31  pass
   total            23:33:51  00:23:12    49:21

3 Open
======

The times are those of a host whose cores the release run held; run
ci-02 took 15 min 23 s beside release-1.4 at a higher priority, and an
idle host took 9 min 03 s before revision B. The new steps add about 8
minutes to the sources' lane on a loaded host, which then ends last;
whether CI stays near 20 minutes on an idle host was not measured in this
run. A failing step of the new lane was not provoked.
