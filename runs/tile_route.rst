.. ===========================================================================
.. tile_route.rst : tile clock tree, routing and hold
.. ===========================================================================

==========================================
Tile clock tree and routing (T10 to T13)
==========================================

1 Clock tree
============

From run T10 the tile is placed with the layout flow constraints, in which
``scan_en`` and ``test_mode`` are free, so that placement and repair also
see the shift paths and ``scan_en`` gets a buffer tree. Both clocks get
trees of at most eight sinks a leaf, with buffers at most 160 um apart and
skew bounded at 0.15 ns. The clock gates of the RTL stay, and the branches
behind them are balanced against the free ones. The SRAM clock pins hang
on leaves of the register tree. Once the tree is built, the constraints
are read again, so that the port budgets count from the mean clock
arrival, and timing is repaired at both corners.

The clock report (``make tile-clocks``) reads the routed tile of T13 with
its extracted wires:

.. code-block:: text

   clock      corner registers      min     mean      max     skew
   clk        slow        3520    1.825    1.887    1.967    0.142
   clk        fast        3520    0.771    0.802    0.832    0.061
   ring_clk   slow         181    0.754    0.763    0.789    0.035
   ring_clk   fast         181    0.330    0.333    0.337    0.007

The SRAM clock pins arrive 1.78 to 1.89 ns after the clock port at the
slow corner, up to 0.11 ns ahead of the registers' mean.

2 Hold at the SRAM inputs
=========================

Run T10 repaired hold with 0.1 ns in hand. The flow's own extraction then
read +0.022 ns at the fast corner, and the sign-off slack check, with
minimum RC at that corner, missed by 2 ps at one PT data input. The path
runs from the ring node's write data register across the spine to the PT
macro at the bottom of the column, whose hold time at the fast corner is
0.34 ns:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.002323 ns (at least 0),
     u_ring.cmd_wdata[38]$_DFF_P_/Q to u_pt.u_macro/A_DIN[38]
   0.3418    1.2205   library hold time
                     -0.0023   slack (VIOLATED)

The worst hold endpoint lost about 0.08 ns from the global route estimate
to the extracted wires and 0.02 ns more to the sign-off corner. The margin
was raised to 0.15 ns (T11), which cost 35 more hold buffers, and the
check passed with +0.016 ns.

3 Scan chains
=============

The chains are stitched by location after global placement from run T12:
two clk chains of 1,760 flops and one ring_clk chain of 181. Their shift
paths join the hold repair, which placed 568 hold buffers at the tree and
global route in T12, against 343 in T11. Hold at sign-off rose to
+0.029 ns and setup to +0.463 ns.

4 Global route capacity
=======================

With Metal2 derated to 0.65, Metal3 to 0.5 and the layers above to 0.15,
the global route of T10 to T12 ended with one gcell edge over its derated
capacity, beside NS in the spine:

.. code-block:: text

   violation type: Vertical congestion
   comment: capacity:11 usage:12 congestion:1
   bbox = (712.8000, 194.4000) - (720.0000, 201.6000) on Layer -

The detailed router cleared it each time, but the global route is held to
no overflow. Metal2 is derated to 0.60 from run T13, and the global route
then ends with no overflow after every repair. The router finishes every
run with no violation.

5 Before and after
==================

Table 1 gives the runs. Setup and hold come from the sign-off slack check,
worst over both modes and corners; the flow's own figures at its final
extraction follow in brackets.

===============================  ===========  ===========  ===========  ===========
Figure                           T10          T11          T12          T13
===============================  ===========  ===========  ===========  ===========
hold margin in repair (ns)       0.10         0.15         0.15         0.15
scan chains stitched             no           no           yes          yes
Metal2 derating, global route    0.65         0.65         0.65         0.60
setup worst (ns)                 +0.417       +0.416       +0.463       +0.528
hold worst (ns)                  -0.002       +0.016       +0.029       +0.049
hold worst, flow, fast (ns)      (+0.022)     (+0.039)     (+0.054)     (+0.073)
global route overflow            1            1            1            0
router violations                0            0            0            0
cell area (um2)                  425,265      425,832      428,616      428,574
===============================  ===========  ===========  ===========  ===========

6 Not checked
=============

The flow extracts the wires once, at nominal RC, for both corners; only
the sign-off check reads minimum and maximum RC. The kit's DRC and LVS,
the antenna check and the rest of sign-off are left to its whole run.
