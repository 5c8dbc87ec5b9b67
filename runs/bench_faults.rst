.. ===========================================================================
.. bench_faults.rst : bench tests for two one-line faults of pqe_seq
.. ===========================================================================

=====================================================
Run Record: Tests for Two Faults of pqe_seq (faults)
=====================================================

1. Faults
=========

Two one-line faults of ``rtl/pqe_seq.sv`` passed every bench run, the
coverage and mutant checks and every other CI step at commit 828703f. Each
was applied to a scratch copy of the tree; the committed RTL is unchanged.

=====  ====  ==============================================================  ==============================================================
Fault  Line  Committed RTL                                                   Faulty copy
=====  ====  ==============================================================  ==============================================================
F1     130   ``start_seen = ARMED & ((src_valid & src_user) |``              ``start_seen = ARMED & ((src_valid & src_user) |``
             ``(rec_valid & rec_user))``                                     ``(rec_valid | rec_user))``
F2     272   ``gen_skip = (VCOLS == 2) & ~gen_offset_full[2] &``             ``gen_skip = (VCOLS == 2) & ~gen_offset_full[1] &``
             ``gen_offset_full[1]``                                          ``gen_offset_full[1]``
=====  ====  ==============================================================  ==============================================================

F1 starts the frame on a rec beat without TUSER that arrives while the block
is armed. Such a beat is discarded either way, so every frame still scores
exactly; what changes is that STATUS shows BUSY where the frame has not
started, and that a CTRL.ABORT then aborts a busy frame, with an aborted
frame record, where it should disarm. No bench case presented a rec beat
without TUSER to an armed block and then read STATUS.

F2 turns the skip of the first half of a stripe's first rec beat off, so at
alignments 2 and 3 (specification 2.3) the horizontal filter's first
groups of a stripe start one buffer entry early, and a tap 3 that would need
the seventh column of the three entries is clamped to the sixth. That moves
tap 3 by one column in the first groups of every stripe line after stripe
0. Those source pixels lie in the first 32 of the 64 pixels left of the
stripe's core, so they reach only scale-4 windows, through means of 16
columns. Of the bench's cases with more than one stripe and the upscaler
on, computed from their settings in ``model/gen_vectors.py``:

* workload: stripe 1 at alignment 1, which has no skip
* ratio2: stripe 1 at alignment 2 with a scale-4 window, but its bilinear
  taps give tap 3 weight 0
* odd (580 x 140): stripe 1 at alignment 2 with a scale-4 window and tap 3
  weights down to -5 of 64; the shift of one column of natural content was
  rounded away
* minratio, wide, narrow, tall, burst, surplus8, surplus6, discard_rate
  and the refused narrow cases: under 128 lines, so no scale-4 window

2. Tests
========

* ``armed_discard`` in the apb run (once for each stream): the block is
  armed with no TUSER beat, four beats without TUSER are sent on one stream
  and taken, STATUS must read ARMED and SYNC_DISCARD without BUSY (0x41),
  then CTRL.ABORT must disarm with no record, STATUS 0x40 and FRAME_COUNT
  unchanged.
* Case ``tap3`` in the ratios run (``model/gen_vectors.py``): source 1152 x
  128, rec 692 x 77, STEP_H and STEP_V 39322, every phase COEF (0, 0, 0,
  64), rec columns 0 and 255 in turn, natural source content. Stripe 1
  starts at alignment 3 and stripe 2 at alignment 2, and both have a
  scale-4 window in their core's first region column. It adds 40,960
  source beats to the ratios run.

3. Runs
=======

Each run is ``signoff run signoff/hawkbit_pqe.toml --only bench -j 4`` on a
copy of the tree with the new tests; the base run also ran ``design``.

==========  ================================================  ======  ==================================================================
Run         RTL                                               Result  First failure
==========  ================================================  ======  ==================================================================
faults_0    committed                                         PASS    (16 of 16 items)
faults_f1   F1                                                FAIL    apb: rec beats without TUSER while armed, STATUS 0x42, expected
                                                                      ARMED and SYNC_DISCARD without BUSY
faults_f2   F2                                                FAIL    ratios: record 24 of frame 4 (tap3), region (8, 1), MSSSIM
                                                                      -334350 where the model gives -339975
faults_a2   skip at alignment 3 only (alignment 2 unskipped)  FAIL    ratios: record 34 of frame 4 (tap3), region (16, 1), stripe 2
faults_a3   skip at alignment 2 only (alignment 3 unskipped)  FAIL    ratios: record 24 of frame 4 (tap3), region (8, 1), stripe 1
==========  ================================================  ======  ==================================================================

Runs faults_a2 and faults_a3 are scratch variants of line 272 that show
that each of the two alignments of tap3 fails on its own. Before the new
tests, runs of the same bench on F1 and F2 (scratch builds of all 12 runs)
passed, as stated in section 1.

The bench's 12 runs took 16.9 s of simulator CPU time together in run
faults_0 (19.9 s before the tests, on a busier machine); the ratios run took
3.4 s.

4. Sign-off (run faults)
========================

The build folder of run lastbeat did not exist on this machine, so ``make
gds`` rebuilt the layout from synthesis in an empty build folder, in a clone
of commit 828703f (8 threads, 04:46 to 08:04 UTC, beside the bench runs
above and a CI run). The flow's inputs are unchanged since run lastbeat,
and its logs give the same figures: clock tree -7.6 ps, global route -20.8
ps, detailed route 0 violations, ECO stage -8.5 ps before its repairs, the
same five late-clock registers on three buffers, 6 nets rerouted held
with 0 violations, and +3.7 ps setup / +3.9 ps hold after it.

The clone was then moved to commit 9bb4edd, which changes only the bench,
the model's case list, the cases and documents, and ``make signoff`` ran
on that build folder (8 jobs, 08:04 to 08:56 UTC). No flow stage ran
again.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hawkbit_pqe: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own: cells-routed PASS
   own: xcheck PASS
   own: formal PASS
   own: unit PASS
   own: check-floorplan-final PASS
   own: check-ndr-spacing PASS
   own: scan-shift PASS

``record`` compared 21 figures with ``runs/signoff.csv`` and passed; the
file was not rewritten. The figures equal those of run lastbeat's sign-off:
setup +3.711 ps func SS, +140.9 ps TT, +203.5 ps FF, +139.0 ps shift SS;
hold +3.899 ps FF, +8.1 ps TT, +6.5 ps SS; port skew 26.71 ps; clock-pin
slew 50.25 ps TT; 105,189 placed cells, SLVT 9.1%; IR drop 1.67%; 146.71
mW; mutants 30 of 30 and 20 of 20 (2 and 1 others proved equivalent);
coverage 100% of lines and branches. The scan shift took 2,503 s in
Icarus (8 chains, 11,882 scan flops).

The function group alone (``signoff run signoff/hawkbit_pqe.toml --only
lock,design,bench,mutants,coverage -j 4``) had passed on the same tree
before, and ``bash .ci/run`` with an empty HOME passed from a clean clone
of commit 9bb4edd (``ci: 9 passed, 0 failed``), beside the flow with 4
sign-off and 3 function jobs, so its times do not stand for CI's length.

5. Not Done
===========

The hand-off views of release 1.3, ``make handoff-compare``, ``signoff run
--release`` and the tag were not made. The final DEF and netlist of run
faults were not compared byte for byte with run lastbeat's, whose build
folder was not on this machine; only the figures above were compared.
