run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth-01,2026-12-23,a2f8b9d-dirty,synth,-0.7168,-981.755,,,,6863.2,37732,first full-size synthesis; crossings not yet bounded; staging to expected values timed as a clk_fab to clk_ch path
synth-02,2026-12-23,a2f8b9d-dirty,synth,-0.0922,-3.741,,,,6699.0,36647,crossings bounded; estimate of the layout misses 1176 ps by 1 ps; slacks without wires
layout-00,2026-12-23,a2f8b9d-dirty,detailed,,,,,,,,bring-up on a partial netlist; five script faults mended; figures not kept
layout-01,2026-12-23,a2f8b9d-dirty,global,0.0403,0.0,,0.0992,,7265.4,38555,clk_ch; clk_fab wns 0.8356; ideal clocks; 52.70% utilization at the floorplan
layout-01,2026-12-23,a2f8b9d-dirty,detailed,0.0540,0.0,-0.0205,,,7281.6,39106,clk_ch; clk_fab wns 0.8034; ideal clocks; hold before any hold repair at the zone memory write data
place-02,2026-12-23,a2f8b9d-dirty,global,-0.0033,-0.0033,,,,,,trial of a west fence for deskew equalizers and loops; HPWL 243453 um against 200446; not adopted
place-02,2026-12-23,a2f8b9d-dirty,detailed,0.0547,0.0,,,,,,trial of a west fence; not adopted
checks-01,2026-12-23,a2f8b9d-dirty,checks,,,,,,,,layout checks seen to fail on a rotated macro; an unmatched name; a missing reset input delay; cut supplies
equiv-01,2026-12-23,a2f8b9d-dirty,equiv,,,,,,,,synthesized and global-placement netlists proved equal to the RTL with scan_en at 0
early-01,2026-12-23,a2f8b9d-dirty,early,,,,,,,,signoff early on the placed DEF: PARTIAL once shift and scan port budgets are given
synth-03,2026-12-23,11f40ef,synth,,,,,,6972.9,38266,SELF_TAPS 12; nearest 50000 of the allowed 6 to 12
layout-02,2026-12-23,11f40ef,global,0.0408,0.0,,0.0992,,,,clk_ch; clk_fab wns 0.8079; ideal clocks; 52.95% utilization at the floorplan
layout-02,2026-12-23,11f40ef,detailed,0.0450,0.0,,,,,,clk_ch; clk_fab wns 0.7763; ideal clocks
cts-01,2026-12-23,eb7fd39-dirty,cts,0.0053,0.0,0.0085,,,,,memory clock pins hung on the nearest ungated leaf net after the tree; 2549 hold buffers; not adopted
cts-01,2026-12-23,eb7fd39-dirty,cts,0.0323,0.0,0.0100,,,,,memory clock pins hung through own buffers after the tree; 1952 hold buffers; not adopted
cts-01,2026-12-23,eb7fd39-dirty,cts,0.0423,0.0,0.0101,,,,,memory clock pins left as sinks of the tree builder; 1351 hold buffers; adopted
route-01,2026-12-23,eb7fd39-dirty,detailed,,,,,,,,no access to the 967 memory pins off the M4 tracks; M4 tracks moved through them
route-01,2026-12-23,eb7fd39-dirty,detailed,,,,,353,,,east survivor memory pins on M5 tracks; memory moved one site west
route-01,2026-12-23,eb7fd39-dirty,cts,0.0335,0.0,0.0100,,,,,1301 hold buffers
route-01,2026-12-23,eb7fd39-dirty,global,0.0365,0.0,0.0105,0,,,,repaired on global routes; 439 hold buffers
route-01,2026-12-23,eb7fd39-dirty,detailed,,,,,0,,,
route-01,2026-12-23,eb7fd39-dirty,final,0.0417,0.0,0.0101,,0,,,extracted
route-01,2026-12-23,eb7fd39-dirty,signoff,0.0486,0.0,0.0095,,,,,slack electrical clocks: 65 of 65 items pass
route-02,2026-12-23,42b3287-dirty,floorplan,,,,,,,,392 rows in eight-row groups; 53.12% utilization at the floorplan
route-02,2026-12-23,42b3287-dirty,global,0.0513,0.0,,,,,,placement; ideal clocks
route-02,2026-12-23,42b3287-dirty,detailed,0.0766,0.0,,,,,,placement; ideal clocks
route-02,2026-12-23,42b3287-dirty,cts,0.0448,0.0,0.0100,,,7809.1,42602,1345 hold buffers
route-02,2026-12-23,42b3287-dirty,global,0.0451,0.0,0.0101,0,,7860.5,43188,repaired on global routes; 595 hold buffers
route-02,2026-12-23,42b3287-dirty,detailed,,,,0,0,7860.5,43188,
route-02,2026-12-23,42b3287-dirty,final,0.0514,0.0,0.0094,,0,7860.5,43188,extracted; fill in every row
route-02,2026-12-23,42b3287-dirty,signoff,0.0585,0.0,0.0089,,,,,slack electrical clocks: 65 of 65 items pass
route-02,2026-12-23,42b3287-dirty,signoff,,,,,0,6128.4,,placement macros grid routing drc lvs pass; antenna not applicable; area without memories
ir-01,2026-12-23,42b3287-dirty,signoff,,,,,,,,power 42.98 mW; IR drop VDD 3.24% fails at the east delay memory; VSS 2.60%; workload named in full in a scratch configuration
ir-01,2026-12-23,42b3287-dirty,final,0.0527,0.0,0.0102,,,7859.6,43167,trial in a scratch copy: M7 offset 7.4 um; IR drop VDD 2.30% VSS 2.43%; not applied
signoff-01,2026-12-23,e816901,signoff,0.0589,0.0,0.0098,0,0,6127.4,38549,26 of 29 checks pass; structure and crossings listed afterwards; record needs --record; IR 2.43%
signoff-02,2026-12-23,9fa245b,signoff,0.0589,0.0,0.0098,0,0,6127.4,38549,clean make signoff: SIGNOFF PASS (28 checks); scan shift reset and target scripts pass; IR 2.43%; 16 min 41 s
signoff-03,2026-12-23,9b8f63a,signoff,0.0589,0.0,0.0098,0,0,6127.4,38549,inverting memory models; SIGNOFF PASS (29 checks with record); own scripts pass; held power 4.88%
signoff-04,2026-12-23,ce2160d,signoff,0.0589,0.0,0.0098,0,0,6127.4,38549,clean make signoff at ce2160d: SIGNOFF PASS (29 checks with record); own scripts pass; 16 min 46 s
floorplan-01,2026-12-23,8ef78a9,detailed,0.0766,0.0,,,,,,baseline placement; HPWL 204533 um; units picture and AFE path figures from the signed-off layout
floorplan-01,2026-12-23,8ef78a9,detailed,0.0561,0.0,,,,,,trial: weight 5 on 653 sample and phase path nets; HPWL 205210 um; not adopted
floorplan-01,2026-12-23,8ef78a9,detailed,0.0409,0.0,,,,,,trial: zone memory west; HPWL 205781 um; not adopted
floorplan-01,2026-12-23,8ef78a9,global,0.0357,0.0,,,,,,probe: suggested region over the west 38% acts as a fence; HPWL 257966 um; not adopted
hold-01,2026-12-23,810dc05,final,0.0358,0.0,0.0061,,,,,trial A: chains by clock group before global placement; 774 hold buffers; placement moved; not adopted
hold-01,2026-12-23,810dc05,final,0.0503,0.0,0.0089,,,,,trial B: memory clocks one buffer earlier; route repairs missed ends only; 1291 hold buffers
hold-01,2026-12-23,810dc05,signoff,0.0563,0.0,0.0051,,,,,trial C: B with chains by clock group after global placement; 644 hold buffers; slew 0.5 ps over on a scan_en clock gate
hold-01,2026-12-23,810dc05,final,0.0487,0.0,0.0121,,,,,trial D: C with a route hold margin of 15 ps; 1045 hold buffers; not adopted
hold-01,2026-12-23,a6afe73,signoff,0.0574,0.0,0.0100,,,7725.8,,trial E: C with ECO hold repair on extracted wires and scan_en slew repair; 675 hold buffers; adopted
signoff-05,2026-12-23,d22d3fe,signoff,0.0574,0.0,0.0100,0,0,5995.8,38549,clean make signoff with --record: SIGNOFF PASS (28 checks and record written); own scripts and view checks pass; 675 hold buffers; IR 2.44%; 15 min 60 s
release-1.0,2026-12-23,1c3d5fa,signoff,0.0574,0.0,0.0100,0,0,5995.8,38549,first release run: SIGNOFF PASS and release bars pass; superseded after one inverter without a load was found
release-1.0,2026-12-23,e5c7092,signoff,0.0574,0.0,0.0098,0,0,5995.7,38549,clean make signoff with --record then --release on the same build: SIGNOFF PASS both; own scripts and view checks pass; 675 hold buffers; IR 2.44%; 17 min 20 s plus the release run
margin-01,2026-12-23,f3009e8,final,0.0500,0.0,0.0121,,0,,38554,control: release netlist at the fixed outline; flow timing; same final DEF as release-1.0
margin-01,2026-12-23,f3009e8-dirty,final,0.0960,0.0,0.0121,,0,,40505,trial A: synthesis aim 0.92; utilization 54.50% fails the 53 +/- 1% target; 1772 hold buffers; not adopted
margin-01,2026-12-23,f3009e8-dirty,final,0.0826,0.0,0.0121,,0,,39667,trial C: path margin 94 ps on branch-metric and equalizer registers; utilization 54.22% fails the target; not adopted
margin-01,2026-12-23,f3009e8-dirty,final,0.0471,0.0,0.0121,,0,,39269,trial D: path margin 45 ps on the same registers; timing-loop path worst; no gain; not adopted
margin-01,2026-12-23,17f3555,signoff,0.0858,0.0,0.0103,0,0,6096.9,39849,trial E: SYNTH_AIM=0.96; utilization 53.92%; every check but record passes (figures moved); 870 hold buffers; not taken into release 1.0
signoff-06,2026-12-23,84d578f,signoff,0.0574,0.0,0.0098,0,0,5995.7,38549,clean make signoff after the flow changes: SIGNOFF PASS (28 checks; lock passed in the working checkout); same netlist DEF and views as release-1.0 but the GDS write times; DRC seeds 1 to 8 pass; 18 min 1 s
grade-01,2026-12-23,c07edc3,final,-0.1260,-38.551,,,,,41971,release 1.0 layout timed at 1.0 ns (no new layout); 692 of 13428 endpoints fail; full-adder ripple in branch metrics equalizers timing loops and ACS; complex-gate depth in exchange and traceback; AFE ports pass
grade-02,2026-12-23,6ddc403,signoff,0.0090,0.0,0.0115,0,0,6137.6,39350,first 1.0 GHz layout: synthesis at 1000 ps with SLVT; timing met at sign-off; DRC and LVS failed on the stream (SLVT cells undrawn) and passed after c07edc3; SLVT 16.44%; IR 2.89%; 1227 hold buffers
grade-03,2026-12-23,cf3d352-dirty,final,0.0250,0.0,0.0117,,,,,"trial C: aim 0.96, LVT hold repair, late port registers moved up the tree; sign-off timing checks pass; port registers 40.9 ps from the mean; trial B before it failed the clock check at 57.7 ps"
grade-03,2026-12-23,945cbee,final,0.0209,0.0,0.0116,,,,,trial D adopted: C with the 850 MHz pins; LEF pins equal the 850 MHz LEF; sign-off timing checks pass; SLVT 8.82%; 1607 hold buffers
release-1.1,2026-12-23,9fbcd13,signoff,0.0574,0.0,0.0098,0,0,5995.7,38549,850 MHz block of release 1.1 from a clean checkout: SIGNOFF PASS (28 checks with the record written; 29 with --release); own checks pass; layout netlist and LEF equal to release 1.0
release-1.1,2026-12-23,9fbcd13,signoff,0.0209,0.0,0.0116,0,0,6215.9,39926,1.0 GHz grade of release 1.1 from a clean checkout: SIGNOFF PASS (28 checks with the record written; 29 with --release); own checks pass; SLVT 8.82%; IR 2.89%; held power 4.41%; 1607 hold buffers
eco1-01,2026-12-23,cd5500e-dirty,signoff,0.0573,0.0,0.0096,0,0,6006.7,38510,first ECO on the 850 MHz release layout: 107 cells added and 5 removed; 211 nets rerouted; 0 DRC after detailed route; 27 checks passed; frozen failed on the 5 dead cells until they were excepted; power and ir named the workload with its full case folder; record had no row
eco1-01,2026-12-23,cd5500e-dirty,signoff,0.0209,0.0,0.0116,0,0,6226.1,39744,first ECO on the 1.0 GHz release layout: 106 cells added and 5 removed; 219 nets rerouted; 0 DRC after detailed route; 27 checks passed; the same three faults as at 850 MHz
release-1.2,2026-12-24,6249152,signoff,0.0574,0.0,0.0098,0,0,5995.7,38549,850 MHz block in release 1.2 from a clean checkout: SIGNOFF PASS (28 checks with the record; release bars below); own checks pass; views equal to release 1.1
release-1.2,2026-12-24,6249152,signoff,0.0209,0.0,0.0116,0,0,6215.9,39926,1.0 GHz grade in release 1.2 from a clean checkout: SIGNOFF PASS (28 checks with the record); own checks pass; views equal to release 1.1
release-1.2,2026-12-24,6249152,signoff,0.0573,0.0,0.0096,0,0,6006.7,38510,ECO level tdmr_eco1 from a clean checkout: SIGNOFF PASS (29 checks with frozen and goals); 107 cells added; 5 removed; 211 nets rerouted; 1 hold buffer; IR 2.44%; own checks pass
release-1.2,2026-12-24,6249152,signoff,0.0209,0.0,0.0116,0,0,6226.1,39744,ECO level tdmr_1ghz_eco1 from a clean checkout: SIGNOFF PASS (29 checks with frozen and goals); 106 cells added; 5 removed; 219 nets rerouted; 3 hold buffers; IR 2.89%; own checks pass
eco1-02,2026-12-24,6249152,drc,,,,,0,,,eight further DRC draws (seeds 1 to 8) on each ECO layout: all pass with no judged marker; ECO adds 5 to 54 unjudged stock-rule markers a draw at 850 MHz; damage run of the view checks 9 of 9 at each grade
reset-sweep-01,2026-12-24,659ede7,bench,,,,,,,,handshake sweep from one seed per clk_fab start phase at both periods: no channel reset missed at 8 cycles or at the new 9 / 10; zero-delay simulation cannot show the uncertain captures
drc-1ghz-01,2026-12-24,fc56d4e,drc,,,,,0,,,eight further DRC draws (seeds 1 to 8) on the released 1.0 GHz layout: all pass with no judged marker; the ECO layout of the same seed counts 0 to 43 more unjudged markers
release-1.2.1,2026-12-24,ab7b9c8,signoff,0.0574,0.0,0.0098,0,0,5995.7,38549,850 MHz block in release 1.2.1 from a clean checkout: SIGNOFF PASS (28 checks with the record; release bars below); own checks pass; views equal to release 1.2; bench resets at the corrected minimum (9 cycles)
release-1.2.1,2026-12-24,ab7b9c8,signoff,0.0209,0.0,0.0116,0,0,6215.9,39926,1.0 GHz grade in release 1.2.1 from a clean checkout: SIGNOFF PASS (28 checks with the record); own checks pass; views equal to release 1.2; bench resets at the corrected minimum (10 cycles)
release-1.2.1,2026-12-24,ab7b9c8,signoff,0.0573,0.0,0.0096,0,0,6005.9,38510,ECO level tdmr_eco1 from a clean checkout: SIGNOFF PASS (29 checks with frozen and goals); 107 cells added; 5 removed; 7 added cells sized; 212 nets rerouted; 1 hold buffer; IR 2.44%; own checks pass
release-1.2.1,2026-12-24,ab7b9c8,signoff,0.0209,0.0,0.0116,0,0,6225.9,39744,ECO level tdmr_1ghz_eco1 from a clean checkout: SIGNOFF PASS (29 checks with frozen and goals); 106 cells added; 5 removed; 2 added cells sized; 226 nets rerouted; 3 hold buffers; IR 2.89%; own checks pass
leak-01,2026-12-24,1620647,leakage,,,,,,,,standard-cell leakage of the four release 1.2.1 layouts by threshold and unit: 605.96 and 885.61 uW at SS on the ECO levels; SLVT carries 32% at 1.0 GHz
eco2-01,2026-12-24,59e9493,eco2,0.0300,0.0,0.0126,0,0,6005.9,38510,recovery attempts: attempt 1 missed the 1.0 GHz setup goal (+15.8 ps); attempt 2 (guard at every pin plus 2 ps) +29.96 and +20.23 ps in the slack check
ci-01,2026-12-24,1620647,ci,,,,,,,,CI in three lanes with the 1.0 GHz early run and the recovery levels: passed in 12 min 20 s
release-1.3,2026-12-24,309d75d,signoff,0.0300,0.0,0.0126,0,0,6005.9,38510,recovery level tdmr_eco2 from a clean checkout: SIGNOFF PASS (29 checks with frozen and goals; 30 release bars); 34086 cells to RVT; SS leakage 34.8% of the start's; own checks pass
release-1.3,2026-12-24,309d75d,signoff,0.0202,0.0,0.0116,0,0,6225.9,39744,recovery level tdmr_1ghz_eco2 from a clean checkout: SIGNOFF PASS (29 checks with frozen and goals; 30 release bars); 33533 cells moved up; SS leakage 48.6% of the start's; SLVT 5.62%; own checks pass
trial-01,2026-12-24,90a50d6,trial,0.0323,0.0,0.0116,0,0,6176.1,38510,metal-only trial on tdmr_b: spare_g15 inverter pair into net _42668_; 4 nets rerouted; frozen with base_layers passed; 13 checks passed (PARTIAL with --only)
ci-02,2026-12-24,f6afc13,ci,,,,,,,,CI with revision B through the clock tree and its early run: passed in 15 min 23 s beside the release run
release-1.4,2026-12-24,90a50d6,signoff,0.0323,0.0,0.0116,0,0,6176.1,38510,revision B tdmr_b from a clean checkout: SIGNOFF PASS (28 checks with goals; 29 release bars); 528 spare cells in 48 groups; leakage without spares 102.3% of tdmr_eco2; power 43.011 mW; own checks pass
extract-01,2026-12-24,bdc32e4,eco2,,,,,,,,revision B's recovery wire check: start extracted in the recovery's session; SPEF PASS 48001 nets (861 nets differed against the flow's own SPEF); fails on one M4 wire 0.576 um longer
b1-01,2026-12-24,f0f53f1,b1,0.0323,0.0,0.0116,0,0,6176.1,38784,revision B1 wired from 10 spares in 3 groups; 27 nets rerouted (plan 27); no cell added or moved; second run 29 checks passed, record row missing; masks M1 to M7
ci-03,2026-12-25,9c79dfd,ci,,,,,,,,CI with revision B1's bench, level runs, mutants and early run: passed in 49 min 21 s at nice 19 beside the release run
release-1.5-attempt1,2026-12-25,9c79dfd,signoff,0.0323,0.0,0.0116,0,0,6176.1,38784,clean run of eight levels: seven SIGNOFF PASS with release bars and views equal to release-1.4; tdmr_b1's step failed (make b1 lacked the B1 sources); its steps from 019d8c9 in the same build: SIGNOFF PASS; 3 h 24 min 28 s
release-1.5,2026-12-25,b03e895,signoff,0.0323,0.0,0.0116,0,0,6176.1,38784,clean run of eight levels from one commit: SIGNOFF PASS at each with record and release bars; own checks pass; views of seven levels equal release-1.4; tdmr_b1 views as recorded; 3 h 36 min 09 s
ci-04,2026-12-25,b03e895,ci,,,,,,,,CI emulation on the idle host after release-1.5 with revision B1's steps: passed in 12 min 44 s; B1 steps 4 min 26 s
ahb-01,2026-12-25,ef52f26,mutants,,,,,,,,revision B1's AHB slave: ahb run checks zero-wait lower-half writes and a write behind a zone command; survivors 10 and 16 caught; 4 left change no defined port behaviour; CI draws over the slave in a run of its own; an 11-cycle write wait against the interface's nine found
ci-05,2026-12-25,f22afbd,ci,,,,,,,,CI emulation on the idle host with the AHB slave's mutant draw: passed in 14 min 20 s; mutants-b1-ahb 1 min 31 s
interface-01,2026-12-25,460464e,rtl,,,,,,,,six document statements measured on the RTL of tdmr and tdmr_b1 by an experiment bench outside the repository: copy wait up to 11 cycles beyond idle; request at A+11; register read takes the old field; cut data phase ends at F4; power-up apply with rst_ch_n released before the fabric reset acts (0 of 400 with 4 clk_fab cycles); documents corrected
