.. ===========================================================================
.. design_review.rst : review findings on the architecture
.. ===========================================================================

=========================
Hawkbit-PQE Design Review
=========================

1. Findings
===========

The architecture was reviewed before design work by working concrete cases
through it. Each finding below gives the failing case, its severity, the fix
taken into the specification, and the test or run that covers it. The result
column names the run and commit of its last outcome. Run release_1_0 is
the ``make signoff`` from a clean checkout of commit 13c2920, release 1.0,
that ended SIGNOFF PASS, followed by ``signoff run --release``, which also
passed (``runs/release_1_0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - On the last line of a region row every scale ends a block row, so 64
       source pixels bring 31 windows. At LANES=4 the line needs 282
       evaluations in 144 cycles and the last score leaves about 175 cycles
       late.
     - high
     - ceil(LANES/2) evaluator paths, a window queue sized for that line, and
       the detail-loss ratio formed as a difference of logarithms in the pool,
       which takes no evaluator slot.
     - bench run ``workload`` (FIGURE score_latency over every region, FIGURE
       pixels_per_kcycle over the frame)
     - pass: workload latency 45 cycles, 1997 pixels per 1000 cycles
       (sign-off bench of run release_1_0, commit 13c2920); worst latency over
       every run 49 cycles in the same bench
   * - R2
     - A 1080-line frame has 75 of 510 regions without a scale-4 window, and
       window counts such as 225, 49 and 9. The pool divides by zero or scores
       the missing scale as 1.
     - high
     - Windows that reach outside the frame are not evaluated. A region pools
       the scales that it has, with NORM[J] renormalising the exponents, and
       each scale's mean uses its true window counts (specification 7.2).
     - bench run ``geometry``, model self-test of the 1080-line counts
     - pass (sign-off bench of run release_1_0, commit 13c2920)
   * - R3
     - A Haar block needs a-b of the upper line, but the held line kept only
       a+b.
     - medium
     - The scale-0 held line is kept as pixels of both images (144 words),
       beside the pair sums of scales 1 to 3 (84 words).
     - bench run ``detail`` (horizontal, vertical and diagonal detail)
     - pass (sign-off bench of run release_1_0, commit 13c2920)
   * - R4
     - 1440x1080 against 1280x720 (ratio 1.125) needs 515 reconstructed
       columns in stripe 1, against the 512 that the line window holds.
     - medium
     - The step is bounded at ``STEP_H <= 57557`` (ratio 1.1386), derived
       from the stripe width, the taps and beat alignment (specification
       2.3). A larger step is refused at ARM with STATUS.CONFIG_ERR.
     - bench run ``ratio_min`` (57557 scored, 57558 refused with no record),
       model self-test of the bound
     - pass (sign-off bench of run release_1_0, commit 13c2920)
   * - R5
     - After one access both toggles are 1. A core reset alone clears the
       core side, and an APB write three cycles later sees the stale
       acknowledge and completes without being performed. With no access, the
       core sees a request edge after release and repeats the last access.
     - high
     - Each side clears its handshake state on the other domain's
       synchronised reset, APB answers PSLVERR while the core domain is in
       reset, and each reset lasts at least 25 ns (specification 10.2).
     - bench runs ``reset_core``, ``reset_apb`` and ``reset_min``
     - pass (sign-off bench of run release_1_0, commit 13c2920)
   * - R6
     - A scale clock gate opened only by the valid strobe leaves data in a
       gated stage until the next strobe (4,608 cycles for the rightmost
       region of a stripe line), and the synchronous reset never reaches the
       flops behind a closed gate.
     - high
     - Each gate is enabled by the OR of every valid bit of its scale and of
       the synchronised reset, with the valid bits on the free clock
       (specification 10.3).
     - four-state reset simulation (``make xcheck``), bench run ``workload``
       (latency of the rightmost region of each stripe)
     - pass: four-state check in ``make signoff`` and workload latency (run
       release_1_0, commit 13c2920)
   * - R7
     - Source halves 40 and 200 against reconstructed halves 200 and 40 give
       cs = -0.99, and the logarithm's handling of the sign decides the
       score.
     - medium
     - A term with ``N2 <= 0`` is 0, and every term is raised to FLOOR before
       the logarithm (specification 6.2, 6.3).
     - bench run ``detail`` (anti-correlated case), model self-test
     - pass (sign-off bench of run release_1_0, commit 13c2920)
   * - R8
     - Twelve separate halos count 5,577 um2 where the union of the macros
       and halos is about 4,711 um2, so the core would sit at 48.6% rather
       than 52%.
     - medium
     - The core is sized from the union of the macro keep-outs.
     - ``make check-floorplan`` on the final database, in ``make signoff``
     - pass: 51.4% of the free area (run release_1_0, commit 13c2920)
   * - S1
     - Both toggles are 1 and a write toggles the request to 0. The core
       reset clears the acknowledge to 0 before the core takes the request,
       and an apb_clk edge captures the new acknowledge before the reset
       indication. The write completes without PSLVERR and is lost. The mirror
       case repeats the last access after an APB reset.
     - high
     - A side acts on a toggle change only when the other domain's reset
       indication is still inactive after one apb_clk cycle (APB side) or
       two core_clk cycles (core side).
     - bench run ``reset_min`` (resets in each cycle of a transfer between
       the clocks)
     - pass (sign-off bench of run release_1_0, commit 13c2920)
   * - S2
     - The synchronised reset was asserted asynchronously and gated
       src_tready, rec_tready and score_tvalid directly, so they could fall
       inside the neighbours' setup window.
     - high
     - Reset assertion passes through the two-stage synchroniser too, so the
       gated outputs change only after a core_clk edge (specification 10.2).
     - bench run ``reset_core`` (port assertions sampled on core_clk)
     - pass (sign-off bench of run release_1_0, commit 13c2920)
   * - S3
     - Nothing defined when new settings take effect between back-to-back
       renditions, so a ratio written during frame A either changed A or came
       too late for frame B.
     - medium
     - Settings can be written only while idle and a frame starts only when
       armed. Both TREADY outputs stay low for a frame's TUSER beat until
       then (specification 9.1, 9.2).
     - bench runs ``ratios`` and ``malformed`` (setting write in mid-frame
       refused)
     - pass (sign-off bench of run release_1_0, commit 13c2920)

2. Rejected Finding
===================

One finding was not taken. It charged an estimated 320 ps of clock insertion
to the 470 ps output budget of the score port. Port budgets count from the mean
clock arrival at the registers, so insertion cancels and only the offset of the
port registers from that mean counts. The clock tree instead holds the port
registers near the mean, which sign-off measures.
