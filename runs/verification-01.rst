.. ===========================================================================
.. verification-01.rst : scan shift, reset X-check, coverage, mutants
.. ===========================================================================

===================================================
verification-01: scan shift, X-check and mutants
===================================================

1 Scan shift
============

``make scan-shift`` traced the chains of the placed netlist
(``build/flow/placed.v``, sha256 ``a9927a4fa303``) from each ``scan_in``
port through buffers, inverters and SDFH ``SI`` to ``QN`` stages to its
``scan_out`` port, and then shifted a pattern through all 16 chains at once
in the four-state simulator with ``scan_en`` at 1 and both clocks at 10 ns.
Each chain received a 1, its own number in four bits, a 0 and eight
repetitions of 0011, 38 bits in all. The trace also found every SDFH on
exactly one chain and one clock root per chain.

The chains derived from the netlist are given in the following table. Every
SDFH stage inverts, and the inverters counted are those that repair placed
in the links and at the ports.

===== =========== ====== ========= ======= ========== ============
Chain Clock       Length Inverters Buffers Inversions ``scan_out``
===== =========== ====== ========= ======= ========== ============
0     ``clk_ch``  368    42        24      410        true
1     ``clk_ch``  368    16        11      384        true
2     ``clk_ch``  368    28        24      396        true
3     ``clk_ch``  368    66        40      434        true
4     ``clk_ch``  368    48        36      416        true
5     ``clk_ch``  368    30        15      398        true
6     ``clk_ch``  368    14        8       382        true
7     ``clk_ch``  368    28        15      396        true
8     ``clk_ch``  368    16        22      384        true
9     ``clk_ch``  368    6         7       374        true
10    ``clk_ch``  368    2         3       370        true
11    ``clk_ch``  368    6         3       374        true
12    ``clk_ch``  368    6         2       374        true
13    ``clk_ch``  369    6         3       375        inverted
14    ``clk_fab`` 255    2         3       257        inverted
15    ``clk_fab`` 256    0         3       256        true
===== =========== ====== ========= ======= ========== ============

The 5,664 flip-flops match the lengths that the stitching stage printed.
Every chain delivered its pattern, with the polarity above, starting exactly
at its length, because the cells start unknown and the first known bit
cannot leave a chain earlier::

  SCAN chain 13 arrival 369 matched 38 of 38 PASS
  SCAN chain 14 arrival 255 matched 38 of 38 PASS
  SCAN-SHIFT PASS: 16 chains shifted in build/flow/placed.v

The placement before this one (different inverter counts, same lengths) also
passed. The kit has models of its RVT cells alone, so each LVT cell is run
as a wrapper around the RVT model, with 10 ps from clock to output on the
flip-flops. With that delay removed the placed netlist still shifted
correctly, but the clock tree of the routed netlist adds delta cycles
between gated and ungated flip-flops.

2 Scan shift seen to fail
=========================

Two copies of an earlier placed netlist were damaged by hand in
``build/verif/bad``, and both runs exited with 1. Cutting one link (``SI``
of ``u_datapath.u_expected0.g_expected[3].positive_register[5]`` tied to
``1'b0``) stops the trace before any simulation::

  SCAN-SHIFT FAIL: chain 6: u_datapath.u_expected0.g_expected[3].positive_register[6]$_SDFF_PP0_
  reaches 0 scan inputs or outputs (none)

Tying ``SE`` of ``u_datapath.u_deskew0.history[17]``, the 201st flip-flop
of chain 6, to ``1'b0`` leaves the trace intact. In the simulation that
flip-flop captures its functional input, and the chain shows known data 86
edges early and a corrupted pattern::

  SCAN chain 6 arrival 282 matched 33 of 38 FAIL

A reordering of flip-flops within a chain is followed by the trace and
passes, because the check proves a working shift register and not the order
that the stitching intended.

3 Reset X-check
===============

``make xcheck`` starts the design from X in the four-state simulator, with
known inputs, ``rst_ch_n`` low for 8 ``clk_ch`` cycles and ``rst_fab_n``
low for 4 ``clk_fab`` cycles from time zero. After both are released, 16
held cycles follow and then 400 active cycles of zero samples, long enough
for the first beats, with one AHB read of ``ID``. Each output is sampled
on every falling edge of its clock, and the phase codes must read 64 and the
``sd_`` outputs zero until the first beat.

The results are given in the following table, in samples that were unknown.

================= ======== ========================
Output            RTL      Placed netlist
================= ======== ========================
``afe_phase0``    0 of 416 0 of 416
``afe_phase1``    0 of 416 0 of 416
``sd_valid``      0 of 416 0 of 416
``sd_bit0``       0 of 416 0 of 416
``sd_bit1``       0 of 416 0 of 416
``sd_sample0``    0 of 416 0 of 416
``sd_sample1``    0 of 416 0 of 416
``ahb_hreadyout`` 0 of 196 196 of 196
``ahb_hresp``     0 of 196 196 of 196
================= ======== ========================

The RTL passes. The netlist fails on the two AHB response outputs, and the
read of ``ID`` returns X::

  XCHECK output ahb_hreadyout unknown in 196 of 196 samples, first at 12.800 ns
  XCHECK ahb_hrdata of ID is xxxxxxxx at 35.300 ns, 54444d52 expected

The cause is the response state (``u_ahb.state[2:0]``, ``ahb_hreadyout``,
``ahb_hresp``), which by design takes no reset. From any value it returns
to the decode states within three idle cycles, but an unknown state gives
an unknown next state at gate level and never settles. The RTL hides this,
because a ``case`` on an unknown state takes the default branch. The same
netlist run from all zeros, all ones and three random start states passed
every check, so the fault lies in four-state simulation of a state machine
without reset, not in the logic. Any
four-state simulation of the netlist will see the AHB bus as unknown until
this state has a reset or a defined start.

4 X-check seen to fail
======================

A copy of the RTL in ``build/verif/bad-rtl`` with ``sd_bit0 <= 1'b0;``
deleted from the reset branch of ``ch_traceback.sv`` failed with exit code
1::

  XCHECK output sd_bit0       unknown in 346 of 416 samples, first at 10.620 ns
  XCHECK FAIL

5 Coverage and mutants
======================

``signoff run signoff/tdmr.toml --only coverage,mutants -j 4`` was run on
the ten bench runs, and again with the new ``low_snr`` run added to a copy
of ``design.json`` (``build/verif``). The figures are given in the following
table.

======================= ============= ================
Figure                  Ten runs      Eleven runs
======================= ============= ================
lines                   353 of 353    353 of 353
branches                132 of 132    132 of 132
mutants, all            29 of 30      30 of 30
mutants, control        19 of 20      19 of 20
======================= ============= ================

No coverage exclusion was needed. The survivors of the first run were:

* ``rtl/ch_branch_metric.sv:75``, bit 4 of ``square1`` of branch 29 stuck
  at 0. No case spread the branch errors widely enough for a square bit to
  change a decision. The new case ``low_snr`` (noise of 10 codes rms, about
  10% wrong decisions) toggles bits 0 and 2 to 9 of every square of every
  branch, and its run ``+test=case +case=low_snr +seed=11`` catches the
  mutant. A mutated RTL copy passed the ten old runs and failed only the new
  one. In the reference model the case also changed the outputs for 26 of
  40 random square-bit mutants.
* ``rtl/delay_ram.sv:66``, ``read_last`` stuck at 1. The read port then
  always takes the memory's output instead of the capture register. The
  memory model holds its read data until the next read, so the capture
  register holds the same value, and no input sequence can tell the two
  apart. All eleven runs passed on a mutated RTL copy.

The survivor of an earlier draw, bit 57 of staged word 3 stuck at 0, was
not drawn this time. A mutated RTL copy failed the ``extremes`` run, whose
cross tap ``cx_1[3]`` is 127, and passed the others.

6 Not checked
=============

The routed netlist did not exist yet, so both netlist checks ran on the
placed one. The shift runs without delays, so hold in the shift mode is
left to timing. The chain order is not compared with the order of the
stitching script. The X-check covers the nine outputs above and reads
``ahb_hrdata`` once. The netlist X-check fails until the AHB response
state is settled.
