.. ===========================================================================
.. cluster_signoff.rst : sign-off of the routed cluster
.. ===========================================================================

================================================
Sign-off of the routed cluster (runs C19, C20)
================================================

1 Runs
======

The routed cluster of run C19 was first checked with
``signoff run signoff/snn_cluster.toml --only slack,electrical``, then with
the other layout and timing checks in groups, and then in one whole run
with ``--record``, after the tile's own whole run had ended. The tile's
run read FAIL, because its rows in the open-item list still stood for
checks that it passed and because the testbench did not build then. The
cluster's layout, extraction and timing checks all pass. Its verdict is
held back by the testbench, by the tile's verdict, by the proof that the
tile's GDS is clean, which the tile's own run must give, and by DRC
markers on the kit's SRAM cells inside the tiles.

2 Timing
========

Table 1 gives the slack check's figures for functional mode. Shift mode
reads +7.526 ns of setup at the slow corner and the same hold as
functional mode. TNS is zero at every corner in both modes.

==================  ===========  ===========
Corner              Setup (ns)   Hold (ns)
==================  ===========  ===========
slow_1p08V_125C     +2.035       +0.331
typ_1p20V_25C       +3.220       +0.187
fast_1p32V_m40C     +3.653       +0.099
==================  ===========  ===========

The clock check reads a mean latency of 2.134 ns for clk at the slow
corner, 0.098 ns of skew between the top's registers, 0.061 ns of port
skew and a clock slew of 51 ps at the typical corner. The slack check
times the tiles by their views only. Flat timing across both levels is
met at both corners (``cluster_route.rst``, section 5).

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 288 s
   PASS  slack        45 of 45 items passed, 299 s
           note: timed by the project's Liberty views as given, not flat: snn_tile
   PASS  clocks       16 of 16 items passed, 429 s

3 Layout
========

Placement, macros, grid, routing and antenna pass. The routing check finds
no violation, the 102 notch markers of the router included, and reads
834 mm of signal wire, 26 mm of it on Metal1 in the strip. Utilization,
with cells and tiles over the core, is 67.8%. The standard cells take
253,218 um2.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 575 s
   ERROR lvs          10 of 11 items passed, 1128 s
           error inside/snn_tile: nothing shows that this macro is clean: give its
           SPICE as netlist, or give its gds and sign that off first

LVS compares every pin of the top, but takes the tile as clean only from a
tile run whose drc and lvs checks pass on the same GDS. The tile's run
checked both and found nothing, but its open-item rows for them made the
checks fail, so the cluster can't rely on it until the tile runs again
with those rows removed.

4 Power and drop
================

In the whole run the workload failed on the final netlist while the
registers were loaded (``ring loads keep answering BUSY or RESET``), as it
did on the synthesized netlist, so the power and IR checks had no
activity. Once the testbench's port driver was mended, a later run of the
power and IR checks alone read 3.55 mW over a workload of 1.08 ms and a
static drop of 0.70 mV (0.058%) at the supply sources of the sign-off
configuration. That figure leaves out the tiles, whose own run has no
power figure yet.

An estimate outside sign-off takes the tiles in. It reads the routed
cluster at the typical corner with the default switching activity, each
tile at 33.3 mW from the same estimate on the routed tile, and the same
sources. It gives 153 mW and these drops, against the top's share of
1.0%:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 7.10e-03 V
   Percentage drop  : 0.59 %
   Net              : VSS
   Worstcase IR drop: 6.52e-03 V
   Percentage drop  : 0.54 %

5 Open
======

Table 2 gives every item that failed or could not run, and its owner's
row in the open-item list where there is one.

==============  ==========================================================
Check           State
==============  ==========================================================
bench           merge and resets fail on the RTL
coverage        stops on the failing merge run
mutants         stops on the failing merge run
gatesim         every run fails on both netlists while the ring loads
power, ir       no activity in the whole run; 0.058% later, tiles left out
lvs             the tile's GDS is not yet shown clean by its own run
levels          the tile has no PASS or OPEN run of its own
==============  ==========================================================

The drc check ran the kit's main rules on the merged GDS in 99 minutes.
Its only markers are 7,168 of one rule, all of zero size and 1,792 in
each tile, in the rows of the SYN and PT macros:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 5939 s
           fail rule/metal1_pin_Offgrid: 7168 of '3.1 metal1_pin_Offgrid: metal1_pin
           layer is Offgrid (All features are on a drawing grid of 5 nm)' at
           (589.82, 2284.46) in snn_cluster ...
           note: the kit's extra rules were not run: decks.extra_rules is false

The kit's own GDS of the 1P SRAM cells holds zero-area Metal1 pin shapes
off the 5 nm grid (795 in the 512x64 cell, 513 in the 256x48 one). At the
tile these cells are the kit's black boxes, and the tile's run passes.
Nested in the tile's GDS at the cluster they are checked flat. The row is
marked as the sign-off tool's, and no check of the project's own stands
in for it yet. The whole run ended as follows, with the rows for drc and
lvs added after it:

.. code-block:: text

   SIGNOFF FAIL snn_cluster (not signed off): 21 passed; failed: bench, coverage,
   mutants, drc, lvs; open: gatesim, power, ir, levels

The tile was rebuilt from its placement after the cluster's GDS was
merged, with the same pins and views. The cluster's GDS was merged again
with the new tile GDS after the run, with the cluster's DEF unchanged.
The checks drc, lvs and levels must run again once the tile's own whole
run passes on that GDS.

6 DRC markers inside the SRAM cells
===================================

The whole run's drc check found 7,168 markers of the rule
``metal1_pin_Offgrid``, 1,792 in each tile. ``make drc-markers`` reads the
checked GDS and the report, and finds the shapes under each marker. Every
one lies on a Metal1 pin shape of the kit's SRAM cell
``RM_IHPSG13_1P_BLDRV``, none on the project's own shapes. The same check
fails when it is told to expect the standard cells instead.

.. code-block:: text

   MARKERS cell RM_IHPSG13_1P_BLDRV: 7168
   MARKERS 7168 markers of metal1_pin_Offgrid, 0 on shapes outside cells named RM_IHPSG13_*
   MARKERS PASS

Since sign-off 1.6d the cluster's DRC takes the tile as a black box that
its own passing run vouches for, so these markers no longer arise (section
7). The row and the stand-in check were then removed.

7 Whole run after the ring-node change (C20)
============================================

Commit ``2c8d232`` gave the top's ring node two input stages, so that a
ring packet from the first ``ring_clk`` cycle after ``ring_rst_n`` rises is
answered. The tile's netlist came out of synthesis unchanged. The top's
netlist grew to 11,404 cells, and ``make cluster-final`` placed, stitched,
built the tree and routed it again from the same floorplan in about three
minutes (run C20). The top's ring chain grew from 117 to 135 flops.

The tile's whole run at that commit (``runs/tile_signoff.rst``) passed, and
its folder was copied to ``build/signoff/snn_tile``, where the cluster's
levels, LVS and DRC checks look for it. The cluster's whole run with
``--record`` at commit ``e34b7f7``, whose testbench holds twelve runs, then
signed the cluster off in 15 minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 47 s
   PASS  slack        45 of 45 items passed, 50 s
   PASS  gatesim      24 of 24 items passed, 248 s
   PASS  power        4 of 4 items passed, 280 s
           note: each snn_tile counts with the 9.859 mW of its own run
   PASS  ir           2 of 2 items passed, 626 s
   PASS  mutants      2 of 2 items passed, 733 s
   PASS  lvs          10 of 10 items passed, 757 s
           note: black boxes, not checked inside: snn_tile (passed in .../tile_whole/report.json)
   PASS  drc          3 of 3 items passed, 900 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_syn_per_cycle_per_tile=1.2 bench_cycles=42261 synth_cells=11400 ...
     power_mw=43.006 period_ns=8.5 setup_slack_ns=2.1213 hold_slack_ns=0.10045
   SIGNOFF PASS snn_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record

Table 3 compares the flow's own final figures of C19 and C20.

==========================  ===========  ===========
Figure                      C19          C20
==========================  ===========  ===========
setup, slow (ns)            +2.035       +2.073
hold, fast (ns)             +0.099       +0.107
router markers at notch     102          102
top cells, routed           13,006       13,286
standard cell area (um2)    253,218      254,903
==========================  ===========  ===========

The power figure now counts each tile at its own run's 9.86 mW, so the
cluster reads 43.0 mW, and the static drop passes against the top's 1.0%.
Flat timing across both levels (``make cluster-flat-timing``) first
stopped on two top nets without parasitics: the flow's final netlist
leaves out the antenna diodes, and where a diode pin sat inside a net's
RC tree the whole net lost its annotation. The check now reads netlists
that keep the diodes, and every net is annotated:

.. code-block:: text

   corner check           all   boundary
   slow   setup         0.557      2.408
   slow   hold          0.184      0.728
   fast   setup         3.660      3.810
   fast   hold          0.073      0.290

The mutant check left four survivors within its bars (three of 30 over all
modules, one of 20 in control logic). The kit's extra DRC rules and density
were not run on the cluster.

Sign-off's antenna check does not see the diodes that the flow places at
the tiles' edges, and the kit's antenna deck passes a gate whose net
reaches a diode only through higher metal. A copy of the kit's deck that
counts a diode only where the layer being checked already joins it to the
gate was run once by hand with KLayout on
the merged cluster GDS of C20 (tiles included). It took 11 minutes and
reported no marker in any of its 31 rule categories. That copy is not
part of the project's checks and was not seen to fail on a bad input.

The cluster's whole run was repeated at commit ``202d64b``, after the
testbench gained the ring-reset checks, the tighter workload bound and the
checks for the mutant survivors, and after the tile's fourth whole run. It
signed the cluster off on the same layout:

.. code-block:: text

   PASS  power        4 of 4 items passed, 586 s
           note: each snn_tile counts with the 9.843 mW of its own run
   PASS  mutants      2 of 2 items passed, 951 s
           note: survivor 29 (all): rtl/snn_row_fetch.sv:209: u_tile0.u_fetch.skid_valid[1] stuck at 0 ...
           note: survivor 30 (all): rtl/snn_acc_lane.sv:209: u_tile1.u_lane1.upd_data_valid stuck at 1
   PASS  lvs          10 of 10 items passed, 1047 s
   PASS  drc          3 of 3 items passed, 1276 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_syn_per_cycle_per_tile=1.2009 bench_cycles=42229 ... power_mw=42.943
     setup_slack_ns=2.1213 hold_slack_ns=0.10045
   SIGNOFF PASS snn_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record

The two survivors are argued, not proved, to change no port (testbench
description, section 5).


8 Worst paths
=============

The tables below come from ``scripts/worst_paths.py build/so/cl_final``,
the cluster's whole run at commit ``202d64b`` on the layout of C20. The
script, its checks and its wire estimate are described in
``tile_signoff.rst``, section 4. Times are in ns. Cells counts the cells
after the launch point. Launch and capture are the clock latencies at the
two ends of the path, taken at the reference register of the input delay
for a port, and a dash marks a path whose maximum delay ignores clock
latency. The tiles are timed by their views, so a path into a tile ends at
its pin.

The worst setup paths at the slow corner, from +2.121 ns, are the 32-bit
counters of the top's counter block (``u_access``). Each increment runs
through a ripple chain of 31 or 32 cells, which takes 5.7 ns, while the
wires take 0.014 ns. The capture clock arrives 0.25 ns before the launch
clock. At the typical and fast corners the spike link's ``sp_ready`` input
leads, through seven cells into the merge's output registers, whose enable
it drives. Table 4 gives the three worst setup paths of functional mode at
each corner.

======  =======================================  =========================================  =====  ======  ======  =======  =====  =====  =============================================
Corner  Start                                    End                                        Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  =======================================  =========================================  =====  ======  ======  =======  =====  =====  =============================================
slow    ``u_access.holds_count[0]$_DFF_PP0_/Q``  ``u_access.holds_count[31]$_DFF_PP0_/D``   32     +2.121  2.448   2.195    5.718  0.014  ``u_access.holds_count[0]$_DFF_PP0_/Q`` 0.413
slow    ``u_access.event_step$_DFF_PP0_/Q``      ``u_access.events_count[31]$_DFF_PP0_/D``  31     +2.124  2.443   2.210    5.752  0.012  ``u_access.event_step$_DFF_PP0_/Q`` 0.390
slow    ``u_access.event_step$_DFF_PP0_/Q``      ``u_access.events_count[30]$_DFF_PP0_/D``  31     +2.163  2.443   2.210    5.723  0.012  ``u_access.event_step$_DFF_PP0_/Q`` 0.390
typ     ``sp_ready``                             ``u_merge.out_tile[0]$_DFFE_PP0P_/D``      7      +3.236  1.514   1.359    0.823  0.011  ``_10775_/Y`` 0.190
typ     ``sp_ready``                             ``u_merge.out_neuron[4]$_DFFE_PP0P_/D``    7      +3.259  1.514   1.357    0.810  0.014  ``_10775_/Y`` 0.190
typ     ``sp_ready``                             ``u_merge.out_step[12]$_DFFE_PP0P_/D``     7      +3.261  1.514   1.357    0.810  0.014  ``_10775_/Y`` 0.190
fast    ``sp_ready``                             ``u_merge.out_tile[0]$_DFFE_PP0P_/D``      7      +3.673  1.003   0.901    0.527  0.011  ``_10775_/Y`` 0.129
fast    ``sp_ready``                             ``u_merge.out_neuron[4]$_DFFE_PP0P_/D``    7      +3.683  1.003   0.900    0.519  0.013  ``_10775_/Y`` 0.129
fast    ``sp_ready``                             ``u_merge.out_step[12]$_DFFE_PP0P_/D``     7      +3.685  1.003   0.900    0.519  0.014  ``_10775_/Y`` 0.129
======  =======================================  =========================================  =====  ======  ======  =======  =====  =====  =============================================

Table 5 gives the three worst hold paths of functional mode. They all
start at input ports: the event link's data into the skid buffer's second
register, the spike link's ready into the counter block and the ring
input's valid into the ring node's first stage. The input delay for hold
is zero, so the margin is what the input buffer and the few cells behind
it give.

======  =================  ================================================  =====  ======  ======  =======  =====  =====  =====================
Corner  Start              End                                               Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  =================  ================================================  =====  ======  ======  =======  =====  =====  =====================
slow    ``ev_data[53]``    ``u_skid.second_data[53]$_DFFE_PP_/D``            3      +0.297  2.185   2.425    0.356  0.002  ``_09654_/Y`` 0.138
slow    ``ev_data[8]``     ``u_skid.second_data[8]$_DFFE_PP_/D``             3      +0.327  2.185   2.444    0.406  0.002  ``input2786/X`` 0.162
slow    ``sp_ready``       ``u_access.spike_step$_DFF_PP0_/D``               2      +0.337  2.185   2.447    0.381  0.009  ``_17795_/X`` 0.197
typ     ``ev_data[53]``    ``u_skid.second_data[53]$_DFFE_PP_/D``            3      +0.169  1.369   1.504    0.204  0.002  ``input2764/X`` 0.087
typ     ``ev_data[8]``     ``u_skid.second_data[8]$_DFFE_PP_/D``             3      +0.184  1.369   1.520    0.234  0.002  ``input2786/X`` 0.105
typ     ``sp_ready``       ``u_access.spike_step$_DFF_PP0_/D``               2      +0.190  1.369   1.520    0.222  0.008  ``_17795_/X`` 0.117
fast    ``ev_data[8]``     ``u_skid.second_data[8]$_DFFE_PP_/D``             3      +0.100  0.907   1.002    0.149  0.002  ``input2786/X`` 0.062
fast    ``ev_data[53]``    ``u_skid.second_data[53]$_DFFE_PP_/D``            3      +0.102  0.907   0.986    0.134  0.002  ``input2764/X`` 0.053
fast    ``ring_in_valid``  ``u_ring.g_input_delay.delay_valid_1$_DFF_P_/D``  1      +0.107  0.575   0.631    0.099  0.006  ``input2797/X`` 0.094
======  =================  ================================================  =====  ======  ======  =======  =====  =====  =====================

In shift mode the worst setup paths are the ring node's crossings from
``ring_clk`` to ``clk`` and back, timed against their maximum delay of
8.5 ns, as Table 6 gives.

======  ====================================  ===================================  =====  ======  ======  =======  =====  =====  ==========================================
Corner  Start                                 End                                  Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  ====================================  ===================================  =====  ======  ======  =======  =====  =====  ==========================================
slow    ``u_ring.hold_addr[17]$_DFFE_PP_/Q``  ``u_ring.cmd_addr[17]$_DFF_P_/D``    0      +7.128  --      --       0.851  0.003  ``u_ring.hold_addr[17]$_DFFE_PP_/Q`` 0.851
slow    ``u_ring.core_error$_DFF_P_/Q``       ``u_ring.outcome[0]$_DFFE_PP0P_/D``  2      +7.448  --      --       0.694  0.003  ``u_ring.core_error$_DFF_P_/Q`` 0.451
slow    ``u_ring.core_error$_DFF_P_/Q``       ``u_ring.outcome[1]$_DFFE_PP0P_/D``  2      +7.475  --      --       0.686  0.002  ``u_ring.core_error$_DFF_P_/Q`` 0.447
typ     ``u_ring.hold_addr[17]$_DFFE_PP_/Q``  ``u_ring.cmd_addr[17]$_DFF_P_/D``    0      +7.702  --      --       0.500  0.003  ``u_ring.hold_addr[17]$_DFFE_PP_/Q`` 0.500
typ     ``u_ring.core_error$_DFF_P_/Q``       ``u_ring.outcome[0]$_DFFE_PP0P_/D``  2      +7.866  --      --       0.423  0.002  ``u_ring.core_error$_DFF_P_/Q`` 0.277
typ     ``u_ring.core_error$_DFF_P_/Q``       ``u_ring.outcome[1]$_DFFE_PP0P_/D``  2      +7.868  --      --       0.420  0.002  ``u_ring.core_error$_DFF_P_/Q`` 0.275
fast    ``u_ring.hold_addr[17]$_DFFE_PP_/Q``  ``u_ring.cmd_addr[17]$_DFF_P_/D``    0      +8.022  --      --       0.301  0.002  ``u_ring.hold_addr[17]$_DFFE_PP_/Q`` 0.301
fast    ``u_ring.core_error$_DFF_P_/Q``       ``u_ring.outcome[0]$_DFFE_PP0P_/D``  2      +8.090  --      --       0.270  0.002  ``u_ring.core_error$_DFF_P_/Q`` 0.181
fast    ``u_ring.core_error$_DFF_P_/Q``       ``u_ring.outcome[1]$_DFFE_PP0P_/D``  2      +8.100  --      --       0.267  0.002  ``u_ring.core_error$_DFF_P_/Q`` 0.179
======  ====================================  ===================================  =====  ======  ======  =======  =====  =====  ==========================================

Table 7 gives the three worst hold paths of shift mode, which are those of
functional mode.

======  =================  ================================================  =====  ======  ======  =======  =====  =====  =====================
Corner  Start              End                                               Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  =================  ================================================  =====  ======  ======  =======  =====  =====  =====================
slow    ``ev_data[53]``    ``u_skid.second_data[53]$_DFFE_PP_/D``            3      +0.297  2.185   2.425    0.356  0.002  ``_09654_/Y`` 0.138
slow    ``ev_data[8]``     ``u_skid.second_data[8]$_DFFE_PP_/D``             3      +0.327  2.185   2.444    0.406  0.002  ``input2786/X`` 0.162
slow    ``sp_ready``       ``u_access.spike_step$_DFF_PP0_/D``               2      +0.337  2.185   2.447    0.381  0.009  ``_17795_/X`` 0.197
typ     ``ev_data[53]``    ``u_skid.second_data[53]$_DFFE_PP_/D``            3      +0.169  1.369   1.504    0.204  0.002  ``input2764/X`` 0.087
typ     ``ev_data[8]``     ``u_skid.second_data[8]$_DFFE_PP_/D``             3      +0.184  1.369   1.520    0.234  0.002  ``input2786/X`` 0.105
typ     ``sp_ready``       ``u_access.spike_step$_DFF_PP0_/D``               2      +0.190  1.369   1.520    0.222  0.008  ``_17795_/X`` 0.117
fast    ``ev_data[8]``     ``u_skid.second_data[8]$_DFFE_PP_/D``             3      +0.100  0.907   1.002    0.149  0.002  ``input2786/X`` 0.062
fast    ``ev_data[53]``    ``u_skid.second_data[53]$_DFFE_PP_/D``            3      +0.102  0.907   0.986    0.134  0.002  ``input2764/X`` 0.053
fast    ``ring_in_valid``  ``u_ring.g_input_delay.delay_valid_1$_DFF_P_/D``  1      +0.107  0.575   0.631    0.099  0.006  ``input2797/X`` 0.094
======  =================  ================================================  =====  ======  ======  =======  =====  =====  =====================

To gain setup slack at the top, the counters would get a carry-lookahead
incrementer, or two 16-bit halves with a registered carry, which would
halve their chain. Hold at the event and ring inputs would gain from a
larger repair margin on the input ports alone, at the cost of a few more
hold buffers beside them.

9 Whole run on the changed RTL (C21)
====================================

The same ``make signoff`` (section 5 of the tile's record) placed and
routed the top again as run C21 with the tile of T14 and the notch pins
cleared of the outline obstruction, so the router reports no marker. The
cluster's run, after the tile's, ended:

.. code-block:: text

   SIGNOFF PASS snn_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record

Table 8 compares the main figures with run C20.

=========================  ============  ============
Figure                     C20           C21
=========================  ============  ============
setup slack, slow (ns)     +2.121        +1.983
hold slack, fast (ns)      +0.100        +0.095
shift setup, slow (ns)     +7.128        +7.438
cell area (um2)            254,903       253,869
router markers             102           0
IR drop, VDD               0.086%        0.049%
power, workload (mW)       42.9          23.0
clock skew (ns)            0.101         0.078
=========================  ============  ============

The project's own checks in the same run passed: scan shift on all 14
chains (tile chains of 1,837, 1,838 and 181 flops, top chains of 2,417 and
135), the four-state reset on the RTL and both netlists, flat timing
(+0.383 ns setup at slow, +0.056 ns hold at fast, on the flow's
extraction), the floorplan checks, port result 1 (40,657 cycles on both
kits at 8.5 ns, 40,476 at 12.5 ns) and the workload at seeds 1 to 10. The
worst setup path is still the 32-bit event counter's incrementer, and the
worst hold path the event input into the skid buffer. The tables below
come from ``scripts/worst_paths.py`` on the run's folder. What would be
tried next is unchanged from section 8.

The same checkout then ran ``signoff run signoff/snn_cluster.toml
--release`` on the same layout. It took 19 minutes and ended ``SIGNOFF
PASS snn_cluster: 31 passed``. A release run leaves the kit's extra DRC
rules out above 10,000 cells, and density was not checked.

The three worst setup paths of mode func at each corner are these.

======  ========================================  =========================================  =====  ======  ======  =======  =====  =====  ==============================================
Corner  Start                                     End                                        Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  ========================================  =========================================  =====  ======  ======  =======  =====  =====  ==============================================
slow    ``u_access.events_count[0]$_DFF_PP0_/Q``  ``u_access.events_count[31]$_DFF_PP0_/D``  31     +1.983  2.268   2.053    5.878  0.015  ``u_access.events_count[0]$_DFF_PP0_/Q`` 0.429
slow    ``u_access.spikes_count[0]$_DFF_PP0_/Q``  ``u_access.spikes_count[31]$_DFF_PP0_/D``  32     +2.073  2.263   2.052    5.753  0.014  ``u_access.spikes_count[0]$_DFF_PP0_/Q`` 0.421
slow    ``u_access.hold_step$_DFF_PP0_/Q``        ``u_access.holds_count[31]$_DFF_PP0_/D``   32     +2.093  2.263   2.050    5.730  0.014  ``u_access.hold_step$_DFF_PP0_/Q`` 0.393
typ     ``sp_ready``                              ``u_merge.out_neuron[5]$_DFFE_PP0P_/D``    7      +3.268  1.409   1.254    0.793  0.016  ``_10726_/Y`` 0.170
typ     ``sp_ready``                              ``u_merge.out_neuron[2]$_DFFE_PP0P_/D``    7      +3.276  1.409   1.254    0.784  0.017  ``_10726_/Y`` 0.170
typ     ``sp_ready``                              ``u_merge.out_step[0]$_DFFE_PP0P_/D``      7      +3.282  1.409   1.279    0.810  0.015  ``_10726_/Y`` 0.170
fast    ``sp_ready``                              ``u_merge.out_neuron[5]$_DFFE_PP0P_/D``    7      +3.689  0.926   0.823    0.509  0.015  ``_10726_/Y`` 0.116
fast    ``sp_ready``                              ``u_merge.out_neuron[2]$_DFFE_PP0P_/D``    7      +3.693  0.926   0.823    0.504  0.016  ``_10726_/Y`` 0.116
fast    ``sp_ready``                              ``u_merge.out_step[7]$_DFFE_PP0P_/D``      7      +3.698  0.926   0.834    0.514  0.014  ``_10726_/Y`` 0.116
======  ========================================  =========================================  =====  ======  ======  =======  =====  =====  ==============================================

The three worst hold paths of mode func at each corner are these.

======  ===============  ======================================  =====  ======  ======  =======  =====  =====  =====================
Corner  Start            End                                     Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  ===============  ======================================  =====  ======  ======  =======  =====  =====  =====================
slow    ``ev_data[20]``  ``u_skid.head_data[20]$_DFFE_PP_/D``    3      +0.304  2.046   2.288    0.366  0.002  ``_09205_/Y`` 0.127
slow    ``ev_data[20]``  ``u_skid.second_data[20]$_DFFE_PP_/D``  4      +0.324  2.046   2.287    0.377  0.002  ``input2684/X`` 0.126
slow    ``ev_data[36]``  ``u_skid.head_data[36]$_DFFE_PP_/D``    3      +0.325  2.046   2.288    0.386  0.001  ``_09312_/Y`` 0.134
typ     ``ev_data[20]``  ``u_skid.head_data[20]$_DFFE_PP_/D``    3      +0.177  1.275   1.419    0.223  0.002  ``_09205_/Y`` 0.078
typ     ``ev_data[20]``  ``u_skid.second_data[20]$_DFFE_PP_/D``  4      +0.181  1.275   1.419    0.229  0.002  ``input2684/X`` 0.077
typ     ``ev_data[52]``  ``u_skid.second_data[52]$_DFFE_PP_/D``  3      +0.183  1.275   1.415    0.222  0.003  ``input2719/X`` 0.096
fast    ``ev_data[20]``  ``u_skid.head_data[20]$_DFFE_PP_/D``    3      +0.095  0.838   0.933    0.145  0.002  ``_09205_/Y`` 0.050
fast    ``ev_data[17]``  ``u_skid.second_data[17]$_DFFE_PP_/D``  3      +0.096  0.838   0.930    0.142  0.003  ``input2680/X`` 0.061
fast    ``ev_data[52]``  ``u_skid.second_data[52]$_DFFE_PP_/D``  3      +0.097  0.838   0.930    0.144  0.003  ``input2719/X`` 0.057
======  ===============  ======================================  =====  ======  ======  =======  =====  =====  =====================

The three worst setup paths of mode shift at each corner are these.

======  ===================================  ======================================  =====  ======  ======  =======  =====  =====  =========================================
Corner  Start                                End                                     Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  ===================================  ======================================  =====  ======  ======  =======  =====  =====  =========================================
slow    ``u_ring.core_error$_DFF_P_/Q``      ``u_ring.outcome[1]$_DFFE_PP0P_/D``     2      +7.438  --      --       0.724  0.003  ``u_ring.core_error$_DFF_P_/Q`` 0.474
slow    ``u_ring.core_error$_DFF_P_/Q``      ``u_ring.outcome[0]$_DFFE_PP0P_/D``     2      +7.454  --      --       0.703  0.003  ``u_ring.core_error$_DFF_P_/Q`` 0.481
slow    ``u_ring.core_rdata[43]$_DFF_P_/Q``  ``u_ring.result_data[43]$_DFFE_PP_/D``  2      +7.489  --      --       0.672  0.001  ``u_ring.core_rdata[43]$_DFF_P_/Q`` 0.442
typ     ``u_ring.core_error$_DFF_P_/Q``      ``u_ring.outcome[1]$_DFFE_PP0P_/D``     2      +7.849  --      --       0.439  0.003  ``u_ring.core_error$_DFF_P_/Q`` 0.290
typ     ``u_ring.core_error$_DFF_P_/Q``      ``u_ring.outcome[0]$_DFFE_PP0P_/D``     2      +7.868  --      --       0.428  0.003  ``u_ring.core_error$_DFF_P_/Q`` 0.294
typ     ``u_ring.core_rdata[43]$_DFF_P_/Q``  ``u_ring.result_data[43]$_DFFE_PP_/D``  2      +7.878  --      --       0.411  0.001  ``u_ring.core_rdata[43]$_DFF_P_/Q`` 0.272
fast    ``u_ring.core_error$_DFF_P_/Q``      ``u_ring.outcome[1]$_DFFE_PP0P_/D``     2      +8.086  --      --       0.282  0.003  ``u_ring.core_error$_DFF_P_/Q`` 0.190
fast    ``u_ring.core_error$_DFF_P_/Q``      ``u_ring.outcome[0]$_DFFE_PP0P_/D``     2      +8.090  --      --       0.272  0.003  ``u_ring.core_error$_DFF_P_/Q`` 0.190
fast    ``u_ring.core_rdata[43]$_DFF_P_/Q``  ``u_ring.result_data[43]$_DFFE_PP_/D``  2      +8.107  --      --       0.261  0.001  ``u_ring.core_rdata[43]$_DFF_P_/Q`` 0.175
======  ===================================  ======================================  =====  ======  ======  =======  =====  =====  =========================================

The three worst hold paths of mode shift at each corner are these.

======  ===============  ======================================  =====  ======  ======  =======  =====  =====  =====================
Corner  Start            End                                     Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  ===============  ======================================  =====  ======  ======  =======  =====  =====  =====================
slow    ``ev_data[20]``  ``u_skid.head_data[20]$_DFFE_PP_/D``    3      +0.304  2.046   2.288    0.366  0.002  ``_09205_/Y`` 0.127
slow    ``ev_data[20]``  ``u_skid.second_data[20]$_DFFE_PP_/D``  4      +0.324  2.046   2.287    0.377  0.002  ``input2684/X`` 0.126
slow    ``ev_data[36]``  ``u_skid.head_data[36]$_DFFE_PP_/D``    3      +0.325  2.046   2.288    0.386  0.001  ``_09312_/Y`` 0.134
typ     ``ev_data[20]``  ``u_skid.head_data[20]$_DFFE_PP_/D``    3      +0.177  1.275   1.419    0.223  0.002  ``_09205_/Y`` 0.078
typ     ``ev_data[20]``  ``u_skid.second_data[20]$_DFFE_PP_/D``  4      +0.181  1.275   1.419    0.229  0.002  ``input2684/X`` 0.077
typ     ``ev_data[52]``  ``u_skid.second_data[52]$_DFFE_PP_/D``  3      +0.183  1.275   1.415    0.222  0.003  ``input2719/X`` 0.096
fast    ``ev_data[20]``  ``u_skid.head_data[20]$_DFFE_PP_/D``    3      +0.095  0.838   0.933    0.145  0.002  ``_09205_/Y`` 0.050
fast    ``ev_data[17]``  ``u_skid.second_data[17]$_DFFE_PP_/D``  3      +0.096  0.838   0.930    0.142  0.003  ``input2680/X`` 0.061
fast    ``ev_data[52]``  ``u_skid.second_data[52]$_DFFE_PP_/D``  3      +0.097  0.838   0.930    0.144  0.003  ``input2719/X`` 0.057
======  ===============  ======================================  =====  ======  ======  =======  =====  =====  =====================


10 Flat timing at the RC corners (C21, C22)
===========================================

Sign-off extracts at maximum RC for the slow corner and at minimum RC for
the fast one, while ``make cluster-flat-timing`` reads the flow's own
extraction at both. ``make cluster-flat-timing-rc`` links the same routed
netlists of both levels and reads each level's hand-off SPEF instead, the
maximum RC file at slow and the minimum RC file at fast (hand-off views
record, section 4), each tile's by instance. Both targets time functional
and shift mode, one session a mode.

The first runs read the layouts of T14 and C21 on a checkout of commit
``ca00ca5`` with this change. Both targets then read the layouts of T16
and C22, with the same netlists and hand-off SPEF files as the hand-off
views record (section 1), and wrote their reports to ``build/pnr/flat``. Every net was annotated in each
session, and every check met. No whole sign-off run of C22 is recorded
here.

Table 9 gives the worst slack over all paths, in ns, on the flow's
extraction and at the RC corners, with the figures of C21 before those of
C22.

=====  ======  =====  =======  =======  =======  =======  =======
Mode   Corner  Check  C21,     C21, RC  C22,     C22, RC  C22, RC
                      flow's            flow's            - flow's
=====  ======  =====  =======  =======  =======  =======  =======
func   slow    setup  +0.383   +0.333   +0.705   +0.667   -0.038
func   slow    hold   +0.127   +0.160   +0.185   +0.247   +0.062
func   fast    setup  +3.679   +3.671   +3.488   +3.482   -0.006
func   fast    hold   +0.056   +0.038   +0.070   +0.099   +0.029
shift  slow    setup  +7.287   +7.239   +7.198   +7.122   -0.076
shift  slow    hold   +0.127   +0.160   +0.185   +0.247   +0.062
shift  fast    setup  +8.027   +8.050   +7.988   +8.008   +0.020
shift  fast    hold   +0.056   +0.038   +0.070   +0.099   +0.029
=====  ======  =====  =======  =======  =======  =======  =======

Table 10 gives the same over the paths that cross a tile boundary.

=====  ======  =====  =======  =======  =======  =======  =======
Mode   Corner  Check  C21,     C21, RC  C22,     C22, RC  C22, RC
                      flow's            flow's            - flow's
=====  ======  =====  =======  =======  =======  =======  =======
func   slow    setup  +2.431   +2.177   +1.969   +1.684   -0.285
func   slow    hold   +0.803   +0.827   +0.766   +0.796   +0.030
func   fast    setup  +3.790   +3.716   +3.597   +3.573   -0.024
func   fast    hold   +0.299   +0.268   +0.291   +0.270   -0.021
shift  slow    setup  +13.052  +12.860  +14.102  +13.914  -0.188
shift  slow    hold   +0.803   +0.827   +0.766   +0.796   +0.030
shift  fast    setup  +17.148  +17.245  +17.584  +17.647  +0.063
shift  fast    hold   +0.299   +0.268   +0.291   +0.270   -0.021
=====  ======  =====  =======  =======  =======  =======  =======

On C22 the worst setup at slow over all paths, +0.667 ns at the RC
corners in functional mode and +7.122 ns in shift mode, equals the tile's
own worst setup at the same corner and mode in the constraint step of the
hand-off (hand-off views record, section 7). It therefore lies inside a
tile, as on C21, and stands 0.334 ns above C21's. The flat targets
print only paths across a boundary, so the path itself was not reported.
The worst hold at fast rose from +0.038 to +0.099 ns at the RC corners
and from +0.056 to +0.070 ns on the flow's extraction, after T16's hold
repair on the routed database.

Across the tile boundaries, setup at slow fell from +2.177 to +1.684 ns
at the RC corners and from +2.431 to +1.969 ns on the flow's extraction.
The worst such path now starts at ``scan_in[3]``, whose new pin buffer
drives the 1.8 mm wire to the scan input's first cell (hand-off views
record, section 5.3). These lines of ``snn_cluster_rc_func_slow_max.rpt``
show its first stages:

.. code-block:: text

       Cap    Slew   Delay    Time   Description
      0.00    0.03    0.00    5.89 ^ scan_in[3] (in)
      0.47    1.49    1.00    6.89 ^ scan_in_buffer4764/X (sg13g2_buf_2)
      0.01    0.13    0.75    7.63 ^ input2807/X (sg13g2_buf_1)
                              1.68   slack (MET)

This path reads 0.285 ns less at the RC corners than on the flow's
extraction, the largest such difference in Table 10.

On C21 the worst setup path at slow ran from the SYN store's read data to
``syn_rdata_q[4]`` inside a tile, and the worst hold path at fast from
``u_ring.cmd_wdata[37]`` into the PT store inside a tile. At the RC
corners they read +0.333 and +0.038 ns, against the tile's own sign-off
at the same corners in T14 (+0.342 and +0.038 ns). Part of the change
from the flow's extraction is the extractor itself. Read by hand with the
typical hand-off SPEF at both corners, the same check gave +0.397 ns of
setup at slow and +0.064 ns of hold at fast in functional mode, and the
maximum and minimum RC then took 0.064 and 0.026 ns off these.

The check that every driver has parasitics skipped drivers that are
ports, so a net driven from an input had no check. A copy of the
cluster's SPEF of C21 without the net of the clock port passed ``make
cluster-flat-timing`` before the fix and now stops:

.. code-block:: text

   [ERROR FLW-0178] flat_timing: 1 drivers without parasitics

Flat timing at the typical corner was not run on either layout. The
hand-off models of T16 and C22 are compared with flat timing in the
hand-off views record, section 5, under the standalone constraints in
place of the project's.

11 Whole run on release 1.1 (C22)
=================================

The same ``make signoff`` (section 6 of the tile's record) placed and
routed the top again as run C22 with the tile of T16 and a buffer beside
each scan input pin. The cluster's run, after the tile's, ended:

.. code-block:: text

   SIGNOFF PASS snn_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record

Table 11 compares the main figures with run C21. Power and drop are taken
over the workload's traffic only; C21's come from a run of the power and
drop checks alone on its layout.

=========================  ============  ============
Figure                     C21           C22
=========================  ============  ============
setup slack, slow (ns)     +1.983        +1.542
hold slack, fast (ns)      +0.095        +0.084
shift setup, slow (ns)     +7.438        +7.495
cell area (um2)            253,869       254,548
router markers             0             0
IR drop, VDD, traffic      0.311%        0.287%
power, traffic (mW)        148.0         137.3
clock skew (ns)            0.078         0.100
=========================  ============  ============

The worst setup path now runs from ``scan_in[3]`` through its new pin
buffer to tile 1's scan input in the functional mode, where the scan ports
keep the event ports' budget of 3.4 ns. The small pin buffer drives the
1.8 mm wire to the tile, 1.0 ns of the path, which the cluster's timing
model no longer hides (hand-off record, section 5.3). The project's own
checks in the same run passed: scan shift on all 14 chains, the four-state
reset on the RTL and both netlists, flat timing across both levels
(+0.705 ns setup at slow and +0.070 ns hold at fast on the flow's
extraction, +0.667 and +0.099 ns at the RC corners), the floorplan checks
with the tile's starting utilization, port result 1 (40,657 cycles on
both kits at 8.5 ns, 40,476 at 12.5 ns) and the workload at seeds 1 to 10
(minimum 1.25403 at seed 9). The tables below come from
``scripts/worst_paths.py`` on the run's folder.

The same checkout then ran ``signoff run signoff/snn_cluster.toml
--release`` on the same layout. It took 8.1 minutes and ended ``SIGNOFF
PASS snn_cluster: 31 passed``, with the kit's extra DRC rules left out and
density not checked.

The copy of the kit's antenna deck that counts a diode only where the
checked layer joins it (section 7) was run once by hand on the merged GDS
of run C22, as ``make handoff`` writes it. It ran in 14 minutes and
reported no marker.

The three worst setup paths of mode func at each corner are these.

======  ==============  =======================================  =====  ======  ======  =======  =====  =====  ==============================
Corner  Start           End                                      Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  ==============  =======================================  =====  ======  ======  =======  =====  =====  ==============================
slow    ``scan_in[3]``  ``u_tile1/scan_in[0]``                   3      +1.542  2.568   0.447    1.819  0.166  ``scan_in_buffer4764/X`` 0.999
slow    ``scan_in[4]``  ``u_tile1/scan_in[1]``                   4      +1.784  2.568   0.447    1.588  0.166  ``scan_in_buffer4765/X`` 0.855
slow    ``scan_in[1]``  ``u_tile0/scan_in[1]``                   3      +1.817  2.568   0.470    1.522  0.208  ``scan_in_buffer4762/X`` 0.793
typ     ``scan_in[3]``  ``u_tile1/scan_in[0]``                   3      +2.867  1.586   0.277    1.036  0.148  ``input2807/X`` 0.517
typ     ``sp_ready``    ``u_merge.out_step[5]$_DFFE_PP0P_/D``    8      +2.960  1.586   1.428    1.103  0.017  ``_10404_/Y`` 0.240
typ     ``sp_ready``    ``u_merge.out_step[1]$_DFFE_PP0P_/D``    8      +2.967  1.586   1.425    1.097  0.019  ``_10404_/Y`` 0.240
fast    ``sp_ready``    ``u_merge.out_step[5]$_DFFE_PP0P_/D``    8      +3.485  1.037   0.937    0.709  0.017  ``_10404_/Y`` 0.154
fast    ``sp_ready``    ``u_merge.out_step[1]$_DFFE_PP0P_/D``    8      +3.489  1.037   0.934    0.704  0.018  ``_10404_/Y`` 0.154
fast    ``sp_ready``    ``u_merge.out_neuron[4]$_DFFE_PP0P_/D``  8      +3.490  1.037   0.933    0.702  0.018  ``_10404_/Y`` 0.154
======  ==============  =======================================  =====  ======  ======  =======  =====  =====  ==============================

The three worst hold paths of mode func at each corner are these.

======  ===================  ==================================================  =====  ======  ======  =======  =====  =====  =====================
Corner  Start                End                                                 Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  ===================  ==================================================  =====  ======  ======  =======  =====  =====  =====================
slow    ``ring_in_data[6]``  ``u_ring.g_input_delay.delay_data_1[6]$_DFF_P_/D``  1      +0.306  1.891   2.076    0.249  0.006  ``input2796/X`` 0.232
slow    ``ev_data[23]``      ``u_skid.head_data[23]$_DFFE_PP_/D``                3      +0.326  2.323   2.594    0.410  0.002  ``_09049_/Y`` 0.140
slow    ``ev_data[21]``      ``u_skid.second_data[21]$_DFFE_PP_/D``              4      +0.340  2.323   2.594    0.441  0.002  ``input2730/X`` 0.141
typ     ``ring_in_data[6]``  ``u_ring.g_input_delay.delay_data_1[6]$_DFF_P_/D``  1      +0.157  1.187   1.298    0.142  0.006  ``input2796/X`` 0.132
typ     ``ev_data[23]``      ``u_skid.head_data[23]$_DFFE_PP_/D``                3      +0.179  1.435   1.605    0.247  0.002  ``_09049_/Y`` 0.086
typ     ``ev_data[28]``      ``u_skid.second_data[28]$_DFFE_PP_/D``              4      +0.185  1.435   1.598    0.248  0.002  ``input2737/X`` 0.079
fast    ``ring_in_data[6]``  ``u_ring.g_input_delay.delay_data_1[6]$_DFF_P_/D``  1      +0.084  0.793   0.857    0.087  0.005  ``input2796/X`` 0.082
fast    ``ev_data[23]``      ``u_skid.head_data[23]$_DFFE_PP_/D``                3      +0.097  0.938   1.046    0.158  0.002  ``_09049_/Y`` 0.054
fast    ``ev_data[63]``      ``u_skid.head_data[63]$_DFFE_PP_/D``                3      +0.102  0.938   1.042    0.158  0.003  ``_09174_/Y`` 0.055
======  ===================  ==================================================  =====  ======  ======  =======  =====  =====  =====================

The three worst setup paths of mode shift at each corner are these.

======  ====================================  ================================================  =====  ======  ======  =======  =====  =====  ==========================================
Corner  Start                                 End                                               Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  ====================================  ================================================  =====  ======  ======  =======  =====  =====  ==========================================
slow    ``u_ring.core_error$_DFF_P_/Q``       ``u_ring.outcome[0]$_DFFE_PP0P_/D``               2      +7.495  --      --       0.663  0.003  ``u_ring.core_error$_DFF_P_/Q`` 0.448
slow    ``u_ring.core_error$_DFF_P_/Q``       ``u_ring.outcome[1]$_DFFE_PP0P_/D``               2      +7.496  --      --       0.673  0.003  ``u_ring.core_error$_DFF_P_/Q`` 0.449
slow    ``u_ring.acknowledge$_DFFE_PP0P_/Q``  ``u_ring.u_acknowledge_sync.stage1$_DFF_PP0_/D``  0      +7.612  --      --       0.502  0.004  ``u_ring.acknowledge$_DFFE_PP0P_/Q`` 0.502
typ     ``u_ring.core_error$_DFF_P_/Q``       ``u_ring.outcome[1]$_DFFE_PP0P_/D``               2      +7.875  --      --       0.415  0.003  ``u_ring.core_error$_DFF_P_/Q`` 0.279
typ     ``u_ring.core_error$_DFF_P_/Q``       ``u_ring.outcome[0]$_DFFE_PP0P_/D``               2      +7.888  --      --       0.394  0.003  ``u_ring.core_error$_DFF_P_/Q`` 0.279
typ     ``u_ring.acknowledge$_DFFE_PP0P_/Q``  ``u_ring.u_acknowledge_sync.stage1$_DFF_PP0_/D``  0      +7.966  --      --       0.301  0.004  ``u_ring.acknowledge$_DFFE_PP0P_/Q`` 0.301
fast    ``u_ring.core_error$_DFF_P_/Q``       ``u_ring.outcome[0]$_DFFE_PP0P_/D``               2      +8.101  --      --       0.262  0.003  ``u_ring.core_error$_DFF_P_/Q`` 0.181
fast    ``u_ring.core_error$_DFF_P_/Q``       ``u_ring.outcome[1]$_DFFE_PP0P_/D``               2      +8.103  --      --       0.265  0.003  ``u_ring.core_error$_DFF_P_/Q`` 0.181
fast    ``u_ring.acknowledge$_DFFE_PP0P_/Q``  ``u_ring.u_acknowledge_sync.stage1$_DFF_PP0_/D``  0      +8.156  --      --       0.198  0.003  ``u_ring.acknowledge$_DFFE_PP0P_/Q`` 0.198
======  ====================================  ================================================  =====  ======  ======  =======  =====  =====  ==========================================

The three worst hold paths of mode shift at each corner are these.

======  ===================  ==================================================  =====  ======  ======  =======  =====  =====  =====================
Corner  Start                End                                                 Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  ===================  ==================================================  =====  ======  ======  =======  =====  =====  =====================
slow    ``ring_in_data[6]``  ``u_ring.g_input_delay.delay_data_1[6]$_DFF_P_/D``  1      +0.306  1.891   2.076    0.249  0.006  ``input2796/X`` 0.232
slow    ``ev_data[23]``      ``u_skid.head_data[23]$_DFFE_PP_/D``                3      +0.326  2.323   2.594    0.410  0.002  ``_09049_/Y`` 0.140
slow    ``ev_data[21]``      ``u_skid.second_data[21]$_DFFE_PP_/D``              4      +0.340  2.323   2.594    0.441  0.002  ``input2730/X`` 0.141
typ     ``ring_in_data[6]``  ``u_ring.g_input_delay.delay_data_1[6]$_DFF_P_/D``  1      +0.157  1.187   1.298    0.142  0.006  ``input2796/X`` 0.132
typ     ``ev_data[23]``      ``u_skid.head_data[23]$_DFFE_PP_/D``                3      +0.179  1.435   1.605    0.247  0.002  ``_09049_/Y`` 0.086
typ     ``ev_data[28]``      ``u_skid.second_data[28]$_DFFE_PP_/D``              4      +0.185  1.435   1.598    0.248  0.002  ``input2737/X`` 0.079
fast    ``ring_in_data[6]``  ``u_ring.g_input_delay.delay_data_1[6]$_DFF_P_/D``  1      +0.084  0.793   0.857    0.087  0.005  ``input2796/X`` 0.082
fast    ``ev_data[23]``      ``u_skid.head_data[23]$_DFFE_PP_/D``                3      +0.097  0.938   1.046    0.158  0.002  ``_09049_/Y`` 0.054
fast    ``ev_data[63]``      ``u_skid.head_data[63]$_DFFE_PP_/D``                3      +0.102  0.938   1.042    0.158  0.003  ``_09174_/Y`` 0.055
======  ===================  ==================================================  =====  ======  ======  =======  =====  =====  =====================
