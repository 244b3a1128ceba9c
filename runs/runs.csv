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
