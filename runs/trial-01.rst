.. ===========================================================================
.. trial-01.rst : spare inverter pair wired in by metal alone, revision B
.. ===========================================================================

======================================================================
trial-01: a metal-only change on the final layout of revision B
======================================================================

1 Run
=====

Revision B (``tdmr_b``) carries 48 groups of spare cells in its base
layers, so that a fix after the base layers are made can be done in metal
alone. This run tried such a fix on the level's final routed, filled and
recovered layout: the two INVx2 of one group were put in series into one
net that has ample slack, so that the function stays, and only the nets
whose pins changed were routed again. The result is a run, not a level,
and nothing of it is released.

The stage ``flow/trial.tcl`` reads a copy of
``build/b/eco2/final/tdmr.odb`` and writes ``tdmr.odb``, ``tdmr.def``,
``tdmr.v`` (without taps and fill) and ``tdmr.spef`` in
``build/b/trial/final``, and ``flow/gds.py`` streams the GDS there with
KLayout. The rules are in ``flow/trial.mk``, and the sign-off run has a
configuration and an output folder of its own. The commands were:

.. code-block:: text

   make -f Makefile -f flow/trial.mk REVISION=b trial
   signoff run signoff/tdmr_b_trial.toml --only frozen,equiv,timing -j 4 --out build/b/trial/signoff

The stage runs at four threads, and ``make REVISION=b trial-signoff`` runs
both lines; the sign-off runs of the last two attempts also judged
routing, DRC and LVS. The run was made on four builds of the level.
Attempt 1 ran on the first build, whose tie nets bore their tie cells'
names (section 4). Attempt 2 ran on a build with the tie nets renamed,
whose pins the placer had still moved and whose spare flip-flops were
sinks of the clock tree. Attempt 3 ran on a build with the 850 MHz
block's pins and the spare flip-flops on ungated leaves (commit 4ff4cbb),
and attempt 4 on the level as released (commit 90a50d6), with each spare
flip-flop on the leaf of its nearest sink. The figures below are those of
attempt 4, in the working build, whose final layout is the one that run
release-1.4 rebuilt. Attempts 3 and 4 chose the same net and differ only
by a few picoseconds.

2 Choice of the net
===================

The stage takes as candidates the signal nets with one driver and one to
three loads, where no pin is a port, a macro, a clock gate, a dont_touch
cell, or a clock or scan pin, and the driver is not in a clock network.
Every pin's cell must lie within 10 um (Manhattan, cell centres) of the
middle of a group's inverter pair. The driver pin must have at least 300 ps
of setup slack and 20 ps of hold slack over every scene, timed on the
level's own extraction. Of 5,200 such nets, the five nearest to a pair are
given in the following table.

=============== ========== =========== ======= ============= ============
Net             Group      Reach (um)  Loads   Setup (ps)    Hold (ps)
=============== ========== =========== ======= ============= ============
``_42668_``     spare_g15  0.54        1       615.9         45.0
``_26864_``     spare_g35  0.62        1       357.2         38.6
``_42602_``     spare_g06  0.62        1       633.1         43.9
``net5867``     spare_g11  0.68        1       441.7         111.6
``_25572_``     spare_g47  0.78        1       304.6         50.5
=============== ========== =========== ======= ============= ============

The nearest net, ``_42668_``, was taken. It is driven by ``_75441_/Y``
(AO32x1_ASAP7_75t_R) and read by ``u_traceback.reorder[58][2]$_DFFE_PP_/D``.
At 616 ps of setup slack at SS and 45 ps of hold slack at FF, the delay of
two inverters cannot fail either check, and added delay only raises its
hold slack.

3 Change and route
==================

The pair is ``spare_g15_inv_0`` and ``spare_g15_inv_1``
(INVx2_ASAP7_75t_R) of group ``spare_g15``, whose inputs were on the tie
net ``spare_g15_lo_0``. The stage cleared dont_touch on the two inverters
and the tie net, took both inputs off the tie net, and wired
``_75441_/Y`` through ``_42668_`` to ``spare_g15_inv_0``, the new net
``spare_g15_inverted``, ``spare_g15_inv_1`` and the new net
``spare_g15_restored`` to the flip-flop's ``D``. It set dont_touch again
after the route. Every other spare and tie cell kept its connections.

Between ``global_route -start_incremental`` and ``-end_incremental`` the
wires of the four touched nets were destroyed, and ``detailed_route`` then
routed them with 0 DRC markers in every iteration. ``check_antennas``
found no violation. The stage's log gave:

.. code-block:: text

   TRIAL nets routed again 4: _42668_, spare_g15_lo_0, spare_g15_inverted, spare_g15_restored
   TRIAL DRC markers 0 after the detailed route
   TRIAL cells added 0, removed 0, moved or changed 0
   TRIAL wires changed on 4 nets: _42668_, spare_g15_lo_0, spare_g15_inverted, spare_g15_restored

The router moved no neighbour here. The COMPONENTS (fill included),
SPECIALNETS, PINS and VIAS sections of the trial's DEF equal the start's
byte for byte, and its NETS section differs only in ``_42668_``,
``spare_g15_lo_0`` and the two new nets.

The layers on which the trial's GDS differs from the start's were read
with ``scripts/gds_layers_diff.py`` (the top cell's own shapes layer by
layer, and its instances by cell and placement): 9 via instances of the
start and 15 of the trial differ, ``VIA12`` and ``VIA23`` cells, and the
top's own shapes differ on M2 (11 removed, 12 added) and M3 (4 removed,
6 added). The
masks that the change touches are therefore M1, V1, M2, V2 and M3 (M1 only
as the enclosure of the new ``VIA12`` cuts); every base layer, and M4 to
M7 with their vias, stay.

The timing of the stage, on the start's extraction and on its own after
the route, is given in the following table. The worst slacks of every
scene did not move.

=========================================== ============ ============
Figure                                      Start        Trial
=========================================== ============ ============
path through the net, setup, func at SS     615.95 ps    589.04 ps
path through the net, hold, func at FF      44.98 ps     53.54 ps
path through the net, hold, func at SS      108.68 ps    125.51 ps
worst setup, func at SS                     25.53 ps     25.53 ps
worst hold, func at FF                      12.09 ps     12.09 ps
slew, load and fanout limits over           0            0
=========================================== ============ ============

4 Sign-off
==========

Attempt 1 ran on the first build of the level, in which
``flow/spares.tcl`` named each tie net as its tie cell. DEF keeps
components and nets apart, but Verilog gives instances and nets of a
module one name space, so the netlist that sign-off writes from the DEF
could not be read, from the start layout nor from the trial's. The command
printed:

.. code-block:: text

   ERROR equiv        0 of 1 items passed, 37 s
           error run: yosys exited with 1: /var/cache/rel14-dev/b/trial/signoff/layout/final.v:190233: ERROR: Cannot add cell `\spare_g00_tie_0' because a signal with the same name was already created at /var/cache/rel14-dev/b/trial/signoff/layout/final.v:48121.7-48121.22!; see /var/cache/rel14-dev/b/trial/signoff/netlist/final.log
   ERROR frozen       0 of 1 items passed, 87 s
           error run: yosys exited with 1: /var/cache/rel14-dev/b/trial/signoff/frozen/start.v:380436: ERROR: Cannot add cell `\spare_g00_tie_0' because a signal with the same name was already created at /var/cache/rel14-dev/b/trial/signoff/frozen/start.v:48121.7-48121.22!; see /var/cache/rel14-dev/b/trial/signoff/netlist/start.log
   FAIL  parasitics   0 of 3 items passed, 369 s
           fail SS: 96 of 48270 loaded nets have no or partial parasitics (unrouted or open?): spare_g00_tie_0, spare_g00_tie_1, spare_g01_tie_0, spare_g01_tie_1, spare_g02_tie_0 and 91 more
   SIGNOFF FAIL tdmr_b_trial (not signed off): 7 passed; failed: equiv, frozen, parasitics; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

The fault lay in the level's names, neither in the trial stage nor in the
command, and the level's own hand-off netlist carried the same clash. The
spare stage now names the tie nets ``spare_gNN_lo_T``. Attempt 2, on the
second build, passed frozen (7 of 7), equiv (6 of 6) and the timing
group, and attempt 3 passed the 13 checks below as attempt 4 did. Attempt
4 ran on the level as released, with ``--only
frozen,equiv,timing,routing,drc,lvs``. The command (signoff 1.6d)
printed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 237 s
   PASS  lvs          7 of 7 items passed, 313 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_128x64, fakeregfile_64x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 400 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  electrical   13 of 13 items passed, 588 s
   PASS  parasitics   3 of 3 items passed, 590 s
   PASS  slack        36 of 36 items passed, 592 s
   PASS  corners      11 of 11 items passed, 592 s
   PASS  routing      6 of 6 items passed, 816 s
   PASS  constrained  19 of 19 items passed, 890 s
   PASS  clocks       16 of 16 items passed, 890 s
   PASS  exceptions   3 of 3 items passed, 890 s
   PASS  sdc          21 of 21 items passed, 891 s
   PASS  drc          3 of 3 items passed, 1310 s
           note: the deck ran on 36 of the die's 154 windows; --seed draws others
           note: 16858 markers lie in 12 rules that stock blocks break too, and are not judged
   figures: wire_length_um=2.3673e+05 period_ns=1.176 setup_slack_ns=0.032344 hold_slack_ns=0.011646 timed_endpoints=23682 exceptions=9 excepted_endpoints=6404 max_delays_ns=3.528
   SIGNOFF PARTIAL tdmr_b_trial (not signed off): 13 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, rebuilt, levels, goals, faults, record

The frozen check, which keeps ``base_layers``, ``logic``, ``ports``,
``pins``, ``pin_order``, ``outline`` and ``clock_tree``, read every kept
kind with no change, so the use of a spare was not taken for a change of
the base layers, and no ``except`` was needed. Its figures in
``report.json`` are given in the following table.

================ =======
Figure           Value
================ =======
cells_added      0
cells_removed    0
cells_resized    0
cells_moved      0
nets_rerouted    4
================ =======

The verdict is PARTIAL, as every run with ``--only`` is, so the trial is
not signed off.

5 Not checked
=============

Sign-off ran frozen, equivalence, timing, routing, DRC and LVS. Gate-level
simulation, crossings, power, IR drop and the antenna check were not run
on the trial's layout. DRC is the command's sample of 36 of 154 windows,
and the trial's few wires may lie outside it; LVS traces metal and vias
to the cells' pins and extracts no device. The equivalence was proved with
``scan_en`` at 0, and the scan outputs were not compared, which does not
concern the chosen net. Only one net and one group were tried, so the
radius, the slack floors and the detour of a far group were not explored.
