.. ===========================================================================
.. ci-01.rst : CI of release 1.3 in three lanes, with step times
.. ===========================================================================

=====================================================
ci-01: CI of release 1.3 in three lanes, step times
=====================================================

1 Run
=====

``make ci`` now also runs the early sign-off run on the 1.0 GHz grade,
after that grade's own flow through placement (``make place GRADE=1ghz``,
then ``make early GRADE=1ghz``), and checks the two second ECO levels
``tdmr_eco2`` and ``tdmr_1ghz_eco2`` as the first ECO levels are checked:
the bench with ``--only lock,design,bench``, then ``--early`` on the
synthesized netlist that their configurations name, which is the first
ECO level's (``make ci-eco2``). Every sign-off run writes to a folder of
its own, and the new ones are ``build/1ghz/signoff/early`` and
``signoff/ci`` and ``signoff/early`` under ``build/eco2`` and
``build/1ghz/eco2``.

The patched copy in ``build/eco1/src`` is made first, once for each
grade, because each grade's stamp can renew it and the copy is removed
before it is made again. Three lanes then run side by side under
``make -j 3 -k --output-sync=recurse``, and each prints its log when it
ends. The lanes are listed below.

* ``ci-sources``: the bench, coverage and mutants of the 850 MHz block, on
  7 cores.
* ``ci-850``: the model and cases, the 850 MHz flow through placement with
  its layout and equivalence checks, its early run, the patched model and
  cases, and both ECO levels of the grade, with sign-off runs on 4 cores.
* ``ci-1ghz``: the bench of the 1.0 GHz grade, its flow through placement,
  its early run and both ECO levels of the grade, on 4 cores.

The synthesis and layout stages keep their own thread counts (4 and 8), so
the lanes' sum of 15 is exceeded only during those short stages. Each lane
runs all of its steps and fails if any of them fails. When the patched copy
cannot be made, the lanes skip the ECO steps and fail. Each step is run by
``scripts/ci_step.sh``, which prints its start and end, adds a line to
``build/ci-steps.txt`` and, at the end of ``make ci``, writes the table of
times to ``build/ci-times.txt`` and prints it.

The CI was emulated on a fresh clone of commit 1620647 with the
uncommitted changes copied over it: the CI targets of the ``Makefile``,
``scripts/ci_step.sh``, ``signoff/tdmr_eco2.toml`` and
``signoff/tdmr_1ghz_eco2.toml``. ``build`` was a plain empty folder and
``HOME`` was empty, and the run used the command
``nice -n 10 env -i PATH=$PATH HOME=... sh .ci/run`` with no other variable
(the ``Makefile`` sets ``FLOW_HOME``). The run passed in 12 min 20 s.

2 Step times
============

The times of the steps, as ``make ci`` printed them, are given in the
following table. The times of release-1.2.1's emulation (24 min 50 s in
all, each step after the last, ``-j 4`` for every sign-off run) are taken
from the modification times of its build folder's logs and reports, to
about a second. The step ``bench-850`` includes coverage and mutants, and
the ``eco1`` steps include the synthesis of the patched RTL. For a step
with two sign-off runs, the verdict gives the checks passed in each.

=============== ======== ======== ======= ============== ====================
Step            Start    End      Time    Release-1.2.1  Verdict
=============== ======== ======== ======= ============== ====================
reset-lengths   07:27:26 07:27:27 0:01    0:38 with      pass
                                          ``model``
eco1-src        07:27:27 07:27:27 0:00    in eco1-model  pass
eco1-src-1ghz   07:27:27 07:27:27 0:00    in eco1-1ghz   pass
model           07:27:27 07:27:41 0:14    (above)        pass
bench-1ghz      07:27:27 07:28:28 1:01    0:45           PARTIAL, 2 passed
bench-850       07:27:27 07:30:58 3:31    12:50          PARTIAL, 4 passed
flow-850        07:27:41 07:29:41 2:00    1:31           pass                
flow-1ghz       07:28:28 07:29:22 0:54    not run        pass
early-1ghz      07:29:22 07:33:11 3:49    not run        PARTIAL, 4 passed
early-850       07:29:41 07:33:26 3:45    3:11           PARTIAL, 4 passed
eco1-1ghz       07:33:11 07:36:31 3:20    3:17           PARTIAL, 2 and 3
eco1-model      07:33:26 07:33:34 0:08    0:11           pass
eco1-850        07:33:34 07:36:45 3:11    2:25           PARTIAL, 2 and 3
eco2-1ghz       07:36:31 07:39:46 3:15    not run        PARTIAL, 2 and 3
eco2-850        07:36:45 07:39:41 2:56    not run        PARTIAL, 2 and 3
total           07:27:26 07:39:46 12:20   24:50          pass
=============== ======== ======== ======= ============== ====================

The mutants check took 209 s on 7 cores against 770 s on 4 in
release-1.2.1, whose emulation ran beside the release run. The
``ci-1ghz`` lane, which ended last, now sets the total, and the sources
lane was idle for its last 9 minutes. The early run of the 1.0 GHz grade
passed on its placement as the 850 MHz one did::

   PASS  placement    2 of 2 items passed, 12 s
   PASS  constrained  19 of 19 items passed, 227 s
   PASS  exceptions   3 of 3 items passed, 227 s
   PASS  sdc          21 of 21 items passed, 227 s
   SIGNOFF PARTIAL tdmr_1ghz (not signed off): 4 passed; not applicable: lock; ...

3 Machine load
==============

The machine was shared during the run with other work: two layout runs of
about 1.2 cores each through most of the run, and shorter single-core
scripts. The
1-minute load average, sampled every 30 s, peaked at 16.7 at 07:30, while
all three lanes ran, and averaged 9.8, so the times may be inflated.

4 Failure
=========

A failing step was seen to fail its lane without stopping it. With one
line added to a committed case file in the clone,
``make ci-850 CI_ECO=no`` failed the model step (``tests/cases differ from
a fresh generation``), still ran the flow and the early run, which passed,
reported the ECO steps as not run, and exited with 2. The case file was
then restored.

5 Open
======

The failure of a whole ``make ci`` was not run, only that of one lane.
The second ECO levels' CI runs judge the same bench and synthesized netlist
as the first ECO levels' runs, so they repeat their results and do not
touch the recovery layout.
