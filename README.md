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
macros. A 1.0 GHz grade of the same block, with the same function, outline
and pins, is built beside it from the same RTL. Release 1.2 adds two
equalizer saturation flags to both grades as a functional ECO on each
released layout: the ECO levels `tdmr_eco1` and `tdmr_1ghz_eco1`.
Release 1.3 recovers leakage on each ECO layout by threshold voltage: the
levels `tdmr_eco2` and `tdmr_1ghz_eco2`.

![tdmr layout](runs/layout.png)

**Status: six levels signed off, released as 1.3.** The release run
built commit `309d75d` from a clean checkout into an empty build folder
with `make release SIGNOFF_FLAGS=--record`: SIGNOFF PASS for `tdmr` (850
MHz), `tdmr_1ghz` (1.0 GHz), `tdmr_eco1` and `tdmr_1ghz_eco1` (the ECO
levels) and `tdmr_eco2` and `tdmr_1ghz_eco2` (the leakage recovery
levels), the project's own scan shift, reset, target and hand-off view
checks passed for each, and the release bars then gave SIGNOFF PASS for
each level (run release-1.3, `runs/release-1.3.rst`). The figures below
come from that run or, where equal, from the run they name. The RTL of
the released levels is frozen at commit `cb97d33` (2026-12-23); the ECO
levels are built from it with the patch `eco/eco1.patch`, and the
recovery levels from the ECO layouts. The bench, cases and patch are
locked for release 1.3.

## Release 1.3

Release 1.3 was built from commit `309d75d` and checked by run
release-1.3 (`runs/release-1.3.rst`), which gives the verdict lines of the
six levels, the recovery's figures and the SHA-256 of the new views. The
tag `release-1.3` marks the commit that adds the run's record, which
differs from `309d75d` only in `runs/`, `doc/` and this README. It adds a
second ECO level to each grade, `tdmr_eco2` and `tdmr_1ghz_eco2`, which
recovers standard-cell leakage on the ECO layout by moving cells to a
higher threshold voltage where the timer, on the extracted wires in every
sign-off scene, finds that timing holds (`make eco2`, specification,
section 12). Nothing is added, moved or rerouted, the LEF equals the ECO
level's, and an own check finds that the GDS differs only in the swapped
cells' names and threshold layers. The clock tree, clock gates and
synchroniser flip-flops keep their threshold. The port arcs of the models
move (integration notes, section 13). `make ci` now also runs the early
sign-off run on the 1.0 GHz grade and checks both recovery levels, in
three lanes (12 min 20 s in run ci-01). The four earlier levels' views
equal those of release 1.2.1 byte for byte.

| Figure (run release-1.3) | `tdmr_eco1` | `tdmr_eco2` | `tdmr_1ghz_eco1` | `tdmr_1ghz_eco2` |
|---|---|---|---|---|
| Setup slack, SS (goal of the recovery) | +57.3 ps | +29.96 ps (+23.5) | +20.9 ps | +20.23 ps (+20.0) |
| Hold slack, FF (goal) | +9.6 ps | +12.59 ps (+9.6) | +11.6 ps | +11.64 ps (+11.6) |
| Cells moved to a higher threshold | - | 34,086 | - | 33,533 |
| Leakage, SS (Liberty) | 605.96 uW | 210.99 uW (34.8%) | 885.61 uW | 430.27 uW (48.6%) |
| Held-power ratio, TT / SS | 5.20 / 9.31% | 5.09 / 6.73% | 4.44 / 9.11% | 4.26 / 6.77% |
| SLVT share | 0% | 0% | 8.80% | 5.62% |
| Power, workload at TT | 43.27 mW | 42.81 mW | 51.37 mW | 50.83 mW |

![tdmr_eco2 layout, cells by threshold voltage](runs/layout-eco2.png)

## Release 1.2.1

Release 1.2.1 was built from commit `ab7b9c8` and checked by run
release-1.2.1. The tag `release-1.2.1` marks the commit that adds the
run's record (`runs/signoff.csv`), which differs from `ab7b9c8` only in
`runs/`, `doc/` and this README. It corrects the minimum low time of `rst_ch_n`, which was
8 `clk_ch` cycles, below the sum of what it must cover: the specification,
section 2.2, now derives both resets at each grade's periods and gives 9
cycles at 850 MHz and 10 at 1.0 GHz (`rst_fab_n` stays at 4 `clk_fab`
cycles), and the interface and integration notes give the corrected
figures to the chip's reset controller. The bench takes each minimum from
the specification's table (`scripts/reset_lengths.py` writes it into the
bench and the reset check, and `make ci` fails if they differ), runs every
minimum reset at that length at both periods, and judges every channel
reset from the fabric side. The handshake sweep with the old 8-cycle reset
missed no reset over every start phase of `clk_fab` at either period, which
a simulation without delays cannot show otherwise (run reset-sweep-01).
The patch's bench adds the two flag cases that release 1.2 left unrun
(review table, E4 and E5). The ECO stage now sizes the cells that it adds
for their loads (the two BUFx24 became BUFx2), and eight further DRC draws
passed on the released 1.0 GHz layout (run drc-1ghz-01). The released
levels' views equal those of release 1.2 byte for byte.

| Figure (run release-1.2.1) | `tdmr` | `tdmr_eco1` | `tdmr_1ghz` | `tdmr_1ghz_eco1` |
|---|---|---|---|---|
| Minimum `rst_ch_n` / `rst_fab_n` | 9 / 4 cycles | 9 / 4 cycles | 10 / 4 cycles | 10 / 4 cycles |
| Setup slack, SS | +57.4 ps | +57.3 ps | +20.9 ps | +20.9 ps |
| Hold slack, FF | +9.8 ps | +9.6 ps | +11.6 ps | +11.6 ps |
| Cells added / removed by the ECO | - | 107 / 5 (goals 159 / 40) | - | 106 / 5 (goals 155 / 42) |
| Added cells sized for their loads | - | 7 | - | 2 |
| Nets rerouted | - | 212 (goal 318) | - | 226 (goal 309) |
| IR drop, VDD / VSS | 2.31 / 2.44% | 2.31 / 2.44% | 2.73 / 2.89% | 2.73 / 2.89% |
| Power, workload at TT | 43.26 mW | 43.27 mW | 51.36 mW | 51.37 mW |

## Release 1.2

Release 1.2 was built from commit `6249152` and checked by run
release-1.2, which gives the verdict lines of the four levels, the figures,
the run times and the SHA-256 of every hand-off view. The tag
`release-1.2` marks the commit that adds the run's record
(`runs/signoff.csv`) and documents; the commits after `6249152` change
only `runs/`, `doc/`, this README, the CI's package list, and make targets
with their scripts that draw or compare the views (`eco1-picture`,
`eco1-arcs`, `eco1-size`; `make signoff` now also draws the ECO
picture), so no build or check step of the release differs. It adds `STATUS`
bits 4 and 5, set when an equalizer output saturates and cleared by a zone
apply or the channel reset (specification, sections 4.9 and 7.6; interface
notes, section 4.5). The change stands as a patch on the frozen RTL,
model, bench and cases, which make applies to a copy in `build/eco1/src`.
Each ECO level starts from its grade's released routed database, rebuilt
and checked against the SHA-256 of run release-1.1, and `make eco1`
(`make GRADE=1ghz eco1`) brings in the fan-in cones of the new and changed
registers, removes the five cells that the change leaves dead, places the
new cells in free sites with every start cell locked, stitches the new
scan flip-flops into the nearest chains, hangs them on the clock trees,
repairs the new paths and reroutes only the touched nets. The ports,
pins, pin order, outline and every start cell stay, as the sign-off
command's frozen check finds. The released levels keep their views byte
for byte. `doc/integration.rst`, section 12, gives what changes for the
chip, and the records are runs eco1-01, eco1-02 and release-1.2.

| Figure (run release-1.2) | `tdmr` | `tdmr_eco1` | `tdmr_1ghz` | `tdmr_1ghz_eco1` |
|---|---|---|---|---|
| Setup slack, SS | +57.4 ps | +57.3 ps | +20.9 ps | +20.9 ps |
| Hold slack, FF | +9.8 ps | +9.6 ps | +11.6 ps | +11.6 ps |
| Cells added / removed by the ECO | - | 107 / 5 (goals 159 / 40) | - | 106 / 5 (goals 155 / 42) |
| Nets rerouted | - | 211 (goal 318) | - | 219 (goal 309) |
| Hold buffers | 675 | 676 | 1,607 | 1,610 |
| IR drop, VDD / VSS | 2.31 / 2.44% | 2.31 / 2.44% | 2.73 / 2.89% | 2.73 / 2.89% |
| Power, workload at TT | 43.26 mW | 43.27 mW | 51.35 mW | 51.37 mW |

![tdmr_eco1 layout, the cells that the ECO added in red](runs/layout-eco1.png)

## Release 1.1

Release 1.1 was built from commit `9fbcd13` and checked by run
release-1.1, which gives the verdict lines, the figures and the SHA-256 of
every hand-off view of both grades. The tag `release-1.1` marks the commit
that adds the run's record (`runs/signoff.csv`) and documents, which
differs from `9fbcd13` only in `runs/`, `doc/`, `scripts/ir_map.py` and
this README. It adds the 1.0 GHz grade (views in
`build/1ghz/handoff/`) and keeps the 850 MHz block of release 1.0, whose
layout, netlist and abstract are unchanged. The Liberty models of both
grades now carry no check on the asynchronous reset pins, which the chip
times as false paths. `doc/integration.rst` gives what the chip needs to
place, connect, time and test either grade (section 11 for the 1.0 GHz
grade), and the specification, section 10, derives the grade's budgets.
Release 1.0 (commit `e5c7092`, run release-1.0) stays as recorded.

![tdmr 1.0 GHz layout](runs/layout-1ghz.png)

The grade was closed in three runs. Run grade-01 timed the release 1.0
layout at 1.0 ns: 692 endpoints failed, worst -126.0 ps, on chains of 10
to 15 one-size full adders in the branch metrics, equalizers, timing loops
and ACS, and on deep complex-gate logic in the exchange and traceback,
with no failing path spending more than 12 ps in its nets. Run grade-02
synthesized the RTL at 1000 ps with SLVT allowed, which built wider carry
networks and met timing on the first layout (+9.0 ps). Run grade-03 added
a synthesis aim of 96%, LVT-only hold repair, a move up the tree for port
registers clocked over 5% of the period after the mean, and the 850 MHz
pins for the grade.

## Targets and measured results

The targets of the specification and the results measured on the
signed-off layouts of the released levels are given below, all from run
release-1.1 and equal in runs release-1.2 and release-1.2.1 (where only
the workload power moved, by 0.001 and 0.002 mW, with the workload run's longer
reset). Every target holds for the ECO
level of each grade as well; their figures stand beside their grades' in
the table of section Release 1.2, and in run release-1.2.

| Target | 850 MHz: required | 850 MHz: measured | 1.0 GHz: required | 1.0 GHz: measured |
|---|---|---|---|---|
| Channel clock, SS 0.63 V 100 C, 5% OCV | 1.176 ns, setup slack >= 0 | +57.4 ps | 1.000 ns, setup slack >= 0 | +20.9 ps |
| Hold, SS and FF, both modes | slack >= 0 | +9.8 ps (FF) | slack >= 0 | +11.6 ps (FF) |
| Fabric clock | 400 MHz | +752 ps at SS | 400 MHz | +753 ps at SS |
| Scan shift mode | 100 MHz | +831 ps worst shift-mode setup at SS | 100 MHz | +675 ps worst shift-mode setup at SS |
| Throughput | 1.7 Gb/s | 1.7007 Gb/s | 2.0 Gb/s | 2.0000 Gb/s |
| Loop latency | at most 18 cycles | 17 cycles | at most 18 cycles | 17 cycles |
| Held standard-cell power (TT) | at most 15% of full load | 5.16% (9.27% at SS) | at most 15% | 4.41% (9.08% at SS) |
| SLVT share | at most 32% of cells | 0% | at most 32% of cells | 8.82% |
| Static IR drop | 3% per rail | 2.44% (estimate) | 3% per rail | 2.89% (estimate) |
| Utilization at the floorplan | 53% | 53.12% | follows from the netlist | 54.09% |
| Outline | die area at most 14,315 um2 | 133.596 x 106.920 um, 14,284 um2 | the 850 MHz outline and pins | the same; LEF pins equal |
| Layers | signals M1 to M7, M8/M9 empty | nothing on M8 or M9 | the same | nothing on M8 or M9 |
| Scan | 16 chains, clock gating | 16 chains shifted, 35 clock gates | the same | 16 chains shifted, 35 clock gates |
| Size | planned from synthesis | 38,549 after synthesis, 41,971 after layout | none | 39,926 after synthesis, 43,946 after layout |

The design is one flat level, so flat timing across a hierarchy does not
apply. The IR drop is the block's own, fed where the chip's assumed M8
straps (one VDD and one VSS every 20 um) cross the block's M7 straps, and
the chip grid's drop comes on top of it. Memory timing rests on
typical-only views scaled by 1.45 at SS and 0.75 at FF. Memory power is
the platform views' own internal power with the specification's estimates
added on top (32.3 mW of 43.26 mW at 850 MHz, 38.0 mW of 51.35 mW at 1.0
GHz), so the slack at memory pins, the power and the IR drop are estimates,
and the worst drop of each rail lies at a memory supply pin.

## Closed and open

Closed: the specification and review table, the reference model, the
full-size RTL, the testbench with its eleven runs, constraints by mode and
grade, the flow from synthesis to GDS and hand-off views with their checks
for both grades, the sign-off run and the project's own checks; for
release 1.2 the specification of the flags, their review, the patch with
its model, cases and bench, the ECO stage for both grades, the ECO levels'
sign-off, own checks and views; for release 1.2.1 the reset minimums
derived per grade, the bench at those lengths with every channel reset
judged from the fabric side, the flag cases E4 and E5, and the ECO's cell
sizes; for release 1.3 the leakage figures, the recovery stage and its
guard, both recovery levels' sign-off, own checks, views, damage runs and
DRC draws, and CI in lanes with the 1.0 GHz early run. The outline and,
for the 1.0 GHz grade,
the pins are fixed in the flow, so that a netlist moves the utilization
and not the die or the pins.

Open or weak, none of which fails a check:

- The `rtl` check rests 914 of 17,721 compare points (918 in the 1.0 GHz
  grade), all in the branch metric registers, on random cycles rather than
  a proof.
- DRC is sampled by the sign-off command on 36 of 154 windows, and the
  memories are black boxes in DRC and LVS. Eight more draws of windows
  (seeds 1 to 8) passed on the 850 MHz release layout (run signoff-06) and
  on each ECO layout (run eco1-02) and on the released 1.0 GHz layout
  (run drc-1ghz-01); the command does not print which windows they took,
  so the whole die is not known to be covered.
- The logic is not fenced or guided into regions: a west fence cost 21%
  wire length for no slack (run place-02), net weights and a moved zone
  memory gained nothing, and a guide region acts as a fence (run
  floorplan-01). At 1.0 GHz no failing path of the release 1.0 layout
  spent more than 12 ps in its nets (run grade-01), so no placement
  guidance was tried for the grade.
- The 850 MHz worst setup path, +57.4 ps, runs through ten one-size full
  adders in a branch metric. Synthesis at an aim of 96% gains 28 ps there
  (run margin-01) and is used for the 1.0 GHz grade only, so that the
  850 MHz block of release 1.0 stays unchanged.
- The 1.0 GHz grade needs 1,607 hold buffers against 675 in the 850 MHz
  block, most of the difference on the memories' write data (run
  release-1.1, section 3). In both grades the zone memory's write data
  from `ahb_hwdata` (minimum input delay of zero) keeps about 160 to 200.
  The ECO freezes the tree, so this stays for a later job.
- The 1.0 GHz grade's IR drop on `VSS` is 2.89% against the 3% limit, at
  a survivor memory's supply pin, with the memory power counted as
  described above; its ECO level reads the same.
- Release 1.2: the bench accepts either value of a flag at the third
  fabric edge after a change, as the specification allows, so a
  synchroniser of three stages passes every run; the crossing check does
  not judge reconvergence of the flags with the other `STATUS` bits; no
  timed simulation sweeps the clocks' phase (review table, section 3: E3,
  E6 to E8, B3).
- Release 1.2: at 850 MHz the ECO's worst hold path is a start path,
  +9.6 ps against +9.8 ps before, because the synchronisers joined its
  clock leaf; the router also rewired nets that the ECO did not touch
  (10 and 17 in run eco1-01).
- Release 1.2.1: the corrected reset minimums rest on the derivation of
  the specification, section 2.2. A simulation without delays never shows
  an uncertain capture, so the old 8-cycle channel reset never failed
  there either (run reset-sweep-01). A channel reset that overlaps a
  fabric reset is judged by its window alone. No bad input was found that
  fails the new re-apply case (E4) alone, since a design that keeps the
  flags through a channel reset already fails an earlier event, and the
  fabric reset during the copy (E5) catches a wrong apply only if a read
  sees the flags clear before the next saturating edge. Both cases run
  only in the extremes run.

- Release 1.3: the 1.0 GHz recovery level meets its setup goal by
  0.23 ps. The stage's timer and sign-off differ by path, so the guard is
  2% of the period plus 2 ps at each pin that a swap moves; the pins of a
  moved flip-flop's neighbours are judged only through each scene's worst
  slack, and the 264 tie cells of each level are not tried (review table,
  R5 to R7). The recovery levels' CI runs judge the same bench and
  synthesized netlist as the first ECO levels' runs.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog of the block, memory wrappers, macro models |
| `model/` | bit-exact Python reference model |
| `tests/` | case generator and generated cases |
| `tb/` | self-checking testbench |
| `constraints/` | SDC of the `func` and `shift` modes; `constraints/1ghz/` those of the 1.0 GHz grade; `eco1/` folders those of the ECO levels |
| `eco/` | the patch of release 1.2 on the frozen RTL and model and on the bench and cases |
| `flow/` | layout stages (floorplan, grid, scan, placement, clock tree, routing, GDS, views) |
| `scripts/` | own checks of the floorplan, scan, targets and hand-off views; reports by unit, hold class and clock |
| `signoff/` | sign-off configurations and locked limits of both grades, and the ECO and recovery levels' configurations |
| `runs/` | runs table and records |
| `tools/` | synthesis script and command lines of the tools |

## Building and testing

The tools that the project needs are the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, OpenROAD, Verilator, KLayout and Python 3.11.

    make ci        # the test command: model, bench of both grades and all four ECO levels, coverage, mutants, both grades through placement, checks
    make signoff   # six levels: every stage to GDS and hand-off views, both ECOs on each grade, the sign-off command and the own checks
    make release   # make signoff, then the sign-off command's release bars for the six levels

`GRADE=1ghz` selects the 1.0 GHz grade for any stage target (for example
`make GRADE=1ghz final`); it builds in `build/1ghz/`. `make eco1` runs
the ECO of release 1.2 on the grade's released layout, building that
first if it is missing, into `build/eco1/` (`build/1ghz/eco1/`);
`eco1-check-views`, `eco1-check-views-damage`, `eco1-drc-draws`,
`eco1-arcs`, `eco1-size` and `eco1-picture` check and describe it.
`make eco2` recovers leakage on the ECO layout by threshold swaps into
`build/eco2/` (`build/1ghz/eco2/`); `eco2-gds-check`, `eco2-leakage`,
`eco2-check-views`, `eco2-check-views-damage`, `eco2-drc-draws`,
`eco2-arcs` and `eco2-picture` check and describe it, and `make leakage`
gives any level's leakage by threshold and unit. `make drc-draws`
(`GRADE=1ghz`) draws eight further sets of DRC windows on a released
layout. `make reset-sweep-old` and `make reset-sweep-minimum`
run the bench's handshake sweep from one seed per start phase of `clk_fab`
at both grades, with the channel reset at 8 cycles or at the minimum (run
reset-sweep-01).

The hand-off views (GDS, LEF, SS and FF Liberty, scan-inserted netlist,
SPEF and the SDC of both modes) are written to `build/handoff/`, and those
of the 1.0 GHz grade to `build/1ghz/handoff/`, and those of the ECO levels
to `build/eco1/handoff/` and `build/1ghz/eco1/handoff/` and of the
recovery levels to `build/eco2/handoff/` and `build/1ghz/eco2/handoff/`; see
`doc/integration.rst`. `build/` is a link to a build folder outside the
checkout, made by hand; CI makes a plain folder.
