.. ===========================================================================
.. release_2_1.rst : release 2.1, read-and-clear in metal only
.. ===========================================================================

=======================================================
Release 2.1, read-and-clear in metal only (TE2 and CE2)
=======================================================

1 Change
========

Release 2.1 adds region 5 (READ_CLEAR) to every ring node (interface,
section 3.6). The ring node's command copy turns a READ of region 5 into
a WRITE of region 4 at the same word address, so the core clears the
counter and loads its snapshot as for release 2.0's clear, and the ring
side returns the snapshot. Only ``u_ring.cmd_write`` and
``u_ring.cmd_addr[20]`` change their next state. The change is
``eco/read_clear.patch`` on a copy of the sources, and a metal-only ECO on
release 2.0's routed databases (specification, section 12). Runs TE2 and
CE2 are the changed tile and cluster.

Every figure below comes from the working build of 2026-12-24 on the
design inputs of the release commit, where ``make eco`` and the sign-off
runs ``signoff run signoff/snn_tile_eco.toml --record`` and
``signoff run signoff/snn_cluster_eco.toml --record`` were made, unless
it names another run. Release 2.0's figures are those of runs T19 and
C23.

2 Base
======

Release 2.0's routed DEF and GDS were built from a clean checkout of
commit ``8bc01dd`` with ``make tile-final cluster-final PNR_CORES=8`` (3.0
minutes), and their checksums are recorded in
``runs/release_2_0_base.sha256``. The GDS checksum is taken with the
stream's BGNLIB and BGNSTR dates set to zero, because the stream writer
stamps each run's time. The three earlier builds of release 2.0's design
inputs on that machine (its record and release sign-off runs and the
working build) gave the same four digests. ``make eco-base`` compares the
rebuilt layouts with the record before the plan. On a copy of the tile's
DEF with one cell moved by one site, ``make eco-base-broken`` stops:

.. code-block:: text

   eco-base: snn_tile DEF differs from the record (46c023b9...)
   eco-base: snn_tile GDS equal to the record
   eco-base: the rebuilt base is not the recorded one; the ECO stops
   eco-base-broken: the comparison stopped on the moved cell, as it must

The base comparison also held after the comment edit of
``flow/common/spares.tcl``, which reruns both layouts.

3 Plan and mapping
==================

The cone planner ran on release 2.0's routed netlists and the netlists
synthesized from the patched copy before any layout (the run record of
the planner, ``runs/read_clear_plan.rst``). At both levels it found the
two changed registers, cut the cone at ``u_ring.hold_write`` and
``u_ring.hold_addr[23:20]``, swept nothing, and planned six gates: two
``inv_1``, ``nand4_1``, ``o21ai_1``, ``nor2b_1`` and ``nand2b_1``. The
last four are not in the spare mix, so the cone was mapped again by
synthesis onto the spare masters alone. The nearest spare site stands 94
um from ``u_ring.cmd_write`` in the tile (site update0) and 20 um at the
top (access2).

Reach is 150 um from the mean place of the two registers. Table 1 gives
the mapping attempts of each level, each cell counted against its free
spares within reach (``runs/read_clear_binding_tile.rst`` and
``runs/read_clear_binding_cluster.rst``).

=======  =======  ====================================================  =====================
Level    Barred   Cells used / free within reach                        Result
=======  =======  ====================================================  =====================
tile     none     a21oi 1/2, and4 1/1, inv 5/4, nand2 1/1               inverters run out
tile     inv      --                                                    synthesis needs one
tile     a21oi    and2 1/5, and4 1/1, inv 4/4, nand2 2/1                NAND2 runs out
tile     and4     a21oi 1/2, and2 1/5, inv 4/4, nand2 1/1, nand3 1/1    fits, taken
top      none     a21oi 1/3, and4 1/3, inv 5/6, nand2 1/3               fits, taken
=======  =======  ====================================================  =====================

Each mapping is checked against the plan's cone over all 32 input rows
before it is bound. Both levels map to eight gates.

4 Binding
=========

Each gate took the nearest free spare of its cell. Table 2 gives an
excerpt of the tile's binding; the two reports give every gate.

====  =====  =========================  ===============  ====================
Gate  Cell   Spare                      From gate (um)   From registers (um)
====  =====  =========================  ===============  ====================
_10_  nand3  ``spare_update0_wide_0``   101.9            98.5
_13_  nand2  ``spare_update0_and_3``    93.6             109.4
_14_  a21oi  ``spare_update0_drive_0``  95.1             108.1
_11_  inv    ``spare_access2_drive_3``  232.6            137.3
_12_  inv    ``spare_access2_wide_2``   159.4            148.9
====  =====  =========================  ===============  ====================

The tile used six spares at site update0 (a21oi, and2, two inverters,
nand2, nand3) and two inverters at access2. The top used five at access2
(a21oi, and4, two inverters, nand2), two inverters at bcast0 and one at
access0, all within 112 um of the registers. The tile keeps 292 free
spares and the top 187. With every inverter of the tile taken away as a
spoiled input, ``make eco-bind-broken`` fails on the four inverters left
unbound:

.. code-block:: text

   Unbound gates: _07_, _08_, _11_, _12_. The binding fails.
   eco-bind-broken: the binding failed on the unbound gates, as it must

5 Routing
=========

``flow/common/metal_eco.tcl`` rewired the bound spares in the routed
database: used inputs off their group's tie, outputs onto the planned
nets, and the two registers' D pins onto the new nets. The nets whose
pins changed lost their wires, every other signal net was held
dont_touch, and the incremental global route and detailed route with
bridges as the only antenna cure followed. Table 3 gives the result.

===================================  ===============  ===============
Figure                               Tile (TE2)       Top (CE2)
===================================  ===============  ===============
nets touched (5 cut nets, ties,      18               19
8 new nets)
router violations, first pass / end  2 / 0            1 / 0
antenna violations                   0                0
nets rerouted (sign-off frozen)      20               20
cells added, removed, moved,         0, 0, 0, 0       0, 0, 0, 0
resized
stage time, ECO to GDS               34 s             32 s
===================================  ===============  ===============

The router moved short pieces of two untouched nets in the tile
(``_00013_`` and ``_01018_``, a Metal2 jog and a Metal3/Metal4 detour
near the new pins) and one at the top to make way, which the held
dont_touch did not prevent; the sign-off count of rerouted nets includes
them. Every cell, filler and place is release 2.0's, which the stage
checks itself before it writes the database and the sign-off frozen
check confirms (``base_layers``). The tile's LEF abstract is byte for
byte release 2.0's (``make eco-lef``).

.. image:: ../doc/images/snn_tile_eco.png
   :width: 400

The routed tile of run TE2 with its eight bound spares marked in red, at
sites update0 (right) and access2 (lower left of it).

6 Timing and power
==================

The changed paths run from the ring side's holding registers on
``ring_clk`` to the command copy on ``clk``, under the crossing's 8.5 ns
maximum delay, with hold not timed across the two clocks. At slow, the
tile's worst of them has +6.470 ns (``u_ring.hold_write`` through
``spare_access2_drive_3``, ``spare_update0_and_3`` and
``spare_update0_drive_0`` to ``u_ring.cmd_addr[20]``), and the top's
+7.011 ns. Table 4 gives sign-off's figures against release 2.0.

===============================  ==================  ==================
Figure                           2.0 (T19, C23)      2.1 (TE2, CE2)
===============================  ==================  ==================
tile, setup / hold slack         +0.507 / +0.115 ns  +0.507 / +0.115 ns
cluster, setup / hold slack      +2.521 / +0.097 ns  +2.521 / +0.097 ns
flat timing, setup / hold        +0.554 / +0.106 ns  +0.554 / +0.106 ns
power, traffic, tile / cluster   40.8 / 168.9 mW     40.8 / 168.9 mW
static IR drop, tile / cluster   0.059% / 0.356%     0.059% / 0.356%
workload, seed 1 / minimum       1.26327 / 1.25403   1.26327 / 1.25403
of seeds 1 to 10
port result 1                    40,657 both kits    40,657 both kits
===============================  ==================  ==================

7 Checks
========

Both ECO configurations ended ``SIGNOFF PASS`` with ``--record`` on the
working build:

.. code-block:: text

   SIGNOFF PASS snn_tile_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS snn_cluster_eco: 31 passed; not applicable: rebuilt, faults, record
   frozen (both): cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 20

The tile's run took 41.7 minutes and the cluster's 18.9, beside other
jobs. ``make signoff SIGNOFF_FLAGS=--release PNR_CORES=8`` on a clean
checkout of the release commit ``7a7bce7`` repeated every figure and
ended ``SIGNOFF PASS`` at all four configurations in 81.8 minutes; its
changed DEFs equal the working build's byte for byte. Of the mutants that the cluster configuration drew on the patched
copy, the one in the read-and-clear's logic (``read_clear`` stuck at 0)
was caught by the workload run, and the two survivors are release 1.1's.

Both levels' sign-off configurations, ``snn_tile_eco`` and
``snn_cluster_eco``, include the base levels' locked limits and a frozen
table (specification, section 12.4). The project's own checks on the
changed design (``make eco-checks``) passed: scan shift through all 14
chains, the four-state reset check on the patched RTL and the routed
netlists, flat timing in both modes at the flow's extraction and at the
RC corners, the floorplan check, both port results, the workload seeds,
the LEF comparison and the spare check, which lists the eight bound
spares of each level and holds the other spares to their ties. Spoiled
copies made ``eco-check-spares-broken`` (a bound input back on its tie),
``eco-bind-broken``, ``eco-base-broken`` and ``eco-assert-broken`` (the
clearing cycle's assertion on a copy whose clear loads zero) fail as they
must.

Not checked: a die-level netlist check of the bound spares. Not tried:
routing with the untouched nets' wires set FIXED, which has been seen to
stall the router, so the three nets moved to make way stand.
