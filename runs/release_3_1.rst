.. ===========================================================================
.. release_3_1.rst : release 3.1, power recovery at 133.3 MHz
.. ===========================================================================

===================================================================
Release 3.1, power recovery at 7.5 ns (runs T27 to T33, C26 to C33)
===================================================================

1 Breakdown of release 3.0
==========================

The power breakdown (``make power-breakdown-tile``, ``make
power-breakdown-cluster``; specification, section 14.1) was run first on
release 3.0's routed levels, runs T25 and C25, with the workload
simulated on their own netlists over the sign-off window. It gives the
tile 46.05 mW against sign-off's 46.56 mW (-1.1%) and the cluster
190.60 mW against 192.58 mW (-1.0%), within the stated 3%. The
difference is the switching of the SRAMs' read data nets and the
registers behind them, 0.6 mW, which the breakdown's analysis does not
propagate from a macro's outputs. Table 1 gives the tile's groups.

==========================  ========  =========  =======  ========
Group (T25)                 Internal  Switching  Leakage  Total mW
==========================  ========  =========  =======  ========
SRAMs                       15.319    0.000      0.001    15.320
SRAM correction                                           9.480
clock tree and 51 gates     2.259     2.892      0.000    5.152
registers                   11.389    1.031      0.003    12.422
combinational logic         1.073     2.602      0.002    3.677
total                                                     46.052
==========================  ========  =========  =======  ========

The lines of the breakdown that gave the release's changes their reasons
are these (report sections in brackets):

* registers off every clock gate [5]: 97 groups, 869 bits, 4.35 mW at
  their clock pins. The largest were the row fetch's skid entries (192
  bits, 987 uW, load 33.9%), the decode's issue words (62 bits, 268 uW,
  33%), the access unit's six counters (192 bits, 1,011 uW, 0 to 3.9%,
  SYN_EVENTS 62.8%), THRESHOLD, V_RESET and the snapshot (80 bits,
  456 uW, 0%), the event queue's input and head words (60 bits, 284 uW,
  2.1%), the step control's six words (96 bits, 495 uW, 0 to 0.25%) and
  the spike output word (24 bits, 118 uW, 0.36%);
* clock gates [4]: each lane's gate open in 94.1% and 93.6% of the
  cycles with 223 sinks and about 410 uW of tree below it, and the
  neuron update's one gate open in 56.5% with 611 sinks and 749 uW of
  tree below it;
* units [2]: the update's registers 2.80 mW and each lane's 1.92 mW;
* clock tree [3]: 981 cells on ``clk`` in 26 levels; the trunk above
  every gate drew 3.118 mW (60.5% of the tree) in 309 cells but held 24%
  of the tree's wire capacitance, and levels 21 to 25 drew 3.36 mW;
* the top [5]: 94 ungated groups, 838 bits, 3.95 mW at their clock pins,
  among them the broadcast's tile words (120 bits, 564 uW, 2.1%), the
  skid's two entries (144 bits, 646 uW, 2.1%), the merge's watermarks
  (64 bits, 323 uW, 0.25%), the merge FIFOs' head words (96 bits,
  475 uW, 0.3%) and the counters and snapshot (128 bits, 704 uW, 0 to
  3.9%); the top's own cells drew 6.39 mW, 2.21 mW of it in the tree.

The SRAMs' 24.80 mW are set by their accesses (section 5).

2 Changes
=========

Table 2 lists the changes, each with the breakdown line of section 1 that
gave its reason and its commit. The RTL changes keep every port's cycle
timing: the locked testbench's logs of all twelve runs at 7.5 ns are
equal to release 3.0's apart from wall times and paths, and all twelve
pass at 8.5, 10.0 and 12.5 ns.

===================================  ========================================  =========
Change                               Reason (section 1)                         Commit
===================================  ========================================  =========
gates on the tile's low-load words:  ungated groups of the access unit, step    ``ceb7653``
counters, registers, snapshot,       control, decode, fetch, event queue and
step words, issue words, skid        spike output
entries, queue words, output word
lane clocked by stage (5 gates a     lane gates open 94%, lane registers        ``7fc3fea``
lane)                                1.92 mW
update clocked by stage (12 gates),  update gate open 56.5%, 611 sinks,          ``50af4b7``
383 hold multiplexers removed,       registers 2.80 mW
input adder isolated
gates on the top's low-load words    the top's ungated groups                    ``22accca``
(21 gates)
tile tree aims at 0.15 ns leaf slew  trunk 60.5% of tree power, levels 21-25    ``6c4ccce``
                                                                                 ``211be21``
power recovery before the routed     sizing, last                               ``7e86b22``
repair, 0.5 ns margin
===================================  ========================================  =========

3 Judgement on the clock-tree database
======================================

Each change was laid out to the clock tree with propagated clocks and
judged there (design review, row P2): the flow's clock-tree timing at
both corners (setup and hold, the clock-gating checks among them), the
SRAM clock report, the starting utilization from a floorplan-stage run
at high effort, and power from the breakdown at ``POWER_STAGE=cts``,
the workload simulated on the clock-tree netlist. The changes were
added one after another, so each run holds all changes above it. Table 3
gives the tile's runs.

=====  ======================  =======  =======  ======  ======  ========  ========  ==========  ===========
Run    Change added            Setup    Hold     Tree    Regs    Logic     Total     Start       SRAM advance
                               slow     fast     mW      mW      mW        mW        util.       SYN/RB0/RB1
=====  ======================  =======  =======  ======  ======  ========  ========  ==========  ===========
T25    release 3.0             +0.258   +0.150   5.375   12.442  3.713     46.330    51.8%       0.56/0.54/
                                                                                                 0.59
T27    tile register gates     +0.264   +0.150   4.630   9.753   3.704     42.888    51.7%       0.53/0.55/
                                                                                                 0.72
T28    lane stages             +0.309   +0.150   4.154   9.192   3.683     41.803    51.7%       0.56/0.67/
                                                                                                 0.70
T29    update stages           +0.327   +0.150   3.975   8.597   3.428     40.774    51.0%       0.67/0.86/
                                                                                                 0.63
T30    leaf slew 0.15 ns       +0.237   +0.150   3.403   8.583   3.366     40.126    51.0%       0.70/0.55/
                                                                                                 0.54
=====  ======================  =======  =======  ======  ======  ========  ========  ==========  ===========

Setup and hold are the flow's worst over the functional paths at the
clock-tree stage, placement estimates, with the gating checks. Totals
include the SRAMs (15.29 to 15.32 mW) and the correction (9.48 mW). The
start is after the floorplan stage with the spares, against 52%
(384,514 um2): 382,236, 382,327 and 377,451 um2 for T27 to T29, and
T30's netlist is T29's. T25's row is release 3.0's clock-tree database
with the same breakdown. Every change saves power with the 7.5 ns
closure kept at the tree. T30's setup is 0.02 ns under T25's at this
stage, and the routed tile (section 6) ends above release 3.0.

Table 4 gives the cluster's runs. Each builds its own tile to the end
first, and the top's total counts each tile as that tile's breakdown.

=====  ==============================  =======  =======  ======  ======  ========  ========
Run    Sources                         Setup    Hold     Tree    Regs    Own       Cluster
                                       slow     fast     mW      mW      cells mW  mW
=====  ==============================  =======  =======  ======  ======  ========  ========
C26    T29's tile, release 3.0's top   +0.601   +0.101   2.229   4.077   6.394     169.492
C27    C26 with the top's gates        +0.793   +0.105   1.415   1.167   2.634     165.732
C28    T30's tile, top's gates, top    +0.846   +0.103   1.504   1.159   2.719     163.222
       leaf slew 0.15 ns
C29    C28 without the top's slew      +0.843   +0.101   1.372   1.168   2.596     163.099
=====  ==============================  =======  =======  ======  ======  ========  ========

The top's gates took its own cells from 6.39 to 2.63 mW. The 0.15 ns leaf
slew that saved the tile 0.65 mW cost the top 0.12 mW of tree (C28
against C29), so the cluster keeps the libraries' slew.

4 Clock tree
============

The breakdown of T25 put 60.5% of the tile's tree power in the 309 cells
of the trunk above every gate, and 24% of the tree's wire capacitance. A
gate's place trades its enable path and its cluster's length against the
ungated trunk to it. Here the trunk's cost was its buffers, which
balance the gated branches against the rest of the tree, not its wire, so
the gates were left where the placer puts them and the trunk was made
cheaper. With the libraries' 0.08 ns leaf slew the tree builder made
1,015 buffers on ``clk``; aiming at 0.15 ns (``-max_slew``) made 897
in run T30 and took 0.57 mW off the tree at the clock-tree stage.
Sign-off's clocks check reads 91.2 ps of clock-pin slew at the typical
corner in the released tile (run T33), under its 150 ps, and the port
registers stay within 0.063 ns of the mean at slow. Two other settings were tried on
the clock-tree database of an intermediate build, without the update's
stages, and compared by the analysis' default activity only (4.49 mW of
tree with the libraries' slew, 3.40 mW with the slew aim): the smaller
cells (``-buf_list`` without the 8 and 16 sizes) gave 3.63 mW alone and
3.50 mW with the slew aim, and the slew aim without inverters
(``-no_inverters``) 3.87 mW, so neither was taken further. At the top the same aim
cost 0.12 mW (runs C28 and C29), so the cluster keeps the libraries' slew.

Table 5 gives the tile's tree by part, from the routed breakdowns. The
tree of T33, from the same settings as T31's, came out 0.8 mW dearer
(section 6).

======================  =========  ========  =========  ========  =========  ========
Part of the tree        T25 cells  T25 mW    T31 cells  T31 mW    T33 cells  T33 mW
======================  =========  ========  =========  ========  =========  ========
trunk above every gate  309        3.118     164        1.265     180        1.437
clock gates             51         0.134     91         0.299     91         0.300
below gates             708        1.913     811        1.673     779        2.313
all                     1,068      5.165     1,066      3.237     1,050      4.050
======================  =========  ========  =========  ========  =========  ========

The SRAM branches keep their advance and take their taps only from nets
above every gate (design review, row P1). ``make tile-sram-clock-gates``
passes on the tree and routed databases of T31 and T33, all eight SRAM
clock pins reaching ``clk`` without a gate, and ``make
tile-sram-clock-gates-broken`` sees it fail on a copy with SYN clocked
from its read gate. The branches of T33 give SYN 0.726 ns (one buffer),
RB0 0.585 ns (three) and RB1 0.589 ns (four) at the clock-tree stage
against the planned 0.45 ns.

5 SRAM accesses
===============

``make sram-power`` counted tile 0's accesses in the window with the
monitor around the testbench on release 3.1's RTL: 25,151 SYN reads,
24,860 and 25,442 ring-buffer writes, 29,447 and 30,098 ring-buffer
reads, 18,678 NS writes and as many reads, and 9,243 PT reads in 40,734
``clk`` edges, equal port for port to release 3.0's count. The
correction recomputed from them by the method of the integration notes,
section 4.1, is SYN 2.159, RB 2.251, NS 1.942 and PT 0.877 mW, equal to
the configuration's, and ``make sram-power-broken`` sees the check fail
on seven spoiled inputs. No access whose data goes unused was found
(specification, section 14.5), so no SRAM enable changed. The SRAMs' data
and address inputs switch less, because the lanes' write stage and the
update's registers now hold, which shows as the SRAMs' 15.29 mW against
15.32 mW in the breakdowns.

6 Routed runs (T31 to T33, C30 to C32)
======================================

The kept changes were first routed together as runs T31 and C30. The
tile's repair on the routed database starts with the repair's power
recovery on paths with more than 0.5 ns of setup slack
(``ECO_RECOVER_POWER``, ``ECO_RECOVER_MARGIN``): in T31 it sized 266
cells down and 35 up and inserted 2 buffers, and the setup and hold
repair after it added 4 hold buffers. The flow's worst setup stayed at
+0.332 ns; the same recovery with a 0.15 ns margin sized 346 cells down
but left +0.176 ns, so the 0.5 ns margin was kept. The recovery alone
was not measured: the routed tile of T30's settings without it drew
40.42 mW in sign-off's power check, against T31's 40.35 mW.

A whole ``make signoff SIGNOFF_FLAGS=--record`` on T31 and C30 ended
``SIGNOFF PASS`` at both levels (tile 40.35 mW, +0.274 / +0.092 ns;
cluster 164.11 mW, +0.894 / +0.101 ns), but two project checks failed.
Flat timing across the cluster had first read -0.022 ns of hold at the
fast corner on the flow's extraction and -0.049 ns at sign-off's RC
corners, from ``sp_ready`` to ``u_access.spike_step``, while the
cluster's own sign-off passed with +0.083 ns: the top's constraints time
the event and spike inputs from the mean clock arrival of the registers,
and flat timing takes that mean over the tiles' registers too. The
repair after the top's clock tree now gives those inputs 0.15 ns more
hold (``INPUT_HOLD_MARGIN``), which C30 already held. The locked unit
testbench of the counter clear failed on the RTL: it forces the tile's
counters by name, which commit ``ceb7653`` had moved into a generate
loop, and it leaves the access units' new ``scan_en`` open, so their
gates' enables were unknown. Commit ``c7d03cb`` keeps the six counters
as named registers, each behind its own gate as before, and reads an
open ``scan_en`` as low. The locked testbench's logs at 7.5 ns are again
equal to release 3.0's, and the unit testbench passes.

That RTL change was synthesized and laid out again as runs T33 and C31,
the released layouts, with the same settings. The tile's tree came out
with 878 buffers on ``clk`` and 3.0 to 3.1 ns of insertion delay against
T31's 897 and 2.2 to 2.3 ns, and drew 3.98 mW of sign-off's clock
power against 3.17 mW, so the tile draws 41.27 mW against T31's
40.35 mW. Moving two spare sites in run T32 (below) had shown the same
spread, 41.45 mW. The tree builder's result from a changed netlist or
placement is therefore the largest uncertainty in the tile's power, about
1 mW, and release 3.1 meets the goal with 0.63 mW in hand.

Table 6 gives the breakdown of the released tile against release 3.0's,
and Table 7 the top's.

==========================  ========  ========  ========
Group (tile)                T25 mW    T31 mW    T33 mW
==========================  ========  ========  ========
SRAMs with the correction   24.800    24.774    24.774
clock tree and gates        5.152     3.225     4.038
registers                   12.422    8.549     8.556
combinational logic         3.677     3.316     3.387
total (breakdown)           46.052    39.864    40.755
sign-off's power_mw         46.557    40.350    41.267
==========================  ========  ========  ========

In T33 the largest units moved as follows: the neuron update from 5.48
to 4.48 mW, each lane from 2.9 to 2.7 mW, the row fetch from 2.51 to
2.14 mW, the register and counter block from 2.49 to 0.64 mW, the step
control from 1.02 to 0.04 mW and the event queue from 0.87 to 0.50 mW.
The registers off every gate fell from 97 groups and 869 bits (4.35 mW
at their clock pins) to 67 groups and 139 bits (0.56 mW). The largest
left are the row fetch's read and row addresses and word count (23
bits, about 60% load) and the queue's and spike output's pointers and
counts of three to five bits, each below the break-even of
specification section 14.2 or loading in most cycles. The tree's trunk
above every gate drew 1.44 mW in 180 cells (35.6% of the tree), against
3.12 mW in 309 cells in T25.

======================  ========  ========
Group (top)             C25 mW    C31 mW
======================  ========  ========
clock tree and gates    2.213     1.580
registers               4.081     1.170
combinational logic     0.095     0.055
own cells               6.390     2.805
======================  ========  ========

The top's ungated register bits fell from 838 in 94 groups (3.95 mW at
their clock pins) to 203 in 76 groups (0.83 mW).

Moving the tile's spare sites ring0 and update3 to their units' new
places (run T32, from T31's sources: 13 to 17 and 8 to 12 um from their
registers, against 50 to 65 and 62 to 75 um in T31) changed the whole
placement, and the tree builder then made a tree of 848 buffers on
``clk`` with 2.6 to 2.7 ns of insertion delay. Sign-off's power check
gave T32 41.45 mW, 1.03 mW more in the tree than T31. The sites stay as
they were. The released layout T33, whose RTL change renamed the tile's
counters, placed the access unit and the step control elsewhere: its
spare check passes, but access1 to access3 stand 152 to 324 um, step0 361
to 370 um and ring0 178 to 191 um from their units' registers, beyond the
metal-only flow's 150 um reach, while every other site is within 53 um
(``runs/spare_groups.rst``). Moving them needs another layout and
sign-off, which did not fit in this release, so the condition that spare
sites follow the new placement stays unmet for those five sites.

7 Conditions
============

The locked testbench and reference model pass unchanged, and the lock
check passes at both levels. ``make bench-periods`` passes all twelve
runs at 7.5, 8.5, 10.0 and 12.5 ns with every phase bin reached, and the
twelve logs at 7.5 ns equal release 3.0's apart from wall times and
paths, so every run keeps its cycle count: the workload 40,734 cycles at
7.5 ns and 1.26088 at seed 1, and ``make workload-seeds`` gives 1.25163
at seed 9 as its minimum over seeds 1 to 10. The power window therefore
keeps release 3.0's times. Port result 1 gives 40,734 cycles on both kits
at 7.5 ns and 40,476 at 12.5 ns, and the port table is renewed with 394
clock gates in the synthesized netlists of both kits; the sky130
reference was synthesized again from the changed sources (63,011
standard cells and 28 macros). The tile starts at 51.0% (377,451 um2)
after the floorplan stage with the spares, checked on each changed
netlist (runs T27 to T29, T33). The scan shift, which ``make signoff``
then ran on the placed netlists, passes through all 14 chains of the
cluster and the three of the tile (section 12 gives the routed netlists),
and the four-state reset check passes on the RTL and the routed netlists.

The mutant draws caught 28 of 30 and 18 of 20 at the tile, and 28 of 30
and 19 of 20 at the cluster. The survivors are listed with their
argument or their better test in the testbench description, section 5:
``syn_read_d`` stuck at 1 (argued since release 1.1), three mutants of
the row fetch's third skid entry (killed by ``make fetch-unit``), the
spike output's marker priority (argued) and two gate enables that save
power alone, which the check's proof left undecided (the DROPPED
counter's gate and the step control's DRAIN term, argued). A third such
enable, a lane's read stage, was set aside by the proof. Coverage reads
99.8% of lines and 98.5% of branches at both levels.

8 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record PNR_CORES=8`` on the working build
of ``a9ad5dd`` (runs T33 and C31) ended ``SIGNOFF PASS`` at the tile (29
checks) and the cluster (30 checks), with the power goals met, in 74.1
minutes on 15 cores, and wrote ``runs/signoff.csv``. Its lines:

.. code-block:: text

   figures: ... power_mw=41.267 period_ns=7.5 setup_slack_ns=0.29589 hold_slack_ns=0.12086 ...
   SIGNOFF PASS snn_tile: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=167.85 period_ns=7.5 setup_slack_ns=0.8369 hold_slack_ns=0.044063 ...
   SIGNOFF PASS snn_cluster: 30 passed; not applicable: frozen, rebuilt, faults, record

Every project check passed but flat timing across the cluster, which
read -0.051 ns of hold at the fast corner on the flow's extraction and
-0.094 ns at sign-off's RC corners with the 0.15 ns input margin of C30:
the tile of T33 arrives 0.8 ns later than T31's, and flat timing's mean
clock arrival moved with it. The margin was raised to 0.35 ns and the
top's own scan input on ``clk`` added (run C32, commit ``e9a21cd``), and
flat timing then read +0.120 ns (flow) and +0.115 ns (RC corners) with
the tile unchanged. C32's release run (section 10) failed the cluster's
electrical check on fanout, so the release keeps C31's setting and its
layouts, and flat hold stays open.

9 Not checked
=============

The breakdown's totals read 1.2% under sign-off at the tile, because its
analysis passes no activity from a macro's outputs; the groups and units
are its own figures. The recovery's own saving was not measured apart
from the rest. The SRAM correction rests on tile 0's accesses. Five
spare sites stand beyond the metal-only flow's reach from their units in
T33 (section 6). The trunk-versus-gate trade was judged from the tree's
breakdown, not by moving gates. The tree settings other than the leaf
slew were compared only with the analysis' default activity. Density
was not checked at either level, and the cluster's DRC ran without the
kit's extra rules, as in release 3.0.

10 Release run of commit e9a21cd (run C32)
==========================================

``make signoff SIGNOFF_FLAGS=--release PNR_CORES=8`` on a clean checkout
of ``e9a21cd`` rebuilt both levels from the sources, the tile equal to
T33. The tile ended ``SIGNOFF PASS`` (29 checks, record 17 of 17, power
41.27 mW). The cluster, run C32, ended ``SIGNOFF FAIL`` on one check:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail fanout/func/slow_1p08V_125C: 6 pins over; worst hold5423/X 13 (at most 8), hold5425/X 13 (at most 8)
   figures: ... power_mw=167.78 period_ns=7.5 setup_slack_ns=0.69172 hold_slack_ns=0.069927 ...
   SIGNOFF FAIL snn_cluster (not signed off): 29 passed; failed: electrical

The repair after the top's clock tree met the larger input hold margin
with chains of hold delay cells, and six of them drive 13 loads, over
the kit's fanout of 8; the repair does not take the fanout bound into
account there. Of the run's project checks only ``eco-base`` failed:
flat timing passed (+0.109 ns of hold at fast on the flow's extraction),
and ``eco-base`` found the tile's DEF and GDS equal to the record but the
cluster's different from the working build's C32 that the record held,
which had been laid out with 12 threads where the release run takes 8;
the cluster's digests between two builds with different thread counts
are therefore not the same. The release commit returns the cluster to C31's setting,
whose layouts equal the record run's (the DEF digests of T33 and C31 in
``runs/release_3_1_base.sha256``). The fix for flat hold is the larger
margin followed by a fanout repair, judged by the cluster's electrical
and slack checks and flat timing before a new release run. No release
run of the release commit was made in this session.

11 Release run of commit 16a9144
================================

``make signoff SIGNOFF_FLAGS=--release PNR_CORES=8`` on a clean checkout
of ``16a9144`` rebuilt both levels. The tile's DEF equals the record
(T33) and the tile ended ``SIGNOFF PASS`` (29 checks, record 17 of 17).
The cluster came out with a DEF other than the working build's C31 and
ended ``SIGNOFF FAIL`` on the electrical check:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail fanout/func/slow_1p08V_125C: 6 pins over; worst hold5366/X 13 (at most 8), hold5386/X 12 (at most 8)

The same fault as run C32's therefore comes with C31's setting from a
clean start, and the working build's C31, which the record run signed
off, is not what a clean checkout builds. A cluster placement kept from
an earlier tile's views was suspected first, but every cluster stage
follows the tile's LEF and timing views through the hash of its first
stage, so that guess does not hold. The cluster's layout changes with
the router's thread count (section 10), so a stage of C31 run with a
count other than 8 would explain it, but C31's build and logs are gone
and this was not checked. The project checks of this run
had not ended when this was written. Section 13 gives the same cluster,
run C33, built again on a clean checkout.

12 Scan shift on the routed netlists
====================================

Until this section ``make signoff`` shifted the chains of the placed
netlists (``SCAN_STAGE`` 3_place), with the chain lists that the stitch
writes after global placement. Later steps still change the chains: the
hold repair after the clock tree, which leaves ``scan_en`` free, puts
delay cells on scan inputs, the tile's repair on the routed database
resizes and buffers, and the SRAM clock branches and tile diodes go in
after placement. No check shifted the netlists that the hand-off
delivers.

The shift now runs on the 6_final netlists of both levels. A trace of
each level's final database (``flow/common/scan_trace.tcl``, ``make
scan-chains``) follows every chain from its scan input through the
buffers, delay cells and inverters on it to the scan data pin of each
next flop and to its scan output, stops on a cut, fork, loop or odd
inversion, and holds the chain flop for flop to the stitched list. The
traced lists are the ones the shift reads and ``make handoff`` delivers
(``snn_tile_scan_chains.txt``, ``snn_cluster_scan_chains.txt``).

On T33 and C33 every chain follows its stitched list. The trace passed
through 210, 243 and 9 cells on the tile's chains 0 to 2 and 20 and 3
on the cluster's chains 12 and 13, with no odd inversion on any link:

.. code-block:: text

   [INFO FLW-0447] chain 0 on clk at 6_final: 1837 flops, 210 pass cells
   [INFO FLW-0447] chain 1 on clk at 6_final: 1838 flops, 243 pass cells
   [INFO FLW-0447] chain 2 on ring_clk at 6_final: 181 flops, 9 pass cells
   [INFO FLW-0447] chain 12 on clk at 6_final: 2417 flops, 20 pass cells
   [INFO FLW-0447] chain 13 on ring_clk at 6_final: 135 flops, 3 pass cells
   SCAN-SHIFT PASS   (snn_tile at 6_final, 3 passed, 0 failed)
   SCAN-SHIFT PASS   (snn_cluster at 6_final, 14 passed, 0 failed)

``scan-shift-broken`` now runs on the same stage and in ``make
signoff``. A copy of the routed tile netlist with the middle flop of
chain 1 bypassed failed chain 1 alone (34 of 48 bits wrong), and a copy
of the stitched list with the tenth and eleventh flops of chain 1
swapped stopped the trace on chain 1 alone:

.. code-block:: text

   SCAN-SHIFT chain 1 length 1838: fail, 34 of 48 bits wrong
   scan-shift-broken: chain 1 of the 6_final netlist failed as it must
   [WARNING FLW-0448] chain 1 differs from the stitched list at flop 10 from its input: ...
   scan-shift-broken: the trace stopped on chain 1 of the swapped list as it must

No chain failed on the routed netlists, so no layout changed. Before this
change the shift and its planted bypass covered only the placed netlist.

13 Sign-off of the clean build (run C33)
========================================

This session's build folder began empty, and ``make tile-abstract
cluster-final PNR_CORES=8`` rebuilt both levels from the sources. The
tile's DEF and GDS equal T33's in ``runs/release_3_1_base.sha256``. The
cluster's DEF is the one the release run of ``16a9144`` built
(``2b2f06b0...``), so two clean builds with 8 threads gave the same
cluster. It is run C33. ``make signoff PNR_CORES=8`` on the build of
``fa0c463``, with ``tb/pending`` listing the misses below, took 32.3
minutes:

.. code-block:: text

   figures: ... power_mw=41.267 period_ns=7.5 setup_slack_ns=0.29589 hold_slack_ns=0.12086 ...
   SIGNOFF PASS snn_tile: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OPEN  electrical   13 of 19 items passed, 62 s
   figures: ... power_mw=167.77 period_ns=7.5 setup_slack_ns=0.94875 hold_slack_ns=0.032555 ...
   SIGNOFF OPEN snn_cluster (not signed off): 30 passed; open: electrical; not applicable: frozen, rebuilt, faults

C33 meets the power goal (167.77 mW against 173.3), setup by +0.949 ns
and hold by +0.033 ns, with 0.360% of drop and 54.4 ps of clock-pin
slew. Its record check passed against C31's figures. The electrical
check fails on fanout as in section 11: six hold delay cells drive up to
13 loads against the kit's 8 (``hold5366/X`` 13, ``hold5386/X`` 12).

Every project check passed except three, each in ``tb/pending``:

* ``eco-base``: the cluster's DEF and GDS differ from C31's in the base
  record, the tile's are equal.
* ``cluster-flat-timing-rc``: hold -0.169 ns at fast and -0.081 ns at
  slow at sign-off's RC corners.
* ``cluster-flat-timing``: hold -0.120 ns at fast and -0.129 ns at slow
  on the flow's extraction.

In C33 flat hold misses at ``scan_in[12]`` alone, into the first flop of
chain 12 through the pin's buffer. ``ev_valid``, ``ev_data`` and
``sp_ready`` meet there by +0.05 ns at fast. Flat timing counts the
top's input delays from the mean arrival over every register, tiles
included: 1.488 ns at fast against 1.665 ns for the top's registers
alone (``make cluster-clock-latency``), so every input's hold requirement
reads about 0.18 ns later than in the top's own constraints. Counted
from the top's registers, as the hand-off SDC and the port budgets count
them, ``make handoff`` reads +0.247 ns at ``ev_data``, +0.256 ns at
``ev_valid``, +0.261 ns at ``sp_ready`` and +0.033 ns at the scan inputs
at fast on minimum RC.

The scan shift passed on the routed netlists (section 12). Bench
periods, port cycles (40,734 and 40,476 on both kits), workload seeds
(1.25163 at seed 9 the least), the four-state reset check on the RTL and
routed netlists, floorplan and spare checks, the unit testbenches, the
SRAM clock and power checks and every broken-input run passed. ``make
handoff`` on the same build wrote 36 views (T33, C33), the scan chain
lists among them, with the mode comments of the constraints as they now
read, and every check of the views passed. The cluster's models read
1.632 and 0.708 ns more than flat timing at ``ring_rst_n`` (slow, fast)
and 0.998 and 0.467 ns at ``rst_n``.
