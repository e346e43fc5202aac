.. ===========================================================================
.. tile_signoff.rst : sign-off of the routed tile and the ECO stage
.. ===========================================================================

=====================================
Tile sign-off (T13) and the ECO stage
=====================================

1 Whole run
===========

The whole sign-off run of ``signoff/snn_tile.toml`` read the routed tile of
run T13. It took 40 minutes, 2,387 s of them in the kit's DRC with its
extra rules. Every layout, extraction, timing and netlist check found
nothing wrong. Each of these failed only on its own open row, which had to
be removed once nothing failed under it:

.. code-block:: text

   FAIL  slack        39 of 40 items passed, 123 s
           fail pending/*: nothing fails under the pending row snn_*:slack: remove the row
   FAIL  drc          3 of 4 items passed, 2387 s
           fail pending/*: nothing fails under the pending row snn_*:drc: remove the row
   figures: ... setup_slack_ns=0.52844 hold_slack_ns=0.048846

Table 1 gives the run's main figures.

==================================  ==========
Figure                              T13
==================================  ==========
setup worst, both modes (ns)        +0.528
hold worst, both modes (ns)         +0.049
DRC markers, main and extra rules   0
router violations                   0
nets breaking an antenna rule       0
clock skew, clk (ns)                0.142
clock latency, clk, mean (ns)       1.878
clock slew, worst (ps)              54
port skew (ns)                      0.056
utilization, cells and macros       77.1%
cell area (um2)                     428,574
signal wire (mm)                    1,277
==================================  ==========

The run failed on what the layout does not decide. The testbench did not
build, so bench, coverage and mutants stopped, the goal of 1.2 synaptic
events a cycle was not measured, and gate simulation, power and drop stayed
open on their rows. The record check failed because the tile had no row in
``runs/signoff.csv`` yet.

The second whole run, with ``--record`` once the testbench built, read the
same layout figures. It took 31 minutes, 1,870 s of them in DRC. Power and
drop now pass, and only the testbench's ring-reset run and the checks that
it blocks stay open:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 694 s
   PASS  lvs          13 of 13 items passed, 827 s
   PASS  drc          3 of 3 items passed, 1870 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_syn_per_cycle_per_tile=1.2 ... power_mw=9.8599 period_ns=8.5
     setup_slack_ns=0.52844 hold_slack_ns=0.048846

The workload gives 9.86 mW in the tile and a static drop of 0.03% (0.36 mV),
against the tile's share of 1.5%.

The third whole run, with ``--record``, read the same layout at commit
``2c8d232``, where the top's ring node takes the cluster's ring input
through two stages and the run ``resets`` passes. The tile's netlist came
out of synthesis unchanged, so no layout step ran again. The run took 30
minutes, 1,777 s of them in DRC, and signed the tile off:

.. code-block:: text

   PASS  gatesim      18 of 18 items passed, 534 s
   PASS  mutants      2 of 2 items passed, 580 s
   PASS  lvs          13 of 13 items passed, 848 s
   PASS  drc          3 of 3 items passed, 1777 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_syn_per_cycle_per_tile=1.2 bench_cycles=42261 ... power_mw=9.8587
     setup_slack_ns=0.52844 hold_slack_ns=0.048846
   SIGNOFF PASS snn_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check drew six survivors within its bars (three of 30 over all
modules, three of 20 in control logic). The bench's workload figure then
read 202,850 synapses in 42,261 cycles, which is 1.19998 and prints as
1.200. The goal check reads the printed figure.

The fourth whole run, at commit ``202d64b``, read the same layout with the
testbench that gained the three protocol runs, the ring-reset checks, the
tighter workload bound and the checks for the mutant survivors. It signed
the tile off again, in 45 minutes on a busier machine:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 452 s
           note: survivor 9 (all): rtl/snn_tile.sv:493: syn_read_d stuck at 1
   PASS  drc          3 of 3 items passed, 2289 s
   figures: bench_syn_per_cycle_per_tile=1.2009 bench_cycles=42229 ... power_mw=9.843
     setup_slack_ns=0.52844 hold_slack_ns=0.048846
   SIGNOFF PASS snn_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The one survivor changes nothing at the ports (testbench description,
section 5). The run's folder was copied to ``build/signoff/snn_tile``,
where the cluster's run reads it.

2 ECO stage
===========

``make tile-eco`` repairs timing on the routed database from the flow's
own extraction, takes the wires off every net whose pins, cells or places
changed, routes those nets again and refills the rows, then writes the
report, netlist, parasitics and GDS as the flow variant ``eco``. The tile
of T13 needs no ECO, so the stage is not part of the tile's hand-off.

It was tried on a tile built with a hold margin of -0.1 ns, which left
hold misses by design. The sign-off slack check read on that layout:

.. code-block:: text

   fail hold/func/slow_1p08V_125C: -0.068638 ns (at least 0),
     u_ring.cmd_wdata[50]$_DFF_P_/Q to u_syn.u_macro/A_DIN[50]; 6 of 7624 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.025905 ns (at least 0),
     scan_in[1] to u_queue.store[96]$_DFFE_PP_/SCD; 17 of 7624 endpoints miss

The ECO found 86 endpoints under its margin of 0.05 ns, added 261 hold
buffers, resized 166 cells and routed 623 nets again in 30 seconds. The
router ended with no violation after it had bridged 25 antenna nets. The
slack, electrical, placement and antenna checks then passed:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 104 s
   figures: ... setup_slack_ns=0.50655 hold_slack_ns=0.057175

3 Not checked
=============

The ECO's own layout was not run through DRC, LVS or the routing check.
