.. ===========================================================================
.. README.rst : metal-only ECO on the spare cells of a release
.. ===========================================================================

=============================
Metal-Only ECO on Spare Cells
=============================

1. Procedure
============

A released database keeps every cell where the release placed it, the fill
included. A functional change after the release is made in metal only: the
RTL or test change is a patch in this folder (``patch -p1`` format, from the
repository's root), and ``make eco-metal`` maps the logic that the patch
changes onto the free spare gates of the released database and routes the
nets that the mapping touches. The released RTL and flow scripts stay as they
are, so ``make`` still rebuilds the released database.

.. code-block:: text

   make eco-metal ECO_PATCH=eco/NAME.patch

The patches in this folder (``release_1_2.patch``, ``id_revision.patch``
and the ``trial_*.patch`` files) were written for the RTL of release 1.1
and its database. They apply and run at commit fa96827, where ``make
revision`` also builds revision 1.2. Release 1.3 is a new layout with its
own RTL, so neither ``make signoff`` nor CI builds them.

Everything that the ECO builds lies in ``build/eco/NAME``. The steps are
listed in the table below.

=====  ==================================  ===================================================
Step   Tool                                Result in build/eco/NAME
=====  ==================================  ===================================================
1      git archive, patch                  ``src/``, the committed tree with the patch applied,
                                           and ``design.json`` pointing into it
2      Yosys, the copy's flow/synth.tcl    ``flow/synth/hawkbit_pqe.v``
3      scripts/eco_metal/logic_diff.py     ``diff/registers.txt``: registers that only the
                                           new netlist has, or the refusal of one
4      flow/eco_metal.tcl (flops)          ``diff/flops.txt``: a free spare flop for each
                                           new register (none run when there is none)
5      logic_diff.py --candidates          ``diff/candidates.txt``: changed points and the
                                           gate pins that can take each change
6      flow/eco_metal.tcl (rank)           ``diff/ranked.txt``: candidates ordered by the
                                           base's timing
7      logic_diff.py --ranked              ``diff/``: ``patch.v`` at the best candidates,
                                           proofs
8      Yosys and ABC on the spare masters  ``map/mapped.v`` and ``map/plan.txt``
9      OpenROAD, flow/eco_metal.tcl        ``flow/patched.odb``, ``.def``, ``.v`` and the
                                           list of changed nets, with spare buffers where
                                           timing needs them
10     logic_diff.py --check-only          ``check/``: the patched netlist proved equal to
                                           the resynthesised one
11     flow/eco_metal.tcl (timing)         ``reports/timing_placed_*.rpt``
12     flow/eco_route.tcl                  ``route/spliced.def``, every other net unchanged
13     flow/eco_metal.tcl, KLayout         ``final/``: database with its fill, DEF, netlists,
                                           SPEF, GDS, and ``reports/timing_final_*.rpt``
14     flow/eco_metal.tcl, eco_route.tcl   ``post_N/``: repair rounds on the ECO's own
                                           extraction, each rerouted and judged again
=====  ==================================  ===================================================

The make variables below set the inputs. The defaults suit a checkout in
which ``make`` has built the release.

===============  ======================  ==============================================
Variable         Default                 Meaning
===============  ======================  ==============================================
ECO_PATCH        (none)                  the patch in eco/
ECO_NAME         the patch's base name   the folder under build/eco
ECO_BASE         build/flow/final        the released database, its netlist and SPEF
CELL_DIR         build/flow/cells        the approved cell list of the release
ECO_ROUTE        flow/eco_route.tcl      the held-net route (with eco_splice.tcl)
ECO_THREADS      4                       threads of every OpenROAD session
ECO_POST_ROUNDS  2                       repair rounds after routing
ECO_POST_MARGIN  0                       setup margin (ps) of those rounds
===============  ======================  ==============================================

2. Logic Difference
===================

Register and instance names of the release survive resynthesis, while gate
and net names do not. The difference is found per compare point: the next
state of each register, each input of an SRAM and of a clock gate, and each
output port. Both netlists are read with their Liberty functions and
simulated on the same random values of register outputs, inputs and SRAM
outputs, in the functional mode (``scan_en`` and ``test_mode`` low; the
``scan_out`` ports and the spare flops are not compared). Points whose
signatures agree are proved equal by ABC (``iprove`` on one miter), and a
counterexample is simulated again until every remaining point is proved.
Each register must keep its clock (port, clock gate and polarity), and an
undecided proof stops the procedure.

A register that only the new netlist has takes a free spare flop (section
3), provided that it is clocked by core_clk on the rising edge, with no
clock gate and no asynchronous set or reset. Any other new register stops
the procedure before a database is opened, for example:

.. code-block:: text

   logic_diff: FAIL register u_apb.error_seen is clocked by apb_clk, and a spare flop serves
   only a register on core_clk without a clock gate or an asynchronous set or reset

In the comparison the chosen flop stands for the new register: both
netlists then share the register's state, the flop's QN net carries its
inverse and serves as a cut net or a cover net like any other, and the
flop's D pin becomes the register's compare point. Since that pin sits on
the cluster's low tie, the point takes the cone form, and a synchronous
reset or enable is simply part of that cone. A reader of the register gets
the inversion folded into its patch logic, or a spare inverter where the
mapping needs one.

Each changed point takes the first of four patch forms that ABC proves:

- **wire**: the new function is already a net of the database, or its
  inverse;
- **deep**: one gate pin in the fan-in cone of the point takes the change,
  as described below;
- **flip**: the old data net XOR an AND of at most four database nets, the
  usual shape of a changed constant, reset value or status bit;
- **cone**: the new netlist's fan-in cone, cut at every net whose function a
  database net (or its inverse) already has.

The flip form puts its gate on the late end of the path into the register.
The deep form moves it to a rectification point earlier in the cone, where
the arrival is early. Up to 400 gate pins of the database's cone, nearest
the register first, are tried. A pin qualifies when, on every simulated
pattern where a compare point that the pin reaches differs, inverting the
pin fixes every such point, and where none differs, inverting it changes
none. Its flip is then an AND of at most four database nets, none of them
in the pin's own fan-out. Where the pin's old value is known wherever the
flip acts, the rectified value is an OR or an AND-NOT of that value, which
one spare NAND2 or NOR2 gives from the old net's inverse when the database
has it. Otherwise a spare XOR takes the old net. The flip form of each
point joins the candidates.

The candidates go to an OpenROAD session on the base database
(``diff/ranked.txt``), which gives each the setup slack it would leave:
the smaller of the pin's slack less the gate, and the pin's required time
less the latest cover net's arrival and the gate (and 35 ps more for an AND
where the cover holds more than one net). The gate is counted as 65 ps for
an XOR and 35 to 40 ps for a NAND2 or NOR2, and its wire as 0.8 ps for
every micron to the nearest free spare of its kind and back. The patch takes the candidates in that order, one for each changed
point, as long as their fan-out cones do not meet. Every deep point is
proved by ABC on its own copy of the fan-out cone, with all the compare
points that it reaches, beside the other forms. A deep point whose proof
fails 20 times is dropped, and the next candidate or the flip form takes
its place.

The patterns that choose a form are seeded around an input where the point
changes, with each input of its cone flipped in turn, so that a change that
random values seldom reach (one register address) is still seen. A cut net
that fails its proof often has siblings of the same signature, such as the
other outputs of one address decode, so its counterexample joins the
patterns with each input of both cones flipped in turn as well. Only the
forms whose own output ABC names as failing count a failed try.

3. Spare Gates
==============

Spares are found by the ``spare_`` prefix and their master: every
single-output gate whose output drives no net is free. Their masters make a
run-time Liberty library (``map/spares.lib``) in which every cell has unit
area, so that area mapping uses the fewest spare gates. Buffers and delay
cells stay out of the logic and serve timing.

Each gate of the mapped patch, those with the most known neighbours first,
takes the free spare of its master that adds the least wire. The cost of a
spare is the sum of the half-perimeters of the nets that its pins would
join, each net's box holding every pin of a cut net of the database, the
rewired sinks and the patch gates already placed. A spare inside the box of
a long net of the release therefore costs that net nothing, while one that
stretches a short patch net pays for it. The spare's inputs leave the
cluster's tie net, and the rewired pins leave their old nets, whose logic
stays in place unread. Dont_touch is lifted only while a pin is moved.

Spare flops are taken before the patch forms are chosen, since the flop's
QN net is a cut net of its readers. A spare flop is free while its D sits
on its cluster's tie net. An OpenROAD session gives each new register, the
one with the most known cells first, the free flop that adds the least
wire, counted as for the gates: the half-perimeter of the box around the
database cells that its next state reads, and that of the box around its
readers and the chain link that the flop's QN already drives, each box
widened to the flop (``reports/flops.rpt``). The flop keeps its CLK on the
core_clk tree, its SI and SE, and its QN on the link to the next flop's SI,
so its chain keeps its order and length. Only the D pin leaves the tie for
the patch, and the readers join the QN net.

A miss through a changed net is closed with spares as well, in at most four
rounds. Before routing, setup is repaired to a margin of 20 ps, since the
estimates read 15.4 ps better than the routed wires on one rehearsal path,
and hold to none. On a setup path, the longest stage whose driver has sinks
off the path with at least 60 ps of setup slack beyond the margin gets a
relief buffer. Any data net of the path qualifies, the release's own nets
as well as the patch's. The buffer takes over those sinks only, the patch's
pins among them where they qualify, and the critical sink stays on the
driver, which then sees less load on the critical branch. A path with no
such stage has its longest changed net split by a buffer in front of the
sink. A hold miss takes a spare delay cell in front of the sink. Every
buffer and delay cell is the free spare that adds the least wire, counted
as for the patch gates on the old net without the moved sinks and on the
new net.

Every connection that a round makes is kept in a journal. A round after
which the worst setup or hold slack through the ECO's nets is more than
1 ps lower is taken back whole: the pins return to their old nets, the new
nets are removed, and the repair ends with the database as it was before
the round. A real miss left before routing stops the session; a path left
inside the margin is only reported.

Timing before routing reads the release's SPEF for every net that keeps its
pins and placement estimates for the nets that the patch touched. Note that
``read_spef`` clears the parasitics of every net that the file lacks, so the
estimates are written as SPEF, converted to the release's units and merged
into a copy of its SPEF (``scripts/eco_metal/spef_drop.py``). A base without
a SPEF (a placed database) is timed with ideal clocks and is not repaired.

4. Routing and Final Views
==========================

The changed nets are routed with every other net held as it was
(``flow/eco_route.tcl``), and their new wiring is copied into the patched
database, which keeps the fill. ``eco_splice.tcl compare`` fails the step if
any other net or special net differs. A net left with a single pin loses its
wire before routing. The final session writes the database, DEF, netlists and
SPEF, and the GDS is streamed as in the release.

The repair then runs again on the final database with its own extraction,
at a setup margin of ``ECO_POST_MARGIN``, for up to ``ECO_POST_ROUNDS``
rounds (``post_N/``). Only the nets that a round changes are estimated, and only
they are routed again through the held-net route and copied into the
database, which is extracted and timed anew. A round after which the worst
func slack through the ECO's nets or that of the whole block (both
corners, ``reports/timing_final_func.sum``) comes out more than 0.5 ps
lower is taken back, and the database before it is restored. After
routing, a miss that the repair cannot close leaves the best database in
``final/`` for the sign-off to judge.

5. Sign-Off
===========

``signoff/hawkbit_pqe_eco.toml`` includes the locked limits of the block. Its
design, RTL and synthesised netlist are those of the patched copy, so
``equiv`` compares the ECO's final netlist with the resynthesised RTL, and
``rtl`` and ``bench`` use the patched RTL and testbench. ``[frozen]`` holds
the base layers (every cell, fill included, in its place), the pins and the
outline to the released database, and the goals allow no cell to be added,
removed, moved or resized.

.. code-block:: text

   signoff run signoff/hawkbit_pqe_eco.toml -D eco=NAME --out build/eco/NAME/signoff

A spare flop that takes a new register keeps its instance name
(``spare_NNN_flop``) and its QN net keeps its name, so the cell set that
``frozen`` compares is untouched. ``equiv`` and ``rtl`` handle renamed
registers, and both paired the flop with the new register of the
resynthesised netlist and of the RTL in run spareflop
(``runs/eco_metal.rst`` section 9). ``diff/flops.txt`` and
``reports/flops.rpt`` record which flop serves which register.

6. Revision 1.2
===============

``eco/release_1_2.patch`` is the metal revision of release 1.1. It sets the
ID register to 0x50514502, adds seven bench cases, the generator of their
three new geometries and one assertion in the score FIFO. The patch holds
the generator and not its output, so the copy's cases are written again by
the copy's own model (``model/gen_vectors.py``) after the patch is applied,
and the copy's bench reads them through the ``PQE_CASE_ROOT`` define that
the copy's ``design.json`` sets. The make rules below serve the revision
at commit fa96827, whose Makefile holds them.

===============================  ==================================================
Command                          What it does
===============================  ==================================================
``make revision``                ``make eco-metal`` of the revision's patch
``make revision-copy``           the patched copy and its ``design.json`` only, for
                                 the function checks without a database (CI)
``make revision-handoff``        hand-off views and model comparison of the
                                 revision's database, in ``build/eco/release_1_2``
``make revision-cells``          cell list of the revision's routed netlist
``make revision-xcheck``         four-state reset check of the patched RTL
``make revision-floorplan``      floorplan check of the revision's database
``make revision-ndr-spacing``    new wires against held clock-rule spacing
``make revision-scan-shift``     shift through every chain of the revision's
                                 netlist
===============================  ==================================================

``make signoff`` builds the revision beside the release's sign-off, then
runs ``signoff/hawkbit_pqe_eco.toml -D eco=release_1_2`` with every check
beside these own checks, and fails unless both configurations end SIGNOFF
PASS and every own check passes. The revision was released as release 1.2
at commit 7fed996 from a clean checkout (``runs/release_1_2.rst``).

7. Limits
=========

- A new register must be clocked by core_clk on the rising edge, with no
  clock gate and no asynchronous set or reset. No spare flop stands on
  apb_clk or behind a clock gate, so any other new register is refused, as
  is a new clock or clock gate. An enable of a core_clk register is logic
  in its D cone instead.
- The block holds 53 spare flops, one a cluster, so a patch can add at most
  that many registers, and a register far from every free flop pays for
  the wire to it.
- A new register's D cone is mapped onto two-input gates, and a cluster
  holds two NOR2 and two NAND2, so the cone can draw gates from several
  clusters. The trial register's took NOR2 gates from four clusters, and
  its path needed a relief buffer.
- A false cut net whose signature its siblings share (the outputs of one
  address decode) is still separated one sibling a proof round, despite
  the flips around its counterexample. The trial register's cone took 8
  rounds (332 s).
- The ranking counts the gate and its wire by fixed figures, and a cover
  that a failed proof replaces is not ranked again, so a deep point can
  come out slower than its rank.
- Relief and split buffers are judged on estimates of the nets that they
  touch. A round after routing that worsens the extracted slack is taken
  back, at the cost of one held-net route and one extraction.
- An output port is rewired only through the buffer or inverter that drives
  it.
- A patch larger than the free spares of a master stops the patch session.
  The cone form can be much larger than the change itself, so a patch that
  keeps its change local maps onto fewer spares.
