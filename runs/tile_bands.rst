.. ===========================================================================
.. tile_bands.rst : band heights, band mouths and read registers
.. ===========================================================================

=========================================
Bands and read registers (runs T2 to T9)
=========================================

1 Band heights
==============

Each band's height comes from its cells. The floorplan script walks from
every SRAM pin to the first registers on each side, and for the ring-buffer
banks one register stage further on the read side, which takes in both
accumulate loops. The cells found, at the placement density of 62% over
the macro's width, give the height, at least eight rows. At 96 neurons
that is 30.2 um for band T, 98.3 um for band A and 37.8 um for band B.

Each band also carries its macros' buses sideways to the spine. The height
between the macros (251 um in the 96-neuron tile) is therefore shared in
proportion to the cells' height plus 0.35 um for every connected macro pin,
one horizontal track on Metal3 or Metal5 at about 60% use. Band T at the
top takes what is left beside the tile's pins.

2 Read registers
================

In run T2 the worst path ran from the SYN read data to ``syn_rdata_q[12]``
at -0.066 ns. Its register sat 0.24 pF of wire from the macro pin, drawn
toward the decode and the ring access in the spine:

.. code-block:: text

   6.83    6.83 ^ u_syn.u_macro/A_DOUT[12] (RM_IHPSG13_1P_512x64_c2_bm_bist)
   0.33    7.16 ^ max_cap8622/X (sg13g2_buf_4)
   0.67    7.84 ^ _23480_/Y (sg13g2_nor2b_1)
                -0.07   slack (VIOLATED)

Three kinds of fence were tried. Fencing every band's cells into its band
(T3) and each macro's cones into a region at its pins (T4) met timing but
overflowed the trial route by 43,357 and 6,455. Fencing only the read
registers and their enable logic (T5) gave +0.87 ns, but every bus then
crossed its band at full length and band B overflowed at its right end,
where it opens into the spine beside the neuron update. Shares of the spare
height between the bands moved that overflow between 520 and 1,881 without
clearing it. At 96 neurons the same fences gave 1,191 (T6).

3 Fix
=====

The fences were dropped. A soft blockage now keeps the global placer out
of the last 40 um of bands A and B and the first 20 um of spine beside
them, where their buses leave (T8), and the bands are shared by cells and
buses as in section 1 (T7). Without fences the timing-driven placement
keeps every read register close enough: in run T9 each SRAM read path
meets with 0.13 ns or more, and the trial route has no overflow.

4 Before and after
==================

Table 1 compares the 96-neuron runs.

===============================  ========  ========  ========  ========
Figure                           T6        T7        T8        T9
===============================  ========  ========  ========  ========
read registers fenced            yes       yes       yes       no
bands shared by cells and buses  no        yes       yes       yes
band mouths blocked              no        no        yes       yes
setup worst (ns)                 -0.017    -0.147    +0.602    +0.128
overflow, trial route            1,191     1,835     1,541     0
===============================  ========  ========  ========  ========

The gain of T9 is in total wire: its trial route needed 163,773 track
units against about 200,000 with the fences.

5 Not checked
=============

Whether the read paths keep their slack through the clock tree and
detailed routing has not been run. The SRAM outputs now reach their
registers over wires that the placement chose, not over a fixed distance,
so the routed timing must confirm them.
