.. ===========================================================================
.. tile_area.rst : tile standard-cell area by class and module
.. ===========================================================================

==========================================
Tile standard-cell area (runs T13, T14)
==========================================

1 Count
=======

The tile's utilization is counted as standard-cell area after the
floorplan stage over the core less the macros, 739,451 um2
(Silvereye-SNN specification, section 7.1). The next release must hold it
to 384,514 um2 (52.0%). Runs T13 (commit ``2c8d232``, the RTL freeze) and
T14 (``ca00ca5``) were rebuilt for this record from clean checkouts with
``make tile-final PNR_CORES=4``. Both reproduce their recorded areas. The
final reports read:

.. code-block:: text

   T13   cells           25303
         cell_area      428574
   T14   cells           25926
         cell_area      441698

After the floorplan stage the cells fill 409,675 um2 in run T13 (55.4%)
and 425,619 um2 in run T14 (57.6%). The freeze itself was therefore
25,161 um2 above 52%. The outline was sized from the synthesized cells
with their scan flops (385,647 um2), but the floorplan stage also places
one tie cell for each tied pin, 24,552 um2 in run T13, and its timing
repair puts in 4,509 um2 of buffers while the synthesis buffers and
inverters shrink by 5,084 um2. Run T14 is 41,105 um2 above the limit.

2 Method
========

``scripts/tile_area.py`` reads a level's synthesized netlist, its
floorplan-stage DEF (``2_floorplan.def``) and its routed DEF
(``6_final.def``), and sizes every cell from the kit's LEF views (the
standard-cell LEF and the four SRAM LEFs). The script generated every
table in this record.

Flops, scan flops, clock gates, latches and tie cells are known by their
masters, and fill, antenna diodes and taps by their LEF class. Any other
cell of the synthesized netlist is combinational logic, or a synthesis
buffer if it is a buffer, an inverter or a delay cell. A cell that the
layout added is known by its name: clock-tree buffers (``clkbuf_``), hold
buffers (``hold``), port buffers (``input``, ``output`` and the three
scan-out buffers) and timing-repair buffers (``rebuffer``, ``fanout``,
``load_slew``, ``max_cap`` and the repair's other names), from the repair
of the floorplan stage onwards. Gates that the repair rewrote (``remap``)
count as combinational logic. The kit needs no taps and no scan chain
needs a lockup latch, so both classes are empty.

Registers, clock gates and macros carry their module in their names. Every
other cell, the cells that the layout added included, is shared among the
modules of the registers, macro pins and tile outputs that its fan-out
cone reaches, in proportion to how many of them it reaches. A cell without
outputs (an antenna diode) takes the loads of its net. Every cell of both
runs reached at least one register, macro or output. Logic that a module
computes for another module's registers is counted with the reader.

A synthesis that keeps every module was run for this record only, from a
copy of the project's synthesis script outside the repository. It gives
347,516 um2 for run T14, 0.8% more than the flat netlist. It agrees with
the rule on ``u_queue`` (34,154 against 34,107 um2), and gives
``u_update`` 7,859 um2 less (107,569 um2), the lanes 4,346 and 4,531 um2
more and the top level 2,190 um2 more. From run T13 to run T14,
``u_queue`` grows by 12,342 um2 with the hierarchy kept and by 12,351 um2
under the rule.

At each stage the class sums must equal the flow's own figure less the
macros (618,519.197 um2): at synthesis the total instance area that the
floorplan step reports for the netlist it reads, after the floorplan stage
the design area of the last floorplan step (``2_4_floorplan_pdn``), after
routing that of the final report (``6_report``). The design area is
printed in whole um2, so the sums must agree within 1 um2 there and within
0.01 um2 at synthesis, and the script fails otherwise. All six figures
agree, for example for run T14:

.. code-block:: text

   synthesis: 21186 cells, macros 618,519.197 um2, counted 344,745.072 um2, flow 344,745.072 um2, 0 cells reach no register
   floorplan: 24805 cells, macros 618,519.197 um2, counted 425,618.323 um2, flow 425,618.803 um2, 0 cells reach no register
   routed: 99913 cells, macros 618,519.197 um2, counted 441,697.536 um2, flow 441,697.803 um2, 0 cells reach no register

The routed figures only agree with the antenna diodes counted (16 um2 in
run T13, 22 um2 in run T14) and the fill left out. The count of section
7.1 therefore includes the diodes and leaves the fill out. At synthesis
the LEF views give 134 um2 (T13) and 143 um2 (T14) more than synthesis's
own area report, because the Liberty area of ``sg13g2_a22oi_1`` is
10.849 um2 against 10.886 um2 in its LEF. Synthesis's own report for the
netlist of run T13 reads 331,854 um2, the figure that the tile outline
record gives as synthesized.

The script fails with exit code 1 on an unknown master, an unread line, a
layout cell of unknown origin, a combinational loop or a sum that differs
from the flow's. It was run once on a copy of T14's floorplan DEF with one
master renamed, and once on a copy with one net's parenthesis removed:

.. code-block:: text

   tile_area: unknown_master.def:343: _17656_ is of unknown master sg13g2_a22oi_7
   tile_area: broken_net.def:53330: connection of _00002_ not read

Copies of the netlist with an added ``assign`` statement and of the DEF
with a hold buffer renamed, and T14's files checked against T13's logs,
failed alike.

3 Results
=========

Table 1 gives the area by class after synthesis (synth), after the
floorplan stage (floor) and after routing (route). The flow's figure is
the one that section 2 checks against.

.. Generated by scripts/tile_area.py compare from T13.json and T14.json

===============================  =========  =========  =======  =========  =========  =======  =========  =========  =======
Class                            T13 synth  T14 synth     diff  T13 floor  T14 floor     diff  T13 route  T14 route     diff
===============================  =========  =========  =======  =========  =========  =======  =========  =========  =======
flops                              181,326    188,924   +7,599          0          0        0          0          0        0
scan flops                               0          0        0    235,046    244,895   +9,849    235,092    244,924   +9,832
clock gates                            648        648        0        648        648        0        648        648        0
lockup latches                           0          0        0          0          0        0          0          0        0
combinational logic                123,655    126,925   +3,270    123,659    126,926   +3,268    123,588    126,449   +2,861
synthesis buffers and inverters     26,345     28,234   +1,889     21,261     22,729   +1,468     14,753     15,350     +597
timing-repair buffers                    0          0        0      4,509      4,746     +238     25,271     25,336      +65
port buffers                             0          0        0          0          0        0        608        606       -2
hold buffers                             0          0        0          0         33      +33      5,891      5,436     -455
clock-tree buffers                       0          0        0          0          0        0     12,155     12,302     +147
tie cells                               15         15        0     24,552     25,641   +1,089     10,553     10,625      +73
taps                                     0          0        0          0          0        0          0          0        0
antenna diodes                           0          0        0          0          0        0         16         22       +5
total, fill left out               331,988    344,745  +12,757    409,675    425,618  +15,943    428,574    441,698  +13,124
flow's figure                      331,988    344,745  +12,757    409,675    425,619  +15,944    428,574    441,698  +13,124
fill                                     0          0        0          0          0        0    273,454    260,330  -13,124
===============================  =========  =========  =======  =========  =========  =======  =========  =========  =======

From run T13 to run T14 the flops grow by 7,599 um2 at synthesis and by
9,849 um2 as scan flops, and the combinational logic by 3,270 um2. The tie
cells are the largest item that placement takes back. Run T14 has 3,533
of them after the floorplan stage and 1,464 after routing, most of which
serve unused SRAM pins.

Table 2 gives the area by module under the rule of section 2.

.. Generated by scripts/tile_area.py compare from T13.json and T14.json

============  =========  =========  =======  =========  =========  =======  =========  =========  =======
Module        T13 synth  T14 synth     diff  T13 floor  T14 floor     diff  T13 route  T14 route     diff
============  =========  =========  =======  =========  =========  =======  =========  =========  =======
u_access         22,953     22,879      -73     27,548     27,493      -55     28,920     28,721     -199
u_core_reset         98         98        0        134        134        0        135        134       -1
u_decode          6,839      6,890      +50      8,268      8,293      +25      8,451      8,415      -36
u_fetch          19,264     19,271       +7     24,406     24,382      -24     24,306     24,270      -37
u_lane0          44,588     44,761     +173     55,400     55,396       -4     57,941     57,515     -426
u_lane1          44,481     44,632     +151     55,309     55,559     +250     58,099     57,850     -248
u_ns                972        947      -25      2,815      2,790      -25      4,461      4,276     -185
u_pt                160        164       +4      1,305      1,310       +4      2,680      2,532     -149
u_queue          21,757     34,107  +12,351     27,752     43,160  +15,408     28,139     43,117  +14,978
u_rb0                91         90       -1      1,950      1,965      +16      3,484      3,612     +128
u_rb1                87         89       +1      1,946      1,964      +18      3,703      3,436     -267
u_ring           22,927     22,865      -63     29,984     29,766     -218     30,459     30,477      +18
u_ring_reset         98         98        0        134        134        0        156        161       +4
u_spike_out      10,876     10,755     -121     13,316     13,306      -10     13,279     13,177     -102
u_step           11,366     11,346      -20     12,988     12,975      -13     13,430     13,336      -94
u_syn               168        176       +8      1,670      1,678       +8      3,909      3,993      +84
u_update        115,153    115,428     +275    131,503    132,018     +515    131,932    131,804     -128
top level        10,111     10,150      +39     13,245     13,295      +50     15,088     14,872     -216
============  =========  =========  =======  =========  =========  =======  =========  =========  =======

Of the 15,943 um2 that run T14 adds after the floorplan stage,
``u_queue`` takes 15,408 um2, and no other module moves by more than
515 um2. The SRAM wrappers (``u_syn``, ``u_pt``, ``u_ns``, ``u_rb0``,
``u_rb1``) hold only the macros, so their cells are the ties of unused
macro pins and the logic in front of the macro inputs.

4 Cost of each change
=====================

The five RTL changes after the freeze lie in commits ``58bf3aa`` (hop
count, issue row, byte array) and ``4d5100d`` (queue, wait counter). The
tile's synthesis script, constraints and layout settings are the same in
both runs. Copies of the checkout at the freeze were made with their RTL
edited, and synthesis and the floorplan stage were run on each copy.
Table 3 gives three measurements. In order adds the changes one after
the other in the order of the table, and its last copy gives the netlist
and floorplan DEF of run T14 bit for bit, so that column sums to the
differences of Table 1. Alone applies each change to the freeze RTL.
Module synthesizes the changed module alone, before and after, with the
project's synthesis script and a constraint file that holds its clocks
(``clk`` at 8.5 ns, ``ring_clk`` at 40 ns), drive and load, without port
delays. Registers counts the flops added.

.. Generated by scripts/tile_area.py delta

========================  =========  ===============  ===============  ============  ============  =============
Change                    registers  in order, synth  in order, floor  alone, synth  alone, floor  module, synth
========================  =========  ===============  ===============  ============  ============  =============
hop count of five bits            0             +138              +40          +138           +40            -58
issue row of 64                   0             -111             +316          +298           -87            +18
byte array of eight               0                0                0             0             0              0
queue of 13, store of 12       +153          +12,668          +14,931       +12,576       +15,205        +12,274
wait of 15 cycles                +2              +62             +657          +978          +352            +58
========================  =========  ===============  ===============  ============  ============  =============

The thirteen-entry queue is the whole cost. Its module grows by
12,274 um2, and the tile by 12,576 to 12,668 um2 at synthesis and 14,931
to 15,205 um2 after the floorplan stage. Of the 14,931 um2 in order,
9,720 um2 are scan flops (150 more store bits, five entries of 30 bits,
and one more bit in each pointer and the count), 1,089 um2 are the tie
cells of the 150 store bits, which have no reset, 3,533 um2 are
combinational logic (the write decode and the read select over twelve
entries), and 590 um2 are buffers.

The other four changes each cost less than 60 um2 in their own module.
The byte array gives the same netlist bit for bit, at the tile and alone.
Their figures in the tile, from -111 to +978 um2, are the scatter that any
RTL change causes, because synthesis rebuilds the whole flat netlist. Of
the wait counter, the two more register bits account for 98 um2 as plain
flops and 127 um2 as scan flops.

5 Largest contributors
======================

Table 4 gives the five largest pairs of module and class in run T14 after
the floorplan stage, with the largest registers of each module.

.. Generated by scripts/tile_area.py compare from T13.json and T14.json

============================  ======  ==================================================
Module and class                 um2                              largest registers, um2
============================  ======  ==================================================
u_update combinational logic  62,910
u_update scan flops           55,067     pool_x 16,257, pool_id 3,556, stage_entry 2,096
u_lane1 scan flops            38,554  g_slot 24,632, older_data 2,032, oldest_data 2,032
u_lane0 scan flops            38,552  g_slot 24,632, older_data 2,032, oldest_data 2,032
u_queue scan flops            28,069        store 22,861, head_data 1,905, in_data 1,905
============================  ======  ==================================================

Both lanes are instances of one module, so their flops (77,106 um2) are
the largest item, and the touched flags (``g_slot``, eight slots of 48
flags in each lane) are 64% of it. The combinational logic of
``u_update`` is the figure that depends most on the rule of section 2,
because logic of the lanes and other modules that feeds its registers is
counted with it. With the hierarchy kept, that logic is 57,008 um2 at
synthesis instead of 62,910 um2. The queue's store is 22,861 um2 of
scan flops and 2,613 um2 of tie cells. Taken as one pair, the tie cells
of all modules (25,641 um2) would come sixth.

6 Commands
==========

Each checkout was made with ``git clone`` and ``git checkout`` outside
the repository, with ``build`` linked to a folder of its own. The copies
for Table 3 ran ``make tile-floorplan PNR_CORES=4``. The reports were
made in each checkout with:

.. code-block:: sh

   LIB=$PDK_ROOT/ihp-sg13g2/libs.ref
   BASE=build/pnr/snn_tile
   scripts/tile_area.py report --lef $LIB/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
     --lef $LIB/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
     --lef $LIB/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
     --lef $LIB/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
     --lef $LIB/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
     --netlist build/synth/snn_tile/netlist.v \
     --floorplan $BASE/results/ihp-sg13g2/snn_tile/base/2_floorplan.def \
     --routed $BASE/results/ihp-sg13g2/snn_tile/base/6_final.def \
     --logs $BASE/logs/ihp-sg13g2/snn_tile/base --json T14.json

The copies for Table 3 left out ``--routed``, and the module runs took
their netlist alone. The tables come from:

.. code-block:: sh

   scripts/tile_area.py compare T13.json T14.json --labels T13 T14
   scripts/tile_area.py delta --columns "in order" alone module \
     --row "queue of 13, store of 12" BEFORE.json AFTER.json T13.json QUEUE.json \
           MODULE_BEFORE.json MODULE_AFTER.json

with one ``--row`` for each change.

7 Not checked
=============

Only the tile was counted. The module figures rest on the rule of section
2, which was compared with a synthesis that keeps the hierarchy at
synthesis only. The floorplan stage of each copy in Table 3 was run once,
and the spread of the flat synthesis was judged from these ten copies, not
from repeated runs. The module column synthesizes each module without
the constants and loads that the tile gives it. The figures are those of
the flow at ``ca00ca5``.
Commit ``37b89e5`` has since changed how the floorplan stage ties pins and
removes synthesis buffers, and its layouts are not part of this record.
