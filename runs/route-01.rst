.. ===========================================================================
.. route-01.rst : first routes, memory pins and the track grid
.. ===========================================================================

=========================================
route-01: memory pins off the M4 tracks
=========================================

1 Run
=====

``make route`` took the placement of 5,664 scan flip-flops through the
clock tree (``flow/cts.tcl``), global routing on M2 to M7 with repair of
setup at the slow corner and of hold at both corners and in both modes,
and detailed routing. The router's messages are quoted in
``tools/log_excerpts.rst``, section 4.

2 Faults and fixes
==================

The detailed router first stopped before routing anything: it found no
access to any of the 967 signal pins of the five memories. Each memory pin
is a 24 nm M4 bar on the west edge whose centre lies 12 nm above a multiple
of the 48 nm M4 pitch, counted from the memory's origin. The survivor and
zone memories stand on row edges, which lie 12 nm above a multiple of the
pitch, so their pins fell 12 nm off the platform's M4 tracks (offset 12 nm),
and the delay memories fell 20 nm and 4 nm off.

The floorplan now lays the M4 tracks at an offset of 24 nm, through the pins
of memories on row edges, and moves each delay memory by less than one track
onto them. It stops with an error if any memory's pins miss the tracks.
The AFE and soft-detector pins on M4 are placed on the new tracks as well.

The second route ended with 353 violations, all at the west edge of the
east survivor memory (x = 100.22 um). Its origin was a multiple of 48 nm,
which put every pin on an M5 track as well. The router then reached the
pins through stacked vias in one column, too close to space. A memory
whose pins stand on an M5 track now moves one site (54 nm) west. No other
memory was on an M5 track.

3 Result
========

The third route had no violation. The stage figures are given in the
following table. Setup is that of ``clk_ch`` in the slow functional scene,
and hold is the worst of both clocks over the four scenes.

=================================== ============ ============ ===============
Stage                               Setup WNS    Hold WNS     Other
=================================== ============ ============ ===============
clock tree, before repair           +14.6 ps     -40.6 ps     696 hold checks
clock tree, repaired                +33.5 ps     +10.0 ps     1,301 hold cells
global route                        +31.8 ps     +2.0 ps      no overflow
global route, repaired              +36.5 ps     +10.5 ps     439 hold cells
detailed route                                                0 violations
extracted                           +41.7 ps     +10.1 ps
sign-off, slack and clocks          +48.6 ps     +9.5 ps      pass
=================================== ============ ============ ===============

The sign-off run (``--only slack,electrical,clocks``) passed all 65 items
of the three checks. The flow's extracted hold slack was within 0.6 ps of
sign-off's, and its setup slack 7 ps under it.

4 Not checked
=============

The netlist changed before this layout went further (route-02), so no
GDS or hand-off view of it was kept. The checks of routing, DRC and LVS were
not run on it.
