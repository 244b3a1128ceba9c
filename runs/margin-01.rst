.. ===========================================================================
.. margin-01.rst : synthesis trials for setup margin at the fixed outline
.. ===========================================================================

=====================================================
margin-01: more time for the worst paths in synthesis
=====================================================

1 Run
=====

The worst setup path of release 1.0 (+57.4 ps at SS, run signoff-05) runs
through ten one-size full adders in a branch metric, and an equalizer path
lies 0.4 ps behind it. Synthesis has no setting that picks the form of an
adder: it builds faster carry networks where a path has less time. So the
trials below give the worst paths more time in synthesis, one way each,
and lay each netlist out with the flow unchanged:

- B: the higher synthesis effort;
- A: every path built for 92% of the period (the synthesis aim);
- C: a setup margin of 94 ps, the 8% of A, on the paths into the
  branch-metric and equalizer result registers alone
  (``u_datapath.u_branch_metric.*metric_register*`` and
  ``u_datapath.u_equalizer*.kept*``);
- D: the same registers with a margin of 45 ps;
- E: every path built for 96% of the period.

The settings of the synthesis script for each trial are given in
``tools/README.rst``.

Each trial ran in a clone of its own with ``make final`` on 8 threads, one
after the other, and ``make check-floorplan``. Trial E then ran the whole
``make signoff`` in its clone. The control is the release netlist through
the same flow (commit f3009e8). A and C first ran with the outline sized
from the netlist, which gave them dies of 14,808 and 14,784 um2, over the
goal of 14,315 um2; the outline was then fixed in the flow (commit
58981c2), and all figures below are at the release outline of 133.596 x
106.920 um. E is rebuilt from committed files with ``make synth
SYNTH_AIM=0.96`` (commit 17f3555); A with ``SYNTH_AIM=0.92``. C and D
used copies of the synthesis script with the margin line added.

2 Result
========

The flow's own timing (SS, ``func``, the flow's extraction) is given in the
following table. The flow reads the final setup slack about 7 ps under the
sign-off command: 50.0 against 57.4 ps for the control, 78.6 against 85.8
ps for E.

=============================== ========= ========= ========= ========= =========
Figure                          control   A (0.92)  C (94 ps) D (45 ps) E (0.96)
=============================== ========= ========= ========= ========= =========
cells after synthesis           38,554    40,505    39,667    39,269    39,854
area after synthesis, um2       7,002.0   7,195.9   7,156.3   7,071.6   7,114.6
utilization at the floorplan    53.12%    54.50%    54.22%    53.62%    53.92%
floorplan check (53 +/- 1%)     pass      fail      fail      pass      pass
setup, detailed placement, ps   +52.9     +115.5    +104.9    +61.3     +93.4
setup, after the clock tree, ps +44.4     +90.0     +73.0     +41.6     +75.4
setup, final, ps                +50.0     +96.0     +82.6     +47.1     +78.6
hold, final, ps                 +12.1     +12.1     +12.1     +12.1     +12.0
cells after layout              41,976    44,533    42,948    42,605    42,849
hold buffers in the final DEF   675       1,772     788       1,114     870
=============================== ========= ========= ========= ========= =========

B built the same netlist as the control, byte for byte: synthesis rated its
high-effort build 0.8% worse and kept the medium one, and the
layout of that netlist gave the release DEF again (sha256 270d35fb...).

The worst final path of each trial, by the flow's timing:

- control: branch metric, quadrant 0 ``y1[0]`` to branch 33 metric bit 9,
  +50.0 ps; equalizer 1 ``product[242]`` to ``kept[13]``, +50.1 ps;
- A: branch metric, quadrant 0 ``y0[0]`` to branch 4 bit 9, +96.0 ps;
- C: coefficients 0 ``gain_integral[3]`` to timing loop 0 ``integral[10]``,
  +82.6 ps, then a branch metric at +88.9 ps;
- D: coefficients 1 ``gain_cross[1]`` to timing loop 1 ``integral[11]``,
  +47.1 ps, then equalizer 1 (+50.9), ACS to exchange (+51.6), survivor
  memory 1 to traceback (+54.7) and a branch metric (+55.5);
- E: branch metric, quadrant 2 ``y1[0]`` to branch 25 bit 9, +78.6 ps.

Trial E at sign-off, in its clone with an empty build folder: every check
passed but ``record``, which failed because its figures moved away from
``runs/signoff.csv`` (setup 0.0858 ns against 0.0574, synthesized cells
39,849 against 38,549, wire 228,270 um against 234,070); ``lock`` had no
locked copy to compare in the clone. The project's scan-shift, reset,
target and view checks passed. Its figures against release 1.0:

=============================== ============= =============
Figure                          release-1.0   E (0.96)
=============================== ============= =============
setup, SS, func, ps             +57.4         +85.8
hold, FF, both modes, ps        +9.8          +10.3
synthesized cells               38,549        39,849
cell area, memories apart, um2  5,995.7       6,096.9
wire length, um                 234,070       228,270
power at TT, mW                 43.26         43.45
held-power ratio, TT (SS)       5.16% (9.27%) 4.42% (8.59%)
IR drop, worst rail             2.44%         2.44%
hold buffers                    675           870
utilization at the floorplan    53.12%        53.92%
=============================== ============= =============

The rtl check of E left 925 of 17,721 compare points, all branch-metric
registers, on random cycles, against 914 for the release netlist.

3 Diagnosis
===========

A path margin on the branch metrics and equalizers alone (D) gains nothing
after the clock tree: the paths of the timing loops, equalizer 1, the ACS
to the exchange and the survivor memories lie within a few picoseconds of
them, and the layout moves those by more than the margin buys (the timing
loop path reads +47.1 ps in D and +82.6 ps in C, with no margin on it in
either). A margin large enough to clear that wall (C) costs as much area as
a margin on every path. Only an aim on every path lifts all of them; at
0.92 (A) that costs 2.8% of the synthesized area and puts the utilization
at 54.50%, outside the floorplan target of 53 +/- 1% at the fixed outline,
and the hold repair took 1,772 buffers. At 0.96 (E) the area grows by 1.6%,
the utilization stays inside the target, and the sign-off setup slack rises
by 28.4 ps, with 2.5% less wire.

What limits the margin is the die: with the outline fixed by its goal, the
area that faster adders need comes out of the utilization target.

4 Decision
==========

E is not taken into release 1.0. The release's views are the ones handed
off and recorded (``runs/release-1.0.rst``); E changes the netlist and so
every view, and its hold repair took 870 buffers against the 675 of run
hold-01 (768 at the clock tree against 611), which the class-by-class
repair of that run would have to examine again. No target needs the
margin. E is the first step of a later release: ``make release
SYNTH_AIM=0.96`` rebuilds it, and its figures are to be recorded with
``--record`` there.

5 Faults of the flow found on the way
======================================

The trial netlists met three faults of the layout scripts that the release
netlist never met; the first two are fixed (commit f3009e8), and the
release netlist gives the same placed and final DEF with the fixes:

- A, outline sized from the netlist: the ECO stage stopped on a destroyed
  net, which the database reported as destroyed. The removal of
  unloaded buffers recorded the input net of a removed buffer and then
  destroyed that net with the buffer that drove it. With the fix, A's ECO
  stage ran and ended at +78.3 ps.
- C, fixed outline: the placement stage stopped with ``synchroniser stage
  u_input.u_reset_sync.first_stage$_DFF_P_ feeds no single flip-flop``.
  The repair of global placement had put an inverter between the stage's
  inverted output and the second stage's scan input, and the search for
  the second stage counted it as a load. With the fix, C ran to the end.
- C, outline sized from the netlist: detailed routing left 68 violations
  after its last round, and the router reported that the layout would not
  close. This was not
  examined further, since that outline misses the goal; at the fixed
  outline C routed with none.

6 Checks seen to fail
=====================

The guards of the fixed outline were run once on a damaged setting each, in
a clone:

- ``core_width`` set to 105.840 um: ``scripts/check_floorplan.py`` exited
  with 1 and printed ``CHECK FAIL settings outline: die 106.920 x 106.920
  um, 1.0000:1 (target 1.25)``.
- ``core_height`` set to 105.000 um: the floorplan stage stopped with ``core
  132.516 x 105.000 um is not a whole number of row groups and site
  pairs``.

The utilization check failed on its own on trials A and C, as the table
shows.
