.. ===========================================================================
.. grade-01.rst : release 1.0 layout timed at the 1.0 GHz clock
.. ===========================================================================

==================================================
grade-01: the release 1.0 layout at a 1.0 ns clock
==================================================

1 Run
=====

The routed layout of release 1.0 (final DEF 270d35fb..., hand-off SPEF
504f6145...) was timed, with no new layout, at the clock of the 1.0 GHz
grade: the constraints of ``constraints/1ghz/func.sdc`` (clk_ch 1000 ps,
35 ps setup uncertainty, the neighbours' port budgets unchanged in ns), SS
at 0.63 V and 100 C, functional mode, propagated clocks. The script
``scripts/grade_paths.tcl`` groups the setup endpoints by unit and profiles
the worst path of each unit::

    GRADE_DB=build/final/tdmr.odb GRADE_SPEF=build/handoff/tdmr.spef \
    GRADE_SDC=constraints/1ghz/func.sdc GRADE_OUT=build/grade-01 \
      <layout tool> scripts/grade_paths.tcl

At 1176 ps the same layout signs off with +57.4 ps (run signoff-05), so
about -118 ps were expected at 1000 ps.

2 Result
========

Of 13,428 timed endpoints, 692 fail, with a total of -38.6 ns. The units
with failing endpoints are given in the following table. Depth counts the
cells of the worst path, clock-to-output included. The cells column is
the delay in cells, the nets column the delay in the nets' resistance (a
wire's capacitance counts in the delay of its driver).

================================== ======= ====== ====== ===== ====== ==== =========================================
Unit                               Ends    Fail   Worst  Depth Cells  Nets Cell mix of the worst path
                                                  ps                  ps
================================== ======= ====== ====== ===== ====== ==== =========================================
branch metric, 64 branches         1,280   353    -126.0 30    968    4    11 FA, 3 MAJ, 5 INV, 11 AO/OA and gates
equalizer 1                        562     38     -125.9 28    967    3    14 FA, 6 MAJ, 4 INV, 4 others
equalizer 0                        562     33     -115.3 23    943    3    15 FA, 3 MAJ, 5 others
exchange                           204     6      -111.0 27    955    12   no adder: 20 AO/OA complex gates
timing loop 1                      392     19     -110.4 25    949    3    13 FA, 1 MAJ, 11 others
traceback                          1,204   2      -109.1 21    720    5    no adder: AO/OA gates from a survivor RAM
timing loop 0                      392     20     -106.0 27    958    3    15 FA, 12 others
ACS, 16 states                     448     221    -68.4  20    926    8    10 FA, 2 MAJ, 3 INV, 5 others
================================== ======= ====== ====== ===== ====== ==== =========================================

No other unit fails. The AFE ports keep their budget: ``afe_phase0`` and
``afe_phase1`` have +27.8 and +22.6 ps, and the input registers of
``u_input`` +16.0 ps. The fabric clock keeps over 700 ps.

The paths of the plan's two known risks were measured on their own:

============================== ====== ===== ====== =========================
Path                           Slack  Depth Length Nets
                               ps           um     ps
============================== ====== ===== ====== =========================
equalizer ``y`` to the branch  +560.8 5     135.4  12
metrics' sample registers
ACS metric to ACS metric       -68.4  20    63.0   8
ACS metric to exchange         -111.0 27    82.5   12
============================== ====== ===== ====== =========================

3 Diagnosis
===========

The wall is logic depth in one-size full adders. Five of the eight units
fail on a chain of 10 to 15 ``FAx1`` in series: the carry ripple of the
adders that synthesis built for a 1176 ps clock, in LVT. The exchange and
the traceback have no adder: their worst paths are 20 or more LVT
complex gates. No failing path spends more than 12 ps in its nets.

- Faster adder structures: the branch metrics, both equalizers, both
  timing loops and the ACS. Synthesis builds each sum as one tree with
  one carry network whose width follows the time the path has, so a
  netlist built for 1000 ps gets wider carry networks where they are
  needed without a change of the RTL.
- SLVT: every failing unit. A 1000 ps netlist in LVT alone is estimated by
  synthesis to miss the clock by 50 ps; with SLVT logic cells beside LVT
  it is estimated at -16 ps on the AFE output ports and +12 ps on the
  worst register path, with 21.8% of its cells in SLVT.
- Placement: the equalized samples cross 135 um of the die from the
  equalizers in the north-east to the branch metrics in the west, but the
  path is registered at both ends and keeps +560.8 ps, so that travel
  costs nothing at 1.0 GHz. The path-metric recursion runs 63 um within
  the ACS and 82.5 um into the exchange, with 8 and 12 ps in the nets, so
  the islands of the ACS add little at this clock and placing the ACS and
  the exchange together is not needed for timing. Their wire capacitance
  is counted in the cell delays, and is taken up again if a layout of the
  grade shows these paths worst.

4 Decision
==========

The first layout of the grade (run grade-02) is synthesized at the 1000 ps
clock with SLVT logic cells allowed next to LVT, with the RTL and the
flow of release 1.0 unchanged.
