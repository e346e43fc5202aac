.. ===========================================================================
.. port_table.rst : memory and clock cells across both kits
.. ===========================================================================

=======================================
Silvereye-SNN port table, sky130 to IHP
=======================================

1 Design
========

The cluster is built from one RTL on both kits. Each logical memory and
the clock gate sit behind a thin wrapper per kit, and the rest of the RTL
is common to both. The IHP SG13G2 netlists are the delivered ones, routed
at 7.5 ns (release 3.0). The sky130 netlist is the first source's
reference, synthesized flat from the merged sources at 12.5 ns (80 MHz)
and never placed. Every two-port memory is used as one write port and one
read port on both kits, and every read is registered at the first rising
edge after its address edge, so both netlists run the same number of
cycles (section 5).

2 Memories
==========

Each tile holds five logical memories, so the cluster holds 20 IHP macros
and 28 sky130 macros. Table 1 gives the macros of each memory and their
area per memory. Areas are the Liberty areas of the macros.

======  ============  =====================================  =========  =========================================  ==========
Memory  Organization  IHP macro                              IHP um2    sky130 macros                              sky130 um2
======  ============  =====================================  =========  =========================================  ==========
SYN     512 x 64, 1P  ``RM_IHPSG13_1P_512x64_c2_bm_bist``    150,102.4  2 x ``sky130_sram_2kbyte_1rw1r_32x512_8``   569,076.9
RB0     512 x 32, 2P  ``RM_IHPSG13_2P_512x32_c2_bm_bist``    150,650.1  1 x ``sky130_sram_2kbyte_1rw1r_32x512_8``   284,538.5
RB1     512 x 32, 2P  ``RM_IHPSG13_2P_512x32_c2_bm_bist``    150,650.1  1 x ``sky130_sram_2kbyte_1rw1r_32x512_8``   284,538.5
NS      256 x 32, 2P  ``RM_IHPSG13_2P_256x32_c2_bm_bist``     96,266.6  1 x ``sky130_sram_1kbyte_1rw1r_32x256_8``   190,712.6
PT      256 x 48, 1P  ``RM_IHPSG13_1P_256x48_c2_bm_bist``     70,849.9  2 x ``sky130_sram_1kbyte_1rw1r_32x256_8``   381,425.1
======  ============  =====================================  =========  =========================================  ==========

The wrappers connect the macro ports as Table 2 shows. On IHP the two-port
macros write through port A and read through port B, and the single-port
macros take the write and read strobes on port A. On sky130 port 0 (1RW)
only writes, with ``web0`` tied low and ``csb0`` driven by the write
enable, and port 1 (1R) only reads, with ``csb1`` driven by the read
enable. Port 0's read data is left open.

========  ==================================  ==================================  ==========================================
Memory    Write port                          Read port                           Data split on sky130
========  ==================================  ==================================  ==========================================
SYN       IHP A (``A_WEN``), sky130 port 0    IHP A (``A_REN``), sky130 port 1    bits 31:0 in ``u_macro_low`` and bits
          of both macros                      of both macros                      63:32 in ``u_macro_high``, same address
RB0, RB1  IHP A, sky130 port 0                IHP B, sky130 port 1                whole word in one macro
NS        IHP A, sky130 port 0                IHP B, sky130 port 1                whole word in one macro
PT        IHP A (``A_WEN``), sky130 port 0    IHP A (``A_REN``), sky130 port 1    bits 31:0 in ``u_macro_low`` and bits
          of both macros                      of both macros                      47:32 in bits 15:0 of ``u_macro_high``,
                                                                                  whose bits 31:16 are written with zero
                                                                                  and never used
========  ==================================  ==================================  ==========================================

The IHP wrappers tie ``A_DLY`` and ``B_DLY`` high, every BIST input low and
every bit mask high. The sky130 wrappers tie ``wmask0`` high. Note that
the sky130 macros give read data after the falling edge that follows the
address edge, half a cycle later than the IHP macros. The next rising
edge registers it on both kits.

3 Clock cells
=============

3.1 Clock gates
---------------

The cluster's RTL contains 394 clock gates, one per ``snn_clock_gate``
instance, 91 in each tile and 30 in the top (specification, section 4.2).
Release 3.1 added 40 to each tile and 21 to the top, for power.
Both kit cells latch the enable while the clock is low and take the test
enable (``scan_en``) on ``SCE``. The synthesized netlists of both kits keep
all 394. The top's gate of the ring node's data word
(``u_ring.u_data_gate``) drives no register. The top's counters are
read-only, so its register access block takes no write data and synthesis
removes the word behind the gate. The floorplan stage removes the unused
gate, so the routed top holds 29 gates and the routed cluster 393. Table
3 compares the cells.

===========================  ================================  ========  =========  =========
Netlist                      Cell                              Area um2  Instances  Total um2
===========================  ================================  ========  =========  =========
IHP synthesized              ``sg13g2_slgcp_1``                    30.8        394   12,152.9
IHP routed                   ``sg13g2_slgcp_1``                    30.8        393   12,122.1
sky130 synthesized           ``sky130_fd_sc_hd__sdlclkp_1``        18.8        394    7,394.6
===========================  ================================  ========  =========  =========

The gates of a tile are 16 slot gates, 2 lane gates and 10 stage gates
in the accumulate lanes (``u_lane0``, ``u_lane1``), the control gate, 12
stage gates and 8 pool input gates of the neuron update (``u_update``),
12 store gates and 2 word gates in the event queue (``u_queue``), 3 skid
gates in the row fetch (``u_fetch``), 2 issue gates in the decode
(``u_decode``), one in the step control (``u_step``), 4 FIFO gates and an
output gate in the spike output (``u_spike_out``), 9 in the register and
counter block (``u_access``), one for each of the SYN, PT and NS read
registers and 5 in the ring node (``u_ring``). The ring node gates its
command and result words on ``clk`` and its address, data and answer words
on ``ring_clk``. The top holds a storage gate and a head gate per merge
FIFO, four watermark gates and a spare-word gate (``u_merge``), two in
the event skid buffer (``u_skid``), four in the broadcast
(``u_broadcast``), two in the far link stage (``g_link[2]``), four in its
counters (``u_access``) and the 5 gates of its own ring node.

3.2 Synchronizer flip-flops
---------------------------

Each level holds ten synchronizer flip-flops, so the cluster holds 50. They
are the two stages of the three ``snn_sync`` instances in the ring node and
of the two ``snn_reset_sync`` instances. Table 4 lists them per level.

===============================  ============  ==============  ==========
Instance                         Clock         Reset           Flip-flops
===============================  ============  ==============  ==========
``u_ring.u_request_sync``        ``clk``       ``rst_n``                2
``u_ring.u_acknowledge_sync``    ``ring_clk``  ``ring_rst_n``           2
``u_ring.u_core_up_sync``        ``ring_clk``  ``rst_n``                2
``u_core_reset``                 ``clk``       ``rst_n``                2
``u_ring_reset``                 ``ring_clk``  ``ring_rst_n``           2
===============================  ============  ==============  ==========

Synthesis maps them to the cells of Table 5. On IHP every register of the
routed netlists is a scan flip-flop, swapped in after the floorplan, so the
synchronizers change cell between the synthesized and the routed netlist.
The sky130 reference has no scan.

===========================  ================================  ========  ===============
Netlist                      Cell                              Area um2  Total of 50 um2
===========================  ================================  ========  ===============
IHP synthesized              ``sg13g2_dfrbpq_1``                   49.0          2,449.4
IHP routed                   ``sg13g2_sdfrbpq_1``                  63.5          3,175.2
sky130 synthesized           ``sky130_fd_sc_hd__dfrtp_1``          25.0          1,251.2
===========================  ================================  ========  ===============

3.3 Clock trees
---------------

The IHP clock trees of ``clk`` and ``ring_clk`` are built at each level by
the router's clock tree step. The IHP standard-cell library has no
dedicated clock buffer, so the trees are made of plain buffers and
inverters. Table 6 counts the cells that the tree step named (``clkbuf_*``)
in the routed netlists of release 3.1. The tile's three SRAM clock
branches (a ``sg13g2_buf_8`` for SYN, two ``sg13g2_buf_4`` and a
``sg13g2_buf_8`` for RB0, three ``sg13g2_buf_4`` and a ``sg13g2_buf_8``
for RB1) are not among them.

========================  =====  =======  =========  ========
Level                     Cells  Buffers  Inverters  Area um2
========================  =====  =======  =========  ========
tile                        943      943          0  15,017.8
top                         528      528          0  13,043.7
cluster, 4 tiles and top  4,300    4,300          0  73,114.9
========================  =====  =======  =========  ========

The buffers are ``sg13g2_buf_1`` to ``sg13g2_buf_16`` at both levels.
The tile's tree aims at 0.15 ns of leaf slew from release 3.1 on and
holds 62 cells fewer than release 3.0's 1,005 (349 buffers and 656
inverters) with 40 more gates below it. From the same settings the tree
builder made the tile's tree of buffers alone in run T33 and mostly of
inverters in run T31 (230 buffers, 733 inverters), which drew 0.8 mW less.
The top holds no inverter in its trees, as in releases 1.2 and 3.0, where
release 2.0's (run C23) held 272.

The sky130 reference is synthesized only and has no clock tree. Its ports
``clk`` (999 clock pins) and ``ring_clk`` (178) and the outputs of its
394 clock gates (17,249) drive the clock pins straight. The top's unused
data gate drives none of them. A tree on sky130 would be built from the
kit's clock buffers ``sky130_fd_sc_hd__clkbuf_1`` to ``_16`` and clock
inverters ``sky130_fd_sc_hd__clkinv_1`` to ``_16``. Note that synthesis
also used 63 ``clkbuf`` cells and 21 ``clkinv`` cells of that netlist
(77 and 14 in release 3.0, 145 and 9 in release 2.1, 152 and 13 in release 2.0, 107 and 9 in release
1.1) as data buffers on nets of high fanout, none of them on a clock net.

4 Cell area
===========

Table 7 gives each netlist's cell count and area, with standard cells and
macros apart. Every figure sums the Liberty areas of the typical corner
(IHP 1.20 V and 25 C, sky130 1.80 V and 25 C) over the instances of the
netlist. The figures are those of release 3.1. Its netlists are
synthesized from the sources with release 3.1's clock gates, the IHP ones
at 7.5 ns and the sky130 reference at 12.5 ns, and its routed IHP
netlists come from its layouts at 7.5 ns (runs T33 and C31). The sky130
figures agree with the synthesis report's 63,011 standard cells and 28
macros. The IHP cluster figures add the top and four
tiles, because the top netlist holds ``snn_tile`` as a black box.

===========================  =========  ============  ======  ============  ============
Netlist                      Std cells  Std cell um2  Macros  Macro um2     Total um2
===========================  =========  ============  ======  ============  ============
IHP tile, routed                23,696     430,654.3       5     618,519.2   1,049,173.5
IHP top, routed                 12,544     257,860.0       0             0     257,860.0
IHP cluster, routed            107,328   1,980,477.3      20   2,474,076.8   4,454,554.1
IHP tile, synthesized           17,977     319,377.4       5     618,519.2     937,896.6
IHP top, synthesized            10,329     194,544.7       0             0     194,544.7
IHP cluster, synthesized        82,237   1,472,054.2      20   2,474,076.8   3,946,131.0
sky130 cluster, synthesized     63,011     714,521.5      28   6,841,166.2   7,555,687.7
===========================  =========  ============  ======  ============  ============

Release 3.0's netlists held 18,881 (325,821.5 um2) in the tile, 11,230
(201,731.6 um2) in the top, 86,754 (1,505,017.5 um2) in the cluster and
64,003 (737,071.9 um2) in the sky130 reference, and its routed ones
24,534 (435,400.1 um2) in the tile, 13,284 (256,709.7 um2) in the top and
111,420 (1,998,309.9 um2) in the cluster. Release 3.1's gates replace
hold multiplexers, 383 of them in the neuron update alone, so its
synthesized tile holds 904 standard cells and 6,444.1 um2 less than
release 3.0's. Release 2.1's
netlists, synthesized from the copy patched with the
read-and-clear, held 19,240 (328,038.2 um2) in the tile, 11,292 (201,839.0
um2) in the top, 88,252 (1,513,991.6 um2) in the cluster and 65,148
(747,300.5 um2) in the sky130 reference. Its metal-only ECO (runs TE2 and
CE2) added, removed and resized no cell, so its routed counts were release
2.0's, 24,835 (434,528.2 um2) in the tile, 13,208 (255,670.8 um2) in the
top and 112,548 (1,993,783.5 um2) in the cluster. Release 2.0's netlists,
synthesized from the sources with the counter clear, held 19,213
(328,084.9 um2) in the tile, 11,283 (202,282.1 um2) in the top, 88,135
(1,514,621.6 um2) in the cluster and 65,702 (748,435.3 um2) in the sky130
reference. Release 1.2 held 111,285 standard cells (1,985,527.6 um2) in
the routed IHP cluster, and its synthesized and sky130 netlists came from
the same sources as release 2.0's and equal them. Release 1.1 held 109,825
(1,970,763.6 um2) routed, 87,375 (1,510,305.7 um2) synthesized and 63,820
(741,895.3 um2) in the sky130 netlist. The routed counts of release 3.1
hold the spare cells and their ties, 380 in each tile (3,810.2 um2) and
247 at the top (2,476.7 um2), 1,767 in the cluster, the same count and
area as releases 2.0 and 3.0.

The routed IHP standard-cell counts include the clock trees, the scan
flip-flops, the tie cells and the buffers and hold delay cells of the
router's repair and the spare cells with their ties, and exclude filler
cells. The tile's count also holds the 62 hold buffers and one other
buffer of the repair on the routed database (9 in release 3.0, 53 in
release 2.0, 62 in release 1.1), the buffers of its two reset trees
(from release 3.0) and the eight buffers of its SRAM clock branches; the top's holds the 14 buffers beside its
scan input pins. Between the synthesized
netlists the sky130 reference holds about half the standard-cell area of
IHP and 2.8 times the macro area.

5 Workload cycles
=================

The sustained workload (run ``workload``, seed 1) was simulated on the IHP
routed tile and cluster netlists together and on the sky130 netlist, with
the kit cell and SRAM models in zero delay. Table 8 gives the cycle
counts. The testbench observes the end of the workload over the register
ring, whose clock is fixed at 40 ns, so the count depends on the core
period. Both kits are therefore compared at one period, and at each of the
two kit periods they agree exactly.

=======  ==========  =============  ===================  =======
Period   IHP cycles  sky130 cycles  Synapses/cycle/tile  Verdict
=======  ==========  =============  ===================  =======
7.5 ns       40,734         40,734              1.26088  pass
12.5 ns      40,476         40,476              1.26892  pass
=======  ==========  =============  ===================  =======

The run record of the port cycle check gives the runs, the times and the
failing cases.

6 Sources of the figures
========================

Table 9 gives the run behind each figure. The figures of sections 3 to 5
and of the sky130 timing below are release 3.0's, from its build: the
layouts of runs T25 and C25 at 7.5 ns and the netlists synthesized from
the merged sources. ``scripts/port_table_figures.py`` reads the five
netlists and the typical Liberty views and generates every count and area
of sections 3 and 4.

======================================  ================================================
Figure                                  Source
======================================  ================================================
IHP synthesized netlists                ``make synth-tile`` and
                                        ``make synth-cluster``, the netlists
                                        that runs T25 and C25 took
sky130 netlist                          ``make synth-sky130``
IHP routed netlists                     ``make tile-final`` and
                                        ``make cluster-final`` (runs T25 and C25)
cells, areas, clock gates,              ``scripts/port_table_figures.py`` on the
synchronizers, clock trees, clock pins  netlists above, with each netlist's path
                                        given
workload cycle counts                   ``make port-cycles`` on the routed
                                        netlists
sky130 views V10 and V4                 ``scripts/sky130_timing.tcl`` on the
                                        sky130 netlist above
======================================  ================================================

The sky130 reference is timed by synthesis alone. The figure that stands
for it at the first source's 80 MHz is synthesis's estimate of the layout,
which meets 12.5 ns with 0.07 ns to spare on the neuron update of tile 1
(``stage_valid[6]`` to ``v_total[21]``). As the run record *sky130
reference timing at 12.5 ns* concludes in its section 4, this is an
estimate with no margin, not a demonstrated pass. The same synthesis
reports -4.53 ns (TNS -2,141.7 ns) with ideal clocks, against -4.34 ns in
release 2.1, -4.14 ns in release 1.1 and -3.30 ns on the frozen RTL. That
figure stands for no layout, because it loads every sink with about 3.9 fF
of wire on a netlist that is neither sized nor buffered. The record's
views V10 and V4, run again on this netlist with every net of more than 16
loads buffered, read -4.53 ns under the same 3.9 fF per sink and +1.12 ns
on tile 0's neuron update (``stage_valid[6]`` to ``i_total[14]``) under
the slow library's own wire-load table. The worst path of view V10 is the
top's event counter (``u_access.events_count[0]`` to
``events_count[31]``), as on the frozen RTL, and the next is tile 2's
saturation counter (``u_access.ns_sat_count[0]`` to ``ns_sat_count[31]``,
-4.49 ns).
