.. ===========================================================================
.. ahb-01.rst : mutants of revision B1's AHB slave and new checks
.. ===========================================================================

=======================================================
ahb-01: the AHB slave's mutant survivors at revision B1
=======================================================

1 Cause
=======

CI's mutant draw at revision B1 kept the AHB slave out, because a draw
over it left survivors in its write and read sequencing, which the B1
patch does not change (run b1-01, design review row W10). A draw with the
slave open, on the B1 sources of commit ef52f26, caught 26 of 30 in the
draw over all logic and 18 of 20 in the control draw, and left six
survivors in ``fab_ahb``. They are given in the following table.

==== ======= ================================================== ====================================
No.  Draw    Change                                             Outcome
==== ======= ================================================== ====================================
6    all     ``~ahb_hwrite`` stuck at 1 in ``register_read``    read data loaded on register writes
10   all     ``next_state[0]`` stuck at 1 in the                one wait state on every lower-half
             ``ahb_hreadyout`` decode                           zone write
13   all     ``take`` follows ``transfer`` in the four states   a transfer taken while
             with ``ahb_hreadyout`` low                         ``ahb_hready`` is low
16   all     ``access_write`` stuck at 0 where the copy's wait  a lower-half write that waits for a
             ends                                               copy becomes a read
92   control ``memory_read`` stuck at 1                         zone memory enabled every cycle
109  control ``state == RESPONSE_READ_CAPTURE`` stuck at 1 in   memory half on ``ahb_hrdata``
             ``ahb_hrdata``                                     outside a register read's edge
==== ======= ================================================== ====================================

2 Fix
=====

The bench part of the B1 patch extends the ``ahb`` run, since the design
check allows no more than 12 runs, and the bench description's table of
runs lists the new checks. The first write of the word written
twice now goes half by half and each half must end OKAY with no wait
state (interface, section 4.1). Behind the back-to-back zone commands a
lower and an upper half are written. The lower half lands during the copy
and must take 1 to 9 wait states (interface, section 7), the upper half
none, and the word must read back as written. On hand-made copies of the
two mutants, the run failed with::

   CHECK FAILED: zone memory write to 0xd28: error 0, 1 wait states, none expected: lower half
   CHECK FAILED: lower-half write during the copy: error 0, 11 wait states, 1 to 9 expected
   CHECK FAILED: zone 8 word 0 reads 0x8dca719130b18a56, 0x8dca7191bcfe3dcd expected: written behind a zone command

Both copies had passed ``ahb`` and ``zones`` with the earlier bench. On
the B1 sources the lower half takes 9 wait states, at RTL and on the
wired netlist.

The other four survivors change no port behaviour that the interface
defines. Survivors 6 and 109 change ``ahb_hrdata`` only outside the last
cycle of an OKAY read data phase, the only cycle in which it is defined
(interface, section 4.1), since every OKAY read loads it again before that
cycle. Survivor 13 takes a transfer only while the slave's own
``ahb_hreadyout`` is low, when AHB-Lite holds ``ahb_hready`` low and no
transfer exists. Survivor 92 enables the zone memory for reads on every
cycle, while its write enable and addresses are unchanged, so only memory
power changes.

CI now runs two draws at revision B1, each in its own sign-off run:
``signoff/tdmr_b1_mutants.toml`` on the settling window with the slave
kept, as before, and ``signoff/tdmr_b1_ahb_mutants.toml`` on the slave
with the settling window kept. One draw over both put only 4 of its 50
mutants on the settling window, against 22 before.

3 Results
=========

The runs on the working build are given in the following table.

============================================== ==========================================
Run                                            Result
============================================== ==========================================
bench, ``--only lock,design,bench``            ``PASS  bench  16 of 16 items passed``
gate-level runs, ``--only gatesim``            ``PASS  gatesim  24 of 24 items passed``
draw with the slave open, new bench            28 of 30 and 18 of 20 caught, survivors
                                               6, 13, 92 and 109
settling window, ``tdmr_b1_mutants.toml``      27 of 30 and 20 of 20 caught, the 22 in
                                               ``ch_saturation`` all caught
AHB slave, ``tdmr_b1_ahb_mutants.toml``        28 of 30 and 18 of 20 caught, 34 of the
                                               39 in ``fab_ahb``, 1 proved equivalent,
                                               survivors of the four kinds above
============================================== ==========================================

4 Not checked
=============

- A lower-half write in the address phase right after the accepted
  command took 11 wait states on the B1 sources in one experiment, where
  the interface, section 7, bounds the wait at nine. The new check places
  its write two phases later, where it waits 9. The worst case is not
  derived, and neither the RTL nor the interface is changed (design
  review, row W11).
- No full sign-off run of ``tdmr_b1`` has run with the new bench. The
  released views do not depend on the bench.
