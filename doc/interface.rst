.. ===========================================================================
.. interface.rst : ports, ring protocol and register map
.. ===========================================================================

=============================
Silvereye-SNN interface
=============================

1 Cluster ports
===============

Table 1 lists the cluster's ports. Every output comes from a register and
every data input goes into one. A ready input drives only the enable of its
output register.

=========================  ===  ==========  ==============================
Port                       Dir  Clock       Function
=========================  ===  ==========  ==============================
clk                        in               core clock, 7.5 ns
rst_n                      in   async       core reset, active low
ev_valid                   in   clk         event valid
ev_data[71:0]              in   clk         event word
ev_ready                   out  clk         event accepted when both high
sp_valid                   out  clk         spike valid
sp_data[23:0]              out  clk         spike word
sp_ready                   in   clk         spike taken when both high
ring_clk                   in               ring clock, 40 ns
ring_rst_n                 in   async       ring reset, active low
ring_in_valid              in   ring_clk    ring byte valid
ring_in_data[7:0]          in   ring_clk    ring byte
ring_out_valid             out  ring_clk    ring byte valid
ring_out_data[7:0]         out  ring_clk    ring byte
scan_en                    in   static      scan shift enable
test_mode                  in   static      reset synchronizer bypass
scan_in[13:0]              in   shift       chain inputs
scan_out[13:0]             out  shift       chain outputs
=========================  ===  ==========  ==============================

``clk`` runs at 7.5 ns (133.3 MHz) from release 3.0. Releases 1.0 to 2.1
ran it at 8.5 ns (117.6 MHz).

Chains ``3k`` and ``3k+1`` are tile ``k``'s ``clk`` chains and ``3k+2`` its
``ring_clk`` chain. Chain 12 is the top's ``clk`` chain and chain 13 its
``ring_clk`` chain.

2 Tile ports
============

==========================  ===  ==========  ==============================
Port                        Dir  Clock       Function
==========================  ===  ==========  ==============================
clk, rst_n                  in               as the cluster
ring_clk, ring_rst_n        in               as the cluster
tev_valid                   in   clk         event valid, under credit
tev_data[29:0]              in   clk         {step, len, addr}
tev_credit                  out  clk         one pulse a freed queue entry
tsp_valid                   out  clk         spike or marker valid
tsp_data[23:0]              out  clk         {marker, step, neuron}
tsp_credit                  in   clk         one pulse a freed FIFO entry
ring_in_valid, _data[7:0]   in   ring_clk    ring bytes from upstream
ring_out_valid, _data[7:0]  out  ring_clk    ring bytes downstream
scan_en, test_mode          in   static
scan_in[2:0]                in   shift       clk, clk, ring_clk chains
scan_out[2:0]               out  shift
==========================  ===  ==========  ==============================

3 Register ring
===============

3.1 Packets
-----------

The ring carries packets of twelve bytes. A byte is counted when its valid
is high, so gaps may fall anywhere. A packet is, in order: the header, the
address (bits 23:16, 15:8, 7:0) and the data (bits 63:56 down to 7:0). The
top's node delays every byte by three ``ring_clk`` cycles and each tile's
node by one, so a byte crosses the cluster in seven. The nodes are numbered by
position from ``ring_in``: the top is 0 and tile ``k`` is ``k + 1``. The
five-bit hop count reaches 32 nodes, so one ring chains the die's four
clusters (20 nodes) with 12 nodes to spare.

A request header has bit 7 low, the command in bits [6:5] and a hop count in
bits [4:0]. A node forwards a request with a nonzero hop count after
decrementing it, with the command and every other byte unchanged. A node
executes a request whose hop count is zero and replaces its header with a
response header: bit 7 high, the status in bits [6:4], and zero in bits
[3:0]. Every node forwards responses unchanged. A request with hop count
``h`` therefore leaves a cluster's ``ring_out`` with hop count ``h - 5``
when ``h`` is 5 or more, and is answered by node ``h`` of the cluster
otherwise.

=====  ======  ===========================================================
Code   Name    Request
=====  ======  ===========================================================
0      NOP     none; answers OK
1      WRITE   write the data to the address
2      READ    read the address; the data comes back with a later FETCH
3      FETCH   return the outcome and read data of the node's last access
=====  ======  ===========================================================

NOP answers OK, even while the core is in reset.

WRITE and READ are answered as the header passes: OK when the access has
been handed to the core, BUSY when the node's previous access is still
pending, and RESET when the node's core is in reset. After BUSY or RESET
nothing has changed and the sender must repeat the request. The address and
data of a request are not inspected before its response is sent, so an
address fault shows only in the FETCH that follows.

FETCH replaces the data bytes with the last access's read data (zero for a
write) and answers:

=====  =======  =========================================================
Code   Name     Outcome of the last WRITE or READ
=====  =======  =========================================================
0      OK       done; data valid for a READ
1      BUSY     still pending
2      RESET    the core is in reset now
3      ADDRESS  unmapped address, a write to a counter in release 1.1,
                or a WRITE to region 5; nothing changed
4      EMPTY    no access since the ring reset
5      LOST     dropped by a core reset; it may or may not have acted
=====  =======  =========================================================

FETCH may be repeated and returns the same result until the next access.
Its data is the read word only for OK after a READ, and zero otherwise.
While the core is in reset FETCH answers RESET. Afterwards it returns the
kept outcome: LOST if an access was pending when the reset came, otherwise
the earlier outcome and data. BUSY lasts until the crossing's handshake has
completed, slightly after the outcome turns OK. The request falls when the
outcome turns OK, the core lowers its acknowledge three ``clk`` edges later,
and the ring side sees that two ``ring_clk`` edges after. At the rated
clocks BUSY therefore ends within two ``ring_clk`` cycles of the outcome
turning OK, so a request in a later packet than the FETCH that answered OK
is not told BUSY.

A ring reset drops a pending request from the ring side, and FETCH then
answers EMPTY. A request whose grant falls in the few ``clk`` cycles before
the core sees the request fall still completes with its own address and
data, so the memory holds either the old word or the requested one. Bytes
sent while ``ring_rst_n`` is low are dropped. From the first ``ring_clk``
edge after ``ring_rst_n`` rises the cluster takes bytes again, and the
sender starts at a packet boundary.

3.2 Address map
---------------

Address bits [23:20] select a region. The bits between the region and the
word address must be zero, or the access answers ADDRESS. Data sits in the
low bits of the data field. Unused bits read as zero and are ignored on
writes, and the signed registers read back zero-extended.

======  ==========  ==========================  =====  ====================
Region  Name        Word address                Bits   Access
======  ==========  ==========================  =====  ====================
0       SYN         [8:0], synapse word         64     read, write
1       PT          [7:0], propagator entry     48     read, write
2       NS          [7:0], 2n or 2n+1           32     read, write
3       REGS        [3:0], register             24     read, write
4       COUNTERS    [3:0], counter              32     read, write clears
5       READ_CLEAR  [3:0], counter              32     read clears
======  ==========  ==========================  =====  ====================

NS holds two words for each neuron. Words ``2 N_NEURONS`` to 255 are read
and written like the others and are unused. The top node has only the
COUNTERS and READ_CLEAR regions. Registers other
than 3.0 and 3.1, tile counters above 4.5 and 5.5 and top counters above
4.2 and 5.2 answer ADDRESS, as does any other unmapped address. In release
1.1 every write to the COUNTERS region answers ADDRESS and changes nothing.
From release 1.2 a write to a counter clears it (section 3.5). From release
2.1 a READ of region 5 reads and clears a counter (section 3.6), and before
it region 5 is unmapped.

3.3 Tile registers
------------------

==========  ==========  =====  ===========  =================================
Address     Name        Bits   Reset        Function
==========  ==========  =====  ===========  =================================
3.0         THRESHOLD   24     0x7FFFFF     spike when V >= THRESHOLD
3.1         V_RESET     24     0x000000     V after a spike
==========  ==========  =====  ===========  =================================

Both are signed and reset by ``rst_n``. A write to THRESHOLD or V_RESET
acts between two neurons' threshold tests.

3.4 Counters
------------

Counters are 32 bits, wrap at 2^32 and clear on ``rst_n``. A READ loads a
snapshot of the counter into the node's read-data register.

=========  ===========  ==========================================
Address    Name         Counts
=========  ===========  ==========================================
Tile 4.0   EVENTS       events popped from the event queue
Tile 4.1   SYN_EVENTS   synapses accumulated
Tile 4.2   DROPPED      synapses with target >= N_NEURONS
Tile 4.3   RB_SAT       saturating accumulates that clamped
Tile 4.4   NS_SAT       neuron updates in which a clamp acted
Tile 4.5   SPIKES       spikes sent
Top 4.0    EVENTS       events accepted on ev_valid/ev_ready
Top 4.1    SPIKES       spikes sent on sp_valid/sp_ready
Top 4.2    HOLDS        cycles the head event waited on the window
=========  ===========  ==========================================

3.5 Counter clear (release 1.2)
-------------------------------

A WRITE to a counter address (tile 4.0 to 4.5, top 4.0 to 4.2) sets that
counter to zero and ignores its data bytes. Its FETCH answers OK with zero
data, as for any WRITE. A WRITE to another counter address (tile 4.6 to
4.15, top 4.3 to 4.15), or with a nonzero bit between the region and the
word address, answers ADDRESS and changes nothing, for READ and WRITE
alike.

The clear acts in the ``clk`` cycle in which the node's access unit executes
the write, the cycle in which a register write acts. In that cycle the
counter loads the increment of the same cycle, so it holds 0, 1 or 2
afterwards and no counted event is lost. The clear never acts at the cycle
in which the core takes the request. Seen at the ports, the clear falls
after the WRITE's last byte enters ``ring_in`` and before a FETCH of the
node answers OK at ``ring_out``. The WRITE's response header is no lower
bound, because it still crosses the nodes after the target while the core
executes the write.

Table 3 gives the outcome wherever the clear meets another request or a
reset.

.. list-table:: Counter clear against other requests and resets
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - An event counted in the clearing cycle
     - kept: the counter holds that cycle's increment
   * - A counter at 0xFFFFFFFF, or 0xFFFFFFFE with an increment of 2
     - the clear loads the increment; without a clear the counter wraps
   * - READ of the counter issued after the clear's FETCH answered OK
     - the count since the clearing cycle, that cycle's increment included
   * - READ or WRITE to the node while the clear is pending
     - BUSY, as for any pending access; nothing changes
   * - WRITE to 3.0 or 3.1
     - loads THRESHOLD or V_RESET and clears no counter
   * - WRITE to a counter, whatever its data
     - leaves THRESHOLD and V_RESET as they are
   * - ``rst_n`` asserted while the clear is pending
     - FETCH answers RESET and then LOST; every counter is zero after the
       reset whether the clear acted or not
   * - ``ring_rst_n`` alone asserted while the clear is pending
     - the clear may or may not have acted; FETCH answers EMPTY

Each clear acts on one counter of one node, so the counters' relations
hold only for clears made while the cluster is idle: the top's EVENTS
equals each tile's EVENTS, and the top's SPIKES equals the sum of the
tiles' SPIKES. The cluster is idle once every event accepted has been
processed and every spike has left. After its last event of step ``T``
the sender makes it so with one event of step ``T + 8`` or later whose
row lengths are all zero. It then holds ``ev_valid`` low and ``sp_ready``
high, and makes no access to NS, for 150,000 ``clk`` cycles (1.125 ms at
7.5 ns) before the first clear and until the last clear's FETCH has
answered OK.

The wait covers the largest backlog that the cluster can hold when it
takes the closing event. Each tile then has fifteen events with rows to
finish: one at its current step, thirteen in its queue and one in the
skid buffer beside the closing event. The broadcast window and the gap
rule let the closing event lie up to 32,764 steps past the tile's step,
so two refreshes can fall in the drain. Between refreshes an update
makes at most 65 passes for a neuron, and a neuron alone in its step
takes 12 cycles a pass (specification, section 3.4). The slowest
backlog puts one such neuron alone in each of the seven steps after every
event and adds both refreshes. A count of every update, refresh and row
word that the backlog can hold, at the costs of the specification,
section 3.4, puts the drain below 120,100 cycles, and the wait lies 25%
above that. The count rests on the pipeline's costs and is not a formal
proof. A ring access to NS during the wait holds new neurons back for up
to 2,497 cycles behind a refresh (specification, section 3.6), so the
procedure makes none.

The wait assumes that the tiles wrote every stamp themselves, which holds
when NS is written only before the first event after a core reset, whose
stamp sweep rewrites every stamp, or while the cluster is idle with each
stamp equal to the step of the last event sent. NS written over the ring
during traffic lengthens the wait: such a stamp can lie up to 65,535
steps behind the neuron's next update, which then takes 256 passes, and
the same count puts the drain below 355,800 cycles. After an NS write
during traffic the wait is 450,000 cycles (3.375 ms at 7.5 ns).

The closing event is needed because the delayed input of an
event reaches its neurons up to seven steps later, and a tile updates those
steps only when a later event arrives. Without it a later update produces
spikes whose synapses were counted before the clear.

3.6 Read-and-clear (release 2.1)
--------------------------------

Region 5 (READ_CLEAR) is a second view of the counters of section 3.4, at
the same word addresses: tile 5.0 to 5.5 and top 5.0 to 5.2. A READ of 5.k
returns counter k's snapshot, exactly as a READ of 4.k would in the same
cycle, and clears counter k in that cycle.

The clear follows the rule of section 3.5. It acts in the ``clk`` cycle in
which the node's access unit executes the access. The snapshot holds the
counter's value before that cycle, and the counter loads the increment of
the same cycle. Every event counted since the last reset or clear is
therefore in exactly one snapshot of the successive read-and-clears of a
counter or in its final value, and together they sum to the count. Seen at
the ports, the clearing cycle falls after the READ's last byte enters
``ring_in`` and before a FETCH of the node answers OK at ``ring_out``.

The READ itself is answered as any READ, with OK, BUSY or RESET as the
header passes. A FETCH then answers OK with the snapshot in the data bytes,
and repeats it until the next access to the node.

The following accesses answer ADDRESS at their FETCH, with zero data, and
change no counter and no register:

* a WRITE to any address of region 5,
* a READ of 5.6 to 5.15 at a tile, or of 5.3 to 5.15 at the top,
* a READ or WRITE of region 5 with a nonzero bit between the region and the
  word address (bits [19:4]).

Table 4 gives the outcome wherever a read-and-clear meets another request
or a reset.

.. list-table:: Read-and-clear against other requests and resets
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - An event counted in the clearing cycle
     - kept in the counter, which holds that cycle's increment, and not in
       the snapshot
   * - A counter at 0xFFFFFFFF, or 0xFFFFFFFE with an increment of 2
     - the snapshot holds that value and the counter loads the increment
   * - READ, WRITE or FETCH of the node while the read-and-clear is pending
     - BUSY, as for any pending access, and nothing changes
   * - READ of 4.k or 5.k issued after the FETCH answered OK
     - the count since the clearing cycle, that cycle's increment included
   * - ``rst_n`` asserted while the read-and-clear is pending
     - FETCH answers RESET and then LOST. The clear may or may not have
       acted, and every counter is zero after the reset.
   * - ``rst_n`` asserted after the outcome has turned OK
     - FETCH answers RESET during the reset and then OK with the snapshot,
       which the ring side keeps. Every counter is zero after the reset.
   * - ``ring_rst_n`` alone asserted while the read-and-clear is pending
     - the clear may or may not have acted. FETCH answers EMPTY, and the
       snapshot is lost.
   * - ``ring_rst_n`` alone asserted after the clearing cycle and before the
       sender has received the FETCH that answers OK (the access completed
       but not yet fetched, or the FETCH's response still on the ring)
     - the counter has been cleared. The outcome returns to EMPTY, no
       FETCH can return the snapshot, and the counts from the last clear
       up to the clearing cycle are lost.
   * - READ of 5.k reaching the node in the first cycle after ``rst_n``
       ends
     - answered RESET, with nothing changed, until the ring side sees the
       release (specification, section 4.3). The first READ answered OK returns the count since the reset and
       clears it.
   * - READ of 5.k from the first ``ring_clk`` edge after ``ring_rst_n``
       rises
     - taken and executed as at any other time. Its snapshot holds the
       count since the last clear, where a clear or read-and-clear dropped
       by the ring reset may or may not have acted.
   * - Read-and-clears of several counters or nodes
     - the counters' relations of section 3.5 hold between their snapshots
       only for read-and-clears made while the cluster is idle, reached by
       that section's procedure

The loss window runs from the clearing cycle until the sender has
received the FETCH that answers OK, because in that time the snapshot
exists only in the node's ring side and in the FETCH's response. The
clearing cycle cannot be seen at the ports, so software must count the
window from the moment it sends the READ. To avoid the loss, ``ring_rst_n``
must not be asserted while a read-and-clear's FETCH is outstanding. A core
reset loses no more than it clears anyway.
