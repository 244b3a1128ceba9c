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
