.. ===========================================================================
.. lastbeat.rst : layout of the last-beat purge repair, run lastbeat
.. ===========================================================================

============================================
Run Record: Last-Beat Purge Repair (lastbeat)
============================================

1. Fault and Repair
===================

Release 1.3's purge dropped a next frame's TUSER beat when a framing fault
fell on the frame's last beat. With reconstructed lines of one beat
(SRC_SIZE 8x64, REC_SIZE 8x48, STEP_H 16619, STEP_V 47501) and the rec
stream ahead, rec beat 47 (TLAST 0) waited in the input buffer and the next
frame's rec TUSER beat was taken behind it. The faulty pop aborted the
frame without moving the stream counters, so ``rec_one_left`` still said
that one frame beat was left, while the buffer held only the TUSER beat
(count 1). The purge in the next cycle dropped it, the next frame started
from its source TUSER beat alone, every one of its rec beats was discarded,
and BUSY stayed set.

The repair (commit 16290bd) turns the purge off in the cycle after a faulty
pop of a stream's last beat. ``evt_src_err`` and ``evt_rec_err`` are the
faulty pops of the abort cycle, registered, and the counters hold still
until the flush, so ``evt_*_err & *_one_left`` in the purge cycle means
exactly that the faulty beat was the frame's last. A faulty pop of any
earlier beat leaves at most one beat in the buffer (a buffer with two
entries has its ready low), and that beat belongs to the frame, so the
purge still drops it. The repair adds no register.

On the source stream a line is two beats at least (8 pixels), and on the
last line the buffer takes no beat past the frame's last, so the source
half of the repair cannot act. It is kept so that both streams follow one
rule.

2. Bench
========

The malformed run gained three cases (tb/README.rst section 4). On the
RTL before the repair (pqe_seq.sv of commit f2ef44c in a scratch copy of
commit 475b23d), ``signoff run --only bench`` failed:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 93 s
         fail run/test=malformed,seed=7: BENCH FAIL, after: CASE lastbeat_tlast FAIL
         lastbeat TLAST 0 on the last rec beat, round 0: no frame record of lastbeat_next
         20000 cycles after its ARM, STATUS 0x00000042, src beat 132 of 560, rec beat 368 of 368

lastbeat_tuser fails the same way when run alone (``+case=lastbeat_tuser``).
lastbeat_src passes on both RTLs, for the reason given in section 1. On
commit 475b23d, ``signoff run --only design,bench,mutants,coverage -j 3``
passed all four checks (bench 16 of 16, 274 s; mutants 717 s).

The rec cases run the rec stream at full rate, so in every round the buffer
held two entries when the faulty beat was popped. A faulty pop with one
entry, where the TUSER beat is taken in the abort cycle, is not reached by
these cases.

3. Metal-Only Trial
===================

A metal-only revision of run storelate's database was tried beside the new
layout, with the repair as ``eco/lastbeat.patch`` (``make eco-metal``, 4
threads, in a copy of that build folder). The copy resynthesised, no new
register was found, and the logic difference stopped:

.. code-block:: text

   logic_diff: points round 40: 60 changed by simulation, 13609 to prove: failed
   logic_diff: FAIL, the unchanged points are not proved after 40 rounds

The purge reaches both input buffers' data and count registers, and random
patterns seldom meet a faulty last beat, so each proof round found one or
two more changed points by counterexample. The procedure allows 40 rounds.
The trial was not continued, and the patch was not kept, since the new
layout carries the repair in its RTL.

4. Layout
=========

The RTL change alters synthesis throughout (91,538 cells against 91,280),
so the block was laid out again from synthesis in an empty build folder,
with the flow of run storelate and 8 threads (12 in detailed routing). The
stages compare as follows (SS, the flow's own timing, ps: worst / total,
worst hold).

======================  =======================  =======================
Stage                   storelate                lastbeat
======================  =======================  =======================
placement               -27.7 / -6,508           -55.3 / -17,977
clock tree              -3.9 / -14.5, +8.2       -7.6 / -11.6, +10.0
global route            -18.5 / -110.7, +9.8     -20.8 / -655.6, +9.9
======================  =======================  =======================

At global route the worst paths were again the region score's sum into the
score FIFO (``u_pool.weight_middle`` to ``u_out.store``, -20.7 ps, 49
endpoints) and the evaluator's tags into the pool totals (-19.9 ps, 56
endpoints).

Detailed routing ended with 0 violations after 63 minutes (29.8 GB at its
peak), close to run storelate's 67 minutes and 30.1 GB. The run took about
3 hours from synthesis to GDS (17:37 to 20:40 UTC, with the first ECO
stage).

5. ECO Stage
============

The first ECO stage read the routed block 8.5 ps short at SS. Its threshold
swaps took 17 cells and left three paths short, all SLVT, from the
evaluator's ``tag[12][0]`` into the pool's ``total[0,4,6][111]``:

.. code-block:: text

   before   corner  setup_ps    tns_ps   hold_ps
            SS          -8.5     -28.2       7.5
            FF         196.1       0.0       3.9
   after    SS          -6.3     -17.2       7.5       (swap session: -5.8 ps)

   -5.8 ps  g_eval[0].u_eval.tag[12][0] (clock 304.2 ps, leaf 166)
            -> u_pool.total[0][111] (clock 253.2 ps, leaf 165), 32 cells

The launch register's clock arrives 51 ps after the capture register's.
``tag[12][0]`` is not among the evaluator registers clocked early
(``early_clock_registers`` names ``tag[12][7:3]``), and in this synthesis it
drives the pool's accumulator enables. The capture registers had 17 to 31
ps of hold at FF on their inputs and over 330 ps of setup on their outputs.

Two findings changed the stage (commits 4dcbf5b to b601a88):

* The swap loop passed its 10 ps margin to ``find_timing_paths -slack_max``
  as 1e-11, but that command reads picoseconds, so the loop took only
  failing paths. It now passes the margin as given.
* ``repair_timing -setup`` on the routed database was tried in a scratch
  session and cannot serve here: with the incremental global route open it
  stopped with RSZ-0074 (no tree from the global routes), and without it
  the pin swap crashed in ``grt::GlobalRouter::addDirtyNet``. Its sizing
  would also move routed cells. The stage instead clocks a register that
  ends a setup miss one tree buffer late, as the tree stage does for
  ``late_clock_registers``, where the register has at least 50 ps of setup
  on its outputs and 15 ps of hold on its inputs at FF (``late_clock``).

The first try of ``late_clock`` stopped with signal 11, since each path
search frees the path ends of the one before, and the second with
EST-0104, since the resizer's hold repair then ran on nets that it had not
changed. With both fixed, the stage gave the following.

.. code-block:: text

   late clock buffers 3: u_pool.total[0,4,6][111] below leaf 165,
                         u_pool.total[6][20] below leaf 310,
                         u_bsum.coarse_fresh[43] below leaf 84
   cells swapped to SLVT 69 (+1 in the swap session)
   route method held nets, 6 nets rerouted in 99.7 s, 0 violations,
                held nets compared 104,675, differing 0
   after    corner  setup_ps    tns_ps   hold_ps
            SS           3.7       0.0       7.5
            FF         202.2       0.0       3.9

The final stage's own timing read +3.7 ps of setup and +3.9 ps of hold.

6. Sign-off
===========

``make signoff`` ran in a fresh clone of commit 4a8916a, placed beside the
locked limits, on run lastbeat's build folder, with
``SIGNOFF_ARGS=--record`` and 8 jobs. The ECO stage's stamp had changed
with the report's order (commit b601a88), so the stage, the final stage and
the GDS ran again and gave the same result. ``make signoff`` ended with
status 0 after about 74 minutes (21:34 to 22:48 UTC), beside a CI run.

.. code-block:: text

   setup/func/SS : 0.003711 ns (at least 0), g_eval[0].u_eval.tag[12][0]$_DFF_P_/QN to u_pool.total[1][20]$_DFFE_PP_/D
   hold/func/FF : 0.003899 ns (at least 0), u_out.store[11][16]$_DFFE_PP_/QN to u_out.store[3][23]$_DFFE_PP_/SI
   port_skew/func/SS/core_clk : 0.02671 ns (at most 0.04715), u_out.store[4][43]$_DFFE_PP_/CLK at 0.3002, mean 0.2734
   slew/func/TT : 50.252 ps (at most 60), spare_010_flop/CLK; 0 of 11882 pins over
   frozen : placement 0 changes, pins 0 changes, outline 0 changes
   SIGNOFF PASS hawkbit_pqe: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` wrote the run's 19 main figures to ``runs/signoff.csv`` and
compared none. The own checks gave cells-routed (105,189 cells, SLVT 9.1%,
0 outside the list), xcheck, formal, unit, check-floorplan-final and
check-ndr-spacing (6 rerouted nets, 634 ruled shapes measured) PASS, and
the scan shift passed through all 8 chains (11,882 scan flops, 2,502 s in
Icarus).

==========================  ====================  ====================
Figure                      storelate             lastbeat
==========================  ====================  ====================
setup, func SS              +0.24 ps              +3.71 ps
setup, func TT / FF         +137 / +205 ps        +141 / +204 ps
setup, shift SS             +78.5 ps              +139.0 ps
hold, FF / TT / SS          +0.54 / +10.8 / +18.0 +3.90 / +8.1 / +6.5 ps
port skew, SS               32.7 ps               26.7 ps
clock-pin slew, TT          28.2 ps               50.3 ps
worst slew, SS              300.5 ps              286.5 ps
IR drop, VDD / VSS          1.34 / 1.66%          1.35 / 1.67%
placed cells                105,556               105,189
SLVT share                  8.6%                  9.1%
power, workload TT          146.5 mW              146.7 mW
==========================  ====================  ====================

The worst clock-pin slew is now on a spare flop's clock pin, within the
limit of 60 ps.

CI (``bash .ci/run`` with an empty HOME) ran from a clean clone of commit
4a8916a beside the sign-off, with 4 sign-off jobs and 3 function jobs in
place of 8 and 7: ``ci: 9 passed, 0 failed``. Its times (flow 1,932 s,
function group 2,178 s) were taken on a loaded machine and do not stand
for CI's length.

7. Not Checked
==============

The hand-off views, their model comparison and ``signoff run --release``
were not run on this database, and no tag was made.
