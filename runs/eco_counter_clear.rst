.. ===========================================================================
.. eco_counter_clear.rst : counter-clear ECO on the routed tile and cluster
.. ===========================================================================

==============================================
Counter-clear ECO (runs TE1, CE1, release 1.2)
==============================================

This is release 1.2's record. Its patch, configurations and make steps
are in release 1.2's commit (README, releases); since release 2.0 the
clear is in the sources and the ECO stage takes the next change as a
patch (specification, section 10).

1 Change
========

Release 1.2 lets a ring WRITE clear a counter (interface, section 3.5).
The frozen RTL, constraints and layout scripts of release 1.1 stay as they
are, and make rebuilds its routed databases of runs T16 and C22 from them.
``eco/counter_clear.patch`` changes a copy of the RTL, the reference model
and the testbench under ``build/eco/src``. In each access unit it touches
three groups of logic: the fault term lets a write to a mapped counter
through, the tile's register write is qualified by region REGS, and each
counter loads its step alone when a write to its address executes. The
patched RTL is synthesized with the frozen script, and the ECO stage puts
the difference into the routed database.

2 Method
========

No spare cells were placed in release 1.1, so every new cell takes free
sites in the base layers and the ECO is an all-layer one.
``scripts/eco_cones.py`` finds the registers whose next state the patch
changes, by proving each register of the access unit against its routed
counterpart with an SMT solver, and plans the smallest edit for each:

* where the new next state equals the routed one under a condition and is a
  constant or another net otherwise, one gate on the routed D net (an AND
  with the inverted clear for a counter bit above its step, a multiplexer
  for a step bit or a register bit);
* otherwise the register's fan-in cone from the patched netlist, cut at
  every net that is proved equal to a net of the routed database.

The shared conditions (the six clear terms and the register write) are
copied once. A routed net that the new cells would load past the kit's
fanout limit of 8 feeds them through a tap buffer of its own, so that no
start net is split. Gates of the routed database that are left without
loads are swept.

``flow/common/functional_eco.tcl`` then loads the routed database, takes
out the fillers, locks every start cell, puts the plan in, and legalizes
the new cells into the free sites. The repair buffers only the new nets,
with every start net and cell held. Each net whose pins changed loses its
wires, and the router draws the changed nets again incrementally, with
antenna repair, before the start fillers go back wherever no new cell
stands and new fillers close the gaps. The flow's final report, GDS and
one timing view per corner follow, as for the frozen tile.

3 Estimate
==========

The plans give the cells to add before any layout run, and the buffers of
the new high-fanout nets are estimated from their loads at the kit's
fanout limit of 8, about five buffers for 32 loads.

=========  ============  ==================================  ========  =====
Level      Planned       Buffers                             Estimate  Goal
=========  ============  ==================================  ========  =====
tile       298 cells     6 clear nets of 32 loads, 2
                         register-select nets of 24 loads    340       680
top        124 cells     3 clear nets of 32 loads            140       280
=========  ============  ==================================  ========  =====

The tile's estimate was computed by its plan before the tile's first ECO
run, and written down here after that run. The top's was written before
its first run. The goals of the ECO configurations are twice these
estimates.

4 Plans
=======

Table 2 gives what each plan found on the patched netlists
(``build/eco/LEVEL/plan.rpt``). Every register of the access units was
proved against its routed counterpart, and every other register, macro pin
and port was compared on the random words.

==========================  ==================================  ==================
Figure                      Tile                                Top
==========================  ==================================  ==================
points compared             9,275                               5,355
changed registers           242: six counters, THRESHOLD,       97: three
                            V_RESET, ``fault``,                 counters,
                            ``select_local``                    ``fault``
one gate on the routed D    183 AND (counter bits above the     94 AND, 3
                            step), 57 multiplexers (step bits,  multiplexers
                            THRESHOLD, V_RESET), 1 OR
whole cone                  1 (``fault``)                       none
cuts proved equal           90                                  36
solver proofs               6,138                               814
cells planned               298, one of them a tap buffer       124
cells swept                 2                                   0
==========================  ==================================  ==================

The top's plan also notes the ring node's data gate, which the patched
netlist holds and the routed top does not: it drives nothing, and the
frozen floorplan stage removed it from release 1.1 too (specification,
section 4.2).

5 Results
=========

Table 3 gives sign-off's frozen figures of runs TE1 and CE1 against the
estimate and the goals of twice the estimate. No start cell moved or was resized, and the clock trees kept
their cells, places and sinks. The cells removed are the two gates of the
tile's old ``fault`` next state, which the tile's configuration lists
under ``except`` with that reason.

==================  ========  ======  =======  ========  =====  ==============
Level               Estimate  Added   Removed  Resized   Moved  Nets rerouted
==================  ========  ======  =======  ========  =====  ==============
tile (TE1)          340       333     2        0         0      842
top (CE1)           140       136     0        0         0      319
==================  ========  ======  =======  ========  =====  ==============

The repair added 35 buffers on 10 new nets in the tile (the six clear
nets, the two register-select nets and two decode nets) and 12 on the
top's three clear nets. The incremental global route of the tile's 665
touched nets also moved neighbouring nets through the crowded rows around
the access unit, which is why 842 nets were rerouted; the top's route
touched 269. Antenna repair after the global route put in 41 jumpers in
the tile and 21 at the top, and detailed routing ended with no violation
and no antenna marker at either level. Figures 1 and 2 show the new cells
in red. They stand next to the access units, beside the tile's NS and PT
macros and at the bottom of the top's logic; the legalizer placed 90 of
the tile's up to 85 um from their planned place, because the rows around
the counters are full.

.. image:: ../doc/images/snn_tile_eco.png
   :width: 400

.. image:: ../doc/images/snn_cluster_eco.png
   :width: 480

Table 4 compares timing, area and power with release 1.1. Timing is
sign-off's slack, worst over both modes and all corners at its RC corners.
The flow's own extraction read the tile's hold at +0.291 ns (slow) and
+0.124 ns (fast), against +0.282 and +0.129 ns on T16. The new gate on
each counter bit adds about 0.26 ns to the counters' carry paths, which
now set the top's functional setup slack at +1.54 ns beside
``scan_in[3]``.

=====================================  ==========  ==========  ==========  ==========
Figure                                 T16         TE1         C22         CE1
=====================================  ==========  ==========  ==========  ==========
setup slack                            +0.667 ns   +0.667 ns   +1.542 ns   +1.542 ns
hold slack                             +0.132 ns   +0.132 ns   +0.084 ns   +0.084 ns
placed cells                           24,222      24,553      13,146      13,282
cell area                              428,966     432,352     254,548     255,769
                                       um2         um2         um2         um2
synthesized cells                      19,058      19,213      11,143      11,283
power, traffic, typical                41.26 mW    41.30 mW    170.73 mW   170.87 mW
static IR drop, VDD                    0.071%      0.071%      0.360%      0.360%
=====================================  ==========  ==========  ==========  ==========

Every figure of Table 4 comes from one ``make signoff
SIGNOFF_FLAGS=--record PNR_CORES=8`` on a clean checkout of commit
``55e847b``, which made T16 and C22 again from the frozen sources and then
the ECO on them. Power counts the SRAMs with the correction of the
integration notes, section 4.1, in all four runs. The ECO adds 0.04 mW to
each tile and 0.14 mW to the cluster.

6 What failed on the way
========================

* The first plan compared registers on random words alone and found only
  THRESHOLD and V_RESET changed. A clear needs one address of one region
  in the LOCAL phase, which random words never set, so 194 changed
  registers looked unchanged. Every register of the access units is now
  proved, and every cut too.
* Taking each changed register's whole cone from the patched netlist gave
  581 cells to add and 225 to sweep, because synthesis folds the clear
  into the adders' sum gates. The one-gate forms on the routed D nets
  brought that to 298 and 2.
* In the first layout run the repair split the routed net
  ``u_ring.cmd_addr[4]`` to buffer a new load, which took 0.17 pF off its
  driver and cut the fast hold into NS's address from +0.24 to +0.06 ns.
  Routed nets now feed new loads past the fanout limit through a tap
  buffer, and every start net is held in the repair. Fast hold came back
  to +0.124 ns on the flow's extraction.
* The flow's final report wants ``6_final.sdc``, which it copies from the
  route stage's file. The ECO variant has none, so the stage copies its own.
* The release 1.1 testbench fails its ``ring`` run on the patched RTL and
  on both ECO netlists, where a WRITE to 4.1 now answers OK. The patched
  testbench replaces that check (testbench description, section 6).

7 Sign-off
==========

The same ``make signoff`` ended ``SIGNOFF PASS`` at all four
configurations: ``snn_tile`` (29 checks passed), ``snn_cluster`` (30),
``snn_tile_eco`` (30, with ``frozen`` and ``goals``) and
``snn_cluster_eco`` (31), with ``levels`` at the cluster reading the
ECO's tile run. The project's own checks passed on the ECO as on release
1.1: scan shift through all 14 chains of the changed netlists, the
four-state reset check on the patched RTL and on both routed netlists,
flat timing (+0.705 / +0.070 ns on the flow's extraction, +0.667 /
+0.099 ns at sign-off's RC corners, both modes), the floorplan check of
both routed layouts, the clock report of the tile, port result 1 (40,657
cycles on both kits' netlists of the patched RTL at 8.5 ns, 40,476 at
12.5 ns), the workload at seeds 1 to 10 (minimum 1.25403 at seed 9), the
unit testbench and the assertion seen failing on the copy that loads zero.
The whole run took 71.7 minutes on 15 cores. Lines of the tile's report:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 119 s
           note: placement: frozen.except allows 2 changes
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS snn_tile_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run --release`` on the ECO's configurations and layouts of the
same checkout ended ``SIGNOFF PASS`` at the tile (31 checks passed, 9.7
minutes) and at the cluster (32, 11.4 minutes). The release run leaves
the kit's extra DRC rules out at the cluster, as every run there does, and
density was checked at neither level.
