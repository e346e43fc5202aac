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

The ECO stage repairs timing on the routed database from the flow's
own extraction, takes the wires off every net whose pins, cells or places
changed, routes those nets again and refills the rows, then writes the
report, netlist, parasitics and GDS as the flow variant ``eco``. The tile
of T13 needs no ECO, so the stage was not then part of the tile's
hand-off. From release 1.1 it is the last step of ``make tile-final``
(section 6).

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

4 Worst paths
=============

``scripts/worst_paths.py`` reads the folder of a sign-off run: the slack
check's path reports under ``timing/``, which hold the five worst paths of
each path group for every mode and corner, the extracted parasitics of
each corner and ``report.json``. It prints the three worst setup and hold
paths of each mode and corner as tables. Recovery and removal paths are
left out. The script stops when a mode, corner, report or parasitics file
is missing, and when the worst slack it reads differs from the run's own
figure in ``report.json``. On the folder of a run that timed nothing it
stops with exit code 1:

.. code-block:: text

   worst_paths: build/so/cl_bench: no timing folder

The path reports list no input pins between the start and the end, so the
delay of each stage holds the wire into its cell. The script takes the
timer's own delay into the endpoint and adds an Elmore estimate for every
other net of the data path, on the run's extracted parasitics with the
pin load shared equally between the sinks. On 141 nets into endpoints of
both levels, where the timer gives the wire delay itself, the estimate came
within 6 ps, except on four heavily loaded nets into tile pins and output
ports, where it was up to 55 ps short. The wire column is therefore a
lower bound, and the cell column an upper one.

The tables below come from ``scripts/worst_paths.py build/so/tile_final``,
the fourth whole run at commit ``202d64b`` on the layout of T13. Times are
in ns. Cells counts the cells after the launch point. Launch and capture
are the clock latencies at the two ends of the path, and a dash marks a
path whose maximum delay ignores clock latency. The largest stage is the
pin with the largest delay, the wire into its cell included.

The worst setup path, +0.528 ns at the slow corner in functional mode, is
the read of the synapse store. The 512x64 single-port macro of ``u_syn``
drives bit 41 of its read data through a buffer and the hold mux of the
read-data register's enable (an a22oi and an inverter) into
``syn_rdata_q[41]``, the register at the macro pins from which the row
fetch takes each synapse word. The macro's clock-to-output time of 6.76 ns
is 93% of the 7.29 ns data path, and the wires take about 0.01 ns. The
capture register's clock arrives 0.19 ns before the macro's, and its setup
time takes 0.32 ns. The next two paths are the same read at bits 50 and
30. At the typical and fast corners the macro is faster, and the neuron
update's path of 35 cells into ``v_total`` and the spike credit input
``tsp_credit`` lead instead.

Table 2 gives the three worst setup paths of functional mode at each
corner.

======  =======================================  ======================================  =====  ======  ======  =======  =====  =====  ==================================
Corner  Start                                    End                                     Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  =======================================  ======================================  =====  ======  ======  =======  =====  =====  ==================================
slow    ``u_syn.u_macro/A_DOUT[41]``             ``syn_rdata_q[41]$_DFFE_PP_/D``         3      +0.528  1.978   1.784    7.277  0.013  ``u_syn.u_macro/A_DOUT[41]`` 6.759
slow    ``u_syn.u_macro/A_DOUT[50]``             ``syn_rdata_q[50]$_DFFE_PP_/D``         3      +0.533  1.978   1.755    7.245  0.007  ``u_syn.u_macro/A_DOUT[50]`` 6.758
slow    ``u_syn.u_macro/A_DOUT[30]``             ``syn_rdata_q[30]$_DFFE_PP_/D``         3      +0.540  1.978   1.784    7.252  0.027  ``u_syn.u_macro/A_DOUT[30]`` 6.762
typ     ``u_update.stage_valid[6]$_DFF_PP0_/Q``  ``u_update.v_total[21]$_DFFE_PP_/D``    35     +3.650  1.219   1.105    4.345  0.036  ``_20598_/Y`` 0.468
typ     ``u_syn.u_macro/A_DOUT[41]``             ``syn_rdata_q[41]$_DFFE_PP_/D``         3      +3.668  1.203   1.108    4.335  0.012  ``u_syn.u_macro/A_DOUT[41]`` 4.032
typ     ``u_syn.u_macro/A_DOUT[30]``             ``syn_rdata_q[30]$_DFFE_PP_/D``         3      +3.670  1.203   1.108    4.321  0.024  ``u_syn.u_macro/A_DOUT[30]`` 4.034
fast    ``tsp_credit``                           ``u_spike_out.credits[4]$_DFF_PP0_/D``  7      +4.418  0.810   0.717    0.599  0.007  ``_32866_/Y`` 0.121
fast    ``tsp_credit``                           ``u_spike_out.credits[3]$_DFF_PP0_/D``  6      +4.515  0.810   0.717    0.503  0.006  ``_32866_/Y`` 0.121
fast    ``tsp_credit``                           ``u_spike_out.credits[2]$_DFF_PP0_/D``  5      +4.579  0.810   0.720    0.442  0.005  ``_32866_/Y`` 0.121
======  =======================================  ======================================  =====  ======  ======  =======  =====  =====  ==================================

Table 3 gives the three worst hold paths of functional mode. They run from
the ring's write-data registers into the data inputs of the PT and SYN
macros, and at the slow corner also from an accumulate lane's result
register into its ring-buffer macro.

======  ====================================  ===========================  =====  ======  ======  =======  =====  =====  ========================================
Corner  Start                                 End                          Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  ====================================  ===========================  =====  ======  ======  =======  =====  =====  ========================================
slow    ``u_ring.cmd_wdata[35]$_DFF_P_/Q``    ``u_syn.u_macro/A_DIN[35]``  5      +0.253  1.781   1.978    1.430  0.012  ``hold9063/X`` 0.611
slow    ``u_ring.cmd_wdata[29]$_DFF_P_/Q``    ``u_syn.u_macro/A_DIN[29]``  4      +0.257  1.793   1.978    1.402  0.030  ``load_slew8005/X`` 0.353
slow    ``u_lane0.result_data[6]$_DFF_P_/Q``  ``u_rb0.u_macro/A_DIN[6]``   2      +0.265  1.800   1.855    1.205  0.020  ``rebuffer7269/X`` 0.544
typ     ``u_ring.cmd_wdata[39]$_DFF_P_/Q``    ``u_pt.u_macro/A_DIN[39]``   4      +0.123  1.107   1.152    0.688  0.031  ``rebuffer7093/Y`` 0.208
typ     ``u_ring.cmd_wdata[29]$_DFF_P_/Q``    ``u_syn.u_macro/A_DIN[29]``  4      +0.145  1.106   1.203    0.834  0.027  ``load_slew8005/X`` 0.212
typ     ``u_ring.cmd_wdata[43]$_DFF_P_/Q``    ``u_syn.u_macro/A_DIN[43]``  4      +0.157  1.096   1.203    0.803  0.010  ``hold9168/X`` 0.193
fast    ``u_ring.cmd_wdata[39]$_DFF_P_/Q``    ``u_pt.u_macro/A_DIN[39]``   4      +0.049  0.725   0.752    0.423  0.028  ``u_ring.cmd_wdata[39]$_DFF_P_/Q`` 0.133
fast    ``u_ring.cmd_wdata[43]$_DFF_P_/Q``    ``u_syn.u_macro/A_DIN[43]``  4      +0.077  0.717   0.772    0.502  0.009  ``hold9168/X`` 0.129
fast    ``u_ring.cmd_wdata[29]$_DFF_P_/Q``    ``u_syn.u_macro/A_DIN[29]``  4      +0.078  0.725   0.772    0.518  0.025  ``u_ring.cmd_wdata[29]$_DFF_P_/Q`` 0.135
======  ====================================  ===========================  =====  ======  ======  =======  =====  =====  ========================================

In shift mode the worst setup paths are the ring's crossings from
``ring_clk`` to ``clk``, timed against their maximum delay of 8.5 ns, as
Table 4 gives.

======  =====================================  ==================================  =====  ======  ======  =======  =====  =====  ===========================================
Corner  Start                                  End                                 Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  =====================================  ==================================  =====  ======  ======  =======  =====  =====  ===========================================
slow    ``u_ring.hold_wdata[25]$_DFFE_PP_/Q``  ``u_ring.cmd_wdata[25]$_DFF_P_/D``  0      +7.269  --      --       0.736  0.002  ``u_ring.hold_wdata[25]$_DFFE_PP_/Q`` 0.736
slow    ``u_ring.hold_addr[1]$_DFFE_PP_/Q``    ``u_ring.cmd_addr[1]$_DFF_P_/D``    0      +7.351  --      --       0.669  0.003  ``u_ring.hold_addr[1]$_DFFE_PP_/Q`` 0.669
slow    ``u_ring.hold_wdata[52]$_DFFE_PP_/Q``  ``u_ring.cmd_wdata[52]$_DFF_P_/D``  0      +7.435  --      --       0.608  0.008  ``u_ring.hold_wdata[52]$_DFFE_PP_/Q`` 0.608
typ     ``u_ring.hold_wdata[25]$_DFFE_PP_/Q``  ``u_ring.cmd_wdata[25]$_DFF_P_/D``  0      +7.785  --      --       0.439  0.002  ``u_ring.hold_wdata[25]$_DFFE_PP_/Q`` 0.439
typ     ``u_ring.hold_addr[1]$_DFFE_PP_/Q``    ``u_ring.cmd_addr[1]$_DFF_P_/D``    0      +7.835  --      --       0.401  0.003  ``u_ring.hold_addr[1]$_DFFE_PP_/Q`` 0.401
typ     ``u_ring.hold_wdata[52]$_DFFE_PP_/Q``  ``u_ring.cmd_wdata[52]$_DFF_P_/D``  0      +7.877  --      --       0.367  0.007  ``u_ring.hold_wdata[52]$_DFFE_PP_/Q`` 0.367
fast    ``u_ring.hold_wdata[25]$_DFFE_PP_/Q``  ``u_ring.cmd_wdata[25]$_DFF_P_/D``  0      +8.061  --      --       0.272  0.002  ``u_ring.hold_wdata[25]$_DFFE_PP_/Q`` 0.272
fast    ``u_ring.hold_addr[1]$_DFFE_PP_/Q``    ``u_ring.cmd_addr[1]$_DFF_P_/D``    0      +8.086  --      --       0.251  0.003  ``u_ring.hold_addr[1]$_DFFE_PP_/Q`` 0.251
fast    ``u_ring.hold_wdata[52]$_DFFE_PP_/Q``  ``u_ring.cmd_wdata[52]$_DFF_P_/D``  0      +8.106  --      --       0.233  0.007  ``u_ring.hold_wdata[52]$_DFFE_PP_/Q`` 0.233
======  =====================================  ==================================  =====  ======  ======  =======  =====  =====  ===========================================

Table 5 gives the three worst hold paths of shift mode, which are those of
functional mode.

======  ====================================  ===========================  =====  ======  ======  =======  =====  =====  ========================================
Corner  Start                                 End                          Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  ====================================  ===========================  =====  ======  ======  =======  =====  =====  ========================================
slow    ``u_ring.cmd_wdata[35]$_DFF_P_/Q``    ``u_syn.u_macro/A_DIN[35]``  5      +0.253  1.781   1.978    1.430  0.012  ``hold9063/X`` 0.611
slow    ``u_ring.cmd_wdata[29]$_DFF_P_/Q``    ``u_syn.u_macro/A_DIN[29]``  4      +0.257  1.793   1.978    1.402  0.030  ``load_slew8005/X`` 0.353
slow    ``u_lane0.result_data[6]$_DFF_P_/Q``  ``u_rb0.u_macro/A_DIN[6]``   2      +0.265  1.800   1.855    1.205  0.020  ``rebuffer7269/X`` 0.544
typ     ``u_ring.cmd_wdata[39]$_DFF_P_/Q``    ``u_pt.u_macro/A_DIN[39]``   4      +0.123  1.107   1.152    0.688  0.031  ``rebuffer7093/Y`` 0.208
typ     ``u_ring.cmd_wdata[29]$_DFF_P_/Q``    ``u_syn.u_macro/A_DIN[29]``  4      +0.145  1.106   1.203    0.834  0.027  ``load_slew8005/X`` 0.212
typ     ``u_ring.cmd_wdata[43]$_DFF_P_/Q``    ``u_syn.u_macro/A_DIN[43]``  4      +0.157  1.096   1.203    0.803  0.010  ``hold9168/X`` 0.193
fast    ``u_ring.cmd_wdata[39]$_DFF_P_/Q``    ``u_pt.u_macro/A_DIN[39]``   4      +0.049  0.725   0.752    0.423  0.028  ``u_ring.cmd_wdata[39]$_DFF_P_/Q`` 0.133
fast    ``u_ring.cmd_wdata[43]$_DFF_P_/Q``    ``u_syn.u_macro/A_DIN[43]``  4      +0.077  0.717   0.772    0.502  0.009  ``hold9168/X`` 0.129
fast    ``u_ring.cmd_wdata[29]$_DFF_P_/Q``    ``u_syn.u_macro/A_DIN[29]``  4      +0.078  0.725   0.772    0.518  0.025  ``u_ring.cmd_wdata[29]$_DFF_P_/Q`` 0.135
======  ====================================  ===========================  =====  ======  ======  =======  =====  =====  ========================================

To gain setup slack, the read-data registers of the synapse store would be
clocked about 0.2 ns later than the macro, which returns what the path
loses to skew, and their load enable would move into a clock gate, which
takes the two cells of the hold mux (0.27 ns) off the path. Hold at the
SRAM data inputs would gain from a larger repair margin on those pins
alone, at the cost of more hold buffers there.

5 Whole run on the changed RTL (T14)
====================================

The RTL changed after the freeze (event queue of thirteen, update reads
forced after fifteen cycles, five-bit ring header, indexes inside their
arrays), and the tile was synthesized, placed and routed again as run T14
in the same frozen outline. ``make signoff SIGNOFF_FLAGS=--record
PNR_CORES=8`` on a clean checkout of commit ``fb7d382`` built both levels
from the sources and ran the whole sign-off of the tile and then of the
cluster, followed by the project's own checks. It took 62 minutes for
both levels. The tile's run ended:

.. code-block:: text

   SIGNOFF PASS snn_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Table 6 compares the main figures with the fourth whole run (T13).

=========================  ============  ============
Figure                     T13           T14
=========================  ============  ============
setup slack, slow (ns)     +0.528        +0.342
hold slack, fast (ns)      +0.049        +0.038
shift setup, slow (ns)     +7.269        +7.239
cell area (um2)            428,574       441,698
utilization, sign-off      77.1%         78.1%
synthesized cells          20,396        21,181
IR drop, VDD               0.030%        0.015%
power, workload (mW)       9.84          5.32
clock skew (ns)            0.142         0.153
=========================  ============  ============

The worst setup path is still the synapse store's read into
``syn_rdata_q``, now at bit 4, 0.19 ns worse than in T13 because the
capture clock arrives earlier. The worst hold path at the fast corner runs
from the ring's write-data register into the PT macro's data input and
rests on the kit's fast SRAM view, which is characterized at -55 C. The
power figure is an average over the whole workload run, whose loads now
run at a sixteenth of the core clock, so it fell although the traffic did
not. The tables below come from ``scripts/worst_paths.py`` on the run's
folder. What would be tried next is unchanged from section 4: a later
clock at the read registers for setup, a larger repair margin on the SRAM
data inputs for hold.

The same checkout then ran ``signoff run signoff/snn_tile.toml --release`` on
the same layout. It took 19 minutes and ended ``SIGNOFF PASS snn_tile: 30
passed``. A release run leaves the kit's extra DRC rules out above 10,000
cells, and density was not checked.

The three worst setup paths of mode func at each corner are these.

======  ============================  ======================================  =====  ======  ======  =======  =====  =====  ==================================
Corner  Start                         End                                     Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  ============================  ======================================  =====  ======  ======  =======  =====  =====  ==================================
slow    ``u_syn.u_macro/A_DOUT[4]``   ``syn_rdata_q[4]$_DFFE_PP_/D``          4      +0.342  1.975   1.670    7.328  0.025  ``u_syn.u_macro/A_DOUT[4]`` 6.815
slow    ``u_syn.u_macro/A_DOUT[42]``  ``syn_rdata_q[42]$_DFFE_PP_/D``         3      +0.346  1.975   1.653    7.321  0.009  ``u_syn.u_macro/A_DOUT[42]`` 6.817
slow    ``u_syn.u_macro/A_DOUT[41]``  ``syn_rdata_q[41]$_DFFE_PP_/D``         3      +0.385  1.975   1.665    7.293  0.010  ``u_syn.u_macro/A_DOUT[41]`` 6.771
typ     ``u_syn.u_macro/A_DOUT[4]``   ``syn_rdata_q[4]$_DFFE_PP_/D``          4      +3.555  1.205   1.046    4.366  0.024  ``u_syn.u_macro/A_DOUT[4]`` 4.066
typ     ``u_syn.u_macro/A_DOUT[42]``  ``syn_rdata_q[42]$_DFFE_PP_/D``         3      +3.570  1.205   1.035    4.353  0.008  ``u_syn.u_macro/A_DOUT[42]`` 4.062
typ     ``u_syn.u_macro/A_DOUT[41]``  ``syn_rdata_q[41]$_DFFE_PP_/D``         3      +3.588  1.205   1.043    4.343  0.010  ``u_syn.u_macro/A_DOUT[41]`` 4.037
fast    ``tsp_credit``                ``u_spike_out.credits[4]$_DFF_PP0_/D``  7      +4.425  0.777   0.691    0.599  0.008  ``_34108_/Y`` 0.106
fast    ``tsp_credit``                ``u_spike_out.credits[3]$_DFF_PP0_/D``  6      +4.526  0.777   0.691    0.498  0.007  ``_34108_/Y`` 0.106
fast    ``tsp_credit``                ``u_spike_out.credits[2]$_DFF_PP0_/D``  5      +4.590  0.777   0.691    0.435  0.007  ``_34108_/Y`` 0.106
======  ============================  ======================================  =====  ======  ======  =======  =====  =====  ==================================

The three worst hold paths of mode func at each corner are these.

======  =====================================  ===========================  =====  ======  ======  =======  =====  =====  ===========================================
Corner  Start                                  End                          Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  =====================================  ===========================  =====  ======  ======  =======  =====  =====  ===========================================
slow    ``u_ring.cmd_wdata[1]$_DFF_P_/Q``      ``u_syn.u_macro/A_DIN[1]``   4      +0.160  1.687   1.975    1.380  0.084  ``rebuffer7375/X`` 0.492
slow    ``u_ring.cmd_wdata[38]$_DFF_P_/Q``     ``u_syn.u_macro/A_DIN[38]``  5      +0.179  1.684   1.975    1.465  0.022  ``hold9373/X`` 0.630
slow    ``u_ring.cmd_wdata[51]$_DFF_P_/Q``     ``u_syn.u_macro/A_DIN[51]``  3      +0.192  1.683   1.975    1.467  0.004  ``hold9438/X`` 0.545
typ     ``u_ring.cmd_wdata[1]$_DFF_P_/Q``      ``u_syn.u_macro/A_DIN[1]``   4      +0.085  1.054   1.205    0.795  0.075  ``rebuffer7375/X`` 0.264
typ     ``u_ring.cmd_wdata[37]$_DFF_P_/Q``     ``u_pt.u_macro/A_DIN[37]``   3      +0.092  1.055   1.103    0.678  0.026  ``rebuffer7548/Y`` 0.222
typ     ``u_lane0.result_data[14]$_DFF_P_/Q``  ``u_rb0.u_macro/A_DIN[14]``  4      +0.108  1.058   1.102    0.761  0.007  ``u_lane0.result_data[14]$_DFF_P_/Q`` 0.253
fast    ``u_ring.cmd_wdata[37]$_DFF_P_/Q``     ``u_pt.u_macro/A_DIN[37]``   3      +0.038  0.706   0.723    0.414  0.024  ``u_ring.cmd_wdata[37]$_DFF_P_/Q`` 0.138
fast    ``u_ring.cmd_wdata[38]$_DFF_P_/Q``     ``u_pt.u_macro/A_DIN[38]``   3      +0.053  0.701   0.723    0.431  0.051  ``rebuffer5137/X`` 0.171
fast    ``u_ring.cmd_wdata[41]$_DFF_P_/Q``     ``u_pt.u_macro/A_DIN[41]``   3      +0.054  0.705   0.723    0.427  0.027  ``rebuffer5152/Y`` 0.156
======  =====================================  ===========================  =====  ======  ======  =======  =====  =====  ===========================================

The three worst setup paths of mode shift at each corner are these.

======  =====================================  ==================================  =====  ======  ======  =======  =====  =====  ===========================================
Corner  Start                                  End                                 Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  =====================================  ==================================  =====  ======  ======  =======  =====  =====  ===========================================
slow    ``u_ring.hold_wdata[43]$_DFFE_PP_/Q``  ``u_ring.cmd_wdata[43]$_DFF_P_/D``  0      +7.239  --      --       0.757  0.003  ``u_ring.hold_wdata[43]$_DFFE_PP_/Q`` 0.757
slow    ``u_ring.hold_wdata[53]$_DFFE_PP_/Q``  ``u_ring.cmd_wdata[53]$_DFF_P_/D``  0      +7.298  --      --       0.702  0.014  ``u_ring.hold_wdata[53]$_DFFE_PP_/Q`` 0.702
slow    ``u_ring.hold_wdata[52]$_DFFE_PP_/Q``  ``u_ring.cmd_wdata[52]$_DFF_P_/D``  0      +7.354  --      --       0.659  0.014  ``u_ring.hold_wdata[52]$_DFFE_PP_/Q`` 0.659
typ     ``u_ring.hold_wdata[43]$_DFFE_PP_/Q``  ``u_ring.cmd_wdata[43]$_DFF_P_/D``  0      +7.766  --      --       0.452  0.003  ``u_ring.hold_wdata[43]$_DFFE_PP_/Q`` 0.452
typ     ``u_ring.hold_wdata[53]$_DFFE_PP_/Q``  ``u_ring.cmd_wdata[53]$_DFF_P_/D``  0      +7.799  --      --       0.420  0.013  ``u_ring.hold_wdata[53]$_DFFE_PP_/Q`` 0.420
typ     ``u_ring.hold_wdata[52]$_DFFE_PP_/Q``  ``u_ring.cmd_wdata[52]$_DFF_P_/D``  0      +7.833  --      --       0.395  0.013  ``u_ring.hold_wdata[52]$_DFFE_PP_/Q`` 0.395
fast    ``u_ring.hold_wdata[43]$_DFFE_PP_/Q``  ``u_ring.cmd_wdata[43]$_DFF_P_/D``  0      +8.050  --      --       0.279  0.003  ``u_ring.hold_wdata[43]$_DFFE_PP_/Q`` 0.279
fast    ``u_ring.hold_wdata[53]$_DFFE_PP_/Q``  ``u_ring.cmd_wdata[53]$_DFF_P_/D``  0      +8.066  --      --       0.261  0.011  ``u_ring.hold_wdata[53]$_DFFE_PP_/Q`` 0.262
fast    ``u_ring.hold_wdata[52]$_DFFE_PP_/Q``  ``u_ring.cmd_wdata[52]$_DFF_P_/D``  0      +8.082  --      --       0.247  0.012  ``u_ring.hold_wdata[52]$_DFFE_PP_/Q`` 0.247
======  =====================================  ==================================  =====  ======  ======  =======  =====  =====  ===========================================

The three worst hold paths of mode shift at each corner are these.

======  =====================================  ===========================  =====  ======  ======  =======  =====  =====  ===========================================
Corner  Start                                  End                          Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  =====================================  ===========================  =====  ======  ======  =======  =====  =====  ===========================================
slow    ``u_ring.cmd_wdata[1]$_DFF_P_/Q``      ``u_syn.u_macro/A_DIN[1]``   4      +0.160  1.687   1.975    1.380  0.084  ``rebuffer7375/X`` 0.492
slow    ``u_ring.cmd_wdata[38]$_DFF_P_/Q``     ``u_syn.u_macro/A_DIN[38]``  5      +0.179  1.684   1.975    1.465  0.022  ``hold9373/X`` 0.630
slow    ``u_ring.cmd_wdata[51]$_DFF_P_/Q``     ``u_syn.u_macro/A_DIN[51]``  3      +0.192  1.683   1.975    1.467  0.004  ``hold9438/X`` 0.545
typ     ``u_ring.cmd_wdata[1]$_DFF_P_/Q``      ``u_syn.u_macro/A_DIN[1]``   4      +0.085  1.054   1.205    0.795  0.075  ``rebuffer7375/X`` 0.264
typ     ``u_ring.cmd_wdata[37]$_DFF_P_/Q``     ``u_pt.u_macro/A_DIN[37]``   3      +0.092  1.055   1.103    0.678  0.026  ``rebuffer7548/Y`` 0.222
typ     ``u_lane0.result_data[14]$_DFF_P_/Q``  ``u_rb0.u_macro/A_DIN[14]``  4      +0.108  1.058   1.102    0.761  0.007  ``u_lane0.result_data[14]$_DFF_P_/Q`` 0.253
fast    ``u_ring.cmd_wdata[37]$_DFF_P_/Q``     ``u_pt.u_macro/A_DIN[37]``   3      +0.038  0.706   0.723    0.414  0.024  ``u_ring.cmd_wdata[37]$_DFF_P_/Q`` 0.138
fast    ``u_ring.cmd_wdata[38]$_DFF_P_/Q``     ``u_pt.u_macro/A_DIN[38]``   3      +0.053  0.701   0.723    0.431  0.051  ``rebuffer5137/X`` 0.171
fast    ``u_ring.cmd_wdata[41]$_DFF_P_/Q``     ``u_pt.u_macro/A_DIN[41]``   3      +0.054  0.705   0.723    0.427  0.027  ``rebuffer5152/Y`` 0.156
======  =====================================  ===========================  =====  ======  ======  =======  =====  =====  ===========================================

6 Release 1.1 (T16)
===================

The tile was built again for release 1.1 with shared tie cells, synthesis
buffers removed at the floorplan stage and clock gates on its largest
stored words, which bring its starting utilization to 51.3% (tile
starting utilization record). The first routed layout of that RTL met
sign-off's hold by +0.036 ns, but the flow's own extraction read
-0.027 ns of hold at the slow corner into ``u_syn.u_macro/A_DIN[4]`` from
``u_ring.cmd_wdata[4]``, and flat timing across both levels failed on it.
The global-route estimate had timed the launching branch behind the ring
node's command gate 0.17 ns later than extraction did (1.93 against
1.76 ns), so the repair at global route saw 0.26 ns of hold where the
routed path had none. A repair margin of 0.20 ns in place of 0.15 ns
added 20,668 um2 of hold buffers and moved the final figure only to
+0.045 ns, so the repair of section 2 became the tile's last finishing
step instead (``make tile-final``). On this layout it found three
endpoints under its margin of 0.05 ns, put in 62 hold buffers and routed
135 nets again with no router marker.

``make signoff SIGNOFF_FLAGS=--record PNR_CORES=8`` on a clean checkout of
commit ``35d718a`` built both levels and ran both sign-offs and the
project's own checks in 29.5 minutes on 15 cores. The tile's run ended:

.. code-block:: text

   SIGNOFF PASS snn_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Table 7 compares the main figures with run T14. Power and drop are taken
over the workload's traffic only (specification, section 7.13). T14's
figures over that window come from a run of the power, drop and LVS checks
alone on its layout.

=========================  ============  ============
Figure                     T14           T16
=========================  ============  ============
setup slack, slow (ns)     +0.342        +0.667
hold slack, fast (ns)      +0.038        +0.132
shift setup, slow (ns)     +7.239        +7.122
cells after floorplan      425,619       379,248
stage (um2)
cell area, routed (um2)    441,698       428,966
utilization, sign-off      78.1%         77.1%
synthesized cells          21,181        19,058
clock gates                21            51
IR drop, VDD, traffic      0.065%        0.071%
power, traffic (mW)        35.57         32.91
clock skew (ns)            0.153         0.224
=========================  ============  ============

The worst setup path is now an RB0 read into ``u_lane0.rb_data_q``, because
the SYN read register's hold multiplexer left the path when its enable
became a clock gate, as section 4 proposed. The worst hold path at the
fast corner still runs from the ring's write data into an SRAM data
input. Clock skew grew with the thirty new gated branches; the port
registers stay within 0.091 ns of their mean arrival. The tables below
come from ``scripts/worst_paths.py`` on the run's folder.

The same checkout then ran ``signoff run signoff/snn_tile.toml --release``
on the same layout. It took 7.4 minutes and ended ``SIGNOFF PASS
snn_tile: 30 passed``. A release run leaves the kit's extra DRC rules out
above 10,000 cells, and density was not checked.

The three worst setup paths of mode func at each corner are these.

======  ================================  ======================================  =====  ======  ======  =======  =====  =====  ======================================
Corner  Start                             End                                     Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  ================================  ======================================  =====  ======  ======  =======  =====  =====  ======================================
slow    ``u_syn.u_macro/A_DOUT[28]``      ``syn_rdata_q[28]$_DFF_P_/D``           1      +0.667  2.100   1.980    7.084  0.029  ``u_syn.u_macro/A_DOUT[28]`` 6.757
slow    ``u_syn.u_macro/A_DOUT[19]``      ``syn_rdata_q[19]$_DFF_P_/D``           1      +0.680  2.100   1.937    7.048  0.026  ``u_syn.u_macro/A_DOUT[19]`` 6.759
slow    ``u_syn.u_macro/A_DOUT[34]``      ``syn_rdata_q[34]$_DFF_P_/D``           1      +0.697  2.100   1.973    7.071  0.018  ``u_syn.u_macro/A_DOUT[34]`` 6.757
typ     ``u_lane1.take_older$_DFF_P_/Q``  ``u_lane1.result_data[30]$_DFF_P_/D``   39     +3.666  1.254   1.147    4.345  0.023  ``u_lane1.take_older$_DFF_P_/Q`` 0.296
typ     ``u_lane1.take_older$_DFF_P_/Q``  ``u_lane1.result_data[31]$_DFF_P_/D``   39     +3.729  1.254   1.146    4.292  0.023  ``u_lane1.take_older$_DFF_P_/Q`` 0.296
typ     ``u_lane1.take_older$_DFF_P_/Q``  ``u_lane1.result_data[20]$_DFF_P_/D``   37     +3.743  1.254   1.133    4.245  0.025  ``u_lane1.take_older$_DFF_P_/Q`` 0.296
fast    ``tsp_credit``                    ``u_spike_out.credits[4]$_DFF_PP0_/D``  7      +4.324  0.848   0.747    0.663  0.029  ``input45/X`` 0.172
fast    ``tsp_credit``                    ``u_spike_out.credits[3]$_DFF_PP0_/D``  6      +4.427  0.848   0.747    0.560  0.028  ``input45/X`` 0.172
fast    ``tsp_credit``                    ``u_spike_out.credits[2]$_DFF_PP0_/D``  5      +4.498  0.848   0.747    0.489  0.028  ``input45/X`` 0.200
======  ================================  ======================================  =====  ======  ======  =======  =====  =====  ======================================

The three worst hold paths of mode func at each corner are these.

======  =========================================  =====================================  =====  ======  ======  =======  =====  =====  ===============================================
Corner  Start                                      End                                    Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  =========================================  =====================================  =====  ======  ======  =======  =====  =====  ===============================================
slow    ``u_ring.cmd_wdata[57]$_DFF_P_/Q``         ``u_syn.u_macro/A_DIN[57]``            3      +0.294  1.819   2.100    1.580  0.002  ``hold5761/X`` 0.560
slow    ``u_ring.cmd_wdata[60]$_DFF_P_/Q``         ``u_syn.u_macro/A_DIN[60]``            3      +0.303  1.819   2.100    1.584  0.003  ``hold5759/X`` 0.571
slow    ``u_ring.cmd_wdata[61]$_DFF_P_/Q``         ``u_syn.u_macro/A_DIN[61]``            3      +0.304  1.810   2.100    1.623  0.001  ``hold5757/X`` 0.596
typ     ``u_ring.cmd_wdata[57]$_DFF_P_/Q``         ``u_syn.u_macro/A_DIN[57]``            3      +0.208  1.131   1.278    0.985  0.002  ``hold5761/X`` 0.351
typ     ``u_ring.cmd_wdata[60]$_DFF_P_/Q``         ``u_syn.u_macro/A_DIN[60]``            3      +0.213  1.131   1.278    0.987  0.003  ``hold5759/X`` 0.358
typ     ``u_ring.cmd_wdata[61]$_DFF_P_/Q``         ``u_syn.u_macro/A_DIN[61]``            3      +0.214  1.126   1.278    1.009  0.001  ``hold5757/X`` 0.373
fast    ``scan_in[2]``                             ``u_ring.hold_wdata[59]$_DFF_P_/SCD``  1      +0.132  0.487   0.552    0.140  0.006  ``hold5784/X`` 0.122
fast    ``u_ring.cmd_wdata[45]$_DFF_P_/Q``         ``u_pt.u_macro/A_DIN[45]``             5      +0.135  0.750   0.782    0.552  0.031  ``rebuffer753/Y`` 0.172
fast    ``u_decode.issue_weight[27]$_DFFE_PP_/Q``  ``u_lane0.add_weight[2]$_DFF_P_/SCD``  0      +0.136  0.751   0.859    0.173  0.002  ``u_decode.issue_weight[27]$_DFFE_PP_/Q`` 0.173
======  =========================================  =====================================  =====  ======  ======  =======  =====  =====  ===============================================

The three worst setup paths of mode shift at each corner are these.

======  ===================================  ==================================  =====  ======  ======  =======  =====  =====  =========================================
Corner  Start                                End                                 Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  ===================================  ==================================  =====  ======  ======  =======  =====  =====  =========================================
slow    ``u_ring.hold_wdata[42]$_DFF_P_/Q``  ``u_ring.cmd_wdata[42]$_DFF_P_/D``  0      +7.122  --      --       0.836  0.026  ``u_ring.hold_wdata[42]$_DFF_P_/Q`` 0.836
slow    ``u_ring.hold_wdata[53]$_DFF_P_/Q``  ``u_ring.cmd_wdata[53]$_DFF_P_/D``  0      +7.192  --      --       0.782  0.018  ``u_ring.hold_wdata[53]$_DFF_P_/Q`` 0.782
slow    ``u_ring.hold_wdata[52]$_DFF_P_/Q``  ``u_ring.cmd_wdata[52]$_DFF_P_/D``  0      +7.211  --      --       0.758  0.030  ``u_ring.hold_wdata[52]$_DFF_P_/Q`` 0.758
typ     ``u_ring.hold_wdata[42]$_DFF_P_/Q``  ``u_ring.cmd_wdata[42]$_DFF_P_/D``  0      +7.691  --      --       0.491  0.024  ``u_ring.hold_wdata[42]$_DFF_P_/Q`` 0.491
typ     ``u_ring.hold_wdata[53]$_DFF_P_/Q``  ``u_ring.cmd_wdata[53]$_DFF_P_/D``  0      +7.735  --      --       0.463  0.017  ``u_ring.hold_wdata[53]$_DFF_P_/Q`` 0.463
typ     ``u_ring.hold_wdata[52]$_DFF_P_/Q``  ``u_ring.cmd_wdata[52]$_DFF_P_/D``  0      +7.744  --      --       0.448  0.027  ``u_ring.hold_wdata[52]$_DFF_P_/Q`` 0.448
fast    ``u_ring.hold_wdata[42]$_DFF_P_/Q``  ``u_ring.cmd_wdata[42]$_DFF_P_/D``  0      +8.008  --      --       0.296  0.021  ``u_ring.hold_wdata[42]$_DFF_P_/Q`` 0.296
fast    ``u_ring.hold_wdata[53]$_DFF_P_/Q``  ``u_ring.cmd_wdata[53]$_DFF_P_/D``  0      +8.031  --      --       0.283  0.015  ``u_ring.hold_wdata[53]$_DFF_P_/Q`` 0.283
fast    ``u_ring.hold_wdata[52]$_DFF_P_/Q``  ``u_ring.cmd_wdata[52]$_DFF_P_/D``  0      +8.034  --      --       0.274  0.024  ``u_ring.hold_wdata[52]$_DFF_P_/Q`` 0.274
======  ===================================  ==================================  =====  ======  ======  =======  =====  =====  =========================================

The three worst hold paths of mode shift at each corner are these.

======  =========================================  =====================================  =====  ======  ======  =======  =====  =====  ===============================================
Corner  Start                                      End                                    Cells  Slack   Launch  Capture  Cell   Wire   Largest stage
======  =========================================  =====================================  =====  ======  ======  =======  =====  =====  ===============================================
slow    ``u_ring.cmd_wdata[57]$_DFF_P_/Q``         ``u_syn.u_macro/A_DIN[57]``            3      +0.294  1.819   2.100    1.580  0.002  ``hold5761/X`` 0.560
slow    ``u_ring.cmd_wdata[60]$_DFF_P_/Q``         ``u_syn.u_macro/A_DIN[60]``            3      +0.303  1.819   2.100    1.584  0.003  ``hold5759/X`` 0.571
slow    ``u_ring.cmd_wdata[61]$_DFF_P_/Q``         ``u_syn.u_macro/A_DIN[61]``            3      +0.304  1.810   2.100    1.623  0.001  ``hold5757/X`` 0.596
typ     ``u_ring.cmd_wdata[57]$_DFF_P_/Q``         ``u_syn.u_macro/A_DIN[57]``            3      +0.208  1.131   1.278    0.985  0.002  ``hold5761/X`` 0.351
typ     ``u_ring.cmd_wdata[60]$_DFF_P_/Q``         ``u_syn.u_macro/A_DIN[60]``            3      +0.213  1.131   1.278    0.987  0.003  ``hold5759/X`` 0.358
typ     ``u_ring.cmd_wdata[61]$_DFF_P_/Q``         ``u_syn.u_macro/A_DIN[61]``            3      +0.214  1.126   1.278    1.009  0.001  ``hold5757/X`` 0.373
fast    ``scan_in[2]``                             ``u_ring.hold_wdata[59]$_DFF_P_/SCD``  1      +0.132  0.487   0.552    0.140  0.006  ``hold5784/X`` 0.122
fast    ``u_ring.cmd_wdata[45]$_DFF_P_/Q``         ``u_pt.u_macro/A_DIN[45]``             5      +0.135  0.750   0.782    0.552  0.031  ``rebuffer753/Y`` 0.172
fast    ``u_decode.issue_weight[27]$_DFFE_PP_/Q``  ``u_lane0.add_weight[2]$_DFF_P_/SCD``  0      +0.136  0.751   0.859    0.173  0.002  ``u_decode.issue_weight[27]$_DFFE_PP_/Q`` 0.173
======  =========================================  =====================================  =====  ======  ======  =======  =====  =====  ===============================================
