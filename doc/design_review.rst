.. ===========================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ===========================================================================

=============================
Meadowlark-TDMR design review
=============================

1 Findings
==========

The architecture plan was reviewed against the requirements. The faults found
and their fixes are given in the following table, with the severity of each
and the testbench run or flow run that covers it. Testbench runs are selected
by plusargs. The specification carries every fix.

==== ======== ============================================== ============================================== ==============================
Id   Severity Failing case                                   Fix                                            Covered by
==== ======== ============================================== ============================================== ==============================
DR1  serious  With a hold pattern of 1, 0, 1, 0 and each     Each memory read port has a capture register   ``+test=holds``
              memory read repeated after a held edge, every  outside the hold gates, which loads the data   (alternating, single and
              read falls on a held edge and is lost again.   on the first held edge. A read is never        random holds), bit-exact
              The traceback then needs 128 active edges for  repeated.                                      against the model
              its 64 reads, and the reorder buffer runs
              empty.

DR2  serious  A command for zone 4 while zone 3 is staged    The staging register loads only during the     ``+test=zones`` (second
              and not yet applied reloads the staging        copy of an accepted command, and a zone        command while one is open),
              register under an open request. A hold during  command while another is open receives ERROR.  ``+test=fabric_reset`` (reset
              that copy applies a mix of two zones and can   The staging register takes no reset.           with a request open)
              sample a word while it changes. A fabric reset
              with a request open opens the same window.

DR3  serious  An AHB write whose address phase ends at the   Every transfer while the synchronised fabric   ``+test=fabric_reset``, with
              edge that releases the fabric reset, or in the reset is active receives the two-cycle ERROR,  an access in every cycle
              synchroniser cycles before it, is answered     from response flip-flops that the reset does   around the reset and in the
              OKAY by logic still in reset and is lost.      not clear.                                     first cycle after it

DR4  serious  The PDK model of ``fakeram`` ORs each write    Plain-write models of all three macro types,   ``+test=ahb`` (one word
              into an array that starts unknown. The first   written from their LEF pins. A 64-bit zone     written twice with different
              AHB write leaves X in the word, the first      word is written from a holding register        data and read back),
              apply drives y and the phase codes to X, and a together with its upper half.                  ``+test=workload`` (zone
              fault in half-word writes stays hidden.                                                       switch)

DR5  serious  Expected values computed from target registers The 128 expected values are registers, loaded  Placed timing at SS
              in front of the branch-metric stage take about on the apply edge from logic on the held       (``runs/``), with the
              1.95 ns at LVT, against 1.08 ns available in   staging data. That crossing is bounded by a    branch-metric stage starting
              the cycle.                                     maximum delay of two channel periods. If the   at a register, and the
                                                             crossing check refuses logic on held data, the sign-off crossing check
                                                             values are registered on the fabric side
                                                             instead.

DR6  serious  A core of 167 x 134 um holds about 7,700 to    The outline is sized from the area of the      ``scripts/check_floorplan.py``
              9,100 um2 of cells and macros, which is 34 to  synthesized and scan-inserted netlist at 53%,  on the floorplan
              43% utilization instead of 53%.                about 144 x 115 um for 8,800 um2.

DR7  minor    The predecessors of each ACS butterfly lie one The full shuffle is stated. The four           Placed timing at SS on the ACS
              in each of the four butterflies, so 12 of the  butterflies form one compact 2 x 2 block with  recursion (``runs/``)
              16 path metrics cross between butterflies in   the path-metric registers in its middle, and
              every cycle. The plan had assumed local        40 ps of the ACS cycle is set aside for the
              butterflies.                                   crossing.

DR8  minor    A register exchange three steps deep lacks the The exchange is four steps deep, and the       Reference model,
              bit of step n-2 that the expected value of     expected value of step n-1 comes from the      ``+test=workload`` (tentative
              step n needs.                                  previous cycle's register.                     bits and phase codes
                                                                                                            bit-exact, loop latency at
                                                                                                            most 18) and ``+test=latency``

DR9  minor    With the coefficient registers, the request    Every register that must act on a held edge    ``+test=zones`` (apply
              synchroniser and the acknowledge under the     sits outside the hold gates, as the            on a one-cycle hold)
              hold gates, a one-cycle hold cannot apply a    specification lists in section 5.1.
              zone set.

DR10 minor    A 10% derate on the typical-only memory views  The constraints scale memory delays and checks Placed timing at SS
              understates their SS delay. The PDK cells slow by 1.45 at SS and 0.75 at FF.                  (``runs/``) and sign-off
              by 1.32 to 1.45 times from TT to SS, so memory                                                timing at SS and FF, with
              slack reads 50 to 75 ps high.                                                                 those factors

DR11 minor    A four-level tournament for the best state     Two-level selection, all pairs within each     Placed timing at SS on the
              takes about 1.5 ns at LVT.                     group of four states and then all pairs of the best-state stage (``runs/``)
                                                             four winners, in SLVT, about 0.93 ns.

R1   serious  A channel reset during a hold cleared nothing  Every hold gate is open while the synchronised ``+test=channel_reset`` with
              behind the hold gates, so the channel left     channel reset is active, whatever the hold.    ``fmt_hold`` high throughout
              reset with stale datapath and loop state.                                                     the reset

R2   serious  At a zone switch the last samples of the old   The formatter keeps ``fmt_hold`` low for the   ``+test=workload``, which
              zone, still in the pipeline, were processed    run-out of the old zone before it holds for    checks the old zone's beats
              with the settings of the new zone.             the apply (specification, section 5.4).        against its own settings

R3   serious  A second zone command was accepted while the   A busy flag is set from acceptance to the end  ``+test=zones``
              first was still being copied, so the staging   of the handshake. A zone command while it is
              register took words of both zones.             set receives ERROR, and a zone-memory access
                                                             during the copy gets wait states.
==== ======== ============================================== ============================================== ==============================

2 Scope
=======

The review did not check static IR drop, because the plan gave no strap
widths. The power-grid design and the sign-off IR-drop check cover it against
the limit of 3% per rail.

The review found no fault in the trellis and decision bits, the number ranges,
the survivor addressing and its schedule, the decision latency against the
384-step sample delay, the loop latency of 17 of 18 cycles, the throughput,
the pin counts per edge, the port budgets, the path from the registered hold
to the root clock gates, the equalizer tap sum or the held-power estimate.

3 Release 1.2: the saturation flags
===================================

Before the patch of release 1.2 was completed, the change was reviewed from
the specification (sections 4.9, 5.1, 7.2 and 7.6 as first written) and a
description of the change (the set and clear rules, the clock gate and its
enable, the two synchronisers and their constraints), by a review that had
no part in the change and read nothing else. Its findings, and those that
writing the bench from the specification raised (B1 to B4), are given in
the following table with the fix and what covers each. The bench runs are
those of the ECO levels, whose every ``STATUS`` read is judged against the
reference model (bench description, section 3.1, in the patch).

==== ======== ============================================== ============================================== ==============================
Id   Severity Finding                                        Fix                                            Covered by
==== ======== ============================================== ============================================== ==============================
E1   error    The outputs registered at the first two active The specification says so (sections 4.9        ``+test=case +case=extremes``:
              edges after an apply come from products of the and 7.6); the model follows section 4.4, and   a saturation in the edge
              old set's taps, while the text said that the   the interface notes tell firmware to read      before the apply at step
              first active edge after the apply used the new again after three active edges.                1609 and one in the edge
              taps.                                                                                         after it, against the model

E2   error    A flag set in the edge before an apply and     The bound is stated as a sample of the flag at Every ``STATUS`` read of every
              cleared by it lasts one channel period, so     the second ``clk_fab`` edge before the end of  run, judged within that window
              "old value up to edge 2, new from edge 4"      the read's address phase; such a pulse may be  (extremes, steps 1608 and
              contradicts itself for such a pulse.           read once or not at all.                       1609)

E3   gap      Bits 4 and 5, and bits 2 and 3, pass through   Stated in section 7.6: a read near a change    The bench judges each bit on
              synchronisers of their own, so one read can    may show them apart, and only ``busy`` orders  its own window. Reconvergence
              show them apart.                               the flags against the handshake.               is not judged by the crossing
                                                                                                            check: not covered

E4   gap      After a channel reset a request still high is  Section 7.6 gives the earliest set after the   Extremes: a channel reset in
              applied again (section 2.2), and "the first    reset (fourth channel edge after the release)  traffic, clear from the fourth
              read after the channel reset" had no           and the reads that are clear for certain.      fabric edge after the first
              reference edge.                                                                               clearing edge, at the first
                                                                                                            fabric edge after the rise
                                                                                                            and in 40 reads after; from
                                                                                                            release 1.2.1 also a request
                                                                                                            left open across a minimum
                                                                                                            channel reset, applied again
                                                                                                            with saturating taps, every
                                                                                                            read against the model

E5   gap      ``busy`` = 0 says nothing about the flags      Section 7.6 limits the rule to an accepted     The rule is checked at every
              after a refused command or a fabric reset      command with no fabric reset since; a refused  apply of every run. From
              during the handshake.                          command applies nothing.                       release 1.2.1, extremes: with
                                                                                                            both flags set, a minimum
                                                                                                            fabric reset with the request
                                                                                                            open and one during the copy,
                                                                                                            every read against the model

E6   gap      "Edge 6 or later" for ``busy`` was not         Section 7.6 derives it from the handshake and  The consequence (a read with
              derived.                                       states the order that firmware needs.          ``busy`` = 0 shows clear
                                                                                                            flags) at every apply; the
                                                                                                            edge count is not visible at
                                                                                                            the ports

E7   gap      With no hold check on the first stage, the     Edges are counted at the flip-flops' clock     Sign-off crossings (no logic
              clocks' insertion delays decide which edge is  pins, and the integration notes give the       before the first stage) and
              edge 1 at the ports.                           insertion delays.                              constrained/exceptions on
                                                                                                            the ECO levels. No timed
                                                                                                            simulation with a phase
                                                                                                            sweep was run

E8   gap      After power-up and after scan shift the flags  Stated in sections 4.9 and the interface       Gate-level runs of the
              and synchronisers are unknown until a channel  notes (section 4.5).                           sign-off from random starts;
              reset.                                                                                        no check reads ``STATUS`` as
                                                                                                            unknown before a reset

E9   gap      Reset edges with the hold high open the gate,  The text excludes the channel reset from the   Extremes (clear in reset)
              which "every other held edge" did not allow    held edges that keep the flags.
              for.

E10  note     ``ID`` does not tell an ECO level from a       The interface notes say that the chip gives    Not testable in the block
              released one, and only an apply or a channel   the level, and that re-applying the same zone
              reset clears the flags.                        clears the flags.

E11  note     The synchronisers' bound must use each         One channel period of each grade               Sign-off sdc, constrained,
              grade's period, no logic may sit before the    (``constraints/eco1.tcl``); the new gate's     exceptions, crossings and
              first stage, and the new gate's enable must    enable is timed like the other gates.          slack on both ECO levels
              meet its gating check.

E12  note     The minimum of 8 ``clk_ch`` cycles for         Release 1.2.1: section 2.2 derives both        Every minimum reset of the
              ``rst_ch_n`` is below the sum that its row of  resets at each grade's periods and gives 9     bench at both periods, its
              section 2.2 gives (8.4 at 850 MHz, 9.5 at      cycles at 850 MHz and 10 at 1.0 GHz; the       length generated from the
              1.0 GHz).                                      bench takes them from the specification.       table; each channel reset
                                                                                                            judged from the fabric side
                                                                                                            (run reset-sweep-01)

B1   gap      F_k named both the flag and the loop's         The flags are S_k.                             Text
              frequency register.

B2   gap      Sections 1, 4.8 and 5.4 pointed to section 10  Section 11.                                    Text
              for the decision latency, which release 1.1
              had moved to section 11.

B3   gap      In a simulation without delays edge 1 always   None in the design; the bench accepts either   A synchroniser of three
              captures, so the upper bound cannot be tested  value at edge 3, as the specification allows.  stages passes every run: not
              sharply.                                                                                      covered

B4   note     The apply edge is not visible at the ports.    Reads during a handshake accept either value   Not covered beyond the
                                                             until ``busy`` clears.                         ``busy`` rule
==== ======== ============================================== ============================================== ==============================

4 Release 1.3: leakage recovery
===============================

The hazards of moving cells to a higher threshold on a signed-off layout
were listed before the recovery stage was written, and those that its
runs raised were added. Each is given in the following table with what
the stage does about it and the test or run that covers it.

==== ======== ============================================== ============================================== ==============================
Id   Severity Hazard                                         Handling                                       Covered by
==== ======== ============================================== ============================================== ==============================
R1   error    A synchroniser flip-flop at a higher threshold The ``first_stage`` and ``q`` flip-flops of    The final stage fails if one
              resolves metastability more slowly, which      every ``sync_2ff`` keep their threshold        is RVT (seen on a copy with
              shortens the mean time between failures of its (specification, section 12.3), 14 per level.   one moved); sign-off
              two stages.                                                                                   ``crossings``
R2   error    A flip-flop that moves changes its clock pin   Hold is judged after every swap in each scene  Sign-off ``slack`` at SS, TT
              load and clock-to-output, so hold at its       at the start's worst slack, and setup at the   and FF in both modes, and the
              neighbours and at its D input moves, most at   cell's own pins and its drivers.               ``hold_slack_ns`` goal (run
              FF.                                                                                           release-1.3)
R3   error    The shift mode has its own paths (scan in to   The ``shift`` scenes at SS and FF are part of  ``make scan-shift`` on the
              ``SI``), and hold there rests on hold buffers  the guard.                                     recovery netlist; sign-off
              that the recovery may move.                                                                   ``slack`` in ``shift``
R4   error    A swapped cell whose metal or pins differed    Only masters of the same function and size are ``make eco2-gds-check`` (seen
              would change the wiring, and threshold layers  swapped, by name.                              to fail on a moved cell, a
              in the wrong place would break the DRC deck.                                                  changed wire and an added
                                                                                                            shape); sign-off ``frozen`` on
                                                                                                            every routing and via layer,
                                                                                                            ``lvs`` and ``drc``; eight
                                                                                                            further DRC draws a level
R5   error    The stage's timer and sign-off differ by path: Run eco2-01, attempt 1 failed the 1.0 GHz      Sign-off ``setup_slack_ns``
              the start's worst path reads 4 to 7 ps lower   setup goal at +15.8 ps. The guard is now 2% of goal at both grades
              in the stage, a port path 0.9 ps higher.       the period plus 2 ps, judged at each pin that
                                                             a swap can move.
R6   gap      The pins of a moved flip-flop's neighbours on  The worst slack of each scene is judged after  Sign-off ``slack``
              the same clock buffer are not judged one by    every swap.
              one.
R7   note     The kit's SS RVT views of ``XOR2x1``,          None needed, because only the stage's SS hold  Sign-off times each corner in
              ``XOR2x2`` and ``XNOR2x2`` lack an arc group   of those cells can read early.                 a session of its own
              that their FF views have, and the stage's
              timer fills it from the FF tables.
R8   note     The port arcs of the models slow by up to 197  Every port budget still holds at sign-off, and Sign-off ``constrained`` and
              ps (AHB setup at SS), and the input hold arcs  the integration notes (section 13) list the    ``slack``; the view checks
              fall.                                          changes.                                       ``make eco2-check-views``
==== ======== ============================================== ============================================== ==============================

5 Release 1.4: revision B
=========================

The hazards of carrying spare cells in a new layout, and of running the
recovery stage in the flow, were listed before the level's first
sign-off run, and those that its runs raised were added. Each is given in
the following table with what the flow does about it and the test or run
that covers it.

==== ======== ============================================== ============================================== ==============================
Id   Severity Hazard                                         Handling                                       Covered by
==== ======== ============================================== ============================================== ==============================
S1   error    A spare flip-flop on the clock tree adds       Each joins the leaf of its nearest ``clk_ch``  Sign-off ``slack``, clock skew
              sinks, buffers and clock power, and a          sink after the tree is built, through clock    and ``power_mw`` goal; ``make
              ``dont_touch`` sink stops the tree builder.    gates, and is not ``dont_touch``               spares-check`` (each ``CLK``
              Built as sinks, 48 took 47 leaf buffers and    (specification, section 14.5).                 on a tree net)
              0.17 mW (first build of the level).
S2   error    A tie net with many inputs, or one spread over Two tie cells a group, at most 10 inputs on    ``make spares-check`` (inputs
              the die, breaks fanout or antenna rules; a     each, within the group; gates, ties and tie    on their group's tie net,
              repair stage could buffer, resize or remove    nets ``dont_touch``.                           fanout; seen to fail on a
              them.                                                                                         removed spare and a floating
                                                                                                            input); sign-off
                                                                                                            ``electrical``, ``antenna``,
                                                                                                            ``drc``
S3   error    The ECO stage's clean-up removes buffers and   It skips ``dont_touch`` cells                  ``make spares-check`` (counts
              inverters without a load, which every spare    (``flow/chains.tcl``).                         by kind)
              buffer and inverter is.
S4   error    The scan stitcher takes every scan flip-flop,  The stitcher skips a flip-flop whose scan      ``make scan-shift`` (16
              spares too, into the chains (seen: the first   enable is on a ``dont_touch`` net; the checks  chains) and the floorplan
              build stopped at a tie net), and the chain     accept one on no chain only with ``SE`` and    check, each seen to fail on a
              checks count every scan flip-flop.             ``SI`` on a low tie cell.                      copy with one spare's ``SE``
                                                                                                            on ``scan_en``
S5   error    Spares in the equivalence, ``rtl``, LVS and    Outputs unloaded, inputs tied; the netlist,    Sign-off ``equiv``, ``rtl``,
              four-state checks: cells and registers that    GDS and SPEF carry them like any cell.         ``lvs``, ``gatesim``; ``make
              the RTL lacks.                                                                                xcheck`` on the netlist
S6   error    A tie cell and its net of the same name make a The nets are ``spare_gNN_lo_T`` (seen: the     Sign-off ``gatesim`` and
              netlist that a Verilog reader refuses.         first sign-off run stopped on it).             ``ir``, which read the netlist
S7   error    The recovery stage, tuned on the ECO layouts,  The same guard; the level's own setup goal of  Sign-off ``setup_slack_ns``
              runs on a new placement with other paths.      +23.5 ps.                                      and ``hold_slack_ns``
S8   error    The recovery's own wire check compares the     At revision B the start is extracted again in  ``make eco2`` at revision B
              stage's extraction with the start's. Revision  the recovery's session and the final           (``SPEF PASS``, seen to fail
              B's layout stages read no Liberty for its RVT  extraction is compared with that. The GDS      on a copy with one M4 wire
              spare gates and tie cells, and the extractor   check of release 1.3 (threshold swaps only     0.576 um longer) and
              then gives their pins capacitance, so the      against the start's GDS) stays as well.        ``gds_threshold_diff.py``
              flow's own SPEF differs on 861 nets (the tie
              nets and nets beside the spares) with every
              wire equal.
S9   error    A spare used on a path with little slack: RVT  The level keeps 2% of the period of setup      Run trial-01 on a net with
              spares are slower than the LVT logic that the  slack; a fix on a tighter path needs another   room; a fix on a tight path is
              recovery leaves on tight paths.                route (specification, section 14.3).           not tried
S10  error    A metal-only change that moves a cell, fill or The trial's stage changes only the two         Run trial-01: sign-off
              a clock-tree wire is no metal-only change; the inverters' pins and routes only the touched    ``frozen`` with
              router also rewires neighbours.                nets.                                          ``base_layers`` and
                                                                                                            ``clock_tree``, ``equiv``,
                                                                                                            ``slack``, ``drc`` and ``lvs``
S11  gap      A spare flip-flop on a leaf that feeds the     Each joins the leaf of its nearest sink, so 46 The flow's timer on the
              clock gates has its clock up to 123 ps before  of 48 have their neighbours' latency and clock working build; the models'
              its neighbours' at SS, so a register stage     gate; for two the nearest sink is a clock      minimum clock tree path
              made from it loses that much hold margin (seen gate's pin, and their clock comes 80 and 108   (integration notes, section
              on the third build of the level).              ps early.                                      14); corrected by metal at
                                                                                                            revision B1 (section 6)
==== ======== ============================================== ============================================== ==============================

6 Release 1.5: revision B1
==========================

The hazards of a functional change wired from spare cells by metal alone
were listed before the level's first sign-off run. Each is given in the
following table with what the stage does about it and the test or run
that covers it.

==== ======== ============================================== ============================================== ==============================
Id   Severity Hazard                                         Handling                                       Covered by
==== ======== ============================================== ============================================== ==============================
W1   error    A spare used on a path with little slack:      The plan keeps 100 ps of setup at SS and 20    Sign-off ``slack`` and the
              RVT spares and long new wires are slower than  ps of hold at FF on every path through a new   ``setup_slack_ns`` goal; the
              the logic around them.                         gate, and 25 um at most on every new net       stage's path slacks
                                                             (specification, section 15.4). The change's    (specification, section 15.4);
                                                             paths keep 208 ps or more.                     a spare on a tight path stays
                                                                                                            untried (S9)
W2   error    A used spare flip-flop on the wrong clock: on  Both settling flip-flops move their clock pin  Sign-off ``frozen`` (clock
              its leaf it would count held edges and skew    by metal to the flags' gated clock, the        tree kept but for the three
              against the flags.                             output of the flags' own clock gate.           flip-flops named), ``slack``,
                                                                                                            ``clocks``; the B1 bench's
                                                                                                            hold cases
W3   error    A spare flip-flop has no reset pin, so the     The channel reset is in ``load`` and opens the The bench's ``channel_reset``
              settling register could power up masking or    gate, so the first reset edge sets both bits.  and B1 runs; ``make xcheck``
              unmasking the flags.                                                                          on the netlist (four states)
W4   gap      The settling register is on no scan chain.     ``SE`` and ``SI`` stay on the tie net; the     ``make scan-shift`` (16
                                                             chains keep their lengths. About 26 stuck-at   chains); the coverage loss is
                                                             faults at its pins and gates are not reached   an estimate and is not tested
                                                             through a chain (estimate).
W5   error    A tie net left with fewer inputs, or a wired   Tie nets keep their cell and ``dont_touch``,   ``make spares-check-b1``
              input left on a tie net.                       with 5 to 10 inputs; the check takes a spare   (``--wired 10``, seen to fail
                                                             as wired when its output is loaded.            with no count given)
W6   error    The router rewires nets that the change does   Only the 27 touched nets lose their wires; the Sign-off ``nets_rerouted``
              not name, or moves a cell or fill cell.        stage compares every wire, place and pin with  goal (27) and ``frozen``
                                                             the start and stops on any other change.       (``base_layers``,
                                                                                                            ``placement``); ``make
                                                                                                            masks-check``
W7   error    Equivalence with spares in it: the settling    The wired netlist is proved against the        Sign-off ``equiv`` and
              register's cells bear spare names, unused      synthesized B1 sources; unused spares keep     ``rtl``
              spares drive nothing, and a net found by query their outputs open.
              could be the wrong one.
W8   error    A change below M1 is no metal-only change.     Cells, fill and every base layer stay; the     ``make masks-check`` (seen to
                                                             check fails if a layer below M1 differs.       fail on a copy with one cell
                                                                                                            moved by one site)
W9   gap      A channel reset must restart the window, but   The rule stands in the RTL and the model.      Model self-check only; the
              nothing saturates on the two edges after a                                                    bench's ``window_reset``
              reset (the equalizer registers are reset), so                                                 checks the flags around the
              no run at the ports can tell; a mutant that                                                   reset, not the restart
              starts the window on an apply only passes.
W10  gap      Mutants drawn over the whole AHB slave, which  The B1 bench's ``ahb`` run checks that a       CI's B1 draw over the slave
              the patch changes in one line, left survivors  lower-half write takes no wait state, and that (run ahb-01: 28 of 30 and 18
              in its unchanged write and read sequencing: a  one landing during a copy waits 1 to 9 cycles  of 20 caught); each new check
              wait state on every lower-half write, and a    and still loads the holding register. Four     seen to fail on its mutant
              lower-half write during a copy turned into a   survivors change no defined port behaviour:
              read.                                          read data outside an OKAY read's last cycle
                                                             (two), a transfer taken with ``ahb_hready``
                                                             low, and the zone memory enabled every cycle.
W11  gap      A zone memory access whose address phase       The interface, section 7, takes the block's    ``+test=ahb`` checks a
              directly follows an accepted zone command      figure. An access whose address phase ends     lower-half write behind the
              waits 11 cycles longer than without the copy   from the end of the command's data phase up to refused second command (1 to 9
              (a lower-half write 11 wait states, a read 13  the edge at which ``request`` rises waits      wait states, 9 seen). No bench
              against 2), where the interface, section 7,    until after that edge, at most eleven cycles   run places an access in the
              bounded the excess at nine.                    longer than without the copy. The RTL is       first two address phases after
                                                             unchanged.                                     the command (run
                                                                                                            interface-01).
==== ======== ============================================== ============================================== ==============================

Row S11 of section 5 is corrected at revision B1: ``spare_g37_dff_0``
becomes a settling flip-flop on the flags' gated clock, and
``spare_g40_dff_0`` moves by metal to the clock net of its nearest
register (specification, section 15.5). Revision B's own layout keeps the
two as they are, since its views must stay as released.
