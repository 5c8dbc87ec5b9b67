.. ===========================================================================
.. specification.rst : Hawkbit-PQE block specification
.. ===========================================================================

==========================================
Hawkbit-PQE Perceptual Quality Estimator
==========================================

1. Overview
===========

Hawkbit-PQE compares the reconstructed luma of one encoder rendition with the
source luma and returns a multi-scale SSIM score and a detail-loss ratio for
every 64x64 source region and for every frame. Each transcoder chip carries
eight instances, one for each encode pipe, and each returns its scores to the
rate control of its pipe.

The reconstructed image is upscaled to source resolution by a 4-tap polyphase
filter (vertical, then horizontal). Both images are reduced by 2x2 averaging to
five scales. At each scale, sums, squares and cross products are taken over
4x4 blocks, and 8x8 windows at a stride of 4 are built from two block rows.
Each window gives a contrast-structure term (scales 0 to 3) or an SSIM term
(scale 4) through one shared reciprocal. The terms are pooled as base-2
logarithms per region and per frame. A Haar detail-loss ratio is taken at full
resolution over the same regions.

The block is one flat level named ``hawkbit_pqe`` in ASAP7, restricted to the
yield-approved cell list (section 11). It has two clocks, ``core_clk`` at
943 ps and ``apb_clk`` at 5 ns.

1.1 Main figures
----------------

The figures that the design is built to are listed below.

===================================  ======================================
Item                                 Value
===================================  ======================================
core_clk                             943 ps (1.06 GHz), SS 0.63 V 100 C
apb_clk                              5 ns, asynchronous to core_clk
Full-resolution lanes (LANES)        2 (parameter, 1, 2 or 4)
Throughput                           LANES source pixels a cycle, at most,
                                     and at least 95% of it sustained
Stripe core width                    512 source pixels
Stripe line                          at most 576 source pixels
Largest frame                        4096 x 4096 source pixels
SRAM macros                          12 x fakeregfile_128x64
Score latency                        at most 60 core_clk cycles
===================================  ======================================

2. Frame Format and Streaming
=============================

2.1 Geometry
------------

The source frame is ``Ws`` x ``Hs`` pixels and the reconstructed frame is
``Wr`` x ``Hr`` pixels. ``Ws``, ``Hs`` and ``Wr`` must be multiples of 4 and
at least 8. ``Hr`` must be at least 1. Widths and heights are at most 4096.

The frame is processed in stripes. Stripe ``s`` (``s = 0 .. ceil(Ws/512)-1``)
has its core at source columns ``[512s, min(512s+512, Ws))``. The source lines
of a stripe start 64 pixels left of the core, except on stripe 0:

* ``x0(s) = max(0, 512s - 64)``
* ``x1(s) = min(512s + 512, Ws)`` (exclusive)

A 1920-pixel frame therefore streams 512 + 576 + 576 + 448 = 2112 source
pixels a line.

2.2 Upscaling positions
-----------------------

The upscaler maps source position ``x`` to reconstructed position ``px(x)`` in
unsigned 16.16 fixed point with the programmed step ``STEP_H`` (reconstructed
pixels per source pixel, Q16). Centres of pixels are aligned:

* ``off_h = floor((STEP_H - 65536) / 2)`` (a signed value)
* ``px(x) = x * STEP_H + off_h``
* ``ix(x) = floor(px(x) / 65536)``, which can be -1 at ``x = 0``
* ``phx(x) = floor(px(x) / 4096) mod 16``

The vertical position ``py(y)``, ``iy(y)`` and ``phy(y)`` follow from
``STEP_V`` in the same way.

2.3 Reconstructed stripe columns
--------------------------------

For each stripe the fetch unit sends the reconstructed columns
``[c0(s), c1(s))``, aligned to whole beats:

* ``c0(s) = 4 * floor(max(0, ix(x0(s)) - 1) / 4)``
* ``c1(s) = min(Wr, 4 * ceil((ix(x1(s) - 1) + 3) / 4))``

The line window holds 512 columns, so ``c1(s) - c0(s)`` must not exceed 512.
Write ``px(x0) = 65536*ix(x0) + f`` with ``f`` in ``[0, 65536)``, and
``D = ix(x1-1) - ix(x0)``. The count is the smallest multiple of 4 that is at
least ``D + 4 + a``, where ``a = (ix(x0) - 1) mod 4`` can take any value from 0
to 3, so every stripe fits when ``D + 7 <= 512``. Over a full stripe line of
576 pixels, ``D = floor((f + 575*STEP_H) / 65536)``, which is at most 505 for
every ``f`` when ``575*STEP_H <= 505*65536``, that is ``STEP_H <= 57557``.
The smallest accepted ratio is therefore 65536/57557 = 1.1386. At 57558 some
alignment needs 516 columns, so a larger step is refused when the frame is
armed (section 9.2).

The horizontal filter clamps its taps at column ``Wr - 1`` correctly only
while the centre column of the last source pixel lies inside the rendition, so
a frame with ``ix(Ws-1) > Wr`` is refused when it is armed (section 9.2).
Beyond that boundary the last region column is scored wrongly or the streams
stall. For example, ``Ws = 1024`` at ``STEP_H = 16384`` gives
``ix(1023) = 255``, so ``Wr = 252`` is refused and ``Wr = 256`` is accepted.

The rule also gives every stripe at least one beat of reconstructed columns.
Every stripe has ``x0(s) <= Ws - 1`` and ``ix`` does not decrease, so
``ix(x0(s)) <= Wr`` and ``c0(s) <= max(0, Wr - 1)``. Both ``c0(s)`` and ``Wr``
are multiples of 4, so ``c0(s) <= Wr - 4``. Before the cut at ``Wr``,
``c1(s)`` is at least ``c0(s) + 4``, so every stripe of an accepted frame sends
at least 4 columns.

No such rule applies to the height. The vertical filter clamps its row taps at
``Hr - 1`` for any ``iy(Hs-1)``, so a reconstructed frame shorter than the
source positions need is scored like any other.

When ``STEP_H = STEP_V = 65536`` the upscaler is bypassed. The reconstructed
geometry must then equal the source geometry, and each reconstructed stripe
line carries the same columns as the source stripe line.

2.4 Stream order
----------------

Both streams carry four 8-bit pixels a beat, the leftmost pixel in bits 7:0.
For each stripe in turn, the source stream carries lines ``y = 0 .. Hs-1``
of columns ``[x0(s), x1(s))``, and the reconstructed stream carries lines
``n = 0 .. Hr-1`` of columns ``[c0(s), c1(s))`` (in bypass, ``[x0(s), x1(s))``).
TUSER is 1 on the first beat of a frame only, and TLAST is 1 on the last beat of
every stripe line. The two streams are independent: the block interleaves them
through TREADY, and the scores do not depend on that timing.

Every reconstructed line of every stripe is sent, whether or not the upscaler
needs it. Lines that are not needed are taken and discarded. Region records do
not wait for them, but the frame record is queued only after the last
reconstructed beat of the frame has been taken.

3. Upscaler
===========

The 16 phases of the filter each have four signed 8-bit taps ``C[p][0..3]``
(register COEF), scaled by 64. One table serves both directions.

3.1 Vertical filter
-------------------

For source line ``y`` and reconstructed column ``c``:

* rows ``r_k = clamp(iy(y) - 1 + k, 0, Hr - 1)`` for ``k = 0..3``
* ``V(y, c) = clamp(floor((sum_k C[phy(y)][k] * R(r_k, c) + 32) / 64), 0, 255)``

The line window in SRAM holds four reconstructed lines. Because ``STEP_V`` is at
most 65536, ``iy`` advances by at most one row for each source line.

3.2 Horizontal filter
---------------------

For source pixel ``(x, y)``:

* columns ``c_k = clamp(ix(x) - 1 + k, 0, Wr - 1)``
* ``U(x, y) = clamp(floor((sum_k C[phx(x)][k] * V(y, c_k) + 32) / 64), 0, 255)``

In bypass ``U(x, y)`` is the reconstructed pixel itself.

4. Pyramid
==========

Scale 0 is the source image ``S`` and the upscaled image ``U``. Each coarser
scale is the rounded mean of 2x2 pixels of the one below it:

``P[j+1](x, y) = floor((P[j](2x,2y) + P[j](2x+1,2y) + P[j](2x,2y+1) + P[j](2x+1,2y+1) + 2) / 4)``

for ``x < floor(W/2^(j+1))`` and ``y < floor(H/2^(j+1))``. Within a stripe the
coordinates are global: ``x0(s)`` is a multiple of 64, so every 2x2 group and
every block of scales 0 to 4 lies wholly inside one stripe line.

5. Window Statistics
====================

5.1 Block records
-----------------

At each scale a block is 4x4 pixels of the two images (``x`` from the source,
``y`` from the upscaled image). Its record holds:

==========  =====  ==========================================
Field       Bits   Content
==========  =====  ==========================================
SX          12     sum of x
SY          12     sum of y
SXY         20     sum of x*y
SSH         20     floor(sum of (x*x + y*y) / 2)
==========  =====  ==========================================

The bit that SSH drops equals the parity of SX + SY, because ``x*x`` has the
parity of ``x``. The full sum is restored as ``SS = 2*SSH + ((SX + SY) mod 2)``.

5.2 Windows
-----------

Window ``(bx, by)`` of scale ``j`` covers scale-``j`` pixels
``[4bx, 4bx+8) x [4by, 4by+8)``, the 2x2 blocks from ``(bx, by)``. Its sums
``Sx``, ``Sy``, ``Sxy`` and ``Sss`` are the sums of the four blocks' SX, SY,
SXY and restored SS.

A window is evaluated when it lies inside the frame,
``4bx + 8 <= floor(Ws/2^j)`` and ``4by + 8 <= floor(Hs/2^j)``. Its centre is
source pixel ``(cx, cy) = ((4bx+4) * 2^j, (4by+4) * 2^j)``. It is evaluated in
the stripe whose core holds ``cx`` and pooled into the region
``(floor(cx/64), floor(cy/64))``. A window pooled into a region ends at or
before the region's right and bottom edges, so the region's score can leave
once the region's bottom-right pixel has been taken.

6. Evaluator
============

6.1 Terms
---------

For each window of scale ``j`` (C1 and C2 from their registers):

* ``a = Sx*Sy``, ``q = Sx*Sx + Sy*Sy``
* ``N1 = 2a + C1`` and ``D1 = q + C1``
* ``N2 = 2(64*Sxy - a) + C2`` and ``D2 = 64*Sss - q + C2``

The term is the contrast-structure ratio ``N2/D2`` for scales 0 to 3 and the
SSIM ``N1*N2 / (D1*D2)`` at scale 4. Both are formed as ``N2 * X / (D1*D2)``,
with ``X = D1`` below scale 4 and ``X = N1`` at scale 4, so one reciprocal of
``D1*D2`` serves every window. ``D2`` is at least C2 because
``64*Sum(x*x) >= (Sum x)^2``.

6.2 Fixed-point steps
---------------------

``norm(v)`` for ``v >= 1`` gives a 16-bit mantissa ``m`` in ``[2^15, 2^16)``
and an exponent ``e = bitlength(v) - 1``:
``m = floor(v / 2^(e-15))`` when ``e >= 15``, else ``m = v * 2^(15-e)``.

If ``N2 <= 0`` the term is 0. Otherwise:

1. ``(mD1,eD1) = norm(D1)``, ``(mD2,eD2) = norm(D2)``,
   ``(mX,eX) = norm(X)``, ``(mN,eN) = norm(N2)``.
2. Both products are normalised alike. ``t = mD1*mD2``: if ``t >= 2^31``,
   ``mP = floor(t/2^16)`` and ``eP = eD1+eD2+1``, else ``mP = floor(t/2^15)``
   and ``eP = eD1+eD2``. ``u = mN*mX`` gives ``mU`` and ``eU`` from ``eN+eX``
   in the same way.
3. Reciprocal: ``r = ceil(2^31 / mP)``, exactly, in ``(2^15, 2^16]``. It is
   rounded up so that a window whose numerator equals its denominator gives
   exactly 1.0 after saturation, and identical images score 0.
4. ``w = mU*r`` and ``sh = 15 + eP - eU``. The term in Q16 is 65536 when
   ``sh < 0``, else ``min(65536, floor(w / 2^sh))``.

6.3 Clamp
---------

Before the logarithm, each term is raised to the floor ``FLOOR`` (Q16,
default 256, which is 2^-8). An anti-correlated window gives ``N2 <= 0`` and
therefore pools as the floor.

7. Logarithm and Pooling
========================

7.1 Base-2 logarithm
--------------------

A table gives ``T[k] = round(65536 * log2(1 + k/64))`` for ``k = 0..64``
(``T[0] = 0``, ``T[64] = 65536``). For a 16-bit fraction ``f``:

``frac(f) = T[i] + floor((T[i+1] - T[i]) * (f mod 1024) / 1024)``, ``i = floor(f/1024)``

* Term logarithm, for ``t`` in ``[1, 65536]``: ``e = bitlength(t) - 1``,
  ``f = t * 2^(16-e) - 65536``, ``L(t) = (e - 16)*65536 + frac(f)`` (Q16,
  between -16 and 0).
* Detail logarithm, for ``v`` in ``[1, 2^22)``: ``e = bitlength(v) - 1``,
  ``f = v * 2^(16-e) - 65536`` when ``e <= 16``, else
  ``f = floor(v / 2^(e-16)) - 65536``, and ``LD(v) = e*65536 + frac(f)``.

7.2 Region score
----------------

For a region and scale ``j``, ``Sj`` is the sum of ``L`` over the region's
windows, and ``nx_j``, ``ny_j`` are the numbers of window columns and rows
pooled into it (each at most ``16/2^j``). The scales present form a prefix
``0..J``, since a window of scale ``j+1`` contains the window of scale ``j``
with the same centre. With ``RECIP[n] = floor((131072 + n) / (2n))``
(``round(65536/n)``, ``n = 1..16``):

* ``mean_j = floor(floor(Sj * RECIP[nx_j] / 65536) * RECIP[ny_j] / 65536)``
* ``acc = sum over j <= J of WEIGHT[j] * mean_j``
* ``MSSSIM = floor(floor(acc / 65536) * NORM[J] / 65536)``

``NORM[J]`` must be programmed with the weights to
``65536 * 65536 / (WEIGHT[0] + .. + WEIGHT[J])``, rounded, so that a region
without its coarse scales pools with its exponents renormalised. Every score
then fits its 24-bit field, and scores are not defined for other values of
``NORM[J]``. With ``Ws`` and ``Hs`` multiples of 4, every region has at least
one scale-0 window.

7.3 Detail-loss ratio
---------------------

A Haar block is the 2x2 group ``[a b; c d]`` at even source coordinates. Its
detail is ``|a+b-c-d| + |a-b+c-d| + |a-b-c+d|``. For each region, ``DS`` and
``DU`` are the sums of the details of its Haar blocks in ``S`` and ``U``
(Haar blocks of overlap columns belong to the previous stripe).

``DETAIL = LD(DU + 1) - LD(DS + 1)`` (Q16, negative where detail is lost).

7.4 Frame score
---------------

With ``NR = ceil(Ws/64) * ceil(Hs/64)`` regions and ``RF = floor(2^24 / NR)``:

* ``FRAME_MSSSIM = floor(sum of region MSSSIM * RF / 2^24)``
* ``FRAME_DETAIL = floor(sum of region DETAIL * RF / 2^24)``

Divisions written ``floor`` round towards minus infinity on signed values.

8. Score Output
===============

Each region gives one 64-bit record when its last pixel has been processed.
Records leave in stripe order, then region row, then region column. The frame
record follows the last region record and carries TLAST. The formats are in
doc/interface.rst.

The score port has a 16-entry FIFO. When the FIFO could not take every record
that the pipeline may still produce, both stream inputs are stalled, so the
pipeline itself never stops and no record is lost.

9. Control
==========

9.1 Settings
------------

Settings (geometry, steps, coefficients, constants, weights) can be written
only while the block is idle, which is neither armed nor busy. A write while
armed or busy is refused with PSLVERR and has no effect, so every frame runs
on one complete set of settings.

9.2 Arming
----------

Software arms each frame by writing CTRL.ARM after the previous frame record
and any new settings. Arming checks the settings. It is refused, with
STATUS.CONFIG_ERR set and no frame started, when any of the following holds:

* ``Ws``, ``Hs`` or ``Wr`` is not a multiple of 4 or is below 8, ``Hr`` is 0,
  or any width or height is above 4096
* not in bypass, and ``STEP_H > 57557``, ``STEP_H < 16384``,
  ``STEP_V > 65536`` or ``STEP_V < 16384``
* not in bypass, and ``ix(Ws-1) > Wr``, so that the last source pixel maps
  beyond the rendition (section 2.3)
* in bypass, and the reconstructed size differs from the source size
* ``C1`` or ``C2`` is 0, or ``FLOOR`` is 0 or above 65536

While the block is idle, both TREADY outputs stay low for a beat that has TUSER
set. A beat without TUSER that arrives while the block is idle, or while the
frame is armed or busy and its stream still waits for its TUSER beat, is taken
and discarded (STATUS.SYNC_DISCARD). Once armed, each stream's TUSER beat is
taken and the frame is busy.

A TUSER beat that a stream presents after the last beat of its frame waits for
the next frame, with the beats behind it, also when the frame is aborted. It is
not a framing error.

9.3 Stream faults
-----------------

A beat with TUSER set after the first of a frame, or a TLAST that does not
match the end of a stripe line, sets SRC_FRAMING_ERR or REC_FRAMING_ERR and
aborts the frame. The beat that breaks the format is taken and discarded. A
write of CTRL.ABORT aborts a busy frame too. An abort clears the pipeline,
keeps the records already in the score FIFO, and adds a frame record with the
ABORTED flag and zero scores. The block is then idle.

When a frame is aborted, or disarmed by CTRL.ABORT while armed, the beats of
that frame that the input buffers hold are dropped without setting
SYNC_DISCARD. A faulty beat that is still in an input buffer when the frame
aborts can leave its framing error bit clear.

A stream that stops simply stalls the block, which resumes when it restarts.

10. Clocks, Resets and Modes
============================

10.1 Clocks and modes
---------------------

The two clocks and two modes are listed below.

======  ===================================  ===================  ======================
Mode    core_clk                             apb_clk              Case analysis
======  ===================================  ===================  ======================
func    943 ps, setup unc. 28 ps, hold 8 ps  5 ns, 150 ps, 8 ps   scan_en 0, test_mode 0
shift   10 ns                                10 ns                scan_en 1, test_mode 1
======  ===================================  ===================  ======================

Register access from APB crosses into core_clk through one toggle handshake.
The only crossings are the request toggle, the acknowledge toggle, the address,
write data and read data that those qualify, and each domain's reset
indication. Every crossing is bounded by one core_clk period.

10.2 Resets
-----------

Each reset input is active low and passes through a two-stage synchroniser in
its own clock, for assertion as well as release, so every output changes only
after a clock edge. No flop has an asynchronous reset. The synchroniser stages
hold the reset active high, so a power-up state of all ones starts in reset. In test mode the
synchronisers are bypassed and the reset pins drive the logic directly.

Each domain carries its synchronised reset to the other through a two-stage
synchroniser. The minimum length and the effect of each reset alone are listed
below.

===========  =======  ==============================================================
Reset        Minimum  Effect
===========  =======  ==============================================================
core_rst_n   30 ns    All core state is cleared and the settings return to
                      their defaults. The frame in progress is lost with no
                      frame record. src_tready, rec_tready and score_tvalid
                      are 0 from the second core_clk edge after assertion
                      until two edges after release. APB accesses during it,
                      and until the APB side sees it end, are answered at
                      once with PSLVERR (reads give 0).
apb_rst_n    20 ns    The bridge is cleared, with PREADY low. The core side
                      clears its handshake state, so no held access is
                      repeated. Settings and the frame in progress are kept.
                      The bridge leaves reset at the second apb_clk edge after
                      release, and an access begun before then waits.
===========  =======  ==============================================================

A handshake side acts on a toggle change only when the other domain's reset
indication is still inactive after a further wait (one apb_clk cycle on the
APB side, two core_clk cycles on the core side). A toggle cleared by the other
domain's reset is therefore never taken for a real request or acknowledge.

Each reset must be held low for at least its minimum, and both may be
asserted together in any order. The core reset's minimum follows from the
handshake. The core must stay in reset until it has seen the request toggle
that the APB side cleared in answer to that reset. That takes two core_clk
edges for the reset to assert, the reset indication's two apb_clk stages and
the one-cycle wait, and the request toggle's two core_clk stages, about 3
core_clk plus 4 apb_clk periods (22.8 ns). One metastable cycle at each
synchroniser and the quantisation of the pin to core_clk bring it to 24.5 ns,
and the rest is margin for clock-period tolerance.

The two-cycle wait on the core side never acts on a cleared toggle, so no test
can show it. The APB reset indication that the core samples is the
synchronised apb_rst itself, and the bridge clears its request toggle at the
next apb_clk edge, one apb_clk period after the indication rises. Both cross
into core_clk through two-stage synchronisers. In func mode the cleared toggle
is therefore seen at least floor(5 / 0.943) = 5 core_clk edges after the
indication, less one cycle when the indication's first stage goes metastable,
which is 4 cycles. A request taken without the wait would still be performed
only if the indication were inactive in the next cycle too. The wait
therefore changes the outcome only for a toggle change seen two or three
cycles before the indication. That never happens to a cleared toggle in either
mode, because it changes after the indication and the synchronisers can
reverse the two by one cycle at most. It can happen to the toggle of a real
request in test mode alone, where the indication follows the pin and can rise
a few core_clk cycles after a launch. The wait then drops that access, and
both outcomes are allowed for an access cut by an APB reset. After a core
reset, the wait would give two core_clk cycles of grace to a request toggle
that is still set when the reset ends, which a core reset of its minimum
length never leaves.

10.3 Clock gates
----------------

Each pyramid scale 0 to 4 has its own clock gate. Its enable is the OR of the
valid bits of every register stage of that scale and of the synchronised
reset. The valid bits run on the free clock, so a gated stage never holds data
until the next strobe, and the synchronous reset always reaches the flops
behind the gate. In shift mode scan_en opens every gate.

10.4 Scan
---------

The block has full scan in eight chains. Chains 0 to 6 are on core_clk and
chain 7 on apb_clk. No chain mixes the clocks or ends on a synchroniser's
first stage.

11. Cell List
=============

The yield-approved list is built at set-up from the installed ASAP7 libraries.
It removes SLVT flops, latches and clock gates, every cell with four
transistors in series (four-input NAND and NOR, and AOI and OAI cells with a
four-high stack, found from the transistor netlists), and every drive below
x0.5. It binds synthesis, scan, the clock tree, repair, hold fixing and ECOs.
SLVT cells may be at most 32% of the instances.

12. Units and Pipeline
======================

Data moves west to east in one pipeline. The units are listed below.

=====================  =========================================================
Module                 Function
=====================  =========================================================
pqe_axis_in            input skid register of one stream
pqe_seq                frame state, stream checks, stripe and line counters,
                       flow control of both streams
pqe_upscale_v          line window in SRAM and the vertical filter
pqe_upscale_h          horizontal filter and alignment with the source pixels
pqe_pyramid            2x2 means of scales 1 to 4, held lines in SRAM
pqe_haar               Haar details and their sums per region
pqe_blocksum           4x4 block records and block-row banks in SRAM
pqe_window             window assembly, edge and stripe rules, window queue
pqe_eval               terms of one evaluator path
pqe_recip              exact mantissa reciprocal
pqe_log2               base-2 logarithm by table interpolation
pqe_pool               region and frame pooling, score records
pqe_score_out          score FIFO and AXI4-Stream master
pqe_apb_bridge         APB4 slave in apb_clk and the request toggle
pqe_regs               register file and acknowledge toggle in core_clk
pqe_sram_1r1w          SRAM macro wrapper
pqe_clock_gate         clock gate wrapper
pqe_sync               two-stage synchroniser
pqe_reset_sync         reset synchroniser with test bypass
=====================  =========================================================

LANES full-resolution pixels pass each cycle. The evaluator has
``ceil(LANES/2)`` paths. On the last line of a region row every scale ends a
block row, so 64 source pixels bring 16 + 8 + 4 + 2 + 1 = 31 windows, which at
LANES = 2 fill 31 of the 32 cycles of one path. The window queue is sized for
that line.

12.1 Latency budget
-------------------

A region's score leaves at most 60 core_clk cycles after the last input beat
that the region needs (its bottom-right source pixel, and the last
reconstructed pixel that the upscaler uses for it), with the score port ready.
The block can hold a source beat until the reconstructed beats that the
upscaler uses for the source pixels before it in stream order have been taken.
A region's last source beat can therefore wait for reconstructed beats to the
right of the region, and the latency then counts from the transfer of that
source beat. The budget is shared out as below, with 8 cycles of margin.

===============================================  ======
Stage                                            Cycles
===============================================  ======
input skid and unpack                            2
alignment, or upscaler for a last rec pixel      10
pyramid chain to the scale-4 pixel               8
block sum update and window assembly             6
window queue on the last line of a region row    5
evaluator and reciprocal                         13
logarithm and pooling                            5
score record and output register                 3
total                                            52
===============================================  ======

13. Memories
============

All twelve macros are fakeregfile_128x64 (128 words of 64 bits, one read and
one write port, both on core_clk), used only through pqe_sram_1r1w. The design
never reads and writes one address in the same cycle, and the simulation model
flags it. The wrapper holds both enables low while the core reset is asserted,
because the registers that drive them may start at any value. The Liberty view is typical only, so timing on it carries a 10%
derate and is an estimate.

=========================  ======  ==========================================  ==================
Group                      Macros  Organisation                                Use
=========================  ======  ==========================================  ==================
line window                2       four reconstructed rows, each word two      2048 of 2048 pixels
                                   columns of four rows, one row written by
                                   mask
pyramid lines              2       scale-0 upper line as pixels of both        228 of 256 words
                                   images, pair sums of scales 1 to 3
full-resolution sums       4       two banks of 256 words, one accumulating    144 of 256 words
                                   and one complete
coarse sums                4       as above, scales 1 to 4 at their own        135 of 256 words
                                   address ranges
=========================  ======  ==========================================  ==================

14. Floorplan
=============

14.1 Outline
------------

The outline is an L whose bounding box is twice as wide as it is high. The
north-east notch, 0.4 of the width by 0.5 of the height, is kept for a
neighbouring partition's SRAMs. It is closed by placement and routing
blockages on every layer, and no rows are cut in it. Signals route on M1 to
M7, and M8 and M9 carry power only.

The size follows from the rule that the standard cells take 52% of the core
left by the union of the macros and their 2 um halos. With the cell area of
the first synthesis at LANES = 2 after the scan swap (10,764 um2), the derivation
is as follows.

===========================================  ===============
Step                                         Value
===========================================  ===============
free area needed, 10,764 / 0.52              20,700 um2
union of the macro keep-outs                 4,653 um2
L core                                       25,353 um2
bounding box, L core / 0.8                   31,691 um2
H and W of the box                           125.9, 251.8 um
die, with 1.08 um margins on the grid        259.74 x 129.87 um
===========================================  ===============

The height steps by 2.16 um so that the top macros meet both the row grid and
the M4 track grid of their pins. The flow takes the smallest height on that
step for which the cells take at most 52% of the free area.

The RTL was first frozen at commit 9ca9e05, and the outline was fixed there
from the frozen netlist (rtl/ is unchanged since commit 81e5b95). The final
outline is given in the following table.

One RTL round followed the freeze, because the gate-level simulation of the
release run stopped at 0 ns from an all-ones start (section 10.2). Its
report line reads as follows.

.. code-block:: text

   [0.000 ns] %Error: fakeregfile_128x64.sv:53: Assertion failed in
   hawkbit_pqe_tb.dut.u_u_upv.u_line_ram_1.u_macro: fakeregfile_128x64:
   read and write of word 127 in one cycle

The same round took the narrow-rendition rule of section 9.2, the reuse of
the sequencer's stripe records only after the reconstructed stream has left
their stripe, and the release of a frame's last region ahead of the unread
reconstructed rows (section 2.4). The RTL is frozen again at commit 52ffdd6
(rtl/ is unchanged since commit c60fbf7), and the outline stays as frozen.

Release 1.0 is commit 13c2920. ``make signoff`` from a clean checkout of it
(run release_1_0) ended SIGNOFF PASS with every own check passing, and
``signoff run --release`` passed on its build; the figures are in
``runs/release_1_0.rst`` (setup +8.6 ps at SS, hold +6.8 ps at FF, static IR
drop 1.35% on VDD and 1.66% on VSS, 104,346 placed cells).

Release 1.1 is commit e13cfb1. It keeps the RTL and the outline, and adds
the spare cells of section 14.5, an ECO stage that reroutes only the nets
that it changes, a metal-only ECO procedure (``eco/README.rst``) and timing
models fitted separately for setup and hold. ``make signoff`` from a clean
checkout of it (run release_1_1) ended SIGNOFF PASS with the ``frozen``
check and every own check passing, and ``signoff run --release`` passed on
its build (``runs/release_1_1.rst``: setup +5.7 ps at SS, hold +6.4 ps at
FF, 105,279 placed cells of which 1,007 are spares).

Release 1.2 is a metal revision of release 1.1, made by the metal-only ECO
procedure from ``eco/release_1_2.patch`` (``eco/README.rst`` section 6).
Every cell of release 1.1 stays in its place, and only wires and the
connections of spare cells change. The revision sets the ID register to
0x50514502, where releases 1.0 and 1.1 read 0x50514501 (interface section
2.2), with three spare gates of cluster 046 and eight changed nets, and its
bench adds seven cases. Release 1.2 is commit 7fed996. ``make signoff``
from a clean checkout of it (run release_1_2) built release 1.1's database
again, equal to it by sha256, and the revision, and ended SIGNOFF PASS for
both configurations with every own check passing, and ``signoff run
--release`` passed on the revision's configuration (``runs/release_1_2.rst``:
setup +5.7 ps at SS and hold +6.4 ps at FF, as in release 1.1).

Release 1.3 is a new layout of the same outline. Its RTL is revision 1.2's
with two repairs: an abort or a disarm drops the frame's beats from the
stream input buffers and keeps the next frame's beats, also behind a faulty
last beat (sections 9.2 and 9.3), and the pool's scale-1 operand register
holds the full 27-bit region sum. The ID reads 0x50514503. The RTL is
frozen again at commit 16290bd. The flow adds a late clock for the score
FIFO's storage (section 14.4) and a slew swap in the ECO stage
(``runs/storelate.rst``), and run lastbeat laid the block out
(``runs/lastbeat.rst``).

===========================================  ===============
Figure                                       Value
===========================================  ===============
die (bounding box)                           259.74 x 129.87 um
bounding-box area                            33,733 um2
notch (north-east)                           104.22 x 65.07 um
L area                                       26,951 um2
free area, L core less macro keep-outs       21,461 um2
starting utilisation of the free area        50.2%
===========================================  ===============

14.2 Macros and pins
--------------------

The twelve macros stand against the north edge of the west arm in six columns
of two, as three facing pairs whose pin edges look into a channel of at least
14 um: the line window and pyramid lines in the west pair, the full-resolution
banks in the middle pair and the coarse banks in the east pair. Orientations
are R0 and MY only, so the M4 pins stay on vertical edges. The logic below
them runs west to east in the order of the pipeline, and only the window
statistics and the region sums cross the elbow into the south arm.

The stream inputs are on the west edge. The score port, APB, clocks, resets
and scan pins are on the south edge, with APB below the west arm, the score
port below the south-east arm and core_clk at 0.43 of the width. No pin is on
the north or notch edges.

14.3 Power grid
---------------

The block is fed over its M9 pins at 0.7 V. Every row has M1 and M2 rails,
and straps on M5 to M9 join them to the pins. The static drop from the M9
pins must stay within 3% of the supply on each rail (21 mV). The grid is
designed to 2.2% (15.4 mV), so that later ECOs leave it within the limit.

Each SRAM takes its Liberty power plus the 3.5 mW that the specification adds,
9.3 mW in the release run's workload, or 13.3 mA on each rail. The twelve
SRAMs draw 160 mA of the block's 207 mA, all in the north of the west arm. A
macro is 8.36 um wide and 33.6 um tall. Its 44 VDD and 44 VSS pins are M4
bars across its width at 0.768 um per rail, and its signal pins sit on one
vertical edge (west in R0, east in MY).

The straps are listed below. Pitches are per rail, and VDD and VSS alternate.

=======  ==========  ========  ========  ==========================================
Layer    Direction   Width um  Pitch um  Extent
=======  ==========  ========  ========  ==========================================
M1, M2   horizontal  0.018     0.54      rails on every row
M5       vertical    0.12      5.4       core, stopped at the 2 um macro halo
M5       vertical    0.216     1.7       three per rail over each SRAM
M6       horizontal  0.288     5.4       whole core, across the SRAMs
M7       vertical    0.544     10.8      core, stopped at the macro halo
M7       vertical    0.544     one pair  over the middle of each SRAM's M5 band
M8       horizontal  1.6       5.4       whole core
M9       vertical    1.6       21.6      whole core, the block's supply pins
=======  ==========  ========  ========  ==========================================

The grid is derived as follows.

1. The drop is set on the path from the M9 pins down to the SRAM pins, which
   carries three quarters of the current. In the previous grid only the core's
   M5 straps reached the M4 pins, and at a 5.4 um pitch they cross an 8.36 um
   macro once or twice per rail. Where one strap lands, 13.3 mA passes through
   6 V5 vias of 2 cuts (1.0 ohm, 13 mV) and then along 3 to 4 um of M6 from
   the nearest M7 strap (about 10 mV). The release run's sign-off read
   38.5 mV on VSS at u_bsum.u_full_ram_0 and 32.1 mV on VDD at
   u_pyr.u_line_ram_0, each a macro with a single strap of that rail.

2. VSS was the worse rail because of where its straps fell. On
   u_bsum.u_full_ram_0 the only VSS M5 strap lies 3.7 um of M6 from the
   nearest VSS M7 strap, and on u_pyr.u_line_ram_0 the VDD strap lies 3.2 um
   from its M7. The highest VSS M8 strap also lies 2.4 um lower than the
   highest VDD one, so the VSS M7 straps feed the top half of the upper
   macros over a longer span. Made ideal one layer at a time, M5, M6 and M7
   with their vias take 4.8, 3.8 and 6.4 mV more from VSS than from VDD.

3. Each SRAM therefore gets its own straps: three pairs of 0.216 um M5
   straps over its pins, and one pair of 0.544 um M7 straps over the middle
   of that band. The M7 pair meets every core M6 strap across the macro and
   every M8 strap above it. M6 keeps the core's pitch, since it is a signal
   layer across the whole west arm. M8 carries power only, so its
   pitch is cut to 5.4 um at no cost in signal tracks. M9 and the block pins
   stay as they were.

4. The M5 band begins 1.26 um from the pin edge, clear of the pin access, and
   ends 2.6 um from the back edge. Two macros stand back to back in two
   places, and pdngen drops a strap that lies in the other macro's 2 um halo.
   The band keeps the same distance from the pin edge in both orientations,
   and pdngen counts offsets from the west edge, so each orientation has its
   own macro grid and offset. The core's M5 and M7 straps stop at the halo, so no
   supply strap on M5 or M7 lies within 1.26 um of a pin edge (a core M5
   strap stood 0.63 um from one before). Across the macro rows M5 supply metal
   takes 10% of the width (4.4% before) and M7 10.6% (10.3%). The 14 um
   channels keep the core's pattern.

The drop budget of one SRAM on one rail, at 13.3 mA, is given below. The
figures are hand estimates that ignore the help of neighbouring straps.

=========================  ===============================  ========  =======
Segment                    Elements per SRAM and rail       Ohm       mV
=========================  ===============================  ========  =======
M8, between M9 pins        1.6 um, 21.6 um spans            0.25/um   2.0
V7, M8 to the M7 pair      6 vias of 40 cuts                0.034     0.5
M7 pair                    0.544 um, 5.4 um spans           0.74/um   1.1
V6, M7 to M6               6 vias of 6 cuts                 0.23      3.0
M6 to the outer M5 straps  0.288 um, 1.8 um                 2.4       1.7
V5, M6 to M5               18 vias of 4 cuts                0.16      2.2
M5 straps                  0.216 um, 5.4 um spans           2.1/um    1.0
V4, M5 to the M4 pins      132 vias of 2 cuts               0.045     0.6
M4 pins                    0.096 um, up to 2.6 um per tap   5.1/um    0.6
total                                                                 12.7
=========================  ===============================  ========  =======

The total is 1.8% of the supply, against the 2.2% design figure. V6 and V5
take two fifths of it, so a later change to widen the margin should add cuts
there first (a wider M6 over the SRAMs).

The grid is checked with the OpenROAD static analysis, in a session that
reads only the database, with the kit's sheet resistances on the technology
layers, the sign-off's power per instance and the M9 pins as the sources. A
session that has also read the Liberty views and the flow's layer RC read the
release grid at 764% on VDD, so it is not used for this. On the release run's
routed database the analysis gives the sign-off's figures exactly. The grid of
this section was then built on the same database, where the sign-off's ir
check reads the same figures as the analysis. That database keeps the release
run's signal wiring under the new straps, so it serves for the drop alone, and
no design routed with this grid has been checked yet. The SRAM power rests on
its typical-only Liberty view, so the figures are estimates. They are given
below.

==========  ==============================  ==============================
Rail        Release grid                    This grid
==========  ==============================  ==============================
VDD worst   32.1 mV, 4.59%,                 9.3 mV, 1.33%,
            u_pyr.u_line_ram_0              clkbuf_sram_u_upv_u_line_ram_0
VDD SRAM    32.1 mV, u_pyr.u_line_ram_0     8.0 mV, u_bsum.u_full_ram_3
VSS worst   38.5 mV, 5.50%,                 11.5 mV, 1.65%,
            u_bsum.u_full_ram_0             clkbuf_sram_u_upv_u_line_ram_0
VSS SRAM    38.5 mV, u_bsum.u_full_ram_0    10.4 mV, u_bsum.u_full_ram_3
==========  ==============================  ==============================

The worst place is now the north end of the channel between the line-window
and pyramid columns, where the cells reach the nearest M5 strap over up to
3.5 um of rail.

14.4 Clock trees
----------------

core_clk enters at its south pin and is distributed as an H-tree of SLVT
BUFx12f buffers, with wires estimated on M5 and routed on M4 to M7. Each
scale's clock gate sits on a branch of its own, and its gated registers get a
subtree below it. The twelve SRAMs are not left to the tree builder, which
would put them on a macro tree clocked well ahead of the flops. They are
taken off the clock before the tree is built and then fed by an SRAM branch:
one driver at the SRAMs' centre, and a buffer beside each SRAM's clock pins,
which load 50 fF. The branch is first tapped from the tree four levels above
the register leaves, at the tree buffer nearest the SRAMs' centre. Once the
tree is timed, the tap moves up the tree, one buffer at a time, while the
latest SRAM clock arrives later than 30 ps before the mean register arrival
(SS), and a move that makes the SRAM clocks later is undone. The branch's own
two stages take about 115 ps, so in runs tap and release_1_0 the tap moved
three buffers up, to the output of the clock port's first buffer, where the
latest SRAM clock arrived 2.7 ps after the target on the stage's placement
estimates (one more move, onto the port itself, made it later). Routed and
extracted, the latest SRAM clock leads the mean register arrival by 51.6 ps
at SS in run release_1_0. The SRAM clocks then lead the registers, which
serves their read paths. apb_clk has a small tree of its own.

The evaluator's result registers (valid[12] and tag[12][7:3], which drive
out_valid, out_kind and out_scale) are clocked about one tree buffer early.
They steer all 1,000 accumulators of the pool, which are spread over eight
subtrees of the register tree, so their paths share only the top of the tree
and carry the derates on the rest of it. Once the tree is built, these
registers get a clock buffer of their own beside them, fed from the net two
levels above their leaf. Their own inputs have over 250 ps of setup slack,
and hold repair covers their short paths.

The pool's weight factor registers are clocked one buffer late: they hang
on a buffer of their own below their leaf. Their inputs end the shared
divider's 45-bit sum of four partial products, SLVT from end to end, while
their outputs into the weight multiplier had 50 ps of setup slack at
sign-off in run closure. The score FIFO's storage registers hang the same
way. Their inputs end the region score's 40-bit sum, which runs from the
pool to the score port, and their outputs had 373 ps of setup slack at
global route in run flush. The output register of the FIFO stays on its
leaf, because it drives the score port.

The ECO stage on the routed database clocks a register one buffer late in
the same way when it ends a setup miss after extraction, has at least 50 ps
of setup slack on its outputs and 15 ps of hold slack on its inputs at FF.
In run lastbeat it hung five registers on three buffers: four of the
pool's totals, fed from the evaluator's tag[12][0], and one coarse block
sum (``runs/lastbeat.rst``).

The port budgets count from the mean clock arrival at the registers, so the
SDC is read again once the tree is built, and the registers on port paths
must lie within 5% of the period of that mean.

14.5 Spare cells
----------------

Spare cells let a functional fix made after the base layers be built in metal
alone. They stand in clusters of 19 cells, and each cluster holds what a
small fix needs. Every master is LVT, because a metal fix cannot swap
thresholds afterwards. The following table lists one cluster.

==================  ========  ====================================================
Master              Count     Use in a fix
==================  ========  ====================================================
INVx1               2         polarity, and the inverted input of a mux or reset
NAND2xp5            2         AND and OR functions, with the inverters
NOR2xp67            2         the synchronous reset of a spare flop (D and reset)
AOI21xp5, OAI21xp5  1 each    a register enable or a two-input mux term
AOI22xp5, OAI22xp5  1 each    a two-input mux in one cell
XOR2xp5, XNOR2xp5   1 each    parity, compare and toggle logic
BUFx2, BUFx4        1 each    a long new wire, or a repeater on it
HB1xp67, HB3xp67    1 each    hold on a new short path
TIEHIx1, TIELOx1    1 each    constants; every spare input rests on the low tie
SDFHx1              1         a new register on core_clk, in a scan chain
==================  ========  ====================================================

No gate has more than two transistors in series, so each one is on the
approved list (section 11). The kit has no scan flop with a reset, so a spare
register's synchronous reset is built from a spare NOR2 or AOI21 ahead of its
D. The spare flop sits in one of the seven core_clk chains with only its D
tied, so the block stays full scan and the chains stay balanced.

The number of spares is 1% of the logic cells, which is the usual share.
Global placement leaves 100,496 logic cells, so the flow builds 53 clusters,
or 1,007 cells with 92 um2 of cell area (0.4% of the free area). Every unit
with at least 300 cells gets clusters in proportion to its cells. The
evaluator and the pool count twice, since every timing repair of the run
records so far fell in their paths, and they take 13 and 18 clusters.
Within a unit the clusters sit at the centres of a k-means split of its
cells, each on two rows clear of the macro halos, and are legalised with
the other cells. They go in after global placement, which therefore places
the logic exactly as in release 1.0 (``runs/spares.rst``). Each spare flop
then joins the nearest link of a core_clk chain, and the chains take spares
up to equal lengths. Each cluster has its own ties, so no tie net crosses
the block. Spare gates, ties and tie nets carry dont_touch, which keeps
repair off them. The flop does not, since the tree builder stops on a
dont_touch sink.

Every spare instance is named ``spare_NNN_KIND_I`` (ties ``spare_NNN_tiehi``
and ``spare_NNN_tielo`` on nets ``spare_NNN_one`` and ``spare_NNN_zero``, the
flop ``spare_NNN_flop``), where NNN is the cluster. ``reports/spares.rpt``
of the global placement stage lists each cluster's unit and place.
