.. ===========================================================================
.. integration.rst : placing the cluster beside the spike router
.. ===========================================================================

===================================
Silvereye-SNN integration notes
===================================

1 Connections
=============

The cluster is one hard block, L-shaped, placed with its notch around the
die's spike router. It takes time-ordered events from the router, returns
spikes in step order, and is loaded and read over a byte-wide register ring
on its own clock. Table 1 gives what each port group connects to. The pin
positions are given in the Silvereye-SNN specification, section 7.10.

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
``VDD``, ``VSS``                         the die grid, on TopMetal2 (section 9)
=======================================  =============================================

2 Port timing
=============

Table 2 gives the part of each cycle left to the die's side of a port. It
is counted from the mean arrival of the clock at the cluster's registers
after its clock tree, and the minimum is zero in every case. The
die's tree must therefore bring ``clk`` to the router's port registers at
the cluster's mean arrival, within the uncertainty of 0.25 ns for setup
and 0.05 ns for hold. The cluster's tree balances the top's registers to
the tiles' insertion delay, which is 1.89 ns at the slow corner and
0.80 ns at the fast corner in the routed tile (Silvereye-SNN runs, run
T13). For an input, the router's clock-to-output and wire must fit in the
budget. For an output, the wire and the router's setup must fit in it.

==============================  ===========  ===========  ===========
Ports                           Clock        Budget (ns)  Modes
==============================  ===========  ===========  ===========
``ev_valid``, ``ev_data``, in   clk          3.4          func, shift
``ev_ready``, out               clk          3.4          func, shift
``sp_valid``, ``sp_data``, out  clk          3.8          func, shift
``sp_ready``, in                clk          3.8          func, shift
``ring_in_*``, ``ring_out_*``   ring_clk     18.0         func, shift
``scan_in``, ``scan_out``       chain clock  10.0         shift
==============================  ===========  ===========  ===========

In ``func`` the scan ports are timed like the functional ports of their
chain's clock. ``scan_en`` and ``test_mode`` are static in each mode. The
reset pins have no budget, since they assert asynchronously. Inside the
cluster each reset pin reaches its synchronizers within 8.5 ns.

3 Event link
============

An event moves on a rising ``clk`` edge at which ``ev_valid`` and
``ev_ready`` are both high. ``ev_ready`` comes from a register behind a
two-entry skid buffer, and it may fall while ``ev_valid`` is high. The
router then holds the event until it is taken. The word is described in
the Silvereye-SNN specification, section 2.1. ``ev_ready`` falls when the
skid buffer fills, which happens while a tile has no queue entry free or
the event's step is 2^14 or more past a tile's progress. It is also low
during a core reset and for 17 cycles after it.

Each event's step must equal the previous event's step or follow it by
less than 2^13, modulo 2^16. The behaviour for an event whose step goes
back or jumps further is undefined. The router bridges a longer gap with
events whose four lengths are all zero, which only advance time. The first
event after a core reset may carry any step and sets the cluster's step.

4 Spike link
============

A spike moves on a rising ``clk`` edge at which ``sp_valid`` and
``sp_ready`` are both high. ``sp_valid`` and ``sp_data`` come from a
register. ``sp_ready`` is not registered inside the cluster and drives only
the enable of that register. The router may therefore change ``sp_ready``
in any cycle, and no spike is lost or repeated. Table 3 gives the word.

======  ==========  ===============================
Bits    Field       Meaning
======  ==========  ===============================
[23:9]  step[14:0]  low 15 bits of the spike's step
[8:7]   tile        tile that produced it
[6:0]   neuron      neuron within the tile
======  ==========  ===============================

Spikes leave in step order, and the order within a step is free. The
router extends the step from the step E of the last event that the cluster
accepted. The full step is the latest value not after E whose low 15 bits
match, that is, E - ((E - s) mod 2^15) in 16-bit arithmetic, where s is
the spike's 15-bit step.

A tile marks a step done only when an event of a later step arrives. The
spikes of the last steps before a pause in the events therefore leave the
cluster only after an event at least eight steps later. A router that
pauses sends such an event with all lengths zero to drain the cluster.

5 Resets
========

Each reset must be held low for at least 240 ns with both clocks running.
The derivation is in the Silvereye-SNN specification, section 4.4. Table 4
gives the sequence from power-up.

====  ======================================================================
Step  Action
====  ======================================================================
1     Start ``clk`` and ``ring_clk`` with ``scan_en`` and ``test_mode`` low.
      Hold ``rst_n`` and ``ring_rst_n`` low for at least 240 ns.
2     Release ``ring_rst_n``. The first ring byte may follow at the next
      ``ring_clk`` edge, at a packet boundary. Bytes sent while
      ``ring_rst_n`` is low are dropped.
3     Release ``rst_n``. The ring nodes answer RESET for up to 97 ns more,
      and ``ev_ready`` rises on the 17th ``clk`` edge after the release.
4     Load the memories and the two tile registers over the ring
      (section 6).
5     Send events.
====  ======================================================================

Either reset may be asserted alone at any time. A core reset discards
every event and spike inside the cluster, returns THRESHOLD and V_RESET to
their reset values and clears the counters, and keeps the memories. The
router restarts the event stream after ``ev_ready`` rises, and the two
registers must be written again. Where exact state matters NS is reloaded
too, because a neuron whose update the reset cut short may keep a new I
with its old V. Because the reset asserts asynchronously, a transfer in the cycle
in which ``rst_n`` falls may count on one side of a link and not on the
other, and the router's end of both links is best reset with it. A ring
reset alone drops a pending ring access and leaves the core running.

6 Register ring
===============

6.1 Packets
-----------

A packet is twelve bytes: a header, three address bytes and eight data
bytes. The format, the commands, the statuses and the address map are
given in the Silvereye-SNN interface, section 3. Inside a cluster the top's
node is node 0 and tile k is node k + 1, and a request's hop count is the
number of the node that executes it. Each node delays every byte by one
``ring_clk`` cycle, and a byte leaves ``ring_out_data`` five cycles after
it entered. The four-bit hop count reaches 16 nodes, which limits one ring
to three clusters (15 nodes).

6.2 Worked example
------------------

Table 5 writes word 5 of tile 2's synapse store with 0x0123456789ABCDEF
and reads it back. Tile 2 is node 3. The request header is {0, command,
hop}, so 0x13 is a WRITE, 0x23 a READ and 0x33 a FETCH to node 3. The
address bytes 00 00 05 select region 0 (SYN) in bits [23:20] and word 5.
A response header is {1, status, 0000}, which reads 80 for OK, 90 for
BUSY, A0 for RESET, B0 for ADDRESS, C0 for EMPTY and D0 for LOST.

======  ========================================  =========================
Packet  Bytes sent on ``ring_in_data``, in order  Returned
======  ========================================  =========================
WRITE   13 00 00 05 01 23 45 67 89 AB CD EF       header 80, 90 or A0
FETCH   33, then eleven bytes 00                  header 80 and data all 00
                                                  once written, 90 while
                                                  pending
READ    23 00 00 05, then eight bytes 00          header 80, 90 or A0
FETCH   33, then eleven bytes 00                  header 80 and data 01 23
                                                  45 67 89 AB CD EF
======  ========================================  =========================

Table 6 gives the action for each answer.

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
the node's last access. An access whose address may be wrong is therefore
fetched before the next access to that node.

6.3 Loading
-----------

A tile takes 962 writes: 512 SYN words, 256 PT entries, 192 NS words (two
for each of its 96 neurons) and THRESHOLD and V_RESET. The cluster takes
3,848, or 46,176 ``ring_clk`` cycles (1.85 ms) when no packet has to be
sent again. Writes that rotate over the four tiles give each node 48
cycles between its requests, which is ample for an access to finish. A
FETCH to each node at the end confirms that its last write completed. The
stamps loaded with NS are replaced by the first event's step, and the
loaded V and I are taken as the state at that step (Silvereye-SNN
specification, section 3.3). Until THRESHOLD is written it holds 0x7FFFFF,
and no neuron spikes.

7 Scan
======

Scan is full, with 14 chains that each hold flops of one clock. Chains
3k and 3k+1 are tile k's ``clk`` chains and 3k+2 its ``ring_clk`` chain.
Chain 12 is the top's ``clk`` chain and chain 13 its ``ring_clk`` chain.
The longest is chain 12, with 2,417 flops (Silvereye-SNN specification,
section 4.5). While shifting, both clocks run at 40 ns, ``scan_en`` and
``test_mode`` are high and both resets are held high. ``scan_en`` opens
every clock gate, and ``test_mode`` bypasses the reset synchronizers. The
tester has 10 ns of each shift cycle at the scan ports. The order of the
flops in each chain is written beside each layout as its chain list.

8 Deliverables
==============

Table 7 gives the views handed over and the make target that builds each.
Files of a level stand under ``build/pnr/<level>/results/ihp-sg13g2/<level>/base``
unless another place is named.

=========================  =======  =================  ============================================
View                       Level    Make target        File
=========================  =======  =================  ============================================
GDS                        tile     ``tile-final``     ``6_final.gds``
GDS                        cluster  ``cluster-final``  ``6_final.gds``
LEF                        tile     ``tile-abstract``  ``snn_tile.lef``
Liberty, slow, fast, typ   tile     ``tile-abstract``  ``snn_tile_slow.lib``,
                                                       ``snn_tile_fast.lib``,
                                                       ``snn_tile_typ.lib``
netlist, routed            both     ``tile-final``,    ``6_final.v``
                                    ``cluster-final``
netlist, synthesized       both     ``synth-tile``,    ``build/synth/<level>/netlist.v``
                                    ``synth-cluster``
netlist, sky130 reference  cluster  ``synth-sky130``   ``build/synth/snn_cluster_sky130/netlist.v``
SPEF                       both     ``tile-final``,    ``6_final.spef``
                                    ``cluster-final``
SDC, func and shift        both     none, kept in the  ``constraints/<level>.func.sdc``,
                                    repository         ``constraints/<level>.shift.sdc``
=========================  =======  =================  ============================================

The cluster's GDS includes the four tiles. The SPEF is the layout flow's
extraction at nominal RC, and sign-off extracts again with minimum and
maximum RC. The constraints source the sign-off command's SDC helper,
which refers the port delays to the mean clock arrival. The cluster's LEF
and Liberty have no make target yet.

9 Power
=======

The cluster's supply pins are its TopMetal2 straps, and the die grid feeds
it only where it meets them. The straps are horizontal, 4.00 um wide, one
of each net every 60.00 um, with VSS at y = 15.00 + 60k um and VDD at
y = 45.00 + 60k um from the cluster's origin. Below the notch
(y < 1,201.62 um) they run from the left edge to the right edge. Above it
they run from the left edge to 2.0 um short of the notch's vertical edge.
The die grid therefore joins them on TopMetal2 at the left edge, the right
edge and the notch edge, at the same heights. Inside the cluster signals
use the layers up to TopMetal1, and TopMetal2 carries only the straps.

The cluster holds 1.0% of the 2.5% static drop budget from the strap ends
inward, and each tile 1.5% inside it (Silvereye-SNN specification, section
7.12). The drop of the die grid up to the strap ends is outside both
shares.

10 Open items
=============

The README at the top of the repository gives the current state of both
levels, the sign-off verdicts and every item still open. Views taken
before both levels pass sign-off are preliminary, and the README says
which checks they have not yet passed.
