.. ===========================================================================
.. specification.rst : Meadowlark-TDMR block specification
.. ===========================================================================

=================================
Meadowlark-TDMR specification
=================================

1 Overview
==========

Meadowlark-TDMR is the two-reader timing recovery and joint two-dimensional
detector of an HDD read channel, built as one flat ASAP7 hard macro named
``tdmr``. The AFE delivers one 8-bit two's-complement sample per reader per
cycle of the 850 MHz channel clock. The block aligns the two readers, filters
each with its own and its neighbour's samples toward a 2D partial-response
target, decides both tracks with a 16-state joint Viterbi detector and drives
two coupled second-order timing loops whose 7-bit phase codes return to the
AFE. Traceback gives the final decisions, which leave on a valid-qualified
stream together with the delayed equalized samples. Configuration is an
AHB-Lite slave on the 400 MHz fabric clock.

The block decides one bit per track per cycle, 1.7 Gb/s for the pair. Its
size is set by the number of self-track equalizer taps per reader,
``SELF_TAPS``, which may lie between 6 and 12. The value chosen after the
first synthesis is given in section 11.

The planned size is about 38,500 standard cells after synthesis and scan
insertion, and about 43,000 after layout, with five memory macros. The first
estimate of 50,000 cells was taken before any synthesis and assumed 8 self
taps. At 8 taps synthesis gave 36,647 cells, and at 12, the largest number
that the architecture allows, 38,266 before scan insertion (run synth-03).
No allowed setting comes nearer the first estimate, so the block stays at
12 taps and its planned size is the synthesized one.

Every number in sections 4 to 6 is bit-exact between the RTL and the Python
reference model (``model/tdmr_model.py``).

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The two clocks are asynchronous to each other. Every crossing is a two-flop
synchroniser on a single bit, or held data qualified by a synchronised
request.

The clocks are given in the following table.

=========== ========= ===================== ==============================================
Clock       Period    Uncertainty (setup)   Contents
=========== ========= ===================== ==============================================
``clk_ch``  1.176 ns  35 ps                 datapath, loops, survivor and delay memories
``clk_fab`` 2.5 ns    75 ps                 AHB-Lite slave, registers, zone memory, staging
=========== ========= ===================== ==============================================

Hold uncertainty is 8 ps on both clocks.

2.2 Resets
----------

``rst_ch_n`` and ``rst_fab_n`` are active low and asynchronous at the port.
Each is synchronised in its own domain by two flip-flops and then acts as a
synchronous reset, because no ASAP7 scan flip-flop has an asynchronous reset.
A reset therefore needs its clock to run. The internal reset of a domain is
asserted from the second rising edge of its clock after the port falls, and
released at the second rising edge after the port rises.

The minimum low time of each reset is given in the following table for each
grade. *Corrected in release 1.2.1*: releases up to 1.2 gave 8 ``clk_ch``
cycles for ``rst_ch_n``, which is below the sum derived below at both grades.

============= =========== ================== ==================
Reset         Clock       850 MHz (1.176 ns) 1.0 GHz (1.0 ns)
============= =========== ================== ==================
``rst_ch_n``  ``clk_ch``  9 cycles           10 cycles
``rst_fab_n`` ``clk_fab`` 4 cycles           4 cycles
============= =========== ================== ==================

Each minimum is the sum of what the reset must cover, taken at the grade's
periods (``clk_fab`` is 2.5 ns at both) and rounded up to whole cycles of
the reset's own clock. The terms of ``rst_ch_n`` are given in the following
table, in ``clk_ch`` cycles.

=========================================================== ========== ==========
Term                                                        850 MHz    1.0 GHz
=========================================================== ========== ==========
one clearing edge                                           1          1
the ``channel_reset`` crossing: 3 ``clk_fab`` cycles, one   6.38       7.50
that may miss the level and two synchroniser stages, so
that ``STATUS`` bit 3 and the zone command rule of section
7.4 see the reset before the channel leaves it
one cycle for an uncertain first capture at the port        1          1
sum                                                         8.38       9.50
minimum                                                     9          10
=========================================================== ========== ==========

``STATUS`` bit 3 and the zone command rule follow the internal channel reset
with the bounds of section 7.6. Counted from the channel edge that asserts
the internal reset (the second rising edge after ``rst_ch_n`` falls), and
from the one that releases it, a transfer whose address phase ends at the
fourth ``clk_fab`` edge or later sees the new state, and one that ends at
the second edge or earlier the old. At the minimum length every transfer
that ends from edge 4 after the assert up to edge 2 after the release
therefore sees the channel in reset.

The other things that the channel reset clears fit inside that sum and add
nothing to it:

* Every pipeline and loop register is cleared in the one clearing edge,
  because every hold gate is open in reset. The memories are not reset.
* The zone acknowledge falls in the clearing edge, and the fabric side sees
  it low through its own synchroniser within the same 3 ``clk_fab`` cycles.
  A request that is still high is applied again after the reset.
* The saturation flags (section 4.9) fall in the clearing edge and stay low
  until at least the fourth channel edge after the release, so at the
  minimum length the low level lasts more than 11 ns at either grade. Their
  synchronisers need it only until the second ``clk_fab`` edge (5.0 ns) to
  give the bounds of section 7.6.

The terms of ``rst_fab_n`` are given in the following table, in ``clk_fab``
cycles.

=========================================================== ========== ==========
Term                                                        850 MHz    1.0 GHz
=========================================================== ========== ==========
one clearing edge                                           1          1
the channel sees the zone request fall: 3 ``clk_ch``        1.41       1.20
cycles, one that may miss the level and two synchroniser
stages
one cycle for an uncertain first capture at the port        1          1
sum                                                         3.41       3.20
minimum                                                     4          4
=========================================================== ========== ==========

The AHB response flip-flops are defined two cycles after the synchronised
fabric reset is asserted, inside the same sum. The fabric reset touches
neither the acknowledge, ``channel_reset`` nor saturation-flag
synchronisers, which keep running.

The port synchronisers delay each reset by two cycles of its clock but do not
shorten it, so their cycles are not part of a minimum low time. Only the
uncertain first capture is.

While the channel reset is active:

* every hold clock gate is open, whatever ``fmt_hold`` is, so that all
  datapath and loop registers are cleared even when the formatter holds;
* samples are discarded, ``sd_valid`` is low and both phase codes are 64
  (mid-scale);
* the coefficient and expected-value registers are cleared to zero, so the
  equalizer output is zero and the phase codes stay at 64 until a zone set is
  applied;
* the zone acknowledge is low. A zone request that is still high after the
  reset is applied again from the unchanged staging register;
* the fabric side answers a zone command with ERROR (section 7.4).

While the fabric reset is active, synchroniser cycles included, every AHB
transfer receives the two-cycle ERROR response. Precisely, a transfer whose
address phase ends from the third rising edge of ``clk_fab`` after
``rst_fab_n`` falls up to and including the second rising edge after it
rises receives ERROR and has no effect. Edges are counted from the first that
captures the new port level. The response flip-flops are not
cleared by the synchronised reset, because an AHB-Lite slave cannot refuse an
address phase. They are defined two cycles after the synchronised reset is
asserted, from any power-up state. A data phase still open at the third
rising edge after the fall ends at the fourth, with OKAY, or with ERROR when
its ERROR response had begun (interface, section 6). A data phase cut with
OKAY returns undefined read data, and its write is lost. With no data phase
open, ``ahb_hreadyout`` is high and ``ahb_hresp`` is low.

The fabric reset stops a running copy and clears the copy counter, the zone
request, the busy flag and the last accepted zone. A zone set that had been
requested but not yet applied is applied whole if a held edge comes before the
channel has seen the request fall, and is dropped otherwise, so software must
issue the command again. The channel keeps its active coefficients. The zone
memory, the holding register and the staging register are never reset.

Each reset may be asserted alone, in any cycle, including while the other
domain is in the middle of a zone handshake.

2.3 Modes
---------

In the ``func`` mode ``scan_en`` is 0. In the ``shift`` mode both clocks run
at 10 ns and ``scan_en`` is 1. Every clock gate takes ``scan_en`` on its test
enable, and every memory enable (chip enable, read enable and write enable)
is forced off while ``scan_en`` is 1, so that shifting never reads or writes a
memory.

3 Ports
=======

Ports sit on the edge of the unit that they serve. Budgets count from the
mean clock arrival at the block's registers. Every port is driven by a
``BUFx4_ASAP7_75t_R`` and every output carries 10 fF.

================= === ===== ===== ================================== =============
Port              Dir Width Edge  Function                           Budget (func)
================= === ===== ===== ================================== =============
``afe_sample0``   in  8     west  reader 0 sample, two's complement  765 ps input
``afe_sample1``   in  8     west  reader 1 sample                    765 ps input
``afe_phase0``    out 7     west  reader 0 phase code                765 ps output
``afe_phase1``    out 7     west  reader 1 phase code                765 ps output
``fmt_hold``      in  1     north formatter hold                     530 ps input
``ahb_hsel``      in  1     north AHB-Lite select                    1.1 ns input
``ahb_haddr``     in  12    north AHB-Lite address                   1.1 ns input
``ahb_htrans``    in  2     north AHB-Lite transfer type             1.1 ns input
``ahb_hwrite``    in  1     north AHB-Lite write                     1.1 ns input
``ahb_hsize``     in  3     north AHB-Lite size                      1.1 ns input
``ahb_hready``    in  1     north AHB-Lite ready in                  1.1 ns input
``ahb_hwdata``    in  32    north AHB-Lite write data                1.1 ns input
``ahb_hrdata``    out 32    north AHB-Lite read data                 1.1 ns output
``ahb_hreadyout`` out 1     north AHB-Lite ready out                 1.1 ns output
``ahb_hresp``     out 1     north AHB-Lite response                  1.1 ns output
``sd_valid``      out 1     east  output beat valid                  470 ps output
``sd_bit0``       out 1     east  final decision, track 0            470 ps output
``sd_bit1``       out 1     east  final decision, track 1            470 ps output
``sd_sample0``    out 10    east  delayed equalized sample, reader 0 470 ps output
``sd_sample1``    out 10    east  delayed equalized sample, reader 1 470 ps output
``clk_ch``        in  1     south channel clock
``clk_fab``       in  1     south fabric clock
``rst_ch_n``      in  1     south channel reset, active low
``rst_fab_n``     in  1     south fabric reset, active low
``scan_en``       in  1     south scan shift enable
``scan_in``       in  16    south scan chain inputs                  shift only
``scan_out``      out 16    south scan chain outputs                 shift only
================= === ===== ===== ================================== =============

The sample, hold and AHB inputs are captured by flip-flops at their pins. The
phase codes, ``sd_`` outputs and AHB outputs come straight from flip-flops.
``scan_out`` is driven to zero in the RTL and connected when the chains are
stitched.

4 Datapath
==========

4.1 Number formats
------------------

The formats are given in the following table. ``sat`` saturates to the
two's-complement range of the stated width, ``clip`` does the same, and
``>>>`` is an arithmetic shift right, which truncates toward minus infinity.

==================== ============================ ================================================
Quantity             Format                       Rule
==================== ============================ ================================================
sample x             8-bit signed
equalizer tap c      8-bit signed, 6 fraction     self and cross taps
equalizer output y   10-bit signed                y = sat10((sum of c times x + 32) >>> 6)
target tap G         8-bit signed, integer        raw code
expected value E     10-bit signed                E = sat10(sum of G times a), a = 2b - 1
error e              6-bit signed                 e = clip6(y - E), -32 to 31
branch metric        10-bit unsigned              bm = (e0 * e0 + e1 * e1) >> 2, at most 512
path metric          12-bit unsigned, modulo      sum modulo 4096
timing error z       13-bit signed                see 4.7
loop gains Kp Ki Kx  8-bit signed, 6 fraction
frequency register F 20-bit, modulo 2^20
phase register P     20-bit unsigned, modulo 2^20 phase code = P[19:13]
==================== ============================ ================================================

Path metric a is smaller than b when bit 11 of (a - b) modulo 4096 is 1.
The spread between the largest and smallest path metric is bounded by two
steps times the largest branch metric, 1,024, which is below the 2,048 that
the modulo comparison allows. The model asserts this bound on every step.

4.2 Sample consumption and hold
-------------------------------

The sample and hold inputs are registered at their pins on every rising edge
of ``clk_ch``. A rising edge is *active* when the registered hold is low and
the channel is not in reset. On each active edge the datapath consumes the
sample that sits in the port flip-flops, so a sample is consumed exactly when
the ``fmt_hold`` value presented with it was low. On any other edge every
datapath and loop register keeps its value.

Active edges are numbered 0, 1, 2 and so on from the first one after the
channel reset is released. The sample consumed at active edge k is step k,
written s0[k] and s1[k]. Before step 0 every sample is taken as zero. Every
timing below is given in active edges, so a hold never changes a result; it
only stretches time.

After ``rst_ch_n`` rises between two edges, the internal reset is released at
the second rising edge, and the third rising edge is the first that can be
active.

4.3 Deskew
----------

Reader k is delayed by d_k samples, 0 to 16, taken from the active zone set.
A field value above 16 acts as 16. At active edge n the deskew output
register of reader k takes x_k[n] = s_k[n - d_k], where d_k is the value in
force at that edge. The deskew store holds the last 16 consumed samples of
each reader and is cleared by the channel reset.

4.4 Equalizer
-------------

The 2x2 equalizer filters each reader with ``SELF_TAPS`` of its own samples
and four of its neighbour's (reader j is the other reader):

  acc_k[n] = sum(i = 0 .. SELF_TAPS-1) c_k[i] * x_k[n-i] + sum(i = 0 .. 3) cx_k[i] * x_j[n-i]

  y_k[n] = sat10((acc_k[n] + 32) >>> 6)

The products are registered at active edge n+1, their sum at n+2 and y at
n+3. The taps in force at edge n+1 are used.

4.5 Trellis, expected values and branch metrics
-----------------------------------------------

Track bits are b0 and b1, and a = 2b - 1. A state after step n is the 4-bit
number

  s = {b0[n], b0[n-1], b1[n], b1[n-1]}        (b0[n] is bit 3)

State s has four predecessors, selected by the index

  j = {b0[n-2], b1[n-2]}                       (b0[n-2] is bit 1)

and the predecessor is p = {s[2], j[1], s[0], j[0]}. The branch from p to s
has the 6-bit index

  br = {b0[n], b0[n-1], b0[n-2], b1[n], b1[n-1], b1[n-2]} = {s[3], s[2], j[1], s[1], s[0], j[0]}

The expected value of reader k on branch br is

  E_k[br] = sat10(G_k[0]*a(b0[n]) + G_k[1]*a(b0[n-1]) + G_k[2]*a(b0[n-2])
                + G_k[3]*a(b1[n]) + G_k[4]*a(b1[n-1]) + G_k[5]*a(b1[n-2]))

The 128 expected values are registers, loaded in the apply cycle from the
staged target (section 7.5). The channel has no target registers of its own.

The branch metric of step n is

  bm[n][br] = (clip6(y_0[n] - E_0[br])^2 + clip6(y_1[n] - E_1[br])^2) >> 2

Each y is copied into four registers at active edge n+4, and the 64 branch
metrics are registered at n+5. The expected values in force at n+5 are used.

4.6 Add-compare-select and tentative decisions
----------------------------------------------

At active edge n+6 each state s takes

  cand_j = (PM[n-1][p(s, j)] + bm[n][br(s, j)]) modulo 4096,   j = 0 .. 3

  PM[n][s] = the smallest cand_j;  dec[n][s] = its j

Ties go to the lowest j. All path metrics are zero after reset, as are the
decisions and the exchange registers.

The register exchange keeps, for each state, the decisions of the four steps
before the state's own two steps. At active edge n+7

  XR[n][s] = {dec[n][s], XR[n-1][p][0], XR[n-1][p][1], XR[n-1][p][2]},  p = p(s, dec[n][s])

where entry 0 holds the two bits of step n-2, entry 1 of step n-3, entry 2 of
step n-4 and entry 3 of step n-5, each as {b0, b1}.

The best state bs[n] is the state with the smallest PM[n], with ties to the
lowest state number. It is found in one cycle by comparing all pairs within
each group of four states (states 4g to 4g+3) and then all pairs of the four
group winners.

At active edge n+7 the tentative branch of step m = n-3 is registered:

  tb[m] = {e1[1], e2[1], e3[1], e1[0], e2[0], e3[0]}   with e_i = XR[n][bs[n]][i]

This is the branch index of step m, because entry 1 of XR[n] is step n-3.

4.7 Timing loops
----------------

Each reader has a Mueller-Muller timing error detector with the expected
values of the tentative path as its decisions. With step m as above:

================ =====================================================================
Active edge      Register
================ =====================================================================
m+11             D_k[m] = E_k[tb[m]];  Q_k[m] = y_k[m] * D_k[m-1]
m+12             z_k[m] = (Q_k[m] - y_k[m-1] * D_k[m]) >>> 8
m+13             pp_k = (Kp_k * z_k) >>> 4;  pi_k = ((Ki_k * z_k) >>> 8) + ((Kx_k * z_j) >>> 8)
m+14             F_k = F_k + pi_k;  P_k = P_k + F_k + pp_k   (old F_k, modulo 2^20)
m+15             phase code register of reader k = P_k[19:13]
================ =====================================================================

D_k at m+11 uses the expected values in force at that edge, and the gains in
force at m+13 are used. F and P are cleared by reset, except that P resets to
2^19, so that the phase code is 64. The phase code registers reset to 64.

The loop latency, from a sample at the AFE port to the phase code at the
port with the deskew at zero, is 17 cycles: the port flip-flop, the deskew
output (edge m), and edges m+1 to m+15 above.

4.8 Traceback, reorder and output
---------------------------------

The decisions of two steps form one 64-bit survivor word,
{dec[2w+1], dec[2w]}, with state 0 in the lowest two bits of each half. Word
w goes to survivor memory w mod 2 at address (w >> 1) mod 128, so the two
memories hold the last 512 steps, which form four blocks of 128 steps.

When block B (steps 128B to 128B+127) has been written, the traceback starts
at state 0 of step 128B+127 and merges back through block B, 128 steps, then
decodes block B-1, 128 steps. It reads one word from each memory per cycle
(four steps), so the two passes take 64 cycles. One traceback step from state
s at step m gives the bits b0[m] = s[3] and b1[m] = s[1] and moves to
p(s, dec[m][s]). Block 0 is only merged, because no block precedes it.

Decoded bits enter a two-block reorder buffer newest first and leave in
order, one step per active edge, with the equalized samples y_0 and y_1 of
the same step, which the sample delay has held. The first beat after reset is
step 0, and steps then follow without gaps.

``sd_valid`` is registered outside the hold gates. It is high for exactly one
cycle per beat and low in every held cycle and in reset. While it is low,
``sd_bit0``, ``sd_bit1``, ``sd_sample0`` and ``sd_sample1`` keep their last
values. They are zero after reset.

The beat of step m is registered at active edge m + L, where L is the
decision latency given in section 11, so from active edge L on every active
edge registers one beat.

4.9 Saturation flags
--------------------

*New in release 1.2 (levels* ``tdmr_eco1`` *and* ``tdmr_1ghz_eco1``\ *).
The levels* ``tdmr`` *and* ``tdmr_1ghz`` *have no flags and read them as
zero.*

Each reader k has a saturation flag S_k. S_k is set at an active edge at
which the equalizer output register of reader k takes a value that sat10
changed, that is, when (acc_k[n] + 32) >>> 6 lies outside -512 to 511 for
the y_k[n] registered at that edge (active edge n+3). Once set, S_k stays set
until it is cleared:

* in the zone apply edge (section 5.3), whatever the equalizer output is;
* in every edge of the channel reset, so that S_k is 0 from the first
  clearing edge until an active edge after the reset sets it.

Both flags sit behind one clock gate of their own. Its enable is the gate
enable of the equalizer output registers (the inverted registered hold ORed
with the synchronised channel reset) ORed with the apply. The apply edge is
a held edge, in which the hold gates are closed, so the apply must open this
gate by itself, as it opens the gate of the coefficient registers. In every
other held edge outside the channel reset the gate is closed and both flags
keep their value.

A saturation and an apply never meet in one edge: a flag is set only in an
active edge, and the apply edge is held. The edge before an apply edge may
set a flag, which the apply then clears. The first two active edges after
the apply load y values whose products were registered before the hold,
with the old set's taps (section 4.4), so they may set a flag again from the
old set. From the third active edge after the apply on, y comes from the new
set's taps.

After power-up, and after scan shift, the flags hold unknown values until
the first channel reset.

*New at revision B1* (``tdmr_b1``, section 15)\ *.* A flag is not set in
the first two active edges after an apply or a channel reset, so that no
flag comes from the old set. An apply or a reset within those edges
starts them again, and held edges do not count. ``STATUS`` bit 7 reads 1
at this level only.

5 Hold and zone switch
======================

5.1 Hold
--------

``fmt_hold`` is registered at its pin. The registered hold and its copies
disable, in the next cycle, every register that holds datapath or loop state,
through one clock gate per unit cluster near the root of each branch. The
gate enable is the inverted registered hold ORed with the synchronised
channel reset.

These registers stay outside the hold gates, because they must act in a held
cycle:

* the sample and hold port flip-flops;
* ``sd_valid``;
* the capture register on each memory read port and its select flag;
* the zone request synchroniser and the acknowledge flip-flop;
* the reset synchronisers;
* the coefficient and expected-value registers, which sit on a gate enabled
  by the apply or the reset.

The saturation flags of release 1.2 (section 4.9) sit on a gate that the
registered hold enables like the others, and that the apply opens as well.

Memory chip, read and write enables are low on every edge that is not
active. A memory read is issued on an active edge and its data are used on
the next active edge. When that edge is held, the capture register of the
read port loads the data on the first held edge, and the next active edge
takes the data from the capture register. A read is never issued twice.

5.2 Zone sets
-------------

A zone set holds eight 64-bit words, laid out as in the following table.
Byte i of a word is bits 8i+7 to 8i.

====== ========== ================================================================
Word   Bytes      Contents
====== ========== ================================================================
0      0 to 7     reader 0 self taps c_0[0] to c_0[7]
1      0 to 3     reader 0 self taps c_0[8] to c_0[11]
1      4 to 7     reader 1 self taps c_1[0] to c_1[3]
2      0 to 7     reader 1 self taps c_1[4] to c_1[11]
3      0 to 3     reader 0 cross taps cx_0[0] to cx_0[3] (on reader 1's samples)
3      4 to 7     reader 1 cross taps cx_1[0] to cx_1[3] (on reader 0's samples)
4      0 to 5     reader 0 target G_0[0] to G_0[5]; bytes 6 and 7 unused
5      0 to 5     reader 1 target G_1[0] to G_1[5]; bytes 6 and 7 unused
6      0, 1, 2    Kp_0, Ki_0, Kx_0
6      3          d_0 in bits 4 to 0
6      4, 5, 6    Kp_1, Ki_1, Kx_1
6      7          d_1 in bits 4 to 0
7      0 to 7     reserved; stored and read back as written
====== ========== ================================================================

Self taps at and above ``SELF_TAPS`` are not used and should be written as
zero.

5.3 Zone command and apply
--------------------------

Software writes zone sets into the zone memory and then writes the zone
number to ``ZONE_CMD``. The fabric side accepts the command only when it is
idle (section 7.4), sets ``busy``, copies the zone's eight words from the
single-port zone memory into the 512-bit staging register in nine
``clk_fab`` cycles, and then raises the request. The channel synchronises the
request and applies the staged set on the first held edge after the
synchronised request is high. In that single edge it loads the deskew, taps
and loop gains, and the 128 expected values computed from the staged target,
and raises the acknowledge. The fabric side then lowers the request, the
channel lowers the acknowledge, and ``busy`` clears when the fabric side sees
the acknowledge low.

The staging register loads only while ``busy`` is set and the copy runs, and
stays unchanged from the last copied word until ``busy`` clears, so the
channel always applies one whole zone set.

5.4 Changing zone without mixing settings
-----------------------------------------

Samples that are still in the pipeline when a zone set is applied are
processed with the new set after the hold is released. The formatter must
therefore keep ``fmt_hold`` low after the last sample of the old zone for
L + max(d_0, d_1) more samples, where L is the decision latency of section
11 and d the old zone's deskew, and only then hold for the apply. The beat of
the old zone's last step is then registered at the active edge of the last
run-out sample, before the apply. The samples that the formatter feeds during
this run-out are decoded and then discarded.

A pending set is applied on any held edge, a servo-wedge hold included, so
software must write ``ZONE_CMD`` only after the formatter's last hold within
the old zone. After a channel reset software must command a zone again,
because the reset clears the coefficients.

6 Memories
==========

Five macros of the ASAP7 platform are used, each behind a wrapper. Their
Liberty views are typical only. The constraints scale their delays and checks
by 1.45 at the slow corner and 0.75 at the fast corner, and every figure that
rests on them is an estimate.

=================================== ====================== ============= =========== ==========================================
Instance                            Macro                  Size (um)     Clock       Use
=================================== ====================== ============= =========== ==========================================
``u_surv_ram0``, ``u_surv_ram1``    ``fakeregfile_128x64`` 8.36 x 33.6   ``clk_ch``  survivor decisions, even and odd words
``u_delay_ram0``, ``u_delay_ram1``  ``fakeregfile_64x64``  8.36 x 28.0   ``clk_ch``  equalized sample delay, one per reader
``u_zone_ram``                      ``fakeram_256x64``     16.72 x 42.0  ``clk_fab`` 32 zone sets of eight words
=================================== ====================== ============= =========== ==========================================

A delay memory word packs six 10-bit samples, so each memory delays its
reader by up to 384 steps. The survivor memories are written every second
active edge, alternately, and the traceback reads both at one address per
cycle. The write and read addresses of a survivor memory never meet in one
cycle, and those of a delay memory differ by the fixed delay.

The platform's model of ``fakeregfile`` has other ports than its LEF, and its
``fakeram`` model ORs each write into an array that starts unknown. The
project models each macro from its LEF pins as a plain-write memory
(``rtl/macros``), and the design never uses data held at a disabled memory's
output. The write mask pins of the register files are tied high.

7 Fabric side
=============

7.1 AHB-Lite slave
------------------

The slave decodes ``ahb_haddr[11:0]``. A transfer is taken when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high at a rising edge of
``clk_fab``. IDLE and BUSY transfers get a zero-wait OKAY response. Only word
transfers (``ahb_hsize`` = 2) are supported.

The ERROR response takes two cycles: ``ahb_hreadyout`` low with ``ahb_hresp``
high, then both high. ``ahb_hrdata`` is not defined in an ERROR response.

7.2 Address map
---------------

The registers and the memory window are given in the following table.

=============== ============ ====== ======================================================
Address         Name         Access Function
=============== ============ ====== ======================================================
0x000           ``ID``       R      0x54444D52
0x004           ``STATUS``   R      [0] busy, [1] request, [2] acknowledge (synchronised),
                                    [3] channel in reset (synchronised), [4] reader 0
                                    saturated, [5] reader 1 saturated (both synchronised,
                                    release 1.2, section 7.6), [12:8] last accepted zone
0x008           ``ZONE_CMD`` R/W    write: [4:0] zone to apply; read: last accepted zone
0x800 to 0xFFF  zone memory  R/W    word w = haddr[10:3], half = haddr[2]
=============== ============ ====== ======================================================

Writes to ``ID`` and ``STATUS`` are ignored with an OKAY response. Any other
address below 0x800, and any transfer with ``ahb_hsize`` other than 2, gets
ERROR. Register reads and writes have no wait state. Register bits not listed
read as zero and are ignored on write. ``ahb_haddr[1:0]`` are not decoded.

7.3 Zone memory access
----------------------

A write to the lower half of a zone memory word (``haddr[2]`` = 0) goes to a
32-bit holding register. A write to the upper half writes the whole 64-bit
word, the upper half from ``ahb_hwdata`` and the lower half from the holding
register, at the end of its data phase. A write to the lower half alone
therefore never changes the memory. Zone set z word i is at memory address
8z + i.

There is one holding register for all words. It cannot be read and keeps the
last lower-half write. Zone memory writes to either half complete with no wait
state when no copy is running. A read of either half returns that half of the
stored word after two wait states. A read that follows a write to the same
word returns the new data. Words 0 to 6 of a zone set must be written before
the set is commanded.

7.4 Zone command rules
----------------------

The fabric side decides on a zone command at the end of its address phase.

================================================= ================================================
Condition at the address phase                    Response and action
================================================= ================================================
fabric reset active                               ERROR, nothing changes
channel in reset (as synchronised)                ERROR, nothing changes
``busy`` set (copy, request or acknowledge open)  ERROR, the pending set is untouched
otherwise                                         OKAY, ``busy`` set, copy starts after the data
                                                  phase with the zone in ``ahb_hwdata[4:0]``
================================================= ================================================

A zone memory access whose address phase falls while the copy runs waits
(``ahb_hreadyout`` low) until the copy has finished, and then completes
normally. Register accesses never wait for the copy.

7.5 Staging and crossing
------------------------

The staging register and the copy engine are in the ``clk_fab`` domain and
take no reset. The channel reads the staging register only in the apply
edge, which follows the synchronised request by at least one ``clk_ch`` cycle
and the last staging load by at least one ``clk_fab`` cycle and two
``clk_ch`` cycles. The expected values are computed from the staged target by
logic between the staging register and the expected-value registers. That
path is bounded by a maximum delay of two channel periods instead of being
timed as a channel path (see ``constraints/``).

7.6 Saturation flags in STATUS
------------------------------

*New in release 1.2.* Each saturation flag S_k of section 4.9 reaches the
fabric side through a two-flop synchroniser of its own on ``clk_fab``, which
takes no reset. ``STATUS`` bit 4 reads S_0 and bit 5 reads S_1 as the
second stage of its synchroniser gives it at the end of the read's address
phase. The bits are read-only; a write to ``STATUS`` changes nothing.

A ``STATUS`` read returns each flag as it stood at the second rising edge
of ``clk_fab`` before the end of its address phase; where the flag changed
at that edge, the read returns either value. Edges are counted at the
flip-flops' clock pins: at the ports, the two clocks' insertion delays
differ by the figures of the integration notes (section 5).

Below, the edges of ``clk_fab`` are counted from the channel edge that sets
or clears a flag: the first rising edge of ``clk_fab`` after that channel
edge is edge 1. Edge 1 may or may not capture the new level. The bounds that
firmware may rely on are these:

* For a change that lasts at least until edge 2, a ``STATUS`` read whose
  address phase ends at edge 4 or later, up to the next change of the flag,
  returns the new value. One that ends at edge 2 or earlier returns the old
  value, and one that ends at edge 3 returns either. A flag that is set and
  cleared again within one ``clk_fab`` period (a saturation in the edge
  before an apply) may be read as 1 once, or not at all.
* The two flags, and bits 2 and 3, cross through synchronisers of their own,
  so a read that ends at edge 3 after a change of several of them in one
  channel edge may show them apart. Only ``busy`` orders the flags against
  the zone handshake, as follows.
* The apply edge clears both flags and raises the acknowledge in one channel
  edge. ``busy`` clears only after the fabric side has seen the acknowledge
  high, lowered the request, the channel has seen the request low and
  lowered the acknowledge, and the fabric side has seen the acknowledge low.
  The ``busy`` register therefore falls at edge 6 after the apply edge or
  later, and a read returns ``busy`` = 0 from edge 7 on, while the cleared
  flags reach every read from edge 4. A ``STATUS`` read that returns
  ``busy`` = 0 after a zone command that was accepted (OKAY), with no
  fabric reset since, therefore shows no saturation from an edge before the
  apply. It can show a flag set in the first two active edges after the
  apply by the old set's taps (section 4.9); firmware that judges a new set
  alone reads ``STATUS`` again after three active edges have passed, or
  re-applies the zone with the formatter holding.
* A command that receives ERROR applies nothing and clears no flag. A fabric
  reset during the handshake clears ``busy`` at once, while the channel may
  still apply the pending set later (section 2.2), so ``busy`` = 0 then says
  nothing about the flags.
* While the fabric reset is active, every transfer receives ERROR (section
  2.2), and a read returns no ``STATUS``. The synchronisers keep running, so
  the first read after the fabric reset, the one whose address phase ends
  at the third rising edge of ``clk_fab`` after ``rst_fab_n`` rises (section
  2.2), returns the flags as the bounds above give them. The fabric
  reset does not change the flags.
* The channel reset clears both flags in its first clearing edge and keeps
  them clear until an active edge after the reset sets them. A read whose
  address phase ends at edge 4 after the clearing edge, or later, returns 0
  while the reset lasts and until such an edge. The reset clears the
  coefficients, so after it a flag can be set only once a zone set has been
  applied (by a new command, or by a request still pending, section 2.2)
  and three active edges have passed: at the fourth channel edge after the
  one that releases the internal reset, at the earliest. A read whose
  address phase ends at the third ``clk_fab`` edge after that release, or
  earlier, therefore returns 0; this covers the first read after the
  channel reset ends.
* Held edges other than the apply edge change neither flag, so a servo
  wedge, a defect or any other hold leaves ``STATUS`` bits 4 and 5 as they
  were.

The crossing is listed in the sign-off configurations of the ECO levels as a
synchroniser, and its first stage is bounded to one channel period, like the
other single-bit synchronisers (``constraints/eco1.tcl``).

8 Floorplan
===========

The outline is a rectangle with an aspect ratio of 1.25:1, long side
east-west, sized at 53% utilization at the floorplan from the area of the
synthesized and scan-inserted netlist of release 1.0: a die of 133.596 x
106.920 um. The outline is fixed in the flow settings from then on, so that
a later netlist moves the utilization, which the floorplan check holds to
53 +/- 1%, and not the die. The memories and pins are placed by
script from the data flow. The standard cells are placed by the
timing-driven placer with no fence or guide.

The arrangement as built is given in the following table, from the placement
of the signed-off layout (``runs/units.png``, runs floorplan-01 and
signoff-05). A unit is named where most of its cell area lies.

============= ==========================================================================
Region        Contents
============= ==========================================================================
north-west    both timing loops, phase-code flip-flops at the AFE pins on the west edge
north-centre  sample flip-flops and deskew history, AHB slave, zone staging, zone memory
              flush with the north edge
north-east    deskew line registers, both equalizers and their coefficient registers,
              delay memory 1 flush with the east edge
west, centre  expected values of reader 1 (west) and reader 0 (centre), branch metrics
              below them, mostly in the south half
south-west    ACS (12 of 16 states, the other four north of the branch metrics),
              exchange beside survivor memory 0
south-east    both survivor memories flush with the south edge, traceback between
              survivor memory 1 and delay memory 0, sample delay along the west faces of
              both delay memories, soft-detector pins on the east edge
============= ==========================================================================

The front end runs west to east along the north edge, from the AFE pins
through the deskew to the equalizers, which sit beside the delay memories
that they write and the coefficient registers that the zone staging loads.
The equalized samples then fan out westward to the branch metrics, which
with 12,000 cells are the largest unit and settle between the expected
values above and the ACS below. The detector runs back east along the south
edge, from the ACS through the exchange and the survivor memories to the
traceback, the sample delay and the soft-detector pins. The timing loops
take their tentative decisions from the exchange and their samples from the
branch metrics' copies, and drive the phase codes at the west pins.

The sample path from the AFE pins to the equalizer inputs has 4,951 um of
routed wire on 666 nets in the layout of run signoff-05. Its tightest
segment is the deskew line through the multipliers into the equalizer
product registers, at +102 ps at SS, and the pins reach the sample
flip-flops with +191 ps. The phase-code path from the loop registers to the
pins has 150 um of wire and +201 ps. These slacks are the layout tool's,
with the sign-off parasitics, and the sign-off timer reads the phase-code
path up to 24 ps better, because it counts the port budget from another
register near the mean arrival (run floorplan-01). Neither path is
critical, so the data flow that the placer found stands. Net weights on
these paths and a zone memory moved west each cost up to 0.9% of wire
length and gained no slack, and a guide region was kept by the placer as a
hard fence, as the west fence of run place-02 was, which cost 21% of wire
length (run floorplan-01).

Macros stay in N or FN orientation, so their M4 pins stay on a vertical edge
that faces the logic. A channel beside a macro is either zero or at least
14 um wide, so that its rows get taps. Signals use M1 to M7, and M8 and M9
stay empty for the chip's grid.

8.1 Outline
-----------

The scan-inserted netlist of the signed-off layout has 7,450 um2 of cells
and memories. At 53% this asks for a core of 14,057 um2, which at 1.25:1
is 132.6 x 106.0 um. The core height is rounded to a whole number of
eight rows (2.16 um), so that memories flush with the north and the south
edge meet the same M4 tracks, and the width takes half of the rounding.
The core is 132.516 x 105.840 um (53.12%), and a margin of 0.54 um on each
side gives a die of 133.596 x 106.920 um.

8.2 Power grid
--------------

The grid's layers are given in the following table.

====== ============ ========== ========== ========== ============
Layer  Use          Width (um) Space (um) Pitch (um) Offset (um)
====== ============ ========== ========== ========== ============
M1, M2 rails        0.018                 row
M5     straps       0.120      0.072      5.4        0.300
M6     straps       0.288      0.096      5.4        0.513
M7     straps, pins 0.544      0.480      10.8       7.400
====== ============ ========== ========== ========== ============

The M7 straps carry the supply pins. The chip's M8 straps are taken as one
VDD and one VSS strap every 20 um, so the grid is fed at 60 points per
rail where they cross the M7 straps of their net. The M7 offset puts a
strap of each rail over the delay memories at the east edge, whose supply
otherwise came sideways on M6 and dropped 3.24% (run ir-01). The static
drop is the block's own share of the chip's budget and is held to 3% per
rail.

8.3 Port budgets
----------------

A port budget is what the outside world leaves of the 1,176 ps channel
period, counted from the mean clock arrival at the block's registers. The
AFE leaves 1,176 - 765 = 411 ps, less 35 ps of uncertainty, so 376 ps
remain from a sample pin to its flip-flop and from a phase-code flip-flop
to its pin. The phase-code flip-flops are placed at the pins, and the
sample flip-flops about 49 um in, where the pin path keeps 191 ps. The soft detector
leaves 671 ps for the ``sd_`` outputs, the formatter 611 ps for
``fmt_hold``, and the AHB 2,500 - 1,100 - 75 = 1,325 ps on each side.

9 Clock tree and test
=====================

Each clock enters on the south edge. The tree is built below the hold gates
and the functional gates under them, with a non-default rule on its trunks.
Each memory clock pin hangs on the trunk net one buffer above the register
leaves, so that the memory is clocked before the registers that write it
and its 50 ps input hold check needs fewer buffers (run hold-01).

Full scan has 16 chains of SDFH flip-flops. Chains never mix clock domains
and are balanced within each domain. After placement the chains are
stitched by clock group, the flip-flops of one clock gate in a row, so that
a chain passes from one gate's subtree to another only at a group boundary.
SDFH has only QN, so the chains invert.

10 The 1.0 GHz grade
====================

The 1.0 GHz grade is the same block, cycle for cycle at every port, with
``clk_ch`` at 1.000 ns. It has the outline and the pins of the 850 MHz
block, so that it replaces it on the chip unchanged, and it is built from
the same RTL by its own synthesis and layout (``make GRADE=1ghz``). Only the
minimum low time of ``rst_ch_n`` counts more cycles, 10 against 9, because
the fabric side's three ``clk_fab`` cycles span more channel cycles
(section 2.2).

10.1 Budgets
------------

The channel period is 1,000 ps, with the 35 ps setup and 8 ps hold
uncertainty of the 850 MHz block. ``clk_fab`` stays at 2.5 ns and scan
shift at 10 ns. The neighbours keep their budgets in ns, so the block's
own share of each channel port shrinks by the 176 ps that the period
loses. The shares are given in the following table.

=================== ============ ============================ ==========
Ports               Neighbour    Block's share at 1,000 ps    At 850 MHz
=================== ============ ============================ ==========
``afe_sample*`` in  765 ps       1,000 - 765 - 35 = 200 ps    376 ps
``afe_phase*`` out  765 ps       200 ps                       376 ps
``fmt_hold`` in     530 ps       435 ps                       611 ps
``sd_*`` out        470 ps       495 ps                       671 ps
``ahb_*``           1.1 ns       1,325 ps                     1,325 ps
=================== ============ ============================ ==========

The port registers must stay within 5% of the period, 50 ps, of the mean
clock arrival that the budgets count from.

The block decides one bit per track per cycle, so the pair carries 2.0
Gb/s at 1.0 GHz. The loop latency is counted in cycles and stays at 17,
against the limit of 18.

10.2 Threshold voltages
-----------------------

The grade may use SLVT logic cells beside LVT, up to 32% of the cells.
Flip-flops, clock gates, clock buffers and the hold repair stay LVT (the
instantiated clock gates RVT), so that the tree and the hold buffers keep
their delays and SLVT serves only late logic. Synthesis chooses the
threshold of each cell by its slack. SLVT leaks several times more than
LVT, and the held standard-cell power stays limited to 15% of full load.
Release 1.3 recovers leakage on the ECO layout of both grades (section
12).

10.3 Supply
-----------

The memory power estimates of the 850 MHz block (3.0 mW for each survivor
memory, 2.5 mW for each delay memory and 1.0 mW for the zone memory) are
scaled by 1,000/850 and rounded up: 3.6, 3.0 and 1.2 mW. The static drop
stays limited to 3% per rail, on the same grid and feed points as the
850 MHz block.

10.4 Measured figures
---------------------

The figures of the grade are given in the following table with the run
that made each.

=================================== ============== ===================
Figure                              Value          Run
=================================== ============== ===================
setup slack, SS                     +20.9 ps       release-1.1
hold slack, FF                      +11.6 ps       release-1.1
SLVT share                          8.82%          release-1.1
utilization at the floorplan        54.09%         release-1.1
IR drop, worst rail                 2.89%          release-1.1
held-power ratio, TT                4.41%          release-1.1
=================================== ============== ===================

11 Measured figures
===================

The figures are given in the following table with the run that made each.

=================================== ============== ===================
Figure                              Value          Run
=================================== ============== ===================
``SELF_TAPS``                       12             synth-03
decision latency L (active edges)   329            testbench workload
loop latency (cycles)               17             testbench latency
=================================== ============== ===================

12 Threshold plan
=================

12.1 What the flow builds
-------------------------

The flow builds both grades for timing first. Every logic cell,
flip-flop, clock buffer and hold buffer of the 850 MHz block is LVT. The
instantiated clock gates (``ICGx2``) are RVT, the only RVT cells of the
layout. The 1.0 GHz grade adds SLVT logic cells where synthesis needs
their speed (section 10.2). The kit's RVT, LVT and SLVT cells of one
function and size have the same footprint, pins and metal, and differ
only in their threshold layers, so any cell can change threshold on a
routed layout without moving a cell or a wire.

At SS and 100 C an LVT cell leaks about seven times as much as its RVT
twin, and an SLVT cell about six times as much again. Leakage is about
half of the held standard-cell power at SS (run leak-01), and the SLVT
cells of the 1.0 GHz grade, 8.8% of its cells, carry 32% of its leakage.

12.2 Recovery
-------------

Release 1.3 makes a second ECO level of each grade, ``tdmr_eco2`` and
``tdmr_1ghz_eco2``, from the ECO layout of release 1.2.1 (``make eco2``,
``flow/eco2.tcl``). The stage reads the routed database with its
extracted parasitics and the Liberty of all three thresholds, and takes
the logic cells in the order of the worst setup slack at any of their
pins, most slack first. Each cell is moved to RVT, and an SLVT cell that
cannot be RVT to LVT. The timer judges each swap at once in the scenes of
sign-off (setup at SS with the 5% derate, hold at SS and FF, ``func`` and
``shift``), and a swap that breaks the guard of section 12.4 is taken
back. Nothing is added, removed, moved or routed again.

12.3 Cells that keep their threshold
------------------------------------

The following cells keep their threshold, each for the reason given in
the table.

=============================== =========================================================
Cells                           Reason
=============================== =========================================================
clock-tree buffers              The tree is frozen, and a slower buffer would move every
                                arrival below it and the skew that hold depends on.
clock gates (``ICG*``)          They are part of the tree, and are RVT already.
synchroniser flip-flops         A higher threshold resolves metastability more slowly,
(``first_stage`` and ``q`` of   which shortens the mean time between failures that the
every ``sync_2ff``)             two stages give at the receiving clock.
memories                        Macros, not standard cells.
=============================== =========================================================

Every other flip-flop may move, the port registers and the scan
flip-flops included, as may the hold buffers and the cells that release
1.2 added.

12.4 Guard
----------

After the recovery the worst setup slack of each level must be at least
the smaller of its start's and 2% of the channel period, +23.5 ps at
850 MHz and +20.0 ps at 1.0 GHz, and the worst hold slack of every corner
and mode no lower than the start's. The 1.0 GHz grade was signed off at
+20.9 ps, so 2% keeps it about where it stands. At 850 MHz the start has
+57.3 ps, and the guard spends the rest on leakage but keeps 2% of the
period for what the block's own sign-off does not see, such as the chip's
flat timing around the block, and for a later functional ECO, whose new
paths need slack of their own (release 1.2 moved AHB arcs by up to
5.8 ps).

The stage applies the guard in its own timer, which reads some paths more
kindly than sign-off and others more harshly: the start's worst setup
slack is +50.0 ps there against +57.3 ps at sign-off at 850 MHz, and
+16.5 against +20.9 ps at 1.0 GHz, while a port path of the 1.0 GHz grade
read +16.7 ps there and +15.8 ps at sign-off (run eco2-01). The guard is
therefore 2% of the period plus 2 ps, judged at every pin whose slack a
swap can move (the cell's own pins and the drivers of the nets that it
reads). A pin at or above the guard must stay there, and a pin below it,
such as the branch metric paths of the 1.0 GHz grade, must not lose
slack. The worst slack of each setup scene must stay at the smaller of
the start's and the guard, and hold is guarded in each scene at the
start's worst slack. A flip-flop that moves changes the load of its clock
buffer and so the arrival at its neighbours' clock pins. Those pins are
not judged one by one, so only the worst slack of each scene, and the
sign-off run, see that change.

12.5 Result
-----------

The recovery moves 34,086 of the 850 MHz level's 41,472 candidate cells
from LVT to RVT, and at 1.0 GHz 32,130 from LVT to RVT, 777 from SLVT to
RVT and 626 from SLVT to LVT of 43,405. The standard-cell leakage at SS
falls to 34.8% of the start's at 850 MHz (target at most 50%) and 48.6%
at 1.0 GHz (target at most 75%), by Liberty's state-independent figures
(``make eco2-leakage``, run release-1.3).

Nearly all the cells that stay below RVT are stopped by the setup guard.
The units with most such cells are given in the following table, with the worst and median setup slack
through them before the recovery.

=============== ============================ ============================
Unit            850 MHz: cells, slack (ps)   1.0 GHz: cells, slack (ps)
=============== ============================ ============================
branch_metric   3,888, +50.0 / +75.9         5,255, +20.5 / +50.6
acs             1,083, +64.9 / +134.7        1,670, +47.7 / +76.2
equalizer0      532, +60.9 / +112.7          777, +29.0 / +61.6
equalizer1      513, +54.5 / +125.4          679, +36.7 / +66.2
timing_loop0    279, +69.9 / +88.0           461, +17.9 / +53.5
timing_loop1    293, +65.6 / +92.3           473, +25.1 / +53.4
exchange        276, +64.9 / +85.8           380, +47.7 / +69.5
expected0       101, +54.5 / +78.4           120, +25.8 / +53.8
expected1       107, +60.7 / +81.5           112, +21.5 / +56.5
repair buffers  185, +50.0 / +88.4           210, +20.5 / +68.5
traceback       73, +66.9 / +69.4            213, +16.5 / +51.6
=============== ============================ ============================

The hold guard stops 4 cells at 850 MHz, in the fabric side, and 104 at
1.0 GHz, 73 of them in the traceback. The clock-tree buffers, clock gates and synchroniser
flip-flops keep their threshold by rule, and the 264 tie cells of each
level are not tried. At 1.0 GHz 2,474 SLVT cells remain (5.6% of the
cells, against 8.8%), and they carry 47% of the remaining leakage.

13 Revision B
=============

13.1 Level
----------

Revision B (``tdmr_b``) is a full-layer revision of the 850 MHz block. It
has the function of release 1.2: the frozen RTL with the patch of release
1.2 (``eco/eco1.patch``), the patched model, bench and cases, as the ECO
levels build them, and the constraints of the ECO levels
(``constraints/eco1/``). It is laid out anew by the main flow, with spare
cells in its base layers (section 14) and the threshold recovery of
release 1.3 (section 12) as a stage of its flow, in the outline, pins and
memory places of the 850 MHz block. It is signed off at the 850 MHz
limits, unchanged, with two goals of its own: a worst setup slack of at
least +23.5 ps (2% of the period after the recovery, room for a path
through a spare) and a workload power of at most 43.274 mW, that of
``tdmr_eco1``, the same function before recovery.

13.2 Flow
---------

``make REVISION=b`` runs the stages of the 850 MHz block on the patched
RTL into ``build/b/``: synthesis, scan flip-flops and floorplan, grid,
global placement, the spare cells (``flow/spares.tcl``), scan stitching,
repair and detailed placement, clock tree, routing, hold repair on
extracted wires and fill. The recovery stage of release 1.3
(``flow/eco2.tcl``) then runs on the routed and filled layout into
``build/b/eco2/``, with its guard of section 12.4, and writes the final
database, GDS and hand-off views. The spare stage reads its kinds, counts
and settings from ``flow/spares.plan``, and the Makefile's ``SPARES``
setting turns it on, so that a grade can take it without another script.
The synthesized netlist equals that of ``tdmr_eco1``, byte for byte.

13.3 Floorplan as built
-----------------------

Revision B keeps the outline (133.596 x 106.920 um), the pin positions and
order and the memory places of the 850 MHz block. The pins come from the
850 MHz block's pin table, as at the 1.0 GHz grade, since the pin placer
orders pins by the netlist and moved 122 of them on the first build of
the level (view check against the 850 MHz LEF). The floorplan script
places the memories by their rules, and they land where the 850 MHz
block has them, so no run gave a reason to move one. Synthesis
gives 38,510 cells, 5,671 of them registers, and the floorplan
reaches 53.07% utilization (53 +/- 1%). The timing-driven placement
finds the data flow of section 8 again, with the spare groups spread over
the standard-cell area as ``runs/layout-b.png`` shows. After layout the
level has 43,522 cells, the 528 spare and tie cells included, with 292
clock buffers, and 236,734 um of signal wire (run release-1.4).

13.4 Measured figures
---------------------

The figures of revision B are given in the following table beside those
of ``tdmr_eco2``, the same function on the layout of release 1.0 with the
same recovery, from runs release-1.4 and release-1.3.

====================================== ===================== =====================
Figure                                 ``tdmr_b``            ``tdmr_eco2``
====================================== ===================== =====================
setup slack, SS (goal +23.5 ps)        +32.34 ps             +29.96 ps
hold slack, FF                         +11.65 ps             +12.59 ps
power, workload at TT (goal 43.274 mW) 43.011 mW             42.807 mW
clock power, workload at TT            1.776 mW              1.745 mW
leakage, SS, all standard cells        216.85 uW             210.99 uW
leakage, SS, without the spares        215.91 uW (102.3%)    \-
leakage, SS, of the spares             0.94 uW               \-
held-power ratio, TT / SS              5.10% / 6.75%         5.09% / 6.73%
cells moved LVT to RVT by the recovery 34,805                34,086
cells left below RVT                   8,153                 7,951
IR drop, worst rail                    2.44%                 2.43%
utilization at the floorplan           53.07%                53.12%
cells after synthesis / layout         38,510 / 43,522       38,510 / 42,073
====================================== ===================== =====================

The leakage without the spares is 102.3% of ``tdmr_eco2``'s (target at
most 105%), by Liberty's state-independent figures (``make leakage-b``).
The new placement leaves a few more cells below RVT, most of them in the
branch metrics and the ACS, where setup stops them as in ``tdmr_eco2``.

14 Spare cells
==============

14.1 Kinds and counts
---------------------

A metal-only fix of this block most likely inverts or gates a term,
changes a constant or a compare, muxes a value, adds a sticky bit or adds
one more register stage. The release 1.2 ECO, the one change this block
has seen, added 106 cells at 850 MHz: 33 inverters, 27 OR and NOR gates
of two to five inputs, 13 AND and NAND gates, 18 AND-OR and OR-AND gates,
4 XOR and XNOR gates, 6 scan flip-flops, 4 buffers and a clock gate. A
group of spares holds the following cells, so that one group can make a
small change of each kind, and its inverters can also make a wider gate
of either sense from a NAND or NOR.

================ ========= ===== ==============================================
Kind             Cell      Count Use
================ ========= ===== ==============================================
``inv``          INVx2     2     an inverted term; a pair in series buffers or
                                 delays a net
``buf``          BUFx4     1     a load split or a long wire
``nand2``        NAND2x1   1     a gated term, an AND or OR with the inverters
``nor2``         NOR2x1    1     a gated term, an OR or AND with the inverters
``xnor2``        XNOR2x1   1     one bit of a changed constant or compare
``aoi21``        AOI21x1   1     a sticky bit with the flip-flop (set or hold)
``aoi22``        AOI22x1   1     a muxed value, with an inverter
``dff``          SDFHx1    1     one more register stage or a sticky bit
tie              TIELOx1   2     the inputs of the group (section 14.4)
================ ========= ===== ==============================================

The block has 48 groups: 432 spare cells and 96 tie cells, 1.12% of the
38,510 cells after synthesis (the requirement asks for about 1 to 2%).
The spares take 58 um2, 0.4% of the core. The kinds, counts and settings
stand in ``flow/spares.plan``, which the stage and the check read.

14.2 Groups and places
----------------------

The groups are placed by query after global placement
(``flow/spares.tcl``). The logic cells of the global placement are
counted in bins of 2 um, and a k-means over the bins, weighted by their
cells and started from a regular grid of 48 points over the core, moves
each group to the centre of the logic nearest to it (40 rounds). The
groups therefore gather where the logic is dense, and a region without
logic, such as a memory, gets none. Each group stands as one row of cells
at its point, and detailed placement legalises it with the rest. The
groups by unit (the unit of most of the 20 registers nearest to each) are
given in the following table.

=================== ====== =====
Unit                Groups Cells
=================== ====== =====
``deskew0``         3      33
``deskew1``         1      11
``equalizer1``      3      33
``coefficients0``   1      11
``timing_loop0``    2      22
``expected0``       5      55
``expected1``       7      77
``branch_metric``   11     121
``acs``             1      11
``exchange``        1      11
``traceback``       5      55
``survivor_memory`` 1      11
``sample_delay``    2      22
``zone``            5      55
all                 48     528
=================== ====== =====

The largest Manhattan distance from any register of the block to the
nearest spare of each kind, cell centre to cell centre, is at most 20 um,
which ``make spares-check`` holds. The largest distances measured on the
layout of run release-1.4 are given in the following table, by the unit
of the register.

=================== ========= ===== ===== ===== ===== ===== ===== ===== =====
Unit                Registers inv   buf   nand2 nor2  xnor2 aoi21 aoi22 dff
=================== ========= ===== ===== ===== ===== ===== ===== ===== =====
``input``           27        14.71 14.58 14.45 14.12 13.09 13.15 12.66 13.23
``deskew0``         224       13.09 12.80 12.28 11.69 11.91 12.34 12.82 13.77
``deskew1``         224       15.80 16.09 16.33 16.39 15.69 15.96 16.01 15.77
``equalizer0``      281       13.26 13.34 13.26 13.37 12.93 13.15 13.10 13.07
``equalizer1``      281       12.01 12.20 12.18 12.12 12.07 12.12 12.18 11.83
``coefficients0``   157       12.82 13.34 13.15 13.74 14.01 14.77 15.25 16.20
``coefficients1``   157       13.53 14.31 13.80 14.34 14.34 14.50 14.61 15.66
``timing_loop0``    196       13.37 13.88 14.23 14.55 15.04 15.58 16.07 17.12
``timing_loop1``    196       13.10 13.77 14.45 14.77 15.04 15.58 15.74 16.69
``expected0``       640       15.63 16.09 16.44 16.77 17.25 17.79 18.39 18.74
``expected1``       640       15.20 15.34 15.20 15.20 15.69 15.63 15.36 14.90
``branch_metric``   720       14.71 15.50 15.63 16.01 16.71 16.82 17.63 18.58
``acs``             224       14.71 14.90 14.98 15.04 14.55 14.66 15.47 16.42
``exchange``        102       12.82 13.34 13.53 13.80 14.61 14.61 14.07 13.99
``traceback``       602       12.99 13.45 13.37 13.36 13.47 13.74 13.47 14.42
``survivor_memory`` 129       13.90 13.61 13.26 12.77 12.61 13.15 13.64 12.80
``sample_delay``    229       13.69 13.39 13.04 12.72 11.96 11.85 11.10 10.48
``delay_memory``    121       12.77 12.47 12.12 11.80 11.58 10.94 10.72 10.42
``zone_apply``      3         13.04 13.66 14.17 14.23 14.71 15.25 15.74 16.69
``zone``            430       13.42 14.31 13.74 14.28 14.28 14.88 15.52 16.47
``ahb``             88        13.69 13.39 13.47 13.10 12.39 12.93 13.42 14.36
all                 5,671     15.80 16.09 16.44 16.77 17.25 17.79 18.39 18.74
=================== ========= ===== ===== ===== ===== ===== ===== ===== =====

14.3 Threshold voltage
----------------------

The spares and their tie cells are RVT. A spare has no path until a fix
uses it, and a fix's few cells are mostly on paths with room, since the
recovery of section 12 leaves four fifths of the logic RVT with the setup
guard of section 12.4, so the fix's path is no slower than its
neighbours'. RVT keeps the spares' leakage at about 0.4% of the block's
at SS (section 13.4). The stage takes another threshold by the setting
``FLOW_SPARE_FLAVOUR``, so that the 1.0 GHz grade could use LVT spares.
A spare cannot change threshold after the base layers are made, since
the threshold layers are base layers; a path through a spare with less
room than that of section 12.4 needs a faster route or another spare.

14.4 Ties
---------

Each group has two tie cells (``TIELOx1``), on nets ``spare_gNN_lo_0``
and ``spare_gNN_lo_1``: the first holds the inputs of the inverters, the
buffer, the NAND, the NOR and the XNOR (9 pins), the second those of the
AOI gates and the flip-flop's ``D``, ``SE`` and ``SI`` (10 pins). Every
input is held low, which keeps each gate's output at a known level and
the flip-flop loading zeros. One tie cell for each input would take 19
cells a group; one for the group would give a fanout of 19. Two keep the
fanout at 10, within one group a few microns wide, so a tie net is short
and carries no antenna risk. A fix moves an input from the tie net to its
signal and leaves the tie net on the group's other inputs. Gates, tie
cells and tie nets are ``dont_touch``, so that the repair stages neither
remove nor resize them, and every spare output is left unloaded.

14.5 Spare flip-flops
---------------------

The spare flip-flop is the block's scan flip-flop (``SDFHx1``), so that a
fix can also put a new register into a scan chain by metal. Its clock is
``clk_ch``. Its clock pin stays open through placement, and once the tree
is built the clock tree stage connects it to the leaf net of ``clk_ch``
whose nearest sink lies nearest to it, through buffers and clock gates
(``flow/cts.tcl``). A spare flip-flop therefore has the clock latency and
the clock gate of the registers around it, so a register stage or sticky
bit made from it holds when its neighbours hold and times as they do, and
a fix needs no new clock wiring (the early sign-off run of CI therefore
reads the layout with the tree, where every register is clocked); a fix
that needs a free-running register
moves the pin by metal to a leaf that feeds a clock gate, nearby in every
region. Two other ways were built and measured. As sinks of the tree, the
spare flip-flops took 47 leaf buffers of their own (334 clock buffers
against 287 in the 850 MHz block) and 0.17 mW more clock power, which left
the level only 0.07 mW under its power goal. Hung on the ungated leaves,
which feed the clock gates, they had their clock up to 123 ps before the
median register at SS, so a register stage made from one would have lost
that much hold margin at its loads. On the leaves of their neighbours
they add no clock buffer: the tree has 292 clock buffers, against 287 in
the 850 MHz block, whose tree has one clock gate fewer. The rule takes the
nearest sink of any kind, and for two of the 48, ``spare_g37_dff_0`` and
``spare_g40_dff_0``, that sink is a clock gate's pin on a net that also
drives clock buffers, so their clock arrives at 170.3 and 142.1 ps at SS
against about 250 ps at the registers around them (working build). A fix
that makes a register stage from either moves its clock pin by metal to
a register leaf nearby, or times it so; the rule should take the nearest
flip-flop only, which a later build can do.

The spare flip-flop is not ``dont_touch``, since the tree builder refuses
such a sink. The scan flip-flop has no reset, as every scan flip-flop of
the block; a fix that needs a reset gates ``D`` with a spare gate. Its
``D``, ``SE`` and ``SI`` are tied low, so it joins no scan chain (the
chain stitcher skips a flip-flop whose scan enable is on a ``dont_touch``
net, and the scan-shift, floorplan and view checks accept a scan
flip-flop on no chain only when its ``SE`` and ``SI`` are on a low tie
cell) and shifts nothing; the 16 chains keep their lengths. In four-state
simulation its ``QN`` is X from power-up until its first clock edge and 1
after it, and nothing reads it. The clock pins of the 48 spare flip-flops
count in the clock power of the workload (section 13.4).

14.6 Using a spare
------------------

A metal-only change disconnects the spare's inputs from its tie net,
connects them to its signals and its output to its loads, and routes only
the touched nets. The cells, their places, the fill and every base layer
stay, so only the routing and via masks that the new wires cross change;
the integration notes, section 14, give the masks. Run trial-01 made such a
change on a copy of the layout: it put the two inverters of one group in
series into a net with 616 ps of setup slack, routed four nets again with
no DRC marker, and the sign-off command's frozen check, keeping the base
layers, the logic and the clock tree, passed with the equivalence,
timing, routing, DRC and LVS checks.

15 Revision B1
==============

15.1 Level
----------

Revision B1 (``tdmr_b1``) is a metal-only revision of revision B. Its
function is that of revision B with two changes, carried by
``eco/b1.patch``, which applies after ``eco/eco1.patch`` to the RTL,
model, bench and cases in a build copy (``build/b1/src``):

* a saturation on the first or second active edge after a zone apply or
  a channel reset sets no flag (section 4.9 and interface, section 4.5);
* ``STATUS`` bit 7 (``revision``) reads 1, and 0 at every earlier level.

The change is wired from revision B's spare cells on its final layout, so
every cell, fill included, keeps its place and master and only routing
and via masks change (section 15.6). It is signed off at the 850 MHz
limits, unchanged. Its goals, written before its first sign-off run, are
no cell added, removed, resized or moved, at most 27 nets routed again
(section 15.4), a worst setup slack of at least +23.5 ps and a workload
power of at most 43.274 mW, as for revision B.

15.2 Logic
----------

A two-bit settling register behind the flags' own clock gate marks the
first two active edges after an apply or a reset. Its first bit takes the
apply-or-reset term (``load``) on every edge that the gate opens, and its
second bit takes ``load`` or the first bit. While the second bit is set,
each flag keeps its value, and an apply or a reset still clears it. The
gate opens on active edges, on the apply and in reset, so a held edge
moves neither the flags nor the register, and an apply or a reset inside
the window starts it again.

The gates of the change are given in the following table, in terms of
the signals that they join. A spare flip-flop has only an inverted
output, so each bit of the register stores the inverse of its input, and
the gates are arranged so that the second bit's output is the settling
term itself.

================= ======= ========================================= =============================
Gate              Kind    Inputs                                    Output
================= ======= ========================================= =============================
``settle_first``  dff     gated flag clock, ``b1_load_inverted``    ``b1_settle_first`` (QN)
``settle_second`` dff     gated flag clock,                         ``b1_settling`` (QN)
                          ``b1_settle_second_inverted``
``load_invert``   inv     ``load``                                  ``b1_load_inverted``
``settle_nor``    nor2    ``load``, ``b1_settle_first``             ``b1_settle_second_inverted``
``flagK_invert``  inv     flag K's next state in revision B         ``b1_flagK_next_inverted``
``flagK_hold``    aoi21   A1 ``b1_settling``, A2 flag K's QN,       ``b1_flagK_next``, flag K's D
                          B ``b1_flagK_next_inverted``
``status_nor``    nor2    ``ahb_hrdata[7]``'s next state in          ``b1_read_data7_inverted``
                          revision B, the register read of STATUS
``status_invert`` inv     ``b1_read_data7_inverted``                ``b1_read_data7_next``,
                                                                    ``ahb_hrdata[7]``'s D
================= ======= ========================================= =============================

Each flag's next state is thus its revision B next state ANDed with the
inverse of (settling AND flag clear), and bit 7 of the read data is its
revision B next state ORed with the register read of ``STATUS``, which
is 0 in revision B whenever that read is taken. The stage
(``flow/b1.tcl``) finds each joined signal by query: the flags and the
read data register by their RTL names, ``load`` as the input of the flags'
gate enable that also enables the coefficient registers' clock gate, and
the register read of ``STATUS`` as the AND of the register read with the
decode of ``ahb_haddr[3:2]`` equal to 1, built from the ports' input
buffers. The sign-off command's equivalence check proves the wired
netlist against the synthesized B1 sources.

15.3 Spares
-----------

Each gate takes the free spare of its kind whose largest distance to the
cells that it joins (including the spares already taken) is smallest, in
the order of the table of section 15.2, so the register stands near the
flags' clock gate and each flag's gates near the flag. The spares taken
are given in the following table (working build, ``build/b/b1/flow/b1.log``).

================= ====================== ==========
Gate              Spare                  Reach (um)
================= ====================== ==========
``settle_first``  ``spare_g37_dff_0``    12.15
``settle_second`` ``spare_g29_dff_0``    23.17
``load_invert``   ``spare_g37_inv_0``    13.53
``settle_nor``    ``spare_g37_nor2_0``   19.41
``flag0_invert``  ``spare_g29_inv_0``    3.08
``flag0_hold``    ``spare_g29_aoi21_0``  17.31
``flag1_invert``  ``spare_g37_inv_1``    6.83
``flag1_hold``    ``spare_g37_aoi21_0``  19.95
``status_nor``    ``spare_g43_nor2_0``   3.24
``status_invert`` ``spare_g43_inv_0``    3.38
================= ====================== ==========

Three groups give the ten cells: ``spare_g37`` (five cells) and
``spare_g29`` (three) lie 8 to 20 um from the flags, and ``spare_g43``
(two) 6 um from ``ahb_hrdata[7]``. No kind ran short within reach, so the
spare plan of section 14 stands for the next full-layer revision, apart
from the rule of section 15.5 for the spare flip-flops' clock.

15.4 Nets, lengths and timing
-----------------------------

The change routes 27 nets again: the 10 new nets, 5 signal nets that gain
or lose a pin (``load``, both flags' old next-state nets, the old next
state of ``ahb_hrdata[7]`` and the register read of ``STATUS``), both
flags' ``QN`` nets, which gain an AOI input, the flags' gated clock, 5 tie
nets that lose inputs, and 4 clock leaves: the two that the settling
flip-flops leave and the two of section 15.5. Every new net must stay
within 25 um of wire, and every path through a new gate must keep 100 ps
of setup slack at SS and 20 ps of hold slack at FF, so that the slower
RVT spares and the longer wires cannot bind. The routed lengths and the
stage's slacks on the extraction of its own layout are given in the
following table (working build).

================================ ========== ============== =============
Net or path                      Wire (um)  Setup, SS (ps) Hold, FF (ps)
================================ ========== ============== =============
``b1_load_inverted``             3.29       336.59         78.26
``b1_settle_first``              3.19       955.18         44.70
``b1_settle_second_inverted``    19.32      282.47         44.70
``b1_settling``                  21.57      926.39         52.08
``b1_flag0_next_inverted``       1.94       232.28         62.64
``b1_flag0_next``                17.66      232.28         57.60
``b1_flag1_next_inverted``       1.84       208.76         73.17
``b1_flag1_next``                8.03       208.76         43.82
``b1_read_data7_inverted``       1.40       618.20         43.87
``b1_read_data7_next``           3.13       618.20         43.87
``load`` (122.42 um before)      130.82     \-             \-
gated flag clock (6.98 um)       34.42      \-             \-
================================ ========== ============== =============

Before the change the flags' next states had 257.1 and 260.8 ps of setup
slack and ``ahb_hrdata[7]``'s 662.6 ps, so the two gates in each path
took 25 to 52 ps. The worst setup slack of the level on the stage's
timer moved from +25.53 to +25.00 ps, and the worst hold slack at FF
stayed at +12.09 ps.

15.5 Settling register
----------------------

The two spare flip-flops of the settling register move their clock pins
by metal to the flags' gated clock (the output of
``u_datapath.u_saturation.u_gate.u_icg``, whose enable is the equalizer
output registers' gate enable ORed with the apply), so that they and the
flags are clocked together; the gated clock net grows from 7 to 34 um and
from 2 to 4 sinks. The register has no reset pin: the channel reset is in
``load``, and the gate is open in reset, so the first reset edge writes
both bits to 1. In four-state simulation both outputs are X from power-up
until that edge and known after it. The flip-flops stay on no scan chain,
with ``SE`` and ``SI`` on their group's tie net, and shift nothing. About
26 stuck-at faults at the pins of the register, the inverter and NOR
that feed it, and the AOI inputs that it drives are thereby not
controlled or observed through a chain (an estimate counted at cell pins);
the flags stay on their chains.

The change also corrects design review row S11: ``spare_g37_dff_0``,
whose leaf fed clock gates, becomes ``settle_first``, and
``spare_g40_dff_0`` moves by metal from ``clknet_leaf_1_clk_ch`` to the
clock net of its nearest register (``clknet_leaf_2__05992_``, of
``u_datapath.u_timing_loop0.y_delay[75]``, 2.32 um away). The stage finds
such spares by query: a free spare flip-flop whose clock net feeds a
clock gate. The next full-layer revision's spare stage should hang each
spare flip-flop on the clock net of its nearest flip-flop only, never on
a net that feeds clock gates.

15.6 Masks
----------

A metal-only change may alter M1 and the layers above it. The cell pins
lie on M1, and a via onto a pin brings its M1 enclosure, so M1 is the
lowest layer that changes. V0 and every base layer (wells, active, fins,
gates, gate cuts, local interconnect, implants and threshold layers) must
equal revision B's. ``scripts/mask_diff.py`` compares the two GDS files
layer by layer and fails if a layer below M1 differs (``make
masks-check``); the integration notes, section 15, list the masks that
change.
