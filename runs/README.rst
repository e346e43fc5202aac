.. ===========================================================================
.. README.rst : layout runs and their results
.. ===========================================================================

=======================
Silvereye-SNN runs
=======================

1 Runs
======

Every layout run that decided something is listed here, failed ones too,
with its own record beside this file. Figures of placed runs come from the
placement report (``make tile-place`` and ``make cluster-place``), which
times the placed design at the slow corner (slow_1p08V_125C) in functional
mode with placement estimates of the wires and ideal clocks, and routes it
globally as a trial whose result is not kept. Figures of routed runs come
from the sign-off slack check on the extracted wires, worst over both
modes and both corners, and from the real global route. Runs judged at
the real global route (stage grt) give the flow's own figures there,
worst over both corners. Run C13 stopped at the supply grid (stage grid).

Table 1 gives the runs in the order they were made. WNS and TNS are setup
figures. Hold is not repaired before the clock tree, so its figure at
placement only shows the ideal-clock state. Overflow is the global route's
total. The DRC column counts the router's violations at the end of
detailed routing. Cell area counts standard cells without fillers.

Runs T1 to T5 used a tile netlist synthesized with the project's synthesis
script from the RTL as it stood before ``N_NEURONS`` was set to 96 (128
neurons, 25,741 cells, 4,020 flops). That netlist was not kept. Every later
run uses the netlists of ``make synth-tile`` and ``make synth-cluster`` at
96 neurons.

=====  ===========  ====================================  ========  ========  ========  ========  =========  ===  =========
Run    Level        Change                                Stage     WNS (ns)  TNS (ns)  Hold      Overflow   DRC  Cells um2
=====  ===========  ====================================  ========  ========  ========  ========  =========  ===  =========
T1     snn_tile     first floorplan, 128 neurons          placed    +0.102    0.000     -0.554    545        --   478,688
T2     snn_tile     core flush with the left edge         placed    -0.066    -0.066    -0.588    5          --   477,644
T3     snn_tile     whole bands fenced                    placed    +0.013    0.000     --        43,357     --   --
T4     snn_tile     each macro's cones fenced             placed    +0.536    0.000     --        6,455      --   --
T5     snn_tile     read registers fenced                 placed    +0.873    0.000     --        520        --   --
T6     snn_tile     96 neurons, core 1,166 um             placed    -0.017    -0.017    -0.640    1,191      --   411,784
T7     snn_tile     bands shared by cells and buses       placed    -0.147    -0.147    --        1,835      --   --
T8     snn_tile     soft blockages at the band mouths     placed    +0.602    0.000     --        1,541      --   --
T9     snn_tile     read-register fences dropped          placed    +0.128    0.000     -0.625    0          --   411,368
T10    snn_tile     clock tree, routing, hold margin 0.1  GDS       +0.417    0.000     -0.002    1          0    425,265
T11    snn_tile     hold margin 0.15                      GDS       +0.416    0.000     +0.016    1          0    425,832
T12    snn_tile     scan chains stitched                  GDS       +0.463    0.000     +0.029    1          0    428,616
T13    snn_tile     Metal2 derated to 0.60 at route       GDS       +0.528    0.000     +0.049    0          0    428,574
C1     snn_cluster  first floorplan, tile of T1           placed    +2.093    0.000     +0.450    2,240      --   241,758
C2     snn_cluster  cluster's own route capacity          placed    --        --        --        276        --   --
C3     snn_cluster  strip at the notch corner kept free   placed    +1.987    0.000     +0.465    49         --   241,749
C4     snn_cluster  96 neurons, tile of T9                placed    +3.037    0.000     +0.454    125        --   244,748
C5     snn_cluster  strip free up to tile 2's channel     placed    +2.921    0.000     +0.446    34         --   244,911
C6     snn_cluster  rows cut in the free strip            placed    +2.906    0.000     --        33         --   --
C7     snn_cluster  Metal3 and Metal5 not derated         placed    +2.904    0.000     +0.464    14         --   --
C8     snn_cluster  regions for the top's logic           placed    +1.912    0.000     +0.490    25,406     --   --
C9     snn_cluster  top of channel 1-2 kept free          placed    +2.999    0.000     +0.451    0          --   245,530
C10    snn_cluster  spike ports 35 um further out         placed    +2.980    0.000     --        0          --   --
C11    snn_cluster  clock tree, 682 diodes, tile of T11   grt       +2.566    0.000     +0.100    38         --   --
C12    snn_cluster  diodes at tile inputs only            grt       +2.745    0.000     +0.102    31         --   --
C13    snn_cluster  top of channel 0-1 free, rows cut     grid      --        --        --        --         --   --
C14    snn_cluster  top of channel 0-1 free, rows kept    grt       +2.916    0.000     +0.100    1          --   --
C15    snn_cluster  channel 0-1 free from below its pins  grt       +1.782    0.000     +0.101    2          102  --
C16    snn_cluster  Metal1 in the free strip              grt       +1.862    0.000     +0.101    12         --   --
C17    snn_cluster  Metal2 derated to 0.15                grt       +1.856    0.000     +0.100    2          --   --
C18    snn_cluster  soft blockage in channel 0-1          grt       +2.034    0.000     +0.100    0          --   --
C19    snn_cluster  tile of T13, top chains stitched      GDS       +2.035    0.000     +0.099    0          102  253,218
C20    snn_cluster  top ring node with two input stages   GDS       +2.121    0.000     +0.100    9          102  254,903
T14    snn_tile     queue of 13, wait of 15, hop header   GDS       +0.342    0.000     +0.038    8          0    441,698
C21    snn_cluster  tile of T14, notch pins cleared       GDS       +1.983    0.000     +0.095    20         0    253,869
T15    snn_tile     ties shared by eight, no synthesis    placed    +0.005    0.000     --        --         --   425,558
                    buffers at the floorplan
T16    snn_tile     clock gates on stored words, repair   GDS       +0.667    0.000     +0.132    7          0    428,966
                    on the routed database
C22    snn_cluster  tile of T16, scan-input pin buffers   GDS       +1.542    0.000     +0.084    4          0    254,548
TE1    snn_tile     counter-clear ECO on T16's routed     GDS       +0.667    0.000     +0.132    6          0    432,350
                    database
CE1    snn_cluster  counter-clear ECO on C22's routed     GDS       +1.542    0.000     +0.084    0          0    255,769
                    database, tile of TE1
T17    snn_tile     sources with the clear, no spares     placed    +0.403    0.000     -0.502    4          --   410,122
T18    snn_tile     spares set in the macro step          placed    --        --        --        4,239      --   --
T19    snn_tile     spares set in the tapcell step        GDS       +0.507    0.000     +0.115    7          0    434,380
C23    snn_cluster  tile of T19, spares                   GDS       +2.521    0.000     +0.097    18         0    256,449
TE2    snn_tile     read-and-clear in metal only on T19,  GDS       +0.507    0.000     +0.115    --         0    434,380
                    8 spares bound
CE2    snn_cluster  read-and-clear in metal only on C23,  GDS       +2.521    0.000     +0.097    --         0    256,449
                    8 spares bound, tile of TE2
T20    snn_tile     clk 7.5 ns, merged sources            placed    -0.583    -7.231    -0.607    --         --   415,684
T21    snn_tile     synthesis at high effort              placed    -0.297    -3.537    -0.572    --         --   412,693
T22    snn_tile     SRAM clock branches 0.45 ns ahead     GDS       +0.484    0.000     +0.128    0          0    429,269
T23    snn_tile     reset trees at the first placement    GDS       --        --        --        0          0    435,407
T24    snn_tile     reset trees after timing-driven       GDS       +0.194    0.000     +0.129    0          0    436,111
                    placement
C24    snn_cluster  tile of T24                           GDS       --        --        --        --         0    --
T25    snn_tile     spare sites moved to their units      GDS       +0.316    0.000     +0.124    2          0    435,035
T26    snn_tile     T25 without the SRAM branches         cts       -0.322    -15.412   +0.291    --         --   --
C25    snn_cluster  tile of T25                           GDS       +0.990    0.000     +0.094    4          0    257,853
T27    snn_tile     clock gates on the tile's low-load     cts       +0.264    0.000     +0.150    --         --   433,807
                    words
T28    snn_tile     accumulate lanes clocked by stage      cts       +0.309    0.000     +0.150    --         --   434,014
T29    snn_tile     neuron update clocked by stage         cts       +0.327    0.000     +0.150    --         --   427,968
C26    snn_cluster  tile of T29, release 3.0's top         cts       +0.601    0.000     +0.101    --         --   255,145
C27    snn_cluster  C26 with the top's clock gates         cts       +0.793    0.000     +0.105    --         --   249,070
T30    snn_tile     leaf slew 0.15 ns in the tile's tree   cts       +0.237    0.000     +0.150    --         --   423,563
C28    snn_cluster  tile of T30, top's gates, leaf slew    cts       +0.846    0.000     +0.103    --         --   250,581
                    0.15 ns in the top's tree
C29    snn_cluster  C28 with the libraries' slew at the    cts       +0.843    0.000     +0.101    --         --   250,721
                    top
T31    snn_tile     T30, power recovery in the repair     GDS       +0.274    0.000     +0.092    2          0    424,385
                    on the routed database
T32    snn_tile     T31 with spare sites ring0 and         GDS       +0.334    0.000     +0.123    --         --   431,287
                    update3 moved to their units
C30    snn_cluster  tile of T31, input hold margin         GDS       +0.894    0.000     +0.101    1          0    255,094
T33    snn_tile     counters named again, scan_en low      GDS       +0.296    0.000     +0.121    7          0    430,628
                    when open
C31    snn_cluster  tile of T33                           GDS       +0.837    0.000     +0.044    2          0    258,726
C32    snn_cluster  C31 with the input hold margin 0.35   GDS       +0.692    0.000     +0.070    --         0    261,930
                    ns, the top's scan input added
C33    snn_cluster  tile of T33, C31's settings, clean    GDS       +0.949    0.000     +0.033    4          0    260,120
                    build with 8 threads
=====  ===========  ====================================  ========  ========  ========  ========  =========  ===  =========

Runs T22, T24, T25 and C25 give sign-off's slack check (T22 its timing
checks alone); runs T23 and C24 were routed but not signed off, and their
flow figures were +0.425 ns and +0.966 ns. Run T26 gives the clock tree
stage's own report at the slow corner with placement estimates. The
layouts of runs T25 and C25 were signed off twice: ``SIGNOFF OPEN`` on the
testbench alone at commit ``0ad9257``, and ``SIGNOFF PASS`` at both levels
with the testbench's phase move at commit ``67d5b66``, with the same
figures (``release_3_0.rst``, section 8.5).

Runs T27 to T30 and C26 to C29 give the flow's own figures at the clock
tree stage, worst over both corners, with placement estimates of the
wires and propagated clocks; each adds one change of release 3.1 to the
run above it and was judged by the power breakdown on its clock-tree
database (``release_3_1.rst``, section 3). Runs T31, C30, T33 and C31 give
sign-off's slack check. T33 and C31 are release 3.1's layouts. C32's
figures come from the release run of ``e9a21cd``, which failed its
electrical check (``release_3_1.rst``, section 10). C33 is the cluster
that a clean checkout of release 3.1 builds, the same DEF as the release
run of ``16a9144`` made; its figures come from ``make signoff`` on a
build of ``fa0c463`` begun empty, whose electrical check stands open
(``release_3_1.rst``, section 13). Run T32
gives the flow's final figures; it was routed and its power measured by
sign-off's power check alone (41.45 mW against T31's 40.35 mW), and it
was not kept (``release_3_1.rst``, section 6).

Dashes mark figures that the run's report held but that were not kept,
and the DRC column of placed runs. The overflow of runs TE1 and CE1 is
that of the incremental global route over the derated capacity, with free
tracks on every edge. The incremental global route of runs TE2 and CE2
printed no overflow figure and stored no congestion marker.

2 Records
=========

Table 2 names the record of each decision.

====================================  ==========  ==============================================
Record                                Runs        Decision
====================================  ==========  ==============================================
``tile_size.rst``                     T6, T9      tile outline from the first synthesis
``tile_left_edge.rst``                T1, T2      macro column flush with the tile's left edge
``tile_bands.rst``                    T2 to T9    band heights, band mouths, no fences
``cluster_notch_corner.rst``          C1 to C4    route capacity and free strip at the notch
``cluster_corner_free.rst``           C5 to C10   strip and channel top free, full capacity
``check_floorplan_flipped.rst``       T9          the floorplan check seen to fail
``tile_route.rst``                    T10 to T13  tile clock tree, hold margin, route capacity
``tile_signoff.rst``                  T13 to T16  tile sign-off, repair on the routed database
``tile_area.rst``                     T13, T14    where the tile's standard-cell area went
``tile_recovery.rst``                 T14 to T16  tile back under 52% starting utilization
``handoff_views.rst``                 T14 to C23  hand-off views against the layout
``cluster_route.rst``                 C11 to C19  balanced trees, Metal1 in the strip, flat timing
``cluster_signoff.rst``               C19 to C22  whole sign-off runs of the routed cluster
``eco_counter_clear.rst``             TE1, CE1    counter clear as an ECO on the routed levels
``release_2_0.rst``                   T17 to C23  release 2.0: clear in the sources, spare cells
``read_clear_plan.rst``               T19, C23    the cone planner's count before layout
``read_clear_binding_tile.rst``,      TE2, CE2    mapping onto the spares and binding
``read_clear_binding_cluster.rst``
``release_2_1.rst``                   TE2, CE2    release 2.1: read-and-clear in metal only
``spare_groups.rst``                  T19, C23    spare sites and their distance to their units
``release_3_0.rst``                   T20 to C25  release 3.0: 7.5 ns, SRAM clock branches, reset
                                                  trees
``release_3_1.rst``                   T27 to C33  release 3.1: power breakdown, clock gates, leaf
                                                  slew, power recovery, scan shift on the
                                                  routed netlists
``throughput.rst``                    --          event queue of 13, forced reads after 15 cycles
====================================  ==========  ==============================================
