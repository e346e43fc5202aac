.. ===========================================================================
.. tile_size.rst : tile outline from the first synthesis
.. ===========================================================================

==============================
Tile outline (runs T6, T9)
==============================

1 Sizing
========

The tile's core is sized for a starting utilization of 52%, counted as
standard-cell area over the core less the macros, from the first synthesis
at ``N_NEURONS = 96`` (Silvereye-SNN specification, section 1.1). The cells
are counted after the floorplan has swapped every flop for its scan flop,
because those are the cells that are placed. Table 1 gives the figures.

===========================================  ============
Item                                         Value
===========================================  ============
synthesized cells, macros included           20,396
flops, all swapped for scan flops            3,701
standard-cell area as synthesized            331,854 um2
standard-cell area with scan flops           385,647 um2
macro area, five SRAMs                       618,519 um2
core for 52%                                 1,360,150 um2
core as built, 1,166.40 x 1,164.24 um        1,357,970 um2
starting utilization as built                52.2%
die, core flush left, 3.8 um on three sides  1,170.24 x 1,171.80 um
===========================================  ============

The plan's tile of about 1,130 um rested on 16,000 cells a tile. The first
synthesis gave 20,396, so the tile is 36 um wider and 42 um taller than
planned. The core stays square, because the cluster's outline must stay
near 3:2. The plan's allowance of 60 um of extra height for the bands was
not needed: the column of five macros and three bands fits with 251 um
between the macros for the bands.

2 Results
=========

Run T9 placed the tile at 55.6% utilization after placement repair, under
the placement density of 62%, with every path met at the slow corner. The
placement report reads:

.. code-block:: text

   setup_worst   0.128
   setup_tns     0.000
   cells         23951
   cell_area     411368
   utilization   0.556

Table 2 gives the worst read path of each SRAM, from the same report.

=======  =================================  ==========
Macro    Endpoint                           Slack (ns)
=======  =================================  ==========
SYN      syn_rdata_q[5]                     +0.13
RB0      u_lane0.rb_data_q[14]              +0.25
RB1      u_lane1.rb_data_q[12]              +0.24
NS       ns_rdata_q[3]                      +1.26
PT       pt_rdata_q[1]                      +1.24
=======  =================================  ==========

3 Not checked
=============

The figures rest on placement estimates with ideal clocks. Hold is not
repaired before the clock tree. The SRAM Liberty views are the kit's own,
at the slow corner.
