.. ===========================================================================
.. bench_1_2.rst : bench cases of release 1.2 on the RTL of release 1.1
.. ===========================================================================

=====================================================
Run Record: Bench Cases of Release 1.2 (bench_1_2)
=====================================================

1. Result
=========

Release 1.2 is a metal revision of release 1.1, and its bench adds seven
cases for three gaps of the release 1.1 bench: score back-pressure at the
densest region records, framing faults in unread rec lines of a stripe that
later stripes follow, and frames with more stripes and larger rec surpluses
than case tall. The cases were run on the RTL of release 1.1 (commit
e13cfb1, rtl/ unchanged since commit c60fbf7) with one assertion added to
pqe_score_out. Every new case passed, so none of them shows a fault of
release 1.1. Run so_bench_new (``signoff run signoff/hawkbit_pqe.toml -j 3
--only design,bench``, bench of eco/release_1_2.patch before its ID change) ended as follows.

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 45 s
   figures: ... bench_pixels_per_kcycle=1997 bench_score_latency=45

The score FIFO's space flag (``out_space_ok``) lags by two cycles, and
markers do reach it on consecutive cycles, but at LANES = 2 the pattern does
not reach the ports. With the FIFO held at its space limit whenever a region
closes, at most 12 entries were occupied and at most 13 records were owed
(section 4).

2. Cases
========

The expected records of every case come from the reference model through
``model/gen_vectors.py`` (tests/cases/README.rst). The geometries are listed
below.

========  ========  =======  ===========  =======  ===========  ============================
Case      Source    Rec      STEP_H/V     Stripes  Unread rec   Purpose
                                                   lines
========  ========  =======  ===========  =======  ===========  ============================
burst     580x68    388x47   43691/43691  2        0            last region column 4 pixels
                                                                wide, last region row 4
                                                                lines, two frames
surplus8  4096x8    2048x16  32768/32768  8        10           largest width, 16 rec lines
                                                                where the taps read 0 to 5
surplus6  3072x24   1024x22  21845/16384  6        14           22 rec lines where the taps
                                                                read 0 to 7
========  ========  =======  ===========  =======  ===========  ============================

The new bench cases, the run that holds each and its expected outcome are
listed below. Each prints a line ``CASE label PASS`` or ``CASE label FAIL``.

=================  =========  =============================================  ==============================
Label              Run        Stimulus                                       Expected outcome
=================  =========  =============================================  ==============================
burst_drip         stalls     frame 0 of burst, both streams always valid,   all 21 records once and in
                              score_tready low, one record let through each  order, STATUS clear, no
                              time both inputs stood still for 70 to 110     assertion
                              cycles
burst_drip3        stalls     frame 1 of burst, one to three records let     as above
                              through at a time
surplus8           geometry   whole frame, 10% TVALID gaps, score_tready     65 records as the model,
                              high                                           latency at most 60 cycles
surplus6           geometry   as surplus8                                    49 records, latency as above
tall_stripe1       malformed  early TLAST in rec line 10 of stripe 1 of 5    16 region records (stripes 0
                                                                             and 1), then the aborted frame
                                                                             record, REC_FRAMING_ERR
surplus8_stripe3   malformed  TLAST missing at the end of rec line 15 of     32 region records (stripes 0
                              stripe 3 of 8                                  to 3), then as above
surplus6_stripe0   malformed  TUSER in rec line 8 of stripe 0 of 6           8 region records (stripe 0),
                                                                             then as above
=================  =========  =============================================  ==============================

In a fault case the rec stream is held at the faulty beat until the source
has sent the stripe of the fault and 100 more cycles have passed. The regions
of that stripe and the stripes before need no rec line from the fault on,
and those of later stripes need rec lines that follow it, so the records
kept before the abort do not depend on the stream timing. The existing fault
in the last stripe of tall uses the same procedure, which there waits for the
whole source frame as before. Every fault is followed by a correct frame
(surplus6 after its own fault).

The drip cases give a credit only after the inputs have stood still for
longer than the score latency, so every record in flight has been queued and
none leaves while the next regions close. A credit given while records are
still in flight lets the FIFO drain under the closing regions: a first form
with credits after 1 to 40 still cycles passed on a copy whose reserve was
0, which the final form fails.

3. Results on the RTL of Release 1.1
====================================

The new cases printed the lines below in run so_bench_new. No case failed.

.. code-block:: text

   CASE burst_drip PASS 21 records in order over 21 credits, at most 13 records owed at once
   CASE burst_drip3 PASS 21 records in order over 13 credits, at most 13 records owed at once
   CASE surplus8 PASS 1 frames, 65 records, worst score latency 42 core cycles
   CASE surplus6 PASS 1 frames, 49 records, worst score latency 42 core cycles
   CASE tall_stripe1 PASS tall early TLAST on rec, unread line 22 (stripe 1), aborted after 16 region records
   CASE surplus8_stripe3 PASS surplus8 late TLAST on rec, unread line 63 (stripe 3), aborted after 32 region records
   CASE surplus6_stripe0 PASS surplus6 TUSER on rec, unread line 8 (stripe 0), aborted after 8 region records

The twelve runs passed, and ``a_no_write_when_full`` never fired. The
workload figures are unchanged (1997 pixels per 1000 cycles, score latency
45), and the worst score latency over the runs stays 49 (case odd).

4. Score FIFO Space
===================

A record is owed from the cycle in which its last needed beats have both been
taken until it leaves the port. The bench counts this from the ports and
prints the highest count of each drip case. A copy of pqe_score_out with
counters on its own signals (not committed) gave the figures below for the
stalls run of the bench of eco/release_1_2.patch before its ID change.

=================================================  =====================
Figure                                             Stalls run, RESERVE 6
=================================================  =====================
markers                                            138
markers one cycle after the one before             8
highest occupancy of the 16 entries                12
highest occupancy plus records in flight           13
markers that arrived while out_space_ok was low    at most 2 in a row
=================================================  =====================

Markers arrive on consecutive cycles in every run: the frame marker right
after the last region's, and the marker of a 4-pixel region right after the
region beside it. On the last region row of burst the three come within
three cycles. In burst_drip the marker of the 4-pixel region on row 0
arrived while the flag was still high with 11 records counted, and the last
two markers of the frame arrived with 10 entries occupied and the flag low,
which gave the 13 records above. burst_drip3 ended the same way.

Copies of the RTL with a smaller RESERVE show the margin and that the checks
fail on an overflow. The results are listed below.

========  =========  =========================================================================
RESERVE   Assertion  First failure
========  =========  =========================================================================
6         on         none, all twelve runs pass
3         on         none in the burst cases (only these ran)
2         on         ``a_no_write_when_full`` fires in burst_drip at 21304 ns
1         on         none in the stalls run with the first form of the drip cases, whose
                     other cases (odd and wide) were as in release 1.1
1         off        ``CASE burst_drip FAIL record mismatch at record 2 of frame 0`` (COL 9
                     arrived where COL 2 was expected)
0         on         ``a_no_write_when_full`` fires in case odd of the stalls run at 34148 ns
0         off        burst_drip fails at record 1 of frame 0; case odd fails first in the
                     stalls run
========  =========  =========================================================================

At LANES = 2 the block therefore needs a reserve of three entries, and the
RESERVE of 6 leaves three spare. The weakness of the flag remains for
LANES = 4, which does not elaborate.

5. Earlier RTL
==============

The geometry and fault cases were also run on two RTL commits before the
fixes that case tall was written for, with a copy of the bench that runs only
the new cases (the committed runs stop earlier, on unitrows). The results
are listed below.

==================================  =========================================  =========================================
Case                                RTL 0de4f6f (no stripe-record fix)         RTL b9b168b (no unread-row latency fix)
==================================  =========================================  =========================================
surplus8                            aborted after 8 region records             score latency 757 core cycles
surplus6                            aborted after 7 region records             score latency 713 core cycles
tall_stripe1                        frame aborted before the faulty beat       pass
surplus8_stripe3                    frame aborted before the faulty beat       pass
surplus6_stripe0                    pass                                       pass
==================================  =========================================  =========================================

6. Run Times
============

The simulated time and the wall time of each run are listed below, from runs
so_bench_base (bench of commit f5c68fd) and so_bench_new (eco/release_1_2.patch before its ID change),
each at ``-j 3`` beside other work on the machine. Wall times of unchanged
runs moved by up to 0.5 s between the two, so the simulated time is the
steadier figure.

=====================  ===============  ===============  ==========  ==========
Run                    Simulated, base  Simulated, new   Wall, base  Wall, new
=====================  ===============  ===============  ==========  ==========
workload               198 us           198 us           1.47 s      0.97 s
stalls, seed 2         74 us            119 us           0.41 s      0.58 s
ratios, seed 3         222 us           222 us           1.33 s      1.13 s
ratio_min, seed 4      65 us            65 us            0.44 s      0.37 s
geometry, seed 5       131 us           197 us           1.08 s      1.68 s
detail, seed 6         13 us            13 us            0.12 s      0.10 s
malformed, seed 7      101 us           231 us           0.57 s      1.97 s
reset_core, seed 8     17 us            17 us            0.12 s      0.15 s
reset_apb, seed 9      37 us            37 us            0.19 s      0.18 s
reset_min, seed 10     90 us            90 us            0.49 s      0.73 s
apb, seed 11           20 us            20 us            0.18 s      0.10 s
reset_min, seed 12     81 us            81 us            0.73 s      0.65 s
total                  1049 us          1290 us          7.1 s       8.6 s
=====================  ===============  ===============  ==========  ==========

The bench check took 40 s in so_bench_base and 45 s in so_bench_new, of
which the build takes about 30 s. Run back to back on an otherwise equal
load, the two bench binaries took 5.4 s and 9.4 s of wall time for the
twelve runs.

7. Coverage and Mutants
=======================

Run so_func (``signoff run signoff/hawkbit_pqe.toml -j 3 --only
design,bench,coverage,mutants``, eco/release_1_2.patch before its ID change) passed every group, with
the figures below. They equal those of release 1.1.

==========  ==============================================  ==============================================
Check       Release 1.1                                     so_func
==========  ==============================================  ==============================================
lines       1668 of 1668                                    1668 of 1668 (100%)
branches    719 of 719                                      719 of 719 (100%)
mutants     30 of 30, 19 of 20 in control (survivor 110)    30 of 30, 19 of 20 in control (survivor 110)
==========  ==============================================  ==============================================

8. Revision ID
==============

Release 1.2 reads ID 0x50514502. With the bench's ID set to that value, the
bench on the RTL of release 1.1 failed the five runs that read ID and passed
the other seven. The first lines of the failures are listed below.

.. code-block:: text

   apb:              ID: 0x000 read 0x50514501, expected 0x50514502
   reset_apb:        APB reset 0 in mid-frame, ID read in the first cycle after release:
                     0x000 read 0x50514501, expected 0x50514502
   reset_core:       core reset in mid-traffic: ID read 0x50514501 after the core reset
   reset_min, 10:    APB reset in random traffic, ID read in the first cycle after release:
                     0x000 read 0x50514501, expected 0x50514502
   reset_min, 12:    ID read 0x50514501 during random traffic

These runs stop at the ID read, so on the RTL of release 1.1 the rest of them
is not exercised with that bench.

9. Not Run
==========

The gate-level simulations, ``make unit`` and the four-state check were not
run with the new cases. The drip cases were run at one seed only, and the
burst frame has one 4-pixel region per region row. The reserve figures of
section 4 rest on copies of the RTL that were not committed.
