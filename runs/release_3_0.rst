.. ===========================================================================
.. release_3_0.rst : release 3.0, the 133.3 MHz grade
.. ===========================================================================

===========================================================
Release 3.0 at 7.5 ns (runs T20 to T26, C24 and C25)
===========================================================

1 Change
========

Release 3.0 closes both levels with ``clk`` at 7.5 ns (133.3 MHz) as a new
implementation from the sources, in release 2.0's outlines, pins, grid
and macro places. The sources hold release 2.1's read-and-clear, merged
exactly as its patch applied to release 2.0, and the locked testbench and
reference model are those merged files. The RTL is otherwise release
2.1's: no placed or routed report showed a path that the layout could not
close, so no RTL change was made. Four things changed in the flow, each
judged on placed or routed layouts below: synthesis at high effort, a
clock branch of its own for each SYN and RB macro ahead of its read
registers, buffered trees for the synchronized resets, and the spare mix
and sites.

Figures of the released layouts come from the whole sign-off run of
section 8 unless they name another run.

2 Starting utilization (runs T20, T21)
======================================

The tile may start at 52% of its core less the macros, 384,514 um2,
counted after the floorplan stage with the spares. Table 1 gives the
start of each netlist, from ``make check-floorplan`` on its floorplan
database (runs without a name were floorplans only).

=====================================================  =====  ===========  =======
Tile netlist                                           Run    Cells (um2)  Start
=====================================================  =====  ===========  =======
release 2.0 (commit ``8bc01dd``), 8.5 ns               T19    383,513      51.87%
merged sources, 8.5 ns, medium effort                  --     384,653      52.02%
merged sources, 7.5 ns, medium effort                  T20    385,594      52.15%
merged sources, 7.5 ns, high effort                    T21    383,027      51.80%
bound                                                  --     384,514      52%
=====================================================  =====  ===========  =======

The read-and-clear itself is a handful of gates, but synthesis of the
merged sources at 8.5 ns came out 1,140 um2 larger than release 2.0's,
most of it 154 more inverters and 54 more AND gates spread over the
netlist, and the 7.5 ns clock added 942 um2 more, in the accumulate loop
and the update's arithmetic, where synthesis's estimate left 0.09 ns to
spare. Run T20 failed the floorplan check at 52.15%. Downsizing every
cell above its smallest size would have recovered at most 414 um2.
Synthesis at high effort, which also builds at medium effort and keeps the
better netlist, gave 2,568 um2 less logic at the same 7.5 ns clock and
still met it by its own estimate (0.002 ns to spare), so run T21 starts at
51.80% and leaves 1,487 um2 below the bound. Release 1.1's recovery (tie
sharing, no synthesis buffers at the floorplan, clock gates on stored
words) is kept, and the spares keep their 3,810 um2. The setting also
applies to the top and to the sky130 reference.

At placement with ideal clocks (Table 2) the tile's only failing paths
were the SYN and RB reads into their read registers.

=====  =====================================  ==========  ==========  =========
Run    Tile                                   WNS (ns)    TNS (ns)    Cells um2
=====  =====================================  ==========  ==========  =========
T20    7.5 ns, medium effort                  -0.583      -7.231      415,684
T21    7.5 ns, high effort                    -0.297      -3.537      412,693
=====  =====================================  ==========  ==========  =========

3 SRAM clock advance (runs T21, T22, T26)
=========================================

The read paths set the grade (specification, section 13.2). The clock
tree hook takes the clock pins of the SYN and RB macros off the clock net
before the tree is built (``flow/common/pre_cts.tcl``), and after it hangs
each macro on a branch of its own (``flow/common/macro_clock.tcl``): the
branch leaves the register tree on the clock path of the macro's first
read register, at the deepest tree net from which one ``sg13g2_buf_8``
still brings the macro's clock 0.45 ns ahead of the mean of its read
registers, without OCV derate. A trim then adds a ``sg13g2_buf_4`` in
front while the advance exceeds the plan by more than 0.1 ns and stays
above it. The macros and their read registers are found by query (SRAM
masters named in ``MACRO_CLOCK_ADVANCE``, registers reached from the
macro's outputs). NS and PT stay on the register tree.

``make tile-macro-clocks`` reports each macro on the placed layout with
the tree built and propagated (``4_cts``) and on the routed one. Run T26
is run T25's placement with ``MACRO_CLOCK_ADVANCE`` left empty, built to
the tree, so the macros' clocks hang on the register tree as in release
2.0. Table 3 compares it with the released tile's placed layout (run
T25), at the slow corner with placement estimates (times in ns; the
nominal advance is without derate, the timed one as the setup check sees
it, without CRPR).

=============  ===============  ===============  ==============  ==============
Macro          Advance,         Advance,         Read slack      Input setup
               nominal          timed
               (T26 / T25)      (T26 / T25)      (T26 / T25)     (T26 / T25)
=============  ===============  ===============  ==============  ==============
SYN            0.129 / 0.558    -0.092 / 0.377   -0.183 / 0.341  2.046 / 1.785
RB0            0.116 / 0.539    -0.104 / 0.359   -0.297 / 0.258  2.748 / 2.307
RB1            0.069 / 0.591    -0.153 / 0.409   -0.322 / 0.316  2.744 / 2.016
=============  ===============  ===============  ==============  ==============

Without the branch the three reads miss by 0.18 to 0.32 ns with the tree
built (run T26: setup -0.322 ns, TNS -15.412 ns), which is the review's
case G1. With it every read meets, and the paths into the macros, which
lose the advance, keep more than 1.5 ns. Hold at the read registers keeps
about 2 ns at the fast corner. The first routed run with the branch (T22)
met at +0.484 ns in sign-off's slack check.

4 Reset trees (runs T22 to T24)
===============================

In run T22 the core reset reached the registers from its synchronizer
through the scan bypass multiplexer and a chain of nine repair buffers,
four of them ``rebuffer`` cells of one drive, arriving at 6.38 ns at the
clock tree stage with +2.37 ns of recovery slack. The placement hook now
holds both synchronized reset nets through the timing-driven placement
(``flow/common/reset_hold.tcl``), whose repair made that chain, and after
it builds each net's tree (``flow/common/reset_tree.tcl``): the loads are
cut into groups of at most eight, the kit's fanout limit, by cutting the
longer side of their bounding box in proportion to the groups on either
side, each group gets a ``sg13g2_buf_8`` at its centre, and the buffers
are grouped the same way until the root drives eight or fewer. Tree nets
and buffers are dont_touch. The core reset's 1,432 loads take three levels
of 205 buffers, the ring reset's 24 loads one level of three.

Run T23 built the tree at the first placement, before the loads had their
final places, and its leaves drove up to 0.22 pF at 0.45 ns of slew. Run
T24 builds it after the timing-driven placement. Table 4 gives the core
reset's worst recovery path.

=====  ===================================  =============  ============  =========
Run    Reset distribution                   Arrival (ns)   Recovery      Cells um2
                                            at cts         slack, GDS
=====  ===================================  =============  ============  =========
T22    repair's buffer chain                6.38           +1.99         429,269
T23    tree at the first placement          4.14           --            435,407
T24    tree after timing-driven placement   --             +4.87         436,111
=====  ===================================  =============  ============  =========

Recovery and removal are timed at both corners by sign-off's slack check,
which passed in every routed run.

5 Spares (runs T24, T25)
========================

The count and area stay (300 spares and 80 ties, 3,810 um2). Two and2_1
of each site's AND group became inverters, and all of a site's inverters
are now ``sg13g2_inv_2``: four of them take the width of the two and2_1
and two inv_1 they replace, and one master lets the ECO mapping count
every inverter. A site holds 40 and2_1 and 80 inv_2 in all, against 80
and 40. Site access0 became ring0, on the ring node's command copy, whose
registers release 2.1 had to reach from spares 94 to 149 um away. Release
3.0's placement moved the access unit, the spike output and step control
to the spine's right edge, up to 389 um from their sites of release 2.0,
so run T25 also moved access1 to access3 and step0 to their units.
``make check-spares`` passes at both levels; ``runs/spare_groups.rst``
gives every group's distance.

6 Clock trees
=============

Both levels' trees are the tree builder's, from ``sg13g2_buf_*`` and
``sg13g2_inv_*`` (the kit has no cells made for clocks), with clusters of
eight sinks at most and a skew bound of 0.15 ns. The builder builds each
clock's trunk as an H-tree and each branch behind a clock gate as a tree
of its own, and takes inverters in pairs where they are faster than a
buffer, so every sink sees the rising edge. Section 8.3 gives each level's
tree cells by master. The top's 272 inverters of release 2.0 were all of
that kind: 270 stood in the branches behind the top's clock gates and two
in ``ring_clk``'s tree, and its trunk held buffers only. Release 3.0's top
tree holds no inverter; the tile's gated branches hold most of its.

7 The testbench at 7.5 ns
=========================

Before (commit ``036b128``): the testbench's resets run did not end at
7.5 ns, on the RTL or on any netlist. Its clear from the first ring cycle
after ``ring_rst_n`` waited, for each node, for a ``ring_clk`` edge at
which the ``clk`` phase falls in each quarter of the ``clk`` period in
turn. Every ``clk`` edge of the testbench lies on a 3.75 ns grid (half
periods of 3.75 ns, and of 60 ns while the clock is slowed), and
``ring_clk`` starts at 3.1 ns and steps 40 ns, so at a ring edge the phase
took only three values 2.5 ns apart (0.6, 3.1 and 5.6 ns, or those plus
3.75 ns) and one quarter never came. The run stopped at its 20 ms
watchdog. At 8.5 ns the phase takes 17 values and the run passed; at
10.0 ns it takes one. The testbench was locked, so the run, and the
coverage, mutant and gatesim checks that need every run to pass, stood in
``tb/pending``, and ``make bench-resets`` ran the resets run at 8.5 ns in
their place.

After (commit ``67d5b66``): the testbench moves the phase instead of
waiting for it. Where a ring edge's planned phase misses the wanted
quarter, one high half of ``clk`` is stretched, while the cluster is
quiet, by the part of a period that brings the phase into the middle of
the quarter at a ring edge one or two ring periods later; the plan and its
check after the reset are as before. The read-and-clear from the first
ring cycle (quarters 0 and 2) does the same. Each loop tallies the quarter
reached. The diff against ``036b128``'s testbench is 50 added lines in
three files and the emptied ``tb/pending`` (testbench description, section
8, Table 11). ``make bench-periods`` ran all twelve runs on the RTL at 7.5,
8.5, 10.0 and 12.5 ns: all 48 passed, and every quarter of both loops was
reached at all five nodes at every period. ``make bench-periods-broken``
saw the check fail on a copy that moves no phase, whose resets run stopped
at the watchdog at 7.5 and 10.0 ns. The simulator named in
``tools/README.rst`` ran all twelve runs on the RTL of ``67d5b66`` at
7.5 ns in four states and passed them (the workload at 40,734 cycles and
1.26088, as in Verilator), and the resets run at 10.0 ns too, with every
quarter reached at both periods (306,106 and 249,051 cycles, against
Verilator's 306,068 and 249,015). ``make bench-resets`` and its
broken run left the Makefile and ``make signoff``.

The other runs passed at 7.5 ns before the change too. The workload prints 40,734 cycles for its
window, against 40,657 at 8.5 ns: the cluster takes the 1,600th event
40,028 cycles into the window at both periods and every tile's
``SYN_EVENTS`` stops at the same cycle, but the window's end bound comes
from the testbench's counter polls over the 40 ns ring, which take more
7.5 ns cycles. The workload figure is 1.26088 at seed 1. The phase change
does not touch the workload run, and both figures are the same after it.

8 Sign-off (runs T25 and C25)
=============================

The first whole sign-off of runs T25 and C25, on the working build of
commit ``28fc16a``, ended ``SIGNOFF OPEN`` on the same items, but CI on
a clean clone then failed its placement gate: the 205 reset-tree buffers
and the SRAM branch buffers, made after the supply grid, had their supply
pins unconnected in the placed database (416 pins), which the flow's later
stages connected, so the routed layouts passed LVS. Both hooks now join
the new buffers to the supplies where they make them (commit
``0ad9257``). Placement and clock tree came out the same, and the routed
figures moved by 0.004 ns (tile setup) and less elsewhere in the tile.
The figures here are those of the rebuild.

``make signoff SIGNOFF_FLAGS=--record PNR_CORES=8`` on the working build
of commit ``0ad9257`` rebuilt both levels and ran the sign-off command on
the tile and the cluster and every project check, in 67.7 minutes on
15 cores. It wrote ``runs/signoff.csv``. Both levels ended ``SIGNOFF
OPEN``: 25 checks passed at each, and every open item is the locked
testbench's resets run of section 7 with the checks that need it (bench,
coverage, mutants and gatesim; at the cluster also levels, since the tile
is open). No other check failed. Lines from the reports:

.. code-block:: text

   snn_tile     slack setup/func/slow_1p08V_125C | 0.31588 ns (at least 0),
                u_rb0.u_macro/B_DOUT[15] to u_lane0.rb_data_q[15]$_DFF_P_/D
   snn_tile     slack recovery/func/slow_1p08V_125C | 5.24 ns (at least 0)
   snn_tile     ir drop/VDD | 0.08425 % (at most 1.5), 1.01 mV
   snn_tile     power total | 46.56 mW on the run test=workload, mode func
   snn_tile     clocks port_skew/func/slow_1p08V_125C/clk | 0.097313 ns (at most 0.5)
   snn_cluster  slack setup/func/slow_1p08V_125C | 0.99037 ns (at least 0),
                u_access.holds_count[0]$_DFF_PP0_/Q to u_access.holds_count[31]$_DFF_PP0_/D
   snn_cluster  ir drop/VDD | 0.40642 % (at most 1), 4.88 mV at u_tile1
   snn_cluster  SIGNOFF OPEN snn_cluster (not signed off): 25 passed; open: bench,
                coverage, mutants, gatesim, levels

8.1 Figures
-----------

Table 5 gives release 3.0's figures against release 2.1's (runs TE2 and
CE2, whose timing, power and drop equal release 2.0's T19 and C23).

======================================  ==================  ==================
Figure                                  2.1 at 8.5 ns       3.0 at 7.5 ns
======================================  ==================  ==================
tile setup / hold slack (ns)            +0.507 / +0.115     +0.316 / +0.124
cluster setup / hold slack (ns)         +2.521 / +0.097     +0.990 / +0.094
flat setup / hold, flow's extraction    +0.554 / +0.106     +0.328 / +0.066
flat setup / hold, RC corners           +0.505 / +0.071     +0.315 / +0.068
tile starting utilization               51.9%               51.8%
tile routed cell area (um2)             434,380             435,035
cells synthesized, four tiles and top   88,252              86,754
cells routed, four tiles and top        112,548             111,420
power, tile / cluster (mW)              40.8 / 168.9        46.6 / 192.6
static IR drop on VDD, tile / cluster   0.059% / 0.356%     0.084% / 0.406%
workload, seed 1 / least of 1 to 10     1.26327 / 1.25403   1.26088 / 1.25163
======================================  ==================  ==================

The tile's worst path is now RB0's read, which the advance leaves at
+0.316 ns; the cluster's is a counter's sum in its access unit. Power rises with the
clock and the shorter window (the same traffic in 305.5 us against
345.6 us), and the drop with it. The project's own checks all passed:
scan shift through all 14 chains, the four-state reset check on the RTL
and the routed netlists, flat timing at both extractions, the floorplan
and spare checks, port result 1 (40,734 cycles on both kits at 7.5 ns,
40,476 at 12.5 ns), the workload at seeds 1 to 10, the clear's unit
testbench and its two broken copies, the SRAM clock report and its bad
input, and ``bench-resets`` with its broken run.

8.2 SRAM clocks on the routed tile
----------------------------------

Table 6 gives ``make tile-macro-clocks`` on the routed tile with the
flow's extraction at the slow corner, hold at the fast corner (times in
ns).

======  =========  =========  ==========  ==========  ===========  =========
Macro   Pin        Advance,   Advance,    Read slack  Input setup  Read hold
        arrival    nominal    timed                                (fast)
======  =========  =========  ==========  ==========  ===========  =========
SYN     1.558      0.610      0.431       +0.407      +2.126       +1.979
RB0     1.549      0.573      0.397       +0.328      +2.488       +2.006
RB1     1.551      0.609      0.431       +0.379      +2.369       +2.009
NS      2.053      0.053      -0.146      +0.659      +3.456       +1.761
PT      2.053      -0.016     -0.210      +0.529      +3.727       +1.806
======  =========  =========  ==========  ==========  ===========  =========

The branches give 0.57 to 0.61 ns, 0.12 to 0.16 ns over the plan,
because the tree's levels lie 0.15 to 0.2 ns apart: the trim took a
``sg13g2_buf_4`` into RB0's branch, and for SYN and RB1 one more buffer
would have brought the clock under the plan. The surplus costs the macro inputs, which keep
more than 2.1 ns. Sign-off's worst read, RB0 at +0.316 ns, is within
0.012 ns of the flow's figure.

8.3 Clock trees and skew
------------------------

Table 7 gives the routed trees' cells by master, from the routed DEFs
of runs T25 and C25. The tile's inverters stand almost all in the
branches behind its 51 clock gates, in pairs; the SRAM branches are three
of the tile's ``sg13g2_buf_8`` and one of its ``sg13g2_buf_4``.

======  ==========================================  ====================================
Level   Buffers                                     Inverters
======  ==========================================  ====================================
tile    353: buf_1 34, buf_2 19, buf_4 198,         656: inv_1 36, inv_2 109, inv_4 375,
        buf_8 94, buf_16 8                          inv_8 122, inv_16 14
top     476: buf_1 38, buf_2 21, buf_4 314,         0
        buf_8 89, buf_16 14
======  ==========================================  ====================================

Sign-off's port-register skew is 0.097 ns in the tile and 0.043 ns in the
top at the slow corner, against a window of 0.5 ns. The top's registers
arrive at 2.625 ns on average at the slow corner and the tile's registers
within the cluster at 2.480 ns (``make cluster-clock-latency``), 0.15 ns
apart, which the tile links' 3.0 ns outside part covers.

8.4 Release run of the first build
----------------------------------

``make signoff SIGNOFF_FLAGS=--release PNR_CORES=8`` on a clean checkout
of commit ``036b128`` took 42.8 minutes. Its layouts equalled the record
of ``runs/release_3_0_base.sha256`` in DEF and GDS, its figures equalled
``runs/signoff.csv`` (record check 17 of 17 at each level), and every
project check passed. Both levels ended ``SIGNOFF FAIL``, because
``--release`` fails the open items of section 7:

.. code-block:: text

   SIGNOFF FAIL snn_tile (not signed off): 25 passed; failed: bench, coverage,
     mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL snn_cluster (not signed off): 25 passed; failed: bench, coverage,
     mutants, gatesim, levels; not applicable: lock, frozen, rebuilt, faults

The lock check had nothing to compare in that checkout, which stands
apart from the lock; every working-tree run passed it.

8.5 Sign-off with the testbench's phase move
--------------------------------------------

``make signoff SIGNOFF_FLAGS=--record PNR_CORES=8`` on the working build
of commit ``67d5b66`` (section 7) found every layout stage's inputs
unchanged, so both levels are the layouts of runs T25 and C25, and the
closing comparison found their DEF and GDS equal to
``runs/release_3_0_base.sha256``. It ran the sign-off command on the tile
and the cluster and every project check in 49.4 minutes on 15 cores, with
the simulator runs of section 7 beside it for part of the time. Both
levels ended ``SIGNOFF PASS``, and every figure that the command records
came out as before, so ``runs/signoff.csv`` was written again with the
same content. Lines from the reports:

.. code-block:: text

   snn_tile     PASS  bench        16 of 16 items passed, 83 s
                  note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   snn_tile     PASS  gatesim      24 of 24 items passed, 688 s
   snn_tile     PASS  coverage     lines 99.38 % (802 of 807), branches 99.241 % (392 of 395)
   snn_tile     PASS  mutants      all 29 of 30 caught, control 20 of 20 caught
                  note: survivor 10 (all): rtl/snn_tile.sv:495: syn_read_d stuck at 1
   snn_tile     SIGNOFF PASS snn_tile: 29 passed; not applicable: frozen, rebuilt,
                levels, faults, record
   snn_cluster  PASS  bench        16 of 16 items passed, 83 s
   snn_cluster  PASS  gatesim      24 of 24 items passed, 297 s
   snn_cluster  PASS  coverage     lines 99.5 % (995 of 1000), branches 99.175 % (481 of 485)
   snn_cluster  PASS  mutants      all 28 of 30 caught, control 20 of 20 caught
                  note: survivor 30 (all): rtl/snn_row_fetch.sv:209:
                  u_tile0.u_fetch.skid_valid[1] stuck at 0 in 'skid_valid[i] & skid_step[i][0]'
                  note: survivor 31 (all): rtl/snn_acc_lane.sv:211: u_tile1.u_lane1.upd_data_valid stuck at 1
   snn_cluster  PASS  levels       1 of 1 items passed
   snn_cluster  SIGNOFF PASS snn_cluster: 30 passed; not applicable: frozen, rebuilt,
                faults, record

The gatesim check passed all twelve runs on the synthesized and the routed
netlist of each level from each of its four start states. The timing,
electrical, power, drop, DRC, LVS and antenna figures equal those of
section 8 (tile +0.316/+0.124 ns, cluster +0.990/+0.094 ns, 46.56 and
192.58 mW). The project's checks all passed, among them ``bench-periods``
and its broken run, which replace ``bench-resets``.

The three mutant survivors are those of release 1.1 (testbench
description, section 5): the SYN read-data register's gate enable stuck
high, the tag of tile 0's second row-fetch skid entry, and
``upd_data_valid`` of tile 1's lane 1 stuck high. Each draw is the sign-off
command's own at seed 1, so they were drawn again at 7.5 ns and survived
again; they stay listed with their argument, which is not a proof. No
other mutant survived, so no test was added. Every drawn mutant of the
read-and-clear's logic was caught (``read_clear`` stuck at 0 at both
levels). The command counts a mutant as caught when a run fails or hangs
on it. At the tile five mutants were counted as hung in this run and six
in a run of the same checks on the same sources an hour earlier, with the
same survivors: which run first ends on a mutant, and whether it ends in
time, moves with the machine's load. The draws set aside 16 mutants at
the tile and 17 at the cluster by the command's rule and drew others.

The tile's bench note reads 49 s for the twelve runs together, over the
40 s that the command asks for, while the cluster's, which runs the same
twelve runs, read 37.5 s (the command's ``rtl_simulation_s``). Both are the
sum of each run's wall time with the command's other checks, and for the
tile also the simulator runs of section 7, sharing the machine; ``make
bench-periods`` read 34.0 s for the twelve runs at 7.5 ns, four at a
time, with nothing else running. Release 3.0's first build read 28.6 and
39.0 s without the ``resets`` run, which then stopped at the watchdog
after about 85 s and was not counted.

8.6 Release run
---------------

``make signoff SIGNOFF_FLAGS=--release PNR_CORES=8`` on a clean checkout
of commit ``01b9c88`` (release 3.0) rebuilt both levels from the sources in
an empty build folder, ran both sign-offs and every project check, and
took 40.1 minutes on 15 cores with nothing else running. Its DEF and GDS
equalled ``runs/release_3_0_base.sha256`` at both levels, and both levels
ended ``SIGNOFF PASS``, the record check at 17 of 17 figures at each. The
lock check had nothing to compare in that checkout, which stands apart
from the lock; every working-tree run passed it.

.. code-block:: text

   snn_tile     PASS  bench   16 of 16 items passed, 64 s
                  note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
   snn_tile     PASS  record  17 of 17 items passed
   SIGNOFF PASS snn_tile: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   snn_cluster  PASS  bench   16 of 16 items passed, 122 s
                  note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   snn_cluster  PASS  levels  1 of 1 items passed
   snn_cluster  PASS  record  17 of 17 items passed
   SIGNOFF PASS snn_cluster: 30 passed; not applicable: lock, frozen, rebuilt, faults

The bench notes of this run are over the command's 40 s, as the tile's
was in section 8.5, with only the command's own checks beside them.

CI on a clean clone of ``01b9c88`` with an empty HOME, after the release
run, ended "CI: 9 passed, 0 failed" in 9.8 minutes. Its lock, design,
bench, coverage and mutant checks at the cluster and its lock, design,
bench and coverage checks at the tile passed (the runs took 41 and 43 s
there).

9 Not checked
=============

The kit's extra DRC rules ran at the tile, not at the cluster, and density
at neither. The SRAMs' fast views are at -55 C beside the cells' -40 C.
The SRAM power correction rests on tile 0's accesses. The mutant
survivors are argued, not proved, to change no port. The four testbench
files of the phase change stand outside the lock until their diff has
been read.
