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
passed (``runs/release_1_0.rst``). The findings of section 2 name run
release_1_1, release 1.1 (commit e13cfb1, ``runs/release_1_1.rst``).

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

2. Release 1.1 Plan
===================

The plan for release 1.1 (spare cells, an ECO stage that keeps the routed
wires, a metal-only ECO procedure and a timing model that is never
optimistic) was reviewed in the same way. The following table gives its
findings, with the same columns as above.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - E1
     - Spare flops outside the chains fail the floorplan and scan-shift
       checks at the end of a full run and break full scan, and the kit has
       no scan flop with a reset.
     - high
     - Spare flops are SDFHx1 on core_clk with only D tied, put into the
       core_clk chains at global placement, with a reset built from a spare
       gate when one is used (specification 14.5).
     - ``make check-floorplan`` and ``make scan-shift`` on the placed and
       the final database
     - pass: ``check-floorplan-final`` and
       ``scan-shift`` of run release_1_1 (8 chains, 11,879 flops, 53 of
       them spare)
   * - E2
     - A metal-only change made by editing ``rtl/`` reruns synthesis and
       placement through make, so ``base_layers`` fails on every cell.
     - high
     - The change is a patch in ``eco/`` that ``make eco-metal`` applies to
       a copy of the tree; only the logical difference is mapped onto spare
       cells of the released database, under a configuration of its own
       (``signoff/hawkbit_pqe_eco.toml``, ``eco/README.rst``).
     - rehearsal ``runs/eco_metal.rst`` (``frozen`` with base_layers,
       ``equiv`` against the resynthesised copy)
     - partial: in run eco_metal ``frozen`` (base
       layers) and ``equiv`` pass, but setup at SS misses by 5.7 ps after
       routing, so the rehearsal is not signed off
   * - E3
     - The ECO stage's threshold swaps and hold cells change the base
       layers, so they cannot serve a metal-only fix.
     - medium
     - The metal-only procedure only routes and repairs timing with spare
       buffers and delay cells, which each cluster carries.
     - rehearsal ``runs/eco_metal.rst``
     - partial: run eco_metal used one spare XNOR2
       and added, removed, moved or resized no cell; a spare-buffer repair
       of a late path made it worse and the procedure stopped
   * - E4
     - Destroying the neighbours' wires moved the DRT-1231 stop outward in
       the ECO trial, so every ECO would reroute the whole block.
     - high
     - The changed nets are routed in a session in which every other net is
       a fixed special net, and spliced back; the full reroute on the
       stored guides stays as the fallback (``flow/eco_route.tcl``).
     - ``runs/eco_held.rst``; the ECO stage and ``frozen`` of run release_1_1
     - partial: 2 nets rerouted in 36 s on release
       1.0's database and 68 in 5 min on release 1.1's, held nets equal and
       ``frozen`` passing; on the second, sign-off ``routing`` found 9
       corner-spacing misses that the router did not count
   * - E5
     - At SS the model's input-setup and output-hold arcs were optimistic
       and its input-hold and output-setup arcs pessimistic, so one
       clock-side shift cannot bound both within 1 ps.
     - medium
     - Setup and hold views are fitted separately from the block's own
       timing with the SDC's driving cells in place, for two drivers, and
       ``make handoff-compare`` judges each port and sign (-10 to +1 ps).
     - ``make handoff-compare``, ``make handoff-fault`` (``runs/handoff.rst``
       section 9)
     - pass: 0 of 896 arcs outside the bounds at SS
       and FF with both drivers on the release 1.1 views; ``make
       handoff-fault`` passes

3. Release 1.2 Plan
===================

Release 1.2 is a metal revision of release 1.1: new bench cases, the
revision number in the ID register, a held-net route that the sign-off
finds clean, a metal ECO that closes timing with spares alone, and the
revision signed off under its own configuration. Its review found the
faults below, with the same columns as above.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - M1
     - A new bench case that fails on release 1.1 and stands in the
       committed bench also fails the base's bench, gate simulation,
       coverage and mutants, so ``make signoff`` stops at the base.
     - high
     - The cases live in ``eco/release_1_2.patch``; the base's bench
       stays release 1.1's, and a fault that metal cannot fix is listed
       under the revision's configuration for every check that it takes
       down.
     - ``runs/bench_1_2.rst``; CI steps ``signoff_function`` (base) and
       ``signoff_revision`` (patched copy)
     - pass: no new case fails on release 1.1's RTL, so no check of
       either configuration is listed; the patched copy passes design,
       bench, coverage and mutants (run rev_record)
   * - M2
     - ``record`` has no row for ``hawkbit_pqe_eco-release_1_2``, so the
       first clean run fails.
     - medium
     - A fixed patch name, and one full run of the revision's
       configuration with ``--record`` on a working copy before the clean
       run.
     - ``record`` of ``signoff/hawkbit_pqe_eco.toml`` in the clean run
     - pass: run rev_record wrote the 19 rows and they are committed;
       ``record`` compared them and passed in the clean run release_1_2
       and in its ``--release`` run
   * - M3
     - A rebuild of 103 min, trials, a record run and a clean run of about
       3 h 15 min do not fit between two landings, and a full-reroute
       fallback beside a detailed route needs about 63 GB of 48.
     - medium
     - Rebuild at once, trials with the fallback off and never beside a
       route, a latest start for the clean run, the hold-buffer trace last.
     - ``eco_route_fallback none`` (``runs/eco_held.rst`` section 8),
       runs table
     - pass: the build folder held release 1.1's database with every
       stamp equal, so nothing was rebuilt; the trials ran with the
       fallback off and beside no detailed route; the clean run of release
       1.2 took 153 min, the repeat of its sign-offs for ``lock`` 60 min,
       and its release steps fitted before the landing (run release_1_2)
   * - M4
     - CI cannot build the revision's ``design.json`` without a routed
       database, and already takes 23 minutes.
     - medium
     - ``make revision-copy`` writes the patched copy and its
       ``design.json`` alone; CI runs the revision's bench, coverage and
       mutants beside the flow and the base's lock, design and bench.
     - ``.ci/run`` (``scripts/ci.sh``)
     - pass: CI from a clean clone of commit bd372a0 on an otherwise idle
       machine, 17 min (the revision's checks 945 s beside the flow's
       857 s), ``ci: 11 passed, 0 failed``
   * - M5
     - The bench already has twelve runs, the sign-off's limit.
     - medium
     - New cases are folded into the runs of their theme (``stalls``,
       ``malformed``, ``geometry``), each printing its own result line.
     - ``signoff`` bench on the patched copy (``runs/bench_1_2.rst``)
     - pass: twelve runs, the seven new cases in three of them;
       simulated time 1,049 to 1,290 us, wall time 7.1 to 8.6 s

4. Rejected Finding
===================

One finding was not taken. It charged an estimated 320 ps of clock insertion
to the 470 ps output budget of the score port. Port budgets count from the mean
clock arrival at the registers, so insertion cancels and only the offset of the
port registers from that mean counts. The clock tree instead holds the port
registers near the mean, which sign-off measures.
