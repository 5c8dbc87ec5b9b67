.. ===========================================================================
.. handoff.rst : hand-off views, timing model and model comparison
.. ===========================================================================

=====================================
Run Record: Hand-off Views (handoff)
=====================================

1. Result
=========

``make handoff`` builds the views that chip integration receives from the
routed database of the release run (commit 57593ac), copied into the build
folder of this run: ``final/hawkbit_pqe.{odb,def,v,spef,gds}`` and
``cells/``. It took 11 minutes on 2 threads (``FLOW_THREADS=2``), every
timed view in an OpenROAD session of its own. ``make handoff-compare``
then took 6 minutes. The views are listed below. The views that chip
integration receives are those of release 1.0 (section 8), built the same
way from the database of run release_1_0.

============================  ==============================================
File                          Content
============================  ==============================================
``hawkbit_pqe.gds``           routed layout as signed off (SRAM cells empty)
``hawkbit_pqe.v``             routed netlist
``hawkbit_pqe.spef``          extracted parasitics, the kit's one rule set
``hawkbit_pqe_func_SS.sdc``   func mode constraints at SS
``hawkbit_pqe_func_FF.sdc``   func mode constraints at FF
``hawkbit_pqe_shift_SS.sdc``  shift mode constraints at SS
``hawkbit_pqe_shift_FF.sdc``  shift mode constraints at FF
``hawkbit_pqe_SS.lib``        func timing model at SS, setup view
``hawkbit_pqe_SS_min.lib``    func timing model at SS, hold view
``hawkbit_pqe_FF.lib``        func timing model at FF, setup view
``hawkbit_pqe_FF_min.lib``    func timing model at FF, hold view
``hawkbit_pqe.lef``           abstract with the L outline and M9 supply pins
============================  ==============================================

Each model pair is read with ``read_liberty -max`` and ``read_liberty -min``
for its corner. The model carries the block's derates in its arcs, so the
chip's derates must not be applied to the ``hawkbit_pqe`` cell again
(``set_timing_derate -cell_delay 1.0`` on it, early and late).

2. Constraints
==============

The sign-off SDC times every port from the clock arrival at one register
near the mean arrival (``at_mean_arrival`` of the sign-off installation),
which integration does not have. The hand-off SDC is ``write_sdc`` of the
sign-off SDC in one mode, with that register's arrival folded into each port
delay as a number, late for ``-max`` and early for ``-min``. Its header
names the register and the arrivals, and labels replace the comments that
``write_sdc`` drops. The arrivals of the func mode are given below.

======  ========  ==================================  ========  ========  ========
Corner  Clock     Register pin                        Mean      Early     Late
======  ========  ==================================  ========  ========  ========
SS      core_clk  ``u_pool.info_store[1][66]/CLK``    260.73    240.28    281.18
SS      apb_clk   ``req_wdata[22]/CLK``               62.22     56.32     68.15
FF      core_clk  ``u_pool.info_store[2][25]/CLK``    155.92    144.29    167.54
FF      apb_clk   ``apb_prdata[19]/CLK``              37.31     34.21     40.42
======  ========  ==================================  ========  ========  ========

Register names are shortened here (``$_DFFE_PP_`` suffixes left out). A first
version took the early arrival for output ``-max`` and the late one for
output ``-min``. The comparison in section 4 then showed every core_clk
output of the block 40.9 ps off its sign-off slack at SS (281.18 - 240.28),
and OpenSTA was seen to take the reference pin's late arrival for ``-max``
on outputs too. With the fix, the block timed with the hand-off SDC gives
exactly its sign-off slack at every port of section 4, in both corners.

3. Timing Model
===============

``write_timing_model`` gave three errors on this block, found by the
comparison in section 4 and fixed in ``flow/handoff.tcl``.

The release model was written with the SDC's ``set_driving_cell`` on every
input. The tool counts a port's driving cell into every arc, the clock
port's too: at SS the BUFx2 into the 19.4 fF of ``core_clk`` adds 69.1 ps.
The ``set_input_transition 10`` that was meant to replace it had no effect,
because OpenSTA uses a driving cell before a transition, and no command
removes a driving cell. The model is now written in a session that reads
the hand-off SDC without its ``set_driving_cell`` lines and sets each
input's transition to what its driving cell gives at that corner, measured
in the SDC's session (``core_clk`` 156.8 ps rising at SS, against the 10 ps
assumed before).

``write_timing_model`` also sets the derates aside while it works, and it
keeps only the latest clock-to-output of each output, which the chip then
uses for hold as well. After the nominal model is written, the session times
every port with the SDC's derates and without them. Each setup or hold value
is moved by the change of the port's worst slack, and each output table by
the derated latest arrival (setup view) or the derated earliest arrival
(hold view) less the nominal latest one. The largest moves were 27.0 ps in
the setup view and 152.6 ps in the hold view at SS (18.7 and 83.1 at FF).
The clock-to-output of ``score_tvalid`` at 1.44 fF shows the steps.

=================================  ========
Model at SS                        ps
=================================  ========
release, driving cell in the arc   574.4
nominal, no driving cell           486.8
setup view                         512.3
hold view                          391.2
=================================  ========

4. Model Against the Block
==========================

``make handoff-compare`` times the ports of the four interfaces three
ways: the routed block with its SPEF and the sign-off SDC, the same with the
hand-off SDC, and the model in a wrapper netlist (read in ``sta``) with the
hand-off SDC. The wrapper keeps the SDC's driving cells and loads, so the
chip's driver is timed once, in front of the pin. Exceptions are left out
there, since they name registers inside the block. The table gives, per
interface and direction, the largest difference of the model from the block
at one port (model minus block, positive when the model is optimistic for
that check), for three models at SS. The release model was read for both
views with the derate set to 1.0 on the model cell. The nominal model was
compared with an earlier hand-off SDC that used the mean arrival, read on
both sides.

========================================  =========  ========  =========  ========
Model at SS, largest difference (ps)      In setup   In hold   Out setup  Out hold
========================================  =========  ========  =========  ========
release (driving cells in every arc)      +88.5      -47.5     -71.6      +230.2
no driving cells, nominal                 +34.2      +14.7     -4.5       +133.4
hand-off views (derated, hold view)       +7.2       -4.2      -4.5       +7.1
========================================  =========  ========  =========  ========

The hand-off views give the following worst slack per group, from
``build/flow/reports/handoff_compare_SS.rpt`` and ``_FF.rpt``. No port was
timed on one side only.

.. code-block:: text

   group     dir  check    signoff     block     model   largest  missing
   src_t*    in   setup      147.9     147.9     155.1       7.2        0
   src_t*    in   hold        36.0      36.0      31.8      -4.2        0
   src_t*    out  hold       180.0     180.0     187.1       7.0        0
   score_t*  in   setup       25.0      25.0      32.2       7.2        0
   score_t*  out  setup      126.6     126.6     122.6      -4.3        0
   score_t*  out  hold       165.4     165.4     172.1       6.9        0
   apb_p*    in   setup     2253.1    2253.1    2254.9       1.9        0
   apb_p*    out  hold       118.5     118.5     120.0       1.6        0

The largest differences of the hand-off views at each corner are listed
below.

======  ========  =========  ========  =========  ========
Corner  Clock     In setup   In hold   Out setup  Out hold
======  ========  =========  ========  =========  ========
SS      core_clk  +7.2       -4.2      -4.5       +7.1
SS      apb_clk   +1.9       +0.4      +1.3       +1.6
FF      core_clk  +5.8       -5.3      -5.2       +5.6
FF      apb_clk   +0.9       -0.2      +0.9       +0.5
======  ========  =========  ========  =========  ========

The remaining core_clk difference has the sign of a clock that reaches the
registers later through the model than in the block, and it is nearly the
same at every port. The model's clock pin is a lumped 19.4 fF, so the
chip's driver sees neither the resistance of the block's clock input net nor
its effect on the slew into the first tree buffer. In the wrapper the clock
reaches the pin at 61.2 ps early and 67.6 ps late, against 59.4 and 69.1 ps
at the block's port. The cause was not analysed further then. Until it is,
hold at the chip on paths from the score, stream-ready and APB outputs
should keep 8 ps of margin, or be timed flat. Section 9 gives the cause and
the fix.

5. Abstract
===========

The abstract is ``write_abstract_lef -bloat_occupied_layers`` with each
full-box obstruction cut to the two rectangles of the L, leaving the
notch (155.52 to 259.74 um by 64.80 to 129.87 um) free. The ASAP7 technology
LEF has no OVERLAP layer, so ``SIZE`` is the bounding box and the L is given
by the obstructions alone. ``scripts/check_abstract.tcl`` runs in the
target. It ends as follows on the hand-off abstract.

.. code-block:: text

   PASS notch corner at (155.520, 64.800), expected (155.844, 64.935) within 2.16 um
   PASS M1 obstructed over the L (26950.8 of 26950.8 um2, notch free yes)
   ...
   PASS 36 src_t* pins, all on the west edge unless listed above
   PASS 67 score_t* pins, all on the south edge unless listed above
   PASS 88 apb_p* pins, all on the south edge unless listed above
   PASS POWER pin VDD has 12 shapes on M9, 0 in the notch
   PASS GROUND pin VSS has 12 shapes on M9, 0 in the notch
   check_abstract: PASS build/flow/handoff/hawkbit_pqe.lef

On ``tests/cases/abstract_bad/hawkbit_pqe.lef``, which holds eight faults,
it fails each of them and exits with 1.

.. code-block:: text

   FAIL M3 obstructed over the L (33732.4 of 26950.8 um2, notch free no)
   FAIL M8 obstructed over the L (no obstruction)
   FAIL rec_tvalid on the west edge on M4 (found west edge on M5 at 0 41.568)
   FAIL src_tdata[0] on the west edge on M4 (found south edge on M5 at 20.064 0)
   FAIL score_tdata[0] on the south edge on M5 (found west edge on M4 at 0 12.000)
   FAIL apb_psel on the south edge on M5 (found north edge on M5 at 98.688 129.786)
   FAIL scan_in[0] on the west or south edge on M5 (found north edge on M5 at 200.016 64.716)
   FAIL GROUND pin VSS has 0 shapes on M9, 0 in the notch
   check_abstract: FAIL, 8 checks failed on tests/cases/abstract_bad/hawkbit_pqe.lef

6. Cell-List Report
===================

``make cell-report`` runs ``scripts/cell_list.tcl report`` on the routed
netlist and writes ``runs/cell_list_report.txt``, whose header names the
run. For the release run it counted 101,148 logic cells (taps and fillers
aside), 11,457 flops and 5 clock gates, none outside the approved list.
SLVT was 7.7% of the logic cells, LVT 32.5% and RVT 59.8%. The figures
equalled those of ``make cells-routed`` in the release run. The committed
report is now that of release 1.0 (run release_1_0, commit 13c2920): 104,346
logic cells, 11,826 flops and 5 clock gates, none outside the list, SLVT
9.3%, LVT 33.8% and RVT 56.9%, equal to its ``make cells-routed``.

7. Views of Run Closure
=======================

``make handoff`` was run again in the build folder of run closure
(``runs/closure.rst``), on the final database that the ECO stage of commit
b84164e left and that the sign-off read. The netlist, SPEF and GDS of the
views are copies of that database's. It took 6 minutes, and
``make handoff-compare`` then took 4 minutes. An earlier ``make handoff`` in
that folder had read the final database of the second pass, before the
threshold swaps, and its views were replaced.

The abstract passed ``scripts/check_abstract.tcl`` with the same lines as in
section 5. The derates moved the model tables by up to 28.4 ps in the setup
view and 162.5 ps in the hold view at SS (16.4 and 83.1 ps at FF). The
core_clk transition that the model was written with, measured from the
port's driving cell, is 172.8 ps rising at SS (late). The arrivals held in
the func SDCs are listed below (ps).

======  ========  ==========================================  ========  ========  ========
Corner  Clock     Register pin                                Mean      Early     Late
======  ========  ==========================================  ========  ========  ========
SS      core_clk  ``u_rec_in.head_q[1]/CLK``                  260.95    240.73    281.17
SS      apb_clk   ``u_apb.req_wdata[7]/CLK``                  58.84     53.17     64.51
FF      core_clk  ``u_uph.pair_q[0][16]/CLK``                 155.58    143.84    167.32
FF      apb_clk   ``u_apb.prdata[26]/CLK``                    35.60     32.58     38.63
======  ========  ==========================================  ========  ========  ========

The comparison of section 4 on these views gave the worst slack per group
below at SS (``build/flow/reports/handoff_compare_SS.rpt`` of run closure).
No port was timed on one side only. The block with the hand-off SDC gives
its sign-off slack in every group, except score_t* input setup at FF
(214.5 against 214.4 ps).

.. code-block:: text

   group     dir  check    signoff     block     model   largest  missing
   src_t*    in   setup       74.2      74.2      81.5       7.2        0
   src_t*    in   hold        32.0      32.0      27.3      -4.7        0
   src_t*    out  hold       193.3     193.3     200.4       7.1        0
   score_t*  in   setup       21.8      21.8      29.0       7.2        0
   score_t*  out  setup       93.5      93.5      89.0      -4.8        0
   score_t*  out  hold       150.3     150.3     157.2       6.9        0
   apb_p*    in   setup     2122.2    2122.2    2124.0       1.8        0
   apb_p*    out  hold       105.5     105.5     106.9       1.5        0

The largest differences of the model from the block (model minus block,
positive when the model is optimistic for that check) are compared with
those of the release views below.

=======  ======  ========  =========  ========  =========  ========
Run      Corner  Clock     In setup   In hold   Out setup  Out hold
=======  ======  ========  =========  ========  =========  ========
release  SS      core_clk  +7.2       -4.2      -4.5       +7.1
closure  SS      core_clk  +7.2       -4.7      -4.9       +7.1
release  SS      apb_clk   +1.9       +0.4      +1.3       +1.6
closure  SS      apb_clk   +1.8       +0.4      +0.8       +1.5
release  FF      core_clk  +5.8       -5.3      -5.2       +5.6
closure  FF      core_clk  +6.4       -6.0      -6.0       +6.3
release  FF      apb_clk   +0.9       -0.2      +0.9       +0.5
closure  FF      apb_clk   +0.8       -0.1      +0.6       +0.4
=======  ======  ========  =========  ========  =========  ========

The model keeps the small core_clk offset of the release views, and the
8 ps of hold margin of section 4 still covers it. The smallest model slack
at a port is src_t* input hold at FF, 1.9 ps against 7.9 ps in the block,
so the model is pessimistic there.

8. Views of Release 1.0
=======================

``make handoff`` and ``make handoff-compare`` ran in the build folder of run
release_1_0 (``runs/release_1_0.rst``), the clean-checkout sign-off of
commit 13c2920, after its ``signoff run --release``. They took 7 and 4
minutes. The abstract passed ``scripts/check_abstract.tcl`` with the lines
of section 5. Every view but the GDS and the SPEF is byte for byte the one
built from run tap's database, and the SPEF differs only in its ``*DATE``
line. The derates moved the model tables by up to 29.9 ps in the setup view
and 179.0 ps in the hold view at SS (17.5 and 93.3 ps at FF). The core_clk
transition that the model was written with is 167.9 ps rising at SS (late).
The arrivals held in the SDCs are listed in ``doc/integration.rst``
section 3. No port was timed on one side only, and the block with the
hand-off SDC gives its sign-off slack in every group at both corners. The
largest differences of the model from the block are compared with those of
run closure below.

===========  ======  ========  =========  ========  =========  ========
Run          Corner  Clock     In setup   In hold   Out setup  Out hold
===========  ======  ========  =========  ========  =========  ========
release_1_0  SS      core_clk  +7.3       -4.7      -4.8       +7.2
closure      SS      core_clk  +7.2       -4.7      -4.9       +7.1
release_1_0  SS      apb_clk   +1.8       +0.4      +1.0       +1.5
closure      SS      apb_clk   +1.8       +0.4      +0.8       +1.5
release_1_0  FF      core_clk  +6.1       -5.5      -5.5       +5.9
closure      FF      core_clk  +6.4       -6.0      -6.0       +6.3
release_1_0  FF      apb_clk   +0.8       -0.1      +0.7       +0.4
closure      FF      apb_clk   +0.8       -0.1      +0.6       +0.4
===========  ======  ========  =========  ========  =========  ========

The smallest model slack at a port is src_t* input hold at FF, 3.8 ps
against 9.3 ps in the block, so the model is pessimistic there by 5.5 ps.

9. Model Without Optimism (run handoff_model)
=============================================

The views were rebuilt from the final database of release 1.0 (run
release_1_0, commit 13c2920). Its ``final/`` folder (database, SPEF, netlist,
DEF) and its ``handoff/`` folder were copied with their dates into a build
folder of their own, and ``make handoff``, ``make handoff-compare`` and
``make handoff-fault`` ran there with ``FLOW_THREADS=2`` and ``-j2``. The
first two took 6.5 and 7 minutes on a machine shared with other runs. The
constraints and the abstract came out byte for byte as those of release
1.0, and the abstract passed ``scripts/check_abstract.tcl``.

9.1 Cause
---------

The release model was written without the SDC's driving cells, with the
transition of each input's driver set as an ideal ramp at the port (section
3). On core_clk that ramp drives a port net of 16 fF with 0.57 kohm up to
the first tree buffer. OpenSTA put 33.8 ps between the port and the output
of ``delaybuf_2_core_clk`` that way, against 28.4 ps behind the BUFx2
driver in the block (SS, early), so the model's clock latency was 5.5 ps
long. At chip level the driver sees the model's clock pin as a lumped
20.9 fF and reaches it 1.8 ps later (early) and 1.4 ps earlier (late) than
it reaches the block's port. Together the clock reached the model's
registers about 7.3 ps late for setup capture and hold launch, and 4.6 ps
late for the other two checks. This is the constant offset of section 4.

Two smaller errors lay under it. The derated output arrivals were measured
after ``write_timing_model``, and by then the session timed the output nets
without their loads. score_tvalid arrived at 680.34 ps there, against
682.29 ps in the block, so outputs were up to 1.9 ps optimistic for setup.
On the data inputs the lumped pin also makes the chip's driver slower than
in the block, by 0.65 ps on the early edge of src_tdata[0] (3.00 against
2.35 ps), which made input hold optimistic by that much.

A model written this way holds for one clock transition at the pin, since
write_timing_model gives scalar check arcs. A strong chip clock driver
gives the block less clock latency than the BUFx2 of the SDC. With a
BUFx12f on every input, a model fitted to the BUFx2 alone was optimistic by
up to 4.1 ps for input setup and 4.9 ps for output hold at SS (section
9.3).

9.2 Correction
--------------

The model is now written from the hand-off SDC as it stands, driving cells
included, so that every arc holds the block's own clock and data timing
behind the constraints' driver. Before ``write_timing_model`` runs, the
block's worst slack at each input and its arrival at each output are
measured with the derates, once with the SDC's driving cells and once with
a BUFx12f (``HANDOFF_DRIVER`` of the Makefile) on every input, and without
the derates. Two sessions of ``sta`` then time the nominal model in a
wrapper with the hand-off SDC, as chip-level analysis will, one with each
driver. They read the arrival at every pin of the model, which is the
driver into the pin's lumped capacitance at each input (early and late) and
the nominal clock-to-output at the SDC's load at each output. Each arc is
then worked out for each driver as listed below, and takes the more
pessimistic of the two values: the larger setup and hold value, the later
clock-to-output in the setup view and the earlier one in the hold view.

==================  ==========  ================================================================
Arc                 View        Value for one driver
==================  ==========  ================================================================
setup               both        nominal, plus the slack lost to the derates, less the data pin's
                                late and plus the clock pin's early arrival
hold                both        nominal, plus the slack lost to the derates, plus the data pin's
                                early and less the clock pin's late arrival
clock-to-output     setup       table moved to give the block's latest derated arrival at the
                                SDC's load, less the clock pin's late arrival
clock-to-output     hold        table moved to give the block's earliest derated arrival at the
                                SDC's load, less the clock pin's early arrival
clock tree path     both        nominal, less the nominal clock pin arrival of the SDC's driver
==================  ==========  ================================================================

Every move is computed by the lib session from the block's timing on each
run, and no figure is typed in. The level of the nominal clock-to-output
tables depends on what the session timed before (up to 28 ps at SS), so
only their slope over the load is kept. The clock pin arrivals of this run
with the SDC's driver were 65.49 ps early and 72.39 ps late on core_clk at
SS (28.66 and 31.68 ps at FF). No further correction per arc group was
needed. With either driver, each arc equals the block where that driver
governs it and is pessimistic where the other one does.

9.3 Comparison
--------------

``scripts/handoff_compare.tcl`` now judges every port, data edge and check.
An arc fails when the model's slack exceeds the block's by more than 1 ps
(optimistic) or falls short of it by more than 10 ps (pessimistic), or when
it is timed on one side only. A side file with a missing section, a line
that does not parse or a port given twice also fails the report. The report
lists the group summary, every arc with its sign-off, block and model slack,
the difference and a verdict, and ends on one PASS or FAIL line.
``make handoff-compare`` writes four reports, SS and FF with the SDC's
driving cells and with the BUFx12f on every input, and fails unless each
ends on PASS.

The same script judged three sets of views against block results of the
same database and constraints: the views delivered with release 1.0, a
model fitted to the SDC's BUFx2 alone (commit db71cd1), and the rebuilt
views. The BUFx2-alone rows with the SDC's driving cells come from the
comparison run at that commit. The results are listed below, with the
difference as model minus block slack in ps.

===============  ======  ======================  ===========  ========  ========
Driver           Corner  Views                   Arcs failed  Lowest    Highest
===============  ======  ======================  ===========  ========  ========
SDC (BUFx2)      SS      release 1.0             445 of 896   -4.82     +7.34
SDC (BUFx2)      SS      BUFx2 alone             0 of 896     -0.00     +0.00
SDC (BUFx2)      SS      rebuilt                 0 of 896     -4.92     +0.00
SDC (BUFx2)      FF      release 1.0             278 of 896   -5.53     +6.06
SDC (BUFx2)      FF      BUFx2 alone             0 of 896     -0.00     +0.00
SDC (BUFx2)      FF      rebuilt                 0 of 896     -0.66     +0.00
BUFx12f          SS      release 1.0             726 of 896   -13.03    +12.15
BUFx12f          SS      BUFx2 alone             346 of 896   -8.21     +4.92
BUFx12f          SS      rebuilt                 0 of 896     -8.21     +0.00
BUFx12f          FF      release 1.0             317 of 896   -6.17     +5.77
BUFx12f          FF      BUFx2 alone             0 of 896     -1.33     +0.66
BUFx12f          FF      rebuilt                 0 of 896     -1.33     +0.00
===============  ======  ======================  ===========  ========  ========

The 12 untimed arcs of each report belong to the three apb_pprot pins,
which have no path in the block. The final lines of the rebuilt views'
reports are listed below.

.. code-block:: text

   handoff_compare: PASS at SS, 896 arcs within -10.0 to +1.0 ps, 12 untimed on both sides
   handoff_compare: PASS at SS, 896 arcs within -10.0 to +1.0 ps, 12 untimed on both sides
   handoff_compare: PASS at FF, 896 arcs within -10.0 to +1.0 ps, 12 untimed on both sides
   handoff_compare: PASS at FF, 896 arcs within -10.0 to +1.0 ps, 12 untimed on both sides

The table below gives, for each interface, direction and check, the port
and data edge with the largest difference of the release views at SS, with
the SDC's driving cells. It lists the block's slack and the difference of
the release and the rebuilt views at both corners, in ps.

====================  ===  =====  ========  =======  =======  ========  =======  =======
Port and edge         Dir  Check  SS block  SS 1.0   SS new   FF block  FF 1.0   FF new
====================  ===  =====  ========  =======  =======  ========  =======  =======
src_tdata[4] rise     in   setup  289.42    +7.34    -3.50    412.35    +6.05    0.00
src_tdata[26] rise    in   hold   81.90     -4.35    0.00     33.03     -5.36    0.00
src_tready rise       out  setup  179.66    -4.59    0.00     351.21    -5.23    0.00
src_tready fall       out  hold   173.33    +7.09    -4.92    89.34     +5.77    0.00
rec_tdata[26] rise    in   setup  283.08    +7.34    -3.49    411.67    +6.05    0.00
rec_tdata[1] rise     in   hold   59.47     -4.38    0.00     21.81     -5.38    0.00
rec_tready rise       out  setup  181.78    -4.78    0.00     350.29    -5.42    0.00
rec_tready fall       out  hold   178.81    +7.23    -4.92    92.46     +5.91    0.00
score_tready rise     in   setup  21.43     +7.33    -3.65    204.83    +6.04    0.00
score_tready rise     in   hold   74.99     -4.59    0.00     31.35     -5.51    0.00
score_tdata[39] rise  out  setup  196.04    -4.12    0.00     320.71    -4.80    0.00
score_tdata[57] fall  out  hold   201.30    +7.03    -4.92    103.16    +5.72    0.00
apb_paddr[9] rise     in   setup  2466.40   +1.80    -0.35    2560.77   +0.83    -0.13
apb_pwdata[22] rise   in   hold   120.89    +0.44    0.00     54.67     +0.02    0.00
apb_prdata[8] rise    out  setup  2476.97   +0.97    0.00     2562.74   +0.83    0.00
apb_prdata[15] fall   out  hold   136.06    +1.47    -1.85    68.20     +0.46    -0.66
====================  ===  =====  ========  =======  =======  ========  =======  =======

With the SDC's driving cells the smallest model slack at a port is now
that of the block, src_t* input hold at FF with 9.34 ps (3.82 ps in the
release model). With the BUFx12f the block itself has -39.38 ps of setup
slack at score_tready at SS, since the hand-off SDC holds the clock arrival
behind the BUFx2 in its input delays, and the model gives the same figure.
The summary of the SS report begins as follows.

.. code-block:: text

   group     dir  check      block     model    lowest   highest failed
   src_t*    in   setup      78.19     74.84     -4.12     -2.69      0
   src_t*    in   hold       35.31     35.31     -0.00      0.00      0
   ...
   port               dir  edge  check    signoff     block     model difference  verdict
   src_tdata[0]       in   rise  setup     262.65    262.65    259.42     -3.23  PASS
   src_tdata[0]       in   rise  hold       83.10     83.10     83.10     -0.00  PASS

9.4 Planted Faults
------------------

``make handoff-fault`` runs ``tests/handoff_fault/handoff_fault.tcl`` on the
SS views and the block results of the comparison with the SDC's driving
cells. It copies the views and side files into five cases and runs the
model side of the comparison on each. The control case is left as it is.
One case lowers the setup constraint of src_tdata[3] (rising data) in the
setup view by the 3.61 ps that the model holds over the block there, and by
3 ps more. The others change the block results: the score_t*
output section is removed, a value of apb_pready is written with a decimal
comma, or a line of src_tdata[0] is repeated. The target passed, since
every case ended as expected.

.. code-block:: text

   handoff_fault: src_tdata[3] setup_rising rise_constraint lowered from 17.59338 to 10.98338 ps
   handoff_fault: control, as expected
     handoff_compare: PASS at SS, 896 arcs within -10.0 to +1.0 ps, 12 untimed on both sides
   handoff_fault: optimistic, as expected
     src_tdata[3]       in   rise  setup     284.50    284.49    287.50      3.00  FAIL
     handoff_compare: FAIL at SS, 1 of 896 arcs outside -10.0 to +1.0 ps, 0 read errors
   handoff_fault: missing, as expected
     ERROR block: section score_t out missing
     handoff_compare: FAIL at SS, 264 of 896 arcs outside -10.0 to +1.0 ps, 1 read errors
   handoff_fault: garbled, as expected
     ERROR block line 467: cannot parse 'apb_pready rise 2475,82 143.182'
     handoff_compare: FAIL at SS, 2 of 896 arcs outside -10.0 to +1.0 ps, 1 read errors
   handoff_fault: twice, as expected
     ERROR block line 4: src_tdata[0] rise given twice
     handoff_compare: FAIL at SS, 0 of 896 arcs outside -10.0 to +1.0 ps, 1 read errors
   handoff_fault: PASS, 5 cases as expected

The faults were planted at SS only. No chip-level run has read the rebuilt
views, and drivers between the BUFx2 and the BUFx12f, or loads other than
the SDC's, were not compared.

10. Not Checked
===============

The views were not read by any tool other than OpenROAD and OpenSTA, and no
chip-level run has used them. The points below were left out or remain open.

- The model covers the func mode only. Shift mode has its SDCs but no model.
- Check arcs are scalar, and each holds the more pessimistic value of a
  BUFx2 and a BUFx12f driving every input. Other drivers were not compared.
- Each output table is moved by one amount, so that it gives the block's
  arrival at the SDC's load (4 or 10 fF). Other loads follow the slope of
  the nominal table, so the derate share there is approximate.
- The clock-tree arcs (``min_clock_tree_path``, ``max_clock_tree_path``)
  count from the clock pin, without the driver's nominal arrival, and
  otherwise stay nominal and include no derate.
- The model has no power or leakage data, and no internal paths.
- The SDC values hold only for this routed database. They are written again
  with every run, from the arrivals of that run.
- The abstract's pins overlap the obstructions of their own layers, as
  OpenROAD writes them, and it carries no antenna data.
- The typical corner has no views.
