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
standard cells after synthesis, 43,000 after layout, and five memory macros. The channel runs on ``clk_ch`` at
850 MHz and decides one bit per track per cycle, 1.7 Gb/s for the pair. The
AHB-Lite configuration slave runs on ``clk_fab`` at 400 MHz, asynchronous to
``clk_ch``. The ports, registers and cycle rules are given in the
Meadowlark-TDMR interface document.

2 Hand-off views
================

``make handoff`` writes the views of the following table to
``build/handoff/``, from the routed database. The README states whether that
database has passed sign-off.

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

The platform supplies no layout for its memory macros, so they appear in the
GDS as cells of their own names without layout. Every figure in the Liberty
models that rests on a memory path is an estimate (section 8).

3 Placement on the chip
=======================

The outline is a rectangle with an aspect ratio of 1.25:1, long side
east-west, sized from the area of the synthesized and scan-inserted netlist at
53% utilization. The die is 133.596 x 106.920 um (14,284 um2), with a core
of 132.516 x 105.840 um inside a margin of 0.54 um, and the LEF gives the
same outline. The block must be placed with each edge facing the
unit that it serves, as given in the following table.

===== ============================================================ ==============================
Edge  Ports                                                        Neighbour
===== ============================================================ ==============================
west  ``afe_sample0``, ``afe_sample1``, ``afe_phase0``,            AFE
      ``afe_phase1``

north ``fmt_hold`` and every ``ahb_`` port                         formatter, AHB-Lite fabric

east  ``sd_valid``, ``sd_bit0``, ``sd_bit1``, ``sd_sample0``,      soft detector
      ``sd_sample1``

south ``clk_ch``, ``clk_fab``, ``rst_ch_n``, ``rst_fab_n``,        clock, reset and test sources
      ``scan_en``, ``scan_in``, ``scan_out``
===== ============================================================ ==============================

The AFE retimes and captures on the far side of its own macro, and the port
budgets assume that it does. Budgets count from the mean clock arrival at the
block's registers, and the Liberty models time each port from the clock
pins. The constraints take every port as driven by a
``BUFx4_ASAP7_75t_R`` and every output as loaded with 10 fF.

Signals use M1 to M7, and M8 and M9 are left empty for the chip's grid, which
can run over the whole block. The block's own grid has M1 and M2 rails, M5 and
M6 straps, and M7 straps that carry the VDD and VSS pins. The chip connects
its M8 straps to these M7 pins where they cross. The static IR drop of the
block is judged with feed points at those crossings, assuming one chip VDD
strap and one chip VSS strap per 20 um. A coarser chip grid is outside that
analysis. The block's limit is 3% per rail from the feed points, and the drop
in the chip's grid adds to it.

4 Clocks and resets
===================

The two clocks are asynchronous, and the block assumes no phase or frequency
relation between them. Every crossing inside the block is a two-flop
synchroniser or held data qualified by a synchronised request. Both clocks
enter on the south edge and drive the block's own trees. The clocks are given
in the following table, with the uncertainties that the block is closed with.

=========== ======== ================= ================ ============
Clock       Period   Setup uncertainty Hold uncertainty Shift period
=========== ======== ================= ================ ============
``clk_ch``  1.176 ns 35 ps             8 ps             10 ns
``clk_fab`` 2.5 ns   75 ps             8 ps             10 ns
=========== ======== ================= ================ ============

Both resets are active low and asynchronous at the port. Each is synchronised
in its own domain and then acts as a synchronous reset, so its clock must run
while it is low. The minimum low times are given in the following table.

============= =========== ================ =======================================================
Reset         Clock       Minimum low time After the reset
============= =========== ================ =======================================================
``rst_ch_n``  ``clk_ch``  8 cycles         the coefficients stay zero until a zone command
``rst_fab_n`` ``clk_fab`` 4 cycles         an open zone command must be written again
============= =========== ================ =======================================================

After power-up both resets must be asserted. After that either reset can be
asserted alone in any cycle, and the two can overlap or follow each other in
either order. The zone memory is never reset, so the zone sets survive both
resets. The Meadowlark-TDMR interface, section 6, gives the port behaviour in
each case.

5 Scan
======

Full scan has 16 chains, from ``scan_in[i]`` to ``scan_out[i]``, built from
SDFH flip-flops and stitched by placement. A chain never mixes the two clock
domains, and chain lengths are balanced within each domain. SDFH has only a
QN output, so every flip-flop inverts along its chain, and the scan-inserted
netlist gives each chain's order and length. The Meadowlark-TDMR interface,
section 2, gives the clock of each chain and the budget of the scan ports.

In the ``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns
(100 MHz). Every clock gate takes ``scan_en`` on its test enable, so every
flip-flop shifts. Every memory enable is forced off while ``scan_en`` is 1,
so shifting never reads or writes a memory. ``scan_en`` must be 0 in
functional operation.

6 Formatter hold and zone switch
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

7 Measured figures
==================

The figures that the SoC receives with the block are given in the following
table. The held-power ratio is taken from the held and active windows of the
workload run on the routed netlist at the typical corner.

================== ======================================== ========================================
Figure             Target                                   Measured
================== ======================================== ========================================
loop latency       at most 18 cycles, 17 by design          measured by the workload run; see the
                                                            README's targets table

held-power ratio   at most 15% of full-load standard-cell   measured by the workload run; see the
                   power                                    README's targets table

throughput         1.7 Gb/s for the pair                    measured by the workload run; see the
                                                            README's targets table

decision latency L not a target                             measured by the latency run, recorded in
                                                            the specification, section 10
================== ======================================== ========================================

8 Memory estimates
==================

The five memory macros have typical Liberty views only. The constraints scale
their delays and checks by 1.45 at SS and by 0.75 at FF, so every timing
figure that rests on a memory path, in the runs and in the hand-off Liberty
models, is an estimate. The IR-drop analysis uses the macro power estimates of
the following table.

====================== ===== ==============
Macro                  Count Power estimate
====================== ===== ==============
``fakeregfile_128x64`` 2     3 mW each
``fakeregfile_64x64``  2     2.5 mW each
``fakeram_256x64``     1     1 mW
====================== ===== ==============
