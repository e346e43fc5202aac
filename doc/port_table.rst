.. ===========================================================================
.. port_table.rst : memory and clock cells across both kits
.. ===========================================================================

=======================================
Silvereye-SNN port table, sky130 to IHP
=======================================

1 Design
========

The cluster is built from one RTL on both kits. Each logical memory and the
clock gate sit behind a thin wrapper per kit, and the rest of the RTL is
shared. The IHP SG13G2 netlists are the delivered ones, routed at 8.5 ns.
The sky130 netlist is the first source's reference, synthesized flat at
12.5 ns and never placed. Every two-port memory is used as one write port
and one read port on both kits, and every read is registered at the first
rising edge after its address edge, so both netlists run the same number
of cycles (section 5).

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

The cluster contains 90 clock gates on each kit, one per ``snn_clock_gate``
instance, 21 in each tile and 6 in the top. Both kit cells latch the
enable while the clock is low and take the test enable (``scan_en``) on
``SCE``. Table 3 compares them.

===========================  ================================  ========  =========  =========
Netlist                      Cell                              Area um2  Instances  Total um2
===========================  ================================  ========  =========  =========
IHP synthesized and routed   ``sg13g2_slgcp_1``                    30.8         90    2,776.0
sky130 synthesized           ``sky130_fd_sc_hd__sdlclkp_1``        18.8         90    1,689.1
===========================  ================================  ========  =========  =========

The gates of a tile are 16 slot gates and 2 lane gates in the accumulate
lanes (``u_lane0``, ``u_lane1``), the command and result gates of the ring
node (``u_ring``) and one gate in the neuron update (``u_update``). The top
holds one storage gate per merge FIFO (``u_merge``) and the command and
result gates of its own ring node.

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
in the routed netlists.

========================  =====  =======  =========  ========
Level                     Cells  Buffers  Inverters  Area um2
========================  =====  =======  =========  ========
tile                        842      295        547  12,154.7
top                         464      209        255   6,742.3
cluster, 4 tiles and top  3,832    1,389      2,443  55,361.1
========================  =====  =======  =========  ========

The buffers are ``sg13g2_buf_1`` to ``sg13g2_buf_16`` and the inverters
``sg13g2_inv_1`` to ``sg13g2_inv_16``.

The sky130 reference is synthesized only and has no clock tree. Its ports
``clk`` (6,085 clock pins) and ``ring_clk`` (859) and the outputs of its
90 clock gates drive the clock pins straight. A tree on sky130 would be
built from the kit's clock buffers ``sky130_fd_sc_hd__clkbuf_1`` to
``_16`` and clock inverters ``sky130_fd_sc_hd__clkinv_1`` to ``_16``. Note
that synthesis also used 135 ``clkbuf`` cells and 9 ``clkinv`` cells of
that netlist as data buffers on nets of high fanout, none of them on a
clock net.

4 Cell area
===========

Table 7 gives each netlist's cell count and area, with standard cells and
macros apart. IHP figures sum the Liberty areas over the instances of the
netlist. The sky130 figures are those of the synthesis report, whose
62,698 cells include the 28 macros. The IHP
cluster figures add the top and four tiles, because the top netlist holds
``snn_tile`` as a black box.

===========================  =========  ============  ======  ============  ============
Netlist                      Std cells  Std cell um2  Macros  Macro um2     Total um2
===========================  =========  ============  ======  ============  ============
IHP tile, routed                25,300     428,677.7       5     618,519.2   1,047,196.9
IHP top, routed                 13,083     253,848.5       0             0     253,848.5
IHP cluster, routed            114,283   1,968,559.3      20   2,474,076.8   4,442,636.1
IHP tile, synthesized           20,391     331,853.9       5     618,519.2     950,373.1
IHP top, synthesized            11,400     203,453.5       0             0     203,453.5
IHP cluster, synthesized        92,964   1,530,869.1      20   2,474,076.8   4,004,945.9
sky130 cluster, synthesized     62,670     757,209.9      28   6,841,166.1   7,598,376.0
===========================  =========  ============  ======  ============  ============

The routed IHP standard-cell counts include the clock trees, the scan
flip-flops, the tie cells and the buffers and hold delay cells of the
router's repair, and exclude filler cells. Between the synthesized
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
8.5 ns       42,229         42,229              1.20089  pass
12.5 ns      42,095         42,095              1.20471  pass
=======  ==========  =============  ===================  =======

The run record of the port cycle check gives the runs, the times and the
failing cases.

6 Sources of the figures
========================

Table 9 gives the run behind each figure. Every figure was taken on the RTL
frozen at commit ``2c8d232``, with the layouts of runs T13 and C20 and the
testbench of commit ``1a78b6f``.

======================================  ================================================
Figure                                  Source
======================================  ================================================
IHP synthesized cells and areas         ``make synth-tile`` and ``make synth-cluster``
sky130 cells and areas                  ``make synth-sky130``, its cell and area report
IHP routed cells, areas, clock trees    the routed netlists of ``make tile-final`` and
                                        ``make cluster-final``, with the Liberty areas
                                        of the typical corner
workload cycle counts                   ``make port-cycles``
======================================  ================================================
