.. ===========================================================================
.. widths.rst : widths of sums and products against their ranges
.. ===========================================================================

================================================
Run Record: Widths of Sums and Products (widths)
================================================

1. Result
=========

Release 1.2 held the scale-1 region sum of ``pqe_pool`` in a 25-bit operand
register (``shared_operand_next``), while the sum reaches 2^26. Commit 31241fb
widens that register to 27 bits. Every other register, wire and expression in
rtl/ that holds a sum, product, difference, accumulator or a slice of one was
then compared with the largest magnitude that the specification allows there,
over every setting that the arming check accepts and every pixel value. Each
one holds its full range, so the RTL of commit 31241fb is kept as it is.

One place cannot be bounded from the specification. The region MSSSIM field
is 24 bits, and NORM can be programmed far above the value that matches the
weights (section 4).

The project bench did not show the fault because its largest scale-1 sum is
29,360,128, below 2^25. Probe cases that bring every pool sum to its bound
fail on release 1.2 and pass on commit 31241fb (section 5).

2. Ranges
=========

The bounds below follow from pixels of 0 to 255 at every scale (2x2 rounded
means), from the register ranges of interface section 2.2 and from the
arming rules of specification section 9.2. Bounds are magnitudes.

==================================  ==========================================  ==============================
Quantity                            Bound                                       Cause
==================================  ==========================================  ==============================
block SX, SY / SXY / SS             4,080 / 1,040,400 / 2,080,800               16 pixels
window Sx, Sy / Sxy / Sss           16,320 / 4,161,600 / 8,323,200              64 pixels
C1, C2 / FLOOR                      2^24 - 1 / 65,536                           register, arming check
WEIGHT / NORM                       131,071 / 2,097,151                         17-bit and 21-bit fields
N1, D1                              549,462,015                                 2 * 16,320^2 + C1
N2                                  -133,171,199 to 149,948,415                 half 0 and half 255, C2 1 or max
D2                                  149,948,415                                 as N2
term logarithm L                    -2^20 to 0                                  t = 1 at FLOOR = 1
sum S_j of a region                 2^(28-2j)                                   (16/2^j)^2 windows
mean_j                              1,048,705 (j = 0), 1,048,641 (j = 1),       10 * RECIP[10] = 65,540 and
                                    2^20 (j = 2 to 4)                           6 * RECIP[6] = 65,538
acc of a region                     687,215,017,789, below 2^40                 every WEIGHT 131,071
Haar block detail / DS, DU          765 / 783,360                               1,024 blocks a region
DETAIL                              1,283,148                                   LD(783,361)
filter sum of four taps, with 32    -130,528 to 129,572                         taps -128 or 127, pixels 255
px                                  268,369,920                                 4,095 * 65,536 in bypass
==================================  ==========================================  ==============================

The mean exceeds 16.0 because RECIP[n] is rounded, so n * RECIP[n] can be
above 65,536.

3. Places Checked
=================

Each place is listed below with its width, the largest value that it must
hold and the reason why the width is enough. Units are named without their
``pqe_`` prefix, and upscale stands for both filters. A width marked s is
signed.

==========  ===============================  ======  ========================  ========================================
Unit        Place                            Bits    Largest value             Reason
==========  ===============================  ======  ========================  ========================================
blocksum    partial sx, sy                   10      1,020                     4 pixels
blocksum    partial sxy                      18      260,100                   4 products
blocksum    partial sss                      19      520,200                   8 squares
blocksum    record sx, sy                    12      4,080                     specification 5.1
blocksum    record sxy                       20      1,040,400                 specification 5.1
blocksum    restored_squares, accumulate     21      2,080,800                 SSH keeps 20 bits, parity restores bit 0
blocksum    column sx, sy / sxy / sss        13/     8,160 / 2,080,800 /       two blocks
                                             21/22   4,161,600
blocksum    window sums, window_t            14/     16,320 / 4,161,600 /      four blocks
                                             22/23   8,323,200
pyramid     rounded_mean                     10      1,022                     four pixels plus 2
pyramid     pair sums                        9       510                       two pixels
upscale     half_product                     12 s    -1,920 to 1,905           tap times a 4-bit nibble
upscale     pair_q                           18 s    -65,248 to 64,802         two taps plus 32
upscale     sum before the shift             19 s    -130,528 to 129,572       four taps plus 32
upscale     scaled                           13 s    -2,040 to 2,024           sum >>> 6, then clamped
upscale_h   lane_step, start_sum, move_sum   19      327,679                   65,535 + 4 * 65,536
seq         gen_px_q, gen_acc_q              31 s    268,369,920               px of any column
seq         gen_stride_q / gen_addend_q      30/27   2^25                      512 * STEP_H, 4 * STEP_H * 2^7
seq         gen_ix_first, gen_ix_last        15 s    -1 to 4,095               bits 30:16 of px
seq         offset_h, offset_v               31 s/   -24,576 to 0              (STEP - 65,536) / 2
                                             17 s
seq         rd_frac_sum                      17      131,071                   fraction plus STEP_V
seq         beat, line, stripe, entry        8/12/   143 / 4,095 / 8 / 255     576-pixel lines, 4096-line
            counters                         4/9                               frames, eight stripes
regs        digit_product / pair_sum         18/20   196,605 / 983,025         3 and 15 times a 16-bit step
regs        low_sum / last_product           24/28   16,711,425 / 268,365,825  (Ws - 1) * STEP_H
regs        last_column, step_single         12/16   4,095 / 57,557            exact whenever the other arming
                                                                               rules pass (Ws 4,096, STEP_H 57,557)
regs        frame_count                      32      wraps                     interface 2.2
haar        vertical term / detail           9/11    510 / 765                 the detail is convex, so its largest
                                                                               value lies on a corner of the cube
haar        region_ds, region_du             21      783,360                   1,024 blocks
eval        c1_c2                            25      33,554,430                C1 + C2
eval        square_x_c1_s1 / square_y_s1     30/28   283,119,615 /             Sx^2 + C1, Sy^2 below 2^28
                                                     266,342,400
eval        cross_low_c1_s1 / cross_high_s1  30/21   20,922,495 / 2,072,640    16,320 * 254 + C1, 16,320 * 127
eval        sxy_c_s1, sss_c_s1               30      566,239,230               128 * Sxy + C1 + C2
eval        n1, d1 / n2 / d2                 30/     section 2                 d2 is a difference modulo 2^30 whose
                                             31 s/                             result is in range
                                             30
eval        shift_s3 to shift_s8             8 s     -44 to 74                 15 + four 5-bit counts, and carries
eval        mantissa partial products, sums  22/21/  below 2^32                16-bit times 16-bit
                                             21/32
eval        product, w_s9                    33/32   below 2^32                mU below 2^16, r at most 2^16
eval        floor_scaled, floor_limit_s9     49/33   65,536 * 2^31             bits 48:32 fold into one flag, and w
                                                                               is below 2^32
recip       base, slope, descent, estimate   24/8/   checked                   every mantissa 2^15 to 2^16 - 1
                                             15/17
recip       residue                          18      62,848                    kept modulo 2^18, so its sign is exact
                                                                               while the excess is below 2^17
log2        rise / increment / interpolated  11/21/  1,466 / 1,499,718 /       checked against the model
                                             26      below 2^26
log2        log_value                        21      -2^20 to 0, LD below      5-bit exponent, 16-bit fraction
                                                     22 * 2^16
pool        log_value, log_wide              21 s/   -2^20                     term logarithm
                                             29 s
pool        total, scale j                   29-2j   2^(28-2j)                 sum_mask(j)
pool        shared_operand                   29      2^28                      S_0
pool        shared_operand_next              27      2^26                      S_1 (25 bits before 31241fb)
pool        shared_pass                      25      2^24                      passes only at RECIP[1], S_0 with
                                                                               nx_0 = 1 and ny_0 = 16
pool        shared_part / shared_sum         33/45   below 2^41                operand times 16-bit factor
pool        shared_value                     25      16,778,240                x_0 at ny_0 = 16
pool        third / third_scaled             25/41   2^24 / below 2^40         S_2, times 21,845
pool        x3, half_x3, half_y3             23      2^22                      S_3
pool        y4_snap                          21      2^20                      S_4
pool        weight_factor                    21      2,097,151                 means (section 2) and NORM
pool        weight_operand                   25      10,486,068                ceil(acc / 2^16), and WEIGHT
pool        weight_low to weight_high        31/30   full products             25 times 6 and 5 bits
pool        accumulator                      41      687,215,017,789           section 2
pool        score_sum[39:16]                 24      see section 4             MSSSIM field, exact modulo 2^24
pool        ds_plus, du_plus / detail        22/     783,361 / 1,283,148       section 2
                                             22 s
pool        msssim_total / detail_total      36 s/   2^35 / 5,255,774,208      4,096 regions of 24-bit and 22-bit
                                             34 s                              values
pool        product                          48      modulo 2^48               only bits 47:24 are read, and the
                                                                               frame score fits 24 bits
pool        rate / remainder                 25/6    2^24 / 63                 RF at one region, remainder below the
                                                                               divisor of at most 64
window      window_count / push_count        5/2     16 / 3                    counts
window      count                            3       6                         queue of 6, at most 5 seen
score_out   stored / occupancy / in_flight   4/5/5   15 / 16 / 3 seen          FIFO of 16
score_out   frame_number                     14      wraps                     interface 3.2
==========  ===============================  ======  ========================  ========================================

4. Open Item: MSSSIM Field and NORM
===================================

Specification 7.2 says that NORM[J] is programmed with the weights, as
65536 * 65536 / (WEIGHT[0] + .. + WEIGHT[J]). With such a NORM the region
MSSSIM stays near the weighted mean of the means, about 2^20, and fits its
24-bit field. The registers accept any NORM up to 2,097,151, however, and the arming
check does not compare it with the weights. With the default weights, any
NORM[4] above 524,240 can take a region whose windows all sit at FLOOR = 1
past -2^23. With every WEIGHT at 131,071, NORM[4] at 2,097,151 and every
window at FLOOR = 1, the specification gives -335,541,601 for such a region,
a 30-bit value.

The RTL forms A * NORM in full and sends the low 24 bits of MSSSIM (+2,719
in that example), and the frame score then sums those 24-bit values. The
specification does not say what the record holds in this case, and the model
stops at its 24-bit check. A wider register cannot help, because the field
is part of the record format. The range needs a rule in the specification,
for example a bound on NORM[J] * (WEIGHT[0] + .. + WEIGHT[J]) or a refusal
at ARM. Until then the place stays unbounded.

5. Runs
=======

5.1 Bounds, reciprocal and logarithm
------------------------------------

The bounds of section 2 were computed from the model's own RECIP and
formulas. The reciprocal of ``pqe_recip`` was computed as the RTL does for
every mantissa from 2^15 to 2^16 - 1. The estimate is exact or one low in
every case, the residue split into its two partial products equals the full
product modulo 2^18, and estimate plus correction equals ceil(2^31 / m)
for all 32,768 mantissas. The logarithm of ``pqe_log2`` was computed as the
RTL does for every term value 1 to 65,536, every detail value below 2^17 and
every 97th value up to 2^22. It agreed with the model in every case.

5.2 Probe cases
---------------

Probe cases were written with ``model/gen_vectors.py`` and run on a copy of
the bench (not committed) that adds one run for a case named by a plusarg and
monitors that record the largest value of the places under test. Verilator
5.046 built it twice, on the RTL of commit 31241fb and on that of release 1.2
(commit a55f481). Bypass cases use STEP_H = STEP_V = 65536 and a
reconstructed image of the same size. The cases are listed below.

==========  =========  =================================================  ==================================
Case        Source     Settings other than reset values, and images       Places at their bound
==========  =========  =================================================  ==================================
scale1cut   192x192    bypass, C2 1, uniform random source (Xorshift      S_1 = -2^25 in regions (1,1),
                       seed 4001, one draw a pixel row by row), rec 255   (1,2), (2,1), (2,2)
                       minus source, so every window has N2 below 0
floor256    256x256    bypass, C2 1, FLOOR 1, every WEIGHT 131,071, NORM  every S_j at 2^(28-2j), acc,
                       matched, natural source seed 3002, rec inverted    weight_operand
floor104    104x104    as floor256, seed 3003                             mean_0 1,048,705 at 10 x 10
floor68     68x128     as floor256, seed 3009                             shared_pass at 2^24 (nx_0 = 1)
haarmax     128x128    bypass, source 255 at even x and y and 0           region_ds and region_du 783,360,
                       elsewhere, rec 0, then the two swapped             DETAIL -1,283,148 and +1,283,148
coefmax     256x64     rec 172x43, STEP 43691, taps 127 at phase 13,      both filter sums at -130,528 and
                       -128 at phase 8, 127 and -128 alternating at       129,572
                       phase 2, rec pixels random 0 or 255
cmax        128x64     bypass, C1 and C2 2^24 - 1, three frames: natural  d1 549,462,015, n2 and d2
                       source seed 3007 with rec inverted, all 255, and   149,948,415
                       stripes 0/255 on both
widestep    4096x8     rec 3596x8, STEP 57557, natural content            px of column 4,095, the arming
                                                                          product 4,095 * 57,557
==========  =========  =================================================  ==================================

The results are listed below. Release 1.2 fails every case that takes a
scale-1 sum past 2^25 at its first such region.

==========  ========================  ================================================================
Case        Commit 31241fb            Release 1.2 (a55f481)
==========  ========================  ================================================================
scale1cut   BENCH PASS, 10 records    record 4, region (1,1): MSSSIM -374,566, expected -524,288
floor256    BENCH PASS, 17 records    record 0, region (0,0): MSSSIM -877,353, expected -1,048,537
floor104    BENCH PASS, 5 records     as floor256
floor68     BENCH PASS, 5 records     as floor256
haarmax     BENCH PASS, 10 records    BENCH PASS
coefmax     BENCH PASS, 5 records     BENCH PASS
cmax        BENCH PASS, 9 records     BENCH PASS
widestep    BENCH PASS, 65 records    BENCH PASS
==========  ========================  ================================================================

A further case, floor256 with every NORM at 2,097,151, was checked against
expected records that keep the low 24 bits of each region score and sum those
for the frame. It passed, which confirms the behaviour of section 4.

The twelve runs of the project bench were also run on the monitored copy at
commit 31241fb, and all passed. Their largest sums were 125,829,120 at scale 0
and 29,360,128 at scale 1, and the window queue held at most 5 entries.

5.3 Sign-off
------------

``signoff run signoff/hawkbit_pqe.toml --only design,bench -j 3`` on commit
31241fb ended as follows.

.. code-block:: text

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 90 s
   figures: bench_stream_from_ns=155 bench_stream_to_ns=1.9749e+05 bench_lanes=2 bench_pixels_per_kcycle=1997 bench_score_latency=45
   SIGNOFF PARTIAL hawkbit_pqe (not signed off): 2 passed; not run: lock, coverage, mutants, ...

5.4 Not run
-----------

No synthesis, layout or timing run was made, so the effect of the 27-bit
operand register on the shared multiplier's paths is not measured. Its two
new bits pass through the same one-level select as the others. Gate-level
simulation, coverage and mutants were not run. LANES = 1 and 4 do not
elaborate, so only LANES = 2 was checked, although the bounds of the lane
steps cover LANES = 4.
