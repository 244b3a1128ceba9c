.. ===========================================================================
.. equiv-01.rst : equivalence of the synthesized and placed netlists
.. ===========================================================================

======================================
equiv-01: netlists against the RTL
======================================

1 Run
=====

``make equiv`` proved the synth-02 netlist equal to the RTL, and
``make equiv-flow`` proved the netlist of the layout-01 global placement,
with its SDFH flip-flops, stitched chains and repair buffers, equal to the
RTL. Both hold ``scan_en`` at 0, list both clocks and take the memories as
boxes compared at their pins. The second takes ``scan_out`` off the
reference and turns it into a wire in a copy of the netlist.

2 Result
========

Both jobs ended with exit code 0: each netlist was proved equal to the RTL,
with the registers matched freely and every memory compared at its pins.
They took 36 s and 34 s on four threads. The verdict is quoted in
``tools/log_excerpts.rst``.

3 Not checked
=============

Glitches and crossings are not judged by these proofs, and with ``scan_en``
held at 0 the shift mode is not compared. The reference of the RTL holds
one constant x, so an unknown value of the RTL may take any value in the
netlist.
