.. ===========================================================================
.. cluster_route.rst : cluster clock tree, routing and flat timing
.. ===========================================================================

=====================================================
Cluster clock tree and routing (runs C11 to C19)
=====================================================

1 Clock tree
============

The routed tile's timing views give its clock pins an insertion delay of
about 2.0 ns (clk) and 0.73 ns (ring_clk) at the slow corner, and 0.8 and
0.33 ns at the fast one. The tree builder takes the tile clock pins as
sinks with that delay, so the tiles are fed early and the top's registers
late, until both levels' registers see the same edge. Each tree has at
most eight sinks a leaf and 0.15 ns of skew allowed. Table 1 gives the
trees as built, at the slow corner with placement estimates of the wires.

=========  ======  ========  ==============  =================
Clock      Sinks   Buffers   Latency (ns)    Register spread
=========  ======  ========  ==============  =================
clk        2,421   456       0.36 to 2.17    0.31 ns
ring_clk   121     32        0.75 to 1.48    0.16 ns
=========  ======  ========  ==============  =================

The span of latency runs from the tile pins, fed first, to the top's
registers, and matches the tile's own delay. Without the balance every top-to-tile path would
have missed hold by up to 2 ns at the tile's input registers. The
constraints are read again once the tree is built, so that the port
budgets count from the registers' mean arrival, and setup and hold are
repaired at both corners with 0.1 ns of hold margin. ``scan_en`` is free
in the layout flow's constraints and gets a buffer tree of fanout 8.

2 Diodes and antennas
=====================

The routed tile's abstract states gate and diffusion areas for every pin
but its scan inputs. A diode stands beside every tile input pin (200),
and beside every top gate driven by a tile output without a diffusion
area, of which there are none. The first try (C11) put one beside every
top gate driven by a tile, 682 in all, which only crowded the junction.
The router's antenna repair then clears the rest:

.. code-block:: text

   [INFO GRT-0012] Found 42 antenna violations.
   [INFO GRT-0012] Found 36 antenna violations.
   [INFO GRT-0012] Found 0 antenna violations.

3 Global route
==============

With the real global route after the tree, the corner and the junction
of the channels both ran over again, by a few tracks each. Three changes
brought the overflow to zero:

* The channel between tiles 0 and 1 is kept free of the top's logic from
  200 um below the tiles' lowest pin up to the strip (C15), because the
  ring node had settled among the ring and scan pins of tiles 0 and 1.
  A hard blockage with its rows cut stopped the grid, which then could not
  reach the rows at the channel's foot (C13, PDN-0179). A hard blockage
  with the rows kept pushed repair buffers below it, so that scan wires ran
  down the channel and back (C15). The blockage is soft from C18, so that
  the placer keeps the logic out and repair buffers still stand on the
  wires they serve.
* Metal1 is opened in the row-free strip past the notch corner, as a third
  horizontal layer beside Metal3 and Metal5, and taken away wherever rows
  stand (C16). The corner then stops being the tightest area of the die.
  The junction of the channels takes its place, at 105% of what the router
  fills with ease in C16 and 89% in C19, against 126% at the corner before.
* Metal2 is derated to 0.15 in place of 0.30 (C17), because the channels
  and the top's region are sparsely filled.

.. code-block:: text

   Metal1           12863          3568           27.74%             0 /  0 /  0
   Total           993522        118753           11.95%             0 /  0 /  0

4 Detailed route
================

The router finishes with 102 markers and reports that no wire mends them
(its own lines are in ``tools/logs/cluster_layout.txt``). Each is a port on the notch's edges, the event ports on the vertical edge
and the spike ports on the horizontal one, whose shape touches the notch,
which the router counts as an obstruction:

.. code-block:: text

   violation type: Short
     srcs: net:clk obstruction:
     bbox = (1785.1190, 1206.5600) - (1785.1210, 1206.7600) on Layer Metal3

The ports must reach the outline for the router next door. The sign-off
routing check, which runs its own checker on the DEF, passes with no
violation, so the markers are left as they are.

5 Flat timing
=============

``make cluster-flat-timing`` links the routed netlists of both levels,
reads each tile's parasitics by its instance path and times the design in
functional mode. Table 2 gives its result on the sign-off extraction of
both levels (maximum RC at slow, minimum at fast), and in brackets on the
flow's own nominal extraction. The worst paths in all lie inside the
tiles; across the boundary the worst hold path runs from tile 2's spike
output register to the top's link stage.

=========  ========  ================  ================
Corner     Check     All (ns)          Boundary (ns)
=========  ========  ================  ================
slow       setup     +0.529 (+0.557)   +2.257 (+2.398)
slow       hold      +0.253 (+0.184)   +0.802 (+0.773)
fast       setup     +3.605 (+3.601)   +3.849 (+3.825)
fast       hold      +0.049 (+0.073)   +0.243 (+0.269)
=========  ========  ================  ================

Over both levels the clk registers and SRAM clock pins arrive 1.90 to
2.30 ns after the port at the slow corner, and the ring_clk registers 1.18
to 1.35 ns. ``make cluster-flat-timing-broken`` leaves tile 2's parasitics
out, and the run stops as it must:

.. code-block:: text

   [ERROR FLW-0176] flat_timing: no parasitics for u_tile2 at slow
   cluster-flat-timing-broken: stopped on the missing tile 2 parasitics as it must

6 Before and after
==================

Table 3 gives the runs. C11 to C18 used the routed views of tile run T11
and were judged at the global route, with the flow's estimates. C19 uses
the tile of T13 with its chains stitched, and its figures come from the
sign-off slack check, worst over both modes and corners.

=============================  ========  ========  ========  ========  ========  ========  ========  ========
Figure                         C11       C12       C14       C15       C16       C17       C18       C19
=============================  ========  ========  ========  ========  ========  ========  ========  ========
diodes beside the tiles        682       200       200       200       200       200       200       200
channel 0-1 kept free          no        no        top       pins      pins      pins      soft      soft
Metal1 in the strip            no        no        no        no        yes       yes       yes       yes
Metal2 derating                0.30      0.30      0.30      0.30      0.30      0.15      0.15      0.15
global route overflow          38        31        1         2         12        2         0         0
setup worst (ns)               +2.566    +2.745    +2.916    +1.782    +1.862    +1.856    +2.034    +2.035
hold worst (ns)                +0.100    +0.102    +0.100    +0.101    +0.101    +0.100    +0.100    +0.099
=============================  ========  ========  ========  ========  ========  ========  ========  ========

7 Not checked
=============

The kit's DRC and LVS, power and IR drop are left to the whole sign-off
run. The router's 102 notch markers were not checked with the kit's deck
before that run.
