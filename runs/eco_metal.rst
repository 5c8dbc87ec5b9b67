.. ===========================================================================
.. eco_metal.rst : rehearsal of the metal-only ECO on spare cells
.. ===========================================================================

==================================================
Run Record: Metal-Only ECO Rehearsal (eco_metal)
==================================================

1. Result
=========

Run eco_metal took one small RTL change through ``make eco-metal`` on the
final database of a release 1.1 working run, which holds 53 spare clusters
(its final folder copied to ``build/base_final``), and whose worst func
setup at SS is +5.7 ps on its own SPEF in OpenROAD. The branch was at commit
de815fa. The
patch was not committed. The make target ran from the copy of the tree to
GDS in 18 min 57 s (4 threads, 6.7 GB peak) and exited 0:

- one changed register, ``u_regs.floor_q16[7]``, patched by one spare
  XNOR2xp5 (``spare_046_xnor_0``) that flips its old data net by the reset;
- 4 nets rerouted in 96 s with 0 router violations, and 104,764 held nets
  equal to the patched database's (``eco_splice: PASS``);
- the patched netlist proved equal to the resynthesised one (0 of 13,666
  compare points changed), 0 cells outside the approved list;
- ``signoff run signoff/hawkbit_pqe_eco.toml --only frozen,equiv,goals``:
  ``frozen`` and ``equiv`` PASS, the four ECO goals pass, and the three
  locked goals had no figure in that partial run (section 5).

The ECO database misses setup by 5.7 ps at SS in the func mode after
routing, on the write path into the patched register, where the timing
before routing had read +9.7 ps (section 4). It is not signed off. A first
attempt with another patch stopped in the procedure's own timing repair,
and a repeat of this patch with a setup margin stopped because its spare
buffer made the path worse (section 6).

2. Patch
========

The patch changes the reset value of the FLOOR register from 256 to 384,
which sets bit 7 in reset. It edits three lines: the reset assignment of
``floor_q16`` in ``rtl/pqe_regs.sv``, the default of setting 6 in
``tb/pqe_tb_pkg.sv`` and ``FLOOR`` in ``model/pqe_model.py``. It was kept as
``eco/floor_reset.patch`` in the working copy and was not committed.

Yosys names each flop after its register with its type appended, and the
new reset value renames ``u_regs.floor_q16[7]$_SDFFE_PP0P_`` to
``...$_SDFFE_PP1P_``. The first trial on release 1.0 therefore saw a
register only in the new netlist and stopped; registers now pair by name
without that suffix.

3. Logic Difference
===================

Before a database with spares existed, the step was run on the final
netlist of release 1.0 against resynthesised copies of the committed tree.
Synthesis of a copy took 1 min 46 s (0.6 GB), and an unpatched copy
repeated the released synthesis byte for byte. The table below gives what
the step reported.

=======================================  =========================  ==================================  =======
Copy                                     Changed points             Patch                               Time
=======================================  =========================  ==================================  =======
unpatched                                none of 13,666, all        none (``--check-only`` exits 0)     31 s
                                         proved by one ABC miter
ID revision 0x5051_4501 to 0x5051_4502   ``u_regs.ack_rdata[0]``,   each flipped by an AND of two       104 s
                                         ``u_regs.ack_rdata[1]``    database nets (3 or 4 gates)
FLOOR reset value 256 to 384             ``u_regs.floor_q16[7]``    flipped by the reset net (1 gate)   65 s
=======================================  =========================  ==================================  =======

With the ID revision patch, ``--check-only`` exits 1 and lists the two
read-data bits, the failure that a wrong patch must give. The flip of the ID
bits needed patterns seeded around the change: a read of address 0x000 is
too rare for 2,048 random patterns, and before the seeding every flip cover
failed its proof and the cone form took 36 gates above 71 cut nets.

In the rehearsal the step read the database netlist (103,145 gates, 11,879
flops with the 53 spare flops left out) and the new one (91,545 gates), and
took 66 s:

.. code-block:: text

   logic_diff: points round 1: 1 changed by simulation, 13665 to prove: proved
   logic_diff:   changed R:u_regs.floor_q16\[7\]
   logic_diff: patch round 1: 0 wired, 1 flipped, 0 by cone of 0 gates above 0 cut nets: proved
   spare_plan:    1 XNOR2xp5_ASAP7_75t_L in the patch

4. Spares, Routing and Timing
=============================

The spare gate lies 11.7 um from the mean of its neighbours (the old data
driver, the reset synchroniser's output and the register). Four nets
changed: the old data net and the reset net, which gained the spare's
inputs, the new data net, and the cluster's tie net, which lost them. The
steps took the times below.

=============================================  ==========
Step                                           Time
=============================================  ==========
copy, patch and synthesis of the copy          1 min 45 s
logic difference                               66 s
spare mapping and plan                         7 s
patch session                                  21 s
timing repair session (nothing to repair)      1 min 46 s
proof of the patched netlist                   61 s
timing before routing, func and shift          3 min 52 s
held-net route (96 s of routing) and compare   2 min 48 s
final views, SPEF, timing after routing, GDS   6 min 11 s
=============================================  ==========

Timing before routing read the base's SPEF with the touched nets estimated,
and after routing the ECO's own extraction, in OpenROAD with both corners.
The table below compares the two; the patch columns are the worst paths
through the changed nets.

=================  ===============  ===============  ===============  ===============
Figure (ps)        Before, SS       Before, FF       After, SS        After, FF
=================  ===============  ===============  ===============  ===============
func setup         +5.7             +200.9           -5.7             +200.9
func hold          +15.7            +6.4             +15.7            +6.4
func patch setup   +9.7             +225.8           -5.7             +226.1
func patch hold    +57.4            +23.9            +56.9            +23.6
shift setup        +57.1            +257.3           +57.1            +257.3
shift hold         +25.6            +6.7             +25.6            +6.7
=================  ===============  ===============  ===============  ===============

The failing path runs from ``u_regs.access_addr[4]`` through the register
write decode to the old data driver (an AOI21xp5 that now drives 5.2 fF of
wire to the spare) and the spare XNOR (67.2 ps, 103 ps of slew) into
``u_regs.floor_q16[7]/D``. The estimate of the two touched nets read 15.4 ps
too well, so the repair before routing, whose margin is 0, did nothing.

A first version of the timing before routing read the base's SPEF after the
estimate. ``read_spef`` clears the parasitics of every net that the file
lacks, so the changed nets had no wire at all: on a trial database that
version reported +57.0 ps through the patch, and +20.3 ps after routing. The
estimates are now merged into a copy of the SPEF (+17.9 ps on that trial).

5. Sign-Off
===========

``signoff run signoff/hawkbit_pqe_eco.toml -D eco=floor_reset -D
base=build/base_final --only frozen,equiv,goals`` on the ECO's final
database and GDS gave:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 78 s
         note: compared only with scan_en = 0, test_mode = 0
         note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  frozen       3 of 3 items passed, 130 s
   ERROR goals        4 of 7 items passed, 0 s
         error pixel_rate_per_lane: this run measured no figure bench_pixels_per_kcycle; ...
         error bench_max_score_latency: this run measured no figure bench_max_score_latency; ...
         error die_area_um2: this run measured no figure die_area_um2; ...
   SIGNOFF FAIL hawkbit_pqe_eco-floor_reset (not signed off): 2 passed; failed: goals; not run: ...

``equiv`` proved all 11,879 registers' next states, 102 outputs and 1,752
SRAM inputs of the ECO's netlist equal to the resynthesised copy. ``frozen``
found 0 changes in the base layers, pins and outline against the base
database, with the figures cells_added, cells_removed, cells_resized and
cells_moved all 0 and nets_rerouted 4. The four goals of the ECO (no cell
added, removed, moved or resized) passed. The three locked goals need the
bench and the placement check, which this partial run left out, so
``goals`` ended in error and the verdict is FAIL, as a run with ``--only``
that leaves out a goal's figure must end.

6. Other Attempts
=================

The first rehearsal used the ID revision patch. The difference step and the
mapping worked as on release 1.0 (4 spare gates), but the read-data path
into ``u_regs.ack_rdata[1]`` had only +17.4 ps in the base, and the flip puts
an XNOR on its late end. The repair session saw -118.5 ps and put 8 spare
buffers on the slowest changed stages in four rounds, which made it worse
(-208.4 ps), and it stopped with ``eco_metal: 2 paths through the changed
nets still miss after 4 rounds``. No database was written (10 min 21 s).

After the run of section 1, the repair took a setup margin of 20 ps (the
estimate's error seen in section 4), preference for a loaded net of the
release, and a stop on a round that worsens setup (commit a111b06). The same
patch then ran again up to the repair (6 min 31 s). The repair put the
nearest spare BUFx4 beside the old data driver, and the estimate fell from
+9.7 to -25.8 ps:

.. code-block:: text

   eco_metal: setup slack 9.7 ps, slowest changed stage 55.1 ps on _014028_
   Error: eco_metal.tcl, 536 eco_metal: spare buffers made setup worse (9.7 to -25.8 ps)

The nearest free XNOR2xp5 to ``u_regs.floor_q16[7]`` lies 14.4 um away
(Manhattan), and the nearest XOR2xp5 14.6 um, so no choice of spare brings
the gate nearer to this register. With clusters that far apart, a change on
a path with less than about 20 ps of slack cannot be made by spares alone,
and the procedure now stops before routing on it. The database of section 1
remains in ``build/eco/floor_reset/final``.

7. Not Checked in Run eco_metal
===============================

- The bench and gate simulation were not run on the patched RTL or the ECO
  netlist, and ``design``, ``rtl``, ``slack``, ``routing``, ``drc`` and
  ``lvs`` were not run on the ECO database. Timing is OpenROAD's, not the
  sign-off's.
- The setup miss of 5.7 ps is open. A round of the repair that makes setup
  worse stops the session but is not undone, and there is no repair after
  routing.
- The flip form puts its gate on the end of the old path, so a change on a
  path with less slack than a spare stage (the ID register read) needs
  another form.
- On the trial database, where spare cells had been put into the fill of
  the routed release 1.0, a 62-gate cone patch left 11 router violations
  after 20 minutes and was stopped. Spares placed before routing, as in
  release 1.1, routed clean in both runs here.

8. ID Revision Closed with Spares (eco_timing)
==============================================

Run eco_timing took the ID revision (``eco/id_revision.patch``, ID
0x5051_4501 to 0x5051_4502) through ``make eco-metal`` on the final
database of release 1.1 (``build/flow/final`` of the release build, copied
to ``build/base_final`` with its cell list), on 4 threads. The procedure had
gained the deep patch form, the ranking by the base's timing, the spare
choice by net half-perimeter, the relief buffer, the journal that takes a
worsening round back, and the repair rounds after routing (``eco/README.rst``
sections 2 to 4). The make target exited 0 on commit 49dbf75, and again
with the same spares, nets and figures on commit 6b8464e (relief on any net
of a failing path) and on commit 7223d3d (the judgement of rounds after
routing). The sign-off judged the database of the last run:

.. code-block:: text

   signoff run signoff/hawkbit_pqe_eco.toml -D eco=id_revision -D base=build/base_final \
       --only frozen,equiv,corners,parasitics,slack --out build/so_eco -j 4

   PASS  frozen       3 of 3 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 168 s
   PASS  parasitics   3 of 3 items passed, 293 s
   PASS  slack        36 of 36 items passed, 295 s
   PASS  corners      11 of 11 items passed, 295 s
   figures: period_ns=0.943 setup_slack_ns=0.005723 hold_slack_ns=0.006421
   SIGNOFF PARTIAL hawkbit_pqe_eco-id_revision (not signed off): 5 passed; not run: ...

``frozen`` gave cells_added, cells_removed, cells_resized and cells_moved
all 0 and nets_rerouted 8. The cell audit found 105,279 logic cells and
none outside the approved list.

8.1 Patch
---------

The difference step found the two read-data bits that the ID changes,
``u_regs.ack_rdata[0]`` and ``[1]``, and listed 23 rectification
candidates: 21 gate pins of the read multiplexer, up to six levels before
the register, and the flip form of each bit. The ranking on the base's SPEF
put the flip forms last, since they sit behind the late address decode
(+11.4 and +17.4 ps at the data pins), while pins inside the multiplexer
have 100 to 253 ps of slack and the cover net arrives at 597 ps:

.. code-block:: text

      180.7 _120600_/B xor slack 252.6 cover_arrival 596.8 spare_um 4.3
       99.1 _120606_/B nand slack 145.6 cover_arrival 596.8 spare_um 7.2
       50.8 _120596_/C nor slack 100.4 cover_arrival 596.8 spare_um 6.0
      -70.8 flip:R:u_regs.ack_rdata\[0\] xor slack 11.4 cover_arrival 1140.4 spare_um 8.4
      -85.1 flip:R:u_regs.ack_rdata\[1\] xor slack 17.4 cover_arrival 1140.4 spare_um 15.3

The first proof failed, since the cover chosen on the simulated patterns
(net ``_050280_``) was wrong on a pattern that ABC found. With that pattern
added, the cover became the inverse of ``_051698_``, which arrives at
606 ps, and the second round was proved:

.. code-block:: text

   logic_diff: patch round 1: 0 wired, 0 flipped, 2 rectified deeper, 0 by cone of 0 gates above 0 cut nets: failed
   logic_diff: patch round 2: 0 wired, 0 flipped, 2 rectified deeper, 0 by cone of 0 gates above 0 cut nets: proved
     point_0    deep  _120600_/B (was net25009)
     point_1    deep  _120596_/C (was _052526_)

Bit 0 takes an XNOR2 of its old net and the cover at ``_120600_/B``. Bit 1
takes a NOR2 at ``_120596_/C``, fed by the input of the inverter that
drove the old net (that inverter stays in place unread) and by a spare
inverter on the cover. All three gates came from cluster 046, which lies
beside the multiplexer. Seven nets changed and one lost its last pin.

8.2 Timing and Routing
----------------------

The table below gives the figures of OpenROAD before and after the
held-net route (func mode; the patch columns are the worst paths through
the ECO's nets), against the flip form of run eco_metal's first attempt.

=====================  ===============  ===============  ===============  ===============
Figure (ps)            Flip form,       Before routing,  After routing,   After routing,
                       before routing   SS               SS               FF
=====================  ===============  ===============  ===============  ===============
patch setup            -118.5           +78.1            +66.2            +497.2
patch hold             not reached      +226.7           +232.0           +109.3
block setup            not reached      +5.7             +5.7             +200.9
block hold             not reached      +15.7            +15.7            +6.4
=====================  ===============  ===============  ===============  ===============

The held-net route rerouted 7 nets in 94.6 s with 0 router violations,
and ``eco_splice`` found all 104,763 held nets equal. The first repair
round after routing found no path through the ECO's nets below 0 and
changed nothing. The routed path of bit 1 reads:

.. code-block:: text

     2    4.5  104.5   87.0  896.3 v _120594_/Y (OAI22xp5_ASAP7_75t_R)
     1    1.9   55.5   38.5  934.7 ^ spare_046_nor_1/Y (NOR2xp67_ASAP7_75t_L)
     1    0.6   51.9   34.9  969.7 v _120596_/Y (OAI221xp5_ASAP7_75t_R)
     ...
                              66.2   slack (MET)

The sign-off's slack check gave the figures below, each within 0.5 ps of
release 1.1's, since no path of the block's worst passes through the ECO.

============  =========  =========  =========
Slack (ps)    SS         TT         FF
============  =========  =========  =========
func setup    +5.7       +142.4     +201.8
func hold     +15.7      +11.0      +6.4
shift setup   +56.8      +184.3     +257.1
shift hold    +15.7      +11.0      +6.4
============  =========  =========  =========

The make target took 21 min 37 s from the difference step to the cell
audit, with the synthesis of the patched copy (1 min 54 s) taken from the
first attempt. The candidates took 1 min 50 s, the ranking 2 min 6 s and
the patch forms 2 min 9 s.

8.3 Attempts
------------

Two attempts came before the run above, both on the same base and patch.

In the first, every deep point took an XOR. The ranked pin of bit 0
(``_120602_/A``) was proved, but the proof changed bit 1's cover, and the
spare choice gave bit 0 the only XNOR of cluster 046. Bit 1's XNOR went to
cluster 021, 20 um from its pin, and the estimate before routing read
-19.5 ps. The repair split the patch net with a spare BUFx4 and read
-29.8 ps, so the journal took the round back, and the session stopped
before routing:

.. code-block:: text

   eco_metal: round 1, setup slack -19.5 ps, split of eco_id_revision_point_1 (stage 52.1 ps, 1 sinks moved)
   eco_metal: round 1 undone, setup -19.5 to -29.8 ps, hold 0.0 to 0.0 ps
   Error: eco_metal.tcl, 690 eco_metal: 1 paths through the changed nets still miss after the repair

The second took the NAND2 and NOR2 forms, with the old net's inverse found
by simulated signature. The chosen inverse matched only on the patterns,
and one candidate's inverse was its own cover, so six rounds of proof
failed and the run was stopped by hand. The inverse is now the net on the
other side of an inverter, which is exact.

8.4 FLOOR Reset Value Again
---------------------------

The FLOOR reset patch of section 2 (kept as an uncommitted patch in the
build folder, as before) ran through the same procedure on the same base.
Its only deep candidate failed its first proof and dropped out, so the
flip form with one spare XNOR2 (``spare_046_xnor_0``) took the change, as in
run eco_metal. Before routing the estimate read +9.7 ps against the 20 ps
margin. The write decode's fan-out buffer ``fanout31319`` (BUFx3) drives
``net31307`` with 32 sinks and took 84.7 ps on the path. The repair kept
the two sinks without 80 ps of slack on it and moved the other 30 behind
the cluster's spare BUFx4:

.. code-block:: text

   eco_metal: round 1, setup slack 9.7 ps, relief of net31307 (stage 84.7 ps, 30 sinks moved)
   eco_metal: round 1, setup 9.7 to 20.0 ps, hold 0.0 to 0.0 ps

Six nets were rerouted in 104.4 s with 0 router violations and every held
net equal. After routing, the worst path through the ECO's nets read
+24.7 ps at SS (a reset path into ``score_tvalid``), the block +5.7 ps, and
hold +6.4 ps at FF, so the round after routing had nothing to repair.

Before the relief reached beyond the ECO's own nets, the same patch showed
the journal at work at both ends. The repair split the XNOR's output net
with a spare BUFx4, the estimate fell from +9.7 to -9.9 ps, and the round
was taken back. After routing the patch read -5.7 ps, the round after
routing tried the same split, read -22.7 ps and was taken back too, and
the database stayed at -5.7 ps.

The table below compares the three ways of making this change (func mode,
worst path through the ECO's nets, OpenROAD).

===============================  ===============  ===============
Procedure                        Before routing   After routing
===============================  ===============  ===============
run eco_metal, flip only         +9.7             -5.7
flip, split taken back           +9.7             -5.7
flip and relief buffer           +23.9            +24.7
===============================  ===============  ===============

The sign-off judged this database with the same command (``-D
eco=floor_reset``, ``--out build/so_floor``): ``frozen``, ``equiv``,
``corners``, ``parasitics`` and ``slack`` passed, with setup +5.7 ps (func
SS), hold +6.4 ps (FF), nets_rerouted 6, and no cell added, removed, moved
or resized. The sign-off's ``routing`` check (``--out build/so_floor_routing``) failed
on two corner-spacing misses on M2, one of them at the same place as the
ID revision's (the cluster's tie net ``spare_046_zero``, rerouted in both),
the other between the relief buffer's new net and a held wire:

.. code-block:: text

   fail rules/Corner_Spacing/M2: 2 ...: _051979_ and spare_046_zero at 113.537 27.747 um,
   eco_floor_reset_buffer_1 and net19949 at 113.316 26.901 um

8.5 Repair After Routing
------------------------

Neither patch left a miss after routing, so the repair after routing was
tried on a copy of the FLOOR database of section 8.4 (``floor_margin``)
with a setup margin of 40 ps (``ECO_POST_MARGIN=40``), which its worst
path through the ECO's nets (+24.7 ps) does not meet. Only the final step
and the rounds after it ran again. Round 1 moved 6 sinks of ``_050075_``
(a stage of 98.6 ps on that path) behind a spare BUFx4 of cluster 044,
rerouted 3 nets in 92.1 s with 0 router violations and every held net
equal, and was extracted and timed anew. Round 2 found nothing below the
margin.

.. code-block:: text

   eco_metal: round 1, setup slack 24.7 ps, relief of _050075_ (stage 98.6 ps, 6 sinks moved)
   eco_metal: round 1, setup 24.7 to 40.0 ps, hold 0.0 to 0.0 ps
   eco_splice: 104767 held nets compared, 3 rerouted, 0 differ, 0 missing, 0 added
   eco-metal: repair round 1 after routing, worst func slack 5.7 to 5.7 ps

The table below gives the extracted figures of OpenROAD before and after
the round (func mode).

=====================  ===============  ===============
Figure (ps)            Before round 1   After round 1
=====================  ===============  ===============
ECO setup, SS          +24.7            +49.1
ECO hold, FF           +23.6            +23.6
block setup, SS        +5.7             +5.7
block hold, FF         +6.4             +6.4
=====================  ===============  ===============

That round was judged by one figure, the lower of the block's and the
ECO's worst slack, which the block's +5.7 ps held, so a round that worsened
only the ECO's paths would have been kept. The judgement now compares the
two figures apart. That form was checked by a dry
run of the recipe, on sample figures and by one timing session on the
``floor_margin`` database (``23.6 5.7``), not by a whole round. The sign-off
was not run on ``floor_margin``.

8.6 Not Checked
---------------

- The bench and gate simulation were not run on the patched RTL or the ECO
  netlist, and ``design``, ``rtl``, ``structure``, ``crossings``, ``drc``,
  ``lvs``, ``clocks`` and ``electrical`` were not run on the ECO database.
- The sign-off's ``routing`` check on the database of the run on commit
  6b8464e (not repeated on the last one) failed on two
  corner-spacing misses on M2 between rerouted and held wires, which the
  router did not count (``--only routing --out build/so_eco_routing``):

  .. code-block:: text

     FAIL  routing      5 of 6 items passed, 536 s
           fail rules/Corner_Spacing/M2: 2 ...: _051979_ and spare_046_zero at 113.537 27.747 um,
           eco_id_revision_point_1 and net29067 at 116.694 24.975 um

  They are the held-net route's known weakness (``runs/eco_held.rst``
  section 6), and this ECO is not signed off until that route is fixed and
  the ECO is run again. The same change, as part of
  ``eco/release_1_2.patch``, was later routed with the fixed held-net route
  (``runs/eco_held.rst`` section 8), and every check of the revision's
  configuration passed on it, ``routing`` with 0 violations
  (``runs/rev_record.rst``). The FLOOR trial was not run again.
- The repair after routing did not close a real miss here: in both patches
  it either had nothing to repair or took its round back (section 8.4),
  and it was seen to act only against a raised margin (section 8.5).
  Section 9 gives a trial in which it closed one. A change that needs a new register is still refused: the
  spare SDFHx1 flops are not mapped, so their scan connection is not
  exercised.
- The ranking's gate and wire figures are estimates (65 ps for an XOR,
  35 to 40 ps for a NAND2 or NOR2, 0.8 ps a micron), and the ranked cover
  can change when a proof fails, as it did here. A changed cover is not
  ranked again.

9. New Register on a Spare Flop (spareflop)
===========================================

Run spareflop took a patch that adds one register through ``make
eco-metal`` on the final database of release 1.1 (``build/flow/final`` of
the release build, copied to ``build/base_final`` with its cell list), on 3
threads. Until this run the procedure stopped on any register that only the
new netlist has. It now gives such a register a free spare SDFHx1 and maps
its next-state logic onto spare gates (``eco/README.rst`` sections 2 and 3).
The make target exited 0, and the sign-off passed ``frozen``, ``equiv``,
``rtl``, ``slack``, ``routing`` and ``clocks`` on the ECO's database and
``bench`` on the patched copy. The scan shift of the patched netlist passed on all eight
chains. The revision 1.2 ran again with these scripts and gave the same
final DEF and netlist (section 9.7).

9.1 Patch
---------

``eco/trial_register.patch`` adds STATUS bit 7, ARM_BUSY, a sticky bit that
is set when an ARM is written while a frame is busy and refused, and
cleared by STATUS_CLR bit 7. It widens ``status_sticky`` in
``rtl/pqe_regs.sv`` to six bits, so the new register is
``u_regs.status_sticky[5]`` with a synchronous reset. The bench checks the
bit after each of the three refused ARMs of the ``malformed`` and ``apb``
runs and clears it, and the interface gets its row. The reference model has
no STATUS register, so it is unchanged.

9.2 Mapping
-----------

The new step found the register and the 25 database cells that its next
state reads, and its one reader, ``u_regs.ack_rdata[7]``. The flop step took
``spare_046_flop`` in the u_regs cluster beside them (``reports/flops.rpt``):

.. code-block:: text

   register                   spare                x_um     y_um  net_hpwl_um  reads readers
   u_regs.status_sticky\[5\]  spare_046_flop    114.453   27.945       67.776     25       1

Two points changed: the new register's D and the read data bit. The read
bit took a deep point in the read multiplexer (an XOR2 at ``_120392_/B``,
ranked first at +124.5 ps), whose cover is the STATUS decode and the flop's
QN, so the inversion is folded into a NOR2. The register's D took the cone
form, 4 gates of the new netlist above 12 cut nets, one of which is the
flop's own QN. ABC mapped both onto 11 spare gates (8 NOR2xp67, 2
NAND2xp5, 1 XOR2xp5). The patch forms took 8 proof rounds (332 s), since
one cut net of the cone matched a different sibling of an address decode
in each round:

.. code-block:: text

   logic_diff: patch round 3: 0 wired, 0 flipped, 1 rectified deeper, 1 by cone of 4 gates above 10 cut nets: failed
   logic_diff:   cut _048963_ differs from ('net', '_024004_', False)
   ...
   logic_diff: patch round 8: 0 wired, 0 flipped, 1 rectified deeper, 1 by cone of 4 gates above 10 cut nets: proved

The patched netlist was then proved equal to the resynthesised one, with
the flop standing for the register (0 of 13,667 points changed). The cell
audit found 105,279 logic cells, 11,879 flops and none outside the list.

9.3 Timing and Routing
----------------------

Cluster 046 holds only two NOR2 gates, so the D cone took NOR2 gates from
clusters 021, 023, 024 and 044 as well, and before the repair the path into
the flop read -9.2 ps. The repair moved 5 sinks of ``_050309_`` and 7 of
``_050075_`` behind two spare BUFx4 and reached the 20 ps margin:

.. code-block:: text

   eco_metal: round 1, setup slack -9.2 ps, relief of _050309_ (stage 77.3 ps, 5 sinks moved)
   eco_metal: round 1, setup slack 11.6 ps, relief of _050075_ (stage 88.9 ps, 7 sinks moved)
   eco_metal: round 1, setup -9.2 to 20.0 ps, hold 0.0 to 0.0 ps

The held-net route rerouted 31 nets in 335 s with 0 violations, and
``eco_splice`` found all 104,749 held nets equal. The round after routing
found nothing below its margin. The table below gives OpenROAD's figures
(the ECO rows are the worst paths through the ECO's nets).

=====================  ===============  ===============  ===============
Figure (ps)            Release 1.1      Before routing   After routing
=====================  ===============  ===============  ===============
ECO setup, func SS     not applicable   +30.6            +27.3
ECO hold, func FF      not applicable   +26.1            +27.0
block setup, func SS   +5.7             +5.7             +5.7
block hold, func FF    +6.4             +6.4             +6.4
block setup, shift SS  +57.1            +52.6            +50.7
=====================  ===============  ===============  ===============

The routed path into the flop runs from ``u_regs.access_addr[4]`` through
the decode and four spare NOR2 gates in four clusters:

.. code-block:: text

     1    5.4  122.2   53.9  905.5 v spare_046_nor_1/Y (NOR2xp67_ASAP7_75t_L)
     1    1.8   61.5   42.1  947.6 ^ spare_021_nor_1/Y (NOR2xp67_ASAP7_75t_L)
     1   10.1  152.9   84.9 1032.4 v spare_024_nor_0/Y (NOR2xp67_ASAP7_75t_L)
     1    6.3  142.4   99.8 1132.3 ^ spare_044_nor_0/Y (NOR2xp67_ASAP7_75t_L)
               142.7    4.2 1136.5 ^ spare_046_flop/D (SDFHx1_ASAP7_75t_L)
                              27.3   slack (MET)

The make target took 29 min 44 s from the patch forms to the cell audit.
Synthesis of the copy (92 s), the new-register step (14 s), the flop step
(13 s), the candidates (2 min 4 s) and the ranking (1 min 46 s) came from
the first attempt (section 9.6).

9.4 Register Name
-----------------

The sign-off's documentation says that ``equiv`` and ``rtl`` compare
register by register and handle renamed registers, and that ``frozen``
with ``base_layers`` holds every cell in its place. The flop therefore
keeps its instance name ``spare_046_flop``, its QN net keeps
``spare_046_flop.scan_qn``, and nothing is renamed in the database. The
procedure's own proof pairs the flop with the register through
``diff/flops.txt``. The sign-off accepted that form:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 209 s
   PASS  equiv        6 of 6 items passed, 41 s
   PASS  rtl          7 of 7 items passed, 370 s
         note: not a full proof: 22 of 37628 compare points rest on 20000 random cycles (g_eval[0].u_eval.cross_low_c1_s1[10], ...
   PASS  slack        36 of 36 items passed, 443 s
   PASS  routing      6 of 6 items passed, 1153 s
   PASS  clocks       16 of 16 items passed, 1140 s

``equiv`` proved the next state of all 11,879 registers and the clocks and
resets of all 11,827 registers of the resynthesised netlist, the new one
on ``spare_046_flop`` among them. ``rtl`` proved 12,096 of 12,118 register
next states, and ``u_regs.status_sticky[5]`` is not among the 22 that rest
on random runs. ``frozen`` gave cells_added, cells_removed, cells_resized
and cells_moved all 0 and nets_rerouted 31. ``slack`` gave +5.7 ps of
setup (func SS), +6.4 ps of hold (FF) and +50.7 ps of setup in the shift
mode at SS, where release 1.1 had +56.8 ps (the path from ``core_rst_n`` to
``score_tvalid``, which the relief buffer of ``_050075_`` lengthens). A
renamed instance was not tried, because it would change the cell set that
``base_layers`` compares.

9.5 Scan Shift and Bench
------------------------

The shift of the patched netlist through every chain passed
(``scripts/scan_shift/scan_shift.tcl`` on ``final/hawkbit_pqe.v``, 27 min),
with the chain lengths of release 1.1:

.. code-block:: text

   chain  clock      length  inversion  result
   0      core_clk     1684  none       PASS
   ...
   5      core_clk     1683  inverting  PASS
   6      core_clk     1684  none       PASS
   7      apb_clk        92  none       PASS
   scan_shift: PASS, 8 chains hold all 11879 scan flops

The bench of the patched copy passed all twelve runs, the ``malformed``
and ``apb`` runs with their ARM_BUSY checks. The same bench on release
1.1's RTL (``tests/cases/eco/arm_busy_bench_only.patch``, the patch without
its RTL change) failed in exactly those two runs:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 69 s
   figures: bench_stream_from_ns=155 bench_stream_to_ns=1.9749e+05 bench_lanes=2 bench_pixels_per_kcycle=1997 bench_score_latency=45

   FAIL  bench        14 of 16 items passed, 50 s
         fail run/test=malformed,seed=7: BENCH FAIL, after: ERROR at 99987.633 ns (core cycle 106031): ARM mid-frame:
         STATUS 0x00000002, expected ARM_BUSY; ...
         fail run/test=apb,seed=11: BENCH FAIL, after: ERROR at 12459.909 ns (core cycle 13213): ARM while busy:
         STATUS 0x00000002, expected ARM_BUSY; ...

9.6 Attempts and Refusal
------------------------

The first attempt counted every failed proof round against the deep point
of the read bit, although the failing output was a cut net of the cone.
It was stopped at round 8, and a failed round now blames only the forms
whose outputs ABC names.

A planted patch (``tests/cases/eco/apb_register.patch``) adds a register on
apb_clk to the APB bridge. ``make eco-metal`` stopped on it at the
new-register step, before any database was read:

.. code-block:: text

   logic_diff: FAIL register u_apb.error_seen is clocked by apb_clk, and a spare flop serves only a
   register on core_clk without a clock gate or an asynchronous set or reset
   logic_diff: FAIL, a new register cannot take a spare flop
   make: *** [Makefile:229: build/eco/apb_register/diff/registers.txt] Error 1

A second planted patch (``tests/cases/eco/edge_and_gate_registers.patch``)
adds one register on the falling edge of core_clk and one behind the clock
gate of scale 0, both folded into the score word. The same step refused
both:

.. code-block:: text

   logic_diff: FAIL register falling_seen takes the falling clock edge, and a spare flop serves only ...
   logic_diff: FAIL register gated_seen is clocked through the clock gate g_scale_gate\[0\].u_gate.u_icg, and ...

A register with an asynchronous reset cannot be planted this way, since
synthesis keeps DFFASRHQN off its cells and stops first.

9.7 Revision 1.2 Again
----------------------

``make revision ECO_BASE=build/base_final CELL_DIR=build/cells
ECO_THREADS=3`` ran the revision's patch with these scripts on the same
base, in 25 min 54 s. Its new-register step found none, so the flop step
wrote an empty list without a session, and every later step took the path
it took before. The resynthesised netlist, candidates, ranking and patch
were byte-equal to those of run rev_record, the held-net route rerouted
the same 7 nets with 0 violations, and the final views came out equal by
sha256, with no name to replace since the folder is named as before:

.. code-block:: text

   2fcbed28dfc69b2d8f20cf1850e16e7df04726fdd2b80375878f71de50b26dfb  build/eco/release_1_2/final/hawkbit_pqe.def
   b114cd286fdbb0d3ff01f908c9bae2cb4c3f9718e2a4de2164bc15ed47b9e55b  build/eco/release_1_2/final/hawkbit_pqe.v

9.8 Sign-Off in One Run
-----------------------

Once the machine was otherwise idle, every check of the configuration but
``record`` ran in one run on the same ECO database, with the scripts of
commit e77ae5a: ``signoff run signoff/hawkbit_pqe_eco.toml -D
eco=trial_register -D base=build/base_final --only`` (all checks but
``record``) ``-j 8 --out build/so_trial_full``. It took 25 min 41 s and
ended:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1236 s
   PASS  drc          3 of 3 items passed, 1334 s
   PASS  mutants      2 of 2 items passed, 1364 s
   PASS  rtl          7 of 7 items passed, 1525 s
   SIGNOFF PARTIAL hawkbit_pqe_eco-trial_register (not signed off): 28 passed;
     not applicable: lock, antenna, rebuilt, levels, faults; not run: record

Every check that ran passed, with setup +5.7 ps (func SS), hold +6.4 ps
(FF), shift setup +50.7 ps (SS), 0 cells added, removed, moved or resized
and 31 nets rerouted. ``record`` was left out because
``runs/signoff.csv`` has no rows for a trial, and ``lock`` found no locked
limits beside that checkout, so the verdict is PARTIAL and the trial is not
signed off.

9.9 Not Checked
---------------

- The first checks ran in separate sign-off runs (``--out
  build/so_trial``, ``so_trial_equiv``, ``so_trial_rtl``,
  ``so_trial_bench`` and ``so_trial_routing``) with ``-j 3``, because the
  machine's memory was shared with a release run. With ``equiv`` and
  ``rtl`` beside the others the sign-off's own process passed 7 GB and was
  killed, and with ``routing`` beside ``slack`` and ``clocks`` one of its
  tile sessions was (``openroad exited with -9``). Section 9.8 repeats
  them all in one run.
- ``record`` and ``lock`` were not run or not applicable on the trial
  (section 9.8).
- The refusal of an asynchronous set or reset was not seen to fire, since
  no netlist of the flow holds such a flop.
- The runs used the scripts of commit fc924aa. Commit ae4900a then added
  a guard against a flop given a register that the database already
  holds, seen to fail on such a list, and the trial's final netlist was
  proved again with it (0 of 13,667 points changed). ``make eco-metal``
  of the trial patch then ran again on commit f113da7 as
  ``trial_register_repeat`` (39 min 8 s, exit 0). With that folder's name
  replaced by ``trial_register`` in its net names, its final DEF and
  netlist equal those of the trial by sha256 (311a3c10... and
  e1782685...). The revision was not run again on that commit, and the
  sign-off was not run on the repeat.
- The cone form maps a synchronous reset and a set term onto NOR2 gates,
  and a cluster holds two, so a register spreads over several clusters.

10. Repair After Routing on a Routed Miss (eco_trial_floor)
===========================================================

Run eco_trial_floor took the FLOOR reset change of section 2 (now
``eco/trial_floor.patch``, which also updates the reset column of the
register table) through ``make eco-metal`` on a copy of release 1.1's final
database (``build/base_final``, DEF sha256 d80e4c39...148d0) at commit
4d20a34, on 3 threads. The repair before routing ran at a setup margin of
0 ps (``ECO_SETUP_MARGIN=0`` in the environment of the make run, not
committed), so that the estimate of +9.7 ps took no relief buffer and the
miss that the routed extraction shows reached the rounds after routing.
``ECO_POST_ROUNDS`` (2) and ``ECO_POST_MARGIN`` (0) kept their defaults:

.. code-block:: text

   ECO_SETUP_MARGIN=0 make eco-metal ECO_PATCH=eco/trial_floor.patch ECO_BASE=build/base_final \
       CELL_DIR=build/base_cells ECO_THREADS=3

The patch took the flip form with ``spare_046_xnor_0``, as in section 8.4
(the deep candidate ``_119330_/B`` failed its proof), and 4 nets were
routed in 146.4 s with 0 router violations and every held net equal. The
extraction of the routed database put the write path from
``u_regs.access_addr[4]`` into ``u_regs.floor_q16[7]`` at -5.7 ps (SS), of
which the write decode's fan-out buffer ``fanout31319`` (32 sinks of
``net31307``) takes 72.7 ps. Round 1 after routing moved the 30 sinks of
``net31307`` with at least 60 ps of slack behind the cluster's spare BUFx4
(``spare_046_bufx4_0``),
rerouted 3 nets, and was extracted and timed again. Round 2 found no path
through the ECO's nets below 0 ps and changed nothing:

.. code-block:: text

   eco_metal: round 1, setup slack -5.7 ps, relief of net31307 (stage 84.7 ps, 30 sinks moved)
   eco_metal: round 1, setup -5.7 to 0.0 ps, hold 0.0 to 0.0 ps
   eco_route: 3 nets routed in 103.531 s, 0 violations, 0 vias added, build/eco/trial_floor/post_1/route/spliced.def
   eco_splice: 104766 held nets compared, 3 rerouted, 0 differ, 0 missing, 0 added
   eco-metal: repair round 1 after routing, worst func slack (ECO nets, block) -5.7 -5.7 to 23.6 5.7 ps

The round's own line reads 0.0 ps after the round because the session
looks for paths only below its margin and reports the margin when none is
left, so the estimate itself is not printed. The make target exited 0
after 41 min 21 s with a peak of 6.6 GB. The table below gives the
figures of OpenROAD at each step (func mode; ECO is the worst path
through the ECO's nets).

=====================  ===============  ===============  ===============
Figure (ps)            Before routing   After routing    After round 1
                       (estimate)       (extracted)      (extracted)
=====================  ===============  ===============  ===============
ECO setup, SS          +9.7             -5.7             +24.7
ECO hold, FF           +23.9            +23.6            +23.6
block setup, SS        +5.7             -5.7             +5.7
block hold, FF         +6.4             +6.4             +6.4
nets rerouted          4                4                4 + 3
=====================  ===============  ===============  ===============

The round after routing reached the same database figures as the relief
before routing of section 8.4 (+24.7 ps), with the same spare buffer and
the same 30 sinks, at the cost of a second held-net route, a second
extraction and two timing sessions (about 14 minutes).

**Sign-off.** The first sign-off run (``--only frozen,equiv,slack,routing
-j 3``, ``--out build/so_floor``) passed ``frozen`` and ``equiv`` and was
then killed by signal 9 while ``slack`` and ``routing`` ran side by side.
The memory open to this work is 10 GB, and ``routing`` alone peaked at
9.5 GB. ``slack``, ``routing`` and ``frozen`` were run again one at a
time, each into its own folder, and passed:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 196 s                      (build/so_floor)
   PASS  equiv        6 of 6 items passed, 291 s                      (build/so_floor)
   PASS  slack        36 of 36 items passed, 484 s                    (build/so_floor_slack, -j 2)
   figures: period_ns=0.943 setup_slack_ns=0.005725 hold_slack_ns=0.006422
   PASS  routing      6 of 6 items passed, 665 s                      (build/so_floor_routing, -j 2)
   figures: wire_length_um=5.1929e+05
   PASS  frozen       3 of 3 items passed, 151 s                      (build/so_floor_frozen, -j 2)
   (report.json) cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 6

On the sign-off's own extraction the patched register's data pin
(``u_regs.floor_q16[7]/D``, from ``u_regs.access_addr[4]``) has +55.1 ps
of setup slack at SS and +32.4 ps of hold slack at FF, and the block's
worst figures equal release 1.1's (+5.7 ps setup func SS, +6.4 ps hold
FF). ``routing`` passed with no corner-spacing miss, where the FLOOR
database of section 8.4 had two before the held-net route was fixed.

**Rule spacing of the rounds' nets.** ``make revision-ndr-spacing`` read
the stage's ``flow/changed_nets.txt``, which lists only the nets routed
before the rounds after routing. On this database that list holds 4 nets
and 405 shapes of new wiring, while ``final/eco_nets.txt`` holds the 2
nets of round 1 as well (6 nets, 955 shapes). Both passed here, but the
relief buffer's net would have gone unmeasured. The target now reads
``final/eco_nets.txt``, which equals ``changed_nets.txt`` whenever no
round after routing changes anything, as in revision 1.2 (7 nets, 575
shapes, PASS on the revision's database of the release build).

**Not checked.** The repair before routing ran at a 0 ps margin only to
let a routed miss through, and the committed 20 ps margin would have
placed the same buffer before routing (section 8.4). ``bench``,
``gatesim``, ``drc``, ``lvs``, ``corners``, ``clocks`` and ``electrical``
were not run on this database. A round after routing that fails to close
a miss, and a round that the extraction finds worse, were not met in this
run.
