.. ===========================================================================
.. handoff_views.rst : hand-off views of both levels, first build
.. ===========================================================================

==============================================
Hand-off views of the tile and the cluster
==============================================

1 Run
=====

``make handoff`` writes every hand-off view of the tile and the cluster
from the routed databases of the layout flow, checks each one, and lists
them with their checksums in ``build/handoff/MANIFEST.tsv``. Its steps
are stamped on the content of their inputs like the layout stages, so a
second call with unchanged databases keeps every view and took 24 s. The
first build took 12 minutes, most of it in the 24 timing sessions of the
constraints.

The figures below come from ``make handoff`` on the databases of runs T14
(tile) and C21 (cluster), the layouts of the changed RTL (commit
``4d5100d``). It was first run with ``HANDOFF_DIR`` set to a scratch folder
and the layout targets held back (``-o tile-abstract -o cluster-final``),
and then on a clean checkout, where it built both levels from the sources
first. Table 1 names the two layouts by the checksum of their DEF. The
whole sign-off runs of ``make signoff`` at commit ``fb7d382``, on a clean
checkout, built and read the same two DEFs, and so did the sign-off slack
runs in ``build/so/t_slack`` and ``build/so/c_slack``.

On the clean checkout of commit ``b9c8b29`` (``make handoff PNR_CORES=4
HANDOFF_RUN=T14-C21``), synthesis, layout and views took 14 minutes and
wrote 34 views. Of them, 26 equal the first build's byte for byte. The two
GDS files and the six SPEF files differ only in their date stamps: with
the BGNLIB and BGNSTR dates cleared and the SPEF date line left out, they
are equal too.

====================  ==================================================================
Level                 ``6_final.def`` (sha256)
====================  ==================================================================
snn_tile              ``ba9a156a1ce59b9240cc8f62da04024dd702f6172cb214bb704670f1879a1e26``
snn_cluster           ``8dadaa994e3cc8a324b00427ad2ff5d99a827ec59bb8c316652c77e7e7e6e14f``
====================  ==================================================================

2 GDS
=====

The layout flow already merges the tile's GDS into the cluster's, since
the cluster's configuration names it as an additional GDS. The hand-off
copies both files after a check that compares the cluster's cell
``snn_tile`` and all 450 cells below it with the tile's own GDS, shape by
shape as merged regions, label by label and instance by instance, and
finds the four placements of the DEF in the GDS:

.. code-block:: text

   CHECK pass  snn_tile and the 450 cells below it equal build/pnr/snn_tile/.../6_final.gds
   CHECK pass  4 placements of snn_tile in the GDS, 4 in the DEF, at the same places and orientations

Labels are compared as sets. The flow's GDS of either level writes the
pin labels of many standard cells twice (127 cells in the cluster's, 74
in the tile's), at the same place. Some shapes lie outside the cluster's
outline: the top row's Metal1 rail and some cell layers reach 0.22 um
above the top edge, and NWell and pSD reach up to 0.24 um beyond the
left, right and notch edges. No metal lies in the notch.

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
and holds their pins to the abstract's. The cluster's check reads:

.. code-block:: text

   CHECK info  snn_cluster outline: 6 vertices, 6382625.16 um2
   CHECK pass  SIZE 3570.24 BY 2373.84 is the die's bounding box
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
LEF's, which sign-off sets to the same values. Apart from the date line,
all six files are identical to the sign-off slack runs' files of the same
DEFs, and on the databases of T13 and C20 they were identical to those of
the whole sign-off runs ``tile_final`` and ``cl_final``.

The flow's own ``6_final.spef`` is another extraction (about 30% larger
for the tile) and is not handed over.

5 Liberty and the model against flat timing
===========================================

The tile's three models are the flow's (``make tile-abstract``), which
the cluster was built and signed off with. The cluster's are written the
same way by ``scripts/handoff_liberty.tcl``: one corner a session, on the
flow's extraction, from the flow's final constraints without their
``set_driving_cell`` lines. Run on the tile, the same script gives the
flow's three tile models byte for byte (header line aside). Both levels'
models therefore rest on the flow's nominal extraction at every corner,
not on the minimum and maximum RC of section 4.

Each model was timed alone in a wrapper with the same ports, and the
routed netlists were timed flat as the flow's flat timing links them
(spacers left out, antenna diodes kept, the flow's extraction with each
tile's read by instance), both in the layout tool. Both sessions take the
level's standalone functional constraints of section 7, so that every
port delay is the same number in both. Table 3 gives the cluster's worst
slack of each port group and the range of model minus flat over its
ports, in ns.

==================  =======  =======  ================  ======  ======  ================
Group               Setup    Setup    Model minus       Hold    Hold    Model minus
                    flat     model    flat              flat    model   flat
==================  =======  =======  ================  ======  ======  ================
slow corner
ev_data, ev_valid   +2.418   +2.419   +0.001 .. +0.002  +0.384  +0.382  -0.002 .. -0.001
ev_ready            +4.304   +4.301   -0.003            +0.432  +0.433  +0.000
sp_data, sp_valid   +3.201   +3.198   -0.003 .. -0.002  +0.652  +0.654  -0.000 .. +0.002
sp_ready            +2.500   +2.497   -0.002            +0.414  +0.416  +0.002
ring_in_*           +20.563  +20.564  +0.001            +0.506  +0.504  -0.002 .. -0.001
ring_out_*          +19.314  +19.312  -0.003 .. -0.002  +1.646  +1.648  +0.001 .. +0.002
scan_in             +2.384   +2.381   -0.087 .. -0.002  +0.515  +0.531  +0.002 .. +0.081
scan_out            +2.734   +2.729   -0.005 .. -0.002  +0.997  +0.999  -0.001 .. +0.004
rst_n               +6.661   +3.456   -3.205            --      --      --
ring_rst_n          +6.873   +6.567   -0.306            --      --      --
fast corner
ev_data, ev_valid   +3.870   +3.870   +0.001            +0.107  +0.106  -0.001
ev_ready            +4.605   +4.604   -0.001            +0.166  +0.167  +0.001
sp_data, sp_valid   +3.921   +3.919   -0.002            +0.261  +0.262  +0.001
sp_ready            +3.673   +3.671   -0.002            +0.120  +0.122  +0.002
ring_in_*           +21.290  +21.291  +0.001            +0.154  +0.153  -0.002
ring_out_*          +20.718  +20.716  -0.002            +0.671  +0.672  +0.001
scan_in             +3.858   +3.818   -0.061 .. -0.002  +0.158  +0.171  +0.002 .. +0.048
scan_out            +3.876   +3.875   -0.003 .. -0.001  +0.418  +0.419  +0.000 .. +0.001
rst_n               +7.767   +6.465   -1.302            --      --      --
ring_rst_n          +7.841   +7.768   -0.072            --      --      --
==================  =======  =======  ================  ======  ======  ================

The event, spike and ring ports agree within 3 ps at both corners, so
the fast model carries the fast clock-to-output. Two groups differ more:

- Scan inputs read up to 0.087 ns later in the model, which makes setup
  pessimistic and hold optimistic by about that much (0.081 ns at slow,
  0.048 ns at fast). The model gives each port's net as one pin
  capacitance, so the driving cell of the constraints sees all of it,
  unshielded by the wire. The four ports with the heaviest nets
  (``scan_in[0]``, ``[3]``, ``[4]`` and ``[13]``, 0.32 to 0.40 pF) differ
  by 0.075 to 0.087 ns at the slow corner, those of 0.19 to 0.23 pF by
  0.03 ns, and the rest by less than 0.02 ns. On ``scan_in[0]`` the
  driver's delay reads 0.383 ns on the model and 0.283 ns flat. The least
  hold slack on a scan input is +0.158 ns flat at the fast corner.
- The reset inputs carry a ``set_max_delay -ignore_clock_latency``. A
  model turns them into recovery checks against ``clk`` with the clock
  latency inside, which the exception cannot take out again, so the model
  reads up to 3.2 ns less slack. This is pessimistic only.

The tile's model, timed the same way, agrees with the tile's netlist
within 7 ps at every port except its two reset inputs (3.54 ns and
0.78 ns pessimistic at the slow corner).

The flow's flat timing (``make cluster-flat-timing``) reads the project's
constraints instead. Their helper picks the reference register among all
registers of the flat design, the tiles' included, and the layout tool
refers outputs to it differently from OpenROAD. Its port slack therefore
differs from the flat column of Table 3 by -0.292 to +0.107 ns for setup
and -0.097 to +0.016 ns for hold at the slow corner, and by -0.081 to
0 ns at the fast corner. Its summary for these databases reads:

.. code-block:: text

   corner check           all   boundary
   slow   setup         0.383      2.431
   slow   hold          0.127      0.803
   fast   setup         3.679      3.790
   fast   hold          0.056      0.299

6 Netlists
==========

The synthesized netlists are copied. The routed ones are written from
each level's database, once with every instance and once without the
physical-only cells (LEF classes spacer, well tap, end cap and antenna
cell). Each routed netlist is read back by OpenROAD with the level's
LEFs, linked, and must give the instance count that the writer counted
and no undriven net. Table 4 gives the counts. The one without physical
cells equals the flow's ``6_final.v``.

=============  ==========  ==========  ========  ======  ==========
Level          All cells   Fill        Diodes    Logic   Read back
=============  ==========  ==========  ========  ======  ==========
snn_tile       99,913      73,982      4         25,927  both
snn_cluster    175,533     162,346     207       12,980  both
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
twelve in all. In the cluster's functional files ``ev_data`` has a
maximum input delay of 5.661 ns at the slow corner, 4.809 ns at typical
and 4.326 ns at fast: 3.4 ns plus the late clock arrival at the
reference register.

A second session times the same database with the written file alone and
stops when any slack differs from the first session's by more than
0.001 ns. All twelve agree within 8e-6 ns at each clock and each of the
156 (cluster) and 92 (tile) ports. The first session's worst slack equals
the sign-off slack runs' figures at every mode and corner. Table 5 gives
the worst slack of each clock, which both sessions read alike.

=========  =====  ======  ========  ========  ========  ========
Level      Mode   Corner  clk       clk       ring_clk  ring_clk
                          setup     hold      setup     hold
=========  =====  ======  ========  ========  ========  ========
cluster    func   slow    +1.983    +0.304    +6.009    +0.476
cluster    func   fast    +3.689    +0.095    +7.579    +0.125
cluster    shift  slow    +7.615    +0.304    +7.438    +0.476
cluster    shift  fast    +8.158    +0.095    +8.086    +0.125
tile       func   slow    +0.342    +0.160    +6.997    +0.459
tile       func   fast    +4.425    +0.038    +7.903    +0.141
tile       shift  slow    +7.239    +0.160    +7.462    +0.459
tile       shift  fast    +8.050    +0.038    +8.099    +0.141
=========  =====  ======  ========  ========  ========  ========

The per-port tables of every level, mode and corner stand in
``build/handoff/reports``.

8 Checks on bad input
=====================

Each check was seen to fail once. ``make handoff-broken`` gives the
cluster's LEF check the writer's own abstract, which fails on OVERLAP and
on obstructions in the notch, and gives the constraint check a copy of
the slow functional file with one input delay moved by 0.1 ns, which
stops with ``slack differs by up to 0.100001 ns, more than 0.001``. By
hand, the GDS check failed on a tile GDS with one Metal1 shape removed
(``difference: shapes on 8/0 in snn_tile``), and the netlist check on a
routed netlist with one clock buffer removed (``links 12979 instances,
12980 written``).

9 Open
======

- The views rest on databases that have no run name yet and will be
  rebuilt. Sign-off has run only its slack check on them.
- The Liberty models are written on the flow's nominal extraction at every
  corner, as the tile's always were. A model on the minimum and maximum RC
  of section 4 was not made.
- The model comparison covers functional mode only. Shift mode was not
  compared with flat timing.
- The standalone constraints were read only by OpenROAD and the layout
  tool. No other timer has read them, nor the LEF or the models.
- Shapes up to 0.24 um outside the cluster's outline (section 2) are not
  in its abstract.
