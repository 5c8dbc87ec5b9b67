.. ===========================================================================
.. hold_tree.rst : hold buffer count of the tree stage, releases 1.0 and 1.1
.. ===========================================================================

==========================================================
Run Record: Hold Buffers of the Tree Stage (hold_tree)
==========================================================

1. Result
=========

The clock-tree stage of release 1.1 did not insert more hold buffers than
that of release 1.0. Its ``cts.odb`` holds 998 hold buffers, against 1,023
in release 1.0. The figures 788 and 237 that the logs give are the
resizer's own count, which OpenROAD 26Q2 sets back to zero whenever it
backs out a hold buffer that hurt setup or slew. Each log therefore counts
only the buffers inserted after the last backed-out one. Release 1.1 backed
out one insertion and release 1.0 three. The two trees carry the same hold
work (1,026 and 1,028 endpoints below the 10 ps margin) and add about the
same area (+0.6% and +0.5%). Nothing in the layout needs a fix.

2. Cause
========

``repair_timing -hold`` inserts a buffer on a path and then checks it. When
the driver's slew grows by more than 20%, or the worst setup slack gets
worse and ends below the setup margin, the insertion is undone from the
resizer's journal, and the resizer clears its count of inserted buffers
instead of taking one off. Both the progress table and ``RSZ-0032`` print
that count. The undone buffer keeps its name from the resizer's name
counter, so every back-out leaves a missing name among the hold buffers
(``holdN``) of the database.

The progress tables of both stage logs show the count falling while the
area column keeps growing. Release 1.1 (``logs/cts.log``):

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
         200 |       0 |     207 |            0 |    +0.1% | -16.774 | -370.593 | u_pyr.s3_valid$_SDFF_PP0_/SI
         210 |       0 |       7 |            0 |    +0.1% | -16.774 | -285.347 | u_pyr.s3_valid$_SDFF_PP0_/SI
       final |       0 |     788 |            0 |    +0.5% |  10.003 |   0.000 | u_bsum.full_left[34]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 788 hold buffers.

Release 1.0 shows the same fall three times:

.. code-block:: text

         150 |       0 |     176 |            0 |    +0.1% | -23.048 | -864.784 | u_upv.wr_data_q[1]$_DFF_P_/SI
         160 |       0 |      10 |            0 |    +0.1% | -23.048 | -718.907 | u_upv.wr_data_q[1]$_DFF_P_/SI
         180 |       0 |      30 |            0 |    +0.1% | -23.048 | -438.048 | u_upv.wr_data_q[1]$_DFF_P_/SI
         190 |       0 |       1 |            0 |    +0.1% | -23.048 | -331.988 | u_upv.wr_data_q[1]$_DFF_P_/SI
         830 |       0 |     570 |            0 |    +0.4% | -23.048 | -65.607 | u_upv.wr_data_q[1]$_DFF_P_/SI
         840 |       0 |       9 |            0 |    +0.4% | -23.048 | -65.607 | u_upv.wr_data_q[1]$_DFF_P_/SI
       final |       0 |     237 |            0 |    +0.6% |  10.003 |   0.000 | u_bsum.full_left[34]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 237 hold buffers.

3. Evidence
===========

The hold buffers were counted by name and master (``holdN``, HB3xp67) on
copies of ``place.odb`` and ``cts.odb`` of both releases. ``place.odb``
holds none. The names of each ``cts.odb`` run without a break except at the
back-outs, and the runs between the breaks add up to the log's segments.

=====================  ==================================  ==================================
Item                   release 1.0 (run release_1_0)       release 1.1 (run release_1_1)
=====================  ==================================  ==================================
hold buffer names      hold32367 to hold33392              hold32349 to hold33347
missing names          hold32544, hold32584, hold33155     hold32559
runs between them      177, 39, 570, 237                   210, 788
hold buffers           1,023                               998
=====================  ==================================  ==================================

The counts agree with the final netlists: ``eco.v`` holds 1,092
HB3xp67_ASAP7_75t_R in release 1.0 (1,023 from the tree, 68 from global
route, 1 from the ECO stage) and 1,057 in release 1.1 (998 and 59). The
global-route repairs had no back-out.

Run hold_tree then repeated the stage's repair on copies of each release's
``cts_tree.odb``, in one OpenROAD session per release on 2 threads:
``settings.tcl`` and ``setup.tcl`` of the flow, the flow constraints with
propagated clocks, ``detailed_placement``, the setup repair and the hold
repair of ``flow/cts.tcl`` with the same options, and a count of the
``holdN`` instances in the session at the end. Both sessions repeated the
stage's figures exactly (before repair, setup repair, ``RSZ-0046``,
``RSZ-0032``) and found the same hold buffers under the same names:

.. code-block:: text

   v11  [INFO RSZ-0046] Found 1028 endpoints with hold violations.
   v11  [INFO RSZ-0032] Inserted 788 hold buffers.
   v11  replay: 998 hold instances in the database, names hold32349 to hold33347, missing: hold32559
   v10  [INFO RSZ-0046] Found 1026 endpoints with hold violations.
   v10  [INFO RSZ-0032] Inserted 237 hold buffers.
   v10  replay: 1023 hold instances in the database, names hold32367 to hold33392, missing: hold32544 hold32584 hold33155

In both releases a back-out (hold32559 in release 1.1, hold32584 in
release 1.0) comes just before the buffer from ``place27110`` to
``u_uph.src_q[1][10]/SI``. ``place27110`` is a placement buffer on the
output of ``u_pyr.s0_up[15]``, which drives four other loads as well, so the
undone insertion was most likely on that register's own output.

4. Hold Work of the Two Trees
=============================

The replay also wrote the hold slack of every endpoint below the margin
after the setup repair, before any hold buffer (flow constraints, SS and
FF, worst of the two). The following table compares them.

==========================================  ==========================  ==========================
Item (before hold repair)                   release 1.0                 release 1.1
==========================================  ==========================  ==========================
endpoints below 10 ps                       1,026                       1,028
of which below 0 ps                         312                         323
sum of the shortfalls to 10 ps              10,932 ps                   11,001 ps
worst endpoint                              -66.6 ps                    -54.0 ps
                                            u_upv.wr_data_q[1]/SI       u_pyr.s3_valid/SI
hold buffers inserted                       1,023                       998
area added (progress table)                 +0.6%                       +0.5%
==========================================  ==========================  ==========================

904 endpoints are below the margin in both releases. 122 are below it only
in release 1.0 and 124 only in release 1.1, most of them within a few
picoseconds of the margin. The tree of release 1.1 clusters 53 more sinks,
so 209 of the common endpoints moved by more than 2 ps. 12 of the endpoints
of release 1.1 are the scan inputs of spare flops, which stand next to the
chain link that they were spliced into (worst ``spare_017_flop/SI`` at
-51.6 ps).

The following table sorts the hold buffers by the path that they sit on.
A scan link runs from one register's QN to the next register's SI, and is
timed here because the flow constraints leave ``scan_en`` free.

========================================  ============  ============
Path                                      release 1.0   release 1.1
========================================  ============  ============
scan link                                 748           736
scan link that also feeds logic           17            24
logic                                     151           131
input port (stream, APB, scan_in)         107           107
total                                     1,023         998
========================================  ============  ============

The same buffers by the unit of the endpoint (the scan input for a scan
link, the driver for logic; ``unnamed`` is a driver with a generated name):

============  ============  ============
Unit          release 1.0   release 1.1
============  ============  ============
g_eval[0]     45            50
u_bsum        261           259
u_haar        21            20
u_out         65            53
u_pool        88            99
u_pyr         129           129
u_rec_in      3             1
u_regs        47            44
u_seq         40            33
u_src_in      4             3
u_uph         92            78
u_upv         15            14
u_win         69            79
spare flops   0             16
unnamed       37            13
ports         107           107
============  ============  ============

The spare flops account for 27 buffers in release 1.1: 16 on the links
into their scan inputs and 11 on the links out of them (listed above under
the unit of the next register). Release 1.1 has 25 fewer buffers in all.

5. Fix for the Next Base-Layer Release
======================================

The layout needs no change, since both trees carry the same hold work. The
flow should not quote ``RSZ-0032``. ``flow/cts.tcl`` and ``flow/grt.tcl``
should count the ``holdN`` instances before and after ``repair_timing
-hold`` and print that figure, or the flow should move to an OpenROAD build
in which a back-out takes one from the count instead of clearing it. The
same reset can also end the hold repair early, because the repair stops
when a pass ends with a count no higher than at its start. It then only
warns (``RSZ-0064``), so the stage should stop on that warning. Every hold
repair of both releases ended at 10.0 ps or more, so none ended early.
Both changes edit flow files that
``make`` checks, which reruns the tree stage, so they wait for a
base-layer release.

The following records quote the count from the log. They are corrected
with this record where they are run records. The comment in
``flow/global_place.tcl`` (1,100 more hold buffers from stitching again) is
left for the next base-layer release.

=======================  ==============  =========================================
Run                      count quoted    hold buffers in the database
=======================  ==============  =========================================
tap, release_1_0         237             1,023
spares, release_1_1      788             998
spares_early             908             908 (no back-out)
spares_restitch          1,339           at least 1,339; database not kept
band                     650             at least 650; database not kept
=======================  ==============  =========================================

6. Not Checked
==============

- The corner and mode of each endpoint's worst hold slack were not split
  out. The stage times SS and FF in the flow constraints, and the replay
  reports the worst of both.
- The resizer's handling of a back-out was read in OpenROAD's public
  source. The installed build was judged by its logs, its databases and
  the two replays, which agree with that source.
- The endpoint of each back-out was inferred from the buffer that follows
  its missing name. No session was run with the resizer's debug output.
- The replay of release 1.0 left out the ``detailed_placement`` after the
  hold repair, so its setup TNS after repair (-2.5 ps) differs from the
  stage's (-3.0 ps). The hold figures are not affected.
- The counts of earlier runs whose databases are gone (band,
  spares_restitch, closure and the runs before it) were not checked. Their
  logs are not kept either.
