.. ===========================================================================
.. eco_held.rst : ECO stage that reroutes only the nets it changes
.. ===========================================================================

================================================
Run Record: ECO Stage with Held Nets (eco_held)
================================================

1. Result
=========

Run eco_held took the routed database of release 1.0 (``route.odb``,
``grt.odb``, ``grt.guide``, ``eco_route.spef`` and the cell list of commit
13c2920, copied with their stamps, so that make rebuilt the ECO stage
alone) through ``make eco`` at commit 444bfd5 and ``make final``, on 4
threads (``FLOW_THREADS=4``). The stage made the ECO of release 1.0: 19
threshold swaps and one HB3xp67_ASAP7_75t_R on the hold miss from
``scan_in[0]`` to the first register of chain 0. It rerouted the 2 nets
that the hold cell changed and held the wires of every other net. The
stage report (``build/flow/reports/eco.rpt``) reads:

.. code-block:: text

   route method                       held nets
   nets rerouted                             2
     net33658
     scan_in[0]
   router violations                         0
   routing time (s)                       35.8
   held-net session (s)                     93
   held nets compared                   104680
   held nets differing                       0

``signoff run signoff/hawkbit_pqe.toml --only frozen --out
build/signoff/frozen`` then compared the final database with
``build/flow/route.odb`` under the new ``[frozen]`` table (placement, pins,
outline) and passed:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 142 s
   cells_added 1, cells_removed 0, cells_resized 19, cells_moved 0, nets_rerouted 2

The 19 resized cells are the threshold swaps, and the sign-off's own count
of rerouted nets equals the stage's. ``signoff run ... --only
routing,parasitics,slack -j 4 --out build/signoff/timing`` on the same
final database passed all three (0 of 104,678 signal nets open, 0 shorts, 0
rule violations; setup +0.41 ps at SS, hold +5.89 ps at FF). The stage ran
three times with the same result: at commit 6ccac0a, after which ``make
final`` and the sign-off checks ran, and at commits 444bfd5 and 0b9b4bc,
which wrote a byte-identical ``eco.odb``, so make rebuilt nothing after
them. The figures below are those of the run at 444bfd5; the one at
0b9b4bc took 35.1 s to route.

2. Method
=========

Incremental detailed routing of a routed block stops with DRT-1231 on
this design (``runs/eco_trial.rst``), because the router rips up routed
neighbours whose pins it has given no access point. The repair session of
``flow/eco.tcl`` therefore removes the wires of the changed nets alone,
writes the patched design as DEF (``build/flow/eco/patched.def``) with the
list of those nets, and starts ``flow/eco_route.tcl`` in a session of its
own, built from the DEF since the router crashes on a database read from
the routed ``.odb``. That session turns every other signal net into a
special net, with each wire segment, via and patch redrawn as a special
shape of the same geometry, so that the router treats them as fixed. It
then runs global and detailed routing (64 iterations at most), which see
only the changed nets, and writes its DEF. ``flow/eco_splice.tcl`` puts the
NETS entries of the changed nets, and any new via, into the patched DEF
(``spliced.def``). The repair session reads ``spliced.def`` into a second
database and copies the changed nets' wires into its own block, which
keeps every object that a DEF cannot carry (global connection rules,
guides, properties), and writes ``eco.odb``.

The redrawn shapes were checked once on the whole routed database: for
all 104,674 routed nets of release 1.0 the special shapes equal the wire
shapes that odb's own path iterator gives, and the 178,489 patches, which
that iterator leaves out, are all present.

Before extraction the stage writes the DEF of ``eco.odb`` and compares it
with the DEF of ``route.odb``: every NETS entry outside the rerouted list
and every special net must be the same text, connections and wiring, and
no net may appear outside the list. Any difference fails the stage.

When the held-net route fails in any way (an error or a crash of its
session, a router violation, a wire missing, no end within
``eco_route_limit_min`` = 30 minutes, or a failed copy), the stage falls
back to the full reroute on the stored guides that release 1.0 used, and
its report names the method and the cause.

The interface of the held-net route, for the stage and any other caller:

==================  =========================================================
Item                Content
==================  =========================================================
``ECO_ROUTE_DEF``   Patched DEF; every net that keeps its wires is routed
``ECO_ROUTE_NETS``  File with the nets to route, one odb name a line
``ECO_ROUTE_DIR``   Output folder: ``routed.def`` (the router's own DEF),
                    ``spliced.def`` (the patched DEF with the new wiring),
                    ``route.rpt``, ``drc.rpt``
``FLOW_THREADS``    Thread count (default ``route_threads``)
Exit status         Non-zero on any failure, router violations included
Read back           ``eco_copy_routes`` of ``flow/eco_splice.tcl`` in the
                    session that holds the patched database
Held-net check      ``tclsh flow/eco_splice.tcl compare START.def RESULT.def
                    NETS``
==================  =========================================================

3. Before and After
===================

The ECO of release 1.0 (``runs/release_1_0.rst``, 8 threads, routing on
12) and that of run eco_held (4 threads) are compared below.

=======================================  ====================  ====================
Item                                     Release 1.0           eco_held
=======================================  ====================  ====================
Route method                             full reroute on the   held nets
                                         stored guides
Nets rerouted                            104,678               2
Routing step                             28 min 25 s           35.8 s (session
                                                               93 s)
Router peak memory                       32.7 GB               3.3 GB (held-net
                                                               session)
Largest process of ``make eco``          not measured          5.9 GB
``make eco`` (three sessions)            37 min                8 min 45 s
Router violations                        0                     0
Setup, SS (stage)                        +8.6 ps               +0.4 ps
Hold, SS / FF (stage)                    +16.5 / +6.8 ps       +14.1 / +5.9 ps
Setup SS, hold FF (``make final``)       +8.6 / +6.8 ps        +0.4 / +5.9 ps
Setup SS, hold FF (sign-off)             +8.6 / +6.8 ps        +0.41 / +5.89 ps
Sign-off routing (opens, shorts, rules)  0, 0, 0               0, 0, 0
Wire length (sign-off)                   515,807 um            515,830 um
Frozen check                             not configured        PASS, 2 nets
                                                               rerouted
=======================================  ====================  ====================

Setup comes out lower because the held nets keep the wires on which the
routed database read -17.1 ps, and the swaps (``eco_setup_margin_ps`` = 0)
take it just above zero. The full reroute of release 1.0 moved every wire
and ended 8.2 ps higher by chance.

4. Failure on the First Trial
=============================

The first trial, with a draft of the held-net stage that was not committed,
swapped the cells inside the incremental global route, as the stage had
always done. At ``global_route -end_incremental`` the global router removed
the detailed wires of every net on a swapped cell, so 48 nets of the 19
swapped cells reached ``eco.odb`` without wires. The full reroute of
release 1.0 had hidden this. The held-net comparison found them and failed
the stage, which deleted ``eco.odb``:

.. code-block:: text

   held nets compared                   104680
   held nets differing                      48
     NETS _011853_
     NETS _011854_
   Error: eco.tcl, 453 eco: 48 held nets differ from route.odb (reports/eco.rpt)
   make: *** [Makefile:122: build/flow/eco.odb] Error 1

A swap of ``_111105_`` inside and one of ``_165512_`` outside the
incremental global route, on a copy of ``route.odb``, confirmed the cause:
only the nets of the first lost their wires. The swaps now follow the
incremental global route, and the second trial compared all 104,680 held
nets equal.

5. Checks on Bad Input
======================

**Altered held wire.** In a copy of the trial's ``eco.odb`` the first
segment of the held net ``_000001_`` was made to start 36 nm further west,
every other opcode re-encoded as read, and the copy was written as DEF.
The stage's comparison fails it:

.. code-block:: text

   $ tclsh flow/eco_splice.tcl compare build/flow/eco/route.def build/exp/bad/eco_bad.def build/flow/eco/nets.txt
   eco_splice: 104680 held nets compared, 2 rerouted, 1 differ, 0 missing, 0 added
     NETS _000001_
   eco_splice: FAIL

   <       + ROUTED M2 ( 44325 54855 ) ( 44433 * )
   >       + ROUTED M2 ( 44289 54855 ) ( 44433 * )

The same command on the trial's own DEF passes.

**Fallback.** In a scratch copy of the flow with ``eco_route_limit_min``
set to 0.1, the repair session stopped the held-net session after 6 s and
went on to the full reroute of all signal nets:

.. code-block:: text

   eco: held-net route failed: child process exited abnormally (logs/eco_route.log)
   [INFO DRT-0150] Reading design.
   Number of nets:           104678

The router went through pin access of all 108,245 instances and read
973,297 guides, the count of release 1.0's full reroute, and the session
was stopped by hand at the start of iteration 0, 10 minutes in, since the
reroute on 4 threads would have taken over an hour at about 30 GB. This
ran on commit 8558517; commit 444bfd5 reports the cause as ``no end
within 0.1 min``.

6. Trial on Release 1.1's Routed Database
=========================================

The routed database of the release 1.1 flow (commit e13cfb1, spare cells
included) met hold at FF with 6.4 ps and setup at SS with 5.7 ps, so the
ECO stage of ``make`` had nothing to repair and passed ``route.odb`` on
unchanged. To try the held-net route on that database, the stage ran in a
scratch copy of the flow whose only change was a hold margin of 9 ps
(``eco_hold_margin_ps``), on 4 threads. Its report reads:

.. code-block:: text

   cells inserted                           34
     HB3xp67_ASAP7_75t_R                    34
   nets changed                             68
   route method                       held nets
   nets rerouted                            68
   router violations                         0
   routing time (s)                      318.7
   held-net session (s)                    385
   held nets compared                   104733
   held nets differing                       0

   after    corner  setup_ps    tns_ps   hold_ps
            SS           5.8       0.0      17.3
            FF         200.9       0.0       9.0

The stage took 10 min 57 s with a peak of 8.3 GB (``/usr/bin/time -v``).
``flow/final.tcl`` then wrote the final database, and ``signoff run
--only frozen,routing`` judged it. ``frozen`` passed, and ``routing``
failed on corner spacing:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 173 s
   FAIL  routing      5 of 7 items passed, 743 s
           fail rules/Corner_Spacing/M2: 6 in build/signoff/frozen/routing/violations.txt
           fail rules/Corner_Spacing/M3: 3 in build/signoff/frozen/routing/violations.txt
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

   cells_added 34, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 68

Each of the nine misses lies between a rerouted net and a held one (for
example ``_001552_``, rerouted, against ``net25767``, held, on M2 at
77.532, 44.685 um). The router counts no violation there, because it does
not apply the corner-spacing rule against the special wires that stand for
the held nets. The 2-net ECO of section 1 had no such miss. The stage
therefore cannot yet tell a clean held-net route from one that breaks
corner spacing, and only the sign-off's ``routing`` check finds it. The
release 1.1 database needs no repair, so its run is not affected.

7. Not Checked
==============

- The held-net route leaves corner-spacing misses between new and held
  wires that its router does not count (section 6). Section 8 gives the
  cause and the fix.

- The full reroute was not run to its end in this record; its code is the
  one of release 1.0, whose run routed the block clean in 28 minutes.
- Sign-off ran ``frozen``, ``routing``, ``parasitics`` and ``slack``
  alone. DRC, LVS, antennas, electrical limits, power and IR drop of the
  trial's final database were not judged, and the GDS was not written.
  Setup at SS has 0.41 ps of margin, against 8.6 ps after the full reroute
  of release 1.0, since the swaps stop at a margin of 0 ps.
- Held nets with a non-default rule (20 clock nets) keep their width as
  special shapes, but the router does not give new wires their wider
  spacing from them.
- A changed net with a non-default rule, a resized cell that moves, a
  removed cell and a listed net with fewer than two pins were not
  exercised, since this ECO has none.

8. Held Wire Ends and Rule Spacing (eco_held_fix)
=================================================

**Cause of the corner-spacing misses.** The router's own checker
(``drt::check_drc``) was run on small boxes around three of the nine
misses of section 6. On the final DEF, where every net is a routed net, it
reports each of them. On the held-net session's DEF (``routed.def``), where
the neighbour is a special net, it reports none:

.. code-block:: text

   final DEF     violation type: Corner Spacing
                   srcs: net:_001552_ net:net25767
                   bbox = (77.5310, 44.6760) - (77.5340, 44.6940) on Layer M2
   routed.def    (no marker)

The router reads a special wire box of shape type NONE as a path whose
ends are extended by half its width (its reader of special wiring in
``io::Parser::updateNetRouting``, OpenROAD source). ``eco_route.tcl`` drew
every held segment, patch and square as a box of type NONE, so in the
router's view every held wire end lay 9 nm (M2, M3) further out than
drawn. At the miss above the held via pad of ``net25767`` ends at
x = 77.531 um and the new patch of ``_001552_`` starts at 77.534 um, one
track higher. The true shapes meet corner to corner with 3 x 18 nm against
the 20 nm of the M2 corner-spacing rule, and the extended shapes run side
by side at the 18 nm line spacing, which is legal. Rebuilding the held
boxes of the three neighbours as type STRIPE in the same database made the
router's checker report all three misses (M2 twice, M3 once), so the
extension alone hid them.

**Cause of the rule spacing.** The router holds a routed wire of a net
with a non-default rule at that rule's spacing, but a fixed shape only at
the LEF's, whatever its net's rule (the rule spacing is taken only from
shapes that are not fixed, ``FlexGCWorker::checkMetalSpacing_prl``). A held
clock net is fixed, so new wires could come to 24 nm (M4) of a ruled clock
wire that needs 48 nm. The 68-net trial of section 6 happened to leave no
such case (0 misses when measured later with the script below).

**Fix.** ``flow/eco_route.tcl`` now draws the held boxes as type STRIPE,
which the router reads exactly as drawn (vias stay vias). Every ruled shape
(a path that carries the rule, not a tapered one) of a held net with a
non-default rule gets a routing obstruction on its layer, grown by the rule
spacing less the layer's spacing (18 nm on M2 and M3, 24 nm on M4 and M5,
32 nm on M6 and M7). A new wire at the LEF's spacing from the obstruction
is then at the rule's spacing from the clock wire. The obstructions exist
only in the held-net session, whose DEF supplies the new nets' wiring
alone. The wire decoder moved into ``flow/eco_splice.tcl``
(``eco_wire_shapes``), so that the held-net session and the new check read
wires the same way.

To show the obstructions at work, a segment of the rerouted net
``_000693_`` was added in a scratch copy of the session's DEF on M4, 24 nm
from a ruled M4 wire of ``g_scale_gate[4].u_gate.gclk`` (rule CTS_NDR_2,
48 nm). The router's checker then reports it against the obstruction, and
with the obstructions removed it reports nothing:

.. code-block:: text

   with obstructions      violation type: Short
                            srcs: obstruction:  net:_000693_
                            bbox = (106.3750, 107.0390) - (106.7990, 107.0410) on Layer M4
   without obstructions   (no marker)

**Fallback switch.** ``eco_route_fallback`` (ECO section of
``flow/settings.tcl``) is ``full`` by default, and the stage still falls
back to the full reroute. With ``none`` a failed held-net route stops the
stage with its cause in ``eco.rpt`` and no ``eco.odb``, so a trial cannot
turn into a 30 GB reroute. A scratch copy of the flow with
``eco_route_fallback`` none, a 9 ps hold margin and ``eco_route_limit_min``
0.1 stopped that way on the copy of release 1.1's routed database (exit
status 1, no ``eco.odb``):

.. code-block:: text

   route method                       held nets, failed
     held-net route failed: no end within 0.1 min (logs/eco_route.log)
     full reroute not run (eco_route_fallback none)
   Error: eco.tcl, 403 eco: held-net route failed and the full reroute is off: no end within 0.1 min (logs/eco_route.log)

**Trial.** The trial of section 6 was repeated on a copy of release 1.1's
routed database with a scratch setting (``eco_hold_margin_ps`` 9,
``eco_route_fallback`` none, neither committed) at commit 6ea747b, on 4
threads: ``make final``, then ``signoff run signoff/hawkbit_pqe.toml
--only frozen,routing -j 4 --out build/so_held`` and ``make
check-ndr-spacing``. The router ended at 0 violations after three
iterations, as in section 6, and the stage report reads:

.. code-block:: text

   nets rerouted                            68
   router violations                         0
   routing time (s)                      285.5
   held-net session (s)                    360
   rule obstructions                       648
   held nets compared                   104733
   held nets differing                       0

   PASS  frozen       3 of 3 items passed, 154 s
   PASS  routing      6 of 6 items passed, 432 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

   ndr_spacing: 68 rerouted nets, 1692 shapes of new wiring
   ndr_spacing: 20 nets with a non-default rule, 20 held, 648 ruled shapes measured, 254 tapered shapes at the default rule
   ndr_spacing: PASS

The route script was then given its final names and comments, and run
alone on the trial's ``patched.def`` and ``nets.txt``. It wrote a
``spliced.def`` byte for byte equal to the trial's (routing 290.0 s, 0
violations, 648 rule obstructions).

At the first miss of section 6 the router now draws the patch of
``_001552_`` from x = 77.530 um (``RECT ( -23 -9 -14 9 )`` in place of
``( -19 -9 -14 9 )``), so the two ends overlap by 1 nm and run side by
side at 18 nm.

The two trials are compared in the following table.

==================================  ====================  ====================
Item                                eco_held_1_1          eco_held_fix
                                    (section 6)
==================================  ====================  ====================
Held boxes                          type NONE             type STRIPE
Rule obstructions                   none                  648
Cells inserted, nets rerouted       34, 68                34, 68
Router passes, violations after     42, 7, 9, 0           40, 8, 6, 0
Routing time, held-net session      318.7 s, 385 s        285.5 s, 360 s
Peak memory                         8.3 GB                8.3 GB
Setup SS, hold FF (stage)           +5.8 / +9.0 ps        +5.8 / +9.0 ps
Held nets differing                 0                     0
Sign-off ``frozen``                 PASS                  PASS
Sign-off ``routing`` rules          9 (Corner_Spacing     0
                                    M2 6, M3 3)
Wire length (sign-off)              519,242 um            519,241 um
New wires closer than rule spacing  0                     0
(``check-ndr-spacing``)
==================================  ====================  ====================

**Rule spacing check.** ``scripts/check_ndr_spacing.tcl`` (``make
check-ndr-spacing ODB=... NETS=...``, by default the final database and
``build/flow/eco/nets.txt``) measures every shape of the rerouted nets
against every ruled shape of the held nets with a non-default rule on the
same layer, and fails on any closer than the rule's spacing. The stage now
writes ``nets.txt`` on every path (empty when nothing is rerouted, every
signal net after a full reroute). On a scratch copy of the trial's final
database with a 400 nm M4 segment added to ``_000693_`` 24 nm from the
clock wire above, it fails:

.. code-block:: text

   ndr_spacing: 68 rerouted nets, 1693 shapes of new wiring
     MISS M4   _000693_                 g_scale_gate\[4\].u_gate.gclk at   106.587   107.028 um   24.0 nm, CTS_NDR_2 needs 48
   ndr_spacing: FAIL 1 shapes closer than their rule's spacing
   make: *** [Makefile:421: check-ndr-spacing] Error 1

**Release 1.1 unchanged.** With the committed settings, ``make final`` on
the copy of release 1.1's routed database rebuilt the ECO stage (nothing
to repair, ``route.odb`` passed on) and the final stage, in 6 min 46 s (4.2 GB),
and the final DEF and netlist kept release 1.1's sha256:

.. code-block:: text

   d80e4c397cf2cb5cfa43600d3dc739601af287192dbaa02da9dafa47550148d0  build/flow/final/hawkbit_pqe.def
   5b8fb3eb9f11e38e3e403b4f08f1d76bef4d78bf566029a130847d4d071d3c3d  build/flow/final/hawkbit_pqe.v

``make check-ndr-spacing`` on that database reads ``0 rerouted nets, 0
shapes of new wiring`` and passes.

Restoring the committed settings alone left ``make final`` with nothing to
do, because the Makefile's checksum of the ECO section covers none of its
values (the section reader takes the comment that opens the section for a
new title). ``build/flow/eco.sum`` was deleted to rerun the stage.

**Not checked.** Sign-off ran ``frozen`` and ``routing`` alone. DRC, LVS,
timing on extracted parasitics and the other checks were not run on the
trial, and no GDS was written. The obstructions were exercised only where
no new wire came near a clock wire, so the trial does not show the router
detouring around one, only the checker seeing one. A rerouted net whose
pin lies within a rule obstruction (an input next to a clock wire) could
lose its pin access, and the stage would then fail or fall back to the
full reroute. No case of it was tried. A changed net that carries a rule itself, and held wires of
tapered clock paths, are held at the default spacing, as the router drew
them. Metal-only ECOs use the same route script, but ``make eco-metal`` was
not rerun.

9. Rule Obstructions Met by New Wires (eco_trial_ndr)
=====================================================

**Choice of the change.** A scratch OpenROAD script listed every signal
pin of release 1.1's final database within 200 nm of a ruled shape (M2 or
M3) of a held net with a non-default rule: 213 pins, of which one register
data pin, ``u_regs.norm[86]`` (bit 2 of NORM4). Its D pin lies 68 nm from a
ruled M3 wire of ``delaynet_2_core_clk`` (rule CTS_NDR_0, 36 nm on M3) of
the core_clk tree. ``eco/trial_ndr.patch`` changes the reset value of
NORM4 from 65530 to 65534, which sets that bit in reset, in the RTL, the
bench's default, the model and the register table.

**Run.** ``make eco-metal ECO_PATCH=eco/trial_ndr.patch
ECO_BASE=build/base_final CELL_DIR=build/base_cells ECO_THREADS=3`` ran on
a copy of release 1.1's final database at commit 7fed996 and exited 0
after 21 min 10 s (4.0 GB peak). The metal-only ECO calls the held-net
route directly, so it has no full reroute to fall back to, and a failed
route stops the make target. The deep candidate ``_118907_/B`` failed its
proof, and the flip form put ``spare_046_xnor_0`` in front of the D pin.
Four nets were routed: the reset net ``_000707_``, the old data net
``_013857_``, the new data net ``eco_trial_ndr_point_0`` and the cluster's
tie net.

.. code-block:: text

   eco_route: 104760 nets held as 2025152 special shapes, 648 rule obstructions, 4 nets to route
   [INFO DRT-0199]   Number of violations = 12.      (iteration 0, all on M2: eolKeepOut 6, EOL 2, Short 2, Metal Spacing 1, Recheck 1)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 1)
   #stdCellPinNoAp        = 0
   eco_splice: 104764 held nets compared, 4 rerouted, 0 differ, 0 missing, 0 added

**Without the obstructions.** The same patched DEF and net list were routed
again by a scratch copy of ``flow/eco_route.tcl`` that creates no rule
obstruction. That router also ended at 0 violations (64.0 s), but it ran
the old data net ``_013857_`` on M3 beside the clock wire at the LEF's
spacing, and ``make check-ndr-spacing`` on a database read from that DEF
failed:

.. code-block:: text

   ndr_spacing: 4 rerouted nets, 330 shapes of new wiring
     MISS M3   _013857_                 delaynet_2_core_clk          at   119.007    30.599 um   18.0 nm, CTS_NDR_0 needs 36
     MISS M3   _013857_                 delaynet_2_core_clk          at   119.007    30.732 um   18.0 nm, CTS_NDR_0 needs 36
   ndr_spacing: FAIL 2 shapes closer than their rule's spacing

With the obstructions the router took ``_013857_`` away from that wire,
and the new wire nearest to a ruled clock wire is the new data net on M3,
90 nm from the same clock wire. The distances were measured by a scratch
script on the two spliced DEFs.

**Sign-off.** ``make check-ndr-spacing`` on the ECO's final database (its
``final/eco_nets.txt``) and the sign-off passed:

.. code-block:: text

   ndr_spacing: 4 rerouted nets, 330 shapes of new wiring
   ndr_spacing: 20 nets with a non-default rule, 20 held, 648 ruled shapes measured, 254 tapered shapes at the default rule
   ndr_spacing: PASS

   signoff run signoff/hawkbit_pqe_eco.toml -D eco=trial_ndr -D base=build/base_final \
       --only frozen,routing --out build/so_ndr -j 3
   PASS  frozen       3 of 3 items passed, 174 s
   PASS  routing      6 of 6 items passed, 547 s
   figures: wire_length_um=5.1924e+05
   (report.json) cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4, router_violations 0

The two routes of the same patch are compared in the following table.

==========================================  ====================  ====================
Item                                        without obstructions  with obstructions
                                            (scratch route)       (eco_trial_ndr)
==========================================  ====================  ====================
Rule obstructions                           0                     648
Router violations after the last pass       0                     0
Routing time                                64.0 s                55.2 s
Pins without an access point                0                     0
Nearest new wire to a ruled clock wire      18.0 nm (M3,          90.0 nm (M3,
                                            ``_013857_``)         ``eco_trial_ndr_point_0``)
``make check-ndr-spacing``                  FAIL (2 shapes)       PASS
Sign-off ``frozen``, ``routing``            not run               PASS, PASS
ECO setup SS / hold FF after routing        not timed             +21.3 / +24.4 ps
==========================================  ====================  ====================

**Pins under ruled wires.** No pin of the four nets lies inside an
obstruction. To try that case, the held-net route was run on release 1.1's
final DEF with six of its own nets listed for rerouting, each with a pin
whose M1 shape lies under or within 30 nm of a ruled M2 clock wire
(``net18683`` and ``_068522_`` of ``_139537_`` under
``clknet_0_g_scale_gate[0].u_gate.gclk``, ``net19791`` and ``_084195_``
of ``place19798`` beside ``clknet_0_core_clk_regs``, ``net27744`` and
``net32702`` of ``hold32714``). The table below gives both routes.

==========================================  ====================  ====================
Item                                        without obstructions  with obstructions
==========================================  ====================  ====================
Pins without an access point                0                     0
Router violations after the last pass       0                     0
Routing time                                69.7 s                72.0 s
Nearest new wire to a ruled clock wire      44.0 nm (M2)          44.0 nm (M2)
==========================================  ====================  ====================

Every such pin kept an access point, since each M1 pin spans several M2
tracks and the obstruction covers only the tracks beside the clock wire.
A second scratch script measured every signal pin of the database against
the 26 ruled M2 shapes grown by the rule's extra 18 nm. Four pins overlap
one (``place19798/Y``, ``_139537_/A`` and ``/Y``, ``hold32714/A``), all of
them on the nets above, and the largest overlap is 25% of the pin's box
(``place19798/Y``). No pin lies wholly inside an obstruction, and the four
that overlap one kept their access, so on release 1.1's routed wires no
pin loses its access to an obstruction. A database whose clock tree is
routed again can differ, and such a pin would then fail the route with
its net left unrouted.

**Not checked.** The trial was judged by ``frozen``, ``routing`` and
``check-ndr-spacing`` alone. The bench, equivalence and timing checks of
the sign-off were not run on it, and the ECO stage of ``make`` (whose
fallback is the full reroute) was not run, because the route script is
unchanged. The distances are those of one scratch measurement script, not
of a check of the project.
