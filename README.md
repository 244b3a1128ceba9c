<!-- ======================================================================
     README.md : Meadowlark-TDMR block overview and status
     ====================================================================== -->

# Meadowlark-TDMR

Meadowlark-TDMR (`tdmr`) is the two-reader timing recovery and joint 2D
Viterbi detector of an HDD read channel, built as one flat ASAP7 hard macro.
It takes one 8-bit sample per reader per cycle from the AFE at 850 MHz,
equalizes the aligned readers with a 2x2 filter of 12 self and 4 cross taps
per reader, decides both tracks with a 16-state joint Viterbi detector,
drives two coupled second-order timing loops back to the AFE and sends the
decisions to the soft detector. Zone sets are loaded over AHB-Lite on a
400 MHz fabric clock. The block has about 38,500 cells after synthesis,
42,000 after layout, and five SRAM macros. A 1.0 GHz grade with the same
function, outline and pins is built from the same RTL. Revision B,
`tdmr_b`, is the 850 MHz block laid out anew with the release 1.2
function, 48 groups of spare cells in its base layers for metal-only
fixes, and the leakage recovery in its flow; the picture shows its
spares by kind. Revision B1, `tdmr_b1`, is a metal-only change of
revision B made from ten of those spares: the saturation flags skip the
two edges after a zone apply, and `STATUS` bit 7 reads 1.

**Status: eight levels signed off, released as 1.5** (run release-1.5,
`runs/release-1.5.rst`, built from commit `b03e895`, tag `release-1.5`).

![tdmr_b layout](runs/layout-b.png)

## Levels

The levels are given in the following table. Run release-1.5 built all
eight from commit `b03e895` into an empty build folder, and the verdicts
are those of its release bars. The views of the seven earlier levels
equal those of release 1.4 byte for byte.

| Level | Content | First release, commit | Verdict |
|---|---|---|---|
| `tdmr` | 850 MHz block | 1.0, `e5c7092` | SIGNOFF PASS, 29 passed |
| `tdmr_1ghz` | 1.0 GHz grade | 1.1, `9fbcd13` | SIGNOFF PASS, 29 passed |
| `tdmr_eco1` | saturation flags, ECO on the `tdmr` layout | 1.2, `6249152` | SIGNOFF PASS, 30 passed |
| `tdmr_1ghz_eco1` | the same on `tdmr_1ghz` | 1.2, `6249152` | SIGNOFF PASS, 30 passed |
| `tdmr_eco2` | leakage recovery by threshold on `tdmr_eco1` | 1.3, `309d75d` | SIGNOFF PASS, 30 passed |
| `tdmr_1ghz_eco2` | the same on `tdmr_1ghz_eco1` | 1.3, `309d75d` | SIGNOFF PASS, 30 passed |
| `tdmr_b` | revision B of `tdmr` in all layers: release 1.2 function, base-layer spare cells, release 1.3 recovery in the flow | 1.4, `90a50d6` | SIGNOFF PASS, 29 passed |
| `tdmr_b1` | revision B1: flags' settling window and `STATUS` bit 7, wired from `tdmr_b`'s spares in metal (M1 to M7) | 1.5, `b03e895` | SIGNOFF PASS, 30 passed |

## Targets and measured results

The 850 MHz levels are given in the following table: `tdmr_b1` from run
release-1.5, `tdmr_b` from run release-1.4, the others from run
release-1.3, whose views runs release-1.4 and release-1.5 rebuilt byte for
byte. Run release-1.3 rebuilt the views of `tdmr` and `tdmr_eco1` byte for byte, so
what it does not print is from runs release-1.1 to release-1.2.1, and the
clock gates from run leak-01. SS is 0.63 V, 100 C, 5% OCV. "Met" means
that sign-off passed and no run prints the figure.

| Target | Required | `tdmr` | `tdmr_eco1` | `tdmr_eco2` | `tdmr_b` | `tdmr_b1` |
|---|---|---|---|---|---|---|
| `clk_ch` setup, SS | 1.176 ns | +57.4 ps | +57.3 ps | +29.96 ps | +32.34 ps (goal +23.5) | +32.34 ps (goal +23.5) |
| Hold, SS and FF | slack >= 0 | +9.8 ps | +9.6 ps | +12.59 ps | +11.65 ps | +11.65 ps |
| `clk_fab` setup, SS | 400 MHz | +752 ps | met | met | met | met |
| Scan shift mode | 100 MHz | met | met | met | met (+556.5 ps at SS) | met (+556.5 ps at SS) |
| Throughput | 1.7 Gb/s | 1.7007 | 1.7007 | 1.7007 | 1.7007 | 1.7007 |
| Loop latency | <= 18 cycles | 17 | 17 | 17 | 17 | 17 |
| Held cell power, TT (SS) | <= 15% | 5.16 (9.27)% | 5.20 (9.31)% | 5.09 (6.73)% | 5.10 (6.75)% | 5.08 (6.73)% |
| SLVT share | <= 32% | 0% | 0% | 0% | 0% | 0% |
| IR drop, worst rail | 3% | 2.44% | 2.44% | 2.43% | 2.44% | 2.44% |
| Leakage, SS | recovery <= 50% | - | 605.96 uW | 210.99 uW, 34.8% | 216.85 uW; 215.91 uW without spares, 102.3% of `tdmr_eco2` (<= 105%) | as `tdmr_b`, the same cells |
| Utilization | 53% | 53.12% | 53.12% | same floorplan | 53.07% | same floorplan |
| Outline | <= 14,315 um2 | 14,284 um2 | as `tdmr` | as `tdmr` | as `tdmr`, LEF pins equal | as `tdmr_b`, LEF equal |
| Layers | M1 to M7 | M8, M9 empty | as `tdmr` | as `tdmr` | as `tdmr` | as `tdmr` |
| Scan chains, clock gates | 16, gated | 16, 35 | 16, 36 | 16, 36 | 16, 36; 48 spare flip-flops on no chain | 16, 36; settling flip-flops and 46 spares on no chain |
| Cells, synthesis / layout | planned | 38,549 / 41,971 | 38,510 / 42,073 | 38,510 / 42,073 | 38,510 / 43,522 (528 spare and tie cells) | 38,784 / 43,522, no cell added |

The 1.0 GHz levels are given in the following table, from the same runs.
The grade keeps the 850 MHz outline, pins and targets, but for a 1.000 ns
period, 2.0 Gb/s, leakage at most 75% and no utilization or size target.

| Target | `tdmr_1ghz` | `tdmr_1ghz_eco1` | `tdmr_1ghz_eco2` |
|---|---|---|---|
| `clk_ch` setup, SS | +20.9 ps | +20.9 ps | +20.23 ps |
| Hold, SS and FF | +11.6 ps | +11.6 ps | +11.64 ps |
| `clk_fab` setup, SS | +753 ps | met | met |
| Scan shift mode | met | met | met |
| Throughput | 2.0000 | 2.0000 | 2.0000 |
| Loop latency | 17 | 17 | 17 |
| Held cell power, TT (SS) | 4.41 (9.08)% | 4.44 (9.11)% | 4.26 (6.77)% |
| SLVT share | 8.82% | 8.80% | 5.62% |
| IR drop, worst rail | 2.89% | 2.89% | 2.88% |
| Leakage, SS | - | 885.61 uW | 430.27 uW, 48.6% |
| Utilization | 54.09% | 54.09% | same floorplan |
| Outline | as `tdmr` | as `tdmr_1ghz` | as `tdmr_1ghz` |
| Layers | M8, M9 empty | as `tdmr_1ghz` | as `tdmr_1ghz` |
| Scan chains, clock gates | 16, 35 | 16, 36 | 16, 36 |
| Cells, synthesis / layout | 39,926 / 43,946 | 39,744 / 44,047 | 39,744 / 44,047 |

## Building and checking

The project needs the sign-off command `signoff` (only its verdict
`SIGNOFF PASS` counts as signed off), the synthesis, layout, simulation and
equivalence tools listed in [tools/](tools/README.rst), OpenROAD,
Verilator, KLayout and Python 3.11.

    make ci          # the test command that CI calls
    make signoff     # levels to views, sign-off and own checks
    make release     # make signoff, then the release bars
    make signoff-b   # sign-off and own checks of tdmr_b
    make signoff-b1  # sign-off and own checks of tdmr_b1
    make spares-check
    make masks-check # tdmr_b1's GDS against tdmr_b's, by layer
    make levels-b1   # tdmr_b1's new runs on every level's function
    make trial       # metal-only trial run

`GRADE=1ghz` selects the 1.0 GHz grade (`build/1ghz/`) and `REVISION=b` the
revision B level `tdmr_b` (`build/b/`). `make spares-check` is the own
check of its spare cells. `make b1 REVISION=b` wires revision B1 from a
copy of revision B's layout (`build/b/b1/`). `make eco1` and `make eco2` build the ECO and
recovery levels (`build/eco1/`, `build/eco2/`), and the `eco1-*` and
`eco2-*` targets check and draw them. Each level writes its hand-off views
to `handoff/` in its build folder (integration notes, section 2).
`build/` is a link made by hand, and CI makes a plain folder.

## Open and weak items

None of the following fails a check.

- The `rtl` check rests 914 of 17,721 compare points (918 at 1.0 GHz) on
  random cycles (run release-1.2.1).
- DRC samples 36 of 154 windows, and the memories are black boxes in DRC
  and LVS. Eight more draws passed on the released, release 1.2 ECO and
  recovery layouts (runs signoff-06, drc-1ghz-01, eco1-02, release-1.3),
  but full coverage is not known.
- Memory timing (typical views scaled 1.45 at SS, 0.75 at FF), memory power
  and IR drop are estimates (run release-1.1).
- Placement is not fenced or guided, since a fence, a guide, net weights
  and a moved zone memory gained no slack (runs place-02, floorplan-01).
  None was tried at 1.0 GHz (run grade-01).
- The 850 MHz worst path runs through ten one-size full adders. Synthesis
  at a 96% aim gains 28 ps there but is used at 1.0 GHz only, so that
  `tdmr` stays unchanged (run margin-01).
- The 1.0 GHz grade needs 1,607 hold buffers against 675, and its `VSS`
  drop is 2.89% at a survivor memory pin (run release-1.1, sections 3, 4).
- For the flags, a three-stage synchroniser passes, reconvergence is not
  judged, and no timed phase sweep runs (design review, section 3: E3, E6
  to E8, B3).
- The 850 MHz ECO's worst hold path is a start path (+9.6 against
  +9.8 ps), and the router rewired nets that the ECO did not touch, 10 at
  850 MHz and 17 at 1.0 GHz (run eco1-01).
- The reset minimums rest on the derivation (specification, section 2.2),
  an overlapping fabric reset is judged by its window alone, no bad input
  fails E4 alone, and E4 and E5 run only in the extremes run (runs
  reset-sweep-01, release-1.2.1).
- `tdmr_1ghz_eco2` meets setup by 0.23 ps, the neighbours' pins of a moved
  flip-flop are judged only by worst slack, the 264 tie cells are not
  tried, and CI reuses the ECO levels' bench and netlist for the recovery
  levels (design review, section 4: R5 to R7).
- `tdmr_b` keeps two spare flip-flops on a clock net that feeds clock
  gates, 80 and 108 ps early, so its models' minimum clock tree path of
  `clk_ch` falls by 78.9 ps; `tdmr_b1` moves both by metal (design
  review, S11). A spare on a tight path is not tried: B1's paths keep
  208 ps (S9). The power goal is met by 0.26 mW.
- `tdmr_b1`: the restart of the flags' window by a channel reset cannot be
  seen at the ports and rests on the model's self-check, four mutants of
  the AHB slave survive since they change no port behaviour that the
  interface defines, and about 26 stuck-at faults of the settling
  register are off the scan chains (design review, section 6: W4, W9,
  W10). Its change rewrites masks M1 to M7 and V1 to V6, since two clock
  leaves and a 131 um net are routed again (integration notes, section
  15). Eight further DRC draws (seeds 1 to 8) passed on its layout (run
  release-1.5-attempt1).
- The bench runs neither the copy's longest wait, for a zone memory
  access in the first two address phases after a zone command, nor the
  run-out at its exact length of L + max(d_0, d_1) samples, since its
  cases place both later. An experiment outside the bench measured the
  wait on the RTL of `tdmr` and `tdmr_b1`, and the run-out rests on its
  derivation (design review, W11, run interface-01).

The figures come from commit `309d75d` (run release-1.3), those of
`tdmr_b` from commit `90a50d6` (run release-1.4), and those of `tdmr_b1`
from commit `b03e895` (run release-1.5).

## Repository

The folders are given in the following table, and the releases in the
[release notes](doc/release_notes.rst).

| Folder | Contents |
|---|---|
| `doc/` | [specification](doc/specification.rst), [interface](doc/interface.rst), [design review](doc/design_review.rst), [integration notes](doc/integration.rst), release notes |
| `rtl/` | block, memory wrappers, macro models |
| `model/` | bit-exact Python reference model |
| `tests/`, `tb/` | case generator and cases, self-checking testbench |
| `constraints/` | SDC of the `func` and `shift` modes per level |
| `eco/` | release 1.2 patch on RTL, model, bench and cases |
| `flow/` | layout stages from floorplan to views |
| `scripts/` | own checks and reports |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | runs table and run records |
| `tools/` | tool settings, synthesis script, versions |
