.. ===========================================================================
.. release_notes.rst : releases of tdmr, newest first
.. ===========================================================================

=============================
Meadowlark-TDMR release notes
=============================

Every release of ``tdmr`` is built from a clean checkout into an empty
build folder and checked by a release run. The run's record gives the
verdict lines of every level, its figures and the SHA-256 of every hand-off
view, and a later commit adds it with the documents. The RTL of the levels
up to release 1.3 is frozen at commit ``cb97d33`` (2026-12-23), and the ECO
levels apply the patch ``eco/eco1.patch`` to it. The releases are given in
the following table.

======= ===================== ================== ================================ =============
Release Built from            Record commit      Levels added                     Run
======= ===================== ================== ================================ =============
1.5     ``b03e895``           ``release-1.5``    ``tdmr_b1``                      release-1.5
1.4     ``90a50d6``           ``23c44b9``        ``tdmr_b``                       release-1.4
1.3     ``309d75d``           ``4d324d9``        ``tdmr_eco2``,                   release-1.3
                                                 ``tdmr_1ghz_eco2``
1.2.1   ``ab7b9c8``           ``1620647``        none                             release-1.2.1
1.2     ``6249152``           ``e6b62d4``        ``tdmr_eco1``,                   release-1.2
                                                 ``tdmr_1ghz_eco1``
1.1     ``9fbcd13``           ``36cf0df``        ``tdmr_1ghz``                    release-1.1
1.0     ``e5c7092``           ``d939ce9``        ``tdmr``                         release-1.0
======= ===================== ================== ================================ =============

1 Release 1.5
=============

Run release-1.5 built the eight levels from commit ``b03e895`` into an
empty build folder in 3 h 36 min, and every level passed sign-off with its
release bars and the project's own checks (``runs/release-1.5.rst``). The
views of the seven earlier levels equal those of release 1.4 byte for
byte. A first run from commit ``9c79dfd`` failed at revision B1's step,
since ``make b1`` did not yet build the B1 sources and their synthesis
(run release-1.5-attempt1), and commit ``019d8c9`` mends that. The tag
``release-1.5`` marks the commit that adds the run's record.

Release 1.5 adds revision B1, ``tdmr_b1``: a functional change of
revision B made in metal alone from ten of its spare cells, with every
cell and fill cell in its place (specification, section 15). A saturation
on the first two active edges after a zone apply or a channel reset sets
no flag, and ``STATUS`` bit 7 reads 1 (interface, section 4.5). The change
rewires the spares of groups ``spare_g29``, ``spare_g37`` and
``spare_g43`` and routes 27 nets again, the count that its plan gave; the
masks ``M1`` to ``M7`` and ``V1`` to ``V6`` change and every layer below
``M1`` stays (``make masks-check``). The spare flip-flop ``spare_g40``
moves by metal off a net that feeds clock gates, so the models' minimum
clock tree path of ``clk_ch`` comes back to within 5.1 ps of
``tdmr_eco2``'s (integration notes, section 15). The patch
``eco/b1.patch`` carries the RTL, model, bench and case changes; its runs
fail on release 1.2's function and pass at B1, and bit 7 reads 0 on the
functions of every earlier level (``make levels-b1``).

The recovery's wire check at revision B now compares its extraction with
the start extracted in its own session, and passes (run extract-01); the
views of revision B are unchanged. CI applies the B1 patch and runs its
bench, its runs on every level's function, the mutants of the settling
window and its early run on the synthesized B1 sources.

The figures of ``tdmr_b1`` and ``tdmr_b`` are given in the following
table, both from run release-1.5. The goals of ``tdmr_b1`` are given in
parentheses.

==================================== ====================== ======================
Figure                               ``tdmr_b1``            ``tdmr_b``
==================================== ====================== ======================
setup slack, SS                      +32.34 ps (+23.5)      +32.34 ps (+23.5)
hold slack, FF                       +11.65 ps              +11.65 ps
power, workload at TT                43.012 mW (43.274)     43.011 mW (43.274)
cells added, removed, resized, moved 0, 0, 0, 0 (0 each)    \-
nets routed again                    27 (27)                \-
held-power ratio, TT / SS            5.08 / 6.73%           5.10 / 6.75%
spare cells wired                    10 in 3 groups         \-
minimum clock tree path, ``clk_ch``  150.8 ps               79.8 ps
at SS, first point
==================================== ====================== ======================

2 Release 1.4
=============

Release 1.4 was built from commit ``90a50d6`` and checked by run
release-1.4 (``runs/release-1.4.rst``), which gives the verdict lines of
the seven levels, revision B's figures and the SHA-256 of its views. The
tag ``release-1.4`` marks the commit that adds the run's record.

The release adds revision B of the 850 MHz block, ``tdmr_b``: a
full-layer revision with the function of release 1.2, laid out anew by
the main flow in the outline, pins and memory places of ``tdmr``, with 48
groups of spare cells in its base layers for later metal-only fixes and
the recovery of release 1.3 as a stage of its flow (specification,
sections 13 and 14). The spares are placed where the logic is dense, at
most 20 um from any register for every kind; an own check holds their
counts, ties, unloaded outputs and distances (``make spares-check``).
Run trial-01 wired two spare inverters into a net by metal alone on the
released layout, and the sign-off command's frozen check, keeping the
base layers, the logic and the clock tree, passed with the equivalence,
timing, DRC and LVS checks. The integration notes, section 14, give what
the chip sees change from ``tdmr_eco2`` and how a metal-only change is
delivered.

The release run now cuts the work into steps that run side by side
(``make release``), and CI builds revision B through placement with its
early sign-off run. The views of the six earlier levels equal those of
release 1.3 byte for byte.

The figures of ``tdmr_b`` and of ``tdmr_eco2``, the same function on the
layout of release 1.0 with the same recovery, are given in the following
table, from runs release-1.4 and release-1.3. The goals of ``tdmr_b`` are
given in parentheses.

==================================== ====================== =============
Figure                               ``tdmr_b``             ``tdmr_eco2``
==================================== ====================== =============
setup slack, SS                      +32.34 ps (+23.5)      +29.96 ps
hold slack, FF                       +11.65 ps              +12.59 ps
power, workload at TT                43.011 mW (43.274)     42.807 mW
leakage, SS, without the spares      215.91 uW (102.3%)     210.99 uW
leakage, SS, of the 528 spare cells  0.94 uW                \-
held-power ratio, TT / SS            5.10 / 6.75%           5.09 / 6.73%
spare cells, groups                  432 and 96 tie, 48     \-
largest register-to-spare distance   18.74 um (20)          \-
==================================== ====================== =============

.. figure:: ../runs/layout-b.png
   :alt: tdmr_b layout with the spare cells by kind

   ``tdmr_b``, the spare cells by kind.

3 Release 1.3
=============

Release 1.3 was built from commit ``309d75d`` and checked by run
release-1.3, which gives the verdict lines of the six levels, the
recovery's figures and the SHA-256 of the new views. The tag
``release-1.3`` marks the commit that adds the run's record, which differs
from ``309d75d`` only in ``runs/``, ``doc/`` and the README.

The release adds a second ECO level to each grade, ``tdmr_eco2`` and
``tdmr_1ghz_eco2``. It recovers standard-cell leakage on the ECO layout by
moving cells to a higher threshold voltage wherever the timer, on the
extracted wires in every sign-off scene, finds that timing still holds
(``make eco2``, specification, section 12). Nothing is added, moved or
rerouted, and the LEF equals the ECO level's. An own check finds that the
GDS differs only in the names and threshold layers of the swapped cells.
The clock tree, the clock gates and the synchroniser flip-flops keep their
threshold. The port arcs of the models move, as given in the integration
notes, section 13. Both leakage targets, 50% of the start's SS leakage at
850 MHz and 75% at 1.0 GHz, are met.

``make ci`` now also runs the early sign-off run of the 1.0 GHz grade and
checks both recovery levels, in three lanes (12 min 20 s in run ci-01). The
views of the four earlier levels equal those of release 1.2.1 byte for
byte.

The figures of the recovery levels and their starts are given in the
following table, from run release-1.3. The goal of the recovery is given in
parentheses, and the leakage after the recovery also as a share of the
start's.

=================================== ============= ==================== ================== =====================
Figure                              ``tdmr_eco1`` ``tdmr_eco2``        ``tdmr_1ghz_eco1`` ``tdmr_1ghz_eco2``
=================================== ============= ==================== ================== =====================
setup slack, SS                     +57.3 ps      +29.96 ps (+23.5)    +20.9 ps           +20.23 ps (+20.0)
hold slack, FF                      +9.6 ps       +12.59 ps (+9.6)     +11.6 ps           +11.64 ps (+11.6)
cells moved to a higher threshold   \-            34,086               \-                 33,533
leakage, SS, Liberty                605.96 uW     210.99 uW (34.8%)    885.61 uW          430.27 uW (48.6%)
held-power ratio, TT / SS           5.20 / 9.31%  5.09 / 6.73%         4.44 / 9.11%       4.26 / 6.77%
SLVT share                          0%            0%                   8.80%              5.62%
power, workload at TT               43.27 mW      42.81 mW             51.37 mW           50.83 mW
=================================== ============= ==================== ================== =====================

.. figure:: ../runs/layout-eco2.png
   :alt: tdmr_eco2 layout, cells by threshold voltage

   ``tdmr_eco2``, cells by threshold voltage.

.. figure:: ../runs/layout-1ghz-eco2.png
   :alt: tdmr_1ghz_eco2 layout, cells by threshold voltage

   ``tdmr_1ghz_eco2``, cells by threshold voltage.

4 Release 1.2.1
===============

Release 1.2.1 was built from commit ``ab7b9c8`` and checked by run
release-1.2.1. The tag ``release-1.2.1`` marks the commit that adds the
run's record (``runs/signoff.csv``), which differs from ``ab7b9c8`` only in
``runs/``, ``doc/`` and the README.

The release corrects the minimum low time of ``rst_ch_n``. It was 8
``clk_ch`` cycles, below the sum of what the reset must cover. The
specification, section 2.2, now derives both resets at each grade's
periods and gives 9 cycles at 850 MHz and 10 at 1.0 GHz, while
``rst_fab_n`` stays at 4 ``clk_fab`` cycles. The interface and integration
notes give the corrected figures to the chip's reset controller.

The bench takes each minimum from the specification's table.
``scripts/reset_lengths.py`` writes it into the bench and the reset check,
and ``make ci`` fails if they differ. Every minimum reset runs at that
length at both periods, and every channel reset is judged from the fabric
side. The handshake sweep with the old 8-cycle reset missed no reset over
every start phase of ``clk_fab`` at either period, because a simulation
without delays cannot show an uncertain capture (run reset-sweep-01).
The patch's bench adds the two flag cases that release 1.2 left unrun
(design review, section 3, E4 and E5).

The ECO stage now sizes the cells that it adds for their loads, so the two
BUFx24 became BUFx2. Eight further DRC draws passed on the released
1.0 GHz layout (run drc-1ghz-01). The views of the released levels equal
those of release 1.2 byte for byte.

The figures of the four levels are given in the following table, from run
release-1.2.1.

=============================== ============= ======================== ============= ========================
Figure                          ``tdmr``      ``tdmr_eco1``            ``tdmr_1ghz`` ``tdmr_1ghz_eco1``
=============================== ============= ======================== ============= ========================
minimum ``rst_ch_n`` /          9 / 4 cycles  9 / 4 cycles             10 / 4 cycles 10 / 4 cycles
``rst_fab_n``
setup slack, SS                 +57.4 ps      +57.3 ps                 +20.9 ps      +20.9 ps
hold slack, FF                  +9.8 ps       +9.6 ps                  +11.6 ps      +11.6 ps
cells added / removed by the    \-            107 / 5 (goals 159 / 40) \-            106 / 5 (goals 155 / 42)
ECO
added cells sized for their     \-            7                        \-            2
loads
nets rerouted                   \-            212 (goal 318)           \-            226 (goal 309)
IR drop, VDD / VSS              2.31 / 2.44%  2.31 / 2.44%             2.73 / 2.89%  2.73 / 2.89%
power, workload at TT           43.26 mW      43.27 mW                 51.36 mW      51.37 mW
=============================== ============= ======================== ============= ========================

5 Release 1.2
=============

Release 1.2 was built from commit ``6249152`` and checked by run
release-1.2, which gives the verdict lines of the four levels, the figures,
the run times and the SHA-256 of every hand-off view. The tag
``release-1.2`` marks the commit that adds the run's record
(``runs/signoff.csv``) and documents. The commits after ``6249152`` change
only ``runs/``, ``doc/``, the README, the CI's package list, and the make
targets and scripts that draw or compare the views (``eco1-picture``,
``eco1-arcs``, ``eco1-size``, and the ECO picture in ``make signoff``), so
no build or check step of the release differs.

The release adds ``STATUS`` bits 4 and 5, which are set when an equalizer
output saturates and cleared by a zone apply or the channel reset
(specification, sections 4.9 and 7.6, and interface, section 4.5). The
change stands as a patch on the frozen RTL, model, bench and cases, which
make applies to a copy in ``build/eco1/src``.

Each ECO level starts from its grade's released routed database, rebuilt
and checked against the SHA-256 of run release-1.1. ``make eco1`` (``make
GRADE=1ghz eco1``) brings in the fan-in cones of the new and changed
registers and removes the five cells that the change leaves dead. The new
cells are placed in free sites with every start cell locked, the new scan
flip-flops are stitched into the nearest chains and hung on the clock
trees, the new paths are repaired, and only the touched nets are rerouted.
The ports, pins, pin order, outline and every start cell stay, as the
sign-off command's ``frozen`` check finds. The released levels keep their
views byte for byte. The integration notes, section 12, give what changes
for the chip, and the records are runs eco1-01, eco1-02 and release-1.2.

The figures of the four levels are given in the following table, from run
release-1.2.

=============================== ============= ======================== ============= ========================
Figure                          ``tdmr``      ``tdmr_eco1``            ``tdmr_1ghz`` ``tdmr_1ghz_eco1``
=============================== ============= ======================== ============= ========================
setup slack, SS                 +57.4 ps      +57.3 ps                 +20.9 ps      +20.9 ps
hold slack, FF                  +9.8 ps       +9.6 ps                  +11.6 ps      +11.6 ps
cells added / removed by the    \-            107 / 5 (goals 159 / 40) \-            106 / 5 (goals 155 / 42)
ECO
nets rerouted                   \-            211 (goal 318)           \-            219 (goal 309)
hold buffers                    675           676                      1,607         1,610
IR drop, VDD / VSS              2.31 / 2.44%  2.31 / 2.44%             2.73 / 2.89%  2.73 / 2.89%
power, workload at TT           43.26 mW      43.27 mW                 51.35 mW      51.37 mW
=============================== ============= ======================== ============= ========================

The pictures below show the ECO layouts as rebuilt by run release-1.2.1.

.. figure:: ../runs/layout-eco1.png
   :alt: tdmr_eco1 layout, the cells that the ECO added in red

   ``tdmr_eco1``, the cells that the ECO added in red.

.. figure:: ../runs/layout-1ghz-eco1.png
   :alt: tdmr_1ghz_eco1 layout, the cells that the ECO added in red

   ``tdmr_1ghz_eco1``, the cells that the ECO added in red.

6 Release 1.1
=============

Release 1.1 was built from commit ``9fbcd13`` and checked by run
release-1.1, which gives the verdict lines, the figures and the SHA-256 of
every hand-off view of both grades. The tag ``release-1.1`` marks the
commit that adds the run's record (``runs/signoff.csv``) and documents,
which differs from ``9fbcd13`` only in ``runs/``, ``doc/``,
``scripts/ir_map.py`` and the README.

The release adds the 1.0 GHz grade, with its views in
``build/1ghz/handoff/``, and keeps the 850 MHz block of release 1.0, whose
layout, netlist and abstract are unchanged. The Liberty models of both
grades now carry no check on the asynchronous reset pins, which the chip
times as false paths. The integration notes give what the chip needs to
place, connect, time and test either grade (section 11 for the 1.0 GHz
grade), and the specification, section 10, derives the grade's budgets.

The grade was closed in three runs. Run grade-01 timed the release 1.0
layout at 1.0 ns. 692 endpoints failed, worst -126.0 ps, on chains of 10 to
15 one-size full adders in the branch metrics, equalizers, timing loops and
ACS, and on deep complex-gate logic in the exchange and traceback. No
failing path spent more than 12 ps in its nets. Run grade-02 synthesized
the RTL at 1000 ps with SLVT allowed, which built wider carry networks and
met timing on the first layout (+9.0 ps). Run grade-03 added a synthesis
aim of 96%, LVT-only hold repair, a move up the tree for port registers
clocked more than 5% of the period after the mean, and the 850 MHz pins for
the grade.

The design is one flat level, so flat timing across a hierarchy does not
apply. The IR drop is the block's own, fed where the chip's assumed M8
straps (one VDD and one VSS every 20 um) cross the block's M7 straps, and
the chip grid's drop comes on top of it. Memory timing rests on
typical-only views scaled by 1.45 at SS and 0.75 at FF. Memory power is the
platform views' own internal power with the specification's estimates added
on top, 32.3 mW of 43.26 mW at 850 MHz and 38.0 mW of 51.35 mW at 1.0 GHz.
The slack at memory pins, the power and the IR drop are therefore
estimates, and the worst drop of each rail lies at a memory supply pin.

.. figure:: ../runs/layout-1ghz.png
   :alt: tdmr_1ghz layout

   ``tdmr_1ghz``, the routed 1.0 GHz layout.

.. figure:: ../runs/units-1ghz.png
   :alt: tdmr_1ghz cells by unit

   ``tdmr_1ghz``, cells by unit.

7 Release 1.0
=============

Release 1.0 was built from commit ``e5c7092`` and checked by run
release-1.0, which gives the SHA-256 of each hand-off view. ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt synthesis and every layout stage, ran the
sign-off command and the project's own checks in 17 min 20 s, and gave
SIGNOFF PASS with 28 checks passed and the record written. The release bars
on the same build then gave SIGNOFF PASS with 29 checks in 15 min 16 s. The
own scan shift, reset, target and hand-off view checks all passed.

A first release run at commit ``1c3d5fa`` passed both verdicts. The
restitched scan chains of its netlist were then found to leave one inverter
without a load, so the release was built again after the ECO stage was
changed to remove such cells (commit ``e5c7092``). That moved the worst hold
endpoint (``afe_sample1[2]``) from +10.0 to +9.8 ps.

The integration notes give what the chip needs to place, connect, time and
test the block. Memory timing and power rest on typical-only views, so the
slack at memory pins, the power and the IR drop are estimates.

.. figure:: ../runs/layout.png
   :alt: tdmr layout

   ``tdmr``, the routed 850 MHz layout.

.. figure:: ../runs/units.png
   :alt: tdmr cells by unit

   ``tdmr``, cells by unit.
