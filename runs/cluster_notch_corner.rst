.. ===========================================================================
.. cluster_notch_corner.rst : route capacity at the notch corner
.. ===========================================================================

=====================================
Notch corner (runs C1 to C4)
=====================================

1 Cause
=======

Every wire between the top's logic region and tile 2, the spike ports, the
scan ports and the ring between tiles 1, 2 and 3 passes the notch's inner
corner inside the 30 um strip above the bottom row. About 130 nets cross
there, against some 140 horizontal tracks on Metal3 and Metal5. In run C1
the cluster used the tile's route capacity settings (Metal3 derated by
half), and the placer filled the strip at the corner with top logic. The
trial route overflowed by 2,240, nearly all on Metal3, and its tightest
area, beside the corner, held 130% of what detailed routing can fill:

.. code-block:: text

   Metal3          150780         29749           19.73%   9 /  0 / 1904

2 Fix
=====

The cluster has its own route capacity settings, which keep more of each
layer than the tile's, because the channels hold few cells (C2). A hard
placement blockage keeps cells out of the strip for 60 um on each side of
the notch corner, so that its tracks serve the wires that pass (C3).

3 Before and after
==================

Table 1 gives the runs. C1 to C3 placed the top around tiles of run T1;
C4 is the 96-neuron cluster around the tile of run T9.

=============================  ========  ========  ========  ========
Figure                         C1        C2        C3        C4
=============================  ========  ========  ========  ========
Metal3 derating                0.50      0.20      0.10      0.10
strip at the corner kept free  no        no        yes       yes
overflow, trial route          2,240     276       49        125
setup worst (ns)               +2.093    --        +1.987    +3.037
=============================  ========  ========  ========  ========

4 Open
======

The corner remains the tightest place of the cluster: C4 still reads 138%
of what detailed routing can fill in one gcell there, with 0.4% of the die
above capacity. The count of nets that must pass is fixed by the port and
tile positions of the plan. Detailed routing has not been run, so whether
it clears the corner is not known.
