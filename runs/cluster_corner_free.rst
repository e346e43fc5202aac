.. ===========================================================================
.. cluster_corner_free.rst : notch corner cleared at placement
.. ===========================================================================

=========================================
Notch corner cleared (runs C5 to C10)
=========================================

1 Cause
=======

Run C4 still overflowed by 125 at the notch's inner corner. A count of the
global route's guides across the line x = 1,785.12 um inside the strip
found 145 nets, against about 130 that must pass: the links of tile 2
(58), the spike ports (26), the scan ports of tiles 0, 1 and 3 and of the
top's own chains with ``scan_en`` and ``test_mode`` (24), the ring hops
into and out of tile 2 (18) and tile 2's clocks and resets (4). The other
15 were the top's own nets. The placer had spread about 300 cells along
the strip past the corner, most of them tile 2's broadcast registers, part
of the skid buffer and their repair chains, pulled toward tile 2's pins:

.. code-block:: text

   _00766_        4 2 _09564_/Y {u_skid.second_data\[29\]$_DFFE_PP_/D}
   net3297        4 4 rebuffer3297/X rebuffer3298/A {u_broadcast.tev_data\[60\]$_DFFE_PP_/SCE} ...
   net3332        4 2 rebuffer3332/X rebuffer3334/A

Each such net crosses the corner in addition to the link it feeds. The
congestion report also showed the strip's gcells 4 tracks short of their
neighbours wherever a TopMetal1 strap stood, because the grid drops a via
stack to every Metal1 rail it crosses.

2 Fix
=====

The strip is kept free from 60 um left of the corner to the channel above
tile 2 by a hard blockage (C5), and the rows in that stretch are cut, so
that no rail and no via stack takes the tracks of the wires that pass
(C6). The stretch holds no cell, and the top's logic region fills to about
a third, so Metal3 and Metal5 lose no capacity to derating in the cluster
(C7). After C7 the only overflow was vertical, at the top of the channel
between tiles 1 and 2, where the scan chains and the ring turn down from
the strip and where tile 2's broadcast registers had moved. The top 120 um
of that channel is kept free the same way (C9). The crossing count is then
137, at its floor, and the trial route ends with no overflow. The router
still rates the corner's gcells at about 130% of what it fills with ease,
and expects the design to route:

.. code-block:: text

   Total           986680        108101           10.96%             0 /  0 /  0

3 Tried and dropped
===================

Inclusive regions for the top's logic and for tile 2's link stage (C8)
kept the logic in place, but the placer then treats each region as a
fence for every other cell. Its repair buffers, 6,400 um2 of them, were
pushed into the channels and the strip, the logic spread evenly over the
whole region, the wire length of the top's own nets doubled and the trial
route overflowed by 25,406. Moving the spike ports 35 um further from the
corner (C10) only moved the tightest area onto their pins, at 134% with
130 tracks above 115%, against 64 in C9.

4 Before and after
==================

Table 1 gives the runs, all placed around the tile of run T9 at the slow
corner with ideal clocks.

================================  ========  ========  ========  ========  ========  ========  ========
Figure                            C4        C5        C6        C7        C8        C9        C10
================================  ========  ========  ========  ========  ========  ========  ========
strip past the corner free        no        yes       yes       yes       yes       yes       yes
rows cut there                    no        no        yes       yes       yes       yes       yes
Metal3 and Metal5 derating        0.10      0.10      0.10      0         0         0         0
regions for the top's logic       no        no        no        no        yes       no        no
channel top kept free             no        no        no        no        no        yes       yes
nets across the corner            145       133       --        133       182       137       --
overflow, trial route             125       34        33        14        25,406    0         0
setup worst (ns)                  +3.037    +2.921    +2.906    +2.904    +1.912    +2.999    +2.980
================================  ========  ========  ========  ========  ========  ========  ========

5 Open
======

The corner stays the tightest place of the cluster at about 130% of what
the detailed router fills with ease. Its net count is fixed by the RTL and
the port positions of the plan. The routed runs that follow (C11 onward)
open Metal1 in the free stretch as a third horizontal layer.
