.. ===========================================================================
.. integration.rst : chip integration notes for the hard block
.. ===========================================================================

================================
Hawkbit-PQE Integration Notes
================================

1. Block
========

Hawkbit-PQE is delivered as one flat hard block, ``hawkbit_pqe``, in ASAP7.
Its outline is an L in a box of 259.74 x 129.87 um, with the north-east
corner left to the motion-search partition's SRAMs. It contains twelve
``fakeregfile_128x64`` SRAM macros and 105,279 placed cells, 1,007 of them
spare cells (section 12), runs on two
asynchronous clocks, and connects to the fetch unit on its west edge, to rate
control on its south edge and to the chip's APB bus. The chip carries eight
instances, one for each encode pipe.

These notes describe release 1.2 of the block, commit 7fed996, the metal
revision of release 1.1 (section 12.3). Its run, release_1_2 (``make
signoff`` from a clean checkout, ``runs/release_1_2.rst``), ended ``SIGNOFF
PASS`` for release 1.1's database and for the revision's, with every own
check passing, and ``signoff run --release`` passed on the revision. The
revision keeps every cell, pin and wire of release 1.1 (commit e13cfb1, run
release_1_1) except eight nets and three spare gates, and its sign-off
figures equal release 1.1's. The figures in these notes come from run
release_1_1, from the views that ``make handoff`` built from its final
database, or from its final DEF, unless they name release 1.2, and section
12.3 gives how the views of release 1.2 differ from them. Release 1.0
(commit 13c2920) has the same RTL, pins and outline as release 1.1.

Release 1.3 (run lastbeat, ``runs/lastbeat.rst``) is a new layout of the
same outline, with pins placed by the same script, the repaired RTL and the
ID 0x50514503. Its
hand-off views have not been built yet, so no figure of these notes holds
for it, and a chip must not take release 1.2's views for a release 1.3
block.

The picture below shows the placed cells of release 1.1 coloured by unit,
with the L outline, the notch, the six macro columns and the 53 spare
clusters, drawn enlarged in red. It is drawn by ``make picture
PICTURE_MODE=spares`` from the final DEF of run release_1_1. About 11% of
the cells carry their unit in their name, and every other cell takes the
most common unit of its neighbours on small nets.

.. image:: ../runs/pictures/spares_release_1_1.png
   :width: 800

2. Hand-off Views
=================

``make handoff`` writes the views below into ``build/flow/handoff`` from the
final database, with ``flow/handoff.tcl`` for the abstract, the constraints
and the timing models. The views of release 1.1 were built this way, and
checked with ``make handoff-compare``, by the scripts of commit e13cfb1
from the final database of run release_1_1. The abstract passed
``scripts/check_abstract.tcl`` and is byte for byte that of release 1.0.

==============================  ========================================  ======================
File                            View                                      Corner or mode
==============================  ========================================  ======================
hawkbit_pqe.gds                 routed layout, standard cells merged      all
                                from the kit, SRAM cell left empty
hawkbit_pqe.v                   routed netlist, without supply pins       all
hawkbit_pqe.spef                extracted parasitics                      SS and FF
hawkbit_pqe_func_SS.sdc         constraints                               func, SS
hawkbit_pqe_func_FF.sdc         constraints                               func, FF
hawkbit_pqe_shift_SS.sdc        constraints                               shift, SS
hawkbit_pqe_shift_FF.sdc        constraints                               shift, FF
hawkbit_pqe.lef                 abstract with the L outline and pins      all
hawkbit_pqe_SS.lib              timing model, setup view                  SS, 0.63 V, 100 C
hawkbit_pqe_SS_min.lib          timing model, hold view                   SS, 0.63 V, 100 C
hawkbit_pqe_FF.lib              timing model, setup view                  FF, 0.77 V, 0 C
hawkbit_pqe_FF_min.lib          timing model, hold view                   FF, 0.77 V, 0 C
==============================  ========================================  ======================

The kit has no layout for ``fakeregfile_128x64``, so the chip GDS must
supply the macro's cell. The kit has one set of extraction rules, so one
SPEF serves both corners.

Each SDC is ``write_sdc`` of ``constraints/hawkbit_pqe.sdc`` in one mode and
corner. The sign-off SDC counts the port delays from the clock arrival at a
register near the mean arrival, and the hand-off SDC holds that arrival as a
number in each port delay (section 3). It can therefore be read with the
block's netlist or with the timing model, but it holds only for the database
that it was written from. Each model pair is read with ``read_liberty -max``
and ``read_liberty -min`` for its corner. The block's derates are built into
the model, so the chip's derates must not be applied to the ``hawkbit_pqe``
cell again.

3. Clocks
=========

The two clocks are asynchronous to each other, and the chip must not balance
them against each other. Their figures are listed below. The insertion delay
is the range of the minimum and maximum clock-tree path of the timing
models of release 1.1, from the block's clock pin, for rising and falling
edges and without derates.

=========  ===========  =========  ====================  =============  =============
Clock      Period func  Period     Uncertainty           Insertion SS   Insertion FF
                        shift      setup, hold           (ps)           (ps)
=========  ===========  =========  ====================  =============  =============
core_clk   943 ps       10 ns      28 ps, 8 ps           133 to 250     90 to 168
apb_clk    5 ns         10 ns      150 ps, 8 ps          42 to 51       27 to 32
=========  ===========  =========  ====================  =============  =============

The port budgets of section 5 count from the mean clock arrival at the
block's registers. In release 1.1 the mean core_clk arrival is 277.23 ps at
SS (table below). In the sign-off of release 1.1 the registers on port
paths lay within 19.9 ps of the mean on core_clk (1,194 registers) and
within 0.8 ps on apb_clk (85 registers), at SS. These arrivals count from the clock source through
the BUFx2 driver of the constraints and carry the derates, so they exceed
the clock-tree paths of the models.

The hand-off SDCs take the arrival at one register near the mean, late for
``-max`` and early for ``-min``, and hold it in every port delay. Their
headers give the arrivals of release 1.1 in the func mode as follows (ps).

======  ========  ========  ========  ========  ==================================================
Corner  Clock     Mean      Early     Late      Register pin
======  ========  ========  ========  ========  ==================================================
SS      core_clk  277.23    256.08    298.40    ``u_pool.info_store[2][53]/CLK``
SS      apb_clk   59.72     54.03     65.41     ``u_apb.req_wdata[24]/CLK``
FF      core_clk  165.72    153.11    178.34    ``u_bsum.full_window[47]/CLK``
FF      apb_clk   36.14     33.13     39.16     ``u_apb.prdata[9]/CLK``
======  ========  ========  ========  ========  ==================================================

Register names are shortened (``$_DFFE_PP_`` and similar suffixes left
out). In the shift mode the core_clk register differs, with a mean of
281.09 ps at SS and 169.08 ps at FF, and the apb_clk figures are those of
the func mode. The values hold for the database of release 1.1 only and are
written again with every run.

The setup and hold values of the timing models refer to the edge at the
block's clock pin and contain the insertion delay. The chip clock tree must
therefore reach the block's clock pins earlier than the neighbours' port
registers by the block's insertion delay, or the large input hold values of
the models will show as hold misses. The largest are 163 ps at SS and
103 ps at FF on ``scan_in[0]``, and 126 ps at SS and 103 ps at FF on
``rec_tdata[26]``.

Each pyramid scale has its own clock gate inside the block, and the SRAMs are
clocked ahead of the registers by their own branch. Neither needs anything
at chip level. On the final database of release 1.1 with the func SDC at SS,
the 24 SRAM clock pins (``wclk`` and ``rclk``) see 206 to 211 ps (midway
between early and late), 67 to 72 ps ahead of the mean register arrival.

4. Resets
=========

Both resets are active low and asynchronous at the pins. Each passes through
a two-stage synchroniser in its own clock for assertion and release. No flop
has an asynchronous reset, so a reset needs its clock running to act. The
minimum lengths and the effect of each reset alone are listed below
(specification 10.2).

===========  ========  ====================================================
Reset        Minimum   Effect alone
===========  ========  ====================================================
core_rst_n   30 ns     All core state is cleared and the settings return to
                       their defaults. A frame in progress is lost without
                       a frame record. src_tready, rec_tready and
                       score_tvalid are 0 from the second core_clk edge after
                       assertion until two edges after release. APB accesses
                       during it, and until the APB side sees it end, are
                       answered at once with PSLVERR and read data 0.
apb_rst_n    20 ns     The APB bridge is cleared with PREADY low, and the
                       core side clears its handshake state, so no held
                       access is repeated. Settings and the frame in
                       progress are kept.
===========  ========  ====================================================

Both resets may be asserted together and in any order. Paths from the reset
pins are bounded by one core_clk period (943 ps) and carry no hold check. In
test mode the synchronisers are bypassed and the reset pins drive the logic
directly (section 9).

5. Ports and Budgets
====================

The fetch unit sits on the west edge, next to the stream inputs. Rate
control sits south of the south-east arm, across the elbow of the L, and the
score port faces it. The APB bus reaches the south edge under the west arm.
The budgets of ``constraints/hawkbit_pqe.sdc`` are listed below. The external
delay is the neighbour's share of the period. The block's share is the
period less the external delay and the setup uncertainty. Every minimum
delay is 0. The scan ports are timed in the shift mode (section 9).

================================  ========  ==============  ==============  ===========  =======
Ports                             Clock     Neighbour       External (max)  Block share  Load
================================  ========  ==============  ==============  ===========  =======
src_t*, rec_t* inputs             core_clk  fetch unit      380 ps          535 ps
src_tready, rec_tready            core_clk  fetch unit      380 ps          535 ps       4 fF
score_tdata, _tlast, _tvalid      core_clk  rate control    470 ps          445 ps       10 fF
score_tready                      core_clk  rate control    470 ps          445 ps
apb_p* inputs                     apb_clk   APB bus         2,200 ps        2,650 ps
apb_prdata, _pready, _pslverr     apb_clk   APB bus         2,200 ps        2,650 ps     10 fF
================================  ========  ==============  ==============  ===========  =======

Every input is driven by a BUFx2_ASAP7_75t_R in the block's timing, and the
outputs carry the loads of the table. A weaker chip driver or a heavier load
takes from the block's share, so the port paths must then be timed again
with the chip's own. scan_en and test_mode are constant in each mode.
apb_pprot is not used by the block, and its three pins have no timing arcs.

6. Pins
=======

Signal pins are on the west and south edges only. None is on the north edge,
on the east edge of the south-east arm or on the notch edges. West pins are
on M4 (0.084 x 0.024 um) and south pins on M5 (0.024 x 0.084 um), with a
minimum pitch of 0.096 um. core_clk is a fixed pin of 0.024 x 0.288 um at
0.43 of the width. The groups below give the span of the pin centres in the
final DEF of release 1.1. The order of the bits within a group is the pin
placer's, so the exact positions must be taken from the abstract.

=====  =====  ==============================  =====  ========================
Edge   Layer  Ports                           Pins   Span (um)
=====  =====  ==============================  =====  ========================
west   M4     src_t*                          36     y 28.332 to 36.012
west   M4     rec_t*                          36     y 34.284 to 40.428
south  M5     apb_pprot                       3      x 13.068 to 13.260
south  M5     apb_clk, apb_rst_n, other APB   87     x 90.444 to 98.700
south  M5     scan_en, scan_in                9      x 98.796 to 99.564
south  M5     core_rst_n                      1      x 116.364
south  M5     test_mode                       1      x 116.556
south  M5     core_clk                        1      x 111.708
south  M5     scan_out                        8      x 149.964 to 150.636
south  M5     score_t*                        67     x 157.740 to 164.076
=====  =====  ==============================  =====  ========================

The pin placer runs again in every run, so the positions can move between
runs. Release 1.1 placed every pin exactly as release 1.0, with the same
layers and sizes.

7. Outline and Notch
====================

The die box runs from (0, 0) to (259.74, 129.87) um. The notch is the box
from (155.52, 64.80) to (259.74, 129.87) um, 104.22 x 65.07 um, and holds the
motion-search partition's SRAM corner. The block places no cell, wire or
supply strap in the notch. Its rows stop 1.08 um short of the notch edges,
and its database closes the notch by a placement blockage and by routing
obstructions on every layer.

The abstract's obstructions cover the two boxes of the L only, so the notch
is free in the abstract. The neighbour's macros must stay within the notch
box. No signal of theirs may cross the block, which is obstructed on every
metal layer.

The band between the block's core and the notch, 1.08 um wide, holds no cell
and gets no global-route capacity, so the block's wires keep clear of the
notch edges. In run closure, before that rule, one M4 line end stood 0.061 um
from the notch blockage, where the rule for wide metal asks 0.072 um. Runs
tap and release_1_0 routed without a violation there. The chip DRC should
still be run with the neighbour in place, since the block's abstract does
not show how near its own wires come to the notch edge.

8. Supplies and Layers
======================

8.1 Supply pins
---------------

VDD and VSS are pins on M9 of twelve vertical straps each, 1.6 um wide at a
pitch of 21.6 um. The seven straps of each net over the west arm run the full
height, and the five over the south-east arm stop below the notch. The
straps are listed below by the x of their west edge, with ``k`` counting
from the west, as read from the abstract of release 1.1, which is that of
release 1.0.

=====  =====  ================  =======  ==================
Net    Layer  West edge x (um)  k        y (um)
=====  =====  ================  =======  ==================
VSS    M9     4.28 + 21.6k      0 to 6   1.071 to 128.799
VSS    M9     4.28 + 21.6k      7 to 11  1.071 to 63.800
VDD    M9     6.68 + 21.6k      0 to 6   1.071 to 128.799
VDD    M9     6.68 + 21.6k      7 to 11  1.071 to 63.800
=====  =====  ================  =======  ==================

Below M9, the block's grid has horizontal M8 straps of 1.6 um at a pitch of
5.4 um per net (23 of each), M7, M6 and M5 straps, and M1 and M2 rails.
Every macro's M4 supply pins are joined by a band of its own, with three
0.216 um M5 straps per rail and one 0.544 um M7 pair over them
(specification 14.3).

The chip grid must connect to every one of the 24 straps. It can continue
them with M9 straps of the same width on the same x positions, meeting the
full-height straps at the north and south edges and the short ones at the
south edge. Note that the abstract obstructs M9 and the Pad layer over the
whole L, including the 1.071 um between each strap end and the die edge. A
chip grid flow that honours the obstruction therefore cannot reach the pins,
and the connection onto the pin shapes must be allowed explicitly.

8.2 IR drop
-----------

The block's IR drop is analysed from its M9 pins, which are held at the
supply over their whole length, down to every cell, at the power of the
bench workload at TT (146 mW, of which the SRAMs take 112 mW with the
3.5 mW each of the specification). The static drop listed below is that of
the sign-off of run release_1_1.

=====  ==============  ===============  ================================================
Rail   Worst drop      Of 0.7 V supply  Worst place, at (x, y) um
=====  ==============  ===============  ================================================
VDD    9.41 mV         1.34%            ``clkbuf_sram_u_upv_u_line_ram_0_u_macro``,
                                        (14.094, 127.17)
VSS    11.6 mV         1.66%            ``clkbuf_sram_u_upv_u_line_ram_0_u_macro``,
                                        (14.094, 126.9)
=====  ==============  ===============  ================================================

The worst place on both rails is the clock buffer of one SRAM. The drop of the chip
grid up to the M9 pins adds to the block's own, and the specification's 3%
per rail (21 mV) covers both. The chip grid
may therefore drop at most 11.5 mV on VDD and 9.4 mV on VSS at the block's
pins. The SRAM power rests on its Liberty view and the 3.5 mW of the
specification, so these figures are estimates.

8.3 Routing layers
------------------

Signals of the block are routed on M2 to M7, with M1 for pin access. M8 and
M9 carry power only over the block. The chip routes no signal and places no
shape over the L, because the abstract obstructs M1 to M9 and Pad there.

9. Scan
=======

The block has full scan in eight chains, 11,879 scan flops in all, the 53
spare flops of section 12 included. Chains 0 to 6 shift on core_clk and
chain 7 on apb_clk, and no chain mixes the clocks. Each chain starts and
ends near the south edge. The chains are listed below, as traced through
the final netlist of release 1.1 from each scan_out back to its scan_in. An
inverting chain gives the complement of its input at scan_out.

=====  ========  ======  =========
Chain  Clock     Flops   Inversion
=====  ========  ======  =========
0      core_clk  1,684   none
1      core_clk  1,684   none
2      core_clk  1,684   none
3      core_clk  1,684   none
4      core_clk  1,684   none
5      core_clk  1,683   inverting
6      core_clk  1,684   none
7      apb_clk   92      none
=====  ========  ======  =========

The chain lengths and inversions depend on the scan stitching of each run,
so the test patterns must be generated from the netlist that is delivered.

The test pins are used as below. Shift runs at 100 MHz on both clocks. The
tester drives scan_in and strobes scan_out at 30% of the shift period.
scan_en and test_mode change only between shift and capture, with the
clocks stopped.

==========  =======  =========  ===================================================
Phase       scan_en  test_mode  Effect
==========  =======  =========  ===================================================
functional  0        0          normal operation, resets through the synchronisers
shift       1        1          every flop takes its scan input, every clock gate
                                is open, reset pins held deasserted
capture     0        1          flops take their functional inputs, reset pins
                                drive the logic directly
==========  =======  =========  ===================================================

Only shift is simulated, through every chain of the routed netlist. Capture
is not simulated, and it is not a timing mode of its own, because the func
mode holds test_mode at 0 and the shift mode holds scan_en at 1.

10. Frame Sequence
==================

Software runs each frame through the APB registers of ``doc/interface.rst``
in the order below. Every write takes PSTRB 4'b1111.

====  ===============================================  ==============================================
Step  Access                                           Outcome
====  ===============================================  ==============================================
1     read STATUS until ARMED and BUSY are 0           the block is idle and settings can be written
2     write the settings that change (SRC_SIZE to      a write while armed or busy is refused with
      NORM4, COEF0 to COEF15)                          PSLVERR
3     write CTRL with ARM (bit 0)                      STATUS.ARMED set, or CONFIG_ERR set and no
                                                       frame armed
4     both streams send their TUSER beat, in either    BUSY set, ARMED cleared
      order
5     region records leave on the score port           TLAST 0, in stripe, region row and column order
6     the frame record leaves the score port           TLAST 1
7     next frame from step 2 or 3                      ARM while busy is refused with PSLVERR
====  ===============================================  ==============================================

Beats that arrive before a stream's TUSER beat are taken and discarded
(STATUS.SYNC_DISCARD). When the frame record is queued, which can be before
it leaves the port, BUSY clears, FRAME_COUNT advances, and LAST_MSSSIM and
LAST_DETAIL take its scores. Software arms the next frame after the frame
record (specification 9.2), which it sees as FRAME_COUNT advancing. A write
of CTRL with ABORT (bit 1), or a framing error on either stream, ends the
frame with a frame record that has the ABORTED flag and zero scores. Sticky
STATUS bits are cleared by writing 1 to them in STATUS_CLR.

11. Timing Model Limits
=======================

The Liberty views are written by the timing tool's ``write_timing_model`` from
the final database, its SPEF and the func constraints with their driving
cells, one corner per session. Each arc is then moved to the block's own
derated timing, less the arrival that chip-level analysis puts on the
model's pin in front of it, into a setup view and a hold view. This is done
for the BUFx2 driver of the constraints and for a BUFx12f on every input,
and each arc keeps the more pessimistic value. They carry the following and
no more.

* Each input has one setup and one hold value against its clock, with no
  dependence on the input or clock transition. The reset pins have a setup
  value only. Each output has a clock-to-output delay and transition over
  the load only.
* The paths between registers inside the block are not in the model. They
  are closed by the block's own sign-off.
* The model holds the func mode at the SS and FF corners. There is no TT
  model and no shift-mode model, and scan_en and test_mode have no arcs.
* The single OCV derate of the constraints (5%, 10% on the SRAMs) is built
  into the values and cannot be changed at chip level.
* The SRAM timing rests on a typical-only Liberty view, so every arc through
  a macro is an estimate.
* Crosstalk is not included, since no signal-integrity analysis was run on
  the block.
* The model has no power data and no transition or capacitance limits on
  its pins, and its area attribute is not the area of the outline.
* The values hold for a BUFx2 or a BUFx12f driving every input, the clock
  ports included, and for the loads of section 5. The other drivers were
  not compared, and at another load the clock-to-output follows the slope
  of the nominal table, without its own derate share.
* The input delays of the constraints hold the clock arrival behind the
  BUFx2. A stronger chip clock driver makes the block's clock earlier, which
  takes from the input setup budget (score_tready input setup at SS goes
  from 18.5 to -34.0 ps with a BUFx12f), unless the chip clock tree is
  balanced for it.
* The clock-tree paths of section 3 count from the clock pin, stay nominal
  and include no derate.

The hand-off record ``runs/handoff.rst`` (section 9) gives the method of
the checks run on the model. They compare the model, read in a wrapper with
the hand-off constraints, with the block's own timing at every port, data
edge and check, with each of the two drivers, and fail when the model is
optimistic by more than 1 ps or pessimistic by more than 10 ps. The views of
release 1.1, and those of release 1.2 from the revision's database, gave
the results below, as model minus block slack in ps. Each
report also counts 12 arcs as untimed on both sides, those of the three
apb_pprot pins, which have no path in the block.

========  ======  ===========  ========  ========
Driver    Corner  Arcs failed  Lowest    Highest
========  ======  ===========  ========  ========
BUFx2     SS      0 of 896     -4.88     +0.00
BUFx2     FF      0 of 896     -0.65     +0.00
BUFx12f   SS      0 of 896     -8.21     +0.00
BUFx12f   FF      0 of 896     -1.32     +0.00
========  ======  ===========  ========  ========

The views of releases 1.1 and 1.2 are not optimistic at any port with
either driver, so chip-level timing needs no margin of its own for the model. The
views delivered with release 1.0 were optimistic by up to 7.34 ps at SS
with the BUFx2 and 12.15 ps with the BUFx12f, and chip timing that was
closed with them must be repeated with the views of release 1.1.

12. Spare Cells and Metal-Only ECOs
===================================

12.1 Spare cells
----------------

Release 1.1 contains 53 spare clusters of 19 cells, 1,007 cells in all with
92 um2 of cell area, so that a functional fix can be made in metal once the
base layers are final. The clusters are spread over the units in
proportion to their cells. The evaluator and the pool are weighted twice,
since the timing repairs of the block fell in their paths, and take 13 and
18 clusters. The masters are listed below without their common suffix,
``_ASAP7_75t_L``, since every one is LVT. All are on the approved list.

====================  =========  =====  =====================================
Master                Per        Total  Use in a fix
                      cluster
====================  =========  =====  =====================================
INVx1                 2          106    polarity
NAND2xp5              2          106    AND and OR functions
NOR2xp67              2          106    AND and OR functions
AOI21xp5, OAI21xp5    1 each     106    a register enable or a mux term
AOI22xp5, OAI22xp5    1 each     106    a two-input mux
XOR2xp5, XNOR2xp5     1 each     106    parity and compare logic
BUFx2, BUFx4          1 each     106    a long new wire
HB1xp67, HB3xp67      1 each     106    hold on a new short path
TIEHIx1, TIELOx1      1 each     106    constants
SDFHx1                1          53     a register on core_clk
====================  =========  =====  =====================================

Every spare instance is named ``spare_NNN_KIND_I``, where NNN counts the
clusters from 000 to 052 (for example ``spare_017_nand_1``). The ties are
``spare_NNN_tiehi`` and ``spare_NNN_tielo`` on the nets ``spare_NNN_one``
and ``spare_NNN_zero``, and the flop is ``spare_NNN_flop``. The inputs of
every spare gate rest on its cluster's low tie, and its output drives no
net, so a chip tool that trims unloaded cells must leave the block's
netlist as delivered. Each spare flop has its D pin tied low and sits in
one of the core_clk scan chains of section 9. The report
``reports/spares.rpt`` of the global placement stage lists each cluster's
unit and place.

12.2 Metal-only ECO
-------------------

A functional fix after release is mapped onto free spare gates of the
released database by ``make eco-metal`` (``eco/README.rst``). It changes
only metal and vias. Every cell, the fill included, stays in its place, so
the base layers are those of the release, and the pins and the outline do
not change. ``make eco-metal`` refuses a fix that needs a new register,
clock or clock gate, and it does not use the spare flops yet.

The ECO's views are written to ``build/eco/NAME/final``: the database, DEF,
netlists, SPEF and GDS. They are judged by the ECO's own sign-off
configuration, ``signoff/hawkbit_pqe_eco.toml``, which holds the block's
limits. Its ``[frozen]`` table compares the ECO with the released database
and fails when the base layers, a pin or the outline differ, and its goals
allow no cell to be added, removed, moved or resized. Its equivalence check
compares the ECO's netlist with the synthesised netlist of the patched RTL.
The views of an ECO are ready for the chip when that sign-off passes. The
changed nets are routed with every other wire held as drawn, and new wires
keep the clock rule's spacing from held clock wires, which the sign-off
does not measure and ``make check-ndr-spacing`` does (``runs/eco_held.rst``,
section 8).

The SDCs and timing models hold the database's own clock arrivals and port
timing, so they must be written again from the ECO's final database, which
``make revision-handoff`` does for the revision 1.2 of section 12.3. The
abstract does not change, because the pins and the outline are held and
every layer is obstructed over the whole L.

After an ECO the chip must read the block's netlist, SPEF, GDS, SDCs and
timing models again, and then repeat its timing, DRC and LVS. The chains
keep their order and length, since the ECO moves no flop, and a new
register that takes a spare flop keeps that flop's place in its chain
(revision 1.2 uses none). The test patterns must be generated again from
the new netlist.

12.3 Revision 1.2
-----------------

Revision 1.2 is the metal revision of release 1.1. It changes the ID
register to 0x50514502 (interface section 2.2) with three spare gates of
cluster 046 and eight nets, and keeps the pins, the outline, the abstract
and every cell of release 1.1. Its views lie in ``build/eco/release_1_2``
after ``make revision`` and ``make revision-handoff``. It was released as
release 1.2 (run release_1_2, ``runs/release_1_2.rst``), and its views
replace those of release 1.1 at chip level. Its abstract is byte-equal to
release 1.1's, and its SDCs and timing models were written again from the
revision's database. The models differ from release 1.1's only in the
setup arcs of core_rst_n, by up to 0.29 ps at SS and 0.14 ps at FF, and
in the clock-to-output tables of the handshake outputs, by up to 0.04 ps,
both more pessimistic. The SDCs' port delays differ by 0.01 ps, the
move of the reference register's clock arrival. All four model comparisons
passed with the ranges of section 2.
