.. ===========================================================================
.. handoff_views.rst : hand-off views of both levels and their checks
.. ===========================================================================

======================================================
Hand-off views of the tile and the cluster (T16, C22)
======================================================

1 Run
=====

``make handoff`` writes every hand-off view of the tile and the cluster
from the routed databases of the layout flow, checks each one, and lists
them with their checksums in ``build/handoff/MANIFEST.tsv``. Its steps
are stamped on the content of their inputs like the layout stages, so a
call on unchanged databases keeps every view.

The views and figures below come from the layouts of runs T16 (tile) and
C22 (cluster). T16 is the tile with clock gates on its storage words, tie
cells shared by groups of pins, synthesis buffers removed at the
floorplan stage and a hold repair on the routed database as the last
finishing step. C22 is the cluster on that tile with a buffer beside each
scan input pin (section 5.3). ``make handoff PNR_CORES=4
HANDOFF_RUN=T16-C22`` was run in the working tree of commit ``35d718a``,
which held uncommitted changes to documents only, so the manifest names
the commit ``35d718a-dirty``. It kept synthesis and layout up to routing,
ran the final stage of both levels again, kept the synthesized netlists
and the six SPEF files, whose steps are stamped on their inputs, and wrote
the other views again. The call took 4 minutes 47 s. The manifest lists
34 views, and every check passed.

The first views came from runs T14 and C21 (the RTL of commit
``4d5100d``). A clean checkout of commit ``b9c8b29`` rebuilt all 34 in 14
minutes, equal to the first build byte for byte but for the date stamps
of the GDS and SPEF files, and the whole sign-off runs of ``make
signoff`` at commit ``fb7d382`` read the same two DEFs. After the models
moved to the RC corners of sign-off (section 5.1), a clean checkout of
commit ``ca00ca5`` with that change, since committed as ``90784de``,
built them again in 7 minutes. The scan-input finding of section 5.3 and
the checks on bad input of section 8 come from those builds. Table 1
names the layouts of both by the checksum of their DEF.

====================  =====  ==================================================================
Level                 Run    ``6_final.def`` (sha256)
====================  =====  ==================================================================
snn_tile              T14    ``ba9a156a1ce59b9240cc8f62da04024dd702f6172cb214bb704670f1879a1e26``
snn_cluster           C21    ``8dadaa994e3cc8a324b00427ad2ff5d99a827ec59bb8c316652c77e7e7e6e14f``
snn_tile              T16    ``83ccefc3cc899666c26fb1f80d3a68e1033a636ef4e3f540821d8d124c02f589``
snn_cluster           C22    ``73c33c489102fa3066bac3aaee25f6d4562c06578473c1f4b85ccc70b4fbdcd2``
====================  =====  ==================================================================

2 GDS
=====

The layout flow already merges the tile's GDS into the cluster's, since
the cluster's configuration names it as an additional GDS. The hand-off
copies both files after a check that compares the cluster's cell
``snn_tile`` and all cells below it with the tile's own GDS, shape by
shape as merged regions, label by label and instance by instance, and
finds the four placements of the DEF in the GDS. On T16 and C22 it reads:

.. code-block:: text

   CHECK pass  snn_tile and the 452 cells below it equal build/pnr/snn_tile/.../6_final.gds
   CHECK pass  4 placements of snn_tile in the GDS, 4 in the DEF, at the same places and orientations

Labels are compared as sets. In the first build the flow's GDS of either
level wrote the pin labels of many standard cells twice (127 cells in the
cluster's, 74 in the tile's), at the same place. Some shapes of C21 lay
outside the cluster's outline: the top row's Metal1 rail and some cell
layers reach 0.22 um above the top edge, and NWell and pSD reach up to
0.24 um beyond the left, right and notch edges. No metal lay in the
notch. Neither was measured again on C22.

3 LEF
=====

The tile's abstract is the flow's ``snn_tile.lef``, with which the
cluster was built. The cluster's abstract is written by the same writer
from its routed database. The writer blocks every layer in use over the
bounding box, the notch included, and adds blockages on the kit's
masterslice layers there. ``scripts/handoff_lef.tcl`` keeps its pins and
writes the obstructions again over the outline alone: two rectangles
(0, 0)-(3,570.24, 1,201.62) and (0, 1,201.62)-(1,785.12, 2,373.84) on
OVERLAP and on each routing layer that the writer blocked (Metal1 to
TopMetal2). SIZE stays the bounding box, 3,570.24 by 2,373.84 um.

``scripts/handoff_lef_check.tcl`` reads the DEF with the LEFs it was made
with, reads the abstract back with ``read_lef`` into the same database,
and compares them. It also reads the three Liberty models of the level
and holds their pins to the abstract's. The cluster's check on C22 reads:

.. code-block:: text

   CHECK info  snn_cluster outline: 6 vertices, 6382625.16 um2
   CHECK pass  SIZE 3570.24 BY 2373.84 is the die's bounding box
   CHECK pass  origin of abstract and die at 0 0
   CHECK pass  OVERLAP covers exactly the outline (2 rectangles)
   CHECK pass  no obstruction outside the outline (notch free)
   CHECK pass  154 pins in the abstract, 154 in the DEF
   CHECK pass  every pin has the DEF's direction, use, layer and shapes, on an edge of the outline
   CHECK pass  snn_cluster_slow.lib: 152 signal pins with the abstract's names and directions

Table 2 gives where the signal pins stand. Each pin has one shape, and
the pins of an edge take its two layers in turn. The counts match the
ports: the 74 event ports with ``clk`` and ``rst_n`` on the notch's
vertical edge, the 26 spike ports on its horizontal edge, and the ring,
reset, ring clock, scan and test ports on the bottom edge. The supply
pins are the TopMetal2 straps, compared by layer.

======================  ======  ==========  ==========
Edge                    Pins    On layer    On layer
======================  ======  ==========  ==========
notch, vertical         76      Metal3: 38  Metal5: 38
notch, horizontal       26      Metal2: 13  Metal4: 13
bottom                  50      Metal2: 25  Metal4: 25
======================  ======  ==========  ==========

The tile's abstract passes the same check, with 90 pins (28 pin shapes on
Metal3 on the right edge and 60 on Metal4 on the top edge). No placement
of a block in the notch was tried with any placer, and no other tool has
read the abstract.

4 Parasitics
============

``scripts/handoff_spef.tcl`` does what the sign-off command's own
extraction does, as its scripts in ``build/so/*/parasitics`` show: the
routed DEF is read with the same LEFs in OpenROAD, extracted once with
the kit's rules (``rcx_patterns.rules`` of the platform, the same file as
the kit's ``IHP_rcx_patterns.rules``), and written as the typical SPEF.
The maximum and minimum RC files are the same file with the capacitance
unit scaled to 1.12 and 0.88 pF, as sign-off's own corner files are.
Resistance is not scaled, and the cut resistances are the technology
LEF's, which sign-off sets to the same values. On T14 and C21, and on
T13 and C20 before them, all six files were identical apart from the date
line to those of sign-off's own runs on the same DEFs. That comparison
was not repeated on T16 and C22.

The flow's own ``6_final.spef`` is another extraction (about 30% larger
for the tile) and is not handed over. The Liberty models of section 5 and
the flat timing at the RC corners (cluster sign-off record, section 10)
read these six files.

5 Liberty and the model against flat timing
===========================================

5.1 Models
----------

``scripts/handoff_liberty.tcl`` writes the models of both levels, one
corner a session, from the level's routed database and the flow's final
constraints without their ``set_driving_cell`` lines. Each session reads
the hand-off SPEF of its corner's RC (section 4), as sign-off extracts
them: maximum RC at slow, typical at typical and minimum RC at fast. It
stops if any driver whose net reaches a load is left without parasitics.
The cluster's models read the tile's hand-off models of the same corner,
so that both levels rest on one extraction.

The tile's hand-off models are therefore not the flow's
(``make tile-abstract``), which are written on the flow's nominal
extraction and with which the cluster was built and signed off. The
constraint step of section 7 still times the cluster with those, as
sign-off does. On T16 the capacitance of the tile's pin ``tev_data[0]``
reads 0.0069, 0.0065 and 0.0062 pF at slow, typical and fast in the
hand-off models, against 0.0067, 0.0068 and 0.0070 pF in the flow's.

5.2 Comparison with flat timing
-------------------------------

Each model was timed alone in a wrapper with the same ports, and the
routed netlists were timed flat as the flow's flat timing links them
(spacers left out, antenna diodes kept), both in the layout tool. The flat
session reads the same hand-off SPEF as the model of that corner, each
tile's by instance, and stops on a driver without parasitics. Both
sessions take the level's standalone functional constraints of section 7,
so that every port delay is the same number in both, and both drive every
input with ``sg13g2_buf_4`` as those constraints do. A positive
difference means that the model reads more slack than flat timing.

Table 3 gives the cluster's worst slack of each port group on C22 and the
range of model minus flat over its ports, in ns, from
``build/handoff/reports/snn_cluster_model_CORNER.txt``.

==================  =======  =======  ================  ======  ======  ================
Group               Setup    Setup    Model minus       Hold    Hold    Model minus
                    flat     model    flat              flat    model   flat
==================  =======  =======  ================  ======  ======  ================
slow, max. RC
ev_data, ev_valid   +2.241   +2.249   +0.006 .. +0.008  +0.325  +0.316  -0.009 .. -0.008
ev_ready            +3.945   +3.934   -0.011            +0.734  +0.741  +0.007
sp_data, sp_valid   +3.322   +3.312   -0.010            +0.678  +0.685  +0.005 .. +0.008
sp_ready            +2.002   +2.009   +0.007            +0.432  +0.424  -0.008
ring_in_*           +20.574  +20.574  +0.000 .. +0.001  +0.306  +0.305  -0.001 .. -0.000
ring_out_*          +18.924  +18.923  -0.002 .. -0.001  +1.821  +1.823  +0.001 .. +0.002
scan_in             +1.598   +1.607   +0.000 .. +0.010  +0.527  +0.518  -0.011 .. -0.000
scan_out            +2.067   +2.051   -0.016 .. -0.000  +1.171  +1.179  -0.000 .. +0.008
rst_n               +6.343   +4.551   -1.792            --      --      --
ring_rst_n          +6.645   +7.494   +0.848            --      --      --
fast, min. RC
ev_data, ev_valid   +3.820   +3.826   +0.006            +0.097  +0.090  -0.007
ev_ready            +4.502   +4.494   -0.008            +0.253  +0.259  +0.006
sp_data, sp_valid   +4.031   +4.024   -0.008 .. -0.007  +0.237  +0.242  +0.005 .. +0.006
sp_ready            +3.485   +3.491   +0.006            +0.125  +0.119  -0.007
ring_in_*           +21.316  +21.316  +0.000            +0.084  +0.084  -0.001
ring_out_*          +20.756  +20.755  -0.002 .. -0.001  +0.614  +0.615  -0.000 .. +0.001
scan_in             +3.576   +3.583   +0.000 .. +0.009  +0.134  +0.127  -0.010 .. +0.000
scan_out            +3.781   +3.773   -0.009 .. +0.002  +0.396  +0.402  -0.002 .. +0.006
rst_n               +7.692   +7.035   -0.657            --      --      --
ring_rst_n          +7.720   +8.099   +0.379            --      --      --
==================  =======  =======  ================  ======  ======  ================

Outside the two reset inputs, model and flat timing agree within
0.016 ns for setup and 0.011 ns for hold at slow, and within 0.009 and
0.010 ns at fast. Where the model reads more slack, it does so by at most
0.010 ns at a data port (setup on ``scan_in[9]`` at slow). The reset
inputs differ by far more, for the reason given in section 5.5.

5.3 Scan inputs (cause on C21, fix in C22)
------------------------------------------

On T14 and C21 the cluster's model read the hold of the scan inputs up to
0.115 ns better than flat timing, at ``scan_in[4]`` at slow (+0.047 ns at
fast). These lines of that build's hold reports (capacitance, slew, delay
and time, in pF and ns) give the flat path first and the model's second:

.. code-block:: text

                          2.0460    2.0460 v input external delay
      0.4293    0.5506    0.2363    2.2823 v scan_in[4] (in)
                0.7654    0.2650    2.5473 v rebuffer4505/A (sg13g2_buf_8)
                0.0701    0.0003    3.6291 v u_tile1/u_queue.store[83]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
                0.0737    0.0015    2.2804 ^ u_tile1/u_queue.store[83]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                         -0.2308    2.0996   library hold time
                                    1.5295   slack (MET)

                          2.0460    2.0460 v input external delay
      0.4293    0.5525    0.3962    2.4422 v scan_in[4] (in)
      0.0283    0.0698    0.0377    0.0377 ^ clk (in)
                          0.7100    0.7977   library hold time
                                    1.6445   slack (MET)

The driving cell ``sg13g2_buf_4`` took 0.236 ns flat and 0.396 ns on the
model, at the same total capacitance of 0.429 pF. Flat timing reduces the
port net's RC tree, so the driver sees an effective capacitance that the
wire resistance shields. The model gives the net as one pin capacitance,
and the driver sees all of it. Part of the 0.160 ns so gained was taken
back inside the model (its hold constraint stood 0.042 ns above the flat
path from the port to the register) and by the clock port's driver, which
read 3 ps more on the model. What remained was the +0.115 ns. Both
sessions were run again by hand on the same files with ideal drivers (the
``set_driving_cell`` lines removed from a copy of the constraints), and
model and flat then agreed within 0.008 ns for setup and 0.007 ns for
hold at every port but the resets. The cause was therefore the driving
cell on a resistive port net, not the models' arcs, the clock latency or
the scripts.

The nets were resistive because the scan inputs enter on the bottom edge,
below the tiles, and their first cells stood 1.81 to 1.85 mm away where
rows are free. The difference grew with the net's capacitance, from
0.100 to 0.115 ns at the four ports of 0.36 to 0.45 pF down to 4 ps or
less under 0.1 pF.

Run C22 places a buffer (``sg13g2_buf_2``) 4 um inside each of the 14
scan input pins after detailed placement and keeps it from later repair
(``flow/snn_cluster/scan_buffers.tcl``, commit ``2236754``). The port
net is now the stub to that buffer, and the long wire lies behind it,
inside the model's arcs. Table 4 compares the scan inputs of the two
builds, in ns, with the standalone functional constraints. The tile
changed between them as well, so not every change in the table is the
buffers'.

=========================================  ================  ================
Figure                                     T14, C21          T16, C22
=========================================  ================  ================
pin capacitance of scan_in[4], slow (pF)   0.430             0.0040
hold, model minus flat, slow               -0.002 .. +0.115  -0.011 .. -0.000
hold, model minus flat, fast               -0.001 .. +0.047  -0.010 .. +0.000
setup, model minus flat, slow              -0.135 .. +0.001  +0.000 .. +0.010
setup, model minus flat, fast              -0.063 .. +0.000  +0.000 .. +0.009
worst hold flat, slow and fast             +0.472, +0.155    +0.527, +0.134
worst setup flat, slow                     +2.338            +1.598
largest margin at a scan input, slow       0.115 (hold)      0.010 (setup)
=========================================  ================  ================

The model's hold at the scan inputs now reads at or below flat timing, so
hold needs no margin there. The buffer now drives the 1.8 mm wire, which
costs setup. These lines of the flat timing at the RC corners of C22
(cluster sign-off record, section 10) show the worst path across a tile
boundary at slow:

.. code-block:: text

      Cap    Slew   Delay    Time   Description
     0.00    0.03    0.00    5.89 ^ scan_in[3] (in)
     0.47    1.49    1.00    6.89 ^ scan_in_buffer4764/X (sg13g2_buf_2)
     0.01    0.13    0.75    7.63 ^ input2807/X (sg13g2_buf_1)
                             1.68   slack (MET)

5.4 Margin for the integrator
-----------------------------

Where a model reads more slack than flat timing, the integrator must add
the difference to the requirement at that pin, or take it off the model's
slack. The model step writes every port check where the model reads 0.5
ps or more above flat timing to
``build/handoff/reports/LEVEL_margin_CORNER.tsv``, with the difference to
0.1 ps. Tables 5 and 6 give the largest of each group on T16 and C22,
rounded up to the picosecond, with ``sg13g2_buf_4`` driving every input
as the standalone constraints do. Three group maxima stand in the files
on a whole picosecond (``ev_data[36]`` at 0.0080 and ``ring_out_data[3]``
at 0.0020 ns in the cluster's at slow, ``tsp_data[9]`` at 0.0020 ns in
the tile's at fast), while the unrounded slacks of the two sessions place
them up to 0.04 ps above, so the tables give the next picosecond. A pin
not listed reads no more slack on the model, or less than 0.5 ps more.
The setup check of a reset input is the delay bound of section 5.5.

Table 5 gives the cluster's margins, in ns.

======================================  ======  ======  ======
Pins                                    Check   Slow    Fast
======================================  ======  ======  ======
ring_rst_n                              setup   0.849   0.380
scan_in[*]                              setup   0.010   0.009
ev_data[*], ev_valid                    setup   0.009   0.007
sp_ready                                setup   0.007   0.006
ring_in_data[*]                         setup   0.001   --
scan_out[*]                             setup   --      0.002
scan_out[*]                             hold    0.009   0.006
sp_data[*], sp_valid                    hold    0.009   0.006
ev_ready                                hold    0.007   0.006
ring_out_data[*], ring_out_valid        hold    0.003   0.002
======================================  ======  ======  ======

Table 6 gives the tile's margins, in ns.

======================================  ======  ======  ======
Pins                                    Check   Slow    Fast
======================================  ======  ======  ======
ring_rst_n                              setup   0.076   0.043
tev_data[*], tev_valid, tsp_credit      setup   0.004   0.003
scan_in[*]                              setup   0.003   0.002
ring_in_data[*]                         setup   0.001   --
scan_in[*]                              hold    0.006   0.004
scan_out[*], tev_credit, tsp_data[*],   hold    0.004   0.003
tsp_valid
ring_in_data[*], ring_in_valid          hold    0.003   0.002
ring_out_data[*]                        hold    0.001   --
======================================  ======  ======  ======

Apart from the resets, the pattern is that of a clock that arrives a few
picoseconds later on the model than flat. Inputs gain setup and lose
hold, and outputs gain hold and lose setup, by up to 0.016 ns at the
cluster's ports timed on ``clk`` at slow and by 2 ps or less at its ring
ports. On T14 and C21 this came from the driving cell of the clock ports,
and without driving cells the same ports agreed within 3 ps. That
comparison was not repeated on T16 and C22.

5.5 Resets
----------

The reset inputs carry a delay bound, not a cycle check. The project's
constraints give ``set_max_delay 8.5 -ignore_clock_latency`` from
``rst_n`` and ``ring_rst_n`` and no hold check, because each partition
releases its reset through its own synchronizers. Flat timing checks
this bound as written. It adds the path from the port to each register's
reset pin and that register's recovery time, and holds the sum to 8.5 ns
with the clock left out at both ends. On C22 the bound is met by
+6.343 ns (``rst_n``) and +6.645 ns (``ring_rst_n``) at slow and by
+7.692 and +7.720 ns at fast (Table 3).

A Liberty model cannot hold such a bound. Its writer turns the recovery
checks that a reset reaches into a setup arc of the reset pin against
``clk`` or ``ring_clk`` at the model's clock pin, and the arc holds the
clock tree from that pin to the registers, latency included. The
exception removes only the latency outside the model, the driver of the
wrapper's clock port, and not that inside the arc. The model's reset
figure is therefore a recovery check against the clock, while flat
timing's is the data-path bound. The two are not the same check, and
their difference is no error in either. Which way it goes depends on how
the latency inside the arc compares with the rest of what the arc holds.
On C22 the model reads ``ring_rst_n`` 0.848 ns above flat at slow and
0.379 ns above at fast, while ``ring_clk`` reaches its registers 1.85 to
2.12 ns after its port at slow in flat timing. It reads ``rst_n`` 1.792
and 0.657 ns below flat. On C21 both read below flat (``ring_rst_n`` by
0.277 ns at slow). The paths behind each difference were not traced, and
the sign must be read again after every layout.

An integrator who checks the reset bound on the model must take 0.849 ns
at slow and 0.380 ns at fast off the model's ``ring_rst_n`` figure
(Table 5), which gives back the flat figure. The model's ``rst_n`` figure
lies below flat timing's and needs nothing. Both resets meet the bound
in flat timing with at least 6.3 ns to spare.

The tile's model, timed the same way, agrees with the tile's netlist
within 0.007 ns at every port except its resets. There the model reads
``rst_n`` 2.168 ns below flat at slow (0.815 ns at fast) and
``ring_rst_n`` 0.076 ns above (0.043 ns at fast), for the same reason.

The flow's flat timing (``make cluster-flat-timing``) reads the project's
constraints instead. Their helper picks the reference register among all
registers of the flat design, the tiles' included, and the layout tool
refers outputs to it differently from OpenROAD. On the nominal
extraction of T14 and C21 its port slack differed from the flat column
of this comparison by -0.292 to +0.107 ns for setup and -0.097 to
+0.016 ns for hold at the slow corner, and by -0.081 to 0 ns at the fast
corner. That comparison was not repeated. Its summary is given in the
cluster sign-off record, section 10.

6 Netlists
==========

The synthesized netlists are copied. The routed ones are written from
each level's database, once with every instance and once without the
physical-only cells (LEF classes spacer, well tap, end cap and antenna
cell). Each routed netlist is read back by OpenROAD with the level's
LEFs, linked, and must give the instance count that the writer counted
and no undriven net. Table 7 gives the counts on T16 and C22. The one
without physical cells equals the flow's ``6_final.v`` but for the stamp
line at its top.

=============  ==========  ==========  ========  ======  ==========
Level          All cells   Fill        Diodes    Logic   Read back
=============  ==========  ==========  ========  ======  ==========
snn_tile       101,870     77,643      2         24,225  both
snn_cluster    175,266     162,116     201       12,949  both
=============  ==========  ==========  ========  ======  ==========

The SPEF holds the antenna diodes' pins, so it is read with the netlist
that keeps them. With the other netlist the timer drops every net whose
RC tree passes a diode pin.

7 Constraints
=============

``scripts/handoff_sdc.tcl`` reads each level's routed database with the
SPEF of the corner, sources the project's constraints of the mode with
the helper on its path, times the design as sign-off does, and writes the
constraints back with ``write_sdc``. Each port delay that the helper tied
to a reference register is then resolved to a number: its value plus that
register's clock arrival on the same side (late for ``-max``, early for
``-min``, for inputs and outputs alike), which is how OpenROAD applies a
reference pin. Every timing exception keeps its written reason from the
project's file, and a step stops if one has none. The numbers hold for
one corner only, so there is one file for each level, mode and corner,
twelve in all. In the cluster's functional files of C22 ``ev_data`` has a
maximum input delay of 5.968 ns at the slow corner, 4.986 ns at typical
and 4.437 ns at fast: 3.4 ns plus the late clock arrival at the
reference register.

A second session times the same database with the written file alone and
stops when any slack differs from the first session's by more than
0.001 ns. On T16 and C22 all twelve agree within 4e-6 ns at each clock
and each of the 156 (cluster) and 92 (tile) ports. On T14 and C21 the
first session's worst slack equaled the sign-off slack runs' figures at
every mode and corner. No sign-off slack run of T16 and C22 was compared.
Table 8 gives the worst slack of each clock on T16 and C22, which both
sessions read alike.

=========  =====  ======  ========  ========  ========  ========
Level      Mode   Corner  clk       clk       ring_clk  ring_clk
                          setup     hold      setup     hold
=========  =====  ======  ========  ========  ========  ========
cluster    func   slow    +1.542    +0.326    +6.340    +0.306
cluster    func   fast    +3.485    +0.097    +7.694    +0.084
cluster    shift  slow    +7.671    +0.326    +7.495    +0.306
cluster    shift  fast    +8.174    +0.097    +8.101    +0.084
tile       func   slow    +0.667    +0.294    +6.855    +0.435
tile       func   fast    +4.324    +0.135    +7.847    +0.132
tile       shift  slow    +7.122    +0.294    +7.465    +0.435
tile       shift  fast    +8.008    +0.135    +8.096    +0.132
=========  =====  ======  ========  ========  ========  ========

The cluster's worst setup at slow in functional mode is a scan input
(+1.542 ns), against +1.983 ns on C21, where it was the event counter's
incrementer. The per-port tables of every level, mode and corner stand in
``build/handoff/reports``.

8 Checks on bad input
=====================

Each check was seen to fail once, on the builds of T14 and C21.
``make handoff-broken`` gives the cluster's LEF check the writer's own
abstract, which fails on OVERLAP and on obstructions in the notch, and
gives the constraint check a copy of the slow functional file with one
input delay moved by 0.1 ns, which stops with ``slack differs by up to
0.100001 ns, more than 0.001``. It also gives the model step a copy of
the cluster's maximum RC SPEF without its first net, that of the clock
port, which stops with ``handoff_liberty: 1 drivers without
parasitics``. The flat session of section 5.2 uses the same check. By
hand, the GDS check failed on a tile GDS with one Metal1 shape removed
(``difference: shapes on 8/0 in snn_tile``), and the netlist check on a
routed netlist with one clock buffer removed (``links 12979 instances,
12980 written``). ``make handoff-broken`` was not run on T16 and C22.

9 Open
======

- The views of T16 and C22 were built in a working tree with uncommitted
  documents, not on a clean checkout, and no whole sign-off run of these
  layouts is compared here.
- The cluster's model reads ``ring_rst_n`` 0.848 ns above flat timing at
  slow (section 5.5). For the reset bound the integrator must apply the
  margin of Table 5 or read the flat figures.
- The margins of Tables 5 and 6 hold for ``sg13g2_buf_4`` on every input.
  Another driving cell needs the comparison to run again.
- The tile's hand-off models differ from the flow's views, with which the
  cluster was built and signed off (section 5.1). Sign-off was not run on
  the cluster with the hand-off tile models.
- The comparison without driving cells (section 5.3) was run by hand on
  T14 and C21 only and is not part of ``make handoff``.
- The model comparison covers functional mode only. Shift mode was not
  compared with flat timing.
- The standalone constraints were read only by OpenROAD and the layout
  tool. No other timer has read them, nor the LEF or the models.
- Shapes up to 0.24 um outside C21's outline (section 2) are not in its
  abstract, and C22 was not measured.

10 Release 2.0
==============

``make handoff`` on a clean checkout of commit ``97a1639``, after its
``make signoff``, built the 34 views of release 2.0 from runs T19 and C23
in 7.2 minutes, and the manifest names the commit as ``97a1639``. Every
check of sections 2 to 7 passed:

.. code-block:: text

   CHECK pass  snn_tile and the 451 cells below it equal .../snn_tile/base/6_final.gds
   CHECK pass  4 placements of snn_tile in the GDS, 4 in the DEF, at the same places and orientations
   CHECK pass  90 pins in the abstract, 90 in the DEF
   CHECK pass  154 pins in the abstract, 154 in the DEF
   CHECK pass  OVERLAP covers exactly the outline (2 rectangles)
   [INFO FLW-0386] handoff_netlist_check: snn_tile_routed.v links with 24840 instances
   [INFO FLW-0386] handoff_netlist_check: snn_cluster_routed.v links with 13212 instances
   snn_cluster func slow: [INFO FLW-0317] handoff_sdc: 156 slacks agree within 0.000001 ns

The routed netlists with and without physical cells hold the 380 spare
cells and ties of the tile and the 247 of the top, the synthesized
netlists none, the tile's SPEF the 80 tie nets, and the LEF abstracts and
Liberty models no trace of them (counted by name in the built views). The
models' margins against flat timing are in the integration notes, Table
9: at most 0.004 ns at any cluster port but ``ring_rst_n`` (0.732 ns at
slow, 0.326 ns at fast), and at the tile 0.171 and 0.059 ns at
``ring_rst_n`` and 0.010 ns at most elsewhere.
