.. ===========================================================================
.. eco1-02.rst : further DRC draws and view damage on the ECO layouts
.. ===========================================================================

===================================================================
eco1-02: further DRC draws and view damage on both ECO layouts
===================================================================

1 Run
=====

The ECO reroutes nets, so the eight further draws of DRC windows that run
signoff-06 made on the 850 MHz release were repeated on each ECO layout
(release 1.1 ran none on the 1.0 GHz layout). ``make eco1-drc-draws``
(and ``GRADE=1ghz``) runs ``signoff run signoff/NAME.toml --only drc -j 4
--seed N`` for seeds 1 to 8, two at a time, on the GDS of ``build/eco1``
(``build/1ghz/eco1``) in the working checkout, whose views equal those of
run release-1.2 byte for byte. The draws shared the machine with that run,
which is why a draw took 13 to 20 minutes against about 6 in signoff-06.
At 850 MHz seed 1 ran alone, and seeds 2 to 8 in a second call after the
first had been stopped to give the release run the cores.

2 Result
========

Every draw passed, with no marker in a judged rule. The verdict of each
check (items passed of items, time) and the markers in the rules that
stock blocks break too, which the check does not judge (count, and rules in
brackets), are given in the following table, with the first row for the
draw of the whole sign-off run of release-1.2 and the markers of the
850 MHz release's draws from run signoff-06 beside them.

========= =============== ================= ============= ================= =============
Seed      850 MHz release 850 MHz ECO       markers       1.0 GHz ECO       markers
========= =============== ================= ============= ================= =============
whole run 16,067          PASS 3/3, 1263 s  16,108 (12)   PASS 3/3, 1274 s  17,123 (13)
1         18,143          PASS 3/3, 1055 s  18,160 (12)   PASS 3/3, 987 s   17,294 (12)
2         16,650          PASS 3/3, 990 s   16,671 (11)   PASS 3/3, 998 s   16,821 (12)
3         16,534          PASS 3/3, 997 s   16,555 (12)   PASS 3/3, 778 s   15,992 (13)
4         17,415          PASS 3/3, 1190 s  17,446 (11)   PASS 3/3, 787 s   16,770 (13)
5         17,659          PASS 3/3, 1178 s  17,693 (12)   PASS 3/3, 801 s   16,572 (12)
6         17,149          PASS 3/3, 1078 s  17,203 (11)   PASS 3/3, 802 s   16,748 (12)
7         17,844          PASS 3/3, 998 s   17,882 (12)   PASS 3/3, 807 s   17,858 (13)
8         18,094          PASS 3/3, 1107 s  18,099 (12)   PASS 3/3, 821 s   17,314 (12)
========= =============== ================= ============= ================= =============

At 850 MHz every seed counts 5 to 54 more unjudged markers on the ECO
layout than on the release, so each seed draws the same windows on both,
and the ECO's new cells and wires add a few markers in the stock rules
only. The command does not print which windows a draw took, so how many of
the 154 windows the nine draws of each layout covered together is not
known, and DRC of the whole die stays open. The memories stay black boxes.

3 Damage run of the view checks
===============================

``make eco1-check-views-damage`` (and ``GRADE=1ghz``) damaged copies of
each ECO level's views one at a time (a LEF pin moved to another layer, the
LEF outline narrowed, a pin moved off the released position, a Liberty
port removed, a setup arc put on a reset pin, an AHB arc made 100 ps
later, a scan input opened in the netlist, a SPEF net removed and a port
misspelt in the SDC) and ran the view checks on each. Each grade's run ended ``DAMAGE PASS: 9 of 9 damaged
copies failed their check``; release 1.1 had made this run on the 850 MHz
views only.
