.. ===========================================================================
.. release_2_0.rst : release 2.0, counter clear in the sources, spare cells
.. ===========================================================================

===================================================
Release 2.0 with spare cells (runs T17 to T19, C23)
===================================================

1 Change
========

Release 2.0 is a new implementation of both levels with two changes to
release 1.1's flow. The counter clear of release 1.2 is in the sources:
the RTL, the reference model and the testbench are release 1.1's with the
counter-clear patch applied, as locked, and the tile and top netlists are
synthesized from them with the unchanged synthesis script. Both layouts
carry spare cells, which the layout flow inserts (specification, section
11). The clocks, modes, constraints, outlines, pins, macro and pin
placement, grid, layers and corners are release 1.1's.

Every figure of release 2.0 below comes from ``make signoff
SIGNOFF_FLAGS=--record PNR_CORES=8`` on a clean checkout of commit
``97a1639`` (runs T19 and C23), unless it names another run. Release
1.2's figures are those of runs TE1 and CE1 in the README's release table.

2 Area at the floorplan stage
=============================

The tile must start at no more than 52% of its core less the macros,
384,514 um2 of 739,450 um2, counted in the floorplan database after dead
logic and synthesis buffers are removed, ties are shared and flops are
swapped for scan flops. Table 1 gives the start of the merged netlist
without spares (run T17, with ``SPARE_SITES`` empty), with them (T19) and
release 1.1's (T16, which release 1.2 kept).

=====================================  ==========  ===========  ========
Tile                                   Run         Cells (um2)  Start
=====================================  ==========  ===========  ========
release 1.1 and 1.2                    T16         379,248      51.3%
merged netlist, no spares              T17         379,703      51.35%
merged netlist with 20 spare sites     T19         383,513      51.87%
bound                                  --          384,514      52%
=====================================  ==========  ===========  ========

Synthesis of the merged sources gave 19,213 tile cells, as the patched
copy of release 1.2 did, and the clear added 455 um2 at the floorplan
stage, well under the plan's estimate of about 900 um2. That left 4,811
um2. The spares were set to twenty sites of fifteen cells, 300 spares and
80 ties, 3,810 um2, which leaves 1,001 um2 below the bound. The top has no
utilization target; its thirteen sites hold 195 spares and 52 ties,
2,477 um2.

3 Placement runs
================

Table 2 gives the placement report of each run (``make tile-place``), at
the slow corner with placement estimates and ideal clocks.

=====  =====================================  ========  ========  ========  =========
Run    Spares                                 WNS (ns)  Hold      Overflow  Cells um2
=====  =====================================  ========  ========  ========  =========
T17    none                                   +0.403    -0.502    4         410,122
T18    set in the macro step                  --        --        4,239     --
T19    set in the tapcell step                +0.346    -0.527    7         414,113
=====  =====================================  ========  ========  ========  =========

Run T18 set the spares at their sites at the end of the tile's macro
placement script, in two attempts. In the first, the row cutter of the
tapcell step left every row that held a spare whole (``ODB-0386 ... will
not be cut``), so those rows ran under the macros' halos and twelve cells
landed within a halo. The second cut the rows in the macro step before
setting the spares. In both, the macro placer, which runs after the
tile's script, laid none of the ten soft blockages that it otherwise lays
over each macro's halo and the halves of every band (``MPL-0076 Created
10 soft blockages around macros`` was missing from its log), and the
global placer filled the bands with logic. The first attempt's bands:

.. code-block:: text

   band    T17 (no spares)    T18, first attempt
   T       7.0%               54.2%
   A       8.7%               64.6%
   B       7.3%               57.4%

Lane 0's registers spread from y 658 to 835 up to y 658 to 1,157, along
band T, and the trial route overflowed (4,239 in the first attempt). The
second attempt read:

.. code-block:: text

   [WARNING GRT-9012] 4% of the die asks for more than detailed routing
   can fill, up to 172% near (734.4, 1080.0) um.

Run T19 records the floorplan's own blockages (the band mouths) in the
macro step and sets the spares in the tapcell step after the row cut, so
that the macro placer runs as before. Its placement is within 0.06 ns of
T17's setup and 0.4% of its wire length (1,785,186 against 1,778,567 um),
with three more overflowing edges, and the bands hold their cells as
before.

4 Spare checks
==============

``make check-spares`` on the floorplan and routed databases of T19 and
C23 (tile and top):

.. code-block:: text

   == snn_tile floorplan, then routed
   PASS spares_present         380 of 380 spares and ties
   PASS spares_fixed           0 not fixed
   PASS spares_dont_touch      0 without dont_touch
   PASS spare_ties             0 inputs or ties off their own group's tie
   PASS spare_tie_loads        0 ties above eight loads or on a port
   PASS spare_outputs          0 outputs connected
   NOTE spare_mix              20 sg13g2_a21oi_1, 80 sg13g2_and2_1, 20 sg13g2_and4_1,
                               20 sg13g2_buf_1, 20 sg13g2_buf_4, 20 sg13g2_dlygate4sd3_1,
                               40 sg13g2_inv_1, 40 sg13g2_mux2_1, 20 sg13g2_nand2_1,
                               20 sg13g2_nand3_1, 40 sg13g2_tiehi, 40 sg13g2_tielo
   PASS spares_unchanged       380 here, 380 in the floorplan database, 0 differ
   PASS spare_groups           80 of 80 groups placed beside registers of their unit
   == snn_cluster floorplan, then routed
   PASS spares_present         247 of 247 spares and ties
   PASS spares_unchanged       247 here, 247 in the floorplan database, 0 differ
   PASS spare_groups           52 of 52 groups placed beside registers of their unit

``make check-spares-broken`` spoiled the routed tile in memory five ways
and saw each fail at its item: a spare removed (``spares_present``), one
swapped for ``and2_2`` (``spare_cells``), an input moved to another
group's tie (``spare_ties``), an output connected (``spare_outputs``) and
a spare moved by ten sites (``spares_unchanged``). The sites' distances to
their units are in ``runs/spare_groups.rst``. In the tile each site
outside the bands has a group within 30 um of a register of its unit but
``update3`` (63 um) and ``lanes3`` (40 um); the sites in bands A and B lie
32 to 51 um from the RB and NS/PT read registers on the band's pin rows,
against about 690 um with no band site (plan review, S3).

5 Timing, power and drop against release 1.2
============================================

Table 3 gives sign-off's figures of T19 and C23 against release 1.2's
(TE1, CE1). Slack is the worst over both modes and all three corners,
hold at the fast corner. Power and drop are over the workload's traffic
(specification, section 7.13) with the SRAM power correction of the
integration notes, section 4.1, in both releases.

=====================================  ==================  ==================
Figure                                 1.2 (TE1, CE1)      2.0 (T19, C23)
=====================================  ==================  ==================
tile setup / hold slack                +0.667 / +0.132 ns  +0.507 / +0.115 ns
tile shift setup slack                 +7.118 ns           +7.258 ns
cluster setup / hold slack             +1.542 / +0.084 ns  +2.521 / +0.097 ns
cluster shift setup slack              +7.480 ns           +7.427 ns
flat timing, setup / hold, flow's      +0.705 / +0.070 ns  +0.554 / +0.106 ns
extraction
flat timing at sign-off's RC corners   +0.667 / +0.099 ns  +0.505 / +0.071 ns
tile routed cell area                  432,352 um2         434,380 um2
top routed cell area                   255,769 um2         256,449 um2
power, tile / cluster                  41.3 / 170.9 mW     40.8 / 168.9 mW
static drop, tile VDD / VSS            0.071% / 0.045%     0.059% / 0.046%
static drop, top VDD / VSS             0.360% / 0.320%     0.356% / 0.316%
=====================================  ==================  ==================

The tile's worst setup path is the SYN read into ``syn_rdata_q[26]``, at
+0.507 ns, where the macro's clock pin arrives 0.227 ns after the
capturing register's:

.. code-block:: text

   slow  u_syn.u_macro/A_DOUT[26] -> syn_rdata_q[26]$_DFF_P_/D  +0.507
         launch 1.976  capture 1.749  cell 7.163  wire 0.018
   fast  u_ring.cmd_wdata[41]$_DFF_P_/Q -> u_syn.u_macro/A_DIN[41]  hold +0.115

Release 1.2's top was set by ``scan_in[3]`` through its pin buffer and the
counters' carry chains (+1.542 ns). The new top's worst setup path is the
spike merge's FIFO head into its eligibility register (+2.521 ns), and
its worst hold is at the event input (+0.097 ns at fast into
``u_skid.head_data[38]``). The paths come from ``scripts/worst_paths.py``
on both sign-off runs.

The tile's power is 0.5 mW lower than release 1.2's and the cluster's
2.0 mW lower; the spares and their ties do not switch. Static drop lies
within 0.012 points of release 1.2's at every rail.

6 Cells
=======

=======================================  ===========  ===========
Cells                                    1.2          2.0
=======================================  ===========  ===========
tile, synthesized                        19,213       19,213
tile, routed standard cells              24,551       24,835
top, synthesized                         11,283       11,283
top, routed standard cells               13,081       13,208
four tiles and top, synthesized          88,135       88,135
four tiles and top, routed               111,285      112,548
of which spares and their ties           0            1,767
=======================================  ===========  ===========

Without its spares each tile holds 24,455 routed cells, 96 fewer than
release 1.2's, which carried the ECO's 333 cells on release 1.1's layout.

7 Pictures
==========

.. image:: ../doc/images/snn_tile_spares.png
   :width: 400

The routed tile of T19 with its spare cells in red: four sites beside the
access unit at the spine's foot, four in the update above it, four along
the lanes, two in band A and two in band B between the macros' pin faces,
one each at the queue, the fetch, the step control and in band T.

.. image:: ../doc/images/snn_cluster_spares.png
   :width: 480

The routed cluster of C23 with the top's spare cells in red, in the top's
region beside the access unit, the broadcast and the spike merge.
