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
``clk``                                  core clock, 8.5 ns, from the die's clock tree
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

The figures below come from the routed layouts of runs C21 (cluster) and
T14 (tile) and from sign-off runs on them at commit ``fb7d382``, whose RTL
is that of commit ``4d5100d``.
The cluster's outline, pins and straps are those of run C20, its layout
at the RTL freeze, and the port budgets have not changed.

2 Placement
===========

2.1 Outline
-----------

The cluster's outline is an L in a box of 3,570.24 x 2,373.84 um, with
the upper-right quarter of 1,785.12 x 1,172.22 um cut away for the router.
Its corners, counterclockwise from the origin, are (0, 0), (3,570.24, 0),
(3,570.24, 1,201.62), (1,785.12, 1,201.62), (1,785.12, 2,373.84) and
(0, 2,373.84), as the routed DEF of run C21 gives them. The notch's
vertical inner edge lies at x = 1,785.12 and its horizontal inner edge at
y = 1,201.62. The outline covers 6,382,625 um2, and the box 8,475,179 um2.

The notch belongs to the router. The cluster holds no cell, wire or strap
inside it, which was checked on the DEF of run C21, and the router may use
every layer there. The die places nothing inside the cluster's outline and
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

Table 3 gives the pin groups as the DEF of run C21 places them, in the
cluster's own frame. Each group is placed in the order listed, with the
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
in the top and 724 in the tiles). The arrivals carry no OCV derate. The
corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, with the
parasitics that sign-off extracted for runs C21 and T14 (capacitance
scaled by 1.12 at slow and by 0.88 at fast), read by ``make
cluster-clock-latency``.

======  ========  ========  ========  ========  ========  =============
Corner  Clock     Mean      Min       Max       Spread    Top registers
                  (ns)      (ns)      (ns)      (ns)      mean (ns)
======  ========  ========  ========  ========  ========  =============
slow    clk       2.186     2.016     2.316     0.300     2.154
slow    ring_clk  1.375     1.315     1.400     0.085     1.338
typ     clk       1.373     1.254     1.432     0.179     1.342
typ     ring_clk  0.920     0.853     0.941     0.089     0.869
fast    clk       0.919     0.834     0.957     0.123     0.882
fast    ring_clk  0.660     0.588     0.684     0.096     0.602
======  ========  ========  ========  ========  ========  =============

The SRAM clock pins spread the widest, from the earliest ``clk`` arrival
to the latest at the slow corner. The die's tree must take each cluster's clock pin
as one sink with the mean of Table 4 as its insertion delay, and balance
it at all three corners, because the delay grows 2.4 times from fast to
slow.
The port budgets count from the mean of the top's registers, which lies
within 0.05 ns of the mean over all sinks at every corner.

The figures were read flat with ``scripts/clock_latency.tcl``, one session
a corner, from the routed netlists of both levels with their antenna
diodes (``make flat-netlists``) and each tile's parasitics read at its
instance. The session reads no LEFs and runs in the flow's layout tool,
as the flat timing does. A session that has read LEFs links the netlist
flat and the tiles' parasitics then find no instance, so OpenROAD's own
shell, which reads a netlist only after LEFs, can time one level alone.
On runs C20 and T13 the top's means agreed with the cluster's sign-off
clock check (2.300 ns at slow), and a session of the tile alone read the
tile's own (1.878 ns at slow, 0.771 ns at fast).

3.2 Port budgets
----------------

Each budget is the part of the cycle left to the die's side of a port,
counted from the mean arrival of the clock at the top's registers, with
zero as the minimum. Table 5 gives the budgets with the cluster's worst
slack against them in sign-off's slack check of run C21, setup at the slow
corner and hold at the fast corner, worst over both modes. In ``shift``
both clocks run at 40 ns.

=================================  ========  =====  ===========  ==========  ==========
Ports                              Clock     Mode   Die's share  Setup       Hold
                                                    (ns)         slack (ns)  slack (ns)
=================================  ========  =====  ===========  ==========  ==========
``ev_valid``, ``ev_data``, in      clk       both   3.4          +2.452      +0.095
``ev_ready``, out                  clk       both   3.4          +4.220      +0.168
``sp_valid``, ``sp_data``, out     clk       both   3.8          +3.058      +0.248
``sp_ready``, in                   clk       both   3.8          +2.531      +0.121
``ring_in_*``, in                  ring_clk  both   18.0         +20.551     +0.125
``ring_out_*``, out                ring_clk  both   18.0         +19.109     +0.664
``scan_in``, ``scan_out``, chains  clk       func   3.4          +2.295      +0.155
3k, 3k+1 and 12
``scan_in``, ``scan_out``, chains  ring_clk  func   18.0         +17.618     +0.350
3k+2 and 13
``scan_in``, ``scan_out``, all     chain's   shift  10.0         +25.618     +0.155
=================================  ========  =====  ===========  ==========  ==========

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
asynchronously, and inside the cluster each reaches its synchronizers
within 8.5 ns in func and 20 ns in shift.

Two clusters may be chained directly on the ring, although their budgets
alone do not meet across the link. Each budget leaves the cluster 22 ns of
the 40 ns cycle, so the sender's output and the receiver's input may
together take 44 ns. The layout of run C21 takes far less. ``ring_out``
changes at most 2.64 ns after the sender's mean arrival at the slow
corner, and ``ring_in`` takes 1.20 ns of the receiver's cycle. That
leaves about 36 ns of the cycle for the wire and for the receiver's
``ring_clk`` arriving before the sender's. At the fast corner
``ring_out`` changes no earlier than 0.71 ns after the sender's mean
arrival, and ``ring_in`` tolerates a change from 0.13 ns before the
receiver's. ``ring_clk`` may therefore reach a cluster at most 0.84 ns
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
drops that the whole sign-off runs at commit ``fb7d382`` measured on the
sustained workload at the typical corner.

==============  =======  ===============  ===============  =====
Level           Limit    VDD              VSS              Run
==============  =======  ===============  ===============  =====
tile            1.5%     0.015%, 0.18 mV  0.013%, 0.15 mV  T14
top             1.0%     0.049%, 0.59 mV  0.044%, 0.53 mV  C21
both, in sum    2.5%     0.064%           0.057%
==============  =======  ===============  ===============  =====

The drop of the die grid up to the strap ends lies outside both shares.
The cluster draws 23.0 mW in that run, 21.3 mW of it in the four tiles.

5 Hand-off views
================

Table 7 gives the views handed over for the die. ``make handoff`` builds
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
sky130 reference netlist                cluster  ``synth-sky130``  ``build/synth/snn_cluster_sky130/netlist.v``
======================================  =======  ================  ==============================================

The SPEF holds the antenna diodes' pins, so it is read with the routed
netlist that keeps the physical cells. The standalone SDC gives every port
delay as a number counted from the clock edge at the port, including the
cluster's clock arrival at that corner, so there is one file a corner. The
Liberty models are written from the flow's nominal extraction at each
corner, one corner a session.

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
derives in section 4.4. The die drives ``ring_rst_n`` of all four
clusters from one net, so that a ring reset never cuts a packet in the
middle of the ring. Table 8 gives the sequence from power-up.

====  ======================================================================
Step  Action
====  ======================================================================
1     Start ``clk`` and ``ring_clk`` with ``scan_en`` and ``test_mode`` low.
      Hold ``rst_n`` and ``ring_rst_n`` low for at least 240 ns.
2     Release ``ring_rst_n``. The first ring byte may follow at the next
      ``ring_clk`` edge, at a packet boundary. Bytes sent while
      ``ring_rst_n`` is low are dropped.
3     Release ``rst_n``. The ring nodes answer RESET for up to 97 ns more,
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
die. Table 9 gives the header bytes.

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

Table 10 writes word 5 of tile 2's synapse store in cluster 3 with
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

Table 11 gives the header as each packet leaves each cluster. In cluster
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

Table 12 gives the action for each answer.

===============  ==========================================================
Answer           Action
===============  ==========================================================
OK to a request  The access has been handed to the core. FETCH gives its
                 outcome and, for a READ, its data.
BUSY             The node's previous access is still pending and nothing
                 has changed. Send the packet again.
RESET            The core is in reset and nothing has changed. Send the
                 packet again after ``rst_n`` has risen.
ADDRESS          From FETCH only. The address was unmapped or named a
                 counter in a write, and nothing changed.
EMPTY            From FETCH only. No access since the ring reset. Send the
                 access again.
LOST             From FETCH only. A core reset dropped the access, which
                 may or may not have acted. Send it again.
===============  ==========================================================

A FETCH sent directly behind its request usually answers BUSY, and so does
a second request to the same node in the next packet. FETCH reports only
the node's last access, so an access whose address may be wrong is fetched
before the next access to that node.

8.3 Loading
-----------

A tile takes 962 writes: 512 SYN words, 256 PT entries, 192 NS words (two
for each of its 96 neurons) and THRESHOLD and V_RESET. The four clusters
take 15,392, or 184,704 ``ring_clk`` cycles (7.39 ms) when no packet has
to be sent again. Writes that rotate over the 16 tiles give each node 192
cycles between its requests, which is ample for an access to finish. A
FETCH to each tile node at the end confirms that its last write completed.
The stamps loaded with NS are replaced by the first event's step, and the
loaded V and I are taken as the state at that step. Until THRESHOLD is
written it holds 0x7FFFFF, and no neuron spikes.

9 Scan
======

Scan is full, with 14 chains in each cluster that each hold flops of one
clock. Table 13 gives them, with the lengths that the chain lists of runs
T14 and C21 record.

=================  ==============================  ==========  =====
Chain              ``scan_in``, ``scan_out`` bit   Shifts on   Flops
=================  ==============================  ==========  =====
tile k, first      3k                              clk         1,837
tile k, second     3k+1                            clk         1,838
tile k, ring       3k+2                            ring_clk    181
top                12                              clk         2,417
top, ring          13                              ring_clk    135
=================  ==============================  ==========  =====

A cluster holds 17,976 scan flops, and a full load takes the 2,417 shift
cycles of chain 12, 96.7 us at 40 ns. While shifting, both clocks run at
40 ns, ``scan_en`` and ``test_mode`` are high and both resets are held
high. ``scan_en`` opens every clock gate, and ``test_mode`` bypasses the
reset synchronizers. The tester has 10 ns of each shift cycle at the scan
ports (Table 5). The die may join chains end to end only where both shift
on the same clock. The order of the flops in each chain is
written beside each layout as its chain list.

10 Open items
=============

Table 14 gives what is still open for the die, with its figure. The README
at the top of the repository gives the state of both levels and their
sign-off verdicts.

==========================  ========================================  ================================
Item                        Figure                                    State
==========================  ========================================  ================================
cell count                  96,112 synthesized, 116,664 routed,       accepted at 96 neurons
                            against about 76,000                      (Silvereye-SNN specification,
                                                                      section 1.1)
mutant survivors            one in the tile, two in the cluster       argued, not proved, to change
                                                                      no port
tile hold at fast           +0.038 ns in run T14, into an SRAM data   rests on the kit's SRAM fast
                            input                                     views, characterized at -55 C
                                                                      against the cells' -40 C
hand-off Liberty models     nominal extraction at every corner,       compared with the layout in the
                            cluster scan-input hold read up to        run record of the hand-off views
                            0.08 ns better than flat timing
ring between two clusters   budgets of 18 ns each way leave the two   about 36 ns left by the slacks
                            clusters 44 ns of the 40 ns cycle         of run C21 (section 3.2)
cluster DRC                 kit's extra rules not run on the          the tile's own run checks the
                            cluster, density not checked at either    extra rules
                            level
antenna                     kit's stricter deck not run in sign-off   a copy run once by hand on the
                                                                      GDS of run C20 found no marker,
                                                                      not run on run C21
die-level checks            mirrored copies, the ring of four         not run
                            clusters, the die grid's drop
==========================  ========================================  ================================

The workload figure is no longer open. It meets the goal of 1.2 at every
seed from 1 to 10, with 1.26327 at seed 1 (40,657 cycles) and a minimum of
1.25403 at seed 9.
