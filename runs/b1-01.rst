.. ===========================================================================
.. b1-01.rst : revision B1 wired from spares, first sign-off runs
.. ===========================================================================

=============================================================
b1-01: revision B1 wired from revision B's spares by metal
=============================================================

1 Stage
=======

The stage ``flow/b1.tcl`` ran on a copy of revision B's final database in
the working build (``make b1 REVISION=b``; its views equal those of run
release-1.4). It found the flags, their clock gate, ``load`` and the
register read of ``STATUS`` by query, gave the ten gates of the plan
(specification, section 15) the nearest free spares, and routed the
touched nets again in 46 s on four threads. Its log gave::

   B1 apply or reset _06333_, driven by _43985_
   B1 STATUS read _28176_, driven by _62602_
   B1 gate settle_first   dff    spare_g37_dff_0        reach 12.15 um
   B1 gate settle_second  dff    spare_g29_dff_0        reach 23.17 um
   B1 spare spare_g40_dff_0 from clknet_leaf_1_clk_ch to clknet_leaf_2__05992_, the clock of u_datapath.u_timing_loop0.y_delay\[75\]$_SDFF_PP0_ at 2.32 um
   B1 DRC markers 0 after the detailed route
   B1 cells added 0, removed 0, moved or changed 0
   B1 wires changed on 27 nets, 0 of them not reconnected:
   B1 func_slow  setup    25.53 to    25.00 ps, hold   34.44 to   34.44 ps
   B1 func_fast  setup   266.53 to   266.41 ps, hold   12.09 to   12.09 ps

The hand-off LEF equals revision B's byte for byte.

2 Sign-off
==========

The goals were written into ``signoff/tdmr_b1.toml`` before the first
sign-off run. The first run used the B1 patch with its RTL part only and
the bench of release 1.2. Every layout, timing and logic check passed,
with ``nets_rerouted`` at 27, the plan's count, and every bench run
failed on the new bit::

   PASS  frozen       8 of 8 items passed, 214 s
           note: clock_tree: frozen.except allows 3 changes
   PASS  equiv        6 of 6 items passed, 562 s
   FAIL  bench        0 of 11 items passed, 1076 s
           fail run/test=workload,seed=1,old_zone_last=1999,cases=cases: BENCH FAIL, after: [26.027 ns] CHECK FAILED: STATUS 0x00000080 at fabric edge 9 has unassigned bits set
   SIGNOFF FAIL tdmr_b1 (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals, record; not applicable: antenna, rebuilt, levels, faults

The bench part of the patch then took bit 7 and the settling window in.
Its three new runs (``flag_window``, ``window_reset`` and ``revision``)
made 14 runs, and the design check allows 12::

   FAIL  design       13 of 14 items passed, 26 s
           fail bench/runs: 14 runs (at most 12)

``window_reset`` runs the whole ``flag_window`` case after its reset, so
the level's bench takes it alone, with ``+revision=1``, under which every
judged read checks bit 7; ``make levels-b1`` runs all three on every
level's function. The second run, with the whole patch, gave::

   PASS  coverage     3 of 3 items passed, 1081 s
   PASS  gatesim      24 of 24 items passed, 1340 s
   PASS  mutants      2 of 2 items passed, 1443 s
   SIGNOFF FAIL tdmr_b1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

with ``power_mw=43.012``, ``setup_slack_ns=0.032344`` and
``hold_slack_ns=0.011646``. The record check has no row for the level
until a run writes one, which the release run does.

A first attempt to write the record and judge the release bars in one run
was refused::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the release keeps two runs for each level.

3 Own checks
============

The own checks of the level, on the working build, are given in the
following table.

=========================== ==================================================== ==============================
Check                       Result                                               Seen to fail
=========================== ==================================================== ==============================
``make scan-shift``         ``SCAN-SHIFT PASS: 16 chains shifted``               (earlier releases)
``make xcheck``             ``XCHECK PASS`` on the B1 RTL and the netlist        (earlier releases)
``make targets``            ``targets: 11 passed``, held power 5.08% (TT)        (earlier releases)
``make check-views-b1``     ``VIEWS PASS``                                       damage run, section 4
``make spares-check-b1``    ``SPARES PASS``, wired 10 of 10 (g29 aoi21 dff inv,  without ``--wired``:
                            g37 aoi21 dff inv inv nor2, g43 inv nor2)            ``SPARES FAIL ... wired``
``make masks-check``        ``MASKS PASS: M1, V1, M2, V2, M3, V3, M4, V4, M5,    one cell moved by one site:
                            V5, M6, V6, M7``                                     ``MASKS FAIL: well, fin, ...``
``make levels-b1``          ``LEVELS PASS: 24 runs gave their expected verdict`` ``LEVELS_ARGS=--swap``:
                                                                                 ``LEVELS FAIL: 24 of 24``
=========================== ==================================================== ==============================

The mask check's self-test (``make masks-check-damage``) passed 13 of 13
cases: the moved cell, a cell turned, magnified or made an array, an
Active shape removed, an unknown layer, a second or renamed top cell and
a cut file fail; a moved via, a renamed cell and an added M3 wire pass as
metal changes.

4 Mutants in CI
===============

CI draws mutants from the changed RTL with ``signoff/tdmr_b1_mutants.toml``.
The command refused a keep entry for the top (``[[mutants.keep]] cannot
name the top``) and for modules that only kept modules hold (``the design
has 0 instances of this module``). With the AHB slave open the draw left
survivors in its unchanged write and read sequencing::

   note: survivor 4 (all): .../fab_ahb.sv:223: '~ahb_hwrite' stuck at 1, in the logic of u_ahb.register_read
   note: survivor 12 (all): .../fab_ahb.sv:120: u_ahb.access_write stuck at 0 in '2'b10: memory_state = RESPONSE_WRITE_LOW;'
   note: survivor 91 (control): .../fab_ahb.sv:207: u_ahb.memory_read stuck at 1

Five of 30 and two of 20 survived, one more than the bar allows. The
slave's one changed line is the constant of bit 7, which every judged
read of ``window_reset`` checks, so the slave is kept and the survivors
stand as review row W10. The final draw passed in 116 s on three cores:
22 mutants in ``ch_saturation``, all caught, and 3 survivors in unchanged
datapath wiring (a coefficient register clocked on the other edge, a scan
enable held low, an unused staging bit).

5 Not checked
=============

- The restart of the window by a channel reset cannot be seen at the
  ports, since nothing saturates on the two edges after a reset; only the
  model's self-check covers it (review row W9).
- About 26 stuck-at faults of the settling register and its gates are
  not reached through a scan chain (estimate).
- The AHB slave's survivors of section 4 are not answered by a test.
