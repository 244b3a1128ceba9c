.. ===========================================================================
.. grade-02.rst : first layout of the 1.0 GHz grade
.. ===========================================================================

===========================================
grade-02: first layout of the 1.0 GHz grade
===========================================

1 Run
=====

The RTL of release 1.0 was synthesized at the grade's 1000 ps clock with
SLVT logic cells allowed next to LVT (flip-flops, clock gates and clock
buffers stay LVT and RVT), and laid out in the fixed outline with the flow
of release 1.0 (commit 6ddc403, ``make GRADE=1ghz final`` on 8 threads, 3
minutes). The sign-off command then ran on it
(``signoff run signoff/tdmr_1ghz.toml``, 13 min 41 s), followed by the
target check.

2 Result
========

Synthesis estimated the layout at -16 ps (the AFE output ports) with
39,355 cells, 21.8% of them SLVT. The flow's own timing at each stage is
given in the following table, SS, functional mode, in ps.

===================== ======= ======
Stage                 Setup   Hold
===================== ======= ======
global placement      +21.5
detailed placement    +41.2
clock tree, repaired  +6.7    -3.5
global route          -18.9   +4.2
repaired              +17.6   +10.3
extracted             +25.2   +7.1
final                 +10.0   +12.1
===================== ======= ======

The first stream failed LVS and DRC: it left the SLVT cells undrawn
(28,973 cells differing from their library, 6,089 M1 area markers). With
the SLVT layouts streamed (commit c07edc3), a rerun of ``--only drc,lvs``
passed both (LVS 7 of 7, DRC 3 of 3). The whole run gave:

::

    SIGNOFF FAIL tdmr_1ghz (not signed off): 26 passed; failed: drc, lvs,
      record; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` had no row for the grade yet. The figures of the run are given
in the following table.

=============================== ===============================================
Figure                          Value
=============================== ===============================================
setup, SS, func                 +9.0 ps, ``afe_sample1[6]`` to ``u_input``
hold, FF                        +11.5 ps, a scan hop in the traceback
synthesized cells               39,350
cells after layout              43,021
utilization at the floorplan    53.69%
SLVT share                      16.44% (7,072 of 43,021 cells)
power at TT, workload           51.14 mW, 37.96 mW of it in the memories
held-power ratio, TT (SS)       4.63% (10.40%)
IR drop, VDD / VSS              2.73% / 2.89% (limit 3%)
throughput, loop latency        2.0000 Gb/s, 17 cycles
wire length                     237,302 um
hold buffers                    1,227
=============================== ===============================================

3 Diagnosis
===========

The grade closes on its first layout: the wider carry networks and the
SLVT cells that synthesis chose at 1000 ps cover the 126 ps of run
grade-01. The worst path is now an AFE input. Its 200 ps between the
AFE's 765 ps and the clock's uncertainty hold an input buffer and five
hold buffers (four of them SLVT), which the zero minimum input delay asks
for at FF. The worst register path lies within a few picoseconds of it.

The repair used SLVT for 57 of its hold buffers. An SLVT buffer gives less
delay for more leakage, so the flow now repairs hold with LVT cells alone
in this grade (``repair_hold`` in ``flow/corners.tcl``).

Hold buffers rose from 675 in the 850 MHz block to 1,227, most of them on
memory inputs (survivor memory data 304, zone memory data 201, delay
memory data 207), whose 50 ps hold at every corner meets faster launch
paths in this grade.
