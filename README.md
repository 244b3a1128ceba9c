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
about 38,000 cells and five SRAM macros.

![tdmr layout](runs/layout.png)

**Status: not signed off.** The figures below come from commit `0cf52f2`
and the runs named in the table. The layout has been placed; clock tree,
routing, GDS and the full sign-off run are open.

## Targets and measured results

The targets of the specification and the results measured so far are given
below.

| Target | Required | Measured | Run |
|---|---|---|---|
| Channel clock at SS, 0.63 V, 100 C, OCV | 850 MHz, slack >= 0 | +45 ps placed, ideal clocks | layout-02 |
| Fabric clock | 400 MHz | +776 ps placed, ideal clocks | layout-02 |
| Throughput | 1.7 Gb/s | 1.7007 Gb/s | bench `workload` |
| Loop latency | at most 18 cycles | 17 cycles | bench `latency` |
| Utilization at the floorplan | 53% | 52.95% | layout-02 |
| Aspect ratio | 1.25:1, long side east-west | 133.5 x 106.9 um die | layout-02 |
| Scan | 16 chains, no mixed domains | 14 + 2 chains, 368 to 369 and 255 to 256 | layout-02 |
| SLVT share | at most 32% of cells | open | |
| Static IR drop | 3% per rail | open | |
| Held standard-cell power | at most 15% of full load | open | |
| Sign-off | SIGNOFF PASS | lock, design, bench, mutants and early checks pass | CI |

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog of the block, memory wrappers, macro models |
| `model/` | bit-exact Python reference model |
| `tests/` | case generator and generated cases |
| `tb/` | self-checking testbench |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout stages (floorplan, grid, scan, placement) |
| `scripts/` | own checks of the floorplan, scan and targets |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | runs table and records |
| `tools/` | synthesis script and command lines of the tools |

## Building and testing

The tools that the project needs are the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD, Verilator, KLayout and Python 3.11.

    make ci        # the test command: model, bench, mutants, flow through placement, checks
    make place     # synthesis, floorplan, grid, scan and placement into build/

`build/` is a link to a build folder outside the checkout, made by hand;
CI makes a plain folder.
