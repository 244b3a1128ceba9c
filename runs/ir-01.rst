.. ===========================================================================
.. ir-01.rst : static IR drop with the chip's feed points
.. ===========================================================================

==========================================
ir-01: IR drop at the east delay memories
==========================================

1 Run
=====

``scripts/power_sources.py`` wrote ``signoff/tdmr_sources.toml`` from the
route-02 DEF: chip M8 straps every 20 um for each net (VDD from y = 10 um,
VSS from y = 20 um), and a feed point wherever one crosses an M7 strap of
its net, 60 for VDD and 65 for VSS. The sign-off checks ``power`` and
``ir`` were then run on a scratch copy of ``signoff/tdmr.toml`` that
includes the sources file.

In that copy the workload is ``test=workload,seed=1,old_zone_last=1999``.
The configuration names it ``test=workload``, which is none of the bench's
runs, and with it both checks stopped before measuring anything.

2 Result
========

The workload gave 42.98 mW at the typical corner, 32.05 mW of it in the
memories. The VSS drop met the limit, and the VDD drop did not::

  fail drop/VDD: 3.242 % (at most 3), 22.7 mV at u_delay_memory.u_delay_ram0 (128.876, 31.26)
  pass drop/VSS: 2.5967 % (at most 3), 18.2 mV at u_survivor_memory.u_surv_ram1 (104.512, 17.1)

3 Diagnosis
===========

The M7 straps repeat every 10.8 um from the grid offset of 2 um, VSS
first. The last VDD strap lies at x = 122.36 um, west of the delay memories
(x = 124.70 to 133.06 um), and only a VSS strap runs over them. Their VDD
current, 2.5 mW each, reaches them sideways through M6 and M5.

4 Trial
=======

In a scratch copy of the repository the M7 offset in ``flow/grid.tcl`` was
raised from 2.0 um to 7.4 um, half a pitch, so that a VDD and a VSS strap
both run over the delay memories. The west 8 um of the core, with the AFE
flip-flops, is then fed sideways instead. The layout was built again from
the power grid on, and the same checks were run.

===================== =============== ===============
Figure                offset 2.0 um   offset 7.4 um
===================== =============== ===============
VDD drop              3.24 % (fail)   2.30 %
VSS drop              2.60 %          2.43 %
feed points VDD/VSS   60 / 65         60 / 60
clk_ch setup, final   +51.4 ps        +52.7 ps
hold, final           +9.4 ps         +10.2 ps
===================== =============== ===============

Placement did not change, because the placer does not see the M7 straps.

5 Decision
==========

The grid takes the offset of 7.4 um from the next commit on, and the
layout is built again from the power grid for the sign-off run, which
measures the drop afresh.

6 Not checked
=============

The trial layout was not checked for routing, DRC or LVS, and its slack
was taken from the flow's extraction, not from a sign-off run. The memory
power is the estimate of the limits file.
