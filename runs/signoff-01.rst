.. ===========================================================================
.. signoff-01.rst : first whole sign-off run on the routed layout
.. ===========================================================================

=====================================
signoff-01: first whole sign-off run
=====================================

1 Run
=====

``signoff run signoff/tdmr.toml -j 8`` was run on the layout of commit
e816901 (M7 straps at the 7.4 um offset), built again from the power grid
by ``make layout``. It took 13 minutes.

2 Result
========

Of 29 checks that apply, 26 passed and three failed. The report's lines of
the three were::

  FAIL  structure    5 of 6 items passed
          fail unread_input: 1 unread inputs not listed ... ahb_htrans[0]
  FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 61791 crossings with no [[crossing]] entry
  ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for tdmr

The main figures of the passing checks are given in the following table.

============================= =============================
Figure                        Value
============================= =============================
setup slack, func SS          +58.9 ps
hold slack, func FF           +9.8 ps
hold slack, func SS           +29.4 ps
setup slack, shift SS         +837.8 ps
IR drop (worse rail)          2.43% (17.0 mV), limit 3%
power, workload at TT         42.98 mW
synthesized cells             38,549
cell area (no fill, no taps)  6,127.4 um2
wire length                   229,993 um, nothing on M8/M9
coverage                      lines and branches 100%
mutants                       30 of 30, 19 of 20 in control
============================= =============================

The ``rtl`` check rests 923 of its 17,721 compare points, all in the branch
metric registers, on 20,000 random cycles rather than a proof, as its note
says. Memory power and the drop it causes are estimates, since the memory
views carry no power of their own.

3 Diagnosis and fix
===================

``ahb_htrans[0]`` is unread by design, because NONSEQ and SEQ transfers
are handled alike and BUSY like IDLE. It is listed under ``[[allow]]`` with
that reason.

The crossings had not been listed yet. The five schemes of the draft were
entered with their reasons: both reset ports into their synchronisers, the
synchronised channel reset into the fabric's channel-in-reset
synchroniser, the request and acknowledge of the zone handshake, and the
staging register as data qualified by the synchronised request.

``--only structure,crossings`` on the same layout then passed both checks
(7 of 7 items each). The record check needs a run with ``--record``, which
the clean rebuild of ``make signoff`` makes.

4 Not checked
=============

DRC ran on 36 of the die's 154 windows of 10 um, as the command samples
them. The antenna check does not apply to the kit. The memories are black
boxes in DRC and LVS.
