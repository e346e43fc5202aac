.. ===========================================================================
.. specification.rst : Silvereye-SNN cluster specification
.. ===========================================================================

==============================
Silvereye-SNN specification
==============================

1 Design
========

The Silvereye-SNN cluster simulates leaky integrate-and-fire neurons with
exponential synaptic current. Four identical neuron tiles each hold
``N_NEURONS`` neurons (96, section 1.1). The top takes time-ordered spike events from the
die's spike router, broadcasts each event to the four tiles, and merges the
spikes that the tiles produce into one stream in step order. A byte-wide
register ring on its own clock loads the memories and reads the counters.

The cluster is built for IHP SG13G2 at 117.6 MHz (8.5 ns). A sky130 netlist
at 80 MHz is kept as the synthesized reference of the first source. The two
differ only in the memory and clock-gate wrappers.

Table 1 lists the two levels with the sizes of the first synthesis at
``N_NEURONS = 96`` (cells include the macros as one cell each).

=============  ===========================================  ========  ========
Level          Contents                                     Cells     Macros
=============  ===========================================  ========  ========
snn_cluster    event skid buffer, broadcast, spike merge,   11,344    4 tiles
               ring node, counters
snn_tile       event queue, row fetch, decode, two          20,396    5 SRAMs
               accumulate lanes, step control, neuron
               update, spike output, ring node, registers
=============  ===========================================  ========  ========

1.1 Sizing
----------

``N_NEURONS`` is a package constant, set once from the first synthesis. The
plan asked for the value between 96 and 128 that brings four tiles and the
top nearest 76,000 placed cells. Table 2 gives the synthesized sizes.

=============  ==========  ==========  ===================================
N_NEURONS      Tile cells  Tile flops  Four tiles and top (synthesized)
=============  ==========  ==========  ===================================
128            21,872      3,957       about 98,800
96             20,396      3,701       92,928
=============  ==========  ==========  ===================================

``N_NEURONS`` is therefore 96. Even so, the cluster is about 22% above the
planned 76,000 cells, so the planned sizes are corrected to about 20,400
cells a tile and 11,300 in the top. The neuron update alone takes about
8,000 cells, twice its share of the plan's estimate. The locked ceilings
(32,000 and 24,000 cells) still hold with room to spare, and per-tile
throughput does not depend on the neuron count.

2 Words
=======

2.1 Event
---------

An event is ``ev_data = {step[15:0], row3, row2, row1, row0}``. Row ``k`` is
``ev_data[14k+13:14k] = {len[4:0], addr[8:0]}`` and belongs to tile ``k``.
``len`` counts 64-bit synapse words (0 means no row) and the address wraps
modulo 512. Steps are compared modulo 2^16.

Each event's step equals the previous event's step or follows it by less
than 2^13. The cluster's behaviour for an event that breaks this rule, or
whose step goes back, is undefined. The router bridges a longer gap with events whose lengths are all
zero. The plan allowed gaps up to 2^15; the bound was tightened so that the
broadcast window (section 5.2) can always advance and the 15-bit spike step
stays unambiguous (design review, cases S1 and S2).

The top sends tile ``k`` the word ``tev_data = {step[15:0], len[4:0],
addr[8:0]}``.

2.2 Synapse
-----------

A synapse word in the synapse store (SYN) holds two synapses, the lower one
in bits [31:0]. Each is ``{weight[21:0], delay[2:0], target[6:0]}``, with the
weight in two's complement. Delay 0 marks a null synapse, which is skipped
without any effect and is never counted. A target at or above ``N_NEURONS``
is dropped and counted in ``DROPPED`` (with 128 neurons no target is out of
range). The lower synapse is issued first. ``SYN_EVENTS`` counts only
synapses that were accumulated, and ``EVENTS`` every event that the tile
pops, rows of length 0 included.

2.3 Spike and step marker
-------------------------

The tile sends ``tsp_data = {marker, step[15:0], neuron[6:0]}``. A spike has
``marker = 0``. A step marker has ``marker = 1`` and ``neuron = 0`` and means
that the tile has sent every spike of every step up to and including
``step``.

The cluster sends ``sp_data = {step[14:0], tile[1:0], neuron[6:0]}``. The
router extends the step from the last event that it sent: the full step is
the latest value not after that event's step whose low 15 bits match.

2.4 Neuron state
----------------

The neuron state store (NS) holds two words a neuron, at addresses ``2n`` and
``2n+1``:

========  ==============================  ====================================
Address   Bits [31:24]                    Bits [23:0]
========  ==============================  ====================================
2n        stamp[15:8]                     V, membrane potential, signed
2n+1      stamp[7:0]                      I, synaptic current, signed
========  ==============================  ====================================

The stamp is the step up to which V and I have been advanced.

2.5 Propagators
---------------

The propagator table (PT) entry ``e`` is ``{P22[15:0], P21[15:0], P11[15:0]}``
in bits [47:32], [31:16] and [15:0]. Each is an unsigned fraction of 2^16.
Entry ``e`` from 1 to 255 holds the factors for ``e`` elapsed steps, and entry
0 those for 256 steps, written P(256).

3 Tile
======

3.1 Data flow
-------------

Events enter an eight-entry event queue. The queue returns one credit on
``tev_credit`` for each entry that it pops. After its core reset ends, the
tile waits four cycles and then grants eight credits, one a cycle.

The row fetch takes the head event once step control allows its step
(section 3.3), reads ``len`` words of SYN starting at ``addr`` (wrapping
modulo 512), one a cycle, and passes each word to the decode. Each word
carries a tag, the low bit of its event's step.

The decode splits a word into its two synapses, skips null ones, drops those
with a target at or above ``N_NEURONS``, and computes for each the bank
``target[0]``, the slot ``(step + delay) mod 8`` and the lane address
``{target[6:1], slot}``. It issues both synapses in one cycle when they go to
different banks, and in two cycles, lower first, when they share one.

3.2 Accumulate lanes
--------------------

Each bank has an accumulate lane and its own 512x32 ring-buffer macro (RB0
for even targets, RB1 for odd). Table 2 counts clock edges from the edge at
which a word's SYN read address is captured. The decode's issue register is
the one transport register that the plan allows after edge 1.

======  ======================================================
Edge    Stage
======  ======================================================
0       SYN read address captured by the macro
1       SYN data registered at the macro pins
2       decode done, issue registered
3       RB read address captured by the macro
4       RB data registered at the macro pins, operand selects registered
5       operand chosen, saturating add registered
6       RB write captured by the macro
======  ======================================================

The distance from read address to write is six cycles against the fixed
limit of seven. A bank conflict delays the upper synapse by one cycle.

A read captured at edge ``e`` does not see the writes captured at edges
``e``, ``e+1`` and ``e+2``. Each lane therefore compares the address of each
issued synapse with the three youngest results in flight and takes the
youngest match as its operand. With no match it takes the registered RB data
when the entry's touched flag is set, and zero when it is clear. The selects
are registered a cycle ahead, so the loop from the result register through
one select and a 32-bit saturating adder back to the result register closes
in one cycle. The sum is ``sat32(operand + weight)``, where ``sat32`` clamps
to the signed 32-bit range, and each clamp counts once in ``RB_SAT``. Each
accumulated synapse counts once in ``SYN_EVENTS``.

A touched flag per slot and neuron is set when a synapse is issued to that
entry and cleared when the update reads the entry. A clear flag marks the RB
entry as stale, so the ring buffer is never cleared and needs no
initialization. A core reset clears every flag.

The lane's read port also serves the update's reads. A lane cycle with no
synapse issued is free, and the update takes such cycles. An update read that
has waited four cycles stalls the decode for one cycle and takes the port.
The grant clears the entry's flag, and its data reaches the update two
cycles later.

3.3 Steps
---------

Step control keeps the current step ``cur``. Slot ``s mod 8`` drains at step
``s``, and the events of step ``s`` write slots ``s+1`` to ``s+7``. These rules
hold:

* update(s) starts once every accumulate of step ``s-1`` and earlier has been
  written and update(s-1) has ended.
* The events of step ``s`` stream only after update(s-1) has ended.
* update(s) runs alongside the streaming of step ``s`` and ends when all
  neurons touched in slot ``s mod 8`` have been updated.

When the head event has a step ``t`` other than ``cur``, step control lets
update(cur) end, updates steps ``cur+1`` to ``min(t-1, cur+7)`` in order (later
steps are empty, because every slot has then been drained), runs a refresh if
one is due, sends a step marker for ``t-1``, sets ``cur = t`` and starts
update(t) together with the streaming of step ``t``.

The refresh test runs only on a new step, after the catch-up updates and
before update(t). The first event accepted after a core reset sets ``cur``
to its step ``t0``.
Before that event streams, the tile writes ``t0`` into the stamp of every
neuron (read, then write of both words, two cycles a neuron), sets the
refresh base ``R = t0`` and sends a step marker for ``t0 - 1``.

Before streaming a new step ``t``, if ``(t - 1 - R) mod 2^16`` is at least
2^14, the tile propagates every neuron to step ``t - 1`` without input and
without threshold and sets ``R = t - 1``. Every stamp therefore stays less
than 2^14 + 2^13 + 8 steps behind ``cur``.

3.4 Neuron update
-----------------

Each touched neuron costs two cycles. The update does not walk the neurons
in index order. It takes, from a look-ahead of up to eight touched neurons
across both banks, one whose lane is free, and forces a lane cycle only for
a read that has waited four cycles. Spike order within a step is free.

For a neuron with input ``x`` (the RB entry, signed 32-bit) at step ``s``:

1. ``E = (s - stamp) mod 2^16``. With ``E = 0`` there is no propagation.
2. Otherwise the state passes ``(E - 1) >> 8`` times through P(256) and then
   once through entry ``E[7:0]``, where entry 0 is P(256).
3. Each pass computes, from the old V and I,

   ``V' = sat24((P11 * V + P21 * I + 2^15) >>> 16)``

   ``I' = sat24((P22 * I + 2^15) >>> 16)``

   where ``>>>`` is an arithmetic shift and ``sat24`` clamps to the signed
   24-bit range.
4. Then ``I = sat24(I + x)``.
5. If ``V >= THRESHOLD`` (signed), the neuron spikes and ``V = V_RESET``.
6. The stamp becomes ``s`` and both words are written back.

With ``E = 0`` only the propagation is skipped: the input is still added,
the threshold tested and the stamp written. A neuron update in which any
clamp acted counts once in ``NS_SAT``, and so does a refresh of a neuron in
which a clamp acted. Each spike counts once in ``SPIKES``. A refresh runs
steps 1 to 3 and 6 only. The stamp sweep and the refresh cover neurons 0 to
``N_NEURONS - 1``. An NS read of a neuron whose write-back is still in
flight waits for it.

Step ``s`` is updated, and its spikes are sent, as soon as the tile streams
step ``s``, but its marker follows only when an event of a later step
arrives. The merge holds a spike until every tile's watermark or head
passes its step, so the spikes of the last steps before a pause leave the
cluster only after an event at least eight steps later. A router that
pauses sends such an event, with all lengths zero, to drain the cluster.

3.5 Spike output
----------------

Spikes and markers leave through a small FIFO and the ``tsp`` link under
credit. The tile's credit counter starts at zero; the top grants 16 credits
after its reset, and returns one for each entry that leaves its FIFO.

3.6 Memory ports
----------------

Every logical memory sits behind one wrapper per kit. On both kits read data
is registered at the first rising edge after the address edge. The ring
reaches SYN, PT, NS and the tile registers behind the functional port, which
always has priority:

* SYN: the ring takes a cycle in which the row fetch does not read.
* PT: the ring takes a cycle in which the update does not read.
* NS: a pending ring access stops the update from starting new neurons. The
  ring takes the port once no neuron is between its NS read and its
  write-back. A ring access to NS therefore falls wholly before or wholly
  after each neuron's update.

4 Clocks, modes and resets
==========================

``clk`` (8.5 ns) runs the core of both levels. ``ring_clk`` (40 ns) runs the
ring side of each ring node and is asynchronous to ``clk``. In shift mode
(``scan_en = 1``, ``test_mode = 1``) both are 40 ns.

``rst_n`` resets the core domain of both levels and ``ring_rst_n`` the ring
domain. Each level asserts a reset asynchronously and releases it through its
own two-stage synchronizer on the local clock, bypassed when ``test_mode`` is
1. Both resets must be held low for at least 240 ns, six ``ring_clk``
periods, which covers the two-stage synchronizers of either domain, the
crossing's four-phase handshake and the credit links.

A core reset alone clears the event queue, the lanes, the touched flags, step
control, the update, the spike FIFOs, the credits, the watermarks and the
counters, and keeps every memory. The top holds ``ev_ready`` low until every
tile has granted its eight credits. The ring nodes answer ``RESET`` while
their core is in reset. A ring reset alone clears the ring side of every
node and drops a request that has not been granted. The core keeps running.

5 Top
=====

5.1 Event input
---------------

Events enter a two-entry skid buffer, so ``ev_ready`` comes from a register.

5.2 Broadcast
-------------

The top sends the head event to all four tiles at once when every tile holds
a credit and the event is inside the window. The first event after a core
reset is always inside. Any later event is inside when every watermark is
valid and ``(step - w) mod 2^16 < 2^14`` for every tile's watermark ``w`` and,
when the output register holds a spike, for that spike's step.

5.3 Spike merge
---------------

Each tile has a 16-entry FIFO at the top. A marker at a FIFO head leaves at
once and sets that tile's watermark, which is invalid from core reset until
the tile's first marker. A spike of step ``s`` at a head may leave when every
other tile has a head spike of step ``s`` or later, or an empty FIFO and a
valid watermark of ``s`` or later. Among the eligible heads the order is
round robin, and it is free within a step.

6 Throughput
============

Random targets put both synapses of a word in one bank half the time, so a
tile streams at most 2 / 1.5 = 1.33 synapses a cycle. The target is 1.2.

The sustained random workload is: the router always valid, the spike sink
always ready, every tile given a row of 1 to 31 words (uniform) in every
event, targets, delays (1 to 7) and weights uniform, and the step advanced
every 16 events. The workload run prints ``FIGURE syn_per_cycle_per_tile X``,
the synapses accumulated in all tiles divided by four times the cycles from
the first accepted event to the last retired word.
