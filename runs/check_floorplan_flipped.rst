.. ===========================================================================
.. check_floorplan_flipped.rst : the floorplan check on a flipped macro
.. ===========================================================================

==========================================
Floorplan check on a bad input (run T9)
==========================================

1 Check
=======

``scripts/check_floorplan.tcl`` holds a placed DEF and the flow's settings
to the floorplan and scan targets: routing layers against the level's
limits, pin layers, placement, scan flops, keep-outs, utilization, macro
count, macro orientation and order, channel widths and pin sides.
``make check-floorplan`` runs it on both levels and fails with it.

2 Bad input
===========

The placed tile DEF of run T9 was copied with RB0 turned from R0 to MX, so
that its pins face away from band A:

.. code-block:: text

   sed -E '/u_rb0\.u_macro RM_IHPSG13/ s/\) N ;/) FS ;/' 3_place.def > tile_rb0_flipped.def

The check then exits with 1 and reads, among passes for everything else:

.. code-block:: text

   FAIL macro_orientation      u_rb0.u_macro is MX, R0 expected
   check_floorplan snn_tile: 1 failed

On the unchanged DEF every item passes and the check exits with 0. A
script error inside the check also ends in a failure, so a check that
cannot run never passes.

3 Not checked
=============

The scan chains are not stitched yet, so the check only requires that
every flop is a scan flop and notes that each scan input still loops from
its own Q. Chain order and length are not checked.
