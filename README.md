<!-- ======================================================================
     README.md : Meadowlark-TDMR block overview and status
     ====================================================================== -->

# Meadowlark-TDMR

Meadowlark-TDMR (`tdmr`) is the two-reader timing recovery and joint 2D
Viterbi detector of an HDD read channel, built as one flat ASAP7 hard macro.
It takes one 8-bit sample per reader per cycle from the AFE at 850 MHz,
aligns the readers, equalizes them with a 2x2 filter of 12 self taps and 4
cross taps per reader, decides both tracks with a 16-state joint Viterbi
detector, drives two coupled second-order timing loops back to the AFE and
sends the final decisions with their equalized samples to the soft detector.
Zone sets are loaded over AHB-Lite on a 400 MHz fabric clock. The block has
about 43,000 cells after layout and five SRAM macros.

![tdmr layout](runs/layout.png)

**Status: signed off.** One `make signoff` from a clean checkout of commit
`ce2160d` gave SIGNOFF PASS (29 checks passed, the record included; six
not applicable to this flat block), and the project's own scan shift,
reset and target scripts all passed (run signoff-04, recorded in
`runs/signoff-03.rst`). The figures below come from that run and the
identical layout of signoff-02. Later commits change only documents and
records. The RTL is frozen at commit `cb97d33` (2026-12-23); later RTL
changes need a reason from a report, a review or a failing test.

## Targets and measured results

The targets of the specification and the results measured on the signed-off
layout are given below.

| Target | Required | Measured | Run |
|---|---|---|---|
| Channel clock, SS 0.63 V 100 C, 5% OCV | 850 MHz, setup slack >= 0 | +58.9 ps | signoff-02 |
| Hold, SS and FF, both modes | slack >= 0 | +9.8 ps (FF) | signoff-02 |
| Fabric clock | 400 MHz, setup slack >= 0 | met in every scene; +0.80 ns in the flow's final timing | signoff-02 |
| Scan shift mode | 100 MHz | +838 ps setup at SS | signoff-02 |
| Throughput | 1.7 Gb/s | 1.7007 Gb/s | bench `workload` |
| Loop latency | at most 18 cycles | 17 cycles | bench `latency` |
| Held standard-cell power (TT) | at most 15% of full load | 4.9% (9.1% at SS) | signoff-02 targets |
| SLVT share | at most 32% of cells | 0% (LVT, 35 RVT cells) | signoff-02 targets |
| Static IR drop | 3% per rail | 2.43% (estimate) | signoff-02 |
| Utilization at the floorplan | 53% | 53.12% | signoff-02 targets |
| Outline | 1.25:1, long side east-west | 133.6 x 106.9 um die | signoff-02 |
| Layers | signals M1 to M7, M8/M9 empty | nothing on M8 or M9 | signoff-02 |
| Scan | 16 chains, clock gating | 14 clk_ch + 2 clk_fab chains, all 16 shifted | signoff-02 |
| Size (estimate) | about 50,000 cells | 38,549 after synthesis, 43,167 after layout | signoff-02 |

The design is one flat level, so flat timing across a hierarchy does not
apply. The IR drop is the block's own, fed where the chip's assumed M8
straps (one VDD and one VSS every 20 um) cross the block's M7 straps; the
chip grid's drop comes on top of it. Memory timing rests on typical-only views scaled by 1.45 at SS and 0.75 at
FF, and memory power on the estimates of the specification, so the slack
at memory pins, the power and the IR drop are estimates.

## Closed and open

Closed: the specification and review table, the reference model, the
full-size RTL, the testbench with its eleven runs, constraints by mode, the
flow from synthesis to GDS and hand-off views, the sign-off run and the
project's own checks.

Open or weak, none of which fails a check:

- The `rtl` check rests 923 of 17,721 compare points, all in the branch
  metric registers, on random cycles rather than a proof.
- DRC is sampled by the sign-off command on 36 of 154 windows, and the
  memories are black boxes in DRC and LVS.
- The logic is not fenced into the regions of the floorplan table: a fence
  for the west third cost 21% wire length for no slack (run place-02), so
  the placer chooses where the units go.
- Hold margin at FF is 9.8 ps.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog of the block, memory wrappers, macro models |
| `model/` | bit-exact Python reference model |
| `tests/` | case generator and generated cases |
| `tb/` | self-checking testbench |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout stages (floorplan, grid, scan, placement, clock tree, routing, GDS, views) |
| `scripts/` | own checks of the floorplan, scan and targets |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | runs table and records |
| `tools/` | synthesis script and command lines of the tools |

## Building and testing

The tools that the project needs are the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD, Verilator, KLayout and Python 3.11.

    make ci        # the test command: model, bench, coverage, mutants, flow through placement, checks
    make signoff   # every stage to GDS and hand-off views, the sign-off command and the own checks

The hand-off views (GDS, LEF, SS and FF Liberty, scan-inserted netlist,
SPEF and the SDC of both modes) are written to `build/handoff/`; see
`doc/integration.rst`. `build/` is a link to a build folder outside the
checkout, made by hand; CI makes a plain folder.
