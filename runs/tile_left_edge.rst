.. ===========================================================================
.. tile_left_edge.rst : macro column flush with the left edge
.. ===========================================================================

=======================================
Macro column at the left edge (T1, T2)
=======================================

1 Cause
=======

In run T1 the core kept 3.84 um from the die on every side, and the macro
column stood at the core's left edge, 3.9 um in from the die. The trial
global route sent nets between the bands through that gap, which has room
for about seven vertical tracks, rather than round the column through the
spine. The congestion report showed the same twelve nets, among them
``syn_rdata_q[7]``, in every gcell of the gap from the bottom of the tile to
its top:

.. code-block:: text

   violation type: Vertical congestion
           comment: capacity:7 usage:12 congestion:5
           bbox = (0.0000, 900.0000) - (7.2000, 907.2000) on Layer -

The router's own summary named the gcell at (0.0, 705.6) to (28.8, 734.4)
um as the tightest, at 114% of what detailed routing can fill.

2 Fix
=====

The core now meets the die's left edge, and the macros stand on it, so no
route can pass beside the column. The other three sides keep their margin.
The same netlist was placed again in run T2, which also shared the spare
height equally among the three bands instead of giving it all to band T.

3 Before and after
==================

Table 1 compares the two runs.

=======================  ========  ========
Figure                   T1        T2
=======================  ========  ========
overflow, trial route    545       5
setup worst (ns)         +0.102    -0.066
utilization              54.9%     54.8%
=======================  ========  ========

The worst setup path of T2 ran from the SYN read data to
``syn_rdata_q[12]``, whose register had been drawn 0.24 pF of wire away
from the macro's pin. That path led to the band work of ``tile_bands.rst``.
