.. ===========================================================================
.. extract-01.rst : recovery wire check at revision B, cause and fix
.. ===========================================================================

==============================================================
extract-01: the recovery's wire check at revision B (row S8)
==============================================================

1 Cause
=======

The recovery stage checks that it moved no wire by comparing its final
extraction with the start's SPEF (``scripts/spef_compare.py``). At
revision B that compare failed on 861 nets with every wire equal, so the
GDS check stood in (design review, row S8). The two extractions were made
from the same database in sessions that read different Liberty. The
flow's own stages (``flow/corners.tcl``) read only the RVT buffer and
sequential views, so revision B's 336 RVT spare gates and tie cells
(``TIELOx1``, ``NAND2x1``, ``NOR2x1``, ``XNOR2x1``, ``AOI21x1``,
``AOI22x1``) have no Liberty cell there, and the extractor then gives
their pins capacitance of their own. The recovery's session
(``flow/eco2_load.tcl``) reads every view. The threshold swaps play no
part, and the ECO levels carry no cell without Liberty, so their compare
holds.

One database, ``build/b/final/tdmr.odb``, was extracted in each session.
The results are given in the following table.

=================================== ======================================= =================================
Session                             Extraction                              Against the flow's ``final.spef``
=================================== ======================================= =================================
``flow/finish.tcl`` again           477,184 pieces of metal, 147,103 ccs    byte-equal
layout session, SLVT LEF added      477,184 pieces, 147,103 ccs             byte-equal
layout session, AO, OA and simple   470,089 pieces, 147,053 ccs             861 nets differ
RVT Liberty added
recovery session                    470,089 pieces, 147,053 ccs             861 nets differ
=================================== ======================================= =================================

The start extracted in the recovery's session against the recovery's
final extraction gave ``SPEF PASS 48001 nets with the same connections and
total capacitance (tolerance 1e-04), cells in any threshold; 3 nets split
otherwise``. One tie net shows the mechanism: in the flow's SPEF,
``spare_g43_lo_0`` has 25.6 aF on the ``NAND2x1`` input and 0 on the
``INVx2`` input (whose Liberty is read), and its total falls from 0.590 to
0.201 fF in the recovery's session.

The 861 nets are given in the following table. The "up to 0.4%" of the
former review row came from the five lines that the compare prints.

================================== ===== ===============================
Nets                               Count Change of total capacitance
================================== ===== ===============================
spare tie nets ``spare_gNN_lo_T``  96    -16.7% to -66.0%
coupling neighbours of tie nets    10    -0.01% to -0.92%
other nets beside spare cells      755   -0.01% to -3.31%
================================== ===== ===============================

791 of the 861 nets pass within 1 um of a spare cell without Liberty.
Of the 43,372 nets on a swapped cell, 740 differ, and 121 differing nets
touch no swapped cell.

2 Fix
=====

At revision B the start database is extracted again in the recovery's
session (``flow/eco2_extract.tcl``, ``build/b/eco2/flow/start.spef``), and
the wire check compares the final extraction with that; the GDS check
stays as well. A failed wire check now removes the final DEF, so that the
next make run checks again. The ECO levels keep their compare with the
released SPEF, and their make variables and hash lists are unchanged.

On a scratch copy of the working build, ``make REVISION=b eco2-final``
printed the ``SPEF PASS`` line above and rewrote ``tdmr.def``,
``tdmr.odb``, ``tdmr.v``, ``tdmr.spef`` and ``final.spef`` byte-equal to
the working build's. With one M4 wire of net ``_20000_`` made 0.576 um
longer in a copy of the recovered database, and a control copy encoded
the same way with the original wire, the compare gave::

   control: SPEF PASS 48001 nets ... 3 nets split otherwise
   wire:    SPEF differ net *19800: total 0.000316852 / 0.000383908
            SPEF FAIL 14 differences

and through make the final DEF was removed (``Error 1``). A first damage
test that edited a DEF copy and read it back failed its control too
(48,073 differences), since reading a DEF numbers the nets anew, so the
database was edited instead.

3 Not checked
=============

- The recovery still times its swaps on the flow's SPEF, where nets beside
  the spares carry up to 3.3% more capacitance. Changing that would change
  revision B's views, so it stays.
- Reading the missing RVT Liberty in the layout stages would remove the
  cause, but changes the flow's database and SPEF; not tried.
- Where the 7,095 extra pieces of metal come from was not traced.
- At the 1.0 GHz recovery level the two extractions differ by 3 pieces
  (472,587 against 472,590) and the compare passes; not looked into.
- A change below 1e-4 of a net's total capacitance passes by design.
