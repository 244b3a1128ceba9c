.. ===========================================================================
.. interface.rst : ports, registers and ordering rules
.. ===========================================================================

=========================
Meadowlark-TDMR interface
=========================

1 Overview
==========

``tdmr`` has four interfaces. The AFE presents one sample per reader in every
``clk_ch`` cycle on the west edge and takes back two phase codes. The
formatter stops the channel with ``fmt_hold`` on the north edge. The soft
detector receives the final decisions and their equalized samples as a
valid-qualified stream on the east edge. Software configures the block through
an AHB-Lite slave on ``clk_fab``, also on the north edge. Clocks, resets and
scan enter on the south edge.

The values on the channel ports follow the arithmetic of the specification,
section 4, and match the reference model bit for bit. This document gives
their timing, the registers, and the outcome wherever two requests can meet on
one address or resource.

1.1 Channel edges
-----------------

Every rising edge of ``clk_ch`` is of one of three kinds, decided by values
registered before the edge. The kinds are defined in the following table.

=========== ========================================= ==================================================
Edge        Condition                                 Effect
=========== ========================================= ==================================================
reset edge  synchronised channel reset active         every hold gate open, channel state cleared

held edge   registered hold high, no reset            datapath and loop registers keep their values,
                                                      memory enables low, ``sd_valid`` low, an apply
                                                      can take place

active edge registered hold low, no reset             the sample pair in the port flip-flops is consumed
                                                      and every pipeline moves one step
=========== ========================================= ==================================================

Active edges are numbered 0, 1, 2 and so on from the first one after the
channel reset. The sample pair consumed at active edge k is step k. Latencies
are counted in active edges, so a held edge stretches time and changes no
result.

Counts from an edge of ``rst_ch_n`` or ``rst_fab_n`` assume that the port
changes clear of a rising edge of its clock. Otherwise the synchroniser can
take one cycle more.

2 Ports
=======

The ports are listed in the following table. A budget is the largest external
delay in the ``func`` mode, counted from the mean clock arrival at the block's
registers. The reset value is the value that an output takes in reset
(section 6).

================= === ===== ===== ===== =========== ============== ========= ========================================
Port              Dir Width Edge  Layer Clock       Budget         Reset     Function
================= === ===== ===== ===== =========== ============== ========= ========================================
``afe_sample0``   in  8     west  M4    ``clk_ch``  765 ps input             reader 0 sample, two's complement
``afe_sample1``   in  8     west  M4    ``clk_ch``  765 ps input             reader 1 sample, two's complement
``afe_phase0``    out 7     west  M4    ``clk_ch``  765 ps output  64        reader 0 phase code
``afe_phase1``    out 7     west  M4    ``clk_ch``  765 ps output  64        reader 1 phase code
``fmt_hold``      in  1     north M5    ``clk_ch``  530 ps input             formatter hold, high stops the channel
``ahb_hsel``      in  1     north M5    ``clk_fab`` 1.1 ns input             slave select
``ahb_haddr``     in  12    north M5    ``clk_fab`` 1.1 ns input             byte address
``ahb_htrans``    in  2     north M5    ``clk_fab`` 1.1 ns input             transfer type
``ahb_hwrite``    in  1     north M5    ``clk_fab`` 1.1 ns input             high for a write
``ahb_hsize``     in  3     north M5    ``clk_fab`` 1.1 ns input             transfer size, 2 only
``ahb_hready``    in  1     north M5    ``clk_fab`` 1.1 ns input             bus ready
``ahb_hwdata``    in  32    north M5    ``clk_fab`` 1.1 ns input             write data
``ahb_hrdata``    out 32    north M5    ``clk_fab`` 1.1 ns output  undefined read data
``ahb_hreadyout`` out 1     north M5    ``clk_fab`` 1.1 ns output  1         slave ready
``ahb_hresp``     out 1     north M5    ``clk_fab`` 1.1 ns output  0         response, high for ERROR
``sd_valid``      out 1     east  M4    ``clk_ch``  470 ps output  0         beat valid
``sd_bit0``       out 1     east  M4    ``clk_ch``  470 ps output  0         final decision, track 0
``sd_bit1``       out 1     east  M4    ``clk_ch``  470 ps output  0         final decision, track 1
``sd_sample0``    out 10    east  M4    ``clk_ch``  470 ps output  0         delayed equalized sample, reader 0
``sd_sample1``    out 10    east  M4    ``clk_ch``  470 ps output  0         delayed equalized sample, reader 1
``clk_ch``        in  1     south M5                                         channel clock, 1.176 ns
``clk_fab``       in  1     south M5                                         fabric clock, 2.5 ns
``rst_ch_n``      in  1     south M5    async                                channel reset, active low
``rst_fab_n``     in  1     south M5    async                                fabric reset, active low
``scan_en``       in  1     south M5    both        static in func           scan shift enable, 0 in func, 1 in shift
``scan_in``       in  16    south M5    by chain    shift only               scan chain inputs
``scan_out``      out 16    south M5    by chain    shift only               scan chain outputs
================= === ===== ===== ===== =========== ============== ========= ========================================

The sample, hold and AHB inputs are captured by flip-flops at their pins. The
phase codes, the ``sd_`` outputs and the AHB outputs come straight from
flip-flops. The AHB response flip-flops take no reset. With no data phase open
they keep ``ahb_hreadyout`` high and ``ahb_hresp`` low, which the table gives
as their reset values. ``scan_out`` is zero in the RTL and is connected to the
chains in the scan-inserted netlist, where it has no functional meaning.

In the ``shift`` mode chains 0 to 13 hold channel flip-flops and are timed on
``clk_ch``, and chains 14 and 15 hold fabric flip-flops and are timed on
``clk_fab``. Both clocks run at 10 ns, and the tester gets half of that period
as input and output delay on ``scan_in`` and ``scan_out``.

3 Channel interfaces
====================

3.1 Samples and hold
--------------------

Both samples and ``fmt_hold`` are captured at every rising edge of ``clk_ch``,
whatever the state of the block. A sample pair is consumed at the next edge
when the ``fmt_hold`` value captured with it is low and that edge is not a
reset edge. A sample pair captured with ``fmt_hold`` high is never consumed.
The formatter therefore presents each sample that it wants processed with
``fmt_hold`` low in the same cycle, and the AFE may present any value in a
cycle in which ``fmt_hold`` is high.

A hold can last any number of cycles, one included, and holds can follow each
other in any pattern. No sample is lost or consumed twice, and after a hold
every port shows what an unheld run shows at the same active edge.

After ``rst_ch_n`` rises, the first two rising edges are still reset edges.
The third is the first that can be active, and it consumes the sample pair
captured at the second. Samples before step 0 count as zero.

3.2 Phase codes
---------------

``afe_phase0`` and ``afe_phase1`` change only directly after an active edge,
so they are constant through a hold. Both are 64 (mid-scale) in reset. They
stay at 64 after the reset until a zone set is applied, because the cleared
coefficients give a zero equalizer output and a zero timing error.

The timing error of step m reaches the phase-code registers at active edge
m + 15. With the deskew at zero and no held edge, the timing error of a sample
captured at edge e therefore reaches the phase codes at edge e + 16, which is
17 cycles with the capture edge counted. The requirement is at most 18 cycles.
Each held edge on the way adds one cycle, and a deskew of d_k adds d_k cycles
for reader k. Earlier phase-code changes can follow from the same sample
through the tentative decisions of earlier steps, and these are not part of
the loop latency.

3.3 Soft detector stream
------------------------

A beat is a cycle with ``sd_valid`` high. The beat of step m is registered at
active edge m + L, where L is the decision latency that the specification
gives in section 10 and the latency run of the testbench measures. From active
edge L on, every active edge registers exactly one beat. ``sd_valid`` is
therefore high in the cycle after every such active edge, and low in the cycle
after every held edge, every reset edge and every active edge before edge L.
Beats carry steps 0, 1, 2 and so on in order, each exactly once, and no beat
is ever repeated.

A beat of step m carries the final decisions b0[m] and b1[m] on ``sd_bit0``
and ``sd_bit1``, and the equalized samples y_0[m] and y_1[m] (10-bit two's
complement) on ``sd_sample0`` and ``sd_sample1``. In every cycle with
``sd_valid`` low these four outputs keep the values of the last beat. They are
zero from a reset until the first beat. The soft detector must take data only
in cycles with ``sd_valid`` high.

4 AHB-Lite slave
================

4.1 Transfers and responses
---------------------------

The slave decodes ``ahb_haddr[11:0]`` and supports word transfers only. A
transfer is taken at a rising edge of ``clk_fab`` at which ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high. IDLE and BUSY transfers get a
zero-wait OKAY response.

The response to each kind of transfer is given in the following table. A wait
state is a data-phase cycle with ``ahb_hreadyout`` low before the last one.

===================================================== =========== ========
Transfer                                              Wait states Response
===================================================== =========== ========
register read                                         0           OKAY
write to ``ID`` or ``STATUS`` (ignored)               0           OKAY
write to ``ZONE_CMD``, accepted (section 4.4)         0           OKAY
write to ``ZONE_CMD``, refused (section 4.4)                      ERROR
zone memory write, either half                        0           OKAY
zone memory read, either half                         2           OKAY
zone memory access during a copy                      section 7   OKAY
``ahb_hsize`` other than 2                                        ERROR
address below 0x800 other than 0x000, 0x004 and 0x008             ERROR
any transfer while the fabric is in reset (section 6)             ERROR
===================================================== =========== ========

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low and
``ahb_hresp`` high and the second with both high. A transfer that receives
ERROR changes nothing. ``ahb_hrdata`` is defined only in the last cycle of an
OKAY read data phase.

4.2 Register map
----------------

The registers and the memory window are given in the following table. Bits
that the table does not list read as zero and are ignored on write.

============== ============ ==== ================= ====== ============ =============================================
Address        Register     Bits Field             Access Reset        Function
============== ============ ==== ================= ====== ============ =============================================
0x000          ``ID``       31:0 ``id``            R      0x54444D52   block identification
0x004          ``STATUS``   0    ``busy``          R      0            a zone command is open
0x004          ``STATUS``   1    ``request``       R      0            zone request to the channel
0x004          ``STATUS``   2    ``acknowledge``   R      from channel channel acknowledge, synchronised
0x004          ``STATUS``   3    ``channel_reset`` R      from channel channel in reset, synchronised
0x004          ``STATUS``   4    ``saturated_0``   R      from channel reader 0 equalizer saturated, synchronised (4.5)
0x004          ``STATUS``   5    ``saturated_1``   R      from channel reader 1 equalizer saturated, synchronised (4.5)
0x004          ``STATUS``   7    ``revision``      R      level        1 at revision B1 (``tdmr_b1``), 0 at every earlier level
0x004          ``STATUS``   12:8 ``last_zone``     R      0            last accepted zone
0x008          ``ZONE_CMD`` 4:0  ``zone``          R/W    0            zone to apply on write, last accepted on read
0x800 to 0xFFF zone memory  31:0 half word         R/W    none         zone sets (section 4.3)
============== ============ ==== ================= ====== ============ =============================================

A register read returns each field as it stood before the edge that ends the
read's address phase.

``acknowledge`` and ``channel_reset`` are the channel's acknowledge and reset
state seen through two-flop synchronisers in the ``clk_fab`` domain. They
follow the channel through a fabric reset, so ``acknowledge`` can read 1 with
``busy`` at 0 after a fabric reset in the middle of a handshake. The fabric
reset clears ``busy``, ``request`` and the last accepted zone.

4.3 Zone memory window
----------------------

The window from 0x800 to 0xFFF holds the 256 words of 64 bits of the zone
memory. Word w lies at 0x800 + 8w, its lower half (bits 31 to 0) at
``ahb_haddr[2]`` = 0 and its upper half (bits 63 to 32) at ``ahb_haddr[2]`` = 1.
Word i of zone set z is memory word 8z + i, at 0x800 + 64z + 8i.
``ahb_haddr[1:0]`` are not decoded in the window, and the master must keep
them zero, as AHB-Lite requires of a word transfer.

A write to a lower half goes to a 32-bit holding register and leaves the
memory unchanged. A write to an upper half writes the whole word at the end of
its data phase, with ``ahb_hwdata`` as the upper half and the holding register
as the lower half. Software therefore writes the lower half of a word and then
its upper half. There is one holding register for all words. It takes no
reset, cannot be read, and keeps its value until the next lower-half write.

A read of either half returns that half of the stored word. The memory is
never reset, and a word is undefined until it has been written. Words 0 to 6
of a zone set must be written before the set is commanded.

The fields of a zone set are given in the following table. Byte i of a word is
bits 8i+7 to 8i. Taps and gains are 8-bit signed with six fraction bits, and
target taps are 8-bit signed integers.

==== ======= ===================================================================
Word Bytes   Contents
==== ======= ===================================================================
0    0 to 7  reader 0 self taps c_0[0] to c_0[7]
1    0 to 3  reader 0 self taps c_0[8] to c_0[11]
1    4 to 7  reader 1 self taps c_1[0] to c_1[3]
2    0 to 7  reader 1 self taps c_1[4] to c_1[11]
3    0 to 3  reader 0 cross taps cx_0[0] to cx_0[3], on reader 1's samples
3    4 to 7  reader 1 cross taps cx_1[0] to cx_1[3], on reader 0's samples
4    0 to 5  reader 0 target G_0[0] to G_0[5], bytes 6 and 7 unused
5    0 to 5  reader 1 target G_1[0] to G_1[5], bytes 6 and 7 unused
6    0 to 2  Kp_0, Ki_0, Kx_0
6    3       deskew d_0 in bits 4 to 0, bits 7 to 5 unused
6    4 to 6  Kp_1, Ki_1, Kx_1
6    7       deskew d_1 in bits 4 to 0, bits 7 to 5 unused
7    0 to 7  reserved, stored and read back as written, not used
==== ======= ===================================================================

Self taps at and above ``SELF_TAPS`` are not used and should be written as
zero. A deskew above 16 acts as 16.

4.4 Zone commands
-----------------

A write of zone z to ``ZONE_CMD`` copies zone set z into the staging register
and applies it to the channel. The slave decides on the command at the end of
its address phase, taking the conditions of the following table in order.

================================================== ========================================================
Condition at the end of the address phase          Response and action
================================================== ========================================================
fabric in reset                                    ERROR, nothing changes
``channel_reset`` set                              ERROR, nothing changes
``busy`` set                                       ERROR, the open command and its set are untouched
otherwise                                          OKAY, ``busy`` set, zone taken from ``ahb_hwdata[4:0]``
================================================== ========================================================

An accepted command sets ``busy`` at the edge that ends its address phase, so
a second command in the next address phase is refused. The zone number and
the last accepted zone are taken at the end of the data phase. The handshake
then runs through the steps of the following table, and ``busy`` stays set
until the last one.

==== =========== ====================================================================
Step Domain      Event
==== =========== ====================================================================
1    ``clk_fab`` the eight words are copied into the staging register in nine cycles

2    ``clk_fab`` ``request`` rises at the eleventh rising edge after the one that ends the
                 command's address phase

3    ``clk_ch``  the request passes the two-flop synchroniser

4    ``clk_ch``  apply on the first held edge with the request seen high and the
                 acknowledge low, and the acknowledge rises at that edge

5    ``clk_fab`` the acknowledge is seen high and ``request`` falls

6    ``clk_ch``  the request is seen low and the acknowledge falls

7    ``clk_fab`` the acknowledge is seen low and ``busy`` clears
==== =========== ====================================================================

The staging register loads only in step 1 and keeps the last copied word until
``busy`` clears, so the channel always applies one whole set. A request waits
in step 4 for a held edge without limit. Steps 5 to 7 need no held edge.

On the apply edge the channel loads the deskews, taps, gains and the 128
expected values from the staged set. Every later edge uses the new set, at
the pipeline stages given in the specification, sections 4.3 to 4.7.

4.5 Saturation flags
--------------------

*New in release 1.2, at the ECO levels* ``tdmr_eco1`` *and*
``tdmr_1ghz_eco1``\ *. The released levels* ``tdmr`` *and* ``tdmr_1ghz``
*read bits 4 and 5 as zero; the* ``ID`` *register is the same at every
level, so the chip's software knows the level from the chip.*

``saturated_0`` and ``saturated_1`` tell firmware that reader 0's or reader
1's equalizer output was clipped to -512 or 511 on at least one active edge
since the last zone apply or channel reset. They are read-only, and the
rules are these.

============================= ==================================================================
Event                         ``saturated_k``
============================= ==================================================================
active edge whose equalizer   set; the read shows it from the fourth ``clk_fab`` edge after the
output of reader k saturates  channel edge, never before the third
held edge, other than the     unchanged: a servo wedge, a defect or any hold leaves both bits
apply                         as they were
zone apply                    cleared in the apply edge. A read that returns ``busy`` at 0 after
                              an accepted command, with no fabric reset since, shows no
                              saturation from an edge before the apply. The first two active
                              edges after the apply still carry the old set's products and may
                              set a flag again
channel reset                 cleared from the first reset edge; reads 0 until a set is applied
                              again and has run three active edges
fabric reset                  unchanged; transfers receive ERROR while it lasts, and the first
                              read after it shows the channel's flags
power-up, scan shift          unknown until the first channel reset
write to ``STATUS``           ignored, with an OKAY response
============================= ==================================================================

*New at revision B1* (``tdmr_b1``)\ *.* A saturation on the first or the
second active edge after a zone apply or a channel reset sets no flag, so
after an apply the flags show only saturations of the new set. The rules
of the table above change as follows at ``tdmr_b1`` and at no other
level; ``revision`` (bit 7) reads 1 there, so firmware can tell which
rule holds.

============================= ==================================================================
Event at ``tdmr_b1``          ``saturated_k``
============================= ==================================================================
first or second active edge   unchanged, whatever the equalizer output; held edges between or
after an apply or a reset     before them do not count, so a hold only delays the window
third active edge after it,   set on a saturation, as at the earlier levels
and every later one
zone apply within the window  cleared in the apply edge, and the window starts again: the next
                              two active edges set no flag
channel reset within the      cleared from the first reset edge, and the window starts again
window                        when the reset ends; no set is applied then, so the flags read 0
                              until a set is applied and has run three active edges
============================= ==================================================================

To calibrate a zone's taps, firmware commands the zone (or the same zone
again, which clears the flags), waits for ``busy`` at 0, lets the formatter
feed the samples to be judged, and reads ``STATUS``. Before ``tdmr_b1``, a
flag seen within the first three active edges after the apply may come
from the old set. The two
bits, and bits 2 and 3, pass through synchronisers of their own, so one read
near a change can show them apart; section 7.6 of the specification gives
the bounds in ``clk_fab`` edges.

5 Zone switch
=============

An apply changes the settings of every pipeline stage at once, including the
stages that still hold samples of the old zone. To keep those samples on their
own settings, the switch follows these steps.

1. Software writes the new set into the zone memory at any time before the
   command. A write to the zone memory never disturbs the channel.
2. Software writes ``ZONE_CMD`` after the formatter's last hold within the old
   zone. A pending set is applied on the first held edge, whatever the reason
   for the hold, and a servo-wedge hold after the command would apply it early.
3. After the last sample of the old zone the formatter keeps ``fmt_hold`` low
   for a run-out of L + max(d_0, d_1) samples, where L is the decision latency
   and d_0 and d_1 are the old zone's deskews. The beat of the old zone's last
   step is then registered before the apply. The formatter discards the beats
   of the run-out samples.
4. The formatter raises ``fmt_hold``. One held edge is enough when a read of
   ``STATUS`` has returned ``request`` at 1 before ``fmt_hold`` rises, because
   that read takes longer than the channel's synchroniser. Otherwise the
   formatter keeps the hold until ``STATUS`` returns ``acknowledge`` at 1 or
   ``busy`` at 0.
5. The formatter presents the first sample of the new zone with ``fmt_hold``
   low.

A refused command leaves the old set in force. Software then waits for
``busy`` at 0 and ``channel_reset`` at 0 and writes the command again.

6 Resets
========

Both resets are active low and asynchronous at the port, and each is
synchronised in its own domain and then acts as a synchronous reset. Each
needs its own clock running. The minimum low time of ``rst_ch_n`` is 9
``clk_ch`` cycles at 850 MHz and 10 at 1.0 GHz, and that of ``rst_fab_n`` is 4
``clk_fab`` cycles at both grades (corrected in release 1.2.1, which raised
``rst_ch_n`` from 8 cycles; the Meadowlark-TDMR specification, section 2.2,
gives the derivation). After power-up both
resets must be asserted before the block is used, and ``rst_ch_n`` must rise
at least 4 ``clk_fab`` cycles after ``rst_fab_n`` falls, because until the
fabric reset acts the channel can apply the staging register's power-up
contents. After that either reset can be asserted alone in any cycle,
including in the middle of a zone handshake, and the two can overlap in any
way or follow each other in either order.

The effect of the channel reset is given in the following table.

=========================== ========================================================================
Event                       Outcome
=========================== ========================================================================
``rst_ch_n`` falls          The first two rising edges of ``clk_ch`` after the fall are ordinary
                            edges, and the third is the first reset edge. From that edge the phase
                            codes are 64, ``sd_valid`` is low, the other ``sd_`` outputs are zero
                            and the acknowledge is low.

channel in reset            Samples are dropped. Every hold gate is open, so a reset during a hold
                            clears the whole channel as it does without one. The coefficients and
                            expected values are zero. ``channel_reset`` reads 1 once it has passed
                            the synchroniser, and zone commands are refused while it does.

``rst_ch_n`` rises          The first two rising edges after the rise are still reset edges. The
                            third is the first that can be active or held. It consumes the sample
                            pair captured at the second edge when the hold captured there is low,
                            and it can apply a pending set when that hold is high.

after the channel reset     The phase codes stay at 64 until a set is applied. A set whose request
                            is still high after the reset is applied again on the first held edge.
                            Otherwise the channel runs with zero coefficients, so software must
                            write a zone command after every channel reset.
=========================== ========================================================================

The effect of the fabric reset is given in the following table.

=========================== ========================================================================
Event                       Outcome
=========================== ========================================================================
``rst_fab_n`` falls         A transfer whose address phase ends at the first or second rising edge
                            of ``clk_fab`` after the fall is taken before the reset acts. Its data
                            phase can end with OKAY or with ERROR, and its effect is not defined.
                            Software must not rely on a transfer started after ``rst_fab_n`` falls.

fabric in reset             Every transfer whose address phase ends from the third rising edge
                            after the fall to the second rising edge after the rise receives the
                            two-cycle ERROR. A data phase still open at the third rising edge
                            after the fall ends at the fourth, with OKAY, or with ERROR when its
                            ERROR response had begun. ``busy``, ``request`` and the last accepted
                            zone are cleared, and a running copy stops.

``rst_fab_n`` rises         The first transfer taken normally is the one whose address phase ends
                            at the third rising edge of ``clk_fab`` after the rise.

channel during the reset    The channel keeps running with its active set. A requested set that
                            has not been applied is dropped, unless a held edge comes before the
                            channel has seen the request fall, and then it is applied whole.
                            Software must write the command again in both cases.

memories and staging        The zone memory, the holding register and the staging register keep
                            their contents.
=========================== ========================================================================

When both resets are asserted, each acts as its table gives. Afterwards the
channel has zero coefficients, the handshake is idle, and the zone memory
keeps its contents, so one zone command and one held edge bring the channel
back into use.

7 Ordering rules
================

The outcome wherever two requests can meet on one address or resource is
given in the following table. Where the order is free the table says so, and
no test may depend on it.

=============================== ========================================================================
Requests that meet              Outcome
=============================== ========================================================================
zone memory access and copy     An access whose address phase ends at or after the edge that ends the
                                accepted command's data phase, and no later than the edge at which
                                ``request`` rises, waits with ``ahb_hreadyout`` low until after that
                                edge. It then completes as from idle, at most eleven cycles later than
                                it would without the copy. The number of wait states within that
                                bound is free. Register accesses never wait for the copy.

zone memory write and command   The order on the bus decides. The copy takes every write that precedes
                                the command and none that follows it.

zone command while ``busy``     ERROR, during the copy and while the request or acknowledge is open,
                                including the address phase right after an accepted command. The
                                staging register, ``busy`` and the last accepted zone are unchanged.

zone command and channel reset  ERROR exactly when ``channel_reset`` would read 1 at the command's
                                address phase. A command accepted before the reset is seen stays open,
                                and its set is applied on the first held edge after the reset.

zone command and fabric reset   ERROR, like every transfer in reset.

write and read of one word      A read that follows a write to the same word returns the new data.

lower-half write alone          The memory is unchanged, and a read of either half returns the stored
                                data. The holding register keeps the value for the next upper-half
                                write, to whichever word it goes.

upper-half write without lower  The lower half of the word is taken from the holding register, which
                                holds the last lower-half write to any word.

apply and hold                  The apply takes place only on a held edge, the first one at which the
                                request is seen high and the acknowledge is low. A one-cycle hold is
                                enough. A hold that ends before the request is seen applies nothing,
                                and the request waits for the next held edge.

apply and channel reset         The reset wins. No apply takes place on a reset edge, and the
                                acknowledge is low in reset.

copy and apply                  Never together. The staging register loads only while ``busy`` is set
                                and before the request rises, and the channel reads it only on the
                                apply edge.

survivor memory read and write  Never on one address in one cycle, by the traceback schedule. No order
                                needs to be defined.

delay memory read and write     The addresses differ by a fixed distance and never meet.

memory read and hold            A read is started on an active edge. When the next edge is held, the
                                read port's capture register loads the data on the first held edge,
                                and the next active edge uses it. A read is never repeated.

hold and ``sd_`` stream         Every held edge drops ``sd_valid`` for one cycle. No beat is lost or
                                repeated (section 3.3).

zone switch and pipeline        Mixing is avoided by the formatter's run-out (section 5).

resets                          Section 6 gives each reset alone, both together, a reset during a
                                hold and the first access after each reset ends.

scan shift and memories         Every memory enable is off while ``scan_en`` is 1, so shifting never
                                reads or writes a memory.
=============================== ========================================================================
