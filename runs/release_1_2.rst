.. ===========================================================================
.. release_1_2.rst : release 1.2, clean-checkout sign-off of commit 7fed996
.. ===========================================================================

==========================================
Run Record: Release 1.2 (release_1_2)
==========================================

1. Result
=========

Release 1.2 of Hawkbit-PQE is commit **7fed996**. It is the metal revision
of release 1.1: ``eco/release_1_2.patch`` sets the ID register to
0x50514502 and adds seven bench cases, and ``make revision`` maps the
change onto three spare gates and eight nets of release 1.1's routed
database. The base layers, the cells and their places are release 1.1's.

Run release_1_2 is ``make signoff`` in a fresh ``git clone`` of that
commit, with an empty build folder, on 8 threads. Every stage ran from
synthesis to GDS, the ECO stage included, then ``scripts/signoff.sh``,
which builds the revision beside the release's sign-off and then signs
off the revision beside its own checks. It took 153 min 20 s (real) and
ended with SIGNOFF PASS for both configurations and every own check
passing. In that clone the ``lock`` check found no locked limits beside
the checkout and was not applicable, so each configuration passed 29
checks.

``make signoff`` then ran again in a second fresh clone of the same
commit, placed beside the locked limits, on the same build folder. Every
stage stamp matched the clone's files, so no flow stage and no revision
stage ran again, and only the two sign-offs and the own checks were
repeated. It took 59 min 41 s and ended:

.. code-block:: text

   signoff hawkbit_pqe: SIGNOFF PASS hawkbit_pqe: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own: revision PASS
   own: revision-cells PASS
   own: revision-xcheck PASS
   own: revision-floorplan PASS
   own: revision-ndr-spacing PASS
   own: revision-scan-shift PASS
   signoff hawkbit_pqe_eco-release_1_2: SIGNOFF PASS hawkbit_pqe_eco-release_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The seven own checks of the release (cell list, four-state check, formal,
unit test, floorplan, rule spacing, scan shift) passed as well, in both
clones.

``lock`` compared the limits and passed in both configurations, and
``record`` compared 21 figures in each configuration with
``runs/signoff.csv`` and passed. The rows of the revision's configuration
are those that run rev_record wrote. The ``hawkbit_pqe`` rows of the
release's configuration are the release 1.0 figures that run tap recorded
before the spare cells (setup_slack_ns 0.00856, hold_slack_ns 0.006825,
cell_area_um2 12517.6), so that configuration's ``record`` compared this run
with release 1.0, not with release 1.1.

Then, in the second clone and the same build folder, ``signoff run
signoff/hawkbit_pqe_eco.toml -D eco=release_1_2 --release -j 8 --out
build/signoff/release_1_2`` took 23 min 34 s and ended as below; its
``report.json`` has ``release: true`` and an empty ``not_run`` list.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hawkbit_pqe_eco-release_1_2: 30 passed; not applicable: antenna, rebuilt, levels, faults

2. Databases
============

The ECO stage of release 1.1 routes nothing, and the route scripts changed
after release 1.1 (held boxes typed STRIPE, rule obstructions around held
clock wires). The base's final DEF and netlist of this run are equal by
sha256 to those of release 1.1:

.. code-block:: text

   d80e4c397cf2cb5cfa43600d3dc739601af287192dbaa02da9dafa47550148d0  hawkbit_pqe.def
   5b8fb3eb9f11e38e3e403b4f08f1d76bef4d78bf566029a130847d4d071d3c3d  hawkbit_pqe.v

The revision's final DEF and netlist are equal by sha256 to those of run
rev_record, made on the working copy:

.. code-block:: text

   2fcbed28dfc69b2d8f20cf1850e16e7df04726fdd2b80375878f71de50b26dfb  hawkbit_pqe.def
   b114cd286fdbb0d3ff01f908c9bae2cb4c3f9718e2a4de2164bc15ed47b9e55b  hawkbit_pqe.v

The revision took the three spares of cluster 046 listed in
``runs/rev_record.rst`` section 2, rewired two pins and changed eight
nets, of which seven were routed with every other net held and 0 router
violations. The path through the patch read +78.1 ps at SS before routing
and +70.6 ps after, and the repair after routing had nothing to do.

3. Figures
==========

The following table compares the sign-off figures of the revision with
release 1.1. The revision's two changed paths are not the block's worst,
so no figure of the block moved.

=======================================  ======================  ======================
Figure                                   release_1_1             release_1_2
=======================================  ======================  ======================
setup, func SS (ps)                      +5.7                    +5.7
hold, FF (ps)                            +6.4                    +6.4
ID register                              0x50514501              0x50514502
placed cells                             105,279                 105,279
spare gates in use                       0                       3
scan flops                               11,879                  11,879
cell area (um2)                          12,610                  12,610
SLVT share                               9.1%                    9.1%
wire length (um)                         519,212                 519,240
power, TT workload (mW)                  146.1                   146.1
score latency, workload run (cycles)     45                      45
pixels per 1000 cycles (LANES = 2)       1997                    1997
router violations                        0                       0
=======================================  ======================  ======================

The setup margin at SS (+5.7 ps) and the hold margin at FF (+6.4 ps) stay
those of release 1.1, because the revision leaves every cell in place and
changes only nets of the register read multiplexer, whose paths have more
than 70 ps of slack. The margins moved only at release 1.1, against
release 1.0's +8.6 and +6.8 ps (``runs/release_1_1.rst`` section 2).

4. Stages
=========

The following table gives the end of each stage of the first clone (UTC,
26 and 27 December).

======================  ========  =========================================================
Stage                   Ended     Note
======================  ========  =========================================================
synthesis, floorplan    22:26     start 22:24:17
global placement        22:38     53 spare clusters of 19 cells for 100,496 logic cells
placement               22:46
clock tree              22:54     SRAM branch on ``delaynet_2_core_clk`` after 3 moves;
                                  788 hold buffers reported, as in release 1.1
global route            23:14
detailed route          23:54     35 min 38 s, 30.1 GB peak, 0 violations
ECO                     23:58     nothing to repair, no reroute
final, GDS              00:01
sign-off of release     00:29     ``make revision`` ran beside it, 00:02 to 00:28
sign-off of revision    00:52     own checks of the revision ended at 00:57
======================  ========  =========================================================

5. Hand-off Views
=================

``make -j2 FLOW_THREADS=2 revision-handoff`` wrote the hand-off views of
the revision's database in 14 min 53 s, beside the ``--release`` run. The
abstract passed ``scripts/check_abstract.tcl`` and is byte-equal to release
1.1's. Every view (Liberty, SDC, abstract, netlist) is byte-equal to the
one that run rev_record wrote on the working copy. Against release 1.1's
views, the setup arcs of core_rst_n rise by 0.24 and 0.29 ps at SS (0.13
and 0.14 ps at FF), the clock-to-output tables of the handshake outputs
(src_tready, rec_tready, score_tvalid) by up to 0.04 ps, and every other
value moves by 0.01 ps or less, including the SDCs' port delays. All four
model comparisons passed (model minus block, ps):

.. code-block:: text

   handoff_compare_SS.rpt                   -4.88 to 0.00   PASS at SS, 896 arcs within -10.0 to +1.0 ps
   handoff_compare_FF.rpt                   -0.65 to 0.00   PASS at FF, 896 arcs within -10.0 to +1.0 ps
   handoff_compare_SS_BUFx12f_ASAP7_75t_R   -8.21 to 0.00   PASS at SS, 896 arcs within -10.0 to +1.0 ps
   handoff_compare_FF_BUFx12f_ASAP7_75t_R   -1.32 to 0.00   PASS at FF, 896 arcs within -10.0 to +1.0 ps

12 arcs are untimed on both sides in each report. Each corner's views were
written in an OpenROAD session of their own, so the fast view carries no
slow-corner delay.

6. Not Checked
==============

- The sign-off's own notes stand as in release 1.1: equivalence and
  register pairing compare with ``scan_en`` and ``test_mode`` at 0; paths
  and power that touch an SRAM rest on its typical-only view; one set of
  RC rules serves both corners; the kit has no LVS deck; nets with a
  non-default rule are held to the LEF's spacing, which ``make
  check-ndr-spacing`` measures against the rule for the ECO's new wires.
- The clean run was not timed on an otherwise idle machine: two ECO
  trials ran beside it in other build folders.
- ``signoff run --release`` was run on the revision's configuration only.
  The release's own configuration ended SIGNOFF PASS in both clones, and
  release 1.1's ``--release`` run stands for it.
- CI was not run again on this commit. Its last timing is from a clean
  clone of commit bd372a0 (17 min); the commits after it up to 7fed996
  change documents and records only.
