.. ===========================================================================
.. layout-00.rst : flow bring-up before the RTL was complete
.. ===========================================================================

==================================
layout-00: bring-up of the stages
==================================

1 Run
=====

While the fabric side and the traceback were still being written, the
stages were brought up on a partial netlist: the channel datapath core of
the RTL under a temporary top with the block's ports and memories. That top
was never part of the repository. Five faults of the scripts showed there,
and each was mended before the full design first ran (layout-01).

2 Faults and fixes
==================

The faults are listed below with the report that showed them.

======================= ================================================ =================================================
Stage                   Report                                           Fix
======================= ================================================ =================================================
floorplan, scan swap    the database refused to swap                     each flip-flop is made again as SDFH under its
                        ``DFFHQNx1_ASAP7_75t_L`` for                     own name and reconnected
                        ``SDFHx1_ASAP7_75t_L``, whose pins differ
power grid              ``supply pins VDD: 556 pins on ['M1', 'M2',      a 0.54 um margin between core and die, so that
                        'M6', 'M7']``                                    only the M7 straps reach the pins
floorplan check         ``channels u_surv_ram1: west 16.00, east 11.68`` survivor memories placed from the delay
                                                                         memories' west edge, 16 um apart
floorplan check         ``chain count: 0 chains; chain 0 breaks after 0  chains traced through buffers and inverters,
                        flip-flops``                                     which the port buffers put in
constraint check        ``There are 2 unconstrained endpoints.``         an input delay of zero on each reset port under
                        ``u_rst_ch_sync.first_stage$_DFF_P_/D``          its set_max_delay
======================= ================================================ =================================================

The grid faults came from a core equal to the die: the M1 and M2 rails and
the M6 straps ended on the die edge, and the grid generator made pins of
them. The channel of 11.68 um lay between the east survivor memory and the
lower delay memory, whose heights overlap. The reset paths had no start,
because the timer starts no path at an input without a delay, so the
maximum delay alone bounded nothing.

3 Not checked
=============

Timing of the partial netlist is not recorded, since its fabric side and
outputs were stand-ins.
