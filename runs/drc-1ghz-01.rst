.. ===========================================================================
.. drc-1ghz-01.rst : further DRC draws on the released 1.0 GHz layout
.. ===========================================================================

==============================================================
drc-1ghz-01: eight further DRC draws on the 1.0 GHz release
==============================================================

1 Run
=====

Run signoff-06 made eight further draws of DRC windows on the 850 MHz
release and run eco1-02 on both ECO layouts, but no run had drawn them on
the released 1.0 GHz layout. ``make GRADE=1ghz drc-draws`` runs
``signoff run signoff/tdmr_1ghz.toml --only drc -j 4 --seed N`` for seeds
1 to 8, two at a time, each into a folder of its own under
``build/1ghz/drc``, on the GDS of ``build/1ghz/final`` in the working
checkout at commit fc56d4e, whose hand-off views equal those of run
release-1.2 byte for byte (``build/1ghz/handoff/tdmr.gds``
d52123f9...). The draws shared the machine with bench and ECO work, so
each took 14 to 17 minutes, and the whole call 61 minutes.

2 Result
========

Every draw passed, with no marker in a judged rule. The verdict of each
draw and the markers in the rules that stock blocks break too, which the
check does not judge (count, and rules in brackets, from the draw's
``drc/violations.txt``), are given in the following table, with the
markers of the 1.0 GHz ECO layout's draws of the same seed from run
eco1-02 beside them.

==== ================= ============= ================ ==============
Seed Release, verdict  markers       ECO (eco1-02)    ECO - release
==== ================= ============= ================ ==============
1    PASS 3/3, 825 s   17,280 (12)   17,294 (12)      14
2    PASS 3/3, 834 s   16,817 (12)   16,821 (12)      4
3    PASS 3/3, 911 s   15,978 (13)   15,992 (13)      14
4    PASS 3/3, 915 s   16,743 (13)   16,770 (13)      27
5    PASS 3/3, 918 s   16,545 (12)   16,572 (12)      27
6    PASS 3/3, 928 s   16,705 (12)   16,748 (12)      43
7    PASS 3/3, 997 s   17,850 (13)   17,858 (13)      8
8    PASS 3/3, 964 s   17,314 (12)   17,314 (12)      0
==== ================= ============= ================ ==============

Each seed counts 0 to 43 more unjudged markers on the ECO layout than on
the release, as at 850 MHz (5 to 54), so each seed draws the same windows
on both layouts and the ECO's cells and wires add markers in the stock
rules only. The command does not print which windows a draw took, so how
many of the 154 windows the nine draws of the layout (these eight and the
release run's) covered together is not known, and DRC of the whole die
stays open. The memories stay black boxes.
