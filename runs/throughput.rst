.. ===========================================================================
.. throughput.rst : workload cycles by cause, before and after
.. ===========================================================================

==================================================
Workload throughput, event queue and forced reads
==================================================

1 Cause
=======

The workload figure must reach 1.2 at every seed, not only at seed 1. With
the RTL of commit ``58bf3aa`` (an eight-entry event queue, update reads
forced into a lane after a wait of four cycles) and the testbench's old
draw, which placed every row inside 64 words of each tile's synapse store,
seeds 1 to 10 gave 1.17536 to 1.24518, and six of them fell below 1.2.

The cycle accounting of ``tests/throughput`` counts every cycle of every
tile in the workload window by cause. The figure counts the window of the
slowest tile, so the losses that matter are those of the busiest tile, the
one with the most word and conflict cycles. Four causes were found:

* Forced update reads. After four cycles an update read stalls the decode
  and takes the lane, so about a quarter of all update reads were forced.
  They cost the busiest tile 2.1 to 3.8% of the window with the 64-word
  draw and 4.0 to 4.6% with a 512-word draw, which touches more neurons in
  every step (about 39,200 update reads in a run against 27,600).
* Lock-step broadcast. The top sends an event only when every tile holds
  a credit, so a tile whose queue has run dry waits for the others. Most of
  this loss falls on the lighter tiles, whose cycles do not set the figure,
  but the busiest tile also lost 0 to 2.6% of its window.
* Same-bank word shares. With only 64 words per tile, the share of words
  whose two synapses go to one bank differs between tiles, and it is fixed
  for the whole run. The busiest tile's word and conflict cycles alone
  bound the figure 1.5 to 7.4% below the ideal for all four tiles. At
  seed 30 that bound is 1.1930, so no design that keeps the two-cycle
  conflict can reach 1.2 there with that draw.
* End bound. The window ends at a ring read of the last tile's count, 0.25
  to 1.19% of the window after the last tile's last word.

The figures in this record are RTL runs of the testbench in the simulator,
at 8.5 ns, through ``tests/throughput/run.sh``.

2 Fix
=====

Commit ``4d5100d`` changed the RTL. The event queue holds thirteen entries
(a head register and a store of twelve, selected only among its own
entries), and an update read is forced only after fifteen cycles, with the
wait counter widened to four bits. The options behind that choice are in
section 3. Commit ``fb7d382`` then changed the testbench to
draw each row at a uniform place among all 512 words of the synapse store,
which is the workload of the Silvereye-SNN specification, section 6, and
took the end bound one ring period earlier. ``make workload-seeds`` at
``fb7d382`` gives 1.25403 to 1.28241 at seeds 1 to 10.

On the busiest tile the forced reads fell to 0.2 to 0.7% of the window, and
the forced share of update reads from about 23% to 2%. The queue loss of
the busiest tile fell from a mean of 1.76% to 0.69% with the 512-word
draw. Bank conflicts were left as they were, and the end bound moved only by
the ring period named above.

3 Options measured
==================

Every option kept the queue's head register and store, with the store
sized from ``EV_QUEUE_DEPTH``. The store of ``4d5100d`` at eight entries
gave the same figure as ``58bf3aa`` at every seed. Table 1 gives the options
measured with the 64-word draw, on copies of the RTL with the testbench of
commit ``a8dad64``, to which the five-bit hop header had been added. The rows
without forced reads are only a reference, because an update there has no
limit on its wait.

=====  ===========  ===============  =================  ============
Queue  Forced read  Minimum, 1..10   Seed of minimum    Mean, 1..10
=====  ===========  ===============  =================  ============
8      4 cycles     1.17536          6                  1.20026
9      4 cycles     1.17958          6                  1.20356
17     4 cycles     1.18736          8                  1.21370
33     4 cycles     1.18661          6                  1.21302
9      7 cycles     1.19705          6                  1.21982
8      15 cycles    1.20153          6                  1.23220
9      15 cycles    1.20498          6                  1.23535
11     15 cycles    1.20941          6                  1.24147
13     15 cycles    1.21776          6                  1.24543
17     15 cycles    1.21329          6                  1.24671
8      never        1.20659          6                  1.23622
9      never        1.20591          6                  1.23919
=====  ===========  ===============  =================  ============

A deeper queue alone gained little, because the forced reads stayed and
most of the lock-step loss fell on tiles that were not the busiest. The
wait of fifteen cycles gained most, and thirteen entries gave the highest
minimum with it.

Table 2 gives four of these RTL versions with a 512-word draw, measured on
a copy of the testbench whose polls were timed from each tile's remaining
decode cycles and whose end bound was already one ring period earlier. Its figures are
therefore close to, but not equal to, those of the testbench at ``fb7d382``
(1.25955 against 1.26327 at seed 1 for the chosen RTL).

=====  ===========  ===============  ===============  ================
Queue  Forced read  Minimum, 1..10   Minimum, 11..30  Below 1.2, 1..30
=====  ===========  ===============  ===============  ================
8      4 cycles     1.19259 (9)      1.18386 (18)     10 seeds
8      15 cycles    1.23935 (3)      1.23393 (26)     none
9      15 cycles    1.24465 (3)      1.23824 (26)     none
13     15 cycles    1.25832 (9)      1.25880 (26)     none
=====  ===========  ===============  ===============  ================

With the 512-word draw the old RTL still fell below 1.2, so the draw alone
was not the fix. It removes most of the spread in same-bank shares, which
is an artefact of repeating 64 words.

4 Cycles by cause, 64-word draw
===============================

Tables 3 and 4 give, for seeds 1 to 10, the figure, the window in cycles,
the ideal and the bound of the harness, the busiest tile and its cycles by
category in percent of the window. Queue counts every cycle of an empty
queue, almost all of them spent waiting for another tile's credit. Step
counts step changes, Start the stamp sweep and fill, Wait the drain while
the last tile finishes, and End the cycles from the last word to the end
bound. The testbench is that of Table 1.

Table 3 is the RTL of ``58bf3aa``.

====  =======  ======  ======  ======  ====  =====  ========  ======  =====  =====  =====  =====  =====
Seed   Figure  Cycles   Ideal   Bound  Tile   Word  Conflict  Forced  Queue   Step  Start   Wait    End
====  =======  ======  ======  ======  ====  =====  ========  ======  =====  =====  =====  =====  =====
1     1.20089  42,229  1.3343  1.2830     3  60.42     33.19    3.21   1.60   0.04   0.51   0.36   0.68
2     1.19388  43,010  1.2986  1.2402     0  59.22     37.04    2.15   0.81   0.03   0.50   0.00   0.25
3     1.19557  42,431  1.3113  1.2630     3  59.52     35.14    3.54   0.59   0.06   0.51   0.12   0.52
4     1.24518  40,770  1.3770  1.3197     3  63.55     30.80    3.33   0.92   0.06   0.53   0.00   0.79
5     1.18344  43,180  1.3291  1.2457     2  58.78     36.22    2.31   1.36   0.05   0.50   0.00   0.78
6     1.17536  43,660  1.2991  1.2280     2  58.63     37.08    2.11   0.76   0.03   0.49   0.13   0.77
7     1.20854  42,610  1.3241  1.3043     3  60.46     32.20    3.56   2.46   0.07   0.50   0.00   0.75
8     1.18763  43,123  1.3501  1.2500     3  59.57     35.44    3.81   0.00   0.03   0.50   0.00   0.65
9     1.18292  43,222  1.3307  1.2369     2  58.93     36.71    2.60   0.58   0.01   0.50   0.00   0.67
10    1.22915  41,603  1.3568  1.2976     2  62.16     32.57    2.69   1.05   0.03   0.52   0.25   0.73
====  =======  ======  ======  ======  ====  =====  ========  ======  =====  =====  =====  =====  =====

Table 4 is the RTL of ``4d5100d``.

====  =======  ======  ======  ======  ====  =====  ========  ======  =====  =====  =====  =====  =====
Seed   Figure  Cycles   Ideal   Bound  Tile   Word  Conflict  Forced  Queue   Step  Start   Wait    End
====  =======  ======  ======  ======  ====  =====  ========  ======  =====  =====  =====  =====  =====
1     1.24732  40,657  1.3343  1.2830     3  62.75     34.47    0.16   0.83   0.04   0.53   0.72   0.49
2     1.22856  41,796  1.2986  1.2402     0  60.94     38.12    0.03   0.06   0.01   0.51   0.00   0.32
3     1.24099  40,878  1.3113  1.2630     3  61.78     36.48    0.51   0.00   0.04   0.53   0.05   0.62
4     1.29448  39,217  1.3770  1.3197     3  66.07     32.02    0.36   0.38   0.04   0.55   0.00   0.58
5     1.22912  41,575  1.3291  1.2457     2  61.05     37.61    0.09   0.27   0.02   0.52   0.00   0.44
6     1.21776  42,140  1.2991  1.2280     2  60.75     38.41    0.02   0.00   0.02   0.51   0.00   0.29
7     1.26454  40,723  1.3241  1.3043     3  63.26     33.69    0.41   1.46   0.04   0.53   0.00   0.61
8     1.23227  41,561  1.3501  1.2500     3  61.81     36.77    0.59   0.00   0.04   0.52   0.00   0.27
9     1.22589  41,707  1.3307  1.2369     2  61.07     38.04    0.09   0.00   0.00   0.52   0.00   0.27
10    1.27338  40,158  1.3568  1.2976     2  64.40     33.74    0.19   0.05   0.00   0.54   0.17   0.90
====  =======  ======  ======  ======  ====  =====  ========  ======  =====  =====  =====  =====  =====

After the change the busiest tile spent 97.0 to 99.2% of its window on
words and conflicts. The gap between Bound and Ideal (1.5 to 7.4%), which no
change of the queue or the update can close, was larger than the loss of
the figure against Bound at every seed but 7.

5 Cycles by cause, 512-word draw
================================

Tables 5 and 6 use the testbench at commit ``fb7d382`` unchanged, with
``WORKLOAD_WORDS`` at 512, and the same columns as section 4. The run for
Table 5 took ``rtl/`` from ``58bf3aa`` into a copy of the checkout. That
testbench checks that ``ev_ready`` stays low for 19 cycles after ``rst_n``
rises, which counts thirteen credits, so the copy set ``CREDIT_CYCLES`` in
``tb/snn_tb_pkg.sv`` to 14 for the eight credits of the old queue. Nothing
else in the testbench was changed. The harness was run as follows, the
second time with ``-s`` naming the copy and ``MODELS`` the absolute path
of the simulation models that a sign-off run writes:

.. code-block:: sh

   tests/throughput/run.sh -o BUILD -m MODELS 1 2 3 4 5 6 7 8 9 10

Table 5 is the RTL of ``58bf3aa``.

====  =======  ======  ======  ======  ====  =====  ========  ======  =====  =====  =====  =====  =====
Seed   Figure  Cycles   Ideal   Bound  Tile   Word  Conflict  Forced  Queue   Step  Start   Wait    End
====  =======  ======  ======  ======  ====  =====  ========  ======  =====  =====  =====  =====  =====
1     1.19586  42,949  1.3197  1.3034     3  59.73     32.01    4.01   2.64   0.06   0.50   0.16   0.89
2     1.20120  43,029  1.3290  1.3087     1  61.41     30.37    4.52   1.59   0.05   0.50   0.36   1.19
3     1.19385  42,634  1.3247  1.3044     3  61.47     30.05    4.64   2.44   0.11   0.50   0.19   0.59
4     1.21507  42,031  1.3394  1.3150     3  61.40     31.00    4.41   1.66   0.07   0.51   0.18   0.77
5     1.20892  42,554  1.3446  1.3066     3  61.49     31.04    4.39   1.51   0.08   0.51   0.00   0.98
6     1.20746  42,464  1.3198  1.2995     2  60.09     32.83    4.15   1.56   0.07   0.51   0.06   0.73
7     1.20894  42,624  1.3396  1.3085     0  60.88     31.51    4.19   2.08   0.08   0.50   0.00   0.74
8     1.20446  42,351  1.3256  1.2974     1  61.31     31.52    4.27   1.08   0.04   0.51   0.53   0.73
9     1.19460  42,813  1.3144  1.2819     3  61.06     32.13    4.02   1.08   0.06   0.50   0.30   0.85
10    1.20565  42,304  1.3376  1.3035     2  61.79     30.70    4.42   1.92   0.02   0.51   0.00   0.63
====  =======  ======  ======  ======  ====  =====  ========  ======  =====  =====  =====  =====  =====

Table 6 is the checkout at ``fb7d382``, with the RTL of ``4d5100d``. Its
figures equal those of ``make workload-seeds`` at every seed.

====  =======  ======  ======  ======  ====  =====  ========  ======  =====  =====  =====  =====  =====
Seed   Figure  Cycles   Ideal   Bound  Tile   Word  Conflict  Forced  Queue   Step  Start   Wait    End
====  =======  ======  ======  ======  ====  =====  ========  ======  =====  =====  =====  =====  =====
1     1.26327  40,657  1.3197  1.3034     3  63.10     33.82    0.22   1.11   0.03   0.53   0.47   0.71
2     1.27466  40,549  1.3290  1.3087     1  65.17     32.23    0.66   0.36   0.02   0.53   0.69   0.35
3     1.25729  40,483  1.3247  1.3044     3  64.74     31.65    0.40   1.81   0.08   0.53   0.13   0.66
4     1.28241  39,824  1.3394  1.3150     3  64.81     32.71    0.34   0.56   0.04   0.54   0.52   0.47
5     1.27863  40,234  1.3446  1.3066     3  65.04     32.83    0.41   0.37   0.05   0.53   0.00   0.77
6     1.27290  40,281  1.3198  1.2995     2  63.34     34.61    0.33   0.38   0.00   0.54   0.00   0.79
7     1.27404  40,446  1.3396  1.3085     0  64.16     33.21    0.50   1.11   0.02   0.53   0.00   0.47
8     1.26816  40,224  1.3256  1.2974     1  64.56     33.19    0.33   0.51   0.03   0.53   0.15   0.70
9     1.25403  40,784  1.3144  1.2819     3  64.10     33.72    0.33   0.00   0.07   0.53   0.41   0.84
10    1.27214  40,093  1.3376  1.3035     2  65.20     32.39    0.38   0.71   0.01   0.54   0.00   0.76
====  =======  ======  ======  ======  ====  =====  ========  ======  =====  =====  =====  =====  =====

The summary's first lines at seed 9, the lowest seed after the change,
read before and after:

.. code-block:: text

    seed   figure  cycles   ideal   bound  loss %   per tile
       9  1.19460   42813  1.3144  1.2819    9.12   1.1497 1.2065 1.2010 1.2212
       9  1.25403   40784  1.3144  1.2819    4.59   1.2068 1.2666 1.2607 1.2820

Both RTL versions stream the same rows, so the word and conflict counts,
the ideal and the bound are the same before and after at every seed.
Table 7 gives the mean over the four tiles and seeds 1 to 10, in percent
of the window, for both draws.

====================================  ===========  ===========  ===========  ===========
Category                              64, before   64, after    512, before  512, after
====================================  ===========  ===========  ===========  ===========
word retired                          60.01        62.27        60.18        63.49
bank conflict, second cycle           30.16        31.30        30.36        32.02
update read forced into a lane        3.17         0.32         4.31         0.41
queue empty                           5.08         4.51         3.51         2.43
step change                           0.12         0.10         0.10         0.08
start-up                              0.51         0.52         0.51         0.53
drain, waiting for the last tile      0.29         0.49         0.23         0.39
drain, last word to the end bound     0.66         0.48         0.81         0.65
unexplained                           0.00         0.00         0.00         0.00
====================================  ===========  ===========  ===========  ===========

6 Neuron count
==============

The figure was also measured at 128 neurons per tile, the other end of the
accepted range, on a copy of the checkout at ``fb7d382`` in which
``N_NEURONS`` in ``rtl/snn_pkg.sv`` was set from 96 to 128, with
``NEURON_BITS`` left at 7. No other file was edited. The testbench draws
its targets from ``N_NEURONS`` and needed no change. All twelve runs of the
testbench passed at seed 1 with that copy, and the plain workload run gave
the same figures at seeds 1 to 3 as the harness. Table 8 compares the two
sizes.

====  ===========  ==========  ============  ===========  ======
Seed  96, figure   96, cycles  128, figure   128, cycles  Change
====  ===========  ==========  ============  ===========  ======
1     1.26327      40,657      1.25342       41,044       -0.78%
2     1.27466      40,549      1.26617       40,828       -0.67%
3     1.25729      40,483      1.25000       40,832       -0.58%
4     1.28241      39,824      1.27458       40,061       -0.61%
5     1.27863      40,234      1.27791       40,399       -0.06%
6     1.27290      40,281      1.26891       40,338       -0.31%
7     1.27404      40,446      1.27067       40,541       -0.26%
8     1.26816      40,224      1.26156       40,399       -0.52%
9     1.25403      40,784      1.24730       40,964       -0.54%
10    1.27214      40,093      1.26523       40,437       -0.54%
====  ===========  ==========  ============  ===========  ======

The figure changes by less than 0.8% with the neuron count, and at 128
neurons its minimum is 1.24730 (seed 9). The small loss comes from the
update, which has about 50,500 reads to make in a run instead of 39,200.
Averaged over the tiles, step changes in which the update outlasts the
stream rose from 0.08% to 0.34% of the window, forced reads from 0.41% to
0.53%, and the stamp sweep from 208 to 272 cycles.

7 Seeds 11 to 30
================

With the 64-word draw the chosen RTL still fell below 1.2 at some seeds
from 11 to 30. On the testbench copy of Table 2 with the 64-word draw it
gave 1.19668 at seed 19, 1.19250 at seed 26 and 1.17271 at seed 30, whose
own busiest-tile bound was 1.1930. With the testbench of Table 1 it gave
1.18836 at seed 26 and 1.17271 at seed 30. The RTL of ``58bf3aa`` fell
below 1.2 at ten of these twenty seeds with the testbench of Table 1.

The same harness at seeds 11 to 30 on the checkout at ``fb7d382`` gave
1.25861 (seed 18) to 1.29418 (seed 17), none below 1.2. The copy with the
RTL of ``58bf3aa`` gave 1.18417 to 1.22420 and fell below 1.2 at eight of
them (12, 16, 18, 21, 22, 23, 26 and 29).

8 Not checked
=============

All runs are RTL runs in two-state simulation. No netlist was run for this
record, and the 128-neuron copy was not synthesized. Only the workload run was repeated over seeds. The other eleven
testbench runs were run once at 128 neurons and not at all on the copy with
the old RTL. The 64-word figures and Table 2 come from copies of the
testbench that are not in the repository, and the commits named for them
identify the RTL and the draw only. ``run.sh`` fails to build when ``-m``
is a relative path, because it builds from the source folder, so every run
here gave an absolute path.
