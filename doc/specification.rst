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

The cluster is built for IHP SG13G2 at 133.3 MHz (7.5 ns), the speed grade
of release 3.0 (section 13). Releases 1.0 to 2.1 closed at 117.6 MHz
(8.5 ns). A sky130 netlist at 80 MHz is kept as the synthesized reference
of the first source. The two differ only in the memory and clock-gate
wrappers.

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
(32,000 and 24,000 cells) still hold with room to spare. The workload
at 128 neurons reads 0.06 to 0.78% below 96 at seeds 1 to 10, from the
larger update, and stays above the goal at every seed.

1.2 RTL freeze
--------------

The RTL was frozen at commit ``2c8d232``, whose last change gave the top's
ring node its two input stages (section 4.4). From then on a change to the
RTL needs a reason from a report, a review finding or a failing test, and
the change names it. Three changes were made after the freeze, each
reviewed as Silvereye-SNN plan review, section 2, records: the ring
header's five-bit hop count (interface, section 3.1), the event queue of
thirteen entries and the update reads' wait of fifteen cycles (sections
3.1 and 3.4, for the throughput of section 6), and array indexes that
cannot pass the end of their array. A fourth change recovered the tile's
starting utilization (section 7.1): the words with the most bits behind
one enable moved behind clock gates of their own, so that their bits need
no hold multiplexer (section 4.2). It was reviewed the same way (plan
review, section 3) and changes no port's cycle timing.

Every array read and write of the RTL was searched for an index that can
exceed its array, in the source and in a full elaboration of the cluster
that lists the selects padded with unknown values. Three were found: the
event queue's seven-entry store read by a three-bit pointer, the lane's
48-entry issue row read by a six-bit address, and the ring node's data
byte taken by a computed part-select. The store now has twelve entries
selected only among themselves, the issue row is padded with zeros to 64
entries, and the data byte is read from an eight-entry byte array by a
three-bit index. Every other index is exactly as wide as its array. The
merge FIFO's four-bit pointer fits its 16 entries only while
``SP_FIFO_DEPTH`` is a power of two.

The outlines measured on the routed databases at the freeze stand as
ceilings in each level's sign-off configuration. The tile measures
1,170.24 x 1,171.80 um, a die area of 1,371,287 um2. The cluster is an L
in a box of 3,570.24 x 2,373.84 um with a notch of 1,785.12 x 1,172.22 um
at the upper right, a die area of 6,382,625 um2 (8,475,179 um2 for the
box, which sign-off reports as its die area).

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

Events enter a thirteen-entry event queue, a head register and a store of
twelve. The queue returns one credit on ``tev_credit`` for each event that
leaves its head. After its core reset ends, the tile waits four cycles and
then grants thirteen credits, one a cycle. A count of the stored events
(0 to 12) tells an empty store from a full one, and the store's entries
are selected only among the twelve that exist.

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
for even targets, RB1 for odd). Table 3 counts clock edges from the edge at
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
has waited fifteen cycles stalls the decode for one cycle and takes the port.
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

The update makes one trip through an eleven-stage pipeline for each
propagation pass. A trip reads both NS words and the PT entry and writes
both words back, and a neuron starts its next trip in the cycle after the
last stage, so each pass of a neuron takes 12 cycles. Trips start at most
every other cycle, so at most six trips are in the pipeline at once. The
update's pool holds eight neurons, and of those ready to start a trip the
one in the lowest pool entry starts first. Six neurons therefore advance
at one pass each 12 cycles, and a seventh and an eighth advance only in
the slots that those six leave free, mostly after one of them has
finished all its passes.

Apart from six cycles at its start and end, every cycle of an update
starts a trip, follows the start of one, or finds every neuron that is
still to finish in flight, and the neuron that finishes last is in
flight for ten such cycles in each of its trips. An update of ``k``
neurons of ``p_1`` to ``p_k`` passes, ``S`` passes in all and ``p_max``
at most, therefore ends at most ``2 S + 10 p_max + 6`` cycles after it
starts. The count assumes that the lanes grant the update's reads at
once, so that a neuron reaches the pool as soon as an entry is free;
while rows stream, a read may wait up to fifteen cycles. It is a count
over cycles, not a formal proof. A neuron alone in its step takes
``12 p + 6`` cycles and 62 neurons of one pass take 140, both at the
bound. An update in which six neurons keep the pipeline full ends below
it: the refresh takes the neurons in index order through the same
pipeline and lasts at most ``192 p + 43`` cycles when every neuron needs
``p`` passes (exactly that from 15 passes), against the bound's
``202 p + 6``, and the stamp sweep lasts 207 cycles. Since the refresh
test runs before every new step, an update propagates a neuron across at
most 2^14 + 7 steps (65 passes) and a refresh across at most
2^14 + 2^13 - 2 steps (96 passes), as long as every stamp was written by
the tile itself. A stamp written over the ring can lie up to 65,535 steps
back, which takes 256 passes.

The update does not walk the neurons in index order. It takes, from a look-ahead of up to eight touched neurons
across both banks, one whose lane is free, and forces a lane cycle only for
a read that has waited fifteen cycles. Spike order within a step is free.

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
  after each neuron's update. The stamp sweep and the refresh are updates
  in this sense.

A ring write to SYN or PT acts between two reads, so each row word and each
propagation pass uses the old or the new word whole. An update of several
passes may therefore use the old PT entry in some passes and the new one
in later passes.

Under traffic a ring access waits for a free cycle of its port. A SYN
access has no bound while rows stream back to back without a bank
conflict, and may wait until the router's traffic stops. An NS access
waits for every neuron already started to finish all its passes. Up to
eight neurons can be started when it arrives, and the six in the lowest
pool entries take the pipeline's slots first (section 3.4), so behind
eight neurons of ``p`` passes the last two make most of their passes
after the first six have finished, close to ``24 p`` cycles in all. The
count of section 3.4 bounds the wait, here without its assumption, since
no neuron starts while the access waits. With ``R`` the trips that the
started neurons still have to make and ``p`` the passes left to the one
that finishes last, the access takes the port at most
``2 R + 10 p + 1`` cycles after it asks, and behind eight started neurons
of at most ``p`` passes at most ``26 p + 1``: 1,691 cycles behind an
update of 65 passes, 2,497 behind a refresh of 96 and 6,657 behind
neurons of 256 passes whose stamps were written over the ring. The
request's last bytes, both crossings and the FETCH that answers come on
top. Software that polls FETCH must allow for such waits.

3.7 Rules settled by the protocol models
----------------------------------------

The two protocol models (protocol model description, section 4) fixed these points,
which the RTL follows:

* A tile pops an event, and returns its credit, when the event's row
  starts to stream. An event of a later step stays queued while the tile
  catches up and sends its marker.
* A step ``x`` counts as step ``s`` or later when
  ``(x - s) mod 2^16 < 2^15``.
* The touched flag is read when a synapse is issued, before that synapse
  sets it, and the operand select travels with the synapse.
* update(s) may start at the edge at which the last accumulate of step
  ``s-1`` is written, and before the first word of step ``s`` streams.
* On a jump, the steps past ``cur + 7`` are skipped at once.
* A forced update read stalls the decode and the fetch for one cycle.
* A word of two null synapses takes one decode cycle and leaves both lanes
  free.

The accumulate model follows the plan's five-edge pipeline. The RTL adds
the issue register of section 3.2, which moves every stage by one edge and
leaves the distances between read, result and write unchanged.

4 Clocks, modes and resets
==========================

4.1 Clocks and modes
--------------------

``clk`` runs the core of both levels and ``ring_clk`` the ring side of each
ring node. The two clocks are asynchronous and meet only inside the ring
nodes (section 8.5). The design has two modes, each timed with separate
constraints, as Table 4 gives.

======  ======  ===================  =======  =========  ======================
Mode    clk     ring_clk             scan_en  test_mode  Use
======  ======  ===================  =======  =========  ======================
func    7.5 ns  40 ns, asynchronous  0        0          operation
shift   40 ns   40 ns                1        1          scan load and unload
======  ======  ===================  =======  =========  ======================

Releases 1.0 to 2.1 ran ``clk`` at 8.5 ns in ``func`` (section 13). Each
clock carries 0.25 ns of setup uncertainty and 0.05 ns of hold
uncertainty in both modes. Setup and hold are signed off at
slow_1p08V_125C with maximum RC and at fast_1p32V_m40C with minimum RC,
with 5% OCV early and late on cells and nets. The kit characterizes its
SRAMs for the fast corner at 1.32 V and -55 C, and those views stand in
for the macros there. Hold is repaired at both corners (section 8.4).

4.2 Clock gates
---------------

Each clock gate is the kit's latch-based gate (sg13g2_slgcp_1) behind the
clock-gate wrapper. Its test enable is tied to ``scan_en``, which opens all
gates while the chains shift. ``test_mode`` does not reach the gates, and a
capture cycle sees the functional enables. Every gate takes ``clk`` or
``ring_clk`` from the tree, except the eight pool input words' gates,
which take the neuron update's control clock. Table 5 lists the gates of
release 3.1.

==================================  =====  ===================================
Unit                                Gates  Clock runs while
==================================  =====  ===================================
accumulate lane, each of two        1      a synapse, update read or result
                                           is in the lane (valid bits only)
lane stages, each lane              5      the stage before holds a synapse
                                           or an update read
touched flags, each lane            8      that slot's flags are set or
                                           cleared, one gate a slot
neuron update, control              1      an update starts, runs or ends
neuron update, stages               12     a trip issues, a stage holds a
                                           trip, or NS data is written
pool input words, behind the        8      a lane's sum lands in that entry
update's control gate
event queue store                   12     the entry at the write pointer
                                           takes an event
event queue input and head          2      an event arrives, an event waits
                                           to become the head
row fetch skid entries              3      a word arrives or the entry above
                                           holds one
decode issue words                  2      a synapse is loaded for that lane
step control                        1      a state's condition is met, or a
                                           start pulse or done is pending
spike FIFO                          4      the entry at the write pointer
                                           takes a spike or marker
spike output word                   1      a spike or marker leaves
tile registers and counters         9      a ring write to THRESHOLD or
                                           V_RESET, a counter steps or is
                                           cleared, a local read
SRAM read registers                 3      the SYN, PT or NS read of the
                                           cycle before returns its data
ring node, core side                2      a request is copied, a result is
                                           taken
ring node, ring side                3      an address or data byte is
                                           shifted in, a result is taken
==================================  =====  ===================================

A tile holds 91 gates. The top holds 30 in its netlist: one storage gate
and one head gate for each of the four merge FIFOs, four watermark gates
and a spare-word gate in the spike merge, two in the event skid buffer,
one for each tile's word in the broadcast, two in the far link stage,
four in its counters and five in its ring node. The top's registers are
read-only from the ring, so its ring node's data gate drives nothing, and
the layout's floorplan stage removes it with its unread holding
register. The routed top holds 29.

Most gates replace a hold multiplexer on every bit of a word that is
written under an enable, because the kit has no flip-flop with an enable
pin. A gate whose enable is a superset of the load condition keeps the
multiplexer: the skid entries, the event queue's head, the merge FIFOs'
heads and the step control. Release 3.1 added the gates from the lane
stages on, except the ring node's and the SRAM read registers', and the
top's except its FIFO storage and ring node (section 14). The gates from
the pool input words to the ring side in earlier releases were added
after the RTL freeze (section 1.2).

4.3 Resets
----------

``rst_n`` resets the core domain of both levels and ``ring_rst_n`` the ring
domain. Both are active low. Each level passes each reset through a
two-stage synchronizer on the local clock. Assertion therefore clears the
domain at once, and release follows on the second rising edge of the local
clock after the pin rises. Each tile synchronizes the cluster's reset pins
itself. With ``test_mode`` at 1 the synchronizers are bypassed and the pins
act directly. All registers that hold control state have an asynchronous
reset. Data registers have none and are qualified by a valid bit that has
one. Table 6 gives the effect of each reset alone.

===============  ====================================  =============================
Reset, level     Cleared                               Kept
===============  ====================================  =============================
``rst_n``, top   skid buffer, broadcast credits and    the ring side of its node
                 window, tile 2's link stage, merge
                 FIFOs, watermarks, output register,
                 counters, core side of the ring node
``rst_n``, tile  event queue, row fetch, decode,       SYN, PT, NS and RB contents,
                 lanes and touched flags, step         the ring side of its node
                 control, neuron update, spike output
                 and its credits, THRESHOLD and
                 V_RESET (to their reset values),
                 counters, core side of the ring node
``ring_rst_n``   the ring side of every node: byte     every core register, memory
                 position, output register, packet     and counter, the holding
                 state, pending request, outcome       registers, and an access that
                 (EMPTY from then on), acknowledge     the core has already taken
                 synchronizer
===============  ====================================  =============================

The ring buffer keeps stale sums after a core reset. The cleared touched
flags mark them as empty, and the banks need no clearing. The update writes
a neuron's word 2n+1 (I) one cycle before word 2n (V). A core reset that
falls between the two therefore leaves that neuron with its new I and its
old V. The first event after the reset rewrites all stamps (section 3.3)
but not V or I. A core reset in mid-traffic therefore calls for NS to be
loaded again before traffic restarts.

Table 7 gives what each cluster port does while the logic behind it is in
reset. No port accepts a transfer then.

=========================  ===================================  =======================
Port                       Core reset                           Ring reset
=========================  ===================================  =======================
``ev_ready``               low. It rises on the 22nd rising     unchanged
                           ``clk`` edge after ``rst_n`` rises,
                           once all tiles have granted their
                           thirteen event credits.
``ev_valid``, ``ev_data``  ignored                              unchanged
``sp_valid``               low                                  unchanged
``sp_data``                zero                                 unchanged
``sp_ready``               ignored                              unchanged
``ring_in_*``              bytes are forwarded. NOP answers     ignored
                           OK. WRITE, READ and FETCH answer
                           RESET until the ring side sees the
                           release, at most 2 ``clk`` and 2
                           ``ring_clk`` periods (95 ns) after
                           ``rst_n`` rises, counted to the
                           ``ring_clk`` edge at which the node
                           loads the answered header into its
                           output register.
``ring_out_*``             bytes as usual                       ``ring_out_valid`` low,
                                                                data zero
=========================  ===================================  =======================

Counting the edge that takes a request's header in at ``ring_in`` as edge
0, the node loads the answered header into its output register at edge 2
at the top and at edge 3 + k at tile k.

Inside the cluster, a tile in core reset holds ``tev_credit`` and
``tsp_valid`` low and ignores ``tev_valid`` and ``tsp_credit``. The 22
edges of ``ev_ready`` are two for the synchronizer, four up to a tile's
first credit, twelve more credits, and one each for tile 2's link stage, the
top's credit counter, its all-granted register and ``ev_ready`` itself.
Each level releases its reset through its own synchronizer, so on silicon a
tile can leave reset one edge after the top, and ``ev_ready`` then rises
on the 23rd edge. The
top grants each tile its 16 spike credits four cycles after its release.

4.4 Reset length
----------------

Both resets must be held low for at least 240 ns (six ``ring_clk``
periods) with both clocks running. Because assertion is asynchronous, no
register needs a clock edge to clear. The length is set instead by the two
crossings, where the domain that stays up must see the other's reset before
that domain starts again. Table 8 derives each need from the RTL, with
``clk`` at 7.5 ns (section 13.9).

=====================  ====================================  =======================
Mechanism              Need                                  Length
=====================  ====================================  =======================
synchronizers          Two stages on each clock, cleared at  none
                       assertion and released on the second
                       edge after the pin rises (15 ns on
                       ``clk``, 80 ns on ``ring_clk``).
core reset, ring side  The core-up synchronizer (two stages  ``rst_n`` at least
                       on ``ring_clk``) clears at once. At   40 ns, one ``ring_clk``
                       its next ``ring_clk`` edge the ring   period
                       side drops a pending request and
                       records LOST. The core, released two
                       ``clk`` edges after the pin and
                       sampling the request through two
                       more, must then find it low.
ring reset, core side  The request falls at once. The core   ``ring_rst_n`` at least
                       sees it after two ``clk`` edges, and  30 ns, four ``clk``
                       it has dropped or finished the        periods
                       access and lowered its acknowledge
                       by the fourth (four-phase
                       handshake). The ring side samples
                       the acknowledge again no earlier
                       than its third edge after the pin
                       rises, which alone gives 80 ns.
credit links           Both ends of each link, and tile 2's  none
                       link stage, clear together on
                       ``rst_n``. Partitions may release
                       one ``clk`` edge apart, and each
                       side waits four cycles before it
                       grants credits.
=====================  ====================================  =======================

The longest need is 40 ns, so the rule of 240 ns is enough with a factor of
six in hand. With a shorter core reset the memories are still safe, but a
ring access pending at the reset may then run once after it. FETCH answers
LOST in either case.

The ring side leaves reset on the second ``ring_clk`` edge after
``ring_rst_n`` rises, but a sender may start on the first. The top's node,
which takes the cluster's ring input, passes every byte through two
registers without reset before its ring side sees it. A byte counts there
only while the synchronized ring reset is high. That reset is the pin as
sampled at the edge that took the byte into the first register, so a byte
from the first edge after the pin rises reaches the node on its first
active edge, and a byte sent while the pin is low never counts. A tile's
node needs no such stage, because its bytes come from a node whose ring
side leaves reset no later than its own, give or take one edge of
synchronizer settling, and that node sends nothing before its second
active edge.

4.5 Scan
--------

Scan is full. All flops are swapped for the kit's scan flop after the
floorplan, and the chains are stitched by placement after global
placement. A chain holds flops of one clock only. Each tile has two ``clk``
chains and one ``ring_clk`` chain, and the top adds one of each. The
cluster brings each tile chain out on a separate pair of scan pins, as
Table 9 gives with the lengths of release 3.1's chain lists. The lists of
the routed netlists, which the hand-off delivers, give the same lengths and
the flops in shift order.

=======================  ==============================  ==========  =====
Chain                    ``scan_in``, ``scan_out`` bit   Clock       Flops
=======================  ==============================  ==========  =====
tile k, first            3k                              clk         1,837
tile k, second           3k+1                            clk         1,838
tile k, ring             3k+2                            ring_clk    181
top                      12                              clk         2,417
top, ring                13                              ring_clk    135
=======================  ==============================  ==========  =====

The ``ring_clk`` chains hold the ring side of the node and its reset
synchronizer (the top's node has no write-data holding register). The
longest chain is the top's ``clk`` chain, and a full load takes its 2,417
shift cycles, 96.7 us at 40 ns. While shifting, ``scan_en`` opens all clock
gates, ``test_mode`` bypasses the reset synchronizers, and both resets are
held high.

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

The window holds the broadcast, not the skid buffer. A broadcast event
may lie up to 2^14 - 1 steps past a spike held in the cluster, and the
skid buffer may then take two more events, each up to 2^13 - 1 steps
further on by the gap rule of section 2.1. Every spike inside the cluster
therefore lies at most 2^15 - 3 steps behind the last event that the
router sent. That is below 2^15, so the router's extension of the 15-bit
step (section 2.3) is always right. The
plan's bound of 2^14 applies to events sent to the tiles.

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
The figure counts the window of the slowest tile, so the busiest tile's
share of same-bank words bounds it.

The sustained random workload is: the router always valid, the spike sink
always ready, every tile given a row of 1 to 31 words (uniform) in every
event, at a uniform place among all 512 words of its synapse store,
targets uniform over 0 to ``N_NEURONS - 1``, delays (1 to 7) and weights
uniform, and the step advanced
every 16 events. The workload run prints ``FIGURE syn_per_cycle_per_tile X``,
the synapses accumulated in all tiles divided by four times the cycles from
the first accepted event to the last retired word.

7 Floorplan
===========

7.1 Tile outline
----------------

The tile is a rectangle of 1,170.24 x 1,171.80 um. Its core was sized from
the first synthesis at ``N_NEURONS = 96`` for a starting utilization of
52%, counted as standard-cell area over the core less the macros. The cells
are counted with the flops already swapped for its scan flop, as placed.
Table 10 gives the derivation.

==============================================  ==============================
Item                                            Value
==============================================  ==============================
standard cells, scan flops included             385,647 um2
macros, five SRAMs                              618,519 um2
core for 52%, 385,647 / 0.52 + 618,519          1,360,150 um2
core as built, 1,166.40 x 1,164.24 um           1,357,970 um2, 52.2%
die                                             1,170.24 x 1,171.80 um
==============================================  ==============================

The core width is a whole number of sites (0.48 um) and its height a whole
number of rows (3.78 um), and the aspect ratio is 1.0. The core meets the
die's left edge, where the macros stand, so that no route can pass beside
the column (Silvereye-SNN runs, runs T1 and T2). The other three sides keep
3.8 um. Sign-off counts the macros as well and reads 73.9% for the same
cells. After routing, the cells fill 58.0% by the first count and 77.1% by
sign-off's (428,574 um2, run T13).

The outline stays as frozen for the RTL changed after the freeze (section
1.2). The sizing above left out the tie cells, one for each tied pin, that
the floorplan stage then placed, so the freeze's own layout filled
409,675 um2 after that stage (55.4%, run T13), and the first three changes
after the freeze raised it to 425,619 um2 (57.6%, run T14). Tie cells
shared by groups of eight pins, synthesis buffers removed at the floorplan
stage and clock gates on the largest stored words (section 4.2) bring the
cells, scan flops included, to 379,248 um2 after the floorplan stage of
run T16, 51.3% of the core less the macros and 73.5% by sign-off's count.
After routing, the repair on the routed database included, they fill
428,966 um2, 58.0% by the first count and 77.1% by sign-off's (run T16). ``make check-floorplan`` fails above 52% after the
floorplan stage.

The plan's tile of about 1,130 um rested on 16,000 cells. The first
synthesis gave 20,396 (section 1.1), which made the tile about 40 um
larger each way. The plan allowed the tile 60 um of extra height for its bands, and
none of it was needed.

7.2 Macro column
----------------

The five SRAMs stand in one column at the left edge of the core. Each IHP
macro has all of its signal pins on one edge, the lower edge in R0, and
blocks Metal1 to Metal4 over its area. A macro is therefore reached only
through the band that its pins face. Macros whose pins face away from each other stand
back to back, one row apart. Table 11 gives the column from the top edge
down, with each item's lower edge.

==================================  ===========  =========  ========  ======
Item                                Orientation  Pins face  y (um)    Height
                                                                      (um)
==================================  ===========  =========  ========  ======
band T: fetch and SYN registers                             1,099.98  68.04
SYN, 512x64                         MX           up         907.20    191.34
RB0, 512x32                         R0           down       680.40    219.77
band A: both accumulate lanes                               567.00    113.40
RB1, 512x32                         MX           up         343.98    219.77
NS, 256x32                          R0           down       200.34    136.97
band B: neuron update                                       124.74    75.60
PT, 256x48                          MX           up         3.78      118.78
==================================  ===========  =========  ========  ======

Events enter at the top-right corner, stream down the column from SYN
through the lanes to the update at the bottom, and spikes return up the
spine. The spine is the logic area right of the column. It is 381.5 um wide
beside SYN, 480.8 um beside the ring-buffer banks, 463.5 um beside NS and
569.5 um beside PT (the plan expected about 320 um).

7.3 Bands
---------

A band holds only the cells that its macros' pins reach out to the first
register on each side. Band A takes one register stage more on the read
side, which brings in both accumulate loops. The rest of each unit,
including the 768 touched flags, stands in the spine beside its band. A
band's height for its cells is their area over the macro width at the
placement density of 62%, rounded up to rows and at least eight rows. Each
band also carries its macros' buses sideways to the spine. Each connected
macro pin costs 0.35 um of height, one track at 0.42 um pitch on either
horizontal layer (Metal3, Metal5) with about 60% of the tracks usable.
Table 12 gives the figures of the 96-neuron tile.

======  ==========  ===========  =========  ==========
Band    Cells       Height for   Macro      Built (um)
        (um2)       cells (um)   pins
======  ==========  ===========  =========  ==========
T       11,013      30.24        141        68.04
A       40,708      98.28        176        113.40
B       15,410      37.80        194        75.60
======  ==========  ===========  =========  ==========

The column leaves 251.15 um between the macros, which is the core height
of 1,164.24 um less 886.63 um of macros and seven rows (the two
back-to-back gaps and one row a macro for snapping). Bands A and B take their shares of
it in proportion to cells and buses, rounded down to rows. Band T at the top
takes the rest, beside the tile's pins.

7.4 Halos and blockages
-----------------------

Rows are cut for 10 um beside each macro on its open side and for one row
above and below it. A soft placement blockage covers the last 40 um of
bands A and B and the first 20 um of the spine beside them, where their
buses leave the band (run T8). No cell is fenced, because the
timing-driven placement keeps the read registers near the macro pins
(Silvereye-SNN runs, record of runs T2 to T9).

7.5 Tile pins
-------------

All 88 signal pins lie within 250 um of the tile's top-right corner and at
least 5 um from it, two tracks apart. The pin corners of tiles 0, 1 and 3
then meet at the junction of the cluster's channels (section 7.8). Table 13 gives
the two edges.

=====  ======  ============================================  ====  ====================
Edge   Layer   Ports                                         Pins  Span (um)
=====  ======  ============================================  ====  ====================
top    Metal4  ``clk``, ``rst_n``, ``tev_*``, ``tsp_*``      60    x = 921.6 to 1,164.5
right  Metal3  ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,  28    y = 922.3 to 1,162.6
               ``ring_out_*``, ``scan_en``, ``test_mode``,
               ``scan_in``, ``scan_out``
=====  ======  ============================================  ====  ====================

The links to the top take the top edge (68% of the pins), which faces the
top's logic across the strip above the bottom row. The ring and scan pins
take the right edge, which faces the channel down to the cluster's bottom
edge, where the ring and scan ports are.

7.6 Tile power grid
-------------------

Table 14 gives the tile's grid. Signals route on Metal2 to Metal5, and
Metal1 is left to the cells and rails.

=========  ===========================================  ======  ===============
Layer      Shapes                                       Width   Pitch a net
                                                        (um)    (um)
=========  ===========================================  ======  ===============
Metal1     rails along the rows                         0.44    3.78
Metal5     horizontal straps over each SRAM, across     2.00    20.00
           its Metal4 supply pins
TopMetal1  vertical straps over the whole tile, which   2.20    50.40
           are the tile's supply pins
=========  ===========================================  ======  ===============

The Metal1 rails join TopMetal1 through via stacks at each crossing. The
SRAM straps join the macro pins below and TopMetal1 above. A macro's VDD!
pins are 39 to 47 um tall, and straps of each net at a 20 um pitch cross
each of them at least once.

7.7 Cluster outline
-------------------

The cluster is three tiles wide and two high, with the upper-right quarter
cut away for the spike router. A channel is the largest whole number of
routing tracks under 30 um, so that each tile keeps its pins on the top's
tracks: 29.76 um (62 vertical tracks of 0.48 um) between the columns and
29.82 um (71 horizontal tracks of 0.42 um) between the rows. Table 15
gives the outline.

====================  =====================================  ================
Item                  Derivation                             Value (um)
====================  =====================================  ================
width                 3 x 1,170.24 + 2 x 29.76               3,570.24
height                2 x 1,171.80 + 29.82, rounded up to    2,373.84
                      rows
notch, left edge      half the width, on the 0.48 um grid    x = 1,785.12
notch, lower edge     one tile and one channel               y = 1,201.62
notch                                                        1,785.12 x
                                                             1,172.22
====================  =====================================  ================

The bounding box is 1.50 to 1. The outline is one polygon, and the core is
the whole outline. Its corners, counterclockwise from the origin, are
(0, 0), (3,570.24, 0), (3,570.24, 1,201.62), (1,785.12, 1,201.62),
(1,785.12, 2,373.84) and (0, 2,373.84). Of its 6,382,625 um2 the tiles take
5,485,149 um2 and the top 897,476 um2.

7.8 Tile places
---------------

Table 16 places the tiles. Three pin corners meet at the junction, where
the channel between tiles 0 and 1 (x = 1,170.24 to 1,200.00) crosses the
strip above the bottom row (y = 1,171.80 to 1,201.62).

========  ==========================  ===========  ============================
Instance  Place, lower left (um)      Orientation  Pin corner
========  ==========================  ===========  ============================
u_tile0   (0, 0)                      R0           top right, at the junction
u_tile1   (1,200.00, 0)               MY           top left, at the junction
u_tile2   (2,400.00, 0)               MY           top left, on the strip
                                                   about 1,200 um from the
                                                   junction
u_tile3   (0, 1,201.62)               MX           bottom right, at the
                                                   junction
========  ==========================  ===========  ============================

Tile 2's link has one more register stage each way in the top
(``snn_link_stage``), and its credits absorb the extra cycle.

7.9 Top logic, channels and strip
---------------------------------

The top's cells stand in the region right of tile 3, x = 1,170.24 to
1,785.12 and y = 1,201.62 to 2,373.84, with the broadcast and merge toward
the notch corner, and in the channels. The channels keep rows for link
buffers, one row and five sites (2.4 um) clear of each tile. The top's
cells fill about 27% of the area left to it (244,748 um2 placed in run C4).

About 130 nets pass the notch corner in the strip above the bottom row:
all links to tile 2, the spike ports, the scan ports and the ring between
tiles 1, 2 and 3. They meet some 140 horizontal tracks on Metal3 and
Metal5. The strip is therefore kept free of cells and rows from 60 um left
of the notch corner to the channel above tile 2, and so is the top 120 um
of the channel between tiles 1 and 2, where the scan and ring wires turn.
Where the strip has no rows, Metal1 serves as a third horizontal routing
layer. A soft blockage keeps the placer out of the channel between tiles 0
and 1, from 200 um below the lowest tile ring pin up to the strip, so that
the ring node stands clear of the wires between those tiles.

7.10 Cluster ports
------------------

The router sits in the notch. Table 17 gives the port groups in the order
in which they are placed, each group in dictionary order of its names
(``ev_data[0]`` first).

=====  =================================  =====================  ===============  ==================  ====
Group  Ports                              Edge                   Span (um)        Pitch (um), layers  Pins
=====  =================================  =====================  ===============  ==================  ====
event  ``clk``, ``rst_n``, ``ev_ready``,  notch, vertical,       y = 1,206.66 to  0.84, Metal3 and    76
       ``ev_valid``, ``ev_data``          x = 1,785.12           1,269.66         Metal5 in turn
spike  ``sp_ready``, ``sp_valid``,        notch, horizontal,     x = 1,789.92 to  0.96, Metal2 and    26
       ``sp_data``                        y = 1,201.62           1,813.92         Metal4 in turn
ring   ``ring_clk``, ``ring_rst_n``,      bottom, channel        x = 1,176.00 to  0.96, Metal2 and    20
       ``ring_in_*``, ``ring_out_*``      between tiles 0 and 1  1,194.24         Metal4 in turn
scan   ``scan_en``, ``test_mode``,        bottom, channel        x = 2,371.20 to  0.96, Metal2 and    30
       ``scan_in``, ``scan_out``          between tiles 1 and 2  2,399.04         Metal4 in turn
=====  =================================  =====================  ===============  ==================  ====

7.11 Cluster power grid
-----------------------

Table 18 gives the cluster's grid. Signals route on Metal2 to TopMetal1,
and on Metal1 only in the row-free part of the strip (section 7.9).

=========  ===========================================  ======  ===============
Layer      Shapes                                       Width   Pitch a net
                                                        (um)    (um)
=========  ===========================================  ======  ===============
Metal1     rails along the top's rows                   0.44    3.78
TopMetal1  vertical straps in the top's area:           2.20    50.40
           channels, strip and logic region
TopMetal2  horizontal straps across the whole           4.00    60.00, VSS at
           outline, tiles included, out to its                  y = 15 + 60k,
           edges. They are the cluster's supply pins.           VDD at
                                                                y = 45 + 60k
=========  ===========================================  ======  ===============

Each tile's TopMetal1 straps join the TopMetal2 straps where they cross.
The die grid feeds the cluster only at the ends of its TopMetal2 straps, on
the left edge, the right edge and the notch's vertical edge (Silvereye-SNN
integration notes, section 4).

7.12 IR drop
------------

The static drop limit of 2.5% per rail is shared between the levels,
because the drops add along the path from the die grid to a cell. The tile
holds 1.5%, from its TopMetal1 pins to its cells and SRAMs, and the top
holds 1.0%, from the ends of its TopMetal2 straps to the tile pins and its
own cells. The tile takes the larger share because it draws most of the
current and brings it down to Metal1 rails, while the top carries it on
4 um straps of the kit's thickest layer (0.0145 ohm a square).

7.13 Power window
-----------------

Sign-off takes the activity for power and static IR drop from the
testbench's workload run at seed 1, simulated on the final netlist of each
level. Most of that run is spent on the register ring. Before the traffic
it loads SYN, PT, NS and the registers with ``clk`` at 136 ns, and after
it reads the counters and neuron states at 136 ns again (testbench
description, section 1). Both levels therefore count activity only over
the traffic, from 1,479,471.75 ns to 1,825,056.25 ns of the run's
1,931,723.1 ns (``power.from_ns`` and ``power.to_ns``). The tile is judged
at its instance ``dut.u_tile0`` in the same run, and the cluster counts
each of its four tiles with the tile's own figure.

The window is the interval of the throughput figure (section 6). It opens
at the ``clk`` rising edge that takes the first event and closes at the
figure's end bound, the ``clk`` edge by which every tile has retired its
last row word (testbench description, section 3). The run's log prints the
window's length as ``FIGURE cycles 40657`` (40,657 cycles of 8.5 ns, or
345,584.5 ns) and the run's end as ``54472 cycles, 1931723 ns``, but
neither end of the window as a time. Both ends were placed with a probe
bound to the cluster's ports in a local build of the same testbench, kept
out of the repository, that numbers the ``clk`` edges as the testbench
does. That build printed the same lines as the sign-off run on the RTL, on
the tile's final netlist and on the cluster's. The times hold only for this
stimulus. A change to the testbench, the reference model or the cycle
timing of the RTL that alters either printed line moves the window, which
must then be placed again.

The times in this section were placed for releases 2.0 and 2.1, which
ran ``clk`` at 8.5 ns, and at 136 ns during the ring loads. At 7.5 ns
every time moves while the method stays, and release 3.0's window is
given in section 13.10. Table 19 gives the phases of the
workload run at seed 1 and what marks the end of each.

=======================  ============  ============  =====  ======================================
Phase                    Start (ns)    End (ns)      clk    End marked by
                                                     (ns)
=======================  ============  ============  =====  ======================================
power-up, both resets    0             726.75        8.5    edge 86, the last before ``clk``
                                                            slows to 136 ns
loads over the ring      726.75        1,479,454.75  136    edge 10,959, the last before ``clk``
                                                            returns to 8.5 ns
wait for ``ev_ready``    1,479,454.75  1,479,471.75  8.5    edge 10,961, which takes the first
                                                            event
traffic (the window)     1,479,471.75  1,825,056.25  8.5    edge 51,618, the end bound,
                                                            ``FIGURE cycles 40657`` after
                                                            edge 10,961
flush and quiet wait     1,825,056.25  1,843,824.25  8.5    edge 53,826, the last before ``clk``
                                                            slows to 136 ns
counter and state reads  1,843,824.25  1,931,723.1   136    the run's end, ``54472 cycles,
                                                            1931723 ns``
=======================  ============  ============  =====  ======================================

The last of the 1,600 workload events is taken at 1,819,709.75 ns. The
``SYN_EVENTS`` counters stop between 1,820,925.25 ns (tile 0) and
1,822,650.75 ns (tile 2), so the window ends 283 cycles after the
cluster's last synapse and 486 cycles after tile 0's. The testbench's
counter polls run inside the window and send 364 bytes into the ring,
against 36,960 bytes for the loads before it.

Table 20 compares the whole run with the window on the layouts of runs
T14 and C21 (commit ``ca00ca5``), at the typical corner in the functional
mode. The
figures come from ``signoff run`` with ``--only power,ir`` at each level,
the tile first. The tile's runs also ran ``lvs``, because the cluster takes
a tile's power only from a run that has read the tile's GDS, and it passed
in both. The whole run is the configuration without ``power.from_ns`` and
``power.to_ns``. Each drop is the worst on its rail, against 1.5% for the
tile and 1.0% for the top (section 7.12).

=======  ============================  =============  ==============
Level    Figure                        Whole run      Window
=======  ============================  =============  ==============
tile     power (mW)                    5.324          35.57
tile     SRAMs' share (mW)             0.209          13.63
tile     energy (nJ)                   10,284         12,291
tile     drop on VDD (%, mV)           0.0153, 0.183  0.0647, 0.776
tile     drop on VSS (%, mV)           0.0128, 0.153  0.0494, 0.593
cluster  power (mW)                    22.98          148.0
cluster  four tiles' share (mW)        21.29          142.27
cluster  top cells' share (mW)         1.69           5.74
cluster  energy (nJ)                   44,400         51,147
cluster  drop on VDD (%, mV)           0.0491, 0.589  0.311, 3.73
cluster  drop on VSS (%, mV)           0.0443, 0.532  0.276, 3.31
=======  ============================  =============  ==============

The drops of the two levels add to 0.375% on VDD in the window, against the
rail's 2.5%. The traffic draws 6.7 times the whole run's average at the
tile, more than the ratio of the lengths (5.59) gives, because 75% of the
run's ``clk`` edges and nearly every SRAM access fall in the window. The
figures of the released layouts are in the README.

The SRAMs' share above is low. The power analysis evaluates each access
group of an SRAM's clock pin, conditioned on the port's enables together,
as a product of the enables' duties, while each wrapper drives them from
one signal, so a port enabled on a fraction p of the edges is charged p
squared of its access energy. Counted per access in the window, the five
SRAMs draw 22.0 mW (integration notes, section 4.1). From release 1.2 the
tile's sign-off configurations add the difference to each SRAM instance
(``[power] macro_mw``), so the tile's and the cluster's power and drop
include it.

8 Timing budgets
================

The budgets hold at the 7.5 ns ``clk`` of release 3.0, and section 13
derives them from the kit's Liberty views. Releases 1.0 to 2.1 used the
same terms at 8.5 ns. Release 3.0's measured figures are given in
section 13.10.

8.1 SRAM read paths
-------------------

The macros' clock-to-output at the slow corner leaves little of the cycle.
Table 21 gives the range in the kit's slow Liberty over clock slew and
load, and what remains of the 7.5 ns cycle for the wire to the read
register, after 0.35 ns of register setup, 0.25 ns of uncertainty and 5%
derate on the access at 0.11 ns of clock slew and 5 fF (section 13.2).

========  ==================================  ==============  =========
Memory    Macro                               Access (ns)     Left (ns)
========  ==================================  ==============  =========
SYN       RM_IHPSG13_1P_512x64_c2_bm_bist     6.42 to 6.73    +0.11
RB0, RB1  RM_IHPSG13_2P_512x32_c2_bm_bist     6.56 to 6.86    -0.04
NS        RM_IHPSG13_2P_256x32_c2_bm_bist     5.26 to 5.57    +1.33
PT        RM_IHPSG13_1P_256x48_c2_bm_bist     5.26 to 5.57    +1.32
========  ==================================  ==============  =========

Each read output therefore goes straight into a register at the macro
pins, with nothing in front of it. The SYN, NS and PT read registers take
their load enable as a clock gate (section 4.2), and the ring-buffer
banks' registers load every cycle.

With the clock-OCV term that release 2.0 showed, the SYN and ring-buffer
reads do not close at 7.5 ns when the macro is clocked with its
registers. Each of those macros therefore takes its clock a designed
amount ahead of its read registers, derived in section 13.2. The advance
adds to the read path and to hold at the macro's inputs, and takes from
setup at those inputs and from hold at the read registers (sections 13.2
to 13.4). The NS and PT macros are clocked with their registers.

8.2 Accumulate loop
-------------------

The loop runs from a lane's result register through a four-way operand
select, whose selects are registered a cycle ahead, a 32-bit adder with the
sign-extended 22-bit weight and the saturation clamp, back to the result
register. With 0.25 ns of uncertainty, about 0.40 ns of clock-to-output and
0.34 ns of setup, 6.51 ns of the 7.5 ns cycle is left for that logic
(section 13.5). The loop cannot take another stage, because the
address-to-write distance is fixed (section 3.2).

8.3 Port budgets
----------------

The cluster's port budgets are locked with its limits. Each is the part of
the cycle left to the router's side of the port, counted from the mean
arrival of the clock at the cluster's registers, with zero as the minimum.
Table 22 gives them with the part left inside the cluster after 0.25 ns of
uncertainty. The outside parts are the router's own, so the faster clock
of release 3.0 comes wholly out of the inside (section 13.6).

=================================  ========  ============  ============
Ports                              Clock     Outside (ns)  Inside (ns)
=================================  ========  ============  ============
``ev_valid``, ``ev_data``, in      clk       3.4           3.85
``ev_ready``, out                  clk       3.4           3.85
``sp_valid``, ``sp_data``, out     clk       3.8           3.45
``sp_ready``, in                   clk       3.8           3.45
``ring_in_*``, in                  ring_clk  18.0          21.75
``ring_out_*``, out                ring_clk  18.0          21.75
=================================  ========  ============  ============

All outputs come from registers and all data inputs go into registers.
``sp_ready`` is not registered. It drives only the enable of the spike
output register, and its 3.45 ns inside is the smallest of the set. The
scan ports are timed like the functional ports of their clock in
``func``, and the tester takes 10 ns each way of the 40 ns cycle in
``shift``.

The tile's budgets follow from the channel between the top and the
tile. A link runs from a register in the top over at most 1.5 mm of
channel wire to a register at the tile's pins, or back, in 7.25 ns, the
period less the uncertainty. The tile gives the outside 3.0 ns each way
and keeps 4.25 ns. The flow's wire model for the kit (2.07 ohm and
0.173 fF a micron) with a buf_8 repeater each 500 um gives about 0.22 ns a
segment at the slow corner, 0.7 ns for 1.5 mm, and about 1.3 ns with the
launching register's clock-to-output and 5% derate. The rest of the 3.0 ns covers detours round the notch corner,
slew and the skew between the two levels' trees. Inside, the tile
registers all link inputs at its pins except ``tsp_credit``, which feeds
the spike credit counter, and drives all link outputs from registers.

The ring bytes pass from tile to tile with no register between. A tile
gives the outside 22 ns each way and keeps 18 ns, so that the neighbour's
18 ns and 4 ns of wire fit the outside part. In ``shift`` a tile's scan
pins get 14 ns each way, the cluster's 10 ns for the tester and 4 ns for
the wire from the cluster's scan pins to the tile. Table 23 gives the
tile's budgets.

=====================================  ========  ==========  ============
Ports                                  Mode      Clock       Outside (ns)
=====================================  ========  ==========  ============
``tev_*``, ``tsp_*``                   both      clk         3.0
``ring_in_*``, ``ring_out_*``          both      ring_clk    22.0
``scan_in[1:0]``, ``scan_out[1:0]``    func      clk         3.0
``scan_in[2]``, ``scan_out[2]``        func      ring_clk    22.0
``scan_in``, ``scan_out``              shift     its chain   14.0
=====================================  ========  ==========  ============

8.4 Hold
--------

Hold is signed off and repaired at both corners in both modes (design
review, case R7). The SRAM inputs need far more hold than a register next
to them provides, as Table 24 gives from the kit's Liberty over slew.

====================  ==================  ==================
Macro inputs          Hold at slow (ns)   Hold at fast (ns)
====================  ==================  ==================
data and bit mask     0.45 to 1.25        0.08 to 0.49
address               0.17 to 1.38        -0.01 to 0.64
enables               -0.17 to 0.94       -0.14 to 0.49
====================  ==================  ==================

A register at the macro gives about 0.35 ns at slow, and the worst SRAM
input missed hold by 0.62 ns at placement with ideal clocks (run T9).
Padding sized at the fast corner has about twice its delay at slow and
still falls about 0.2 ns short there, which is why the repair runs at both
corners. The macros' setup times are small or negative, so padding costs
the cycle nothing. With the clock advance of section 8.1 counted, more
than 5 ns is left for the logic and wire in front of every macro input
(section 13.3). The advance also lowers the hold that the SYN and
ring-buffer inputs need by its own amount.

The repair keeps 0.15 ns in hand. In run T10, repaired with 0.10 ns, the
worst SRAM input lost 0.08 ns between the global-route estimate and the
extracted wires and 0.02 ns more at the sign-off corner's minimum RC, and
it missed by 2 ps. In run T13 the sign-off check reads +0.049 ns as the
worst hold over both modes and corners. On the flow's own extraction of
that run the SRAM inputs keep at least +0.18 ns at the slow corner and
+0.07 ns at the fast corner.

8.5 Crossings and resets
------------------------

The only paths between ``clk`` and ``ring_clk`` are the ring node's
crossing. They have no hold check and carry the bounds of Table 25, with
clock latency left out. Each bound is one ``clk`` period of ``func``,
except the reset inputs' bound in ``shift``.

===========================  ==============================  ===========
From                         To                              Bound (ns)
===========================  ==============================  ===========
``ring_clk`` registers       ``clk`` registers               7.5
``clk`` registers            ``ring_clk`` registers          7.5
``rst_n``, ``ring_rst_n``    all reset pins and              7.5 in func,
                             synchronizers                   20 in shift
===========================  ==============================  ===========

The request and its held address and data leave the ring side on one
``ring_clk`` edge. The core copies them two ``clk`` edges after the request
reaches the first synchronizer stage, at least 15 ns later, and the bound
keeps the held bits stable with 7.5 ns in hand. The result goes the
other way in the same manner, and the ring side takes it two ``ring_clk``
edges after the acknowledge arrives. The reset pins have only a delay bound,
because assertion is asynchronous. Release is timed by the recovery and
removal checks from each synchronizer's output (section 13.7), and the
synchronizers' MTBF is given in section 13.8.

9 Names fixed for sign-off
==========================

Sign-off finds the design, its modes, its crossings and its figure by the
names in Table 26. The locked limits and the sign-off configurations use
them, and they must not change.

=========================  ====================================================
Item                       Names
=========================  ====================================================
levels                     ``snn_tile``, ``snn_cluster``
configurations             ``signoff/snn_tile.toml``,
                           ``signoff/snn_cluster.toml``, each including its
                           locked ``signoff/<level>.limits.toml``
design descriptions        ``designs/snn_tile.json``,
                           ``designs/snn_cluster.json``
clocks                     ``clk``, ``ring_clk``
modes                      ``func`` (first), ``shift``, with constraints
                           ``constraints/<level>.func.sdc`` and
                           ``constraints/<level>.shift.sdc``
resets                     ``rst_n``, ``ring_rst_n``, asynchronous, active low
cluster ports              ``ev_``, ``sp_``, ``ring_in_``, ``ring_out_``,
                           ``scan_en``, ``test_mode``, ``scan_in[13:0]``,
                           ``scan_out[13:0]``
tile ports                 ``tev_``, ``tsp_``, ``ring_in_``, ``ring_out_``,
                           ``scan_in[2:0]``, ``scan_out[2:0]`` and the
                           cluster's clock, reset and test names
instances                  ``u_tile0`` to ``u_tile3``, and in each tile
                           ``u_syn``, ``u_rb0``, ``u_rb1``, ``u_ns``,
                           ``u_pt``, each holding ``u_macro``
macros                     RM_IHPSG13_1P_512x64_c2_bm_bist,
                           RM_IHPSG13_2P_512x32_c2_bm_bist,
                           RM_IHPSG13_2P_256x32_c2_bm_bist,
                           RM_IHPSG13_1P_256x48_c2_bm_bist
crossings                  ``u_core_reset``, ``u_ring_reset`` (their
                           ``stage2``), ``u_ring.request``,
                           ``u_ring.acknowledge``, ``u_ring.hold_write``,
                           ``u_ring.hold_addr``, ``u_ring.hold_wdata``
                           (tile), ``u_ring.core_error``,
                           ``u_ring.core_rdata``
testbench                  top ``snn_tb``, the tile as ``dut.u_tile0``, runs
                           chosen by ``+test=``, the sustained workload as
                           ``+test=workload``
figure                     ``FIGURE syn_per_cycle_per_tile X`` from the
                           workload run, judged as
                           ``bench_syn_per_cycle_per_tile`` of at least 1.2
layouts                    ``6_final.def`` and ``6_final.gds`` under
                           ``build/pnr/<level>/results/ihp-sg13g2/<level>/base``,
                           with the tile's views ``snn_tile.lef`` and
                           ``snn_tile_{slow,fast,typ}.lib`` beside them
=========================  ====================================================

10 Counter-clear ECO (release 1.2)
==================================

This section describes release 1.2 as it was built, from its own commit
(README, releases). Since release 2.0 the counter clear is in the
sources: the patch, the ECO's configurations and the make and CI steps
that applied the patch are gone. On release 2.0's layouts a patch that
takes the clear back out gave plans of 327 cells in the tile and 133 at
the top and both GDS, with the spare cells in place and still dont_touch.
Like release 1.2's, that change was an all-layer one, because the layout
stage of section 10.2 does not bind gates onto spares. From release 2.1
the targets ``tile-eco`` and ``cluster-eco`` run the metal-only stage of
section 12 in its place.

10.1 Change
-----------

Release 1.2 lets a ring WRITE clear a counter (interface, section 3.5).
It is made as a functional ECO on the routed databases of release 1.1:
the RTL, constraints and layout scripts of release 1.1 stay as they are,
make rebuilds runs T16 and C22 from them, and the ECO is a scripted stage
on those databases. ``eco/counter_clear.patch`` holds every change of the
RTL, the reference model and the testbench, and make applies it with
``patch -p1`` to a copy under ``build/eco/src``, from which the patched
netlists of both levels and the sky130 reference are synthesized.

The change needs no new register and no new port. It touches three groups
of logic in each access unit:

1. The fault term lets a WRITE to a mapped counter through, so that it
   reaches the LOCAL phase.
2. The tile's register write is qualified by region REGS, so that a
   counter WRITE never loads THRESHOLD or V_RESET, which the write picks
   by address bit 0 alone.
3. Each counter loads its step alone when a WRITE to its address executes
   in the LOCAL phase (region COUNTERS and the word address), and its sum
   otherwise. Assertions in the RTL hold this rule.

Table 27 gives the registers whose next state changes, as the ECO's plan
proves them.

=========  ==========================================  =========
Level      Registers                                   Count
=========  ==========================================  =========
tile       six counters, THRESHOLD, V_RESET,           242
           ``fault``, ``select_local``
top        three counters, ``fault``                   97
=========  ==========================================  =========

10.2 ECO flow
-------------

The plan (``scripts/eco_cones.py``) compares the patched netlist with the
routed one. Both are simulated on the same random words, with every
register output, port and macro output a shared input, and every change
and every cut is then proved by an SMT solver, because random words miss
logic that acts only under one address of one region. A changed register
whose new next state equals its routed one under a condition, and is a
constant or another net otherwise, gets one gate on its routed D net.
Any other takes its fan-in cone from the patched netlist, cut at every net
that is proved equal to a routed one. The conditions are copied once and
shared. A routed net that the new cells would load past the fanout limit
of 8 feeds them through a buffer of its own. Routed gates left without
loads are swept.

The layout stage (``flow/common/functional_eco.tcl``, ``make tile-eco``,
``make cluster-eco``) runs in its own flow variant, ``eco``:

1. The routed database and its constraints are copied in, and the fillers
   are taken out and remembered.
2. The plan's nets and cells go in, the changed registers' D pins move to
   the new nets, and the swept cells go out.
3. Every start cell is locked, the new cells are legalized into the free
   sites near their loads, and the repair buffers the new nets alone, with
   every start net and cell held.
4. Each net whose pins changed loses its wires, and the router draws the
   changed nets incrementally, with antenna repair, then detailed routing.
5. The start fillers go back wherever no new cell stands, and new fillers
   close the gaps.
6. The flow's final report, extraction, GDS and, for the tile, one timing
   view per corner in a session of its own follow.

The cluster's ECO starts from C22's routed database and takes the changed
tile's views. Its own change is the top's counters.

10.3 Spare cells
----------------

Release 1.1 holds no spare cells, so every new cell takes free sites in
the base layers and the ECO is an all-layer one. Release 2.0 carries
spare cells (section 11). A base meant for a
metal-only ECO of this size would need, near each access unit, about 200
two-input AND-type gates, 60 two-input multiplexers, 25 gates of two to
four inputs and 40 buffers in the tile, and a third of that at the top,
with their inputs tied, their outputs open and a margin of a third:
about 430 cells (about 5,000 um2, 0.7% of the tile's core) in each tile
and 170 at the top.

10.4 Views
----------

The ECO changes each level's GDS, netlist, parasitics and timing models.
The tile's LEF abstract keeps its size, pins and obstructions. Only the
antenna figures of one pin can change, where the router moved a
neighbouring net. The ECO's configurations,
``signoff/snn_tile_eco.toml`` and ``signoff/snn_cluster_eco.toml``, include
the locked limits of the same names, which equal the frozen levels'. Each
compares its layout with the start database in a ``[frozen]`` table
(ports, pins, pin order, outline, clock tree, placement), and its goals
hold ``cells_moved`` at 0 and ``cells_added`` at twice the written
estimate.

11 Spare cells (release 2.0)
============================

This section describes the spares as release 2.0 placed them. Release 3.0
keeps their count and area in each tile, moves one tile site beside the
ring node's command copy, where release 2.1's binding reached 149 um, and
puts inverters in the place of some AND gates, because 79 of those stayed
free while the inverters within reach ran out.

11.1 Insertion
--------------

Both levels carry spare cells so that a later fix of moderate size can be
made in metal alone. The layout flow inserts them; the RTL, the
synthesized netlists and the sky130 reference hold none. A spare is a kit
cell whose inputs all hang on a tie cell of its own group and whose output
drives nothing. The hook ``flow/common/spares.tcl`` finds the cells,
macros, rows, pins and blockages by query, and takes its data from the
level's settings (``flow/<level>/config.mk``, section "Spare cells"):

* ``SPARE_KINDS``: a kind is the cells that share one tie, eight inputs at
  most, the kit's fanout limit.
* ``SPARE_SITE_GROUPS`` and ``SPARE_SITE_WIDTH``: a site holds one group of
  each kind, two groups a row, two tied low and two tied high; every
  second site swaps low and high, so that each kind stands on either
  constant.
* ``SPARE_SITES``: name, unit served, and the site's lower left corner,
  or in a tile band the middle of the gap between the band's two macros.
* ``SPARE_PIN_CLEARANCE``: 11.34 um (three rows) kept free beyond each
  macro's pin faces, where the SRAM pins' own cells stand.

The spares go in at the end of the floorplan hook, after the floorplan
stage's dead-logic and buffer removal, tie sharing and scan swap, and
before the floorplan database is written, so that the starting
utilization counts them. The spares, their ties and the tie nets are
marked dont_touch there, so no later removal, buffering, resizing,
clock-tree or scan step touches them. They are set at their sites in the
tapcell step, once the rows are cut, because the row cutter leaves whole
any row that holds a placed cell, and they are fixed (FIRM in the
database, FIXED in DEF). Each stands on whole rows and sites, clear of
every macro and its halo, of the pin rows, of every hard blockage, of the
floorplan's own soft blockages (the tile's band mouths, the cluster's
free stretch beside tile 1) and of each other. The macro placer lays soft
blockages of its own over each tile macro's halo and the halves of every
band, after the tile's floorplan script; they keep the global placer's
cells out (the bands hold 7 to 9% of cells), bind no fixed cell, and the
band sites stand in them. Spares placed before the macro placer ran made
it leave those blockages out, and the global placer then filled the bands
to 54 to 65% and overflowed the trial route, so the sites are set after
it.

Names: ``spare_SITE_KIND_N`` for the spares, ``spare_SITE_KIND_tie`` for
each tie and ``spare_SITE_KIND_tie_net`` for its net.

There are no spare flip-flops. A flop tied off would stop scan stitching
or break full scan once used, and one clocked in the base would join a
chain and the clock tree, whose sinks a metal-only change must keep. A
fix that needs a new register is therefore an all-layer ECO.

11.2 Mix and counts
-------------------

The mix follows release 1.2's counter clear (section 10.3): mostly
two-input AND-type gates and multiplexers, some gates of three and four
inputs, inverters, buffers of two drive strengths and delay cells for
hold. From release 3.0 the tile's AND group holds two inverters in place
of two ``and2_1``, and all of the tile's inverters are ``inv_2``, because
release 2.1's read-and-clear ran out of inverters within reach while 79
``and2_1`` stayed free, and because the ECO mapping counts each master
apart. Four ``inv_2`` take the width of the two ``and2_1`` and two
``inv_1`` that they replace, so the count and area stay. The top keeps
release 2.0's mix. Table 28 gives the tile's kinds, and Table 29 the
counts per level, from the check on the routed databases (``make
check-spares``).

=======  ==========================================================  ======
Kind     Cells on one tie (tile)                                      Inputs
=======  ==========================================================  ======
and      ``and2_1``, ``nand2_1``, ``inv_2`` x2                        6
mux      ``mux2_1`` x2, ``and2_1``                                    8
wide     ``nand3_1``, ``and4_1``, ``inv_2``                           8
drive    ``a21oi_1``, ``buf_1``, ``buf_4``, ``inv_2``,                7
         ``dlygate4sd3_1``
=======  ==========================================================  ======

At the top the AND group holds three ``and2_1`` and a ``nand2_1``, and the
wide and drive groups an ``inv_1`` each.

=====================  ======  ======
Cell                   Tile    Top
=====================  ======  ======
``and2_1``             40      52
``nand2_1``            20      13
``mux2_1``             40      26
``a21oi_1``            20      13
``nand3_1``            20      13
``and4_1``             20      13
``inv_1``              0       26
``inv_2``              80      0
``buf_1``              20      13
``buf_4``              20      13
``dlygate4sd3_1``      20      13
spares                 300     195
ties, low / high       40/40   26/26
sites / groups         20/80   13/52
area with ties (um2)   3,810   2,477
=====================  ======  ======

The tile's count is set by its starting utilization. Release 3.0's
netlist starts at 383,027 um2 after the floorplan stage with the spares
(51.8%), against the bound of 52% of the core less the macros, 384,514
um2 (section 13.10). The top has no
utilization target and takes thirteen sites.

11.3 Sites
----------

In a tile the sites stand beside the units that a fix is likeliest to
touch, where release 3.0's placement puts their registers: three beside
the access unit and one beside the step control at the spine's right
edge, one on the ring node's command copy (ring0), four in the neuron
update, four along the lanes up the spine, two in band A between RB1's
and RB0's pin faces, where the accumulate loops close through the RB read
registers, two in band B between PT's and NS's, where the update's reads
arrive, and one each at the queue, the fetch and in band T. The units'
places follow the netlist, so the sites are set again when a new
synthesis moves a unit. At the top: three beside the access unit, three
along the broadcast and its skid, four in the spike merge, one at the
ring node and two spread over the rest of the top's region. The spare
check's report gives each group's place and its distance to the nearest
register of its unit (``runs/spare_groups.rst``).

11.4 Size of fix
----------------

The spares near one unit take a fix of about their own number of gates.
At the tile's access unit that is 60 spares: 16 two-input AND gates, 4
NAND gates, 8 multiplexers, 4 AND-OR gates, 8 wider gates, 8 inverters,
8 buffers and 4 delay cells; the update and the lanes each have the same
in the spine and 30 more in their band. The whole tile's 300 spares hold
100 two-input AND-type gates and 40 multiplexers, against release 1.2's
clear, which took 183 AND gates and 57 multiplexers with 35 repair
buffers in each tile: about one 32-bit counter's clear (33 gates and four
buffers) fits the access unit's sites, and two thirds of release 1.2's
whole change the tile. The top's 195 spares, 45 of them beside the
access unit, take the top's share of such a change.

A fix needs an all-layer ECO when it needs a register (no spare
flip-flops, section 11.1), when it needs more gates of a kind than the
sites within reach of its unit hold, or a tie's constant that no nearby
group offers. Inside a band a fix has the band's two sites, 30 spares; a
larger fix inside the accumulate loop or the update's read paths needs an
all-layer ECO.

Release 2.1's metal-only change binds each planned gate onto a free spare
of the same cell nearby, leaves swept gates in place, repairs antennas by
layer change alone and leaves the fillers (section 12.3). Release 2.0's
mix and tie groups are chosen for that binding.

11.5 Checks
-----------

``make check-spares`` (``scripts/check_spares.tcl``) reads each level's
floorplan database and then its routed one, against the level's data. It
fails on a spare or tie missing, of another cell or named but not in the
data; on one that is not fixed or not dont_touch; on a spare input off its
own group's tie, a tie with more than eight loads or any other load, or a
connected spare output; and on any spare whose cell, place or orientation
differs between the two databases. ``make check-spares-broken`` spoils the
routed tile in memory five ways (a spare removed, swapped for another
cell, tied to another group, its output connected, moved) and must see
each fail at its item.

12 Read-and-clear ECO in metal only (release 2.1)
=================================================

This section describes release 2.1 as it was built, from its own commit.
From release 3.0 the read-and-clear is in the sources, and the patch, the
ECO's configurations and their make and CI steps are gone. The
metal-only stage of section 12.3 stays buildable for the next change,
with its patch named by ``ECO_PATCH`` and its records by ``ECO_NAME``,
and release 3.0's routed layouts as the base, whose DEF and GDS checksums
stand in ``runs/release_3_0_base.sha256`` (``make eco-base-record``).

12.1 Change
-----------

Release 1.2's clear is not atomic. To take the count of an interval,
software reads a counter and then writes to clear it, and every event
counted between the two accesses is lost. The two requests are separate
packets, and the WRITE is refused as BUSY until the READ has completed, so
the gap is more than 100 core cycles under traffic. Release 2.1 adds the
read-and-clear view of the counters, region 5 (interface, section 3.6).
Every other address keeps release 2.0's behaviour, and the sustained
workload's cycle count is unchanged.

The change is a metal-only ECO on the routed databases of release 2.0 at
both levels. Every cell, its master and its place, fillers included, stays
as in release 2.0, and only signal wires and vias change. It is the first
use of the spare cells of section 11.

12.2 Patch point
----------------

The change is made in each ring node's command copy, the registers that
take the ring side's held request into the core domain. A READ whose
region is 5 is copied to the core as a WRITE of region 4 at the same word
address. The core then executes a counter write. It clears the counter in
the LOCAL phase, and in the same cycle the snapshot register takes the
counter's value, as on every local access. The ring side recorded a READ, so its FETCH
returns the snapshot. A WRITE of region 5 is copied unchanged and answers
ADDRESS as an unmapped address. A READ of 5.6 and above (top 5.3 and
above), or one with a nonzero bit between the region and the word
address, becomes the same faulting WRITE of region 4 and answers ADDRESS
too. The copied WRITE never loads THRESHOLD or V_RESET, because the
register write is qualified by region REGS (section 10.1).

Table 30 gives the registers whose next state changes. The estimate is six
to ten gates in each node.

=========  =============================================  =====
Level      Registers                                      Bits
=========  =============================================  =====
tile       ``u_ring.cmd_write``, ``u_ring.cmd_addr[20]``  2
top        ``u_ring.cmd_write``, ``u_ring.cmd_addr[20]``  2
=========  =============================================  =====

The cone planner patches at registers: every register whose next state
changes gets a gate on its D net (section 10.2). A change in the access
units' clear decode would change the next state of all 192 counter bits of
a tile, about 225 gates in each tile and 110 at the top. That is far more
than the 60 spares beside the tile's access unit and the 45 beside the
top's (section 11.4), and it needs or2, nor2b and nand2b cells, which the
mix lacks. At the command copy only two bits change.

The command copy is the capture side of the qualified crossing from the
ring side's holding registers (section 8.5). Logic between the holding
registers and the command copy keeps that crossing's scheme, because its
source is stable while the core takes it. The new gates lie on paths that
carry the crossing's bound of Table 25, and sign-off's crossings check
must pass on the changed netlists as on release 2.0's.

12.3 Metal-only flow
--------------------

``eco/read_clear.patch`` holds the change of the RTL, the reference model
and the testbench. make applies it to a copy under ``build/``, from which
the patched netlists of both levels and the sky130 reference are
synthesized. The functional ECO stage of section 10.2 adds cells, sweeps
gates, legalizes, buffers and replaces fillers, and none of that may
happen here. The metal-only stage works on release 2.0's routed databases,
rebuilt by make from release 2.0's sources and scripts, in five steps:

1. Base. The rebuilt routed databases must be release 2.0's. Their DEF and
   GDS are compared with checksums recorded from a clean build of release
   2.0's commit, and any difference stops the ECO, because metal drawn on
   another base does not fit the released masks. The GDS checksum leaves
   out the date stamps in the file's headers, which differ between two
   builds of one database.
2. Plan. The cone planner compares the patched netlist with the routed
   one and proves each change and cut, as in release 1.2. The cone that
   remains is mapped by synthesis onto the spare cells alone. The number
   of each cell free within reach of the cone's loads is a limit of the
   mapping, and where a cell runs out the cone is mapped again with that
   cell barred, so that each planned gate has a spare of its own cell.
3. Bind. Each planned gate takes the nearest free spare of its cell within
   reach of its loads and drivers. The spare keeps its instance name,
   master and place. Its used inputs leave the group's tie and join the
   planned nets, its unused inputs stay tied, and its output drives the
   planned net. An input that the plan holds at a constant stays on a tie
   of that constant, which is why each site carries groups tied low and
   groups tied high. A gate that the plan sweeps stays in place with its
   output unloaded.
4. Route. Only the changed nets lose their wires and are routed again,
   with incremental global routing and then detailed routing. No cell is
   added, removed, moved or resized, so no diode, tie, buffer or filler
   changes. Antennas are repaired by layer change only. A timing or hold
   repair, if one is needed, uses spare buffers and delay cells through
   the same binding.
5. Finish. Parasitics, GDS and views are written again from the changed
   database.

The tile is changed and signed off first. The cluster's ECO takes the
changed tile's views, and the top's own change binds the top's spares in
the same way. The tile's LEF abstract is expected to equal release 2.0's,
and its GDS, netlists, parasitics and timing models change.

Table 31 gives the make targets of the stage.

======================  ====================================================
Target                  Step
======================  ====================================================
``eco-base``            base comparison of both levels (step 1)
``eco-plan-tile``,      plan of each level's change (step 2)
``eco-plan-cluster``
``eco-bind-tile``,      mapping onto the spares and binding (steps 2 and 3)
``eco-bind-cluster``
``tile-eco``            the tile's routing and finish (steps 4 and 5)
``cluster-eco``         the cluster's routing and finish on the changed
                        tile's views (steps 4 and 5)
======================  ====================================================

Reach is 150 um, Manhattan, from the mean place of the changed registers.
Synthesis cannot map without an inverter and a two-input NAND, so where
one of those runs out the mapping is made again with each other cell of
the first mapping barred in turn, then with pairs of them, and the first
mapping that fits every limit is taken. Each gate's place is the mean of
its drivers' and loads' places, and gates with the fewest free spares of
their cell are bound first.

The planner's reports of both levels give the gate count by cell, the
reach and the distance from the command copy to the nearest free spares.
They are recorded in the run folder and committed before any layout. If a
count does not fit the spares within reach, the planner gains patch points
at routed nets proved equal to a term of the change, and the RTL change
does not move. The run folder also keeps the base checksums of release
2.0, the binding reports and the run record of release 2.1, which gives
the change's gate counts, distances and slacks.

12.4 Checks and sign-off
------------------------

The stage has three checks of its own:

* The base comparison stops on any difference in either level's DEF or
  GDS. It must be seen to stop once on a copy of the database with one
  cell moved.
* The binding report lists each planned gate, its spare and the distance,
  and fails on a gate left unbound.
* The spare check of section 11.5 runs on the changed databases. It lists
  the spares that the binding report names as bound and holds every other
  spare to its tie, with cells and places equal to release 2.0's.

The configurations are ``signoff/snn_tile_eco.toml`` and
``signoff/snn_cluster_eco.toml``. Unlike release 1.2's configurations of
the same names, they include the base levels' locked limits
(``signoff/snn_tile.limits.toml``, ``signoff/snn_cluster.limits.toml``),
with the same clocks, modes, corners and port budgets. Each adds a
``[frozen]`` table against release 2.0's routed database of its level,
which Table 32 gives. Any ``except`` entry carries a written reason.

=======================  ==================================================
Item                     Value
=======================  ==================================================
start                    release 2.0's routed database of the level, after
                         the base comparison
kept                     ports, pins, pin order, outline, clock tree, base
                         layers
frozen layers, tile      TopVia1, TopMetal1, TopVia2, TopMetal2
frozen layers, cluster   TopVia2, TopMetal2
goals at zero            ``cells_added``, ``cells_removed``,
                         ``cells_moved``, ``cells_resized``
=======================  ==================================================

The sign-off command's ``layers`` item names the layers that must not
change, so each level's signal routing layers and their vias, where a
metal-only change is drawn, are left out of it: Metal1 to Metal5 with
Via1 to Via4 in the tile (Metal1 holds the landings of new Via1 cuts on
the spares' pins) and Metal1 to TopMetal1 with their vias at the top. The
base layers, cells and fill included, are held by ``base_layers``.

``make signoff`` rebuilds release 2.0's layouts, makes the metal-only
change on them and signs off all four configurations. SIGNOFF PASS at all
four is the release. Both port results are renewed from the patched copy,
and the workload figure at seeds 1 to 10 stays at or above 1.2.

12.5 What needs an all-layer ECO
--------------------------------

A later change does not fit in metal when it needs any of the following:

* a new register, since there are no spare flip-flops (section 11.1),
* more gates, or more of one cell, than the spares within reach of its
  loads hold,
* a cell that the mix lacks,
* a timing or hold repair beyond the spare buffers and delay cells within
  reach,
* logic inside the accumulate loop or the update's read paths where no
  spare stands close enough (section 11.4).

13 Speed grade 133.3 MHz (release 3.0)
======================================

Release 3.0 runs ``clk`` at 7.5 ns (133.3 MHz) and closes both levels
there at slow_1p08V_125C with 5% OCV, with hold met at both corners. It is
a new all-layer implementation of both levels from the sources, which now
hold release 2.1's read-and-clear, in the frozen outlines. Everything else
is as in release 2.0: the uncertainty, ``ring_clk`` and scan shift at
40 ns, the modes and corners, the port budgets in ns, the outlines, pins,
layers and grid, the IR-drop shares, the twenty macros, ``N_NEURONS`` of
96, the starting utilization of at most 52% with the spares counted, and
the workload figure of 1.2 at every seed. The locked limits keep 8.5 ns as
the limit on ``clk`` and carry 7.5 ns as a goal on ``period_ns``, so a
design that meets the grade also meets the limit.

Sections 4.4 and 8 are given at 7.5 ns. This section derives their
figures again from the kit's Liberty views, so that each one can be
checked against its table.

13.1 Sources and conditions
---------------------------

Every figure is read from the kit's Liberty views and interpolated
linearly along each axis between the two nearest index points. Table 33
gives the views and the conditions at which they are read.

=====================  ===================================================
Item                   Value
=====================  ===================================================
SRAM views             ``RM_IHPSG13_<macro>_slow_1p08V_125C.lib`` and
                       ``_fast_1p32V_m55C.lib`` of the four macros, in the
                       PDK's ``sg13g2_sram/lib``
cell views             ``sg13g2_stdcell_slow_1p08V_125C.lib`` and
                       ``sg13g2_stdcell_fast_1p32V_m40C.lib`` of the flow's
                       IHP platform
register               ``sg13g2_sdfrbpq_1``, the scan flop that the flops
                       of both levels become at the floorplan stage (a
                       few take its larger size)
clock slew             0.11 ns at macro and register clock pins
macro output load      5 fF (one register pin and a short wire)
data slew into a       the macro's own output slew at 5 fF, 0.069 ns rise
read register          and 0.054 ns fall at slow
derate                 1.05 late and 0.95 early, on cells and nets
uncertainty            0.25 ns setup, 0.05 ns hold
=====================  ===================================================

The SRAMs have fast views only at -55 C, so they stand beside the cells'
-40 C views at the fast corner, as in every earlier release.

Table 34 gives the register's figures. Setup, hold, recovery and removal
are read at 0.11 ns on both pins, between the index points 0.0186 and
0.51636 ns of both axes. Clock to output is read at 0.11 ns of clock slew
(index 0.0966 to 0.174 ns) and at the load named, between 0.001 and
0.0234 pF. Each value is the larger of rise and fall.

==========================  ==================  ========  ========
Figure                      Arc                 Slow      Fast
                                                (ns)      (ns)
==========================  ==================  ========  ========
setup, ``D``                setup_rising        0.342     0.138
hold, ``D``                 hold_rising         -0.236    -0.098
clock to output, 5 fF       ``CLK`` to ``Q``    0.352     0.163
clock to output, 10 fF      ``CLK`` to ``Q``    0.376     0.173
recovery, ``RESET_B``       recovery_rising     0.220     0.093
removal, ``RESET_B``        removal_rising      -0.185    -0.078
low pulse, ``RESET_B``      min_pulse_width     0.300     0.222
==========================  ==================  ========  ========

The budgets take 0.35 ns of register setup, the slow setup rounded up, and
0.37 ns of clock to output, the 5 fF figure with 5% derate.

13.2 Read paths
---------------

A read path runs from the macro's clock pin through its access to its read
register at the pins. With the macro and the register clocked together,
what is left of the cycle is 7.5 - 0.25 - 0.35 - 1.05 x access.

Table 35 gives each macro's access from the ``cell_rise`` and
``cell_fall`` tables of its read data bus (timing_type rising_edge,
related to the port's clock pin) in the slow view. They are read at
0.11 ns of clock slew, between the index points 0.1072 and 0.1920 ns, and
at 5 fF, between 0.0014 and 0.0051 pF. The rise is the larger in every
macro.

========  ==========  ============  ========  ========  ========  =========
Memory    Read pins   Access rise,  Derated   Left      Less      Advance
                      fall (ns)     (ns)      (ns)      0.375 ns  needed
                                                        (ns)      (ns)
========  ==========  ============  ========  ========  ========  =========
SYN       ``A_DOUT``  6.468, 6.355  6.791     +0.109    -0.266    0.27
RB0, RB1  ``B_DOUT``  6.606, 6.493  6.937     -0.037    -0.412    0.41
NS        ``B_DOUT``  5.308, 5.195  5.573     +1.327    +0.952    none
PT        ``A_DOUT``  5.311, 5.198  5.576     +1.324    +0.949    none
========  ==========  ============  ========  ========  ========  =========

The column "Less 0.375 ns" carries the clock-OCV term that release 2.0
showed. In run T19, at 8.5 ns, the SYN read into ``syn_rdata_q[26]`` met
with +0.507 ns while the macro's clock arrived 0.227 ns after its
register's. The same budget at 8.5 ns leaves 1.109 ns, so
1.109 - 0.227 - 0.507 = 0.375 ns went beyond the terms above. It covers
OCV on the clock branches that the macro and its register do not share,
the real clock slew and load, and the wire. Every read path has the same structure, so each
carries the term.

The SYN and ring-buffer reads therefore do not close at 7.5 ns with the
macro clocked with its registers. Each of those macros gets its clock a
designed amount ahead of its read registers. The needs are 0.27 ns for SYN
and 0.41 ns for RB0 and RB1, and the floors are 0.30 ns and 0.41 ns. Both
are planned at 0.45 ns, which leaves +0.18 ns (SYN) and +0.04 ns (RB) of
the budget above. The macro's branch leaves the register tree as late as
the advance allows, so that the two share as much insertion as possible,
because the OCV term grows with the insertion that they do not share. NS
and PT keep their clocks with their registers.

Clock slew at the macro pins is worth little. From 0.11 ns down to the
table's lowest index of 0.008 ns the RB access falls by only 0.036 ns
(6.606 to 6.571 ns), while the enable setup rises by up to 0.09 ns
(section 13.3). The slew is held within sign-off's clock slew limit and
not lowered further. The advance is judged on the placed layout with the
clock tree built and propagated, never with ideal clocks, and the macro
clock report holds each macro to its floor.

13.3 Macro inputs under the advance
-----------------------------------

The advance moves each macro's capture edge ahead by the same amount, so
every path into an advanced macro (address, write data, enables) loses
it. The launching register and the macro sit on the same unshared clock
branches as the read path, so these paths carry the clock-OCV term too.
What is left for the launching register's clock to output, its logic and
the wire is 7.5 - 0.25 - 0.45 - 0.375 - setup.

Table 36 gives the setup of each input group from the macros'
``setup_rising`` tables (index_1 the clock slew, index_2 the data slew,
seven points from 0.008 to 0.5952 ns). The first column is read at 0.11 ns
on both pins. The worst is taken over clock slews from 0.008 to 0.11 ns
and data slews up to 0.2 ns, which a register at the pin face, or one
gate after it, keeps. Where the four macros differ, the worst is given.

=============  ======================  ========  ========  ========  ========
Inputs         Pins                    Setup at  Worst     Left      Less
                                       0.11 ns   setup     (ns)      clock to
                                       (ns)      (ns)                output
                                                                     (ns)
=============  ======================  ========  ========  ========  ========
address        ``A_ADDR``, ``B_ADDR``  -0.597    -0.418    6.84      6.47
write data     ``A_DIN``               -0.765    -0.646    7.07      6.70
memory enable  ``A_MEN``, ``B_MEN``    0.447     0.621     5.80      5.43
write enable   ``A_WEN``               0.439     0.609     5.82      5.45
read enable    ``A_REN``, ``B_REN``    0.122     0.289     6.14      5.77
=============  ======================  ========  ========  ========  ========

The memory enable sets the budget: 5.80 ns, of which 5.43 ns is left
after the launching register. The registers that drive these pins stand
at the macro's pin face (section 7.3), so the paths are short.

The SYN, NS and PT read registers take their load enable through a clock
gate (``sg13g2_slgcp_1``). Its enable setup at slow is 0.196 ns
(``GATE`` to ``CLK``, 0.11 ns on both pins), so the enable path has
7.5 - 0.25 - 0.37 - 0.20 = 6.68 ns, less the insertion between the gate
and its registers.

The advance adds to hold at the same inputs. The slow view asks for
0.85 ns of hold at the address and 0.97 to 1.02 ns at the write data at
0.11 ns on both pins, so the SYN and ring-buffer inputs need up to the
advance less padding than before, and NS and PT inputs as much as before.

13.4 Hold at the read registers
-------------------------------

The advance takes from hold at the SYN and ring-buffer read registers,
because the macro launches its data that much ahead of the registers'
edge. The check is made at the fast corner. Table 37 starts from the
smallest entry of each macro's ``cell_fall`` table in the fast view, at
the index points of 0.004 ns of clock slew and 0.8 fF, and takes off the
advance, 0.05 ns of hold uncertainty and the clock-OCV term. The term is
the slow corner's, an upper bound for the fast corner's shorter
insertion. The register's hold at fast is negative (Table 34) and is
taken as zero.

========  ==============  ===============  ========  ===========  ===========
Memory    Smallest fast   Less 5% (ns)     Advance   Hold slack   Largest
          access (ns)                      (ns)      at least     advance
                                                     (ns)         (ns)
========  ==============  ===============  ========  ===========  ===========
SYN       2.316           2.200            0.45      +1.33        1.78
RB0, RB1  2.353           2.235            0.45      +1.36        1.81
========  ==============  ===============  ========  ===========  ===========

Hold at the read registers therefore sets no bound near the planned
advance.

13.5 Accumulate loop
--------------------

The loop of section 8.2 has 7.5 - 0.25 - 0.40 - 0.34 = 6.51 ns for its
logic, with the register's clock to output at 10 fF with 5% derate
(0.376 x 1.05) and its setup, both from Table 34. In the routed tile of
the RTL freeze (run T13) the worst loop path met with +1.86 ns at 8.5 ns, a logic
delay of 5.65 ns, which would leave about +0.86 ns at 7.5 ns. The loop
cannot take another stage (section 3.2).

13.6 Links and ports
--------------------

The outside parts of the port budgets are the router's and the channel's
own, not shares of the period, so they stay in ns and the whole 1.0 ns
comes out of the inside. Inside the cluster the event ports keep
7.5 - 0.25 - 3.4 = 3.85 ns and the spike ports 7.5 - 0.25 - 3.8 =
3.45 ns (Table 22). A tile link has 7.5 - 0.25 = 7.25 ns, of which 3.0 ns
stays outside for the channel and 4.25 ns is the tile's (Table 23). The
ring ports keep 21.75 ns inside, since ``ring_clk`` does not change.

At 8.5 ns the tile's link paths met with +3.15 ns (``tsp_credit``) and
+4.32 ns (the outputs) in run T13, and ``sp_ready`` with +3.04 ns at
placement in run C4, the cluster's worst. With the same delays each falls
by 1.0 ns, to about +2.15, +3.32 and +2.04 ns. The 3.0 ns outside still
holds the channel's 1.3 ns of wire (section 8.3) and the difference in
insertion between the tile's tree and the top's, which the clock trees of
both levels keep inside that part.

13.7 Crossings and reset inputs
-------------------------------

Every bound of Table 25 is one ``clk`` period, 7.5 ns, and the reset
inputs keep 20 ns in ``shift``. The core copies the held address and data
two ``clk`` edges after the request reaches the first synchronizer stage,
at least 15 ns later, so the bound keeps 7.5 ns in hand. The result goes
the other way and is taken two ``ring_clk`` edges after the acknowledge
arrives, at least 80 ns later.

Release is timed by recovery and removal from each synchronizer's second
stage. At slow the reset tree has 7.5 - 0.25 - 0.37 - 0.22 = 6.66 ns to
reach every ``RESET_B`` pin of its domain (recovery from Table 34). At
fast the removal of -0.078 ns is met by the synchronizer's own clock to
output. Both checks are made at both corners.

13.8 Synchronizer MTBF
----------------------

Earlier releases gave no MTBF. Release 3.0 gives it with the usual
resolution-time model,

``MTBF = exp(tr / tau) / (T0 x fc x fd)``

where ``tr`` is the time that the first stage has to resolve, ``fc`` the
clock frequency of the synchronizer and ``fd`` the rate of transitions at
its input. The Liberty views characterize no resolution behaviour, so
``tau`` and ``T0`` are estimates:

* ``tau`` is taken as the slow corner's fanout-of-four delay of
  ``sg13g2_inv_1``, 0.112 ns at 0.11 ns input slew into four inputs of
  2.70 fF (the larger of ``cell_rise`` and ``cell_fall``, between the
  load points 0.001 and 0.0234 pF). A latch regenerates faster than a
  fanout-of-four stage of the same process, so the estimate is
  pessimistic.
* ``T0`` is taken as 0.35 ns, the register's setup at slow rounded up.
  Its setup-to-hold window in the slow view is 0.342 - 0.236 = 0.106 ns,
  so ``T0`` is more than three times the window.

``tr`` is the period less 0.25 ns of uncertainty, the first stage's clock
to output and the second stage's setup: 7.5 - 0.25 - 0.37 - 0.34 =
6.54 ns on ``clk`` and 39.04 ns on ``ring_clk``. The request and the
acknowledge change at most twice for each ring access, and an access
needs a packet of twelve ring bytes (480 ns), so ``fd`` is at most
4.17 MHz. The reset synchronizers see at most one release in each 240 ns,
the shortest reset (section 4.4), which is the same rate.

Table 38 gives the synchronizers of one cluster and their MTBF. A die
holds four clusters.

==============================  ========  ===========  =======  ==================
Synchronizer                    Clock     Per cluster  tr (ns)  MTBF, each (years)
==============================  ========  ===========  =======  ==================
``u_ring.u_request_sync``       clk       5            6.54     4.8 x 10^12
``u_core_reset``                clk       5            6.54     4.8 x 10^12
``u_ring.u_acknowledge_sync``   ring_clk  5            39.04    above 10^139
``u_ring.u_core_up_sync``       ring_clk  5            39.04    above 10^139
``u_ring_reset``                ring_clk  5            39.04    above 10^139
==============================  ========  ===========  =======  ==================

The die's 40 ``clk`` synchronizers together give 1.2 x 10^11 years. At
8.5 ns the same model gives 4.3 x 10^16 years each, so the grade costs a
factor of about 9,000, nearly all of it in the 1.0 ns of lost resolution
time. The die's figure would fall to 1,000 years only if ``tau`` were
0.163 ns, 1.46 times the estimate. The ``ring_clk`` synchronizers resolve
over a whole 40 ns period and are unaffected by the grade.

13.9 Reset lengths
------------------

Table 8 of section 4.4 gives each reset's needs at 7.5 ns. Two of them
depend on ``clk``: a synchronizer releases two ``clk`` edges after the
pin, 15 ns, and a ring reset must last four ``clk`` periods, 30 ns, for
the core side to drop or finish its access. The core reset's need of one
``ring_clk`` period does not depend on ``clk``. Table 39 checks each reset
against the rule.

================  ===============  ===============  ===========
Reset             Longest need,    Longest need,    Rule (ns)
                  8.5 ns (ns)      7.5 ns (ns)
================  ===============  ===============  ===========
``rst_n``         40               40               240
``ring_rst_n``    34               30               240
================  ===============  ===============  ===========

The rule of 240 ns stands with a factor of six in hand. It also covers
the register's shortest ``RESET_B`` pulse of 0.30 ns at slow (Table 34)
and the 7.5 ns bound within which an assertion reaches every reset pin
(Table 25). The ring side sees a core reset's release at most two ``clk``
and two ``ring_clk`` periods after ``rst_n`` rises, 95 ns (Table 7).

13.10 Results of release 3.0
----------------------------

Release 3.0's tile starts at 383,027 um2 after the floorplan stage with
its spares, 51.8% of the core less the macros, after synthesis at 7.5 ns
and high effort (the run record of release 3.0, section 2). Table 40
gives the SRAM clocks of the routed tile (run T25), from ``make
tile-macro-clocks`` on the flow's extraction at the slow corner, with
the read registers' hold at the fast corner. The nominal advance is
without derate, the timed one as the setup check sees it, without CRPR.

======  =========  =========  ==========  ==========  ===========  =========
Macro   Pin        Advance,   Advance,    Read slack  Input setup  Read hold
        arrival    nominal    timed       (ns)        slack (ns)   at fast
        (ns)       (ns)       (ns)                                 (ns)
======  =========  =========  ==========  ==========  ===========  =========
SYN     1.558      0.610      0.431       +0.407      +2.126       +1.979
RB0     1.549      0.573      0.397       +0.328      +2.488       +2.006
RB1     1.551      0.609      0.431       +0.379      +2.369       +2.009
NS      2.053      0.053      -0.146      +0.659      +3.456       +1.761
PT      2.053      -0.016     -0.210      +0.529      +3.727       +1.806
======  =========  =========  ==========  ==========  ===========  =========

Every read meets with more than the 0.11 ns that Table 35 leaves SYN,
because the branches give 0.12 to 0.16 ns more than planned (the tree's
levels lie 0.15 to 0.2 ns apart) and the unshared insertion stays small. The paths into the advanced macros keep
more than 2.1 ns, inside the 5.80 ns of Table 36, and the read registers
keep about 2 ns of hold at the fast corner (Table 37). With the macros on
the register tree (run T26) the same reads missed by up to 0.32 ns with
the tree built.

Table 41 gives the rest of the budgets' figures from sign-off's slack
check of runs T25 and C25 and from the project's flat timing of both
levels.

==========================================  ===============  =========================
Path                                        Worst slack      Source
                                            (ns)
==========================================  ===============  =========================
tile, all setup (RB0's read)                +0.316           sign-off, T25
tile, recovery of the core reset            +5.24            sign-off, T25
tile, removal of the ring reset             +1.08            sign-off, T25
tile, hold                                  +0.124 (fast)    sign-off, T25
cluster, all setup (access counter)         +0.990           sign-off, C25
cluster, hold                               +0.094 (fast)    sign-off, C25
flat, paths across the tile's boundary      +1.417 / +0.344  flat timing, RC corners
(setup at slow / hold at fast)
flat, all paths                             +0.315 / +0.068  flat timing, RC corners
==========================================  ===============  =========================

The power window of release 3.0 runs from 1,479,435.0 ns to
1,784,940.0 ns, 40,734 ``clk`` edges of 7.5 ns (section 7.13), placed by
the same edge rule as before, which gives the 8.5 ns window exactly. The
same SRAM accesses fall in it as at 8.5 ns.


13.11 The testbench at any period
---------------------------------

The design's two clocks are asynchronous, so in use the ``clk`` phase at a
``ring_clk`` edge drifts through every value. The testbench drives both
clocks from fixed periods, ``clk`` from time 0 and ``ring_clk`` from
3.1 ns, so their ratio is fixed and the phase at a ring edge takes only
the values that the ratio gives: three at 7.5 ns, 17 at 8.5 ns and one at
10.0 ns (4:1). A testbench case that needs a given phase must therefore
move it, not wait for it. The testbench does so by stretching one half
period of ``clk`` by a part of its period while the cluster is quiet, as
it already slows ``clk`` for ring work, and then checks the phase that it
planned from its record of both clocks' edges. Release 3.0's first build
(commit ``036b128``) waited, and its ``resets`` run could not end at
7.5 ns (design review, row G4). The whole testbench passes on the RTL at
7.5, 8.5, 10.0 and 12.5 ns with every phase bin of its two phase loops
reached at every node (``make bench-periods``; testbench description,
section 8).


14 Power recovery (release 3.1)
===============================

Release 3.1 draws less power at release 3.0's grade, with function, cycle
timing, outlines, pins, grid, macro places and every other limit as in
release 3.0. The locked limits carry goals on ``power_mw`` of 41.9 mW at
the tile and 173.3 mW at the cluster, 10% below release 3.0's 46.56 and
192.58 mW in the workload's traffic window at the typical corner
(section 7.13). Every RTL change takes its reason from a line of the
power breakdown of release 3.0's routed levels, and every change was
judged on the clock-tree database with propagated clocks and the
workload simulated on that netlist (run record of release 3.1).

14.1 Breakdown
--------------

``make power-breakdown-tile`` and ``make power-breakdown-cluster`` run the
workload on a level's own netlist of the chosen stage (``POWER_STAGE``
cts or final), take the activity of the sign-off window from the
simulator, and report the level's power at the typical corner by group,
by unit, by level of the clock tree, for each clock gate with its
enable's share of the window's cycles, and for each group of register
bits that no gate covers, with its bits and a load share. The load share
is the largest fraction of window cycles in which one bit's output
changed, a lower bound of the share in which the group loads. The SRAM
correction of the sign-off configuration is added per instance as
sign-off adds it, and the total must agree with a given sign-off figure
within 3%. The breakdown fails, never reports zero, on a missing, empty
or truncated activity file, on activity for fewer than 95% of the pins,
and on a missing report section (``make power-breakdown-broken``).

On release 3.0's routed tile (run T25) it gives 46.05 mW against
sign-off's 46.56 mW. The difference is the switching of the SRAMs' read
data nets, to which the analysis in the breakdown passes no activity
from a macro's outputs, while sign-off charges them 0.38 mW, and the
0.24 mW of the read registers behind them. Of the tile's 46.05 mW the
five SRAMs took 24.80 mW with the correction, the registers 12.42 mW,
the clock tree with its 51 gates 5.15 mW and the logic 3.68 mW. The
registers off every gate, 869 bits in 97 groups, drew 4.35 mW at their
clock pins alone, most of them in words that load in under 4% of the
cycles. The lane gates were open in 94% of the cycles and the update's
one gate in 57%. The top's own cells drew 6.39 mW, 3.95 mW of it at the
clock pins of 838 ungated register bits, nearly all of them loading in
under 4% of the cycles.

14.2 Register clocking
----------------------

A closed sg13g2_slgcp_1 draws about 0.015 pJ a cycle at its clock pin
and loads the tree with about 5 fF, against 0.021 pJ and about 2.9 fF
for a scan flip-flop that holds its data (the kit's typical Liberty).
A gate therefore pays from about two bits where it replaces hold
multiplexers, and from three or four bits where it does not. The
sign-off analysis charges a holding flip-flop about 0.043 pJ an edge,
its unconditioned clock-pin table on top of the conditioned one, so
against the power goal a gated bit saves about twice the Liberty's
figure. Small groups are judged from the breakdown.

Release 3.1 adds 40 gates to the tile and 21 to the top (section 4.2).
Each is enabled by the condition that loads its registers, from
registers or shallow logic, so that the clock-gating check holds at
7.5 ns with the gate clocked from the tree ahead of its registers. Where
the load condition comes late (the fetch's take, the event queue's pop,
the merge's pop), the gate's enable is a superset formed from registers
alone and the hold multiplexer stays. Each new gate's test enable is
``scan_en``, and its registers are scan flip-flops in the chains like
every other register. The neuron update's one gate is split by pipeline
stage: a gate for the trip's issue, one for each stage that hands a trip
on, and one for the NS write data, each enabled by its stage's valid bit.
A trip keeps its pool entry busy until its last stage and the update is
busy while any entry is, so each stage's valid implies the update's
control enable, and the stage gates hang from ``clk``, not behind the
control gate.

14.3 Operand holding
--------------------

The lane's adder takes its operands from the add stage's registers,
which hold while that stage is empty, and the update's product trees
take theirs from the hold registers of the PT_WAIT and HIGH stages. The
input adder's pool word, which changes whenever a lane lands a sum, is
isolated by the INPUT stage's valid bit. The SRAM write data and
addresses of the ring buffers come from the lane's write stage, which
now holds between results.

14.4 Clock tree
---------------

The clock tree of each level is built by the router's tree step from
``sg13g2_buf_*`` and ``sg13g2_inv_*``. Below each gate the builder forms
local clusters of up to eight sinks. A gate placed at the centroid of its
registers keeps its enable path and its cluster short, but the trunk from
the root to the gate then runs ungated in every cycle. In release 3.0's
tile the trunk above every gate drew 60.5% of the tree's power in 309
cells, but held 24% of the tree's wire capacitance, so the trunk's cost
lies in its buffers, which balance the gated branches against the rest,
and not in its wire. The gates therefore stay where the placer puts them,
near their enables and registers, and the trunk is made cheaper instead:
the tile's tree aims at 0.15 ns of leaf slew at the slow corner instead
of the libraries' 0.08 ns, which sign-off's 150 ps limit at the typical
corner allows. At the cluster the same aim cost the top's tree 0.12 mW,
so the cluster keeps the libraries' slew. The skew bound of 0.15 ns
stays at both levels.

The SRAM clock branches keep their 0.45 ns advance (section 13.2), and
the branch hook takes its taps only from tree nets above every clock
gate: a branch tapped below SYN's read gate would clock SYN only in the
cycle after a read, and a read after an idle cycle and every ring write
would be lost. The hook stops with an error when no net above every gate
gives the advance, and ``make tile-sram-clock-gates`` fails when any SRAM
clock pin's path to the clock port passes a gate (design review, row
P1).

14.5 SRAM accesses
------------------

``make sram-power`` counts tile 0's reads and writes on each SRAM port in
the power window with a monitor around the testbench, and recomputes the
sign-off configuration's SRAM correction from them by the method of the
integration notes, section 4.1. It fails when the configuration's values
differ, and ``make sram-power-update`` is the only way they are written.
Release 3.1 changes no SRAM enable, so the counts equal release 3.0's on
every port (25,151 SYN reads; 24,860 and 25,442 ring-buffer writes;
29,447 and 30,098 ring-buffer reads; 18,678 NS writes and reads; 9,243
PT reads in 40,734 edges) and the correction stays as it was. No access
whose data goes unused was found, from the counts and a reading of the
RTL: every SYN read delivers a word that the decode takes, every
ring-buffer read feeds an accumulate or an update, each trip reads and
writes its two NS words once (equal counts), and PT is read only on
trips that propagate (9,243 of 9,339 trips).

14.6 Sizing
-----------

The tile's repair on the routed database starts with the repair's power
recovery on paths with more than 0.5 ns of setup slack, and then repairs
setup and hold as before. It sizes down only cells off the critical
paths, so the worst slack stays as routing left it.

14.7 Results of release 3.1
---------------------------

Table 42 compares release 3.1 with release 3.0, from sign-off's checks of
the routed levels (runs T25 and C25 against T33 and C31) and from the
breakdown of the same layouts.

=========================================  ==================  ======================
Figure                                     3.0 (T25, C25)      3.1 (T33, C31)
=========================================  ==================  ======================
tile power, sign-off                       46.56 mW            41.27 mW
tile registers / clock tree / logic,       12.66 / 5.08 /      8.80 / 3.98 /
sign-off's groups                          3.95 mW             3.64 mW
tile SRAMs with the correction             24.87 mW            24.84 mW
cluster power, sign-off                    192.58 mW           167.85 mW
top's own cells, breakdown                 6.39 mW             2.81 mW
tile clock gates / top clock gates         51 / 8              91 / 29
tile register bits off every gate          869 (4.35 mW at     139 (0.56 mW)
(breakdown)                                their clock pins)
tile setup / hold slack at 7.5 ns          +0.316 / +0.124 ns  +0.296 / +0.121 ns
cluster setup / hold slack                 +0.990 / +0.094 ns  +0.837 / +0.044 ns
tile starting utilization                  51.8% (383,027      51.0% (377,451
                                           um2)                um2)
tile clock-pin slew, typical               60.3 ps             91.2 ps
workload cycles at 7.5 ns                  40,734              40,734
=========================================  ==================  ======================

The tile's goal of 41.9 mW is met with 0.63 mW in hand and the cluster's
of 173.3 mW with 5.45 mW. The SRAMs' share is set by their accesses and
now takes 60% of the tile. The tile's power moved by about 1 mW between
layouts of the same settings (runs T31, T32 and T33, run record of release
3.1, section 6), because the clock tree builder's result changes with the
netlist and the placement. The tile's worst setup path is SYN's read into
its read registers (RB0's in release 3.0), and its worst hold a lane's
write address into its ring buffer at the fast corner.
