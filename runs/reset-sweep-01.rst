.. ===========================================================================
.. reset-sweep-01.rst : channel reset sweep at the old and the new length
.. ===========================================================================

=====================================================================
reset-sweep-01: the channel reset at 8 cycles and at the new minimum
=====================================================================

1 Run
=====

Release 1.2.1 raised the minimum low time of ``rst_ch_n`` from 8 ``clk_ch``
cycles to 9 at 850 MHz and 10 at 1.0 GHz (specification, section 2.2). The
handshake sweep of the bench (``+test=reset_sweep``) was run with every
channel reset of its trials at the old length (``make reset-sweep-old``,
``+channel_reset_cycles=8``) and at the new minimum (``make
reset-sweep-minimum``), at both periods. Each trial puts a channel reset,
a fabric reset or both at one offset of a zone handshake, and the sweep
covers every offset from the command to the idle handshake. ``STATUS`` is
read at every fabric edge around each channel reset, and a zone command
ends its address phase at the first fabric edge after each trial's
starting reset. A channel reset counts as missed when a read or command
between fabric edge 4 after the internal assert and edge 2 after the
release shows no reset, or when no read around it shows ``STATUS`` bit 3.
Resets that overlap a fabric reset, which refuses the reads, are judged by
the window alone and counted as hidden.

The fabric clock starts at 0.05 + ((seed x 977) mod 2400) / 1000 ns, so a
seed's start phase is its offset modulo the channel period, in steps of
1 ps. At 1.176 ns there are 1,176 phases, and a fabric edge advances
148 ps of channel phase each cycle, so one run passes 294 of them. At
1.0 ns there are 1,000 phases, and one run stays on two. The sweep took
one seed for each start phase, 1,176 and 1,000 seeds, so that every trial
met every phase. The bench was built once with the simulator and its
binary run once a seed, two at a time, from the bench of commit 659ede7.

2 Result
========

No channel reset was missed at either length. The counts from the
summary lines of ``scripts/reset_sweep.py`` are given in the following
table.

============= ====== ======= ============ ======== ====== ================== ====== =====
Period        Length Seeds   Channel      Observed Hidden Zone commands in   Missed Time
                             resets                       the ERROR window
============= ====== ======= ============ ======== ====== ================== ====== =====
1.176 ns      8      1,176   216,384      185,808  30,576 123,480 of 123,480 0      435 s
1.176 ns      9      1,176   216,384      185,808  30,576 123,480 of 123,480 0      448 s
1.0 ns        8      1,000   202,000      176,000  26,000 83,244 of 114,000  0      408 s
1.0 ns        10     1,000   202,000      176,000  26,000 114,000 of 114,000 0      433 s
============= ====== ======= ============ ======== ====== ================== ====== =====

At 1.0 GHz with 8 cycles, 27% of the zone commands at the first fabric
edge after the reset fall on crossing edge 3, where either answer is
allowed, so they are not judged. With 10 cycles all of them
fall inside the window where ERROR is required. That is the only trace of
the correction that the simulation shows.

3 Why the old length never fails here
=====================================

In a simulation without delays a flip-flop takes the level that its input
has at the edge. There is no setup or hold window and no metastability.
The bench changes ``rst_ch_n`` on a falling edge of ``clk_ch``, half a
period away from any capture, so the port synchroniser's uncertain first
capture never happens, and the internal reset lasts exactly the port's
number of cycles. The first fabric stage always captures the new level at
the first fabric edge after it. The fabric side therefore sees a reset as
soon as one fabric edge falls inside it, which needs only 2.5 ns, about
three channel cycles.

The derivation adds one uncertain capture at the port and one fabric
cycle that may miss the level. In silicon each can cost up to a cycle,
and in this simulation each costs nothing, so the missing 0.38 or 1.50
cycles of the old length cannot show. The corrected minimum stands on the
derivation.

4 The check on bad input
========================

The sweep's judgement was seen to fail on bad input:

* Channel resets of 2 cycles, 8 seeds at 1.176 ns: ``RESET-SWEEP FAIL``,
  102 of 1,472 channel resets missed and 8 runs failed. These runs also
  broke the acknowledge crossing (``STATUS`` showed the acknowledge with
  ``busy`` clear).
* Resets of 1 and 2 cycles at 1.0 ns: the runs stopped at ten failures
  with no summary line, which the script counts as a failure.
* A summary line damaged to ``misses:0``: ``unparsed line``, 0 summary
  lines where 1 was expected, exit 1.
* An RTL copy whose zone command rule ignores ``channel_reset``: every
  probe was answered OKAY (105 of 105 missed).

5 Open
======

A reset that overlaps a fabric reset is judged only by its window, not by
a read that shows it. The first sweep had 20 failed runs from a tie of
1 ps in placing the probe, not from missed resets. The bench now compares
times half a picosecond apart, and every sweep above was run after that
change. No timed simulation was run.
