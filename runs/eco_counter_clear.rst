.. ===========================================================================
.. eco_counter_clear.rst : counter-clear ECO on the routed tile and cluster
.. ===========================================================================

==============================================
Counter-clear ECO (runs TE1, CE1, release 1.2)
==============================================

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
