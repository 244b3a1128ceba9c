.. ===========================================================================
.. grade-03.rst : closure trials of the 1.0 GHz grade
.. ===========================================================================

======================================
grade-03: closure of the 1.0 GHz grade
======================================

1 Run
=====

Run grade-02 met timing with +9.0 ps on an AFE input and left three
things to mend: the hold repair had used SLVT buffers, the setup margin
was thin for a grade whose record allows 20 ps of drift, and the grade's
pins had not been compared with the 850 MHz block's. Each trial below
added one fix to the one before, ran ``make GRADE=1ghz final`` in a clone
of its own on 6 or 8 threads (about 3 minutes), and where its flow timing
justified it, the sign-off command's timing checks
(``--only slack,clocks,electrical``) or the whole run.

- A: hold repair with LVT cells only (``repair_hold`` in
  ``flow/corners.tcl``);
- B: A, and every path synthesized for 96% of the period (``SYNTH_AIM``);
- C: B, and every register on a channel port path that the tree clocks
  more than 5% of the period after the mean arrival moved one buffer up
  the tree (``flow/cts.tcl``);
- D: C, and the pins of the 850 MHz block, position for position
  (``flow/pin_positions.tcl``).

2 Result
========

The figures are given in the following table, setup at SS in the
functional mode and hold at FF, in ps.

=============================== ========= ========= ========= ========= =========
Figure                          grade-02  A         B         C         D
=============================== ========= ========= ========= ========= =========
synthesis aim                   1         1         0.96      0.96      0.96
utilization at the floorplan    53.69%    53.69%    54.09%    54.09%    54.09%
setup, flow, final              +10.0     +4.4      +16.6     +21.2     +16.5
setup, sign-off                 +9.0      not run   +19.8     +25.0     +20.9
hold, sign-off                  +11.5     not run   +11.5     +11.7     +11.6
port registers from the mean    36.6      not run   57.7      40.9      38.1
SLVT share                      16.44%    not run   not run   not run   8.82%
hold buffers                    1,227     1,228     1,185     not run   1,607
sign-off verdict of the checks  timing    not run   clocks    timing    timing
run                             pass                fail      pass      pass
=============================== ========= ========= ========= ========= =========

A changed nothing before the route stage: the tree stage's hold repair
had used no SLVT cell in grade-02 either. The 48 SLVT hold buffers left in
A were swapped to SLVT afterwards by setup repair. B gained 11 ps at
sign-off and halved the SLVT share, but the sign-off clock check failed:
``u_input.hold_copy[6]``, one of the copies of the formatter hold register
that sit by the clock gates they enable, was clocked 57.7 ps after the
mean arrival, against the 50 ps (5% of 1000 ps) that the port budgets
allow. At the tree stage the flow read three such copies 62 to 74 ps
late. C moved exactly those three, and the copy then read 40.9 ps. A first
form of C with a bound of 3% moved 21 port registers, among them every
AFE sample flip-flop, and was not kept, because an earlier capture clock
takes setup time from the AFE inputs.

The view check then found the grade's AHB pins moved along the north edge
against the 850 MHz LEF: the pin placer orders pins by the netlist's
connections. D places every signal pin from the 850 MHz block's final
DEF, and the grade's LEF equals the 850 MHz LEF in all 179 pins and the
outline.

3 Diagnosis
===========

The margin comes from synthesis: at 96% of the period the branch metrics
and timing loops get wider carry networks, and fewer cells need SLVT. The
worst sign-off path of D runs from survivor memory 1's read data into the
traceback (+20.9 ps), with the timing loops and branch metrics next to it
and the AFE inputs above them.

With the 850 MHz pins, the hold repair of D took 1,607 buffers against
1,185 in B, most of the increase on the delay memories' write data (537
against 207 in grade-02). These are the 50 ps input hold checks of
memories whose write data comes from the equalizers beside them, and the
placement that the fixed pins gave moves those launch registers. The
count stays a listed weakness of the grade.

4 Decision
==========

D is the grade's layout for release 1.1. Its full sign-off is recorded in
runs/release-1.1.rst.
