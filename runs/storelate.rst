.. ===========================================================================
.. storelate.rst : new layout of the repaired RTL, runs flush and storelate
.. ===========================================================================

=====================================================
Run Record: Layout of Release 1.3 (flush, storelate)
=====================================================

1. Result
=========

Release 1.3 takes the RTL of revision 1.2 with two repairs: the stream
input buffers drop the beats of an aborted or disarmed frame, and the
pool's scale-1 operand register holds the full 27-bit region sum. The ID
reads 0x50514503. The RTL change moves every cell, so the block was laid
out again from synthesis with the flow of release 1.2, on 8 threads (12 in
detailed routing), in an empty build folder.

Run flush (commit f2ef44c) ended global routing 26.2 ps short. Its worst
paths ran from the pool's weight products into the score FIFO's storage,
SLVT from end to end. Run storelate (commits 88f745d and cb40c3a) took the
placement of run flush, clocked that storage one tree buffer late, and
routed with 0 violations. Its ECO stage found +0.2 ps of setup at SS and
three pins over the slew limit, which one threshold swap cleared.

2. Run flush
============

The stages up to placement ran as in release 1.2. Global routing's repair
ended at -26.2 ps (TNS -684 ps, hold +10.0 ps). A report session on its
database (``flow/report.tcl``, global-route parasitics) gave the worst
groups below.

.. code-block:: text

   -27.8 ps    72 endpoints  u_pool.weight_low[*] -> u_out.store[*][*]
                          31 cells: SDFHx4 XNOR2x2 O2A1O1Ixp5 OA211x2 ...
   -22.4 ps     4 endpoints  u_pool.weight_low[*] -> u_out.out_data[*]
   -17.7 ps     4 endpoints  u_pool.shared_part[*] -> u_pool.weight_factor[*]

The region score is the 40-bit sum of the four weight products, inverted,
and it goes straight into the score FIFO (``record_data``). The weight
products lie at about (141, 7) um and the storage at about (235, 32) um,
beside the score port, so the path takes three wire buffers and every cell
on it is SLVT already. A threshold swap has nothing left to take there.
The same session measured the storage's own paths.

===========================  ==============  ===============  ===========
Registers                    setup, inputs   setup, outputs   hold, inputs
===========================  ==============  ===============  ===========
u_out.store (960)            -27.8 ps        +373 ps          +26.1 ps
u_out.out_data (64)          -22.4 ps        +125 ps          +27.8 ps
u_pool.weight_low (31)       +11.9 ps        -27.8 ps         +44.3 ps
u_pool.weight_middle (30)    +2.6 ps         -26.6 ps         +43.0 ps
===========================  ==============  ===============  ===========

The weight products have no setup to give on their inputs, so they cannot
be clocked early. The storage has 373 ps on its outputs, so it is clocked
late (``late_clock_registers`` in ``flow/settings.tcl``). out_data drives
the score port and stays on its leaf, so that the port's registers stay
near the mean clock arrival (within 5% of the period, 47.2 ps). Run flush
was stopped in detailed routing to give its cores to run storelate.

3. Run storelate
================

The tree stage hung 981 registers (the 21 of the weight factor and the 960
of the storage) below 65 late buffers. The stages compare as follows (SS,
flow's own timing, ps).

======================  =======================  =======================
Stage                   flush                    storelate
======================  =======================  =======================
placement               -27.7 / -6,508           as flush
clock tree              -11.4 / -103.1, +8.2     -3.9 / -14.5, +8.2
global route            -26.2 / -684, +10.0      -18.5 / -110.7, +9.8
violating endpoints     66                       12
detailed route          stopped                  0 violations, 67 min,
                                                 30.1 GB
routed, extracted       not reached              +0.2 / 0.0, hold FF +0.5
======================  =======================  =======================

The worst path at global route of run storelate was the pool's
``shared_part`` to ``weight_factor``, as in release 1.1 (-13.8 ps there at
global route, +5.7 ps at sign-off). After extraction the ECO stage read
the following.

.. code-block:: text

   before   corner  setup_ps    tns_ps   hold_ps   slew  slew_slack    cap fanout
            SS           0.2       0.0      18.0      3       -19.4      0      0
            FF         201.3       0.0       0.5      0         0.0      0      0

The three pins lie on one net, driven by an OAI21xp5 of RVT (``_133519_``)
at 339 ps against the limit of 320 ps. The ECO stage swapped thresholds only
on setup paths, so the stage now also gives the driver of any pin over its
slew limit at SS the SLVT master of its footprint, which keeps every wire.
A session on the routed database with the stage's extraction gave no slew
violation after that swap, setup +0.24 ps and hold +0.54 ps at FF.

4. Sign-off
===========

``make signoff`` ran in a fresh clone of commit 2f5120e, placed beside the
locked limits, on run storelate's build folder, with ``SIGNOFF_ARGS=--record``
and 12 jobs. Every stage stamp matched the clone's files, so no stage ran
again. The sign-off command took about 30 minutes (14:21 to 14:50 UTC) and
ended as below.

.. code-block:: text

   setup/func/SS : 0.000241 ns (at least 0), u_pool.weight_low[7]$_DFF_P_/QN to u_out.out_data[41]$_DFFE_PP_/D
   hold/func/FF : 0.000537 ns (at least 0), u_regs.last_position[26]$_DFF_P_/QN to spare_001_flop/SI
   port_skew/func/SS/core_clk : 0.032696 ns (at most 0.04715), u_out.store[5][12]$_DFFE_PP_/CLK at 0.3062, mean 0.2735
   SIGNOFF PASS hawkbit_pqe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote the run's 19 main figures to ``runs/signoff.csv`` in place
of the rows of release 1.0, and compared none. The own checks beside it
gave cells-routed, xcheck, formal, unit, check-floorplan-final and
check-ndr-spacing PASS, and the scan shift passed through all 8 chains
(11,882 scan flops, 2,045 s in Icarus). ``make signoff`` ended with status 0
after 38 min 14 s.

The worst setup path is the one that section 2 found, into the FIFO's
output register, at +0.24 ps. The late storage registers lie 32.7 ps after
the mean arrival, the farthest of the port registers.

5. Not Checked
==============

The hand-off views, their model comparison and ``signoff run --release``
were not run on this database. The bench has no test yet of the two
repairs (README, Open beyond it).
