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
about 38,500 cells after synthesis, 42,000 after layout, and five SRAM
macros.

![tdmr layout](runs/layout.png)

**Status: signed off and released as 1.0.** The release run built commit
`e5c7092` from a clean checkout into an empty build folder: `make signoff`
with `--record` gave SIGNOFF PASS (28 checks passed, six not applicable to
this flat block, the record written), the project's own scan shift, reset,
target and hand-off view checks all passed, and `signoff run --release` on
the same build gave SIGNOFF PASS with 29 checks (run release-1.0,
`runs/release-1.0.rst`). The figures below come from that run. The RTL is
frozen at commit `cb97d33` (2026-12-23).

Since the release the outline is fixed in the flow settings, two faults
that trial netlists met in the layout scripts are mended, the synthesis aim
is a make variable, and the GDS carries no write times. A clean `make
signoff` of commit `84d578f` rebuilt the same netlist, final DEF and views
as release 1.0, the GDS differing only in the write times that it no longer
holds, and gave SIGNOFF PASS with the `record` check equal to the release
figures (run signoff-06). Run margin-01 records the synthesis trials for
setup margin that led to these changes.

## Release 1.0

Release 1.0 is commit `e5c7092`, built and checked by run release-1.0,
which gives the SHA-256 of each hand-off view. `doc/integration.rst` gives
what the chip needs to place, connect, time and test the block. Memory
timing and power rest on typical-only views, so the slack at memory pins,
the power and the IR drop are estimates. What stays open is listed under
"Closed and open" below.

## Targets and measured results

The targets of the specification and the results measured on the signed-off
layout are given below.

| Target | Required | Measured | Run |
|---|---|---|---|
| Channel clock, SS 0.63 V 100 C, 5% OCV | 850 MHz, setup slack >= 0 | +57.4 ps | release-1.0 |
| Hold, SS and FF, both modes | slack >= 0 | +9.8 ps (FF) | release-1.0 |
| Fabric clock | 400 MHz, setup slack >= 0 | +752 ps at SS | release-1.0 |
| Scan shift mode | 100 MHz | +4.70 ns clock setup, +831 ps on the bounded reset paths, at SS | release-1.0 |
| Throughput | 1.7 Gb/s | 1.7007 Gb/s | release-1.0, bench `workload` |
| Loop latency | at most 18 cycles | 17 cycles | release-1.0, bench `latency` |
| Held standard-cell power (TT) | at most 15% of full load | 5.16% (9.27% at SS) | release-1.0 targets |
| SLVT share | at most 32% of cells | 0% (LVT, 35 RVT cells) | release-1.0 targets |
| Static IR drop | 3% per rail | 2.44% (estimate) | release-1.0 |
| Utilization at the floorplan | 53% | 53.12% | release-1.0 targets |
| Outline | 1.25:1, long side east-west, die area at most 14,315 um2 | 133.596 x 106.920 um, 14,284 um2 | release-1.0 |
| Layers | signals M1 to M7, M8/M9 empty | nothing on M8 or M9 | release-1.0 |
| Scan | 16 chains, clock gating | 14 clk_ch + 2 clk_fab chains, all 16 shifted | release-1.0 |
| Size | planned from synthesis at 12 self taps | 38,549 after synthesis, 41,971 after layout | release-1.0 |

The design is one flat level, so flat timing across a hierarchy does not
apply. The IR drop is the block's own, fed where the chip's assumed M8
straps (one VDD and one VSS every 20 um) cross the block's M7 straps, and
the chip grid's drop comes on top of it. Memory timing rests on
typical-only views scaled by 1.45 at SS and 0.75 at FF, and memory power on
the estimates of the specification, so the slack at memory pins, the power
and the IR drop are estimates.

Closure since the first sign-off (run hold-01): the hold repair took 675
buffers instead of 1,909, because the scan chains are stitched by clock
group after placement, each memory is clocked one buffer earlier than the
registers that write it, and the last hold ends are repaired by an ECO
stage on extracted wires. The floorplan as built is shown by unit in
`runs/units.png` and described in the specification, section 8 (run
floorplan-01).

## Closed and open

Closed: the specification and review table, the reference model, the
full-size RTL, the testbench with its eleven runs, constraints by mode, the
flow from synthesis to GDS and hand-off views with their checks, the
sign-off run and the project's own checks. The outline is fixed in the flow
settings, so that a later netlist moves the utilization and not the die.

Open or weak, none of which fails a check:

- The `rtl` check rests 914 of 17,721 compare points, all in the branch
  metric registers, on random cycles rather than a proof.
- DRC is sampled by the sign-off command on 36 of 154 windows, and the
  memories are black boxes in DRC and LVS. Eight more draws of windows
  (seeds 1 to 8) passed on the release layout (run signoff-06); the
  command does not print which windows they took, so the whole die is not
  known to be covered.
- The logic is not fenced or guided into regions: a west fence cost 21%
  wire length for no slack (run place-02), net weights and a moved zone
  memory gained nothing, and a guide region acts as a fence (run
  floorplan-01).
- The worst setup path, +57.4 ps, runs through ten one-size full adders in
  a branch metric (runs signoff-05 and release-1.0). Synthesis picks faster
  adders only for paths that it gives more time. Run margin-01 tried five
  ways at the fixed outline: a margin on the branch metrics and equalizers
  alone gains nothing after the clock tree, since paths of other units lie
  within a few picoseconds; an aim of 92% of the period on every path puts
  the utilization outside its target; an aim of 96% (`SYNTH_AIM=0.96`)
  stays inside it and passes every sign-off check but the record, at
  +85.8 ps, with 870 hold buffers instead of 675. It is not in release 1.0
  and is the first step of a later release.
- 162 hold buffers stay on the zone memory's write data, most of it fed
  straight from `ahb_hwdata` with a minimum input delay of zero, and the
  delay memories' data keep about one buffer a bit (run hold-01).
- The Liberty models' reset arcs read 92 to 160 ps optimistic and must not
  be used (run views-01, `doc/integration.rst`).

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
| `scripts/` | own checks of the floorplan, scan, targets and hand-off views; reports by unit, hold class and clock |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | runs table and records |
| `tools/` | synthesis script and command lines of the tools |

## Building and testing

The tools that the project needs are the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD, Verilator, KLayout and Python 3.11.

    make ci        # the test command: model, bench, coverage, mutants, flow through placement, checks
    make signoff   # every stage to GDS and hand-off views, the sign-off command and the own checks
    make release   # make signoff, then the sign-off command's release bars

The hand-off views (GDS, LEF, SS and FF Liberty, scan-inserted netlist,
SPEF and the SDC of both modes) are written to `build/handoff/`; see
`doc/integration.rst`. `build/` is a link to a build folder outside the
checkout, made by hand; CI makes a plain folder.
