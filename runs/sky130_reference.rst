.. ===========================================================================
.. sky130_reference.rst : timing of the sky130 reference at 12.5 ns
.. ===========================================================================

=========================================
sky130 reference timing at 12.5 ns
=========================================

1 Cause
=======

The sky130 reference is the netlist of ``make synth-sky130`` from the RTL
frozen at commit ``2c8d232``, synthesized flat at 12.5 ns and never placed.
Synthesis gives it two figures. By its estimate of the layout the clock is
met with 0.01 ns to spare, the latest path running through the neuron
update of tile 2. Its ideal-clock timing reads -3.30 ns (TNS -4,793.7 ns).
The two differ mainly in wires and sizing. The ideal-clock figure loads
every sink with about 3.9 fF of wire on a netlist that is neither sized nor
buffered, where the estimate counts about 1.8 fF per sink, a share for wire
length, and the sizing that layout repair will do.

OpenSTA reproduces the ideal-clock figure exactly once it is given the same
wire load, a single wire-load table of 3.9 fF per sink (view V10 below).
The worst path is then the 32-bit event counter of the cluster's register
access block, ``u_access.events_count[0]`` to ``events_count[30]``, at
-3.297 ns against synthesis's -3.299 ns. That view fails at 1,074
endpoints: 553 in the neuron update, 207 in the counters of the access
blocks, 168 in step control's step registers, 137 in the accumulate lanes
and 9 elsewhere. A counter is a ripple incrementer of 24 to 28 small NAND
and NOR cells. Each cell costs about 0.6 ns under 3.9 fF per sink and about
0.3 ns under the slow library's own wire-load table, so the same counter
path has +3.982 ns there.

The SRAM read arc has no part in either figure. The macros' Liberty gives
``dout1`` a ``falling_edge`` arc of 0.34 to 0.53 ns, and both synthesis and
OpenSTA launch the read data at the falling edge (6.25 ns). Each of the 832
read outputs in use drives one register, which takes it at the next rising
edge, so the read paths keep +5.04 to +5.34 ns in every view. Timed from
the rising edge they would gain 6.25 ns, and no figure would change.

.. code-block:: text

                     0.000    6.250    6.250   clock clk (fall edge)
                              0.000    6.250   clock network delay (ideal)
                     0.000    0.000    6.250 v u_tile0.u_rb0.u_macro/clk1 (sky130_sram_2kbyte_1rw1r_32x512_8)
       1    0.002    0.002    0.402    6.652 v u_tile0.u_rb0.u_macro/dout1[5] (sky130_sram_2kbyte_1rw1r_32x512_8)
                     0.001    0.000    6.652 v u_tile0.u_lane0.rb_data_q[5]$_DFF_P_/D (sky130_fd_sc_hd__dfxtp_1)
                                       6.652   data arrival time
                                       5.339   slack (MET)

Nor do the wide nets make the difference. Synthesis leaves 1,000 nets of
more than 16 register pins unbuffered for layout and counts them as
buffered. Timed as written, the reset net of each tile (1,427 pins behind
one ``mux2_1``) reads -68.2 ns of recovery slack and the enable of the
event skid buffer (72 pins) -1.2 ns, which says nothing about the design.
The views marked "trees" replace each such net by a plain tree of
``buf_8``, 16 loads to a buffer (2,831 buffers in all), as layout repair
would.

2 Views
=======

``scripts/sky130_timing.tcl`` times the netlist in OpenSTA 3.1.0 with the
slow standard cells (``sky130_fd_sc_hd__ss_100C_1v60``), the macros'
typical Liberty (the kit ships no other for them), ideal clocks and
``constraints/sky130/snn_cluster.sdc`` with its 5% derate. The wire model
and the trees are its settings, and each view was run from the repository
root as follows:

.. code-block:: text

   SKY130_OUT=DIR SKY130_WIRE=library SKY130_TREES=1 sta -exit scripts/sky130_timing.tcl

Table 1 gives the functional clock's setup in each view and the worst SRAM
paths. The trial placements P1 and P2 are described in section 3.

====  ===================  ==========  ========  ==========  =========  =========  =========
View  Wire                 Wide nets   clk WNS   clk TNS     Failing    SRAM read  SRAM in
====  ===================  ==========  ========  ==========  =========  =========  =========
--    synthesis estimate   built       +0.01     --          --         --         --
--    synthesis, ideal     buffered    -3.299    -4,793.7    --         +5.315     --
V1    pins only            as written  -1.195    -213.4      412        +5.067     +6.537
V2    pins only            trees       +0.954    0           0          +5.067     +6.536
V3    library (Small)      as written  -1.506    -371.9      412        +5.061     +6.370
V4    library (Small)      trees       +0.590    0           0          +5.061     +6.369
V5    1.0 fF per sink      trees       +0.304    0           0          +5.061     +5.888
V6    1.4 fF per sink      trees       -0.009    -0.009      1          +5.058     +5.629
V7    1.76 fF per sink     trees       -0.321    -5.352      39         +5.056     +5.405
V8    2.5 fF per sink      trees       -1.143    -153.4      377        +5.052     +4.959
V9    3.9 fF per sink      as written  -14.134   -12,641.4   3,519      +5.043     +3.814
V10   3.9 fF per sink      trees       -3.297    -1,521.5    1,074      +5.043     +4.145
P1    trial placement      repaired    -0.443    -5.75       --         --         --
P2    trial placement      repaired    -0.033    -0.09       4          +1.383     +2.120
====  ===================  ==========  ========  ==========  =========  =========  =========

In every tree view the ``ring_clk``, reset recovery and crossing groups
meet by more than 9.6 ns, hold meets with ideal clocks, and the macros'
minimum period and pulse width are met. Table 2 follows single endpoints
through synthesis's ideal-clock report (synth.) and the views, so that the
counters and the update can be told apart.

============================================  ========  ========  ========  ========  ========  ========  ========
Endpoint                                      synth.    V10       V7        V5        V4        V2        P2
============================================  ========  ========  ========  ========  ========  ========  ========
``u_access.events_count[30]``                 -3.299    -3.297    +0.927    +2.453    +3.982    +4.446    +2.663
``u_tile3.u_access.spikes_count[31]``         -3.247    -3.246    +0.487    +1.825    +3.187    +3.583    +1.782
``u_tile0.u_update.i_total[23]``              -3.151    -2.962    -0.173    +0.733    +1.333    +1.603    +0.271
``u_tile2.u_update.v_total[12]``              --        -2.379    -0.178    +0.320    +0.590    +0.954    +0.144
``u_tile3.u_step.upd_step[1]``                -3.127    -2.451    +0.995    +1.916    +2.602    +2.944    +1.092
``u_tile0.syn_rdata_q[0]`` (SYN read)         --        +5.043    +5.056    +5.061    +5.061    +5.067    +2.372
``u_tile0.u_lane0.rb_data_q[5]`` (RB read)    +5.315    +5.315    +5.328    +5.333    +5.334    +5.339    +4.372
============================================  ========  ========  ========  ========  ========  ========  ========

Once the wire is light enough for the counters, the worst paths are the
neuron update's product sums, ``stage_valid[6]`` to ``v_partial``,
``v_total`` and ``i_total``. In view V4 the worst such path has 31 cells
after its register. The select of the first half (``stage_valid[6]``),
buffered out to every factor byte, arrives there at 2.6 ns, seven full
adders of the product tree take 5.6 ns, and the final carry adder takes
1.9 ns, for an arrival of 11.116 ns against 11.705 ns. That is real logic
depth, and it leaves little room at the slow corner.

3 Trial placements
==================

To find out which wire load is near the truth, the netlist was placed twice
with OpenROAD in a private build folder, on a 3,800 um square die with the
28 macros placed by its macro placer (54% of the core filled), and timed
with the kit's layer RC from placement estimates and ideal clocks. Neither
placement was kept. P1 was placed for wire length, then repaired
(``repair_design``, then one pass of ``repair_timing``). On a tenth of its
nets of up to 16 sinks, before repair, the median wire on nets of one to
four sinks was 1.0 to 1.3 fF per sink, and the mean of all, with the long
nets, 5.8 fF per sink. Before the timing repair P1 read -4.02 ns,
and after it -0.443 ns (TNS -5.75 ns), all on the neuron update's state
write data (``u_tile0.u_update.ns_wdata``) and product sums. P2 was placed
again from P1's macros with timing-driven placement and the same repairs.
It ends at -0.033 ns on four endpoints of the update:

.. code-block:: text

   u_tile1.u_update.v_total[21]$_DFFE_PP_/D (sky130_fd_sc_hd__edfxtp_1)   11.700   11.734   -0.033 (VIOLATED)
   u_tile3.u_update.v_total[24]$_DFFE_PP_/D (sky130_fd_sc_hd__edfxtp_1)   11.680   11.710   -0.030 (VIOLATED)
   u_tile1.u_update.i_total[9]$_DFFE_PP_/D (sky130_fd_sc_hd__edfxtp_1)   11.928   11.940   -0.012 (VIOLATED)
   u_tile1.u_update.i_partial[25]$_DFFE_PP_/D (sky130_fd_sc_hd__edfxtp_1)   11.928   11.938   -0.010 (VIOLATED)

The half-cycle read is the one place where placement cost more than logic.
In P2 some read registers landed about 1 mm from their macro, and the
repair carried the read data through a chain of twelve repeaters. The
worst read path (``u_tile1.u_syn.u_macro_high/dout1[28]`` to
``syn_rdata_q[60]``) arrives at 10.284 ns and keeps +1.383 ns, and 241
read endpoints keep less than 3 ns. Read registers placed at the macro
pins, as the pipeline of the specification (section 3.2) has them, keep
this path safe in a real floorplan.

4 Result
========

The figure that stands for the reference at 80 MHz is synthesis's estimate
of the layout, +0.01 ns, at the slow standard-cell corner with typical
SRAM arcs. It is an estimate with no margin, not a demonstrated pass. The
trial placement P2 agrees with it to within 0.05 ns, and the views of
Table 1 meet with up to about 1.4 fF of wire per sink (V6 misses by
0.009 ns), about the median that P1 measured. The -3.30 ns of the
ideal-clock report rests on a wire load three to four times that median on
an unrepaired netlist, and it stands for no layout.

The reference therefore sits at the edge of 12.5 ns. Where it misses, as in
P2 by 0.033 ns on four endpoints, the paths are the neuron update's product
sums (``u_update``, ``stage_valid[6]`` to ``v_total``, ``i_total`` and
``i_partial``) and the cause is their depth at the slow corner. The SRAM
reads, half a cycle late, meet in every view by at least 5.04 ns and in
the trial placement by 1.38 ns, timed from the falling edge as the macros'
Liberty states. The constraints need no change for them. A half-cycle
exception would only repeat what the Liberty arc already says.

5 Final RTL
===========

The reference was synthesized again from the RTL of commit ``4d5100d``
(63,562 cells, 17,976 registers). Synthesis's layout estimate still meets
12.5 ns with 0.01 ns to spare, and its ideal-clock figure reads -4.05 ns
(TNS -4,699.2 ns) against -3.30 ns before. Its worst path now runs through
the spike merge to the read pointer of merge FIFO 2, where one unsized
``a21oi_1`` drives 28 pins and 0.198 pF and takes 5.23 ns alone, the same
unsized wire load as in section 2. Views V10 and V4 of section 2 read
-3.82 ns (on the event counter) and +0.75 ns. The layout estimate stays
the figure for the reference at 80 MHz, with no margin.

6 Release 1.1
=============

The clock gates on storage words (specification, section 1.2) reach the
reference through its own gate wrapper. Synthesized from the RTL of
commit ``2080119``, it holds 63,848 cells and 7,583,061.3 um2 by the
synthesis report, with 213 clock gates. Synthesis's layout estimate meets
12.5 ns with 0.05 ns to spare, on tile 2's update from ``stage_valid[6]``
to ``i_total[13]``. The ideal-clock figure reads -4.14 ns (TNS
-2,059.4 ns), now on the top's 32-bit event counter from
``u_access.events_count[0]`` to bit 29. Views V10 and V4 of section 2
read -4.138 ns on the same counter and +0.792 ns on tile 2's update. The
layout estimate stays the figure for the reference at 80 MHz.

7 Not checked
=============

* No figure here rests on a layout of record. P1 and P2 are trial
  placements without a clock tree, routing or extraction, and they change
  the netlist by repair. With a clock tree the half-cycle reads would also
  lose the skew between the two edges.
* The SRAM arcs are typical only (1.8 V, 25 C), beside slow standard cells,
  so every SRAM figure is an estimate. The older
  ``sram_1rw1r_32_256_8`` macro of the same kit is 10% slower at SS than at
  TT, which would cost the read paths about 0.05 ns.
* The macros' 0.04 ns slew limit on address and mask pins, which no cell
  of the kit meets, was not checked. Neither were slew, capacitance and
  fanout in general.
* Hold was looked at with ideal clocks only, and only at the slow corner.
  Shift mode and the fast corner were not timed.
* The trees of the tree views are a stand-in for layout repair, with no
  wire length. Their buffers are not in the netlist.
