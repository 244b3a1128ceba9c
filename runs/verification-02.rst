.. ===========================================================================
.. verification-02.rst : memory models and the last surviving mutant
.. ===========================================================================

==================================================
verification-02: memory output after a missed read
==================================================

1 Run
=====

After verification-01 one control mutant still survived::

  survivor 100 (control): rtl/delay_ram.sv:66: u_delay_memory.read_last stuck at 1

With ``read_last`` stuck at 1 the wrapper always passes the memory output
instead of its capture register. The project's memory models held their
read data while no read was issued, so both sources carried the same word
and no run could tell them apart.

2 Fix
=====

The design never uses a memory output after an edge without a read, which
is why the capture registers exist. The three memory models now invert
their output on every edge without a read, so that any use of such data
changes the results. The RTL is unchanged.

3 Result
========

The counts before and after are given in the following table, from
``signoff run signoff/tdmr.toml --only lock,design,bench`` and
``--only mutants``.

=============================== ============== ==============
Figure                          held output    inverted output
=============================== ============== ==============
bench runs passing              11 of 11       11 of 11
mutants caught, all             30 of 30       30 of 30
mutants caught, control         19 of 20       20 of 20
=============================== ============== ==============

The mutant is now caught by the ``unused_fields`` case run. The gate-level
runs and the whole sign-off were run again with the new models (run
signoff-03).
