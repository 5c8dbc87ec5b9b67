.. ===========================================================================
.. spares.rst : spare cell clusters and where they enter the flow
.. ===========================================================================

===============================================================
Run Record: Spare Cells (spares_early, spares_restitch, spares)
===============================================================

1. Result
=========

The global placement stage builds 53 spare clusters of 19 cells, 1,007
cells with 92 um2 of cell area, for the 100,496 logic cells that it holds
after global placement (specification 14.5). The evaluator takes 13
clusters and the pool 18. The spare flops join the core_clk chains, which
come out at 1,683 and 1,684 flops. Three ways of putting the spares into
the flow were run to global route, from the synthesis, floorplan and grid
of release 1.0 (commit 13c2920), on 8 threads.

===============  ==========================================================
Run              Spares
===============  ==========================================================
spares_early     created after the first placement and fixed through the
                 timing-driven global placement, then stitched with every
                 other flop (commit f221ac9 before its last change)
spares_restitch  created after the timing-driven global placement, every
                 chain stitched again by the final locations (commit f221ac9)
spares           created after the timing-driven global placement, each
                 spare flop put into the nearest link of a core_clk chain
                 (commit 8ccf153, the flow as released)
===============  ==========================================================

The following table compares them with release 1.0 at each stage (setup
WNS and TNS at SS in the flow's own timing, ps).

========================  ===============  ===============  ===============  ===============
Stage                     release 1.0      spares_early     spares_restitch  spares
========================  ===============  ===============  ===============  ===============
placement, WNS / TNS      -38.7 / -9,531   -69.8 / -35,368  -29.6 / -8,001   -39.2 / -9,868
clock tree, WNS / TNS     -0.7 / -3.0      -17.4 / -228     -7.7 / -12.5     -6.6 / -31.4
hold buffers, tree log    237              908              1,339            788
hold buffers, cts.odb     1,023            908              not kept         998
global route, WNS / TNS   -13.6 / -58.1    -41.9 / -2,331   not run          -13.8 / -57.2
========================  ===============  ===============  ===============  ===============

2. Cause and Fix
================

In spares_early the fixed clusters changed the input of the timing-driven
global placement, whose result is chaotic in its input, and 27 of its 48
clusters stood in the evaluator and the pool, where the critical paths lie.
Global route ended 28 ps worse than release 1.0.

Creating the spares once the logic is placed leaves the global placement of
every other cell exactly as in release 1.0 (the same overflow and HPWL at
every iteration, 399,798 um before legalisation). Stitching the chains
again by the final locations then put neighbouring flops on each link, and
the tree's hold repair reported 1,339 buffers (at least that many,
``runs/hold_tree.rst``), so the run was stopped after the tree.

The released flow keeps the chains stitched before global placement and
splices each spare flop into a link of a core_clk chain: it takes the net
that fed a flop's successor and drives that successor itself. Chains take
spares up to equal lengths, nearest pairs first, and pairwise exchanges
then shorten the links. The farthest spare flop is 29.1 um from its link.
Global route ends within 0.2 ps of release 1.0.

.. code-block:: text

   spares: 53 clusters of 19 cells for 100496 logic cells
   spares: 53 spare flops joined chains 0 1 2 3 4 5 6, the farthest 29.1 um from its link

The tree's hold repair found 1,028 endpoints (1,026 in release 1.0) and
added the same area (+0.5%). Its log reports 788 buffers against 237, but
the databases hold 998 against 1,023, because the tool clears its count at
every insertion that it backs out (``runs/hold_tree.rst``).

3. Checks on the Placed Database
================================

``scripts/check_floorplan.tcl`` passed on the placed database of run spares
(utilisation 51.4% of the free area at the start, 8 chains of 1,684, 1,684,
1,684, 1,684, 1,684, 1,683, 1,684 and 92 flops), and on those of the two
other runs. The scan shift simulation passed on the placed netlist of
spares_early (8 chains, 11,874 scan flops). ``signoff run --early`` on the
global placement of spares_restitch passed (lock, placement, constrained,
exceptions, sdc; 50,074 timed endpoints against release 1.0's 49,968), and
``structure``, ``equiv`` and ``crossings`` passed on the same database
through a scratch configuration with that database as ``files.odb``. The
CI flow check (``flow/ci_check.tcl``, flow, func and shift modes) passed on
it.

4. Not Checked
==============

No spare has yet carried a fix through the flow's own ECO stage, which
leaves them alone (they are dont_touch).

5. Cluster Places
=================

The global placement stage of run release_1_1 wrote the clusters below
(``build/flow/reports/spares.rpt``; x and y give the lower left corner of
the cluster's two rows before legalisation, in um). Run spares wrote the
same list.

=======  ============  ========  ========
Cluster  Unit          x (um)    y (um)
=======  ============  ========  ========
000      g_eval[0]       112.16     72.63
001      g_eval[0]       119.39     60.48
002      g_eval[0]       121.23     46.17
003      g_eval[0]       129.28     72.36
004      g_eval[0]       139.32     86.94
005      g_eval[0]       145.21     99.63
006      g_eval[0]       146.23     70.47
007      g_eval[0]       144.56    115.56
008      g_eval[0]       167.83     51.84
009      g_eval[0]       190.40     56.16
010      g_eval[0]       206.23     54.54
011      g_eval[0]       215.51     41.58
012      g_eval[0]       225.67     56.70
013      u_apb            98.82      3.51
014      u_bsum           33.48     54.81
015      u_bsum           46.93     97.47
016      u_bsum           79.38     67.50
017      u_bsum           78.73    107.19
018      u_bsum          106.43     95.58
019      u_bsum          115.83    118.26
020      u_haar           55.51     22.41
021      u_out           133.70     25.38
022      u_out           230.15     20.79
023      u_pool          120.47      9.45
024      u_pool          136.67     20.79
025      u_pool          132.14     41.31
026      u_pool          139.43     56.16
027      u_pool          152.93     46.71
028      u_pool          151.15     26.73
029      u_pool          145.58      8.37
030      u_pool          164.21     32.94
031      u_pool          162.49     10.80
032      u_pool          178.85     21.87
033      u_pool          182.09     36.72
034      u_pool          173.02     51.30
035      u_pool          179.98      8.10
036      u_pool          190.35     46.17
037      u_pool          196.51     25.11
038      u_pool          196.13      9.72
039      u_pool          208.82     33.21
040      u_pool          211.73      8.10
041      u_pyr            19.60     76.95
042      u_pyr            75.06    114.48
043      u_rec_in         18.63     39.96
044      u_regs           86.08     18.36
045      u_regs          102.92     53.46
046      u_regs          112.59     27.81
047      u_seq            80.08     46.44
048      u_src_in         28.62     33.21
049      u_uph            36.50     20.25
050      u_uph            66.74     31.32
051      u_upv            13.82     26.19
052      u_win           126.41     92.61
=======  ============  ========  ========

The picture shows the placed database of run spares, with the units in
colour and the clusters drawn 1.5 um larger in red.

.. image:: pictures/spares_place.png
