.. ===========================================================================
.. release_1_1.rst : release 1.1, clean-checkout sign-off of commit e13cfb1
.. ===========================================================================

==========================================
Run Record: Release 1.1 (release_1_1)
==========================================

1. Result
=========

Release 1.1 of Hawkbit-PQE is commit **e13cfb1**. It adds the spare cells
of specification 14.5, the ECO stage with held nets, the metal-only ECO
procedure and the rebuilt timing models to release 1.0, whose RTL it keeps.
Run release_1_1 is ``make signoff`` in a fresh ``git clone`` of that
commit, with an empty build folder, on 8 threads. Every stage ran from
synthesis to GDS, the ECO stage included, then ``scripts/signoff.sh``. It
took 128 min 38 s (real) and ended:

.. code-block:: text

   own: cells-routed PASS
   own: xcheck PASS
   own: formal PASS
   own: unit PASS
   own: check-floorplan-final PASS
   own: scan-shift PASS
   signoff: SIGNOFF PASS hawkbit_pqe: 30 passed; not applicable: antenna, rebuilt, levels, faults

``frozen`` ran for the first time in a release: it compared the final
database with ``build/flow/route.odb``, the routed database before the ECO
stage, and passed with 0 cells added, removed, resized or moved and 0 nets
rerouted. ``lock`` and ``record`` passed (21 figures within 2% of
``runs/signoff.csv``, which run tap recorded for release 1.0).

The four checks that are not applicable say why:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run

Then, in the same clone and build folder, ``signoff run
signoff/hawkbit_pqe.toml --release -j 8 --out build/signoff/release`` took
20 min 9 s and ended as below; its ``report.json`` has ``release: true``
and an empty ``not_run`` list.

.. code-block:: text

   SIGNOFF PASS hawkbit_pqe: 30 passed; not applicable: antenna, rebuilt, levels, faults

After it, ``make handoff`` and ``make handoff-compare`` built the hand-off
views and the model comparison in the same build folder (section 4), and
``make cell-report`` wrote ``runs/cell_list_report.txt`` from the routed
netlist.

2. Figures
==========

The following table compares the sign-off figures of the two releases.

=======================================  ====================================  ======================
Figure                                   release_1_0                           release_1_1
=======================================  ====================================  ======================
setup, func SS / TT / FF (ps)            +8.6 / +137 / +205                    +5.7 / +142 / +202
setup, shift SS (ps)                     +74.6                                 +57.2
hold, FF / TT / SS (ps)                  +6.8 / +10.8 / +16.5                  +6.4 / +11.0 / +15.7
clock latency, skew (ps)                 278.3, 65.4                           277.2, 63.9
port-register skew, core_clk SS (ps)     20.6                                  19.9
placed cells                             104,346                               105,279
scan flops                               11,826                                11,879
cell area (um2)                          12,517.6                              12,609.6
SLVT share                               9.3%                                  9.1%
wire length (um), vias                   515,807, 1,036,830                    519,212, 1,042,960
power, TT workload (mW)                  145.9                                 146.1
static IR drop VDD / VSS                 1.35% / 1.66%                         1.34% / 1.66%
router violations, DRC beyond stock      0, 0                                  0, 0
ECO stage                                19 swaps, 1 hold cell, full reroute   nothing to repair
=======================================  ====================================  ======================

Setup at SS moved from +8.6 to +5.7 ps and hold at FF from +6.8 to +6.4 ps.
The logic has the global placement of release 1.0 (``runs/spares.rst``),
but the spare clusters move cells in legalisation, and the tree's hold
repair placed 998 buffers against 1,023 (its log reports 788 against 237,
``runs/hold_tree.rst``), so the detailed routing differs: it
ends at +5.7 ps, where release 1.0's ended at -17.1 ps and reached +8.6 ps
only after 19 threshold swaps and a full reroute for one hold cell. The ECO
stage then found no hold miss and no path below its 10 ps setup margin with
a cell that can take a faster threshold, so it passed the routed database
on unchanged (``build/flow/reports/eco.rpt``):

.. code-block:: text

   before   corner  setup_ps    tns_ps   hold_ps
            SS           5.7       0.0      15.7
            FF         200.9       0.0       6.4
   cells inserted                            0
   cells swapped to SLVT                     0
   Nothing left to repair: eco.odb is route.odb unchanged, not rerouted.

3. Stages
=========

The following table gives the end of each stage (UTC).

======================  ========  =========================================================
Stage                   Ended     Note
======================  ========  =========================================================
synthesis, floorplan     14:09     start 14:06:51
global placement        14:25     53 spare clusters of 19 cells for 100,496 logic cells;
                                  spare flops in chains 0 to 6, farthest 29.1 um from its link
placement               14:36
clock tree              14:45     SRAM branch on ``delaynet_2_core_clk`` after 3 moves
global route            15:08
detailed route          15:43     31 min 35 s, 30.0 GB peak, 0 violations
ECO                     15:48     nothing to repair, no reroute
final, GDS              15:50
sign-off, own checks    16:15     the scan shift simulation took 22 min 53 s beside the
                                  sign-off command
======================  ========  =========================================================

A working copy ran the same flow from global placement beside this run
(run spares and its continuation), and wrote a byte-identical final
database, DEF and netlist; its SPEF differs only in the ``*DATE`` line.
The hand-off views, the ECO trial of ``runs/eco_held.rst`` section 6 and
the rehearsal of ``runs/eco_metal.rst`` were made on that copy, so they
hold for the released database.

4. Hand-off Views
=================

``make -j2 FLOW_THREADS=2 handoff handoff-compare`` took 12 min 13 s,
beside the ``--release`` run. The abstract passed
``scripts/check_abstract.tcl``, and it is byte for byte that of release
1.0, since the pins and the outline did not move. The Liberty views and the
netlist are byte for byte those built from the working copy's final
database, which ``doc/integration.rst`` quotes; the SDCs differ only in the
header line that names the database's path, and the SPEF and GDS in their
dates. All four model comparisons passed (model minus block, ps):

.. code-block:: text

   handoff_compare_SS.rpt                   -4.88 to 0.00   PASS at SS, 896 arcs within -10.0 to +1.0 ps
   handoff_compare_FF.rpt                   -0.65 to 0.00   PASS at FF, 896 arcs within -10.0 to +1.0 ps
   handoff_compare_SS_BUFx12f_ASAP7_75t_R   -8.21 to 0.00   PASS at SS, 896 arcs within -10.0 to +1.0 ps
   handoff_compare_FF_BUFx12f_ASAP7_75t_R   -1.32 to 0.00   PASS at FF, 896 arcs within -10.0 to +1.0 ps

12 arcs are untimed on both sides in each report.

5. Checks Outside the Run
=========================

- CI: ``HOME=/tmp/cihome11 bash .ci/run`` in a fresh clone of commit
  e13cfb1, beside the routing and sign-off of this run, took 22 min 50 s and
  ended ``ci: 9 passed, 0 failed``.
- ``make check-floorplan`` and the scan shift simulation passed on the
  placed databases of the spare runs before this run started
  (``runs/spares.rst``). This run started at 14:07, once the working copy
  had reached global route. The working copy's detailed routing, ECO stage
  and final stage then ran beside it: ``signoff run --only frozen,slack``
  passed on the working copy's final database at 14:55, and the held-net
  route was tried on its routed database from 14:49 to 15:00 (``runs/eco_held.rst``
  section 6), both before this run reached its ECO stage at 15:44 but
  after it had started. The sign-off's ``routing`` check failed on the
  trial's 9 corner-spacing misses, which do not occur in the release,
  whose ECO stage routes nothing.

6. Not Checked
==============

- The sign-off's own notes stand as in release 1.0: equivalence and
  register pairing compare with ``scan_en`` and ``test_mode`` at 0; paths
  and power that touch an SRAM rest on its typical-only view; one set of RC
  rules serves both corners; the kit has no LVS deck.
- The ECO stage's held-net route was not exercised by this run, since
  nothing needed repair. Its trial on this database left 9 corner-spacing
  misses that only the sign-off finds.
- No fault of the project's own is listed in the configuration, so
  ``faults`` was not applicable.
