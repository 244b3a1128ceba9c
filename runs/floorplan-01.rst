.. ===========================================================================
.. floorplan-01.rst : placement by unit and guidance trials
.. ===========================================================================

==============================================
floorplan-01: the floorplan as built, guidance
==============================================

1 Placement by unit
===================

``make units-picture`` colours every standard cell of the signed-off layout
(commit ce2160d) by its unit and writes ``runs/units.png``. Registers keep
their unit in their names (5,962 cells). Every other cell takes the unit
that holds the largest share of the loads that it reaches, walking through
unnamed cells and stopping at the first named one (32,791 cells), or failing
that, of its drivers (43). An exact tie goes to the unit that comes first
in data-flow order (282 cells). Clock buffers (284) and repair buffers
(4,081) form two grey classes, and one cell, the inverter on ``scan_en``,
stays unassigned.

The units' positions are given in the following table. Thirds split the die
at x = 44.5 and 89.1 um, and halves at y = 53.5 um.

================ ====== ======= ============= ============= ============
Unit             Cells  Area    Centroid      Third (share) Half (share)
                        (um2)   x, y (um)
================ ====== ======= ============= ============= ============
input            28     9.9     59.4, 69.3    centre 93%    north 77%
deskew0          539    112.4   68.8, 84.1    centre 64%    north 82%
deskew1          539    112.4   75.1, 89.1    centre 66%    north 100%
equalizer0       3,057  435.5   103.9, 61.5   east 98%      north 75%
equalizer1       2,953  427.3   103.7, 89.8   east 99%      north 100%
coefficients0    322    71.7    89.1, 71.9    east 63%      north 97%
coefficients1    321    71.6    87.5, 88.7    east 63%      north 100%
timing_loop0     1,863  276.9   36.3, 86.2    west 75%      north 88%
timing_loop1     1,820  272.6   15.6, 79.4    west 100%     north 88%
expected0        2,753  464.9   58.0, 53.4    centre 77%    north 51%
expected1        2,770  465.4   18.1, 53.6    west 100%     north 51%
branch_metric    11,962 1,530.3 40.3, 41.8    west 59%      south 75%
acs              3,978  505.3   44.1, 30.9    centre 50%    south 75%
exchange         1,289  167.5   59.8, 13.5    centre 90%    south 100%
traceback        2,458  390.9   110.7, 23.9   east 93%      south 100%
survivor_memory  300    55.0    84.1, 8.3     east 50%      south 100%
sample_delay     705    120.0   123.2, 40.8   east 100%     south 56%
delay_memory     291    52.4    124.2, 39.3   east 100%     south 57%
zone             491    163.3   76.7, 78.1    centre 40%    north 100%
ahb              334    52.5    60.7, 99.5    centre 100%   north 100%
================ ====== ======= ============= ============= ============

The phase-code flip-flops sit at x = 4.5 um beside their pins, and the
sample flip-flops at (48.7, 85.8), 49 um in from the sample pins. The deskew
line registers sit beside the equalizers at x = 99 to 104 um.

2 AFE paths
===========

``make units-paths`` sums the routed wire of each segment and reports its
worst setup slack at SS in ``func``, with the sign-off run's parasitics. The
figures are given in the following table.

======================================== ===== ============ ==========
Segment                                  Nets  Wire (um)    Slack (ps)
======================================== ===== ============ ==========
sample pins to sample flip-flops         64    915.7        +175.2
sample flip-flops to deskew              102   624.3        +876.8
deskew history to line                   384   1,567.5      +852.6
deskew line to equalizer inputs          225   2,008.2      +101.1
pins to equalizer inputs, all nets       727   4,677.4      +101.1
phase-code flip-flops to pins            47    141.1        +230.0
======================================== ===== ============ ==========

The +101.1 ps belongs to ``u_deskew1.line[25]`` into
``u_equalizer0.product[254]`` through a multiplier's carry chain, which the
placement of the line registers does not change.

3 Guidance trials
=================

Two trials ran from copies of the flow through global and detailed
placement, and a probe through global placement only. Rerunning the
unchanged flow reproduced the baseline exactly, and two other placer seeds
measured the noise. The figures are given in the following table.

========================= ======== ========= ========== ======= =======
Figure                    Baseline Trial 1   Trial 2    Seed 2  Seed 3
========================= ======== ========= ========== ======= =======
global HPWL (um)          203,045  204,482   204,914    212,699 202,952
global WNS clk_ch (ps)    51.3     48.1      55.7       44.2    39.1
detailed HPWL (um)        204,533  205,210   205,781    213,372 202,872
detailed WNS clk_ch (ps)  76.6     56.1      40.9       51.9    55.5
========================= ======== ========= ========== ======= =======

Trial 1 gave a net weight of 5 to the 653 nets of the sample and phase
paths before global placement. Nothing moved but the sample flip-flops,
4.6 um west. Trial 2 moved the zone memory west (``zone_x_share`` 0.20)
with the AHB pins, because the coefficients tie the equalizers to the zone
staging by 157 nets while the pins tie them by 9 to 16. The staging stayed
put, and the branch metrics and ACS moved 11 um east instead. Neither trial
gained wire length or slack beyond the seed spread, which is 5% of HPWL and
52 to 77 ps of WNS, with the baseline at its best.

The probe put a guide region of the DEF type SUGGESTED over the west 38% for
the 10,790 front-end cells. The placer kept every member inside it, as a
hard fence, for 27% more HPWL and 35.7 ps of WNS. No soft guide is therefore
available, and the placer's arrangement stands.

4 Not checked
=============

The trials ran at the slow corner with ideal clocks and stopped at detailed
placement, because none looked promising. Trial 1 kept the scan order of
the unguided placement. Repair buffers are left out of the unit rows.
