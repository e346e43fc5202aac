.. ===========================================================================
.. integration.rst : placing the cluster beside the spike router
.. ===========================================================================

===================================
Silvereye-SNN integration notes
===================================

1 Design
========

The cluster is one hard block, L-shaped, and the die places four of them
with their notches around its spike router. Each cluster takes
time-ordered events from the router, returns spikes in step order, and is
loaded and read over a byte-wide register ring on its own clock. The ring
runs through all four clusters in turn. Table 1 gives what each port group
connects to.

=======================================  =============================================
Ports                                    Connect to
=======================================  =============================================
``clk``                                  core clock, 7.5 ns, from the die's clock tree
``rst_n``                                core reset, active low, asynchronous
``ev_valid``, ``ev_data``, ``ev_ready``  event output of the spike router
``sp_valid``, ``sp_data``, ``sp_ready``  spike input of the spike router
``ring_clk``                             ring clock, 40 ns, asynchronous to ``clk``
``ring_rst_n``                           ring reset, active low, asynchronous
``ring_in_*``                            the previous node of the die's register ring
``ring_out_*``                           the next node of the die's register ring
``scan_en``, ``test_mode``               test control, both low in operation
``scan_in``, ``scan_out``                the die's scan access, 14 chains
``VDD``, ``VSS``                         the die grid, on TopMetal2 (section 4)
=======================================  =============================================

Release 3.1 runs ``clk`` at 7.5 ns (133.3 MHz) like release 3.0, with
clock gates that bring the cluster's power in the workload's traffic
from 192.58 mW to 167.85 mW (Silvereye-SNN specification, section 14).
Its ports, pins, outline, straps and port budgets are release 3.0's. The
power and drop of section 4 and the views of section 5 are those of
release 3.1, from the routed layouts of runs T33 (tile) and C31
(cluster), the sign-off runs on them, made by ``make signoff
SIGNOFF_FLAGS=--record PNR_CORES=8`` on the working build of commit
``a9ad5dd``, and ``make handoff`` on the same build. The clock latencies,
port slacks and reset figures of section 3 are release 3.0's, from runs
T25 and C25 on the working build of commit ``0ad9257``. Release 3.1's
sign-off checks the same budgets at the same grade. Its record run passed
both levels on T33 and C31, but a clean checkout builds the cluster of run
C33 in place of C31, whose sign-off stands open on six hold delay cells
over the fanout limit, and flat timing across the cluster misses hold at
``scan_in[12]`` (section 10). Figures of earlier releases, which
ran ``clk`` at 8.5 ns (117.6 MHz), are given only where they are compared
and are named by their runs.

Release 3.0 was signed off at both levels once the testbench moved the
``clk`` phase itself (commit ``67d5b66``). Release 3.1's tile is signed
off with the same testbench, and its cluster stands open on the two misses
of section 10.

The cluster's outline, pins and straps are those of run C20, its layout
at the RTL freeze, in every release from 1.1 to 3.1, so the placement
figures of section 2 hold for all of them. The router's port budgets in
ns have not changed either, and the shorter cycle comes out of the
cluster's own part (section 3.2).

2 Placement
===========

2.1 Outline
-----------

The cluster's outline is an L in a box of 3,570.24 x 2,373.84 um, with
the upper-right quarter of 1,785.12 x 1,172.22 um cut away for the router.
Its corners, counterclockwise from the origin, are (0, 0), (3,570.24, 0),
(3,570.24, 1,201.62), (1,785.12, 1,201.62), (1,785.12, 2,373.84) and
(0, 2,373.84), as the routed DEF of run C22 gives them. The notch's
vertical inner edge lies at x = 1,785.12 and its horizontal inner edge at
y = 1,201.62. The outline covers 6,382,625 um2, and the box 8,475,179 um2.

The notch belongs to the router. The cluster holds no cell, wire or strap
inside it, which was checked on the DEF of run C22, and the hand-off
checks of release 3.0 find no obstruction of the cluster's abstract
outside its outline. The router may use every layer there. The die places nothing inside the cluster's outline and
routes nothing over it, on any layer. The only exception is the TopMetal2
joins to the supply straps at the notch edge (section 4), which reach
2.00 um into the outline.

2.2 Four clusters around the router
-----------------------------------

The four clusters are copies of one block, mirrored so that each notch
faces the router. Table 2 gives the orientation of each, numbered in the
order of the register ring (section 8).

=======  ============  ===========  ============  =======================
Cluster  Die quarter   Orientation  Notch at      Ring and scan pins face
=======  ============  ===========  ============  =======================
0        lower left    N (R0)       upper right   the die's bottom edge
1        lower right   FN (MY)      upper left    the die's bottom edge
2        upper right   S (R180)     lower left    the die's top edge
3        upper left    FS (MX)      lower right   the die's top edge
=======  ============  ===========  ============  =======================

The four notches together leave the router a rectangle of
3,570.24 x 2,344.44 um, widened by the die's channels between the
clusters. Each cluster's event and spike pins then sit at one corner of
that rectangle, and its ring and scan pins on the die's outer edge. A copy
mirrored about the y axis has x' = 3,570.24 - x, and one mirrored about
the x axis has y' = 2,373.84 - y, in the cluster's own frame. The notch's
vertical edge lies at half the width, so it stays 1,785.12 um from the
cluster's left edge in every orientation.

The cluster must not be turned by 90 degrees. Its pins on each edge sit on
the layers that run across that edge, and its TopMetal2 straps run
horizontally to meet the die grid at its sides. No run has placed a
mirrored copy yet, and the die's own checks must cover the three mirrored
orientations.

2.3 Pins
--------

Table 3 gives the pin groups as the DEF of run C22 places them, in the
cluster's own frame; the DEF of run C23 (release 2.0) places each group's
first and last pin at the same centres on the same layers. Each group is placed in the order listed, with the
buses from bit 0 up, and its layers alternate from pin to pin. Every pin
is 0.20 um wide and reaches 1.00 um into the outline from its edge.

======  =====================  ======================  =========================  ============  ====
Group   Ports, in order        Edge                    Pin centres (um)           Layers,       Pins
                                                                                  pitch (um)
======  =====================  ======================  =========================  ============  ====
event   ``clk``, ``rst_n``,    notch, vertical inner   x = 1,784.62,              Metal3 and    76
        ``ev_ready``,          edge, x = 1,785.12      y = 1,206.66 to 1,269.66   Metal5, 0.84
        ``ev_valid``,
        ``ev_data``
spike   ``sp_ready``,          notch, horizontal       x = 1,789.92 to 1,813.92,  Metal2 and    26
        ``sp_valid``,          inner edge,             y = 1,201.12               Metal4, 0.96
        ``sp_data``            y = 1,201.62
ring    ``ring_clk``,          bottom edge, at the     x = 1,176.00 to 1,194.24,  Metal2 and    20
        ``ring_rst_n``,        foot of the channel     y = 0.50                   Metal4, 0.96
        ``ring_in_data``,      between tiles 0 and 1
        ``ring_in_valid``,
        ``ring_out_data``,
        ``ring_out_valid``
scan    ``scan_en``,           bottom edge, at the     x = 2,371.20 to 2,399.04,  Metal2 and    30
        ``test_mode``,         foot of the channel     y = 0.50                   Metal4, 0.96
        ``scan_in``,           between tiles 1 and 2
        ``scan_out``
======  =====================  ======================  =========================  ============  ====

``clk`` lies 5.04 um above the notch corner on Metal3, and ``ring_clk``
at the left end of the ring group on Metal2. The first spike pin lies
4.80 um right of the notch corner. The supply pins are the TopMetal2
straps of section 4.

3 Clocks and port timing
========================

3.1 Clock latency
-----------------

Table 4 gives the arrival of the rising clock edge at the cluster's sinks,
counted from its ``clk`` or ``ring_clk`` pin. The sinks are the clock pins
of every register and SRAM, reached through the cluster's tree and each
tile's own tree. ``clk`` has 17,149 of them (2,417 registers in the top,
14,700 in the tiles and 32 SRAM clock pins) and ``ring_clk`` has 859 (135
in the top and 724 in the tiles). The spare cells hold no clock pin. The
arrivals carry no OCV derate. The corners are slow_1p08V_125C,
typ_1p20V_25C and fast_1p32V_m40C. The arrivals come from ``make
cluster-clock-latency`` in the sign-off run of both levels, which read the
flow's own extraction of runs C25 and T25 (each level's ``6_final.spef``),
one file for all three corners, not scaled to sign-off's RC corners. The
mean, least and greatest arrival and their spread are taken over all
sinks of the clock, and the last three columns over each group alone.

======  ========  =====  =====  =====  ======  ==========  ==========  ==========
Corner  Clock     Mean   Min    Max    Spread  Top         Tile        SRAM clock
                  (ns)   (ns)   (ns)   (ns)    registers,  registers,  pins,
                                               mean (ns)   mean (ns)   mean (ns)
======  ========  =====  =====  =====  ======  ==========  ==========  ==========
slow    clk       2.499  1.956  2.683  0.728   2.625       2.480       2.145
slow    ring_clk  1.829  1.778  1.865  0.087   1.846       1.826       none
typ     clk       1.590  1.240  1.709  0.469   1.662       1.579       1.365
typ     ring_clk  1.166  1.139  1.183  0.044   1.170       1.166       none
fast    clk       1.072  0.834  1.157  0.324   1.113       1.066       0.923
fast    ring_clk  0.788  0.757  0.813  0.057   0.778       0.790       none
======  ========  =====  =====  =====  ======  ==========  ==========  ==========

The earliest ``clk`` arrival is at an SRAM clock pin and the latest at a
top register at every corner. The port budgets count from the mean of the
top's registers, so the die's tree must take each cluster's ``clk`` pin
as one sink with the top registers' mean of Table 4 as its insertion
delay, and balance it at all three corners, because that delay grows 2.4
times from fast to slow. For ``ring_clk`` the top registers' mean lies
within 0.017 ns of the mean over all sinks at every corner. Sign-off's
timing of run C25, on its own extraction at maximum RC for slow, typical
RC for typ and minimum RC for fast, puts the top registers' mean at
2.714, 1.697 and 1.127 ns for ``clk`` and at 1.890, 1.180 and 0.778 ns
for ``ring_clk``. These lie from 0.000 ns to 0.089 ns after the
top registers' column of Table 4, and the slacks of Table 5 count from
them.

The SYN and ring-buffer SRAMs of every tile take their clock about 0.5 ns
ahead of the tile's registers. The advance is designed (Silvereye-SNN
specification, section 13.2): at 7.5 ns these macros' reads close only
because each macro hangs on a clock branch of its own that leaves the
register tree early. In the tile alone (``make tile-clocks``, on the
flow's extraction of run T25) their clock pins arrive at 1.549 to
1.558 ns at slow, against 2.091 ns for the mean of the tile's ``clk``
registers and 2.053 ns for the NS and PT clock pins, which stay with
their registers. In the cluster the 32 SRAM clock pins arrive from 1.956
to 2.454 ns at slow, the SYN and RB pins at the early end.

The die must leave the advance as it is. Its clock tree ends at the
cluster's ``clk`` pin. No die-level clock tree, skew balancing or hold
repair may move the SRAM pins toward the registers or add cells to their
branches, and die-level timing must take the cluster's clocks as
propagated, through the models or through the routed netlists with their
SPEF, which carry the branches as built. With the macros on the register
tree, the same placement missed the SYN and RB reads by up to 0.32 ns
with the tree built (run T26).

Inside the cluster the tiles' registers arrive 0.145 ns before the top's
on average at slow, 0.083 ns at typ and 0.047 ns at fast. The links
between the top and the tiles carry that difference inside the 3.0 ns
that each tile leaves outside its link ports (specification, section
13.6), so it asks nothing of the die.

The figures were read flat with ``scripts/clock_latency.tcl``, one session
a corner, from the routed netlists of both levels with their antenna
diodes (``make flat-netlists``) and each tile's parasitics read at its
instance. The session reads no LEFs and runs in the flow's layout tool,
as the flat timing does. A session that has read LEFs links the netlist
flat and the tiles' parasitics then find no instance, so OpenROAD's own
shell, which reads a netlist only after LEFs, can time one level alone.
A session of the tile alone (``make tile-clocks``, on the flow's
extraction of run T25) reads the tile's ``clk`` registers at a mean of
2.091 ns at slow and 0.897 ns at fast, with a spread of 0.286 and
0.114 ns, against 2.060 and 0.868 ns in the tile's sign-off clock check at
its RC corners. Its ``ring_clk`` registers read 1.110 ns at slow.

3.2 Port budgets
----------------

Each budget is the part of the cycle left to the die's side of a port,
counted from the mean arrival of the clock at the top's registers, with
zero as the minimum. The router's budgets are its own and stay in ns at
the faster clock, so the 1.0 ns that release 3.0 takes from the cycle
comes wholly out of the part inside the cluster (specification, sections
8.3 and 13.6). Table 5 gives the budgets, the part left inside after
0.25 ns of uncertainty, and the worst slack of each port group in
``func``, setup at the slow corner and hold at the fast corner. The
slacks are those of flat timing of the routed netlists of runs T25 and
C25 on sign-off's extraction (maximum RC at slow, minimum RC at fast)
with the standalone constraints of section 5, as ``make handoff`` reads
them to compare the models. The cluster's models read these ports within
0.012 ns of them.

=================================  ========  ===========  ==========  ==========  ==========
Ports                              Clock     Die's share  Inside      Setup       Hold
                                             (ns)         (ns)        slack (ns)  slack (ns)
=================================  ========  ===========  ==========  ==========  ==========
``ev_valid``, ``ev_data``, in      clk       3.4          3.85        +1.497      +0.091
``ev_ready``, out                  clk       3.4          3.85        +2.910      +0.253
``sp_valid``, ``sp_data``, out     clk       3.8          3.45        +1.890      +0.222
``sp_ready``, in                   clk       3.8          3.45        +1.318      +0.131
``ring_in_*``, in                  ring_clk  18.0         21.75       +20.390     +0.100
``ring_out_*``, out                ring_clk  18.0         21.75       +18.927     +0.581
``scan_in``, ``scan_out``,         clk       3.4          3.85        +1.371      +0.275
chains 3k, 3k+1 and 12
``scan_in``, ``scan_out``,         ring_clk  18.0         21.75
chains 3k+2 and 13
=================================  ========  ===========  ==========  ==========  ==========

Release 3.1's cluster of a clean checkout (run C33) holds the router
links at fast by +0.247 ns at ``ev_data``, +0.256 ns at ``ev_valid`` and
+0.261 ns at ``sp_ready``, and the scan inputs by +0.033 ns, counted as
Table 5 counts, from the mean arrival of the top's registers (``make
handoff`` on minimum RC). The die must judge these ports from that
arrival, the one its clock tree balances the ``clk`` pin to (section
3.1). The project's flat timing counts the same ports from the mean
arrival over every register of the cluster, the tiles' included, which
lies 0.18 ns earlier at fast, and there reads +0.05 ns at the link inputs
and -0.169 ns at ``scan_in[12]`` (Table 16).

The two scan rows share one figure, the worst over all 14 chains, since
the comparison groups the scan ports by name alone. In ``shift`` both
clocks run at 40 ns and the tester has 10 ns each way at every scan port,
which leaves 29.75 ns inside, and the functional ports keep the budgets
of Table 5. Release 3.0's slack at each port in ``shift`` was not read
separately. Sign-off's slack check of run C25 passed there with at least
+6.173 ns of setup at slow and +0.094 ns of hold at fast over all paths,
those at the ports included.

The die must meet the following at each port:

* For an input, the die's clock-to-output and wire must bring the data to
  the pin within the budget after the cluster's mean arrival, and the data
  must not change before that arrival.
* For an output, the wire and the die's setup must fit in the budget, and
  the die's register must need no hold after that arrival.
* The die's clock reaches the router's port registers at the top
  registers' mean arrival of Table 4. Any skew between them comes out of
  the die's share for setup and out of the die's own margin for hold,
  because the cluster's constraints hold only 0.25 ns of uncertainty for
  setup and 0.05 ns for hold.

Every output of the cluster comes from a register and every data input
goes into one. ``sp_ready`` drives only the enable of the spike output
register, so it may change in any cycle. ``scan_en`` and ``test_mode`` are
static in each mode. The reset pins have no budget, since they assert
asynchronously. Inside the cluster each reaches its synchronizers within
7.5 ns in ``func``, one ``clk`` period, and 20 ns in ``shift``, and the
paths between ``clk`` and ``ring_clk`` in the ring nodes carry the same
7.5 ns bound (8.5 ns before release 3.0). Flat timing meets the reset
bound by +5.396 ns at ``ring_rst_n`` and +4.997 ns at ``rst_n`` at the
slow corner (section 5).

Two clusters may be chained directly on the ring, although their budgets
alone do not meet across the link. Each budget leaves the cluster 22 ns of
the 40 ns cycle, so the sender's output and the receiver's input may
together take 44 ns. The layout of run C25 takes far less (Table 5).
``ring_out`` changes at most 2.82 ns after the sender's mean arrival at
the slow corner, and ``ring_in`` takes 1.36 ns of the receiver's cycle.
That leaves about 36 ns of the cycle for the wire and for the receiver's
``ring_clk`` arriving before the sender's. At the fast corner
``ring_out`` changes no earlier than 0.63 ns after the sender's mean
arrival, and ``ring_in`` tolerates a change from 0.10 ns before the
receiver's. ``ring_clk`` may therefore reach a cluster at most 0.73 ns
later than the cluster before it, plus the least delay of the wire
between them. A register on ``ring_clk`` between two clusters is also
allowed (section 8.1).

4 Power
=======

The cluster's supply pins are its TopMetal2 straps, and the die grid feeds
it only where it meets their ends. The straps are horizontal and 4.00 um
wide, one of each net every 60.00 um, with VSS centred at y = 15.00 + 60k
and VDD at y = 45.00 + 60k in the cluster's frame. One more VSS strap lies
at y = 1,194.00, just below the notch edge, from x = 0 to 1,223.30 and from
x = 2,380.30 to the right edge. Below the notch (y < 1,201.62) the straps
run from the left edge to the right edge. Above it they run from the left
edge to x = 1,783.12, 2.00 um short of the notch's vertical edge. Inside
the cluster signals use the layers up to TopMetal1, and TopMetal2 carries
only the straps. Below them, TopMetal1 straps 2.20 um wide run vertically
at 50.40 um a net in the top's area.

The die must join every strap end on TopMetal2 at the same height and
at least as wide. There are 78 VDD and 82 VSS ends:

* 39 VDD and 41 VSS on the left edge, from y = 15.00 to 2,355.00
* 20 VDD and 21 VSS on the right edge below the notch, from y = 15.00 to
  1,194.00
* 19 VDD and 20 VSS on the notch's vertical edge, from y = 1,215.00 to
  2,355.00, where the die's join crosses the last 2.00 um to the strap end

The static drop was measured with ideal supplies at exactly these points.
A die grid that feeds fewer of them must have the top's drop computed
again. In the copies mirrored about the x axis (FS and S) VSS lies at
y' = 2,358.84 - 60k, VDD at y' = 2,328.84 - 60k and the extra VSS strap at
y' = 1,179.84. In the copies mirrored about the y axis (FN and S) the
left and right edges change places.

The static drop limit of 2.5% per rail is divided between the levels,
because their drops add along the path from the strap ends to a cell. Each
tile holds 1.5% from its TopMetal1 pins, and the top holds 1.0% from its
strap ends (Silvereye-SNN specification, section 7.12). Table 6 gives the
drops that the sign-off runs of T33 and C31 (release 3.1) measured at the
typical corner, with the SRAM power of section 4.1. Both count activity
only over the workload's traffic, from the ``clk`` edge that takes the
first event to the end bound of the throughput figure (specification,
sections 7.13 and 13.10). At 7.5 ns that window runs from 1,479,435.0 to
1,784,940.0 ns, 40,734 ``clk`` edges or 305,505 ns of the 2.041 ms run.

==============  =======  ===============  ===============  =====
Level           Limit    VDD              VSS              Run
==============  =======  ===============  ===============  =====
tile            1.5%     0.066%, 0.79 mV  0.069%, 0.83 mV  T33
top             1.0%     0.360%, 4.32 mV  0.319%, 3.82 mV  C31
both, in sum    2.5%     0.426%           0.388%
==============  =======  ===============  ===============  =====

The drop of the die grid up to the strap ends lies outside both shares.
Over the same window, with ``clk`` at 133.3 MHz, the cluster draws
167.85 mW, 165.07 mW of it in the four tiles (41.27 mW each) and
2.78 mW in the top's own cells. Of a tile's power the SRAMs take
24.84 mW and the clock tree 3.98 mW. Release 3.0 drew 192.58 mW
(46.56 mW a tile, 6.35 mW in the top) in the same window, and release
3.1's clock gates took most of the difference out of the registers and
their trees (specification, section 14). A die of four clusters draws
about 4 x 167.85 mW in this traffic. The spare cells do not switch.

4.1 SRAM power
--------------

The sign-off power analysis of release 1.1 gave the tile's five SRAMs
13.6 mW in the 8.5 ns traffic window. That figure is low. The kit's Liberty
charges each access to the clock pin of its port, in ``internal_power``
groups conditioned on the port's enable pins together (``MEN & !WEN &
REN`` for a read, ``MEN & WEN & !REN`` for a write, with scalar energies
that no slew or load changes). The analysis evaluates such a condition
from each pin's duty as if the pins were independent. Each wrapper drives a
port's enables from one signal, so a port enabled on a fraction p of the
edges is charged p squared of its access energy instead of p, and a few
tenths of a picojoule more for enable states that never occur.

The access counts of Table 7 were counted on tile 0, whose pins the
analysis annotates, by a monitor on the four wrappers in an RTL run of
the workload. They were first counted in the 8.5 ns window of releases
1.1 to 2.1 (1,479,471.75 to 1,825,056.25 ns, 40,657 ``clk`` edges) and
counted again in release 3.0's window (1,479,435.0 to 1,784,940.0 ns,
40,734 edges of 7.5 ns), where the same accesses fall, so the counts hold
for both. They equal the duties that the analysis was given times the
edge count, to the cycle. Each port's power is (writes x write energy +
reads x read energy) over the window's length, from the typical 1.20 V,
25 C tables that the analysis uses. Computed the independent way from
the same tables and duties, the figures equal the analysis' per instance
to the fourth decimal, so the product of probabilities is the whole
difference. The two power columns of Table 7 are those of the 8.5 ns
window (345,584.5 ns), with release 1.1's analysis, and include the
address, data and enable pins, the outputs and leakage, which added
0.39 mW.

==========  =====================  =============  =============  =============
Macro       Accesses in window     Energy (pJ)    Analysis,      Counted,
                                                  8.5 ns (mW)    8.5 ns (mW)
==========  =====================  =============  =============  =============
SYN         25,151 reads           68.90          3.148          5.050
RB0         24,860 writes,         42.32, 36.01   4.238          6.245
            29,447 reads
RB1         25,442 writes,         42.32, 36.01   4.430          6.388
            30,098 reads
NS          18,678 writes,         33.45, 26.01   1.582          3.296
            18,678 reads
PT          9,243 reads            37.82          0.241          1.016
all five                                          13.638         21.994
==========  =====================  =============  =============  =============

The counted figure is the right one. Over release 3.0's window of
305,505 ns the same accesses draw 24.44 mW at the five SRAMs' clock
pins alone, against 21.6 mW over the 8.5 ns window. From release 3.1 the
monitor is part of the project: ``make sram-power`` counts tile 0's
accesses in the window of the tile's configuration and recomputes the
correction by this method, failing when the configuration's values
differ, and ``make sram-power-update`` writes them. On release 3.1's RTL
it counts the same accesses as release 3.0, port for port. The sign-off
configurations of the tile add the difference between the counted power
and the analysis' own evaluation, which includes its charge for the
enable states that never occur, to each SRAM instance (``[power]
macro_mw``). For release 3.0 these are 2.159 mW for SYN, 2.251 mW for
each RB (the mean of RB0 and RB1), 1.942 mW for NS and 0.877 mW for PT,
against 1.902, 1.983, 1.714 and 0.775 mW from release 1.2 to 2.1. With
them sign-off puts the tile's five SRAMs at 24.87 mW in run T25, and the
tile's and the cluster's power and drop in Table 6 include them. Per
instance, the analysis' and the counted figures at 7.5 ns with the pins
and leakage were not recorded. The figures rest on tile 0's accesses. The
other tiles' ring buffers take up to 10% more or fewer writes in the same
run.

5 Hand-off views
================

Table 8 gives the views handed over for the die. ``make handoff`` builds
all of them into ``build/handoff/LEVEL/``, checks each, and lists them with
the run and commit that built them and their checksums in
``build/handoff/MANIFEST.tsv``. The run record of the hand-off views gives
the checks and the comparisons of the views with the layout.

======================================  =======  ================  ==============================================
View                                    Level    Target            File
======================================  =======  ================  ==============================================
GDS                                     tile     ``handoff``       ``snn_tile/snn_tile.gds``
GDS, four tiles merged                  cluster  ``handoff``       ``snn_cluster/snn_cluster.gds``
LEF abstract                            tile     ``handoff``       ``snn_tile/snn_tile.lef``
LEF abstract, L outline as OVERLAP      cluster  ``handoff``       ``snn_cluster/snn_cluster.lef``
Liberty, slow, typical, fast            both     ``handoff``       ``LEVEL/LEVEL_slow.lib``, ``_typ.lib``,
                                                                   ``_fast.lib``
netlist, synthesized                    both     ``handoff``       ``LEVEL/LEVEL_synth.v``
netlist, routed                         both     ``handoff``       ``LEVEL/LEVEL_routed.v``
netlist, routed, with fill and diodes   both     ``handoff``       ``LEVEL/LEVEL_routed_physical.v``
SPEF, maximum, typical, minimum RC      both     ``handoff``       ``LEVEL/LEVEL_rc_max.spef``, ``_rc_typ.spef``,
                                                                   ``_rc_min.spef``
SDC, func and shift, by corner          both     ``handoff``       ``LEVEL/LEVEL_MODE_CORNER.sdc``
scan chain list, routed                 both     ``handoff``       ``LEVEL/LEVEL_scan_chains.txt``
sky130 reference netlist                cluster  ``synth-sky130``  ``build/synth/snn_cluster_sky130/netlist.v``
======================================  =======  ================  ==============================================

The SPEF holds the antenna diodes' pins, so it is read with the routed
netlist that keeps the physical cells. The standalone SDC gives every port
delay as a number counted from the clock edge at the port, including the
cluster's clock arrival at that corner, so there is one file a corner.

The Liberty models are written one corner a session, each from the SPEF
of its corner as sign-off extracts it: maximum RC at slow, typical at
typical and minimum RC at fast. The cluster's models read the tile's
models of the same corner. Each model was compared with flat timing of
the routed netlists on the same SPEF, in functional mode, with the level's
standalone constraints and ``sg13g2_buf_4`` driving every input.
Where a model reads more slack than flat timing, the die's timing on the
model must add the difference to the requirement at that pin. Table 9
gives these margins for the cluster's models of release 3.0, from ``make
handoff`` on the layouts of T25 and C25 (the working build of commit
``0ad9257``), to the picosecond as the comparison prints them. A row of
several pins gives the largest of them.

==========================================  ======  =====  =====
Pins                                        Check   Slow   Fast
                                                    (ns)   (ns)
==========================================  ======  =====  =====
``ring_rst_n``                              setup   0.865  0.397
``scan_in[*]``                              setup   0.014  0.011
``ev_data[*]``                              setup   0.014  0.011
``sp_ready``                                setup   0.013  0.011
``ev_valid``                                setup   0.010  0.009
``ring_in_data[*]``, ``ring_in_valid``      setup   0.001  0.001
``scan_out[*]``                             setup   --     0.001
``sp_data[*]``, ``scan_out[*]``             hold    0.014  0.011
``sp_valid``, ``ev_ready``                  hold    0.013  0.010
``ring_out_data[*]``, ``ring_out_valid``    hold    0.002  0.001
==========================================  ======  =====  =====

At every other pin the model reads no more slack than flat timing. Both
reset pins are bound only by a maximum delay to their synchronizers,
which the model turns into a setup arc with the clock latency inside.
Flat timing meets that bound by +5.396 ns at slow and +6.667 ns at fast
at ``ring_rst_n``, and by +4.997 ns and +6.552 ns at ``rst_n``, where the
model reads 0.504 ns and 0.193 ns less than flat timing and so needs no
margin. The tile's models need 0.125 ns at slow and 0.058 ns at fast on
``ring_rst_n``, 0.013 and 0.010 ns on the hold of ``tsp_credit``, and at
most 0.003 ns at any other pin. At the tile's ``rst_n`` the model reads
0.171 ns at slow and 0.039 ns at fast less than flat timing, so that pin
needs no margin.

Sections 5.1 to 5.4 give what changed in the views of the earlier
releases, each against the release before it. They are kept as history.
Section 5.5 gives release 3.1, whose views are the current ones.

5.1 Release 1.2
---------------

Release 1.2 is the counter-clear ECO on the layouts of release 1.1
(Silvereye-SNN specification, section 10). Its views come from the
layouts of runs TE1 and CE1, which change the tile's and the top's access
units and leave every pin, the outlines and the clock trees in place. The
integrator takes again every view of both levels except the cluster's LEF
abstract, which is the same file as release 1.1's. Table 10 gives each
view against release 1.1's, as ``make handoff`` writes them.

===============================  ============================================
View                             Against release 1.1
===============================  ============================================
cluster LEF abstract             the same file
tile LEF abstract                the same size, pins, layers and
                                 obstructions; only ``scan_in[1]``'s antenna
                                 figures on Metal5 differ (partial metal area
                                 16.757 to 12.447 um2, ratio 194.9 to 155.5),
                                 because the router drew that net again
                                 beside the new cells
GDS, both levels                 changed: 333 cells more in each tile and 136
                                 at the top, wires of the touched nets
netlists, synthesized and        changed: the new counter logic
routed, both levels
SPEF, both levels                changed with the wires
Liberty, both levels             changed by at most 0.017 ns at any port
SDC, both levels                 the same constraints, with the port delays
                                 moved by the new clock arrivals
===============================  ============================================

5.2 Release 2.0
---------------

Release 2.0 is a new implementation of both levels from the sources with
the counter clear, with spare cells in both layouts (Silvereye-SNN
specification, section 11), and its views come from runs T19 and C23.
The integrator takes again every view of both levels. The pins, outlines,
obstructions and straps are release 1.2's, and the function and cycle
behaviour at the ports are release 1.2's (interface, section 3.5).

The spare cells stand in the views as follows:

* GDS, routed netlists (with and without physical cells) and SPEF: 300
  spares and 80 ties in each tile and 195 spares and 52 ties at the top,
  named ``spare_SITE_KIND_N``, with ties ``spare_SITE_KIND_tie`` driving
  the nets ``spare_SITE_KIND_tie_net``. Every spare input is on its
  group's tie, every spare output is unconnected. A die-level netlist
  check must accept these unloaded outputs, and a die-level ECO may use
  the spares of either level.
* Synthesized netlists and the sky130 reference: none.
* LEF abstracts and Liberty models: nothing of the spares shows; they
  add no pin, arc or obstruction, and they hold no clock pin.

5.3 Release 2.1
---------------

Release 2.1 is the read-and-clear of the counters, made as a metal-only
ECO on release 2.0's layouts (Silvereye-SNN specification, section 12;
interface, section 3.6). Its views come from runs TE2 and CE2. Every cell,
filler and place of both levels is release 2.0's, and only signal wires
and vias changed, so the pins, outlines, obstructions, straps and clock
trees are release 2.0's. The tile's LEF abstract is the same file as
release 2.0's. The integrator takes again the GDS, netlists, SPEF and
Liberty models of both levels, and the die's register ring gains region 5
and its loss window (section 8.3).

The spare cells stand in the views as in release 2.0, except for the
eight that the change binds at each level:

* GDS, routed netlists and SPEF: each tile binds
  ``spare_update0_and_0``, ``_and_3``, ``_wide_0``, ``_wide_2``,
  ``_drive_0`` and ``_drive_3`` and ``spare_access2_wide_2`` and
  ``_drive_3``; the top binds ``spare_access2_and_3``, ``_wide_1``,
  ``_wide_2``, ``_drive_0`` and ``_drive_3``, ``spare_bcast0_wide_2`` and
  ``_drive_3`` and ``spare_access0_wide_2``. A bound spare keeps its name
  and its unused inputs on its group's tie, and drives the nets
  ``eco_rc_1`` to ``eco_rc_8`` of its level. 292 spares stay free in each
  tile and 187 at the top.
* Synthesized netlists: the patched copy's, which holds the change as
  synthesis made it and no spare.
* LEF abstracts and Liberty models: nothing of the spares shows.

``make handoff`` on the working build of the release's design inputs
built the 34 views. The models' margins against flat timing were at
most release 2.0's: at the cluster 0.731 ns at slow and 0.325 ns at fast
on ``ring_rst_n`` and at most 0.004 ns elsewhere, and at the tile
0.170 ns and 0.059 ns on ``ring_rst_n`` and at most 0.009 ns elsewhere.
Release 2.0's own margins were 0.732 and 0.326 ns at the cluster's
``ring_rst_n``, and 0.171 and 0.059 ns at the tile's.

5.4 Release 3.0
---------------

Release 3.0 is a new all-layer implementation of both levels, with
``clk`` at 7.5 ns, from the sources that hold the read-and-clear
(Silvereye-SNN specification, section 13). Its views come from runs T25
and C25. ``make handoff`` on the working build of commit ``0ad9257``
built the 34 views of Table 8 in 10.4 minutes, and every check of the
views passed. The pins, outlines and straps are release 2.0's, and the
hand-off checks find each LEF abstract's outline and pins equal to its
level's DEF. Every cell, place, wire and clock tree is new, so the
integrator takes again every view of both levels. The function and
cycle behaviour at the ports are release 2.1's, region 5 and its loss
window included (section 8.3).

The views differ from release 2.1's as follows:

* SDC: ``clk`` at 7.5 ns in ``func``, with the reset inputs and the
  crossings between ``clk`` and ``ring_clk`` bound at 7.5 ns, and every
  port delay moved by the new clock arrivals of Table 4. ``shift`` keeps
  both clocks at 40 ns. The port budgets in ns are unchanged (Table 5).
* Liberty models: written from the new layouts with the 7.5 ns
  constraints. The integrator adds the margins of Table 9 as before.
* Netlists, SPEF and GDS: the new layouts. The synthesized netlists hold
  the read-and-clear as synthesis made it. The routed netlists, SPEF and
  GDS hold each tile's separate clock branches to its SYN and
  ring-buffer SRAMs, whose advance the die keeps as it is (section 3.1).

The spare cells stand in the views as in release 2.0 (section 5.2), with
the tile's new mix and sites and none bound:

* GDS, routed netlists (with and without physical cells) and SPEF: 300
  spares and 80 ties in each tile and 195 spares and 52 ties at the top,
  all free, named ``spare_SITE_KIND_N`` with ties ``spare_SITE_KIND_tie``.
  Every spare input is on its group's tie and every spare output is
  unconnected. Release 2.1's bound spares and its nets ``eco_rc_1`` to
  ``eco_rc_8`` do not exist in release 3.0, because the read-and-clear
  is now in the synthesized logic.
* The tile's mix holds 40 ``sg13g2_and2_1`` and 80 ``sg13g2_inv_2`` in
  place of release 2.0's 80 ``and2_1`` and 40 ``inv_1``, and the other
  cells as before, in the same 3,810 um2. Site ``ring0`` stands beside
  the ring node's command copy in place of ``access0``, and sites
  ``access1`` to ``access3`` and ``step0`` moved with their units in
  release 3.0's placement (specification, sections 11.2 and 11.3). The
  top keeps release 2.0's mix and sites.
* Synthesized netlists and the sky130 reference: none.
* LEF abstracts and Liberty models: nothing of the spares shows.

A die-level ECO may use the spares of either level, and a die-level
netlist check must accept their unloaded outputs.

5.5 Release 3.1
---------------

Release 3.1 adds clock gates for power at release 3.0's grade
(Silvereye-SNN specification, section 14). Its record run signed off runs
T33 and C31, but a clean checkout rebuilds only the tile equal to its
record: it builds the cluster of run C33, whose DEF and GDS differ from
C31's and whose sign-off stands open on six hold delay cells over the
fanout limit of 8 (README, open items). C31 cannot be rebuilt from the
repository, so the views handed off are those of T33 and C33. ``make
handoff`` on a build of commit ``fa0c463`` begun empty built the 36 views
of Table 8, and every check of the views passed.

The pins, outlines, straps, port budgets and cycle behaviour at the
ports are release 3.0's, and every cell, place, wire and clock tree is
new, so the integrator takes again every view of both levels. The SDC
views are release 3.0's constraints on the new clock arrivals: the
tile's registers now arrive at 3.04 ns at slow (2.06 ns in release 3.0),
and the top's port registers at 4.04 ns, so every port delay counted from the mean
arrival moves with them. Their comments on the modes say that
``scan_en`` shifts the chains and opens every clock gate, and that
``test_mode`` only bypasses the reset synchronizers. The netlists hold 91
clock gates in each tile and 29 at the top, each with ``scan_en`` as its
test enable, and the spare cells stand as in release 3.0, all free. The
chain lists are new views, traced in each level's routed database.

The Liberty models read more slack than flat timing at the reset ports,
as before, and by more: at the cluster 1.632 ns at slow and 0.708 ns at
fast at ``ring_rst_n`` and 0.998 and 0.467 ns at ``rst_n``, at the tile
0.967 and 0.400 ns at ``ring_rst_n`` and 0.346 and 0.164 ns at ``rst_n``
(``build/handoff/reports/*_margin_*.tsv``), because flat timing bounds
the resets by a data-path delay while the model holds a setup arc. Every
other port agrees within 0.010 ns. The integrator adds these margins as
in Table 9.


6 Links to the router
=====================

An event moves on a rising ``clk`` edge at which ``ev_valid`` and
``ev_ready`` are both high. ``ev_ready`` comes from a register behind a
two-entry skid buffer and may fall while ``ev_valid`` is high, and the
router then holds the event until it is taken. ``ev_ready`` falls when
the skid buffer fills, which happens while a tile has no queue entry free
or the event's step lies 2^14 or more past a tile's progress. Each
event's step must equal the previous event's step or follow it by less
than 2^13, modulo 2^16, and the behaviour for an event whose step goes
back or jumps further is undefined. The router bridges a longer gap with
events whose four lengths are all zero. The words are given in the
Silvereye-SNN specification, section 2.

A spike moves on a rising ``clk`` edge at which ``sp_valid`` and
``sp_ready`` are both high. Spikes leave in step order, and the order
within a step is free. The router extends each spike's 15-bit step from
the step E of the last event that the cluster accepted, to
E - ((E - s) mod 2^15) in 16-bit arithmetic. A tile marks a step done only
when an event of a later step arrives, so a router that pauses sends an
event with all lengths zero, at least eight steps later, to drain the
cluster. The links of the four clusters are independent of each other.

7 Resets
========

Each reset must be held low for at least 240 ns (six ``ring_clk``
periods) with both clocks running, as the Silvereye-SNN specification
derives in section 4.4 and checks again at 7.5 ns in section 13.9. The
die drives ``ring_rst_n`` of all four clusters from one net, so that a
ring reset never cuts a packet in the middle of the ring. Table 11 gives the sequence from power-up.

====  ======================================================================
Step  Action
====  ======================================================================
1     Start ``clk`` and ``ring_clk`` with ``scan_en`` and ``test_mode`` low.
      Hold ``rst_n`` and ``ring_rst_n`` low for at least 240 ns.
2     Release ``ring_rst_n``. The first ring byte may follow at the next
      ``ring_clk`` edge, at a packet boundary. Bytes sent while
      ``ring_rst_n`` is low are dropped.
3     Release ``rst_n``. The ring nodes answer RESET for up to 95 ns more,
      and each cluster raises ``ev_ready`` on the 22nd ``clk`` edge after
      the release.
4     Load the memories and the two tile registers of every tile over the
      ring (section 8.3).
5     Send events.
====  ======================================================================

Either reset may be asserted alone at any time, at one cluster or at all.
A core reset discards every event and spike inside the cluster, returns
THRESHOLD and V_RESET to their reset values and clears the counters, and
keeps the memories. The router restarts that cluster's events after
``ev_ready`` rises, and the two registers of its tiles must be written
again. Where exact state matters NS is loaded again too, because a neuron
whose update the reset cut short may keep a new I with its old V. A
transfer in the cycle in which ``rst_n`` falls may count on one side of a
link and not on the other, so the router's end of both links is best
reset with it. A ring reset alone drops a pending ring access and leaves
the core running.

8 Register ring
===============

8.1 Chain of four clusters
--------------------------

The ring carries packets of twelve bytes, whose format, commands, statuses
and address map the Silvereye-SNN interface gives in section 3. Each
cluster holds five nodes, its top and then tiles 0 to 3. With the four
clusters alone on the ring, cluster c's top is node 5c and its tile k is
node 5c + k + 1, counted from the ring's source. A request header is
{0, command[1:0], hop[4:0]}, and its hop count is the number of the node
that executes it. Every node before that one decrements the count, so a
request leaves each cluster it passes with its count reduced by 5. The
five-bit count reaches 32 nodes, which leaves 12 for other nodes of the
die. Table 12 gives the header bytes.

==========  ====================  =========================================
Header      Byte                  Meaning
==========  ====================  =========================================
NOP         0x00 + h              answers OK, even in a core reset
WRITE       0x20 + h              write the data to the address
READ        0x40 + h              read the address
FETCH       0x60 + h              outcome and read data of the last access
response    0x80, 0x90, 0xA0,     OK, BUSY, RESET, ADDRESS, EMPTY, LOST
            0xB0, 0xC0, 0xD0
==========  ====================  =========================================

Here h is the number of the node that is to execute the request. A
request whose count names no node of the chain (20 to 31 with four
clusters alone) leaves the last cluster still a request, with its count
reduced by 20. The master must take any request that comes back to it as
"no such node" and must never send it on, because a ring closed through
the master would execute it at node ``h - 20``.

The top's node delays every byte by three ``ring_clk`` cycles and each
tile's node by one, so a byte crosses a cluster in seven cycles and the
four clusters in 28. A register that the die places on ``ring_clk``
between two clusters adds one cycle to that and nothing to the hop count.
The sender therefore sees each byte again on the last cluster's
``ring_out`` 28 cycles after it sent it, plus one for each such register.

8.2 Worked example
------------------

Table 13 writes word 5 of tile 2's synapse store in cluster 3 with
0x0123456789ABCDEF and reads it back. Tile 2 of cluster 3 is node
15 + 3 = 18 (0x12), so its headers are 0x32 for WRITE, 0x52 for READ and
0x72 for FETCH. The address bytes 00 00 05 select region 0 (SYN) in bits
[23:20] and word 5. Each packet returns from cluster 3's ``ring_out``
with its header answered and its other bytes as sent, except that FETCH
carries the read data.

======  ========================================  =========================
Packet  Bytes sent on ``ring_in_data``, in order  Returned
======  ========================================  =========================
WRITE   32 00 00 05 01 23 45 67 89 AB CD EF       header 80, 90 or A0
FETCH   72, then eleven bytes 00                  header 80 and data all 00
                                                  once written, 90 while
                                                  pending
READ    52 00 00 05, then eight bytes 00          header 80, 90 or A0
FETCH   72, then eleven bytes 00                  header 80 and data 01 23
                                                  45 67 89 AB CD EF
======  ========================================  =========================

Table 14 gives the header as each packet leaves each cluster. In cluster
3 the top (node 15) takes the count from 3 to
2, tile 0 to 1 and tile 1 to 0, and tile 2 executes the request and puts
its answer in the header. Tile 3 passes the answer unchanged.

======  ====  =========  =========  =========  ==============================
Packet  Sent  Leaving    Leaving    Leaving    Leaving cluster 3
              cluster 0  cluster 1  cluster 2
======  ====  =========  =========  =========  ==============================
WRITE   0x32  0x2D       0x28       0x23       answer, 0x80 when OK
READ    0x52  0x4D       0x48       0x43       answer, 0x80 when OK
FETCH   0x72  0x6D       0x68       0x63       answer, 0x80 when OK
======  ====  =========  =========  =========  ==============================

Table 15 gives the action for each answer.

===============  ==========================================================
Answer           Action
===============  ==========================================================
OK to a request  The access has been handed to the core. FETCH gives its
                 outcome and, for a READ, its data.
BUSY             The node's previous access is still pending and nothing
                 has changed. Send the packet again.
RESET            The core is in reset and nothing has changed. Send the
                 packet again after ``rst_n`` has risen.
ADDRESS          From FETCH only. The address was unmapped, or a WRITE
                 named region 5, and nothing changed.
EMPTY            From FETCH only. No access since the ring reset. Send the
                 access again.
LOST             From FETCH only. A core reset dropped the access, which
                 may or may not have acted. Send it again.
===============  ==========================================================

A FETCH sent directly behind its request usually answers BUSY, and so does
a second request to the same node in the next packet. FETCH reports only
the node's last access, so an access whose address may be wrong is fetched
before the next access to that node.

8.3 Counters and read-and-clear
-------------------------------

Each node's counters read at 4.k, a WRITE to 4.k clears counter k, and a
READ of 5.k returns the counter and clears it in one ``clk`` cycle
(interface, sections 3.4 to 3.6; from release 2.1). The read-and-clear
loses no count when its FETCH comes back. Its loss window runs from the clearing
cycle until the sender has received the FETCH that answers OK: a
``ring_rst_n`` asserted in that time returns the node's outcome to EMPTY,
and the counts since the previous clear are gone. The die's ring master
must therefore not assert ``ring_rst_n`` while a read-and-clear's FETCH is
outstanding. A read-and-clear to tile 2 of cluster 3 (node 18) of its
EVENTS counter sends 52 50 00 00 and eight bytes 00, then FETCH 72.

8.4 Loading
-----------

A tile takes 962 writes: 512 SYN words, 256 PT entries, 192 NS words (two
for each of its 96 neurons) and THRESHOLD and V_RESET. The four clusters
take 15,392, or 184,704 ``ring_clk`` cycles (7.39 ms) when no packet has
to be sent again. Writes that rotate over the 16 tiles give each node 192
cycles between its requests, which is ample for an access to finish. A
FETCH to each tile node at the end confirms that its last write completed.
The stamps loaded with NS are replaced by the first event's step, and the
loaded V and I are taken as the state at that step. Until THRESHOLD is
written it holds 0x7FFFFF, and only a neuron whose V saturates spikes.

9 Scan
======

Scan is full, with 14 chains in each cluster that each hold flops of one
clock. The Silvereye-SNN specification, section 4.5, Table 9, gives each
chain's scan pins, clock and length. Each level's hand-off holds its chain
list (``snn_tile_scan_chains.txt``, ``snn_cluster_scan_chains.txt``),
traced in the routed database, with the flops of every chain in shift
order from its scan input. At the cluster, chain ``3k + j`` is chain ``j``
of tile ``k``'s list.

A cluster holds 17,976 scan flops, and a full load takes the 2,417 shift
cycles of chain 12, 96.7 us at 40 ns. While shifting, both clocks run at
40 ns, ``scan_en`` and ``test_mode`` are high and both resets are held
high. ``scan_en`` opens every clock gate, and ``test_mode`` bypasses the
reset synchronizers. The tester has 10 ns of each shift cycle at the scan
ports (section 3.2). The die may join chains end to end only where both
shift on the same clock.

10 Open items
=============

Table 16 gives what is still open for the die, with its figure. The README
at the top of the repository gives the state of both levels and their
sign-off verdicts.

==========================  ============================================  ====================================
Item                        Figure                                        State
==========================  ============================================  ====================================
sign-off at 7.5 ns          record run: SIGNOFF PASS at both levels       open: the cluster that the views
                            (runs T33 and C31). Clean checkout: tile      come from is not signed off
                            PASS (T33); cluster C33 OPEN, six hold        (README, open items)
                            delay cells over the fanout of 8 (13 loads
                            at most), C31 not rebuilt
flat hold across the        -0.169 ns at fast, -0.081 ns at slow, at      open; the router links meet
cluster                     ``scan_in[12]`` (C33, sign-off's RC           from the top's registers
                            corners), counted from the mean arrival       (section 3.2)
                            over every register
cell count                  82,237 synthesized, 107,328 routed            accepted at 96 neurons
                            (runs T33 and C31), against about 76,000      (Silvereye-SNN specification,
                                                                          section 1.1)
mutant survivors            ``syn_read_d`` stuck at 1, the spike          argued, not proved, to change no
                            output's marker priority and gate enables     port; those of the skid's third
                            that save power alone; others in the row      entry are killed by the row fetch's
                            fetch's third skid entry                      unit testbench (testbench
                                                                          description, section 5)
tile hold at fast           +0.121 ns in run T33 at a ring-buffer         the SRAM paths rest on the kit's
                            address input                                 SRAM fast views, characterized at
                                                                          -55 C against the cells' -40 C
hand-off Liberty models     the cluster's models read up to 1.666 ns      the die adds the margins of
                            more slack than flat timing at                section 5.5, compared in functional
                            ``ring_rst_n`` and up to 0.009 ns at other    mode only
                            pins (release 3.1)
ring between two clusters   budgets of 18 ns each way leave the two       about 36 ns left by the slacks of
                            clusters 44 ns of the 40 ns cycle             run C25 (section 3.2)
cluster DRC                 kit's extra rules not run on the cluster,     the tile's own run checks the extra
                            density not checked at either level           rules
spare cells                 all free in release 3.1. access1 to access3,  open: the sites must move to the
                            step0 and ring0 stand 152 to 370 um from      units' new places in a new layout
                            their units in release 3.1's placement,       (specification, section 11.3)
                            the others within 53 um
counter relations           hold only for clears made while the cluster   procedure in the interface,
                            is idle                                       section 3.5
SRAM power                  corrected from tile 0's accesses; other       sign-off adds the difference
                            tiles' ring buffers differ by up to 10%       (section 4.1)
die-level checks            mirrored copies, the ring of four clusters,   not run
                            the die grid's drop
==========================  ============================================  ====================================

The workload figure is not open. At 7.5 ns it meets the goal of 1.2 at
every seed from 1 to 10, with 1.26088 at seed 1 (40,734 cycles) and a
minimum of 1.25163 at seed 9.
