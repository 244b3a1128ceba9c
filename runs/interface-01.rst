.. ===========================================================================
.. interface-01.rst : six document statements measured on the RTL
.. ===========================================================================

===========================================================
interface-01: copy wait, power-up reset order and four more
===========================================================

1 Cause
=======

Six statements of the interface, the specification and the integration
notes were false or left a port-visible outcome open. The copy's wait
bound of nine cycles was short (design review, row W11), the power-up
rule allowed any reset order, and neither the edge at which ``request``
rises, the value of a register read at the edge that changes it, nor the
end of a data phase cut by the fabric reset was given. The specification
asked for a run-out one sample longer than the interface.

2 Run
=====

Each point was measured on the RTL of commit ``460464e``, at ``tdmr``
(``rtl/``) and at ``tdmr_b1`` (``make b1-src REVISION=b``). The
experiment bench stands outside the repository and is not part of the
testbench. It drives the AHB port cycle by cycle with ``ahb_hready`` tied
to ``ahb_hreadyout``, and was built once for each RTL by the simulator in
two states, so that a seed gives each power-up state at random. Edges of
``clk_fab`` are counted from A, the edge that ends an accepted
``ZONE_CMD`` write's address phase. The fabric clock ran at 2.5 ns and the
channel clock at 1.176 ns, and at 1.0 ns for the power-up runs.

3 Results
=========

Both RTLs gave the same figures at every point. The waits of a zone
memory access behind an accepted command are given in the following
table. Without the copy a write takes no wait state and a read two.

====================== =========== ========== =================
Access address phase   Write waits Read waits Excess over idle
ends at
====================== =========== ========== =================
A+1                    11          13         11
A+2                    10          12         10
A+3                    9           11         9
A+11                   1           3          1
A+12 and later         0           2          0
====================== =========== ========== =================

``request`` rose at A+11 in every trial, as the RTL gives it, since the
copy reads words 0 to 7 at A+2 to A+9 and loads the last at A+10. A
``STATUS`` read whose address
phase ends at A+11 returns ``request`` at 0, and one ending at A+12 returns
1. Register reads took no wait state at any offset. A ``STATUS`` or
``ZONE_CMD`` read whose address phase ends at A+1 returned the old zone,
and from A+2 the new one.

For the fabric reset, F1 is the first edge that captures the low level on
``rst_fab_n``. In 51 trials a zone memory read or write waiting for the
copy met the reset at one of 17 offsets. Each of the 29 whose data phase
was still open at F3 ended at F4 with OKAY, and the other 22 ended as
without the reset. A refused transfer whose ERROR response had begun
before F3 ended at F4 with its second ERROR cycle.

The power-up runs are given in the following table. A run counts as
applied when a phase code leaves 64 or ``sd_sample0`` or ``sd_sample1``
turns non-zero, with no AHB transfer made. The same seeds gave the same
counts at both RTLs.

=================================================== ========= ========= ===============
Reset order after power-up                          850 MHz   1.0 GHz   ``STATUS`` at
                                                                        ``tdmr_b1``
=================================================== ========= ========= ===============
``rst_ch_n`` low 14 channel cycles, ``rst_fab_n``   6 of 64   6 of 64   not read
400 channel cycles later, ``fmt_hold`` random
both at minimum length, ``rst_fab_n`` falling 3 to  6 of 100  3 of 100  0x000000B0 when
8 channel cycles after ``rst_ch_n``                                     applied,
                                                                        0x00000080
                                                                        otherwise
``rst_ch_n`` rising 4 to 7 ``clk_fab`` cycles after 0 of 400  0 of 400  0x00000080
``rst_fab_n`` falls
=================================================== ========= ========= ===============

In the first order the codes left 64 between 32 and 53 channel cycles
after the channel reset ended, and stayed so after the fabric reset.

The run-out was not simulated at its exact length. The beat of step m is
registered at active edge m + L (specification, section 4.8), so the beat
of the old zone's last step lands on the active edge of the last of
L + max(d_0, d_1) run-out samples, before the held edge of the apply.
That is the condition the bench's run-out check tests.

4 Fix
=====

Only documents change. The interface, section 7, gives the copy's wait as
ending after the edge at which ``request`` rises, at most eleven cycles
beyond idle, section 4.4 gives that edge, section 4.2 the value of a
register read, and section 6 the order of the resets after power-up and
the end of a cut data phase. The integration notes, section 7, carry the
reset order, and the specification's sections 2.2 and 5.4 the cut data
phase and the run-out of L + max(d_0, d_1) samples.

5 Not checked
=============

- The bench is unchanged. No bench run places a zone memory access in
  the first two address phases after a command, and its cases use a
  run-out longer than the minimum.
- The experiment bench is not committed, so these figures cannot be
  rebuilt from the repository. No netlist was run.
- The power-up runs drew 64 to 400 start states each, and the reset order
  rule rests on them and on the fabric reset's own minimum, not on a
  proof.
