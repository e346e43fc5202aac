.. ===========================================================================
.. port_cycles.rst : workload cycles on both kits' netlists
.. ===========================================================================

=========================================
Port cycle check on both kits' netlists
=========================================

1 Check
=======

The port cycle check (``make port-cycles``, ``scripts/port_cycles.sh``)
runs the workload run at seed 1 on the routed IHP tile and cluster
netlists together and on the sky130 reference netlist, side by side in the
four-state simulator with the kit cell and SRAM models in zero delay. It
passes only if both runs end with ``BENCH PASS`` and print the same
``FIGURE cycles``. Where a level has no routed netlist, the check takes
the synthesized one and prints which.

2 Period
========

The first trial ran IHP at its own 8.5 ns and sky130 at its own 12.5 ns
and failed on the counts alone. Both runs passed the testbench.

.. code-block:: text

   PORT-CYCLES ihp       8.5 ns  cycles 42243   syn/cycle/tile 1.200    12 s  BENCH PASS
   PORT-CYCLES sky130   12.5 ns  cycles 42046   syn/cycle/tile 1.206    14 s  BENCH PASS
   PORT-CYCLES FAIL: 42243 cycles on IHP against 42046 on sky130

The RTL gives the same two counts with either kit's wrappers, each at the
matching period, so the difference is not a port fault. The testbench
takes the end of the workload from a ring read, and ``ring_clk`` stays at
40 ns whatever the core period, so the count moves by up to one polling
interval with the period. The check was therefore changed to run both
kits at one period, and the make target runs it at 8.5 ns and at
12.5 ns. Table 1 gives the counts before and after.

=====================  ===========  ==========  =============  ========
Run                    IHP period   IHP cycles  sky130 cycles  Verdict
=====================  ===========  ==========  =============  ========
each kit's own period  8.5 ns           42,243         42,046  fail
both at 8.5 ns         8.5 ns           42,243         42,243  pass
both at 12.5 ns        12.5 ns          42,046         42,046  pass
=====================  ===========  ==========  =============  ========

.. code-block:: text

   PORT-CYCLES ihp       8.5 ns  cycles 42243   syn/cycle/tile 1.200    17 s  BENCH PASS
   PORT-CYCLES sky130    8.5 ns  cycles 42243   syn/cycle/tile 1.200    17 s  BENCH PASS
   PORT-CYCLES PASS: 42243 cycles on both kits
   PORT-CYCLES ihp      12.5 ns  cycles 42046   syn/cycle/tile 1.206    14 s  BENCH PASS
   PORT-CYCLES sky130   12.5 ns  cycles 42046   syn/cycle/tile 1.206    15 s  BENCH PASS
   PORT-CYCLES PASS: 42046 cycles on both kits

The synthesized IHP netlists give the same counts at both periods.

3 Bad input
===========

``make port-cycles-broken`` runs the check with copies of the sky130 SRAM
models whose read data arrives one 8.5 ns period later. The sky130 run
then fails in the workload, where read data still unknown at the
registering edge spreads to ``ev_ready`` or ``sp_valid``, and so does
the check.

.. code-block:: text

   PORT-CYCLES ihp       8.5 ns  cycles 42243   syn/cycle/tile 1.200    17 s  BENCH PASS
   PORT-CYCLES sky130    8.5 ns  cycles none    syn/cycle/tile none      5 s  BENCH FAIL workload seed 1: ev_ready or sp_valid unknown after reset (at 621116.2 ns, cycle 18504)
   BENCH FAIL workload seed 1: ev_ready or sp_valid unknown after reset (at 621116.2 ns, cycle 18504)
   PORT-CYCLES FAIL: a run did not pass, logs in build/port/late_sram_run
   port-cycles-broken: the sky130 run failed as it must

4 Run time
==========

Table 2 gives the wall time of each run, with two simulator threads per
kit and both kits side by side.

===================================  ==============
Run                                  Wall time
===================================  ==============
workload on the RTL, four threads    4 s
IHP routed tile and cluster          12 to 17 s
IHP synthesized tile and cluster     11 to 15 s
sky130 reference                     13 to 20 s
``make port-cycles``, both periods   32 to 35 s
===================================  ==============

5 After the ring-node change
============================

The top's ring node took two input stages at commit ``2c8d232``, and the
testbench's workload then took its end from the FETCH that returned each
tile's total. The check ran again on the routed netlists of runs T13 and
C20 and on the sky130 reference synthesized from the same RTL, with the
testbench of commit ``1a78b6f``. It now takes the testbench's file list
from the design description, because the testbench gained a package.

.. code-block:: text

   PORT-CYCLES ihp       8.5 ns  cycles 42229   syn/cycle/tile 1.20089   29 s  BENCH PASS
   PORT-CYCLES sky130    8.5 ns  cycles 42229   syn/cycle/tile 1.20089   30 s  BENCH PASS
   PORT-CYCLES PASS: 42229 cycles on both kits
   PORT-CYCLES ihp      12.5 ns  cycles 42095   syn/cycle/tile 1.20471   25 s  BENCH PASS
   PORT-CYCLES sky130   12.5 ns  cycles 42095   syn/cycle/tile 1.20471   19 s  BENCH PASS
   PORT-CYCLES PASS: 42095 cycles on both kits

The bad input of section 3 still fails the sky130 run at cycle 18,507.

6 Final RTL
===========

Three changes to the RTL followed the freeze (specification, section
1.2). The ring header took a five-bit hop count, and commit ``4d5100d``
gave each tile an event queue of thirteen entries and let an update read
wait fifteen cycles before it is forced. The testbench of commit ``fb7d382``
draws each tile's rows over all 512 synapse words. The check ran again at
commit ``5b7ad4e``, whose RTL and testbench are those of ``fb7d382``, on
the routed netlists of runs T14 and C21. ``make synth-sky130`` first
synthesized the sky130 reference again, because its stamp no longer
matched the RTL. ``make -n port-cycles`` named no layout target, so the
routed netlists were taken as they stood.

.. code-block:: text

   PORT-CYCLES ihp       8.5 ns  cycles 40657   syn/cycle/tile 1.26327   25 s  BENCH PASS
   PORT-CYCLES sky130    8.5 ns  cycles 40657   syn/cycle/tile 1.26327   21 s  BENCH PASS
   PORT-CYCLES PASS: 40657 cycles on both kits
   PORT-CYCLES ihp      12.5 ns  cycles 40476   syn/cycle/tile 1.26892   19 s  BENCH PASS
   PORT-CYCLES sky130   12.5 ns  cycles 40476   syn/cycle/tile 1.26892   22 s  BENCH PASS
   PORT-CYCLES PASS: 40476 cycles on both kits

Both kits agree at both periods, and the figure at 8.5 ns equals the one
that the testbench gives on the RTL at seed 1 in the log of
``make workload-seeds``. Table 3 compares the runs before and after the
change.

=================  ========  =========  ==============  ===============  =================
RTL                Layouts   Testbench  Cycles, 8.5 ns  Cycles, 12.5 ns  Figure at 8.5 ns
=================  ========  =========  ==============  ===============  =================
frozen, 2c8d232    T13, C20  1a78b6f            42,229           42,095            1.20089
final, 4d5100d     T14, C21  fb7d382            40,657           40,476            1.26327
=================  ========  =========  ==============  ===============  =================

``make port-cycles`` took 48 s of wall time for both periods, with two
simulator threads per kit and both kits side by side. The synthesized IHP
netlists of the same RTL, run through ``scripts/port_cycles.sh`` in place
of the routed ones, give the same counts at both periods in 12 to 16 s a
run. The bad input of section 3 still fails the
sky130 run, now at cycle 11,190:

.. code-block:: text

   PORT-CYCLES ihp       8.5 ns  cycles 40657   syn/cycle/tile 1.26327   18 s  BENCH PASS
   PORT-CYCLES sky130    8.5 ns  cycles none    syn/cycle/tile none      5 s  BENCH FAIL workload seed 1: ev_ready or sp_valid unknown after reset (at 1481422.5 ns, cycle 11190)
   port-cycles-broken: the sky130 run failed as it must

7 Not checked
=============

Only the workload run at seed 1 was run on the port netlists. The other
eleven runs of the testbench were not. The runs are in zero delay, so the
sky130 reference's timing at 12.5 ns rests on synthesis alone, whose
report gives a worst slack of -4.05 ns with ideal clocks and wires
estimated by fan-out (+0.01 ns by its estimate of the layout, against
-3.30 ns and +0.01 ns on the frozen RTL). The half-cycle read of the
sky130 SRAMs is exercised only as the kit's functional model gives it.
Sign-off's gate simulation runs every run on the IHP netlists in
Verilator. It passed at the freeze, and its result on runs T14 and C21 is
not part of this record.
