.. ===========================================================================
.. tap.rst : notch band, weight factor, SRAM tap and ECO rerouting
.. ===========================================================================

=================================================
Run Record: Notch Band and SRAM Tap (band, tap)
=================================================

1. Result
=========

Two runs followed run closure (``runs/closure.rst``), both from the RTL of
the present freeze (commit 52ffdd6 and the unread-row latency fix of commit
c60fbf7, which run closure did not hold). Neither is a clean checkout: they
ran in working copies whose build folders began empty, with stages rebuilt
by their content stamps as the flow changed. No input of a stage that a run
reused changed in between, so each database is the one that ``make signoff``
builds from the commit named below.

- **Run band** (commit 0f4bb43): synthesis to sign-off with the notch band
  and the late weight factor. It ended ``SIGNOFF FAIL hawkbit_pqe (not
  signed off): 24 passed; failed: routing, clocks, record; open: slack``.
  Routing left no violation, so the pending row of the notch miss failed as
  stale; two early evaluator registers saw 67.75 ps of clock slew at TT
  (limit 60); the recorded excepted-endpoint count moved; setup missed by
  2.5 ps on an SRAM read path.
- **Run tap** (commit e369ef9; placement of run band reused, tree and every
  later stage rebuilt): the SRAM tap walk, the early buffers and the ECO
  swap session. It ended ``SIGNOFF PASS hawkbit_pqe: 27 passed; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults, record``, and
  all six own checks passed (cell list on the routed netlist, four-state
  reset check, stripe-count proof, score FIFO unit test, floorplan check,
  scan shift through all 8 chains). The run wrote ``runs/signoff.csv`` with
  ``--record``, so ``record`` had nothing to compare, and ``lock`` found no
  lock folder beside its working copy; ``signoff run --only lock`` from the
  repository passes (section 5).

2. Before and After
===================

=======================================  ==============  ==============  ==============
Item                                     Closure         Band            Tap
=======================================  ==============  ==============  ==============
Router violations after routing          1 (notch)       0               0
Setup func SS after routing (flow)       -31.1 ps        -5.8 ps         -17.1 ps
Hold SS / FF after routing (flow)        15.2 / 5.2 ps   19.7 / 7.0 ps   -8.4 / -7.0 ps
ECO                                      17 swaps        15 swaps        19 swaps, 1 hold
                                                                         cell, full reroute
Setup func SS, sign-off                  -15.7 ps        -2.5 ps         +8.6 ps
Setup func TT / FF, sign-off             +148 / +214     +134 / +198     +137 / +205
Setup shift SS, sign-off                 +63 ps          +65 ps          +75 ps
Hold, sign-off (worst, FF)               +5.2 ps         +7.0 ps         +6.8 ps
Clock-pin slew (TT)                      50 ps           67.75 ps        47.6 ps
Clock latency, skew, port skew           261, 48, 15     272, 53, 15     278, 65, 21
Hold buffers, tree / global route        1016 / 65       650 / 114       237 / 68
Placed cells, SLVT share                 104,285, 9.1%   104,536, 9.2%   104,346, 9.3%
Wire length                              521,612 um      517,132 um      515,807 um
Static IR drop (worst rail)              1.66% VSS       1.66%           1.66% VSS
Power (workload, TT)                     146 mW          146 mW          146 mW
=======================================  ==============  ==============  ==============

Stage figures of the flow (func and flow constraints, SS and FF in one
session): run band read -12.6 ps after the tree's repair and -36.2 ps after
the global-route repair; run tap read -0.7 ps and -13.6 ps.

3. Fixes at the Cause
=====================

**Notch band.** The spacing miss of run closure was an M4 line end 0.061 um
from the notch blockage, which as wide metal needs 0.072 um. It lay in the
1.08 um band between the core's keep-out and the notch, where no cell
stands, so the router had used the band as a free channel along the notch
edge (guides ran on M3 from the notch's south-west corner up to the north
edge). ``flow/grt.tcl`` now gives the band no global-route capacity on any
signal layer. Global routing adjusts only the gcells (0.57 um) that a region
covers whole, so each band reaches 1.2 um into the notch, which is blocked
anyway. On the closure tree the guides in the band fell from 107 to those of
one corner gcell, with no overflow. Both runs routed with no violation.

**Weight factor.** The path from ``u_pool.shared_part`` to
``u_pool.weight_factor`` (-15.7 ps in run closure, 32 cells, all SLVT) ends
the shared divider's 45-bit sum. On closure's final database the paths into
``shared_part`` had 20.5 ps and the paths out of ``weight_factor`` 50.4 ps.
The weight factor's 21 registers hang on five buffers of their own below
their leaves (``late_clock_registers``). At global route the group read
-3.1 ps in run band against -30.6 ps in run closure, and it does not appear
among the sign-off's misses of either run.

**SRAM tap.** In run band the tree's shape put the level-four tap 86.6 um
from the SRAMs' centre. The SRAMs were clocked at 298 ps, 35 ps after the
capture registers of their read paths, which read -35.7 ps at global route
and -2.5 ps at sign-off. The tap now moves up the tree while the latest SRAM
clock arrives later than 30 ps before the mean register arrival, and a move
that makes it later is undone:

.. code-block:: text

   cts: SRAM clocks at 313.1 ps on clknet_1_0_0_core_clk_regs, 300.1 ps on clknet_0_core_clk_regs, target 266.8 ps
   cts: SRAM clocks at 300.1 ps on clknet_0_core_clk_regs, 280.2 ps on core_clk_regs, target 266.8 ps
   cts: SRAM clocks at 280.2 ps on core_clk_regs, 269.5 ps on delaynet_2_core_clk, target 266.8 ps
   cts: SRAM clocks at 269.5 ps on delaynet_2_core_clk, 278.9 ps on core_clk, target 266.8 ps
   cts: SRAM branch on delaynet_2_core_clk after 3 moves, latest SRAM clock 269.5 ps, target 266.8 ps

The tree stage's log reported 237 hold buffers against 650 in run band, but
both are the tool's count after its last backed-out insertion. The tree
database of run tap, which is that of release 1.0, holds 1,023
(``runs/hold_tree.rst``), and only one of them drives an SRAM pin.

**Early evaluator registers.** Hung on the net that feeds their leaf, two of
the six registers saw 67.75 ps of clock slew at TT in run band, through
that net's long wire. They now get a buffer of their own beside them, fed
from two levels above their leaf (two buffers for the six registers), which
keeps them about one buffer early.

**ECO.** After routing, run tap missed hold by 8.4 ps (SS) and 7.0 ps (FF)
on one path, from the input ``scan_in[0]`` to the scan input of the first
register of chain 0 (``u_upv.product_q[1][67]``), which global route had
read at +9.7 ps. The ECO stage's hold repair put one HB3xp67 on it. That
changes a footprint, so the stage removed every signal wire (104,678 nets)
and routed the block again on the stored guides: 0 violations, 27 min 51 s,
33.1 GB peak, on 12 threads. On the new extraction setup read +8.6 ps (SS)
and hold +16.5 ps (SS) and +6.8 ps (FF). A last session of the stage
(``ECO_SWAP``) takes any setup that rerouting loses by threshold swaps alone;
in run tap it found nothing to swap. The stage ran twice in
this run (section 4), with the same figures both times.

4. Failures and Process Notes
=============================

- The first ECO session of run tap stopped after its rerouting and
  extraction with ``invalid command name "end_iter"``, because
  ``flow/eco.tcl`` was edited while OpenROAD was still reading it; make then
  deleted ``eco.odb``. The stage was run again from ``route.odb``, and its
  figures above are those of the second pass, which equal the first's up to
  the stop (one hold cell, 19 swaps, 0 router violations, setup +8.6 ps).
- The first pass of the SRAM tap walk read arrivals that were already in ps
  through a ps conversion, and moved the branch onto the port itself
  (278.9 ps, later than one move before). That tree was not routed.

5. Hand-off and Checks Outside the Run
======================================

``make handoff`` and ``make handoff-compare`` ran on run tap's final
database. The Liberty model against the block's own timing on the port
paths (func, hand-off SDC) differs by at most 7.3 ps at SS (input setup of
the stream and score ports, model optimistic) and 6.1 ps at FF, as in run
closure (``runs/handoff.rst``). ``signoff run --only lock`` from the
repository at the landing commit passed (``build/signoff/lock``).

After the run, ``flow/cts.tcl`` was rewritten so that the early and late
register moves share their procedures (commit 5bb4d5e). Its tree stage, run
on run tap's ``place.odb``, wrote a ``cts.odb`` byte for byte equal to run
tap's.

6. Not Checked
==============

- Neither run is a clean checkout. The clean-checkout ``make signoff`` and
  ``signoff run --release`` of release 1.0 were made afterwards, in run
  release_1_0 (``runs/release_1_0.rst``).
- The integration notes keep the figures of run closure except where they
  name run tap.
- The SRAM power and the paths that touch an SRAM rest on its typical-only
  timing view, so those figures are estimates.
