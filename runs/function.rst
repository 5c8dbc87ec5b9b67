.. ===========================================================================
.. function.rst : testbench, mutants and four-state runs
.. ===========================================================================

=====================================
Run Record: Testbench and Mutants
=====================================

1. APB access after an APB reset
================================

The first full run of the testbench failed three runs (``reset_apb`` and both
``reset_min`` runs) with an APB time-out. An access started in the first
apb_clk cycle after apb_rst_n rose was never answered:

.. code-block:: text

   ID read in the first apb_clk cycle after apb_rst_n release is never answered
   (APB time-out after 200 cycles)

The bridge launched a request only from a setup phase seen out of reset, and
its synchronised reset stays active for two more apb_clk edges. The bridge now
also launches from the access phase, except in the cycle that it answers. All
twelve runs then passed (commit 427ea32).

2. Line-window writes in the RTL as Yosys reads it
==================================================

The mutant check first runs every bench run on the RTL as Yosys reads it. The
workload run failed there from its first region record while it passed on the
SystemVerilog:

.. code-block:: text

   record mismatch at record 0 of frame 0: got region record 00004fe5e3901a383
   (MSSSIM -106951, DETAIL 107395), expected region record 00004fffadcff341a
   (MSSSIM -1316, DETAIL -52198)

Bypass frames passed, which pointed at the upscaler. Converting one unit at a
time located it in ``pqe_upscale_v``, where the line window's write mask was
built by part-selects at variable positions. Yosys writes these as a 64-bit
select of an 8-bit constant at a negative offset, which Verilator 5.046
simulates as the unshifted constant, so the writes of two columns of every word
were lost. A generic-gate netlist of the old unit passed, so the fault was in
the simulation of Yosys's word-level Verilog, not in synthesis. The mask is now
built from constant byte positions (commit 81e5b95).

3. Mutant survivors
===================

The mutant check then caught 25 of 30 mutants (26 needed) and 18 of 20 in
control logic. The survivors and the tests that now catch them are listed
below.

=========================================  =============================================
Survivor                                   Test added
=========================================  =============================================
stripe count bit 2 stuck at 0              ``wide`` case, eight stripes (geometry run)
stripe count bit 3 stuck at 0              the same
STEP_H bit 11 stuck at 1                   ``wide`` case at STEP_H 54110
log2 table reciprocal bit                  ``wide`` case, six window columns in a region
APB reset bypass in test mode              frames in test mode in both reset_min runs
``row_low_q`` stuck at 0                   sustained-rate floor of 95% in workload and wide
stripe count reloaded every cycle          none: no port effect, see below
=========================================  =============================================

The remaining survivor reloads the stripe count on every cycle. The count is
used only while a frame is busy, every arm passes through a flush that reloads
it, and settings cannot change while armed or busy, so its value is the same
wherever it is used. The check's own proof did not finish on it in time.

================  ==========  ===========  ========
Draw              Before      After        Needed
================  ==========  ===========  ========
all modules       25 of 30    30 of 30     26
control logic     18 of 20    19 of 20     14
================  ==========  ===========  ========

4. Four-state reset check
=========================

``scripts/xcheck/run.sh`` passed on the RTL of commit b362a7e (340 samples,
no control output unknown). It was then run on a copy of the converted design
in which the reset of the APB PREADY flop was removed, and failed:

.. code-block:: text

   XCHECK unknown control output at 67000 ns: tready 0/0 tvalid 0 tlast 0 pready x pslverr 0
   XCHECK FAIL 340 of 340 samples unknown

A second bad copy, with the reset of the score FIFO's valid flop removed, still
passed. Its next state resolves from other state that is reset, so Icarus
settles it. The check therefore does not see every lost reset, which is a
known weakness of it.

5. Narrow renditions
====================

The first narrow rule refused an ARM only when the last stripe would start at
or beyond ``Wr``. Single frames on the testbench showed that the horizontal
filter needs more than that. The RTL matched the model up to
``ix(Ws-1) = Wr``, and the first frames one column further out failed:

.. code-block:: text

   1000x16 to 252x16, STEP_H 16650 (ix(Ws-1) = Wr + 1)
   record mismatch at record 15 of frame 0: got region record 01e02ffa7d9ff9473
   1000x16 to 248x16, STEP_H 16650 (ix(Ws-1) = Wr + 5)
   time-out, no beat or record for 4000 cycles, 0 of 1 frame records

On the RTL before the change, 60 random short frames at ``ix(Ws-1) = Wr`` all
passed, and 16 of 30 at ``Wr + 1`` failed (a mismatch or a stall, the rest
happen to give equal scores). The rule is now ``ix(Ws-1) > Wr``
(specification 2.3 and 9.2), computed in the register block over six stages
and checked against the model on 54042 settings at the stated lag of seven
cycles, with mismatches at a lag of six. A first version that selected the
digit multiples and added them in one stage missed setup by 33 ps at the slow
corner on the synthesized netlist, so the multiples now have a register stage
of their own. Short reconstructed frames need no
rule. Frames with ``iy(Hs-1)`` up to ``Hr + 60``, and with ``Hr`` down to 1,
were scored exactly.

After the change, a sweep of 500 random short frames (``Hs`` 8 to 96) near
both boundaries ran on the RTL testbench, and two further sweeps varied the
stripe count and the surplus of reconstructed rows. The outcome is listed
below.

==========================================  =======  ======  ======
Frames                                      Count    Passed  Failed
==========================================  =======  ======  ======
refused, ``ix(Ws-1) - Wr`` from 1 to 7      195      195     0
accepted, ``ix(Ws-1) - Wr`` from -8 to 0    305      301     4
all accepted frames of the three sweeps     518      441     77
==========================================  =======  ======  ======

Every refused frame set CONFIG_ERR and left both streams stalled. All 77
failures have five or more stripes and at least 4 reconstructed rows beyond
those the upscaler reads (``Hr >= iy(Hs-1) + 5``). Such a frame is aborted,
and its frame record has ABORTED set:

.. code-block:: text

   4088x12 to 1400x9, STEP_H 22459, STEP_V 16384
   record mismatch at record 8 of frame 0: got frame record 1c000000000000000
   (TLAST 1, ABORTED 1, FRAME 0, MSSSIM 0, DETAIL 0)

Of the 78 accepted frames with both properties, one passed. The cause and its
fix are given in section 6. The sign-off's mutant check left one new
survivor in the narrow check, bit 13 of the second radix-4 pair sum held at
0. It lowers ``ix(Ws-1)`` by 2 wherever that bit is set, so a case refused by
the narrow rule alone at ``ix(Ws-1) = Wr + 1`` or ``Wr + 2`` with the bit set
(``Ws = 64``, ``STEP_H = 19197``, ``Wr = 16``) catches it. The
bench case narrow_refused64 (section 7) was added for it.

6. Tall reconstructed frames
============================

One frame of 2560x16 to 1280x12 (``STEP_H = STEP_V = 32768``, five stripes,
two rows beyond those the upscaler reads) reproduced the abort of section 5,
and the same frame with ``Hr = 11`` passed. The sequencer counters in the
cycle of the abort were these:

.. code-block:: text

   core cycle 4501: TLAST check failed on the reconstructed stream
   reconstructed stream   stripe 0, row 11, beat 64, last beat from record 72
   line window reader     stripe 1
   horizontal filter      stripe 1
   records made           5 (stripes 0 to 4)

The stripe records are held in four slots, one per stripe modulo 4, and a new
record was made as soon as the horizontal filter was fewer than four stripes
behind it. Once the reader has read the last row that a stripe needs, it moves
to the next stripe, and the remaining reconstructed rows of the old stripe are
taken and discarded. The filter can then finish the old stripe and start the
next one while the reconstructed stream is still in the discarded rows. The
record of stripe 4 then replaced that of stripe 0 under the stream, the line
length of the TLAST check changed in mid-line, and the frame was aborted as
malformed. A frame of four stripes or fewer never reuses a slot.

The record generator now also waits until the reconstructed stream is fewer
than four stripes behind the new record (``pqe_seq``, one more term in the
start condition of the generator, commit 71c1387). The stream is never stalled
by this. The source stream and the line window reader never fall behind the
filter's stripe, and the filter reads only the record of its own stripe or the
next, so none of them needs a term of its own. On the synthesized netlist
(slow corner, ideal clock) the generator state registers keep 612 ps of slack.

The frames of section 5 and two new sweeps ran on the RTL testbench before and
after the change. The first new sweep has five to eight stripes and ``Hr``
from ``iy(Hs-1) + 3`` to ``iy(Hs-1) + 14``, and the second repeats the random
boundary sweep of section 5 with another seed. The outcome is listed below.
Every refused frame set CONFIG_ERR in both runs.

=========================================  ========  ========  ==============  =============
Sweep                                      Frames    Accepted  Failed before   Failed after
=========================================  ========  ========  ==============  =============
stripe count and row surplus (section 5)   213       213       73              0
random boundary (section 5)                500       305       4               0
five to eight stripes, tall                120       73        58              0
random boundary, new seed                  300       181       0               0
=========================================  ========  ========  ==============  =============

The sign-off's design and bench groups passed after the change (run tall),
with the workload run at 1997 pixels per 1000 cycles and a score latency of 45
cycles, as before. Mutants, coverage and the netlist simulations were not run
again. The committed testbench cases then contained no frame of five or more
stripes with a tall reconstructed frame, so the bench runs did not cover this
fix. Case tall of section 12 now does.

7. Narrow-Rendition Cases
=========================

An ARM is refused when, not in bypass, the last source pixel maps past the
rendition's last column, ``ix(Ws-1) > Wr`` (specification 2.3 and 9.2). The
rule was first written as ``c0(S-1) >= Wr``, an empty last stripe, and the
first cases followed it. Their accepted boundary, a last stripe one rec beat
wide, did not finish on any RTL, which led to the rule now in force. The cases
are listed below, at STEP_H = STEP_V = 44040 except narrow_refused64
(19197).

===================  ======  ======  =====  ==========  ==========================================
Case                 Source  Rec     S      ix(Ws-1)    Expected
===================  ======  ======  =====  ==========  ==========================================
narrow               580x48  388x33  2      388 = Wr    scored, the widest overhang accepted
narrow_refused       580x8   384x6   2      Wr + 4      refused, narrow one beat narrower
narrow_refused3      1028x8  688x6   3      Wr + 1      refused, one column past the boundary
narrow_refused64     64x8    16x3    1      Wr + 2      refused, by the narrow rule alone
===================  ======  ======  =====  ==========  ==========================================

The ratio_min run arms the three refused cases with the beats of narrow
waiting at the ports, then arms narrow and scores it from those beats. The results are
listed below. Rows other than the first ran in scratch trees outside the
repository.

==========================  ==================================  ==========================================================
RTL                         Bench                               First error
==========================  ==================================  ==========================================================
54b067e                     commit f48fcde                      ARM of narrow_refused accepted, the waiting TUSER beats taken
6152ea3 (rule in the ARM)   f48fcde                             none, all twelve runs pass
54b067e                     first cases, refusals taken out     accepted boundary (last stripe one beat wide) times out
5cfc0b7 (first rule)        first cases                         refusals pass, that boundary times out
==========================  ==================================  ==========================================================

.. code-block:: text

   ERROR at 40870.092 ns: rec: TUSER beat 0 taken while the block was not armed
   ERROR at 54860.440 ns (core cycle 58176): case narrow frame 0: time-out, no beat or
   record for 4000 cycles, 1 of 2 frame records, 11 records pending, src beat 5336 of
   8448, rec beat 2508 of 2508

The second line is the first form of case narrow (640x48 from 300x33, where
``ix(639) = 429``). Every rec column that the source reaches past ``Wr - 1``
is clamped by the filter (specification 3.2), and the RTL handles only a
short overhang. Single-stripe frames of 256x48 from a 168x33 rendition, with
STEP_H moved so that ``ix(Ws-1)`` steps through ``Wr - 1`` and beyond, gave
the results below (scratch cases, RTL of 54b067e).

==========  ============  ==================================================
STEP_H      ix(Ws-1)      Result
==========  ============  ==================================================
42964       167           scored
43221       168           scored
43477       169           scored
43734       170           region record 3 differs from the model
44040       171           time-out
==========  ============  ==================================================

In pqe_upscale_h the count of line entries left from the base of the tap
window (``pos_rem_q``) drops at every window shift. Once the source positions
run past the end of the line, the count goes below zero and wraps. A probe in
a scratch bench saw it go from 0 to 511 on line 0 of stripe 0 of the first
case narrow, with 29 pixel groups of the line still to come. Later groups
then wait for columns that never arrive. The present rule keeps accepted
frames at ``ix(Ws-1) <= Wr``, where the RTL scored every case above.

8. Test Gaps
============

8.1 RECIP[10]
-------------

A one-count error in RECIP[10] moves a region mean by ``Sj / 65536``, which is
below one unit for the near-zero logarithms of natural content. Case
inverted40 (104x104, bypass) pairs a natural image with its inverse, so every
window is anti-correlated and pools at FLOOR (``L = -8`` in Q16 units). Its
40-pixel regions have ten windows a row or a column, and their sums move
the region scores by 3 to 7. A scratch copy of the RTL with RECIP[10] = 6553
failed the geometry run:

.. code-block:: text

   ERROR at 66018.016 ns (core cycle 70008): record mismatch at record 1 of frame 5:
   got region record 00204f82295000000 (... MSSSIM -515435, DETAIL 0), expected region
   record 00204f82291000000 (... MSSSIM -515439, DETAIL 0)

8.2 Score FIFO indices wrapping to 1
------------------------------------

Indices that wrap to 1 instead of 0 on both sides leave 14 of the 15 storage
words in use and change nothing else, so they can only show when 15 records
wait in storage. A scratch bench with a probe on the storage count ran all
twelve runs on that scratch RTL. The highest count was 10, in the stalls run
with the score port held low until both inputs stopped. Every run passed but
ratio_min, which fails there on the narrow refusal as on the unchanged RTL.
The space check stalls the inputs once the records queued and in flight
exceed 10, and its reserve of six entries is sized for the records that can
still follow at LANES = 4. At LANES = 2 fewer follow, and no run came near 15.

``make unit`` (``scripts/unit/run.sh``) now tests pqe_score_out alone in
Verilator, with the bench ``tb/unit/pqe_score_out_tb.sv`` in place of the
pipeline. Every marker is followed by its record after 1 to 24 cycles, in
marker order, and one marker in ten is a frame marker. Region records carry
random 64-bit words. Markers are sent while out_space_ok is high and at most
four more after it falls. The flag is registered from counts that do not yet
hold the markers of the two cycles before it, so markers on consecutive
cycles bring the outstanding records to 12 before it falls, and four more
fill all 16 entries (15 in storage and the output register).

With score_tready held low, the bench fills the FIFO to each depth from 0 to
16 and holds it for up to 15 cycles, then drains it with random or bursty
TREADY. It does this in four rounds, each depth from another index position.
40,000 cycles of random marker rates, port stalls and bursts follow. A
reference queue checks in every cycle that score_tvalid is high exactly
while a record waits, that TDATA and TLAST are those of the oldest record,
and that out_space_ok follows the space rule on the reference counts. It
also checks frame_done and the frame scores after each frame record. A run
that never reaches one of the 17 depths, or ends with records left over,
fails.

The target builds the unit as written and a copy in ``build/unit`` whose
``advance`` wraps to 1, made by sed. It passes only when the unit passes
seeds 1 to 3 and the copy fails each of them with a record mismatch, and it
fails when the substitution changes anything but that one line. The results
on commit 59c6293 are listed below.

======================  ====  ==================================================
Copy                    Seed  Result
======================  ====  ==================================================
pqe_score_out           1     PASS, 11564 records, 7239 cycles with 16 queued
pqe_score_out           2     PASS, 15091 records, 6152 cycles with 16 queued
pqe_score_out           3     PASS, 12637 records, 6112 cycles with 16 queued
indices wrap to 1       1     FAIL at cycle 905, first fill to 16
indices wrap to 1       2     FAIL at cycle 1054, first fill to 16
indices wrap to 1       3     FAIL at cycle 1040, first fill to 16
======================  ====  ==================================================

Every depth up to 15 passed on the faulty copy before its first error:

.. code-block:: text

   ERROR at cycle 905 (fill to 16): record 243: got cab59d615a29bc4d, expected 7afcec0d08dac9d3

Two scratch trees made the target fail as intended. In one the line to patch
was changed, and the target stopped with ``the planted fault did not apply``.
In the other RESERVE was 7, and the unit failed every seed on out_space_ok.
A scratch copy of the bench that sent five markers after the flag fell,
instead of four, brought 17 records into the unit and failed its own
overfill check. The reserve of six therefore holds five records that follow
a stall only when markers do not arrive in both of the cycles before the
flag falls.

The test covers the unit alone. At the block's ports the fault still has no
effect at LANES = 2, because no block run queues more than 10 records in
storage, and no block-level run shows it. The unit bench never asserts
pipe_clear, so the aborted frame record, which waits while the FIFO is full,
is tested at the block level only. A proof that the block's storage count
stays below 15 would need the whole pipeline and was not attempted.

8.3 Stripe-count reload (mutant 110)
------------------------------------

Mutant 110 of the release run makes the stripe count ``stripes`` of pqe_seq
reload from the settings in every cycle instead of at reset and flush. A
first scratch copy changed the condition of the whole block of registered
frame constants, which also moves ``last_stripe`` and ``rec_row_last``. That
copy has a port effect. After a frame is aborted, new settings written while
idle make ``rec_final`` true with a stale line record, the input buffer's
limit drops to one beat, and discarded beats are taken every third cycle
instead of every second. The malformed run now checks that pace (case
minwidth aborted, settings of oneline written, 48 beats on each stream), and
that copy failed it:

.. code-block:: text

   ERROR at 52253.516 ns (core cycle 55412): idle discards after new settings: rec
   beat 1 discarded 3 core cycles after the one before, expected 2

The mutant itself changes ``stripes`` alone. A scratch copy with just that
register reloaded in every cycle passed all twelve runs, and the mutant
check of section 9 reports it as the one survivor again. ``stripes`` can
differ from the original only while the frame is idle and in the armed cycle
whose flush reloads it, because settings are written only while idle. It is
read by ``src_done``, the inner ``rec_done`` and ``rd_active``, which count
only while busy, and by the horizontal filter through the ``rec_done``
output. The filter reads it when the group that ends the frame issues, which
needs a source beat in the filter, and while that frame's end waits for the
reconstructed stream (section 11).

``make formal`` (``scripts/formal``) proves both facts in SymbiYosys, on
smtbmc with z3. Its harness connects pqe_regs, pqe_seq and pqe_upscale_h as
in the block, with every other input free. It asserts that the count equals
a count reloaded in every cycle whenever the frame is armed past its flush
cycle or busy, and that no group ending a frame waits with a source beat, and
no frame end is pending, while the frame is not busy. Five more assertions
are steps of the induction.
It assumes one property of the rest of the pipeline, that frame_done ends a
busy frame only after the frame's last pixel group has issued. The proof
passed by k-induction at depth 8 in about 1 s, on the RTL of 54b067e and on
that of 5cfc0b7. Covers in a scratch copy of the harness reached a busy frame
at step 7 and an issued group at step 20, so the assertions are not vacuous.

It was seen to fail on two scratch copies of the RTL:

=============================================  ==========================================
Scratch change                                 Result
=============================================  ==========================================
stripes reloaded at reset only, not at flush   FAIL, counterexample at step 7
src_count_q of the filter kept through flush   UNKNOWN, induction fails (not a pass)
=============================================  ==========================================

Mutant 110 therefore has no effect at the ports, given that assumption, and
stays a survivor of the mutant check, whose own proof does not finish on the
whole block. The pace check stays as a test of the interface's discard rate.

8.4 Core-side wait of the register handshake
--------------------------------------------

The two-cycle wait before the core takes a request guards against a request
toggle that the bridge clears in an APB reset. Section 10.2 of the
specification now derives why it never acts on a cleared toggle, at any
clock ratio, and why a test therefore cannot show it. A scratch copy of the
RTL without the wait (``take`` from ``request_new`` alone) passed eleven of
the twelve runs, and ratio_min failed there exactly as on the unchanged RTL.

8.5 Rec frames taller than needed
---------------------------------

Case unitrows (256x32 from 172x40 at a unit vertical step) sends six rec
lines past the last that a tap reads. It scores correctly, but the geometry
run measured a score latency of 271 core cycles for its last region, against
the 60 of the specification:

.. code-block:: text

   worst score latency 271 core cycles, at COL 3 ROW 0 of frame 6

The last region of a stripe leaves only after the rec lines that no tap
reads have been taken and discarded. The same frame with exactly the lines
it needs (Hr = 34) gave 49 cycles, and a 256x32 frame from 172x28 at STEP_V
43691 (five spare lines) gave 219, both in scratch cases. The cause and its
fix are given in section 11.

9. Sign-off Runs
================

The sign-off command ran on the bench of commit f48fcde with the RTL of
commit 54b067e, and in a scratch tree with the RTL of commit 6152ea3, which
has the narrow rule, and the same bench. Each ran at ``-j 3``. The results are
listed below.

=======================  ===========  ==========================================================
Run (folder)             RTL          Result
=======================  ===========  ==========================================================
build/so_bench           54b067e      design PASS, bench 15 of 16 items (ratio_min fails)
build/so_cov             54b067e      not measured, ratio_min does not pass
build/so_mut             54b067e      not run, ratio_min does not pass with no mutant on
so_rtl3_bench (scratch)  6152ea3      bench PASS, 16 of 16 items, 6.7 s of simulation
so_rtl3_cov (scratch)    6152ea3      coverage PASS, lines 1666 of 1666, branches 719 of 719
so_rtl3_mut (scratch)    6152ea3      mutants PASS, 30 of 30 and 19 of 20, survivor 110
=======================  ===========  ==========================================================

In an earlier scratch run with the bench of commit 3551580, the mutant check
on that RTL left a second survivor, bit 13 of the second pair sum of the
narrow check held at 0. It lowers ``ix(Ws-1)`` by 2 where that bit is set,
and case narrow_refused64 (64 pixels to 16 at STEP_H 19197) now catches it
in ratio_min.

The bench figures were 1997 source pixels per 1000 cycles in the workload
run with a worst score latency of 45 there, and 271 in the geometry run
(section 8.5).

10. Not Checked
===============

* The committed bench fails ratio_min on the RTL of 54b067e, which has no
  narrow rule, so coverage and mutants were measured only in the scratch
  tree with the RTL of 6152ea3.
* The score FIFO with indices that wrap to 1 passes every block bench run.
  Only the unit test of section 8.2 fails on it.
* The proof of section 8.3 rests on its assumption about frame_done, which
  is argued from the pipeline and not proved. The abort and malformed runs
  would fail on an early frame record.
* Accepted narrow renditions are tested at ``ix(Ws-1) = Wr`` in two stripes
  only. A source of 4096 pixels in either direction is not in the bench.
  Frames of five or more stripes with spare rec rows are covered by case
  tall alone (section 12).

11. Score Latency with Unread Rec Rows
======================================

The miss of section 8.5 came from the horizontal filter. The pixel group that
ends a frame issued only once the reconstructed stream had taken every row of
the frame (``rec_done`` in the issue condition of pqe_upscale_h). That group
holds the bottom-right pixel of the frame's last region, so that region
waited for every row that no tap reads. The last group of any other stripe
waits only for the next stripe's geometry record, which is made well ahead. In every frame of the
sweeps below with a figure over 60 (429 frames), the worst region was the
last of the frame:

.. code-block:: text

   4008x20 to 3380x33, STEP_H 55252, STEP_V 22486 (24 unread rows)
   worst score latency 2669 core cycles, at COL 62 ROW 0 of frame 0

The wait is needed for the frame end only. The frame record must follow the
last reconstructed beat, so that a framing fault in the unread rows still
aborts the frame and the block turns idle only after both streams have
finished. The last group now issues as soon as its columns are in the
buffer. A pending register in the filter holds the frame end until
``rec_done``, and then sends ``frame_end`` to the sequencer and ``pix_eof``
down the filter pipeline as a pulse of its own. The window block takes the
frame marker from that pulse without ``pix_valid``, so the marker can trail
the last group by any number of cycles and never shares a cycle with the last
region marker. When the stream has already finished, the end leaves with the
last group, as before. The issue condition loses a term, and the new logic
ahead of ``frame_end`` is one register and three gates. Section 2.4 of the
specification now states that region records do not wait for unread rows and
that the frame record does. The stripe-count proof of section 8.3 was
extended for the pending register. It passes by k-induction
at depth 8, and a scratch copy of the RTL that keeps the register through the
flush leaves it undecided, which is not a pass.

The runs below used a Verilator build of the bench on the RTL of commit
b9b168b (before) and of the change (after). The sweeps are scratch cases from
the reference model, run in the detail run of the bench, whose figure also
includes case anticorrelated. The spare-row sweep is new, with
one to eight stripes and up to 39 rows beyond the last that a tap reads. The
other sweeps are those of sections 5 and 6, and two more with new seeds.
The bench run prints only its worst figure, so its count before the change is
not known. Of its ten frames only unitrows has unread rows.

========================================  ========  ========  =============  =============  =============
Run or sweep                              Frames    Accepted  Over 60        Worst          Failed
                                                              before, after  before, after  before, after
========================================  ========  ========  =============  =============  =============
bench run geometry                        10        10        \-, 0          271, 49        0, 0
spare rows, one to eight stripes          150       150       135, 0         4837, 47       0, 0
stripe count and row surplus (section 5)  213       213       143, 0         2402, 44       0, 0
five to eight stripes, tall (section 6)   120       73        55, 0          1045, 47       0, 0
five to eight stripes, tall, new seed     120       72        54, 0          1052, 47       0, 0
random boundary (section 5)               500       305       16, 0          360, 48        0, 0
random boundary, seed of section 6        300       181       14, 0          462, 48        0, 0
random boundary, new seed                 300       172       7, 0           264, 48        0, 0
boundary, short list                      90        60        5, 0           424, 47        0, 0
========================================  ========  ========  =============  =============  =============

Every refused frame (567) set CONFIG_ERR in both builds. The spare-row sweep
and the new tall sweep also passed with the TVALID patterns of seeds 2 and 3,
with a worst figure of 47. Two scratch checks showed that the bench and the
abort path see the change:

* With the frame end not waiting for ``rec_done``, the geometry run fails on
  case unitrows (``extra record: got frame record ... with none expected``),
  because the frame record leaves before the unread rows and they are then
  discarded as idle beats.
* A scratch run put a framing fault (early TLAST, late TLAST, stray TUSER)
  into unread rows 37 to 39 of unitrows. Every frame was aborted with
  REC_FRAMING_ERR after its four region records. The RTL before the change
  kept only three, the fourth being held behind the unread rows.

The sign-off's checks ran on the change at ``-j 3``, with the results below.

=======================  ==============================================================
Run (folder)             Result
=======================  ==============================================================
build/so_bench           design PASS, bench PASS 16 of 16, bench_max_score_latency 49,
                         workload 45 and 1997 pixels per 1000 cycles
build/so_mutants         mutants PASS, 30 of 30 and 19 of 20, survivor 110 (section 8.3)
build/so_coverage        coverage PASS, lines 1668 of 1668, branches 719 of 719
build/so_goals           goal bench_max_score_latency passes at 49, die_area_um2 has no
                         figure without a layout (the goals group errs for it)
make xcheck              XCHECK PASS, 340 samples
make formal              PASS, k-induction at depth 8
=======================  ==============================================================

Timing was not checked. No synthesis or static timing ran on the change, and
the netlist simulations were not run. The bench then had no framing fault in
unread rows and no frame of five or more stripes with unread rows, so the
abort case above rested on the scratch run alone. Section 12 adds both to
the bench.

12. Bench Cases for Tall and Unread-Row Frames
==============================================

The fixes of sections 6 and 11 had been checked by sweeps outside the bench.
The bench now covers both with one new case and one new group of faults,
listed below.

==========  ==================  ==============================================================
Run         Case                Check
==========  ==================  ==============================================================
geometry    tall                2560x16 from 1280x12 at STEP_H = STEP_V = 32768, the frame of
                                section 6. Five stripes, taps read rec lines 0 to 9 of 12, so
                                the four stripe records wrap while the rec stream is in the
                                unread lines. Every record is compared, and the worst score
                                latency of the case must not exceed 60 cycles.
malformed   unitrows            early TLAST in line 35, late TLAST at the end of line 37 and a
                                stray TUSER in line 39, where the taps read lines 0 to 33 of 40
malformed   tall                early TLAST in line 11 of stripe 4
==========  ==================  ==============================================================

For each fault the rec stream is held at the faulty beat until every source
beat has been taken and 100 more cycles have passed, and then released.
Every region record of the frame must leave before the aborted frame record,
and STATUS must show REC_FRAMING_ERR and ABORTED. A correct frame follows
each fault. The bench also fails every case of the ratios, geometry and
detail runs, and the workload, whose worst score latency is above 60 cycles.
Before this, the figure was only printed and judged by the goals group, so a
miss such as that of section 8.5 passed the bench.

The runs below used a Verilator build of the bench in scratch trees. The rows
marked "tall only" used a scratch copy of the bench whose geometry run holds
only case tall and whose malformed run holds only the fault in tall, so that
the earlier failures on case unitrows do not hide them. The rows marked
"committed" used the bench of this change as it stands. RTL 0de4f6f has
neither fix, and b9b168b has the stripe-record fix of section 6 but not the
latency fix of section 11.

==========  ====================  ==================================================================
RTL         Bench and run         First error
==========  ====================  ==================================================================
0de4f6f     tall only, geometry   case tall aborted after 8 region records (core cycle 4502)
0de4f6f     tall only, malformed  frame aborted before the faulty beat was sent
b9b168b     tall only, geometry   case tall: score latency 111 core cycles, at COL 39 ROW 0
b9b168b     tall only, malformed  39 region records before the aborted frame record, expected 40
0de4f6f     committed, geometry   case unitrows: score latency 271 core cycles, above 60
0de4f6f     committed, malformed  unitrows early TLAST in line 35: 3 region records, expected 4
b9b168b     committed, geometry   as on 0de4f6f
b9b168b     committed, malformed  as on 0de4f6f
52ffdd6     committed, all runs   none, BENCH PASS in all twelve
==========  ====================  ==================================================================

The other ten runs of the committed bench passed on both earlier RTLs.

.. code-block:: text

   ERROR at 4245.858 ns (core cycle 4502): record mismatch at record 8 of frame 0: got frame
   record 1c000000000000000 (TLAST 1, ABORTED 1, FRAME 0, MSSSIM 0, DETAIL 0), expected region
   record 01002fd9fbdfec5dd (TLAST 0, COL 8, ROW 0, SCALES 2, MSSSIM -155715, DETAIL -80419)
   ERROR at 22451.495 ns (core cycle 23809): case tall: score latency 111 core cycles, above 60

On the RTL of 52ffdd6 the geometry run prints a worst latency of 42 cycles for
case tall and 49 over the run (case odd), and the malformed run prints the
lines below.

.. code-block:: text

   unitrows early TLAST on rec, unread line 35: aborted after 4 region records, STATUS 0x00000070
   unitrows late TLAST on rec, unread line 37: aborted after 4 region records, STATUS 0x00000070
   unitrows TUSER on rec, unread line 39: aborted after 4 region records, STATUS 0x00000070
   tall early TLAST on rec, unread line 59: aborted after 40 region records, STATUS 0x00000070

The sign-off's checks ran on the bench of this change at ``-j 3``, with the
results below. The twelve runs take 7.7 s of simulation together.

=======================  ==============================================================
Run (folder)             Result
=======================  ==============================================================
build/so_bench           design PASS, bench PASS 16 of 16, bench_max_score_latency 49,
                         workload 45 and 1997 pixels per 1000 cycles
build/so_coverage        coverage PASS, lines 1668 of 1668, branches 719 of 719
build/so_mutants         mutants PASS, 30 of 30 and 19 of 20, survivor 110 (section 8.3)
=======================  ==============================================================

The netlist simulations were not run with the new bench. Case tall has only
two unread lines in each stripe and is the only bench frame of five or more
stripes with unread lines, so the sweeps of sections 6 and 11 remain the
wider check. A framing fault in the unread lines of a stripe other than the
last, while later stripes still wait, is not in the bench, because the
records kept before the abort then depend on the stream timing.
