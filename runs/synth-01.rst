.. ===========================================================================
.. synth-01.rst : first full-size synthesis and the crossing bounds
.. ===========================================================================

==========================================
synth-01, synth-02: first full synthesis
==========================================

1 Run
=====

The whole RTL (``SELF_TAPS`` = 8) was synthesized at the slow corner with
LVT logic and flip-flops, by ``make synth`` against
``constraints/func.sdc``. In synth-01 the constraints had clocks, ports and
derates but no crossing section yet. The synthesis messages of both runs are
quoted in ``tools/log_excerpts.rst``.

2 Result of synth-01
====================

Synthesis saw the staging register as a fabric launch into channel
registers. With 2.5 ns against 1.176 ns the closest edges are 148 ps apart,
so the expected-value logic missed by far. By its estimate of the layout
the channel clock was missed by 637 ps and the fabric clock by 400 ps, and
the latest path ran from ``u_zone.g_staging[4].staged[8]`` to
``u_datapath.u_expected0.g_expected[13].negative_register[0]``. Synthesis
then aims at what it can reach and builds the whole clock domain slower.
The fabric clock missed through the acknowledge and channel-reset
synchronisers, which were timed as plain paths from ``clk_ch``.

3 Fix
=====

The crossing section was written: the reset ports and the three
synchroniser first stages are bounded to one channel cycle with
``set_max_delay -ignore_clock_latency`` and have no hold check, and the
staging register is bounded to two channel periods into the coefficient and
expected-value registers, for the reason given in the constraints.

4 Before and after
==================

The two runs compare as follows. Worst slack is by ideal clocks and wires
by fan-out alone.

================== ============== ===========================
Figure             synth-01       synth-02
================== ============== ===========================
cells              37,732         36,647
registers          5,342          5,342
area (um2)         6,863.2        6,699.0
worst slack (ps)   -716.8         -92.2
layout estimate    missed by 637  missed by 1
latest path        staging to E   phase code to its port
================== ============== ===========================

The area includes the five memories (1,732.2 um2). The first full-size
synthesis therefore has 37,732 cells, and 36,647 once every crossing is
bounded. The worst paths of synth-02 by the synthesis timing are in the
branch-metric stage, from the registered copies of y to the metric
registers.

5 Not checked
=============

The planned size was 52,200 cells. The synthesized design is about 30%
smaller at eight self taps, which bears on the choice of ``SELF_TAPS``.
