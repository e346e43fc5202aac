.. ===========================================================================
.. design_review.rst : review findings and their coverage
.. ===========================================================================

=========================
Silvereye-SNN plan review
=========================

1 Findings
==========

The plan was reviewed before design work by reviewers who took no part in
it and worked concrete cases through it. A second reading of the plan and
the requirements added cases S1 to S4. Table 1 lists every fault that could
be shown, with its fix and the test or run that covers it. Bench runs are
named as in the testbench description, and the two protocol models as in
the model description.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tile's marker set its watermark while an older spike of the same
       tile still waited in its FIFO, so a later step left first. A
       watermark reset to 0 read as done through a far step.
     - high
     - Markers travel through the FIFO behind their spikes and set the
       watermark when they leave the head. The watermark is invalid until
       the first marker after reset.
     - merge model; bench run merge
   * - R2
     - Steps in flight could leave the modulo window, so the router
       extended a 15-bit step wrongly.
     - high
     - The broadcast holds an event while its step is 2^14 or more past
       any watermark (specification section 5.2).
     - merge model; bench run jumps
   * - R3
     - E = 256 passed twice through P(256), and E = 0 once.
     - high
     - ``(E - 1) >> 8`` passes of P(256), then entry ``E[7:0]``. E = 0 means
       no propagation.
     - bench run propagate
   * - R4
     - Update reads in index order lost 12 to 27% of lane cycles, below
       1.2 synapses a cycle.
     - high
     - A look-ahead of eight touched neurons across both banks takes free
       lane cycles and forces one only after four cycles.
     - bench run workload (FIGURE syn_per_cycle_per_tile); accumulate model
   * - R5
     - A reset of one domain alone could write a memory at a cleared
       address or return cleared data with a good status.
     - medium
     - Holding registers have no reset, the core copies a request when it
       takes it, and a request that falls before its grant is dropped.
     - bench run resets
   * - R6
     - Neurons had no stamp base after reset, so E was arbitrary.
     - medium
     - The first event after a core reset sets the step, and every stamp
       is written with it before the event streams.
     - bench run first
   * - R7
     - Hold into the SRAM inputs was planned at the fast corner only and
       failed at the slow corner by about 0.2 ns.
     - medium
     - Hold is repaired and signed off at both corners in both modes.
     - sign-off timing at both levels
   * - R8
     - A registered sp_ready loses or repeats a spike.
     - medium
     - sp_ready drives only the enable of the output register.
     - bench run merge; sign-off port budgets
   * - R9
     - Band A could not hold both lanes and the 1,024 touched flags.
     - medium
     - Bands hold only the pin registers and the accumulate loop. The flags
       sit in the spine, and the tile may grow 60 um in height.
     - tile placement run with congestion and band density
   * - R10
     - The locked cell counts are twice the estimates, so a memory mapped
       to flip-flops would pass the size check.
     - none
     - No change: the limit is a ceiling. The macro count (5 a tile, 20 in
       the cluster) is checked by the floorplan check, and cells are
       counted at each synthesis.
     - floorplan check; synthesis cell counts
   * - S1
     - A legal jump of 20,000 steps put the head event past the window of
       a watermark that could never advance, because tiles advance only
       on events. The cluster stalled until reset.
     - high
     - A tile sends a marker for ``t - 1`` before it streams a new step
       ``t``, including the first event after reset, which is always inside
       the window. Event gaps are bounded below 2^13 steps, and the
       router bridges longer gaps with all-zero events.
     - merge model; bench run jumps
   * - S2
     - A spike held in the output register under backpressure was outside
       the window check, and the skid buffer's entries added further
       steps, so the router could extend a held spike wrongly.
     - high
     - The window also counts the spike in the output register, and the
       2^13 gap bound keeps the window plus the skid entries below 2^15.
     - merge model; bench run merge
   * - S3
     - A ring access to neuron state could meet an update in flight: a
       write lost under the write-back, a same-cycle read and write, or a
       read of a half-written neuron.
     - medium
     - A pending ring access stops the update from starting neurons and
       takes the port only when no neuron is between its read and its
       write-back.
     - bench run ring
   * - S4
     - A second ring access to a node whose first access still waited
       behind a busy memory had nowhere to go and was lost silently.
     - medium
     - The node answers BUSY and changes nothing, and the sender repeats
       the request.
     - bench run ring

2 Changes after the RTL freeze
==============================

Three changes to the plan after the RTL freeze were reviewed the same way,
by reviewers who took no part in them and were given only the
requirements, the plan and the text of the change: the event queue of
thirteen entries, the update reads' wait of fifteen cycles, the ring
header with a five-bit hop count, and array indexes held inside their
arrays. Table 2 lists the faults that were shown, with the answer to each.
Cases C1 and C2 described the change's text, which left out the store's
count and the point where a credit returns; the RTL had both.

.. list-table:: Review findings on the changes after the freeze
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The first event after reset holds the head through the stamp sweep
       while the top sends twelve more. Pointers that wrap at 11 without a
       phase bit then read a full store as empty, and the cluster stops.
     - high
     - None needed in the RTL: a count of 0 to 12 decides empty and full,
       and the pointers only address. Stated in the specification,
       section 3.1.
     - bench run workload (every seed starts with exactly this fill)
   * - C2
     - A credit returned when an event moves from the store into the head
       lets a fourteenth event land in a full store.
     - medium
     - None needed in the RTL: the credit returns when the event leaves
       the head. Stated in the specification, section 3.1.
     - bench runs workload and merge; ``merge_first`` counts the edges
       to ``ev_ready``
   * - C3
     - The testbench drew each tile's rows from 64 random words, so a
       tile's share of same-bank words is fixed by 64 draws and differs
       between tiles by up to 68% relative. About one seed in sixteen
       then misses 1.2 on the draw alone, and ten seeds do not show the
       random workload's figure.
     - medium
     - The workload draws rows over all 512 words of each tile's store.
     - ``make workload-seeds`` (seeds 1 to 10)
   * - C4
     - A forced read's wait counter that passes its limit without
       saturating waits another 16 cycles.
     - low
     - None needed: the counter stops at fifteen.
     - bench run protocol_update (``forced_reads`` measures the wait)
   * - C5
     - With the tiles of equal speed, the lock-step loss with thirteen
       entries is about 2.1%, not the 0 to 1.5% measured, because the
       testbench's busiest tile hid it inside the imbalance.
     - low
     - The loss table of the specification, section 6, is taken from the
       workload over all 512 words.
     - ``make workload-seeds``
   * - C6
     - A request with hop count 20 to 31 leaves the last cluster of a
       four-cluster chain still a request, and a master that closes the
       ring would execute it at node ``h - 20``.
     - medium
     - The integration notes tell the master to take any request that
       comes back as "no such node" and never to send it on.
     - bench run ring (hop counts 5 and 31 leave with ``h - 5``)
   * - C7
     - Old headers are read in the new layout: an old READ to node 2
       (0x22) is a WRITE to node 2, and a data byte taken as a header is a
       valid command now that no code answers ADDRESS.
     - medium
     - None. The format changes before any sender exists, and the ring
       has no re-framing: a sender starts at a packet boundary after each
       ring reset (interface, section 3.1).
     - bench run resets (a WRITE sent during ring reset is dropped)
   * - C8
     - Two clusters chained on 18 ns ring budgets each way use 43.5 ns of
       the 40 ns ``ring_clk`` cycle.
     - medium
     - None in the design: the budgets are the requirement's, and each
       ring output leaves a register. The integration notes give the
       ring ports' real slack, from which the die wiring between two
       clusters has about 36 ns.
     - sign-off slack check (ring ports); integration notes, section 3

3 Clock gates on storage words
==============================

The change that brought the tile's starting utilization back under 52%
(specification, sections 1.2 and 4.2) was reviewed in the same way, by a
reviewer given only the requirements, the plan and the text of the
change. The reviewer compared each new register block with the old one
bit for bit, proved the new tile and cluster netlists equal to the old RTL
with scan held off, and ran the old and new tiles side by side from the
same stimulus over eight seeds of 20 ms each, with both resets applied
about 150 times a seed, with identical port logs. Both checks were seen to
fail on a planted fault. The cases that showed no fault were a write and
a read of one entry in the same cycle, the gate behind the update's own
gate, late or glitching enables (the gate enables met with at least
5.4 ns at the slow corner on ideal clocks), registers without reset, the
ring side's holding registers while the core copies them, the crossing at
the ring node's result register, scan shift and capture, and the sky130
gate. Table 3 lists the faults that were shown.

.. list-table:: Review findings on the clock gates on storage words
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The change alters both levels' netlists, while the records, the
       hand-off views, the port table and the README describe release
       1.0, and an ECO cannot carry it.
     - medium
     - Both levels are built again from the sources and signed off as
       release 1.1, with the record, views and port table renewed.
     - ``make signoff`` (levels and record checks), ``make handoff``,
       ``make port-cycles``
   * - G2
     - The specification's list of clock gates and the port table's gate
       counts leave out the new gates.
     - low
     - Table 5 of the specification lists them, and the port table is
       written again from both kits' netlists.
     - port table figures run on both kits
   * - G3
     - Each entry written from an always block of its own clock makes the
       linter report three arrays with several drivers.
     - low
     - Each entry is a register of its own generate block, and the array
       is assigned from it.
     - lint of the tile, no warning above the old RTL's count
   * - G4
     - The pool comment describes two banks landing on one entry, which
       the grants never allow (none in 534,740 landings).
     - low
     - The comment states that the grants take different entries.
     - none needed

4 Counter clear
===============

Release 1.2 lets a ring WRITE clear a counter, made as an ECO on the routed
databases of release 1.1 (specification, section 10; interface, section
3.5). Before any RTL was patched, the change was reviewed by a reviewer
given only the requirements, the plan and the text of the change, who
worked cases through it: a clear racing a count in the same cycle, a clear
at the wrap value and with a step of two, counter WRITEs against
THRESHOLD and V_RESET, READ, BUSY, both resets during a pending clear, the
crossings, the address decode of both levels, the counters' relations,
scan, and the ECO itself. No fault was found in the race, the register
protection, the decode, READ and BUSY, the reset answers, the crossings,
scan or the clear nets' timing. The reviewer's gate count was about 235 a
tile and 117 at the top. Table 4 lists the faults that were shown (C1 to
C6) and the plan's own findings on the change (E1 to E4).

.. list-table:: Review findings on the counter clear
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A counter whose flops sit behind a clock gate that is off when the
       clear executes keeps its old count, while FETCH answers OK.
     - high, if any counter were gated
     - None needed. Every counter of both levels is a register of the
       access unit on the free-running ``clk``, and the ECO leaves the
       clock tree as it is.
     - the sign-off equivalence check (each register's clock source and
       edge); bench run ``ring`` (clears while idle)
   * - C2
     - The WRITE's response header leaves ``ring_out`` after the nodes
       behind the target, while the core clears about 40 ns after the
       last byte, so a bound taken from the response is up to ten counts
       too tight.
     - medium
     - The clear is bounded from the WRITE's last byte at ``ring_in`` to
       the FETCH that answers OK (interface, section 3.5).
     - bench run ``ring`` (each counter cleared under traffic)
   * - C3
     - Spikes held in the merge, and delayed input still in the ring
       buffer, break the counters' relations after a clear that looks
       idle at the ports.
     - medium
     - The interface defines idle and the procedure that reaches it: an
       event eight steps later with empty rows, then 150,000 cycles with
       ``ev_valid`` low, ``sp_ready`` high and no access to NS, 25% above
       the drain of the largest legal backlog of fifteen events and two
       refreshes a tile (interface, section 3.5). After NS is written
       during traffic the wait is 450,000 cycles.
     - bench run ``ring`` (all nine cleared while idle, relations
       checked); the largest backlog's drain is derived, not run
   * - C4
     - A routed database has no free site, and legalization moves any
       cell that is not fixed.
     - medium
     - The ECO stage takes the fillers out, locks every start cell,
       places the new cells, and puts the start fillers back where no new
       cell stands.
     - sign-off's frozen check (placement, clock tree) and the goal
       ``cells_moved`` at most 0
   * - C5
     - The test plan cannot reach the wrap value through the ports, does
       not move RB_SAT under the sustained workload, may write the same
       value to a counter as to the registers, leaves out the reset cases
       of the requirements, and cannot see a lost count at the ports.
     - medium
     - A unit testbench of both access units forces the counters to
       their wrap values. The clear cases use traffic that moves each
       counter where it can, counter data that is the complement of the
       registers' values, and the resets run's sweeps, with both resets
       together, a clear on the first ring edge after the ring reset and a
       clear whose request is up across a core reset. The equivalence
       proof of each ECO netlist against the patched RTL covers the lost
       count on the netlists.
     - ``make eco-unit`` (``make clear-unit`` since 2.0); bench runs ``ring`` and ``resets``; sign-off's
       equivalence check of both ECO configurations
   * - C6
     - The plan says a READ after the clear sees the cleared count and
       that only the counters' next state changes, while the access
       unit's decode changes too.
     - low
     - The interface gives the count since the clearing cycle, and the
       specification names the three groups of logic.
     - none needed
   * - E1
     - The register write picks THRESHOLD or V_RESET by address bit 0
       alone, so a counter WRITE let through by the fault term would load
       a register.
     - high
     - The register write is qualified by region REGS, the clear by region
       COUNTERS and the word address, and the fault term lets a counter
       WRITE through, in both nodes.
     - bench run ``ring`` (registers loaded, every counter cleared with
       their complements, both read back; writes to 3.0 and 3.1 clear
       nothing)
   * - E2
     - A clear decoded at the core's take reads the ring side's holding
       register, a new crossing.
     - low
     - The clear acts in the access unit's LOCAL phase, where a register
       write acts.
     - sign-off's crossings check of both ECO configurations
   * - E3
     - Counters cleared one after another under traffic no longer keep
       their relations.
     - low
     - The relations are promised only for clears made while idle.
     - bench run ``ring`` (all nine cleared while idle)
   * - E4
     - A clear that loads zero instead of the step is invisible at the
       ports.
     - low
     - The clear is bounded at the ports, and assertions in the RTL hold
       the rule that the clearing cycle loads its step.
     - assertions ``clear_keeps_*``, seen to fail on a copy that loads
       zero (``make eco-assert-broken`` in release 1.2, ``make clear-assert-broken`` since 2.0)

5 Release 2.0: spare cells
==========================

Release 2.0 is a new implementation of both levels with the counter clear
in the sources and spare cells in both layouts (specification, section
11). The plan's section for it was reviewed by one reviewer given the
requirements and the plan; the plan review's section "Release 2.0" gives
findings S1 to S6, and Table 5 carries each with what was done and the
test or run that covers it.

.. list-table:: Review findings on release 2.0
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - Release 1.2's change replayed through the cone planner and the
       ECO layout stage adds 333 cells (ties, a tap buffer, 35 repair
       buffers), sweeps two gates and replaces the fillers, so a frozen
       table that keeps the base layers fails.
     - serious
     - Not fixed in release 2.0, which needs no metal-only change: the
       binding step onto spares, jumpers-only antenna repair and kept
       fillers belong to the next release's metal-only change. Release
       2.0 chooses its mix and tie groups for that binding (specification,
       section 11.4), and keeps the ECO stage buildable (``ECO_PATCH``).
       Release 2.1 adds them (specification, section 12).
     - not covered in release 2.0. Release 2.1 makes the first metal-only
       change, covered by its configurations (base layers kept, cells
       added, removed, moved and resized all at zero) and a binding
       report that fails on an unbound gate. The run record of release
       2.1 gives the result.
   * - S2
     - The spare budget took the clear's routed growth (3,386 um2) where
       the 52% check reads the floorplan database, and one tie a spare
       left room for about 100 spares.
     - serious
     - The count was set from a floorplan-stage run of the merged
       netlist without spares: 379,703 um2 against the bound of 384,514
       um2. Ties are shared by up to eight inputs of one group; 300
       spares with 80 ties add 3,810 um2 and start the tile at 51.9%.
     - ``make check-floorplan`` (start utilization, at most 52%); run
       record ``runs/release_2_0.rst`` (floorplan-stage area without and
       with spares)
   * - S3
     - With no group inside a band, the nearest spare to the accumulate
       loop's band part would be about 690 um away.
     - serious
     - Two sites stand in band A and two in band B, at the band's middle,
       clear of the pin rows (three rows beyond each pin face) and of the
       band mouths; one more in band T. They stand inside the macro
       placer's soft blockages over the band halves, which bind no fixed
       cell (specification, section 11.1). Every band took its groups.
     - ``make check-spares``: each group's distance to the nearest
       register of its unit on the routed database
       (``runs/spare_groups.rst``)
   * - S4
     - A spare flip-flop tied off stops scan stitching, one clocked in
       the base joins a chain and the tree, and one clocked later adds a
       tree sink that a frozen clock tree forbids.
     - serious
     - No spare flip-flops. A fix that needs a register is an all-layer
       ECO (specification, section 11.1).
     - the spare check's mix (no flop among the spares); the floorplan
       check's scan flop count and sign-off's scan items
   * - S5
     - Spares inserted before the floorplan stage's removals vanish,
       spare buffers without dont_touch go at placement, and spares
       inserted after the floorplan database escape the 52% count.
     - serious
     - Inserted at the end of the floorplan hook, after dead-logic and
       buffer removal, tie sharing and scan swap, with dont_touch on the
       spares, ties and tie nets, and fixed at their sites in the tapcell
       step, before the floorplan database is written.
     - ``make check-spares``: the same spares, cells and places in the
       floorplan and routed databases, seen to fail on five spoiled
       inputs (``make check-spares-broken``)
   * - S6
     - make signoff and CI still applied the counter-clear patch, which
       fails on the merged sources; the mix held no delay cells, though
       one load added in release 1.2 cost 0.18 ns of hold; every group
       was tied low.
     - minor
     - The patch, the ECO's configurations and their make and CI steps
       are retired. The drive kind holds a delay cell (20 in a tile, 13
       at the top). Two kinds of each site are tied low and two high,
       swapped on every second site.
     - ``make ci`` and ``make signoff`` on the merged sources; the spare
       check's mix and tie polarity per group

6 Release 2.1: read-and-clear in metal only (plan section 12, one reviewer)
===========================================================================

Release 2.1 adds a read-and-clear view of the counters, made as a
metal-only ECO on release 2.0's spare cells (specification, section 12;
interface, section 3.6). The plan's section for it was reviewed by one
reviewer given the requirements and the plan, and the plan review's
section "Release 2.1" gives findings M1 to M4. Table 6 carries each with
its fix and the check or run that covers it. The results of those checks
and runs are given in the run record of release 2.1.

.. list-table:: Review findings on release 2.1
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - M1
     - The first plan patched each counter's clear condition in the
       access units. The cone planner gives a gate to the D net of every
       register whose next state changes, and the wider clear changes all
       192 counter bits of a tile: about 183 two-input gates, 9
       multiplexers and 30 buffers in each tile and about 110 cells at
       the top. Only 60 spares stand beside the tile's access unit and 45
       beside the top's, and the mix has no or2, nor2b or nand2b cells.
     - serious
     - The change moves to the ring node's command copy, where a READ of
       region 5 is copied to the core as a WRITE of region 4 at the same
       word address. Only ``cmd_write`` and ``cmd_addr[20]`` change, about
       six to ten gates a node, and the existing clear, snapshot and
       FETCH logic give the function. If the planner's count does not fit
       the spares within reach, the planner gains patch points at routed
       nets, and the RTL change stays where it is.
     - the planner's report, committed before layout; the binding
       report; the ECO configurations' frozen figures (cells added,
       removed, moved and resized at zero)
   * - M2
     - The frozen start is a rebuild of release 2.0. If a tool or script
       has changed since, or one placement decision comes out
       differently, the ECO binds onto a base that is not the released
       one. The frozen check passes against that rebuild, all four
       configurations pass, and the metal layers no longer fit the
       released base layers.
     - serious
     - The first step compares the rebuilt routed DEF and GDS of both
       levels with checksums recorded from a clean build of release
       2.0's commit, and stops on any difference. The kept items and the
       zero goals are fixed in the specification, and the ECO
       configurations include the base levels' locked limits.
     - the base comparison (``make eco-base``), seen to stop on a copy of
       the tile's database with one cell moved (``make
       eco-base-broken``); the frozen table's figures in the run record of
       release 2.1
   * - M3
     - A cone mapped freely onto the spare cells can ask for more a21oi
       or nand2 than stand within reach (four of each beside a tile's
       access unit) while and2 stay free. Binding then fails or reaches
       sites about 100 um away.
     - minor
     - The mapping takes the number of each cell free within reach as a
       limit, or maps again with an exhausted cell barred (specification,
       section 12.3).
     - the binding reports: each mapping attempt's cells against the
       free spares within reach, and each gate's spare and distance
   * - M4
     - A read-and-clear completes and clears the counter, its FETCH's
       response leaves the node with the snapshot, and ``ring_rst_n`` is
       asserted before the response reaches the sender. The outcome
       returns to EMPTY, FETCH cannot be repeated, and the counts are
       lost with nothing pending.
     - minor
     - The interface states the window, from the clearing cycle until the
       sender has received the FETCH that answers OK, and tells software
       not to assert ``ring_rst_n`` while a read-and-clear's FETCH is
       outstanding (interface, section 3.6).
     - testbench cases with the ring reset in each part of the window
       (request pending, completed before its FETCH, FETCH in flight),
       and one with the core reset while the read-and-clear is pending

7 Release 3.0: the 133 MHz speed grade (plan section 13, one reviewer)
======================================================================

Release 3.0 runs ``clk`` at 7.5 ns as a new all-layer implementation of
both levels from the sources with read-and-clear merged (specification,
section 13). The plan's section for it was reviewed by one reviewer given
the requirements and the plan, and the plan review's section "Release
3.0" gives findings G1 to G3, and G4 was found by release 3.0's own
sign-off, not by the review. They keep the plan review's names and are
unrelated to cases G1 to G4 of section 3. Table 7 carries each with its
fix and the check or run that covers it.

.. list-table:: Review findings on release 3.0
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G1
     - RB0's read access in the slow Liberty is 6.606 ns at 0.11 ns of
       clock slew and 5 fF, 6.937 ns with 5% derate, so
       7.5 - 0.25 - 0.35 - 6.937 = -0.037 ns before the clock tree. Run
       T19 lost a further 0.375 ns on the SYN read beyond the budget's
       terms and its 0.227 ns late macro clock. A macro clock advance of
       0.3 ns leaves the ring-buffer read near -0.11 ns. The plan also
       credited low clock slew with 0.3 ns of access, where the table
       gives 0.036 ns, and low slew raises the enable setup by up to
       0.09 ns.
     - serious
     - The advance is planned at 0.45 ns for SYN and RB, at least
       0.41 ns for RB and 0.30 ns for SYN. The macro branch leaves the
       register tree as late as the advance allows, clock slew is held
       to the limit and not lowered further, and the macro input budgets
       are derived at that advance (5.80 ns for the memory enable). The
       advance is judged on placed layouts with the tree built and
       propagated (specification, sections 13.2 to 13.4).
     - the macro clock report on release 3.0's placed tile with the
       clock tree built and propagated, which fails below each macro's
       floor and gives each macro's clock arrival at its pin and its read
       registers, its read slack and its worst input slack, before and
       after, in the run record; then the routed sign-off of both levels
       at 7.5 ns (``make signoff``). Release 3.0: ``make
       tile-macro-clocks`` on runs T26 (no branches, reads at up to
       -0.32 ns) and T25 (branches of 0.57 to 0.61 ns, reads at +0.33 ns
       and more routed), run record of release 3.0, sections 3 and 8.2
   * - G2
     - From the plan's tile pitch of 1,160 um and 30 um channels a tile
       is at most 1,130 x 1,130 um, and 52% of that core less the macros
       is 342,358 um2, against release 2.0's start of 383,513 um2.
     - none (not a fault of the plan's section 13)
     - None to the release. The frozen core is 1,166.40 x 1,164.24 um,
       so the bound is 384,514 um2 and release 2.0 starts at 51.9%. Only
       1,001 um2 is free, so synthesis at 7.5 ns must stay within it
       with release 1.1's recovery kept, and the spares keep their area.
     - ``make check-floorplan`` on release 3.0's build, which fails above
       52% after the floorplan stage; it failed run T20 at 52.15% and
       passes release 3.0 at 51.8%
   * - G3
     - The fast corner runs the cells at -40 C and the SRAMs at their
       only fast view, -55 C. The kit has no cells made for clocks.
     - minor
     - Both stand as in every earlier release and are stated again
       (specification, sections 4.1 and 13.1). The clock trees of both
       levels are built from ``sg13g2_buf_*`` and ``sg13g2_inv_*``.
     - sign-off's hold check at the fast corner with those views, at
       both levels; the clock trees of both routed levels, built by the
       clock-tree script from ``sg13g2_buf_*`` and ``sg13g2_inv_*``
       alone
   * - G4
     - The testbench's ``resets`` run cannot reach every ``clk`` phase at
       7.5 ns. With ``clk`` edges on a 3.75 ns grid and ``ring_clk`` at
       3.1 ns plus 40 ns steps, the ``clk`` phase at a ring edge takes
       three values (0.6, 3.1 and 5.6 ns, or those plus 3.75 ns), so the
       first-cycle clear's wait for each quarter of 7.5 ns never ends and
       the run stops at its watchdog on the RTL and the netlists; at
       10.0 ns the phase takes one value. Section 13 and its review took
       the testbench as independent of the period.
     - serious (found by release 3.0's sign-off)
     - The testbench moves the ``clk`` phase itself: when a ring edge's
       planned phase misses the wanted quarter, one high half of ``clk``
       is stretched by the part of a period that brings the phase into
       it at a later ring edge, while the cluster is quiet (specification,
       section 13.11; testbench description, section 8). The diff is
       confined to that and to a tally of each bin reached, and goes back
       into the lock once read.
     - ``make bench-periods``: all twelve runs on the RTL at 7.5, 8.5,
       10.0 and 12.5 ns, every bin of both phase loops reached at all
       five nodes (commit ``67d5b66``), and ``make
       bench-periods-broken``, which sees the check fail on a copy that
       moves no phase; ``SIGNOFF PASS`` at both levels at 7.5 ns with
       bench, gatesim, coverage and mutants, under ``--record`` and
       ``--release`` (run record of release 3.0, sections 7 and 8)


8 Release 3.1: power recovery at 133.3 MHz (plan section 14, one reviewer)
==========================================================================

Release 3.1 recovers power at release 3.0's grade with function, cycle
timing and every other limit unchanged (specification, section 14). The
plan's section for it was reviewed by one reviewer given the requirements
and the plan, and the plan review's section "Release 3.1" gives findings
P1 to P6. The reviewer found the plan's figures to hold: about 0.021 pJ a
cycle at a holding scan flip-flop's clock pin, 2.8 uW at 133.3 MHz, and
goals of 41.90 and 173.32 mW at 10% below 46.56 and 192.58 mW. Table 8
carries each finding with its fix and the check or run that covers it.

.. list-table:: Review findings on release 3.1
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - The SRAM clock hook walks up from the first read register through
       the clock pin of any clock gate and takes the deepest net from
       which one buffer reaches the planned advance. SYN's read registers
       sit behind their read gate, so with smaller buffers under that gate
       the hook could tap the gated net, and SYN would be clocked only in
       the cycle after a read: a read after an idle cycle and every ring
       write would be lost.
     - serious
     - The hook drops every tree net at or below the highest clock gate on
       the read register's path before it searches, and stops with an
       error (FLW 308) when no net above every gate gives the advance. A
       check after the tree fails when any SRAM clock pin's path to the
       clock port passes a clock gate.
     - ``make tile-sram-clock-gates`` on the tree and routed databases of
       every build (release 3.0's T25: same taps and digests as recorded;
       release 3.1's T33: all eight SRAM clock pins above every gate),
       ``make tile-sram-clock-gates-broken``, which sees it fail on a copy
       with SYN clocked below its read gate, and ``make
       tile-macro-clocks`` on every release 3.1 build (run record of
       release 3.1, section 4)
   * - P2
     - With ideal clocks the SYN and ring-buffer reads fail at 7.5 ns
       whatever the change (T21 -0.297 ns), because they close only with
       the branches built at the clock tree, and the tree and the trees
       below new gates do not exist at placement.
     - serious
     - Each change is judged on the clock-tree database with propagated
       clocks: the SRAM clock report, the gating, setup and hold checks,
       and power from the workload simulated on that netlist over the
       window (``make power-breakdown-tile POWER_STAGE=cts``). The kept
       set is confirmed on a routed run.
     - the run record's before-and-after table (run record of release
       3.1, section 3), which names a clock-tree run for each change
       (T27 to T30, C26 to C29) and the routed runs T31, C30, T33 and C31 for the
       set
   * - P3
     - A closed sg13g2_slgcp_1 draws about 0.015 pJ a cycle and loads the
       tree with about 5 fF, close to one holding flip-flop's 0.021 pJ and
       2.9 fF, not eight, so an eight-bit threshold would leave the
       update's three- and four-bit stage registers ungated.
     - minor
     - The threshold is the Liberty's break-even, about two bits where a
       gate replaces hold multiplexers and three or four where it does
       not, and small groups are judged from the breakdown. Sign-off's
       analysis charges a holding flip-flop about 0.043 pJ an edge, twice
       the Liberty's conditional figure, so the break-even is lower still
       against the goal.
     - the breakdown's list of ungated register groups with bits and load
       share before (T25, C25) and after (T33, C31), run record of release
       3.1, sections 1 and 6
   * - P4
     - The plan's 1,001 um2 of headroom came from release 2.0's start.
       Release 3.0 starts at 383,027 um2, so 1,487 um2 is free, and
       synthesis moved the start by 2,568 um2 between medium and high
       effort.
     - minor
     - The plan quotes 1,487 um2, and each changed netlist is checked
       against the bound by a floorplan-stage run at high effort before
       any layout.
     - ``make check-floorplan`` on each release 3.1 build (T27 to T33),
       which fails above 52% after the floorplan stage; release 3.1
       starts at 51.0%
   * - P5
     - Bound assertions for power-only enables would reach inside the
       units, which the testbench may not, and the flat netlists have no
       unit to bind to.
     - minor
     - No bound assertions. A power-only enable's mutant is left to the
       mutant check's proof; one left undecided is a survivor that gets a
       better test or stays listed with its argument.
     - the mutant draws at both levels and the listed survivors (testbench
       description, section 5)
   * - P6
     - With each gate at the centroid of its registers, the trunk from the
       clock root to the gate toggles in every cycle and carries most of
       the wire, so the plan's reason for the gates' places was reversed.
     - minor
     - The trade is stated with the tree's breakdown by level: in release
       3.0's tile the trunk above every gate drew 60.5% of the tree's
       power but held 24% of its wire capacitance, so the trunk's cost
       lies in its buffers, not its wire. The gates stay where the placer
       puts them, near their enables and registers, and the trunk is made
       cheaper by a slower leaf slew (specification, section 14.4).
     - the clock tree's breakdown by level before (T25) and after (T33),
       run record of release 3.1, section 4
