.. ===========================================================================
.. targets-01.rst : targets outside sign-off, measured and failed once
.. ===========================================================================

==============================================
targets-01: targets that sign-off leaves out
==============================================

1 Run
=====

``make targets`` measures the targets of the requirements that ``signoff``
does not judge and writes ``build/targets/report.txt``. It works on the
routed layout in ``build/final`` once that exists, with the extraction that
the finishing stage writes (``build/flow/final.spef``), and on the detailed
placement with estimated parasitics until then. Each target prints one line
``TARGET key value limit verdict``. A target that cannot be measured prints
``unmeasured`` and fails, and the make target then exits with 1.

The source of each figure is given in the following table.

========================= ==================================================================
Target                    Source
========================= ==================================================================
utilization_floorplan     utilization line of ``scripts/check_floorplan.py`` on
                          ``build/flow/floorplan.def``
slvt_share                cells of the final netlist by threshold suffix (taps and fillers
                          are not in the netlist)
clock_skew, clock_latency OpenROAD at TT with the SPEF and ``constraints/func.sdc`` read
                          with ``clock_tree_built`` set; late rising arrival at every
                          flip-flop clock pin of the clock, skew as its spread and latency
                          as its mean
held_power_ratio          standard-cell power of the held window over that of the active
                          window at TT, from a gate-level workload run of the final netlist
loop_latency, throughput  ``bench_loop_latency_cycles`` and ``bench_throughput_gbps`` of the
                          newest sign-off report whose bench passed, refused when an RTL or
                          bench file is newer than the report
========================= ==================================================================

2 Held power
============

The workload run (``+test=workload +seed=1 +old_zone_last=1999``) is
simulated three times on the netlist in four states. The whole run must end
with ``BENCH PASS`` and gives the two windows. Each window is then run again
up to its close, and the simulator records the activity of every net of
``tdmr`` from the window's start in SAIF. The cell models are run-time
copies of the platform's RVT models in ``build/targets/power/cells``,
renamed for the L and SL cells.

In these copies the flip-flop and latch outputs are delayed by 10 ps. With
zero-delay cells a clock behind tree buffers or a hold gate arrives some
delta cycles after its root, and data launched at the root would otherwise
be captured on the same edge. Registers start from seeded random values, as
at power-up, and a window with more than 1% of its net time at X is
refused.

The timer annotates pins and the simulator records nets, so each net's
record is copied to every pin on the net. An activity file that lacks any
net of the netlist is refused as a record of another netlist. OpenROAD
annotated 170,971 of 170,998 pins in each window, the rest being unconnected
outputs such as the ``CON`` pins of full adders. Standard-cell power is the
report's total less its Macro group. The SS figure uses SS Liberty with the
same SPEF, because the finishing stage extracts one corner.

3 Results
=========

The figures are given in the following table. The placed column is of a
detailed placement of 40,871 cells before the clock tree. Its clock figures
are of the unbuffered clock nets through the hold gates, and its power
rests on estimated parasitics and ideal clocks, so all of them are
estimates. The routed column is of ``build/final/tdmr.def`` (sha256
``b872f59fda18``, 43,183 cells) with ``build/flow/final.spef``
(``4c53d0a62f15``) on commit ``42b3287``.

===================== ============== ============== ============ =======
Target                Limit          Placed         Routed       Verdict
===================== ============== ============== ============ =======
utilization_floorplan 53 +/- 1 %     52.95 %        53.12 %      pass
slvt_share            at most 32 %   0.00 %         0.00 %       pass
clock_skew_ch         reported       1654.0 ps      19.9 ps      pass
clock_latency_ch      reported       1219.0 ps      179.1 ps     pass
clock_skew_fab        reported       287.5 ps       10.0 ps      pass
clock_latency_fab     reported       486.7 ps       150.5 ps     pass
held_power_ratio      at most 0.15   0.0154         0.0487       pass
held power ratio, SS  reported       0.0624         0.0909
loop_latency          at most 18     17 cycles      17 cycles    pass
throughput            at least 1.7   1.7007 Gb/s    1.7007 Gb/s  pass
===================== ============== ============== ============ =======

The utilization figures come from two floorplans, because the floorplan was
rebuilt between the runs. The routed netlist has 43,148 LVT and 35 RVT cells
(the hold gates). The report of the routed run reads::

  NOTE clock_skew_ch TT, routed, build/final/tdmr.def with build/flow/final.spef:
    5157 register clock pins, late arrival 166.2 to 186.2 ps, mean 179.1 ps, earliest 144.7 ps
  NOTE held_power_ratio ... TT held 0.764 mW over active 15.686 mW; SS held 1.211 mW over active 13.325 mW
  TARGET held_power_ratio 0.0487 <=0.15 PASS

While held, the clock tree above the hold gates keeps switching, and its
Clock group takes 0.545 mW of the 0.764 mW. This is why the ratio rose from
1.5% at placement, where the tree was not yet built. OpenROAD's own
``report_clock_latency`` gives a larger skew for ``clk_ch`` than the table
(37.7 ps on the earlier routed layout), because it takes the early arrival
of one pin against the late arrival of another, with the constraints'
derates of 0.95 and 1.05.

4 Failures on damaged inputs
============================

Each measurement was run on a damaged copy of its input, in
``build/targets/demo``, against a routed layout of the same day (sha256
``20ddb2bde377``) whose own run passed all nine targets with a held power
ratio of 0.0499. Each damaged run ended with exit code 1, as the following
table shows.

===================== ============================================ ==========================================
Target                Damage                                       Report
===================== ============================================ ==========================================
utilization_floorplan floorplan DEF with every row above y = 90 um ``TARGET utilization_floorplan 62.72%
                      removed, which shrinks the core              53+-1% FAIL``
slvt_share            netlist with 2 of every 5 LVT cells renamed  ``17240 SLVT, 25860 LVT, 35 RVT of 43135
                      to SLVT                                      cells``, ``39.97% <=32% FAIL``
clocks                SPEF path that does not exist                ``SPEF ... does not exist``, all four
                                                                   ``unmeasured ... FAIL``
clocks                DEF with the ``clk_ch`` port renamed         ``clk_ch is a virtual clock and reaches
                                                                   no register``, all four ``unmeasured``
held_power_ratio      active and held activity files swapped       ``TARGET held_power_ratio 20.0373 <=0.15
                                                                   FAIL``
held_power_ratio      activity files recorded on the placed        ``no record of 3466 nets ... recorded on
                      netlist                                      another netlist``, ``unmeasured``
held_power_ratio      netlist with one XOR2 turned into XNOR2      ``CHECK FAILED: case workload step 299:
                                                                   phase codes 60 65, model 59 65``,
                                                                   ``unmeasured``
loop_latency          report without ``bench_loop_latency_cycles`` ``but no bench_loop_latency_cycles``,
                                                                   ``unmeasured``
throughput            report with ``bench_throughput_gbps`` 1.65   ``TARGET throughput 1.6500Gb/s
                                                                   >=1.7Gb/s FAIL``
===================== ============================================ ==========================================

The stale-report rule also fired without help. During development an RTL
change landed after the newest bench report, and both bench targets failed
with ``build/signoff/ci/report.json is older than rtl/fab_ahb.sv (make
bench)`` until a new report was written.

5 Not checked
=============

The clock figures have no limit, so only their failure to measure was
shown. The activity of the memories' internal nets is recorded but not
priced, since macro power is left out. The SS ratio rests on the typical
extraction. Glitches are not counted, because the run has zero-delay cells.
The whole run takes about three minutes, most of it in reading Liberty for
the two power corners.
