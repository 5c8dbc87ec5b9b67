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

Everything that the ECO builds lies in ``build/eco/NAME``. The steps are
listed in the table below.

=====  ==================================  ===================================================
Step   Tool                                Result in build/eco/NAME
=====  ==================================  ===================================================
1      git archive, patch                  ``src/``, the committed tree with the patch applied,
                                           and ``design.json`` pointing into it
2      Yosys, the copy's flow/synth.tcl    ``flow/synth/hawkbit_pqe.v``
3      scripts/eco_metal/logic_diff.py     ``diff/``: changed points, ``patch.v``, proofs
4      Yosys and ABC on the spare masters  ``map/mapped.v`` and ``map/plan.txt``
5      OpenROAD, flow/eco_metal.tcl        ``flow/patched.odb``, ``.def``, ``.v`` and the
                                           list of changed nets
6      logic_diff.py --check-only          ``check/``: the patched netlist proved equal to
                                           the resynthesised one
7      flow/eco_metal.tcl (timing)         ``reports/timing_placed_*.rpt``
8      flow/eco_route.tcl                  ``route/spliced.def``, every other net unchanged
9      flow/eco_metal.tcl (final), KLayout ``final/``: database with its fill, DEF, netlists,
                                           SPEF, GDS, and ``reports/timing_final_*.rpt``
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
Each register must keep its clock (port, clock gate and polarity). A register
that only the new netlist has, or an undecided proof, stops the procedure.

Each changed point takes the first of three patch forms that ABC proves:

- **wire**: the new function is already a net of the database, or its
  inverse;
- **flip**: the old data net XOR an AND of at most four database nets, the
  usual shape of a changed constant, reset value or status bit;
- **cone**: the new netlist's fan-in cone, cut at every net whose function a
  database net (or its inverse) already has.

The patterns that choose a form are seeded around an input where the point
changes, with each input of its cone flipped in turn, so that a change that
random values seldom reach (one register address) is still seen.

3. Spare Gates
==============

Spares are found by the ``spare_`` prefix and their master: every
single-output gate whose output drives no net is free. Their masters make a
run-time Liberty library (``map/spares.lib``) in which every cell has unit
area, so that area mapping uses the fewest spare gates. Buffers and delay
cells stay out of the logic and serve timing. Each gate of the mapped patch
takes the nearest free spare of its master to the mean of its fixed
neighbours (the drivers of its cut nets and the pins it drives). The spare's
inputs leave the cluster's tie net, and the rewired pins leave their old nets,
whose logic stays in place unread. Dont_touch is lifted only while a pin is
moved.

A miss through a changed net is closed with spares as well. On a setup miss
the changed net with the longest stage on the path gets a spare buffer: a net
of the release that the patch loads keeps its old loads, and the patch's
pins go behind a buffer beside its driver, while a patch net is split at its
middle. A hold miss takes a spare delay cell in front of the sink. Timing
before routing reads the release's SPEF for every net that keeps its pins
and placement estimates for the changed ones. A base without a SPEF (a placed
database) is timed with ideal clocks and is not repaired.

4. Routing and Final Views
==========================

The changed nets are routed with every other net held as it was
(``flow/eco_route.tcl``), and their new wiring is copied into the patched
database, which keeps the fill. ``eco_splice.tcl compare`` fails the step if
any other net or special net differs. A net left with a single pin loses its
wire before routing. The final session writes the database, DEF, netlists and
SPEF, and the GDS is streamed as in the release.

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

6. Limits
=========

- A change that needs a new register, a new clock or another clock gate is
  refused. The spare flops are not used yet.
- An output port is rewired only through the buffer or inverter that drives
  it.
- A patch larger than the free spares of a master stops the patch session.
  The cone form can be much larger than the change itself, so a patch that
  keeps its change local maps onto fewer spares.
