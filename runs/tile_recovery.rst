.. ===========================================================================
.. tile_recovery.rst : tile starting utilization back under 52%
.. ===========================================================================

==================================================
Tile starting utilization (runs T15, T16)
==================================================

1 Cause
=======

Run T14 fills 425,619 um2 after the floorplan stage, 57.6% of the core
less the macros, against the 52% of the specification, section 7.1, which
allows 384,514 um2 in the frozen outline. The area record (tile standard-cell
area, runs T13 and T14) traces the excess to two causes. The floorplan
stage gave every tied pin a tie cell of its own, 3,533 ties and 25,641 um2
in run T14, almost all on the reset pins of registers that have no reset.
And every register written under an enable carries a hold multiplexer on
each bit, because the kit has no flip-flop with an enable pin. The
thirteen-entry event queue alone added 14,931 um2 after the freeze, most
of it store bits and their multiplexers.

Each idea was judged after the floorplan stage and at placement, with the
slow corner's timing on scan flops, clock gates, 5% OCV and the clock
uncertainty (``place_summary.rpt``). Three attempts were made: the
synthesis settings, the floorplan stage, and the RTL.

2 Synthesis settings
====================

Table 1 gives each setting's standard-cell area at synthesis on the RTL of
run T14, against 344,602 um2 for the project's script. None was taken.

======================================  ==============  ======================================
Setting                                 Area change     Why not taken
======================================  ==============  ======================================
area as the goal                        0 um2           the same netlist
higher effort                           -534 um2        0.2% only, and 0.22 ns later by the
                                                        synthesis estimate
registers free to merge                 -5,601 um2      sign-off's RTL check pairs registers
                                                        one to one
clock gates inferred, four bits and up  +1,181 um2      16 gates on 93 bits, every one
                                                        keeping its multiplexer, because the
                                                        registers are kept
======================================  ==============  ======================================

The best of them would have left the tile near 56.8%.

3 Floorplan stage (run T15)
===========================

Two settings of the floorplan stage were changed on the RTL of run T14.

* The stock repair gives each tied pin its own tie cell. In its place
  ``flow/common/tie_share.tcl`` gives one tie cell to each group of eight
  pins in name order, which the library's fanout limit of 8 allows. The
  port that a tie net is named after keeps that net, and every other port
  gets a tie of its own, as scan stitching expects.
* Synthesis buffers are removed at the floorplan stage
  (``REMOVE_ABC_BUFFERS``), and placement buffers what it needs.

The cells after the floorplan stage fell to 394,044 um2 (53.3%), of which
the ties gave 22,411 um2 and the buffers and the sizing that no longer runs
at the floorplan the rest. Placement repair put most of it back: the
placed tile reads 425,558 um2 against 427,407 um2 in run T14, and the
worst slow-corner setup slack at placement fell from +0.186 ns to
+0.005 ns. The routed tile, built from a clean checkout of commit
``37b89e5``, reads 442,434 um2.

4 Clock gates on storage words (run T16)
========================================

The registers with the most bits behind one enable were moved behind the
kit's clock gate with test enable, one gate a word, so that their data
inputs need no hold multiplexer. The change is a change after the freeze
(specification, section 1.2) and was reviewed as such (Silvereye-SNN plan
review, section 3). Table 2 gives each step on top of run T15.

=========================================  ======  ===========  ============  ==========
Step                                       Gates   Synthesis    Floorplan     Placed
                                                   (um2)        stage (um2)   setup (ns)
=========================================  ======  ===========  ============  ==========
run T15                                    21      344,602      394,044       +0.005
event queue store, twelve entries          33      337,338      --            --
spike FIFO, pool input words, three SRAM   48      329,517      381,739       +0.113
read registers
ring node's address, data and result       51      327,184      379,248       +0.312
registers (run T16)
=========================================  ======  ===========  ============  ==========

The last step was first placed at +0.388 ns. Two fixes followed with the
same area: the pool's and the spike FIFO's words became packed arrays,
because sign-off's RTL reader had taken them for a memory with a write
port under each entry's clock, and the tie net named after
``scan_out[0]`` went back to that port. The final tile (run T16) fills
379,248 um2 after the floorplan stage, 51.3% of the core less the macros,
5,266 um2 under the limit. The placed tile reads 409,327 um2 at
+0.312 ns. It routes with an overflow of 7 at
global route and no router marker, and its final report reads +0.692 ns
setup at the slow corner, +0.038 ns hold at the fast corner and
428,358 um2 of cells. The workload runs the same 40,657 cycles at seed 1.

``make check-floorplan`` now holds the layout after the floorplan stage
to 52%. On run T14's floorplan it fails:

.. code-block:: text

   FAIL start_utilization      57.6% (425618 um2) after the floorplan stage, at most 52%
   check_floorplan snn_tile: 1 failed

5 Layout margins
================

The hold margin of the tile's repair stays at 0.15 ns. A run with 0.20 ns
added 20,668 um2 of hold buffers and raised the worst fast-corner hold in
the final report only from +0.038 to +0.045 ns, because the path that
binds, ``u_ring.cmd_wdata`` into the PT store's ``A_DIN``, loses 0.11 to
0.16 ns between the global-route estimate and extraction whatever the
margin. The worst setup path is an RB read, and no repair margin binds it.
