.. ===========================================================================
.. integration.rst : notes for placing tdmr in the SoC
.. ===========================================================================

=================================
Meadowlark-TDMR integration notes
=================================

1 Block
=======

``tdmr`` is the two-reader timing recovery and joint 16-state Viterbi detector
of the read channel, delivered as one flat ASAP7 hard macro with about 38,500
standard cells after synthesis, 42,000 after layout, and five memory macros.
The channel runs on ``clk_ch`` at 850 MHz and decides one bit per track per
cycle, 1.7 Gb/s for the pair. The AHB-Lite configuration slave runs on
``clk_fab`` at 400 MHz, asynchronous to ``clk_ch``. The ports, registers and
cycle rules are given in the Meadowlark-TDMR interface document.

A 1.0 GHz grade of the block, with the same outline and pins, is
described in section 11. Every figure in these notes comes from release
run release-1.1, whose 850 MHz figures equal those of release run
release-1.0, unless a section names another run.

2 Hand-off views
================

``make handoff`` writes the views of the following table to
``build/handoff/``, from the routed database. ``runs/release-1.1.rst`` gives
the SHA-256 of each view of both grades. Against release 1.0 the 850 MHz
views of release 1.1 have the same layout, netlist, abstract, parasitics
and constraints. The GDS is written without write times since commit
84d578f, and the Liberty models carry no arc on the reset pins (section
7), so those three files differ from release 1.0.

=========== ================== ==================================================
View        File               Contents
=========== ================== ==================================================
layout      ``tdmr.gds``       the routed block, standard cells merged
abstract    ``tdmr.lef``       outline, pins and routing blockages on M1 to M7
slow timing ``tdmr_ss.lib``    SS corner, 0.63 V, 100 C
fast timing ``tdmr_ff.lib``    FF corner
netlist     ``tdmr.v``         scan-inserted netlist of the routed block
parasitics  ``tdmr.spef``      extracted from the routed block
constraints ``tdmr_func.sdc``  ``func`` mode
constraints ``tdmr_shift.sdc`` ``shift`` mode
=========== ================== ==================================================

``make check-views`` checks the views against the RTL ports, the port table of
the interface document and the routed block. The Liberty models agree with
the flat routed block within 2 ps on every port group at SS and FF (run
views-01 shows how each check fails on a damaged view). Each model was
written in a timer session of its own, from constraints without the ports'
driving cell, so that the fast model keeps its own clock-to-output.

The models are to be used as follows:

* The models' delay arcs carry no derate and their check arcs do. The chip
  must apply its 5% cell-delay derate to the block's arcs as to its own, and
  must not derate the block's checks again.
* ``rst_ch_n`` and ``rst_fab_n`` carry no timing check in the models. The
  chip times both as false paths to the block (section 7).
* ``ahb_htrans[0]`` is not used by the block and has no arc.

The platform supplies no layout for its memory macros, so they appear in the
GDS as cells of their own names without layout. Every figure in the Liberty
models that rests on a memory path is an estimate (section 10).

3 Outline and pins
==================

The block is a rectangle of 133.596 x 106.920 um (14,284 um2), long side
east-west, with its origin at the lower left corner. It must be placed in
orientation N (R0), so that each edge faces the unit that it serves. The core
is 132.516 x 105.840 um inside a margin of 0.54 um.

The pins are given by edge in the following table. A span runs along the
edge from the lower left corner, in um.

===== ========================================== ===== ===== ============================
Edge  Ports                                      Pins  Layer Span
===== ========================================== ===== ===== ============================
west  ``afe_sample0``, ``afe_sample1``,          30    M4    y 77.400 to 80.184
      ``afe_phase0``, ``afe_phase1``
north ``fmt_hold``                               1     M5    x 44.076
north every ``ahb_`` port                        86    M5    x 56.652 to 64.716, with the
                                                             unused ``ahb_htrans[0]`` at
                                                             21.804
east  ``sd_valid``, ``sd_bit0``, ``sd_bit1``,    23    M4    y 46.392 to 58.968
      ``sd_sample0``, ``sd_sample1``
south ``clk_ch``, ``clk_fab``, ``rst_ch_n``,     37    M5    x 5.964 to 73.932
      ``rst_fab_n``, ``scan_en``, ``scan_in``,
      ``scan_out``
===== ========================================== ===== ===== ============================

The neighbours are the AFE on the west edge, the formatter and the AHB-Lite
fabric on the north edge, the soft detector on the east edge, and the clock,
reset and test sources on the south edge.

4 Power
=======

The block's grid has M1 and M2 rails, M5 and M6 straps, and vertical M7
straps of 0.544 um at a pitch of 10.8 um that carry the ``VDD`` and ``VSS``
pins, 12 straps of each net. Signals use M1 to M7, and M8 and M9 are left
empty for the chip's grid, which can run over the whole block.

The static IR drop of the block is judged with the supply fed where the
chip's M8 straps cross the M7 pins of their net. The chip's M8 straps are
taken to run east-west, one ``VDD`` and one ``VSS`` strap every 20 um, the
first ``VDD`` strap at y = 10 um and the first ``VSS`` strap at y = 20 um
from the block's lower edge, which gives 60 feed points for each net. With
the workload's power at TT the drop is 2.31% on ``VDD`` (at delay memory 0)
and 2.44% on ``VSS`` (at survivor memory 1), within the block's own limit of
3% a rail. That limit is the block's share of the chip's budget, and the
drop of the chip's grid up to the M8 straps adds to it. A coarser M8 grid,
or straps at other offsets, is outside that analysis.

5 Clocks
========

Both clocks enter on the south edge on M5: ``clk_ch`` at x = 72.492 um and
``clk_fab`` at x = 61.068 um. Each drives the block's own tree. The two
clocks are asynchronous, and every crossing inside the block is a two-flop
synchroniser or held data qualified by a synchronised request.

The insertion delay from each clock pin to the block's sinks is given in the
following table, in ps, with the extracted parasitics and the 5% derate of
the constraints. The earliest figure is an early arrival, the mean and the
latest are late arrivals. Clock gates are part of the tree.

=========== ====== ========= ===== ======== ===== ======
Clock       Corner Sinks     Count Earliest Mean  Latest
=========== ====== ========= ===== ======== ===== ======
``clk_ch``  SS     registers 5,153 208.3    252.7 260.7
``clk_ch``  SS     memories  8     193.4    224.6 230.8
``clk_ch``  FF     registers 5,153 116.5    140.6 145.7
``clk_ch``  FF     memories  8     109.6    126.7 130.4
``clk_fab`` SS     registers 512   183.1    218.1 234.9
``clk_fab`` SS     memory    1     165.0    189.0 189.0
``clk_fab`` FF     registers 512   102.6    123.2 134.5
``clk_fab`` FF     memory    1     95.9     109.3 109.3
=========== ====== ========= ===== ======== ===== ======

The chip's tree should balance the block's register mean against the
registers that exchange data with it. The memories are clocked one buffer
earlier than the registers by design. The block is closed with the
uncertainties of the following table.

=========== ======== ================= ================ ============
Clock       Period   Setup uncertainty Hold uncertainty Shift period
=========== ======== ================= ================ ============
``clk_ch``  1.176 ns 35 ps             8 ps             10 ns
``clk_fab`` 2.5 ns   75 ps             8 ps             10 ns
=========== ======== ================= ================ ============

6 Port budgets
==============

A port budget is the external delay that the block leaves to its neighbour.
It is counted from the mean clock arrival at the block's registers, so the
neighbour's clock must arrive at its own registers at that mean. The
budgets are given in the following table.

========================= =========== =========== ============================================================
Ports                     Clock       Budget      Assumed of the neighbour
========================= =========== =========== ============================================================
``afe_sample0/1``         ``clk_ch``  765 ps in   the AFE launches at most 765 ps after the mean arrival
``afe_phase0/1``          ``clk_ch``  765 ps out  the AFE retimes and captures on the far side of its macro
``fmt_hold``              ``clk_ch``  530 ps in   the formatter launches at most 530 ps after the mean arrival
``sd_*``                  ``clk_ch``  470 ps out  the soft detector captures 470 ps before the next edge
``ahb_*`` inputs          ``clk_fab`` 1.1 ns in   the fabric launches at most 1.1 ns after the mean arrival
``ahb_*`` outputs         ``clk_fab`` 1.1 ns out  the fabric captures 1.1 ns before the next edge
``scan_in``, ``scan_out`` by chain    half period the tester, at 10 ns in ``shift``
========================= =========== =========== ============================================================

Every input is taken as driven by a ``BUFx4_ASAP7_75t_R`` and every output
as loaded with 10 fF, and every minimum input and output delay is zero from
the mean arrival. The block meets hold with those minimums, so a neighbour
that launches no earlier than the mean arrival is safe. The worst input hold
slack at FF is +9.8 ps, on ``afe_sample1[2]``.

7 Resets
========

Both resets are active low and asynchronous at the port. Each is synchronised
by two flip-flops of its own clock and then acts as a synchronous reset, so
its clock must run while it is low. The minimum low times are given in the
following table. *Corrected in release 1.2.1*: the minimum of ``rst_ch_n``
was 8 cycles up to release 1.2, below the sum of what it must cover, and the
chip's reset controller must now hold it for 9 cycles at 850 MHz and 10 at
1.0 GHz.

============= =========== ========= ========= =======================================================
Reset         Clock       850 MHz   1.0 GHz   After the reset
============= =========== ========= ========= =======================================================
``rst_ch_n``  ``clk_ch``  9 cycles  10 cycles the coefficients stay zero until a zone command
``rst_fab_n`` ``clk_fab`` 4 cycles  4 cycles  an open zone command must be written again
============= =========== ========= ========= =======================================================

Each figure is the sum of one clearing edge, the crossing that the other
domain must see (3 ``clk_fab`` cycles for the channel reset, 6.38 or 7.50
``clk_ch`` cycles; 3 ``clk_ch`` cycles for the fabric reset, 1.41 or 1.20
``clk_fab`` cycles) and one cycle for an uncertain first capture, rounded up
(Meadowlark-TDMR specification, section 2.2). A controller that serves both
grades can hold ``rst_ch_n`` for 10 cycles.

After power-up both resets must be asserted before the block is used, and
``rst_ch_n`` must rise at least 4 ``clk_fab`` cycles after ``rst_fab_n``
falls, because until the fabric reset acts the channel can apply the staging
register's power-up contents. After that either reset can be asserted alone
in any cycle, and the two can overlap or follow each other in either order.
The zone memory is never reset, so the zone sets survive both resets. The
Meadowlark-TDMR interface, section 6, gives the port behaviour in each case.

Each reset must be held low for its minimum time with its clock running.
While the fabric reset acts, every AHB transfer receives the two-cycle ERROR
response. After ``rst_ch_n`` rises, the third rising edge of ``clk_ch`` is
the first that can consume a sample, and the channel runs with zero
coefficients until software writes a zone command.

The timing models carry no check on either reset pin. Each pin reaches only
the first flip-flop of its synchroniser, so the chip times the pin as a false
path to the block. The block bounds its own wire from the pin to that
flip-flop to one channel period. Beyond the minimum low time with the clock
running, the chip needs no glitch filter on a reset and no timing of its
release.

8 Formatter hold and zone switch
================================

The formatter stops the channel by presenting ``fmt_hold`` high. A sample is
consumed only when the hold presented with it is low, and a hold of any length
and pattern leaves every result unchanged. During a hold the phase codes are
constant and ``sd_valid`` is low. Holds serve servo wedges and defects, and
they carry the zone apply.

A zone switch needs the formatter and software to work together, because the
channel applies a staged zone set on the first held edge after the request,
and the formatter has no port that shows the apply. The formatter must know
the decision latency L and the deskews of the zone that it leaves, and it
needs a path from software that tells it when the apply is done. In short,
software writes ``ZONE_CMD`` after the last hold in the old zone, the
formatter feeds a run-out of L + max(d_0, d_1) samples with ``fmt_hold`` low,
holds until ``STATUS`` shows the apply, and then feeds the new zone. The
Meadowlark-TDMR interface, section 5, gives each step and its cycle rule.

After a channel reset the coefficients are zero and the phase codes stay at
64, so software must write a zone command and the formatter must hold once
before the channel is used.

9 Scan
======

Full scan has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, built from
SDFH flip-flops. A chain never mixes the two clock domains, and chain lengths
are balanced within each domain. After placement the chains are stitched by
clock group. SDFH has only a QN output, so every flip-flop inverts, and
inverters on the scan nets add to the count. The chains of the hand-off
netlist are given in the following table. A chain whose inversions are odd
delivers the complement of the bit that was shifted in.

===== ================ =========== ====== ========== ======
Chain Ports            Clock       Length Inversions Output
===== ================ =========== ====== ========== ======
0     ``scan_in[0]``,  ``clk_ch``  368    386        true
      ``scan_out[0]``
1     index 1          ``clk_ch``  368    378        true
2     index 2          ``clk_ch``  368    400        true
3     index 3          ``clk_ch``  368    410        true
4     index 4          ``clk_ch``  368    418        true
5     index 5          ``clk_ch``  368    380        true
6     index 6          ``clk_ch``  368    380        true
7     index 7          ``clk_ch``  368    384        true
8     index 8          ``clk_ch``  368    376        true
9     index 9          ``clk_ch``  368    380        true
10    index 10         ``clk_ch``  368    368        true
11    index 11         ``clk_ch``  368    370        true
12    index 12         ``clk_ch``  368    370        true
13    index 13         ``clk_ch``  369    371        inverted
14    index 14         ``clk_fab`` 256    258        true
15    index 15         ``clk_fab`` 256    258        true
===== ================ =========== ====== ========== ======

In the ``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns
(100 MHz). Every clock gate takes ``scan_en`` on its test enable, so every
flip-flop shifts. Every memory enable is forced off while ``scan_en`` is 1,
so shifting never reads or writes a memory. ``scan_en`` must be 0 in
functional operation.

10 Measured figures and estimates
=================================

The figures that the SoC receives with the block are given in the following
table, with the runs that measured them.

================== ============================ ========== ==========================
Figure             Target                       Measured   Run
================== ============================ ========== ==========================
loop latency       at most 18 cycles            17 cycles  testbench latency run,
                                                           release-1.0
held-power ratio   at most 15% of full-load     5.16% (TT) workload run on the routed
                   standard-cell power          9.27% (SS) netlist, release-1.0
throughput         1.7 Gb/s for the pair        1.7007     workload run, release-1.0
                                                Gb/s
power              not a target                 43.26 mW   workload at TT, release-1.0
IR drop            at most 3% a rail            2.44%      release-1.0
================== ============================ ========== ==========================

The five memory macros have typical Liberty views only. The constraints
scale their delays and checks by 1.45 at SS and their delays by 0.75 at FF,
so every timing figure that rests on a memory path, in the runs and in the
hand-off Liberty models, is an estimate. The power and IR-drop figures are
estimates too. The sign-off power analysis takes each memory's power from
the internal-power tables of the platform's memory views, 20.3 mW for the
five at the workload's activity, and adds the estimates of the following
table to each instance, 12 mW more. The 32.3 mW of memory power in the
release figures is that sum. The drop therefore rests on about 2.7 times
the specification's own estimate of the memories, so the memory pins,
where the worst drop lies, are judged with a margin.

====================== ===== ==============
Macro                  Count Power estimate
====================== ===== ==============
``fakeregfile_128x64`` 2     3 mW each
``fakeregfile_64x64``  2     2.5 mW each
``fakeram_256x64``     1     1 mW
====================== ===== ==============

11 The 1.0 GHz grade
====================

The 1.0 GHz grade is the same block with ``clk_ch`` at 1.000 ns, 2.0 Gb/s
for the pair. It has exactly the function of the 850 MHz block, cycle for
cycle at every port, the same outline, the same pins (its LEF pins equal
those of the 850 MHz LEF, shape for shape) and the same supply pins, and
it replaces the 850 MHz block on the chip unchanged. Its views are written
to ``build/1ghz/handoff/`` with the names of section 2, and its constraints
are ``constraints/1ghz/func.sdc`` and ``shift.sdc``. Every figure of this
section comes from release run release-1.1.

The grade differs from the 850 MHz block as follows:

* ``clk_ch`` has a period of 1.000 ns with the same uncertainties. The
  neighbours keep their budgets of section 6 in ns, so the block's own
  share of the AFE paths is 200 ps instead of 376 ps.
* 8.82% of its cells are SLVT (3,875 of 43,946), most of them in the
  branch metrics and timing loops. Flip-flops, clock buffers and hold
  buffers stay LVT.
* It has 39,926 cells after synthesis and 43,946 after layout, in the same
  outline, at 54.09% utilization at the floorplan.

The grade's insertion delays are given in the following table, in ps, as
in section 5.

=========== ====== ========= ===== ======== ===== ======
Clock       Corner Sinks     Count Earliest Mean  Latest
=========== ====== ========= ===== ======== ===== ======
``clk_ch``  SS     registers 5,153 196.1    239.2 295.3
``clk_ch``  SS     memories  8     190.4    232.8 250.3
``clk_ch``  FF     registers 5,153 107.9    132.2 162.2
``clk_ch``  FF     memories  8     111.5    134.4 144.9
``clk_fab`` SS     registers 512   172.8    205.8 209.0
``clk_fab`` SS     memory    1     155.8    179.2 179.2
``clk_fab`` FF     registers 512   98.4     117.0 121.0
``clk_fab`` FF     memory    1     90.9     103.8 103.8
=========== ====== ========= ===== ======== ===== ======

The grade's other figures are given in the following table.

================== ============================ ================== ==================
Figure             Target                       Measured           850 MHz block
================== ============================ ================== ==================
setup slack, SS    at least 0                   +20.9 ps           +57.4 ps
hold slack, FF     at least 0                   +11.6 ps           +9.8 ps
loop latency       at most 18 cycles            17 cycles          17 cycles
throughput         2.0 Gb/s for the pair        2.0000 Gb/s        1.7007 Gb/s
held-power ratio   at most 15% of full-load     4.41% (TT)         5.16% (TT)
                   standard-cell power          9.08% (SS)         9.27% (SS)
power              not a target                 51.35 mW           43.26 mW
IR drop, VDD       at most 3% a rail            2.73%              2.31%
IR drop, VSS       at most 3% a rail            2.89%              2.44%
================== ============================ ================== ==================

The grade's memory power estimates are those of the table in section 10
scaled to 1.0 GHz: 3.6 mW for each survivor memory, 3.0 mW for each delay
memory and 1.2 mW for the zone memory, 14.4 mW in all. The power analysis
adds them to the 23.6 mW that the platform's memory views give at 1.0 GHz,
so the drop rests on 38.0 mW of memory power. The worst drop of each rail
lies at a memory supply pin (delay memory 0 on ``VDD``, survivor memory 1
on ``VSS``). The standard cells' pins read at most 1.02% on ``VDD`` and
1.93% on ``VSS`` (run release-1.1, section 4), so the IR share that the
grade takes of the chip's budget is 3% a rail, as for the 850 MHz block,
with 0.11% of margin left on ``VSS``.
A chip that places the grade must allow for the extra 8.1 mW of the whole
block over the 850 MHz block.


12 Release 1.2: the ECO levels
==============================

Release 1.2 adds the equalizer saturation flags, ``STATUS`` bits 4 and 5
(interface notes, section 4.5; specification, sections 4.9 and 7.6), to
both grades as a functional ECO on each released layout. The ECO levels are
``tdmr_eco1`` (850 MHz) and ``tdmr_1ghz_eco1`` (1.0 GHz). Each keeps its
grade's outline, pins, pin order, supply pins and every placed cell of the
released layout, so it replaces the released block on the chip unchanged:
no port, pin, address or existing register bit changes. Its views are
written to ``build/eco1/handoff/`` and ``build/1ghz/eco1/handoff/`` with the
names of section 2, and its constraints are ``constraints/eco1/`` and
``constraints/1ghz/eco1/``, which add to the grade's constraints one
maximum delay and one hold false path on the two new synchronisers.

What changes for the chip:

* Software sees two new read-only bits. The ``ID`` register is the same at
  every level, so the chip's software knows from the chip which level it
  has.
* The timing models differ from the released ones in the AHB arcs, because
  the new read logic adds loads to the address-phase inputs and the new
  synchronisers hang on a ``clk_fab`` leaf of the tree. The changes at the
  first point of each table (``make eco1-arcs``, ``scripts/liberty_diff.py``)
  are given in the following table in ps; the arcs of every other port
  move by less than 1 ps. Every port budget of section 6 still holds at
  sign-off.

============================================ ============================== ==============================
Arcs                                         850 MHz, SS / FF               1.0 GHz, SS / FF
============================================ ============================== ==============================
``clk_fab`` to ``ahb_hrdata[4]`` and ``[5]`` +3.9 and +4.1 / +1.8 and +2.1  +4.8 and +5.1 / +2.2 and +2.3
``clk_fab`` to the other ``ahb_hrdata`` bits -0.6 to +5.8 / -0.2 to +2.8    -1.1 to +3.0 / -0.5 to +1.3
setup of ``ahb_haddr``, ``ahb_hwrite``,      -11.5 to +9.6 / -2.8 to +4.8   -1.7 to +15.2 / 0 to +7.5
``ahb_hsize``, ``ahb_hsel``, ``ahb_htrans``,
``ahb_hready``

hold of the same inputs                      -7.8 to 0 / -5.0 to 0          -12.6 to 0 / -6.2 to 0
setup and hold of ``ahb_hwdata``             -0.6 to +5.8 / -0.5 to +3.3    -1.1 to +4.8 / -0.6 to +3.0
``clk_fab`` tree paths, minimum period and   up to +2.1 / +1.8              up to +7.9 / +4.1
pulse width
============================================ ============================== ==============================

* The ECO added 107 cells at 850 MHz and 106 at 1.0 GHz, removed 5 and left
  every other cell in place; its power and drop are within 0.1 mW and
  0.01% of the released block's.
* From release 1.2.1 the ECO gives its added cells sizes for their loads
  (7 cells at 850 MHz and 2 at 1.0 GHz became smaller). That moved no arc
  of the table above by more than 0.3 ps at 850 MHz and 1.1 ps at 1.0 GHz
  (run release-1.2.1), so the table stands.

The figures of the ECO levels, from release run release-1.2, are given in
the following table beside their grades'.

==================== ============== ============== ============== ==================
Figure               ``tdmr``       ``tdmr_eco1``  ``tdmr_1ghz``  ``tdmr_1ghz_eco1``
==================== ============== ============== ============== ==================
setup slack, SS      +57.4 ps       +57.3 ps       +20.9 ps       +20.9 ps
hold slack, FF       +9.8 ps        +9.6 ps        +11.6 ps       +11.6 ps
cells after layout   41,971         42,073         43,946         44,047
hold buffers         675            676            1,607          1,610
power, workload, TT  43.26 mW       43.27 mW       51.35 mW       51.37 mW
IR drop, VDD / VSS   2.31 / 2.44%   2.31 / 2.44%   2.73 / 2.89%   2.73 / 2.89%
held-power ratio, TT 5.16%          5.20%          4.41%          4.44%
SLVT share           0%             0%             8.82%          8.80%
loop latency         17 cycles      17 cycles      17 cycles      17 cycles
throughput           1.7007 Gb/s    1.7007 Gb/s    2.0000 Gb/s    2.0000 Gb/s
==================== ============== ============== ============== ==================

13 Release 1.3: the recovery levels
===================================

Release 1.3 recovers standard-cell leakage on the ECO layout of each grade
by moving cells to a higher threshold voltage where timing allows
(specification, section 12). The recovery levels are ``tdmr_eco2`` (850
MHz) and ``tdmr_1ghz_eco2`` (1.0 GHz). Each has its ECO level's function,
ports, pins, outline, placement, wiring and clock tree, so it replaces the
ECO level on the chip unchanged, and its hand-off LEF equals the ECO
level's byte for byte. Its views are written to ``build/eco2/handoff/`` and
``build/1ghz/eco2/handoff/`` with the names of section 2, from the ECO
level's constraints. The GDS differs from the ECO level's only in the
names of the moved cells and their threshold layers (``make
eco2-gds-check``). Software sees no change.

What changes for the chip is the timing of the models. The port registers,
the port and hold buffers of the inputs and the scan flip-flops may move
to RVT like any other cell, so their arcs become slower, while every port
budget of section 6 still holds at sign-off. The largest change of each
kind of arc at the first point of its table (``make eco2-arcs``) is given
in the following table in ps. The clock-tree path arcs, which the table
does not name, move by less than 0.3 ps.

===================================== ================= =================
Arcs                                  850 MHz, SS / FF  1.0 GHz, SS / FF
===================================== ================= =================
clock to ``afe_phase*``               +42.8 / +14.2     +36.5 / +12.3
clock to ``sd_*``                     +54.8 / +17.6     +52.8 / +16.8
clock to ``ahb_hrdata``,              +48.2 / +16.0     +46.9 / +15.2
``ahb_hreadyout``, ``ahb_hresp``
clock to ``scan_out``                 +84.2 / +27.4     +124.4 / +39.8
setup of ``afe_sample*``              +39.9 / +13.2     +29.6 / +11.5
setup of ``fmt_hold``                 +59.5 / +20.5     +53.7 / +18.4
setup of the AHB address-phase        +197.0 / +64.4    +191.2 / +62.2
inputs
setup of ``ahb_hwdata``               +52.8 / +15.8     +57.8 / +17.3
setup of ``scan_in``                  +34.9 / +9.9      +36.0 / +10.4
hold of the inputs                    -62.7 / -23.3     -67.7 / -24.9
minimum pulse width, ``clk_ch``       +27.2 / +6.9      +27.2 / 0
minimum pulse width, ``clk_fab``      +15.4 / +4.4      +15.5 / +3.8
minimum period, ``clk_ch``            +24.5 / +7.7      -1.3 / -1.0
minimum period, ``clk_fab``           +203.4 / +66.3    +206.0 / +67.4
===================================== ================= =================

The hold arcs of the inputs fall, so the chip gains hold margin there.
The AHB address-phase inputs are ``ahb_haddr``, ``ahb_hwrite``,
``ahb_hsize``, ``ahb_hsel``, ``ahb_htrans`` and ``ahb_hready``, whose
registers have the most slack of the block, 1.1 ns of budget against a
2.5 ns period. The arcs are those of the views of run eco2-01, attempt 2.

14 Release 1.4: revision B
==========================

Revision B, ``tdmr_b``, is a full-layer revision of the 850 MHz block with
the function of release 1.2 (the flags of section 12), spare cells in its
base layers and the threshold recovery of release 1.3 in its flow
(specification, sections 13 and 14). It has the ports, pins, supply pins
and outline of the 850 MHz block: its hand-off LEF has the size and pins
of ``tdmr``'s, shape for shape (``make check-views-b``). Its views are
written to ``build/b/eco2/handoff/`` with the names of section 2, from
the constraints of the ECO levels. Software sees the block of release
1.2, with no change.

For the chip it replaces ``tdmr_eco2`` as a new set of masks, all layers.
Every cell is placed anew, so the port arcs move, within every port budget
of section 6 at sign-off. The largest change of each kind of arc against
``tdmr_eco2`` at the first point of its table (``make arcs-b``) is given in
the following table in ps, as the largest fall and the largest rise over
the arcs of each row.

========================================================= =============== ===============
Arcs                                                      SS, fall / rise FF, fall / rise
========================================================= =============== ===============
clock to ``afe_phase*``                                   -3.9 / +18.5    -0.6 / +10.0
clock to ``sd_*``                                         -39.5 / +37.1   -15.2 / +15.2
clock to ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp`` -44.2 / +9.0    -18.2 / +1.7
clock to ``scan_out``                                     -133.2 / +113.7 -49.1 / +46.0
setup of ``afe_sample*``                                  -30.3 / +15.8   -12.6 / +8.5
setup of ``fmt_hold``                                     +0.0 / +1.3     -1.8 / +0.0
setup of the AHB address-phase inputs                     -100.6 / +64.5  -48.9 / +29.9
setup of ``ahb_hwdata``                                   -26.5 / +35.3   -11.0 / +17.2
setup of ``scan_in``                                      -15.8 / +64.6   -9.0 / +28.4
hold of the inputs                                        -56.6 / +30.0   -24.6 / +13.9
clock tree path, ``clk_ch``                               -78.9 / +0.0    -42.5 / +1.6
clock tree path, ``clk_fab``                              -4.9 / +0.0     -3.5 / +0.0
minimum pulse width, ``clk_ch`` / ``clk_fab``             -1.3 / +1.9     -0.3 / +1.7
minimum period, ``clk_ch``                                +0.0 / +0.1     -6.2 / +0.0
minimum period, ``clk_fab``                               +0.0 / +22.6    +0.0 / +6.3
========================================================= =============== ===============

The clock-to-output arcs of ``scan_out`` and the setup arcs of the AHB
address-phase inputs move most, both ways, since their registers sit
elsewhere in the new placement; every port budget still holds at
sign-off. The minimum clock tree path of ``clk_ch`` falls by 78.9 ps at
SS. The earliest register clock pins of the layout are those of two spare
flip-flops that hang on a net that feeds clock gates (specification,
section 14.5): 142.1 and 170.3 ps at SS in the flow's timer, against
207.7 ps at the earliest other register (working build). The chip takes
the model's figure as it stands.

The spare cells add no port and no arc. A later fix made with them is a
metal-only change: it keeps every cell, fill cell and place, so the base
layers (wells, diffusion, gate, threshold layers and the cells' local
interconnect and ``V0``) stay, and only the routing and via masks that
its new wires cross change, at most ``M1`` to ``M7`` and ``V1`` to
``V6``; ``M8``, ``M9`` and the block's supply straps stay. The trial of
run trial-01, two spare inverters wired into one net, changed the masks
of ``M1`` (the enclosures of new ``VIA12`` cuts), ``V1``, ``M2``, ``V2``
and ``M3`` only (``scripts/gds_layers_diff.py``). Such a
fix is delivered as a new GDS, netlist, SPEF and timing views, with the
LEF unchanged, and its record gives the masks that changed.

15 Release 1.5: revision B1
===========================

Revision B1, ``tdmr_b1``, is revision B with a functional change made in
metal alone from its spare cells (specification, section 15). It keeps
the ports, pins, supply pins, outline and LEF of revision B, byte for
byte, and every cell and fill cell in its place. Its views are written to
``build/b/b1/handoff/`` with the names of section 2, from the constraints
of the ECO levels.

Software sees two changes. ``STATUS`` bit 7 (``revision``) reads 1, and
a saturation on the first two active edges after a zone apply or a
channel reset sets no flag (interface, section 4.5). Firmware that reads
bit 7 as 0 is on an earlier level, where a flag read soon after an apply
may still come from the old set.

For the chip, revision B1 is revision B with new masks for the layers
that the change crosses. ``make masks-check`` compared its GDS with
revision B's and found differences on ``M1`` to ``M7`` and ``V1`` to
``V6`` only (193 via placements of revision B and 286 of revision B1
differ, with the top cell's own wires; working build). ``M1`` changes by
the enclosures of new vias onto cell pins. ``V0``, every base layer,
``M8``, ``M9`` and the supply straps stay, so the base wafers of revision
B serve. The upper masks change because the change routes two clock
leaves and the apply-or-reset net (131 um) again, which take the upper
layers.

The arcs of the timing models that move against revision B's (``python3
scripts/liberty_diff.py``, largest fall and rise in ps over the arcs of
each row) are given in the following table; every other arc moves by
less than 1.3 ps.

========================================================= =============== ===============
Arcs                                                      SS, fall / rise FF, fall / rise
========================================================= =============== ===============
setup of ``ahb_htrans``, ``ahb_hsel``, ``ahb_hready``     +0.0 / +39.0    +0.0 / +15.3
minimum period, ``clk_fab``                               +0.0 / +41.7    +0.0 / +18.2
clock tree path, ``clk_ch``, minimum                      +0.0 / +73.9    +0.0 / +43.6
clock tree path, ``clk_ch``, maximum                      +0.0 / +6.6     -0.1 / +0.0
minimum pulse width, ``clk_ch``                           -0.2 / +4.4     +0.0 / +0.0
========================================================= =============== ===============

The AHB setup arcs grow by the two gates that OR the ``STATUS`` read into
bit 7 of the read data, and stay inside the 1.1 ns budget of section 6.
The minimum clock tree path of ``clk_ch`` rises from 79.8 to 150.8 ps at
SS (first point of the table), since no spare flip-flop is left on a net
that feeds clock gates: revision B's fell by 78.9 ps against
``tdmr_eco2``'s, and revision B1's lies 5.1 ps below ``tdmr_eco2``'s at SS
and 1.2 ps above it at FF. The chip's clock tree, if balanced to these
arcs, should be balanced to revision B1's. The port arcs carry the clock
latency of their own registers and move by less than 1.3 ps, apart from
the AHB setup arcs above.
